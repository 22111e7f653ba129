// ============================================================================
// conj_harness.v
// Replica window and delay loop under proof
// ============================================================================

module conj_harness (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Delay loop controls and schedule
    input  wire         dl_en,
    input  wire         adapt_en,
    input  wire [7:0]   mu,
    input  wire [15:0]  dl_thr,
    input  wire [7:0]   dl_hold,
    input  wire         search_request,
    input  wire [6:0]   search_passes,
    input  wire [9:0]   ptr_init,
    input  wire         ptr_load,
    input  wire         first_start,
    input  wire         plan_strobe,
    input  wire         edge_strobe,
    input  wire         eval_start,
    input  wire         eval_eligible,
    input  wire         eval_next,

    // Update path, probe and metrics
    input  wire [29:0]  path_ge_re,
    input  wire [29:0]  path_ge_im,
    input  wire         path_ok,
    input  wire [2:0]   path_origin,
    input  wire [39:0]  probe_value,
    input  wire [47:0]  metric_low,
    input  wire [47:0]  metric_high,

    // Replica port
    input  wire         rep_valid,
    input  wire [15:0]  rep_data,
    input  wire         rep_ready,

    output wire         conj_ok
);

    // ------------------------------------------------------------------------
    // Window and delay loop, wired as in the canceller
    // ------------------------------------------------------------------------

    wire [191:0] window;
    wire [15:0]  window_next_low;
    wire [15:0]  window_next_high;
    wire         read_issue;
    wire [9:0]   read_top;
    wire [1:0]   read_count;
    wire         edge_enable;
    wire [15:0]  edge_increment;
    wire         edge_reload;
    wire         edge_clear;
    wire [1:0]   edge_shift;
    wire [1:0]   edge_insert;
    wire         fix_enable;
    wire [10:0]  fix_delta;
    wire         fix_pending;

    replica_window u_replica_window (
        .clk              (clk),
        .rst_n            (rst_n),
        .rep_valid        (rep_valid),
        .rep_data         (rep_data),
        .rep_ready        (rep_ready),
        .window_ready     (),
        .ptr_init         (ptr_init),
        .read_issue       (read_issue),
        .read_top         (read_top),
        .read_count       (read_count),
        .edge_enable      (edge_enable),
        .edge_increment   (edge_increment),
        .edge_reload      (edge_reload),
        .edge_clear       (edge_clear),
        .edge_shift       (edge_shift),
        .edge_insert      (edge_insert),
        .fix_enable       (fix_enable),
        .fix_delta        (fix_delta),
        .ready_hold       (fix_pending),
        .window           (window),
        .window_next_low  (window_next_low),
        .window_next_high (window_next_high),
        .window_full      (),
        .ptr              ()
    );

    delay_loop u_delay_loop (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .dl_en                 (dl_en),
        .adapt_en              (adapt_en),
        .mu                    (mu),
        .dl_thr                (dl_thr),
        .dl_hold               (dl_hold),
        .search_request        (search_request),
        .search_passes         (search_passes),
        .ptr_init              (ptr_init),
        .ptr_load              (ptr_load),
        .first_start           (first_start),
        .plan_strobe           (plan_strobe),
        .edge_strobe           (edge_strobe),
        .eval_start            (eval_start),
        .eval_eligible         (eval_eligible),
        .eval_next             (eval_next),
        .read_issue            (read_issue),
        .read_top              (read_top),
        .read_count            (read_count),
        .edge_enable           (edge_enable),
        .edge_increment        (edge_increment),
        .edge_reload           (edge_reload),
        .edge_clear            (edge_clear),
        .edge_shift            (edge_shift),
        .edge_insert           (edge_insert),
        .fix_enable            (fix_enable),
        .fix_delta             (fix_delta),
        .fix_pending           (fix_pending),
        .step_advance          (),
        .step_retreat          (),
        .step_count            (),
        .kill_enable           (),
        .kill_tap              (),
        .coef_clear            (),
        .flight_clear          (),
        .search_active         (),
        .path_next             (),
        .path_ge_re            (path_ge_re),
        .path_ge_im            (path_ge_im),
        .path_ok               (path_ok),
        .path_origin           (path_origin),
        .path_symbol_low_next  (window_next_low),
        .path_symbol_high_next (window_next_high),
        .probe_next_phase      (),
        .probe_next_tap        (),
        .probe_value           (probe_value),
        .metric_next_tap       (),
        .metric_low            (metric_low),
        .metric_high           (metric_high),
        .search_busy           (),
        .search_done           (),
        .step_taken            (),
        .search_lag            ()
    );

    // ------------------------------------------------------------------------
    // Operand invariant
    // ------------------------------------------------------------------------

    wire [15:0] conj_expected;

    assign conj_expected = u_delay_loop.issue_high ? window[10*16 +: 16] : window[3*16 +: 16];
    assign conj_ok       = (u_delay_loop.issue_conj == conj_expected);

endmodule
