// ============================================================================
// mutants_harness.v
// Residual estimator and a mutant copy on shared inputs
// ============================================================================

module mutants_harness #(
    parameter SPACING = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    // Sample schedule
    input  wire        issue_request,
    input  wire        echo_phase_free,
    input  wire        error_phase_free,

    // Sample and symbol values
    input  wire [15:0] echo_re,
    input  wire [15:0] echo_im,
    input  wire [13:0] error_re,
    input  wire [13:0] error_im,
    input  wire        symbol_valid,
    input  wire        symbol_boundary,
    input  wire [8:0]  symbol_tag,
    input  wire [7:0]  mu,

    // Estimator outputs, kept so that no logic is pruned
    output wire [41:0] original_result,
    output wire [41:0] mutant_result,

    output wire        spacing_ok,
    output wire        error_ok,
    output wire        echo_ok,
    output wire        step_ok,
    output wire        power_first_ok,
    output wire        event_x_ok
);

    // ------------------------------------------------------------------------
    // Sample schedule
    // ------------------------------------------------------------------------

    // stage_valid[k] marks a sample in canceller stage k. A sample is issued
    // into stage 8, where the estimator takes its echo. Stages 0 to 7 are a
    // fixed delay, so the spacing at stage 8 is the spacing of rx_valid, and
    // an issue in any cycle after reset covers every start-up.
    reg  [18:9] stage_valid;
    reg         next_phase;
    wire        issue;

    assign issue = rst_n & issue_request & ~|stage_valid[8+SPACING-1:9];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 10'd0;
            next_phase  <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[17:9], issue};
            if (issue) begin
                next_phase <= ~next_phase;
            end
        end
    end

    // Phases alternate, so a sample's phase follows from next_phase and the
    // number of younger samples in flight.
    wire phase_14;
    wire phase_15;
    wire phase_16;
    wire phase_17;
    wire phase_18;
    wire phase_next_15;

    assign phase_14      = ~next_phase ^ (^stage_valid[13:9]);
    assign phase_15      = ~next_phase ^ (^stage_valid[14:9]);
    assign phase_16      = ~next_phase ^ (^stage_valid[15:9]);
    assign phase_17      = ~next_phase ^ (^stage_valid[16:9]);
    assign phase_18      = ~next_phase ^ (^stage_valid[17:9]);
    assign phase_next_15 = next_phase ^ (^stage_valid[15:9]);

    // Estimator inputs as the canceller drives them. A phase is given only
    // where the estimator samples it and is free elsewhere, as are the sample
    // values, the symbol fields and mu in every cycle.
    wire echo_issue;
    wire echo_phase;
    wire error_issue;
    wire error_phase;
    wire symbol_event;

    assign echo_issue   = issue;
    assign echo_phase   = issue ? next_phase : echo_phase_free;
    assign error_issue  = stage_valid[13];
    assign error_phase  = stage_valid[14] ? phase_14 : error_phase_free;
    assign symbol_event = stage_valid[15] & phase_15;

    // ------------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------------

    residual_est u_original (
        .clk             (clk),
        .rst_n           (rst_n),
        .echo_issue      (echo_issue),
        .echo_phase      (echo_phase),
        .echo_re         (echo_re),
        .echo_im         (echo_im),
        .error_issue     (error_issue),
        .error_phase     (error_phase),
        .error_re        (error_re),
        .error_im        (error_im),
        .symbol_event    (symbol_event),
        .symbol_valid    (symbol_valid),
        .symbol_boundary (symbol_boundary),
        .symbol_tag      (symbol_tag),
        .mu              (mu),
        .res_write       (original_result[41]),
        .res_tag         (original_result[40:32]),
        .res_value       (original_result[31:16]),
        .rho             (original_result[15:0])
    );

    residual_est_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .echo_issue      (echo_issue),
        .echo_phase      (echo_phase),
        .echo_re         (echo_re),
        .echo_im         (echo_im),
        .error_issue     (error_issue),
        .error_phase     (error_phase),
        .error_re        (error_re),
        .error_im        (error_im),
        .symbol_event    (symbol_event),
        .symbol_valid    (symbol_valid),
        .symbol_boundary (symbol_boundary),
        .symbol_tag      (symbol_tag),
        .mu              (mu),
        .res_write       (mutant_result[41]),
        .res_tag         (mutant_result[40:32]),
        .res_value       (mutant_result[31:16]),
        .rho             (mutant_result[15:0])
    );

    // ------------------------------------------------------------------------
    // Schedule invariants
    // ------------------------------------------------------------------------

    // No two samples in flight closer than SPACING cycles
    reg close_pair;
    integer first;
    integer second;

    always @* begin
        close_pair = 1'b0;
        for (first = 9; first <= 18; first = first + 1) begin
            for (second = first + 1; second <= 18 && second < first + SPACING; second = second + 1) begin
                close_pair = close_pair | (stage_valid[first] & stage_valid[second]);
            end
        end
    end

    assign spacing_ok = ~close_pair;

    // Error stages 14 and 15, with the phase taken in stage 14
    assign error_ok = (u_original.error_second == stage_valid[14])
                    & (u_original.error_stage == stage_valid[15])
                    & (~stage_valid[15] | (u_original.error_stage_phase == phase_15));

    // Echo steps 9 to 12, with the phase of the last sample issued
    assign echo_ok = (u_original.echo_step == stage_valid[12:9])
                   & (~|stage_valid[12:9] | (u_original.echo_stage_phase == ~next_phase));

    // Symbol steps 1 to 3 after the event of a phase-1 sample
    assign step_ok = u_original.step[2:0] == {stage_valid[18] & phase_18, stage_valid[17] & phase_17, stage_valid[16] & phase_16};

    // ------------------------------------------------------------------------
    // Changed registers
    // ------------------------------------------------------------------------

    // error_power_first may differ only while the next sample to pass stage
    // 15 has phase 0, which writes it in both copies before any event.
    assign power_first_ok = (u_original.error_power_first == u_mutant.error_power_first) | ~phase_next_15;

    // event_x is equal in the four steps that read it
    assign event_x_ok = ~|u_original.step[3:0] | (u_original.event_x == u_mutant.event_x);

endmodule
