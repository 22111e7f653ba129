// ============================================================================
// coef_store.v
// Sixteen complex filter coefficients, tap offset, clears
// ============================================================================

module coef_store #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                read_phase,
    input  wire [LANES*3-1:0]  lane_tap,
    output wire [LANES*40-1:0] lane_value,
    output wire [LANES*3-1:0]  lane_slot,

    input  wire [LANES-1:0]    write_enable,
    input  wire [LANES-1:0]    write_phase,
    input  wire [LANES*3-1:0]  write_slot,
    input  wire [LANES*40-1:0] write_value,

    input  wire                step_advance,
    input  wire                step_retreat,
    input  wire                clear_all,

    input  wire                probe_next_phase,
    input  wire [2:0]          probe_next_tap,
    output reg  [39:0]         probe_value,

    input  wire [2:0]          metric_next_tap,
    output wire [47:0]         metric_low,
    output wire [47:0]         metric_high
);

    // Logical tap k sits in slot (k - offset) mod 8. A step moves the offset
    // and clears the one slot that falls out, so updates in flight keep
    // their slots.
    reg  [2:0]  offset;
    wire [2:0]  next_offset;
    wire [2:0]  cleared_slot;
    wire        step_clear;

    assign next_offset  = step_advance ? offset + 3'd1 : step_retreat ? offset - 3'd1 : offset;
    assign cleared_slot = step_advance ? 3'd7 - offset : 3'd0 - offset;
    assign step_clear   = step_advance | step_retreat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 3'd0;
        end else if (step_advance) begin
            offset <= offset + 3'd1;
        end else if (step_retreat) begin
            offset <= offset - 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient registers, {re, im} of 20 bits, index phase x 8 + slot
    // ------------------------------------------------------------------------

    wire [39:0] coef [0:15];

    genvar index;
    genvar lane;

    generate
        for (index = 0; index < 16; index = index + 1) begin : g_coef
            localparam [3:0] NUMBER = index;

            wire [LANES-1:0] lane_hit;
            wire             write_hit;
            wire             clear_hit;
            wire             enable;
            wire             gated_clk;
            reg  [39:0]      lane_data;
            reg  [39:0]      value;
            integer          source;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_hit
                assign lane_hit[lane] = write_enable[lane]
                                      & (write_phase[lane] == NUMBER[3])
                                      & (write_slot[lane*3 +: 3] == NUMBER[2:0]);
            end

            assign write_hit = |lane_hit;
            assign clear_hit = clear_all | (step_clear & (cleared_slot == NUMBER[2:0]));
            assign enable    = write_hit | clear_hit;

            always @(*) begin
                lane_data = 40'd0;
                for (source = 0; source < LANES; source = source + 1) begin
                    if (lane_hit[source]) begin
                        lane_data = write_value[source*40 +: 40];
                    end
                end
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 40'd0;
                end else begin
                    value <= clear_hit ? 40'd0 : lane_data;
                end
            end

            assign coef[index] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    // Lanes: one phase for the slot, then each lane's tap
    wire [39:0] phase_bank [0:7];

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_bank
            assign phase_bank[index] = read_phase ? coef[8 + index] : coef[index];
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_read
            wire [2:0] slot;

            assign slot                     = lane_tap[lane*3 +: 3] - offset;
            assign lane_slot[lane*3 +: 3]   = slot;
            assign lane_value[lane*40 +: 40] = phase_bank[slot];
        end
    endgenerate

    // Probe of one coefficient, registered from the select of the next
    // cycle. A write or clear of that coefficient at the same edge is
    // forwarded from the lanes' write registers, so the probe always equals
    // the coefficient register. A sum still in a lane is not seen, so a
    // coefficient must not be probed in the cycle after its sum.
    wire [2:0]       probe_next_slot;
    wire [3:0]       probe_next_index;
    wire [LANES-1:0] probe_lane_hit;
    wire             probe_clear;
    reg  [39:0]      probe_next_value;
    integer          probe_source;

    assign probe_next_slot  = probe_next_tap - next_offset;
    assign probe_next_index = {probe_next_phase, probe_next_slot};
    assign probe_clear      = clear_all | (step_clear & (cleared_slot == probe_next_slot));

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_probe_hit
            assign probe_lane_hit[lane] = write_enable[lane]
                                        & (write_phase[lane] == probe_next_phase)
                                        & (write_slot[lane*3 +: 3] == probe_next_slot);
        end
    endgenerate

    always @(*) begin
        probe_next_value = coef[probe_next_index];
        for (probe_source = 0; probe_source < LANES; probe_source = probe_source + 1) begin
            if (probe_lane_hit[probe_source]) begin
                probe_next_value = write_value[probe_source*40 +: 40];
            end
        end
        if (probe_clear) begin
            probe_next_value = 40'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_value <= 40'd0;
        end else begin
            probe_value <= probe_next_value;
        end
    end

    // Search metric: w12 of both phases at taps k and k + 1. The slots are
    // registered from the taps and offset of the next cycle, so the read is
    // a multiplexer on registers and a write at the same edge is already in
    // the coefficient.
    reg  [2:0]  metric_slot_low;
    reg  [2:0]  metric_slot_high;
    wire [39:0] low_phase0;
    wire [39:0] low_phase1;
    wire [39:0] high_phase0;
    wire [39:0] high_phase1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_slot_low  <= 3'd0;
            metric_slot_high <= 3'd1;
        end else begin
            metric_slot_low  <= metric_next_tap - next_offset;
            metric_slot_high <= metric_next_tap + 3'd1 - next_offset;
        end
    end

    assign low_phase0  = coef[{1'b0, metric_slot_low}];
    assign low_phase1  = coef[{1'b1, metric_slot_low}];
    assign high_phase0 = coef[{1'b0, metric_slot_high}];
    assign high_phase1 = coef[{1'b1, metric_slot_high}];

    assign metric_low  = {low_phase0[39:28], low_phase0[19:8], low_phase1[39:28], low_phase1[19:8]};
    assign metric_high = {high_phase0[39:28], high_phase0[19:8], high_phase1[39:28], high_phase1[19:8]};

endmodule
