// ============================================================================
// canceller.v
// Paired-carrier canceller, schedule, error and lane sum
// ============================================================================

module canceller #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        clk_ring,
    input  wire        rst_n,
    input  wire        copy_rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        smp_valid,
    input  wire        smp_first,
    input  wire [23:0] smp_data,
    input  wire [8:0]  smp_tag,
    output wire        echo_valid,
    output wire [31:0] echo_data,
    input  wire        rep_valid,
    input  wire [15:0] rep_data,
    input  wire        rep_ready,
    output wire        window_ready,
    output wire        res_write,
    output wire [8:0]  res_tag,
    output wire [15:0] res_value,
    input  wire        node_word_valid,
    input  wire        node_word_header,
    input  wire [15:0] node_word,
    output wire        node_read_claim,
    output wire [15:0] node_read_data,
    output wire        node_ready
);

    localparam TAP_CYCLES = 8 / LANES;

    // Chains are inserted by the scan script
    assign scan_out = 4'd0;

    // ========================================================================
    // Registers
    // ========================================================================

    wire        adapt_en;
    wire        dl_en;
    wire [7:0]  mu;
    wire [15:0] eps;
    wire [3:0]  kf;
    wire [23:0] freq_word;
    wire [9:0]  ptr_init;
    wire [15:0] dl_thr;
    wire [7:0]  dl_hold;
    wire [6:0]  search_passes;
    wire        search_request;
    wire        ptr_load;
    wire        search_busy;
    wire        search_done;
    wire        step_taken;
    wire [9:0]  ptr;
    wire [15:0] rho;
    wire [23:0] freq_corr;
    wire [10:0] search_lag;
    reg         echo_status;

    canceller_registers u_registers (
        .clk_ring       (clk_ring),
        .ring_rst_n     (ring_rst_n),
        .clk_core       (clk),
        .copy_rst_n     (copy_rst_n),
        .word_valid     (node_word_valid),
        .word_header    (node_word_header),
        .word           (node_word),
        .read_claim     (node_read_claim),
        .read_data      (node_read_data),
        .node_ready     (node_ready),
        .adapt_en       (adapt_en),
        .dl_en          (dl_en),
        .mu             (mu),
        .eps            (eps),
        .kf             (kf),
        .freq_word      (freq_word),
        .ptr_init       (ptr_init),
        .dl_thr         (dl_thr),
        .dl_hold        (dl_hold),
        .search_passes  (search_passes),
        .search_request (search_request),
        .ptr_load       (ptr_load),
        .echo_valid     (echo_status),
        .search_busy    (search_busy),
        .search_done    (search_done),
        .step_taken     (step_taken),
        .ptr            (ptr),
        .rho            (rho),
        .freq_corr      (freq_corr),
        .search_lag     (search_lag)
    );

    // ========================================================================
    // Sample schedule
    // ========================================================================

    // Symbol start after a reset. The schedule begins at the first sample of a
    // symbol, so a reset that ends between the two samples of a symbol does
    // not swap the phases. Samples before it pass without cancellation.
    reg         started;
    wire        sample_take;

    assign sample_take = smp_valid & (started | smp_first);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else if (sample_take) begin
            started <= 1'b1;
        end
    end

    // stage_valid[k] is high in cycle t + k (stage k, stk below) for the
    // sample taken in cycle t. Samples come at least 4 cycles apart,
    // so a register loaded at stage k holds its sample through stage k + 3.
    reg  [15:1] stage_valid;
    reg         next_phase;
    reg  [2:0]  next_index;
    reg  [4:0]  symbol_number;
    reg         first_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid   <= 15'd0;
            next_phase    <= 1'b0;
            next_index    <= 3'd0;
            symbol_number <= 5'd0;
            first_pending <= 1'b1;
        end else begin
            stage_valid <= {stage_valid[14:1], sample_take};
            if (sample_take) begin
                next_phase    <= ~next_phase;
                next_index    <= (next_index == 3'd5) ? 3'd0 : next_index + 3'd1;
                first_pending <= 1'b0;
                if (next_phase) begin
                    symbol_number <= symbol_number + 5'd1;
                end
            end
        end
    end

    // First group, st1 to st4
    reg         a_phase;
    reg         a_first;
    reg         a_boundary;
    reg  [2:0]  a_index;
    reg  [23:0] a_rx;
    reg  [8:0]  a_tag;

    always @(posedge clk) begin
        if (sample_take) begin
            a_phase    <= next_phase;
            a_first    <= first_pending;
            a_boundary <= next_phase & (symbol_number == 5'd31);
            a_index    <= next_index;
            a_rx       <= smp_data;
            a_tag      <= smp_tag;
        end
    end

    // Start-up gate: echo valid while the window holds all 12 symbols
    wire        window_full;
    wire        search_active;
    wire        echo_ok;
    reg         previous_echo_ok;
    reg         b_echo_ok;
    reg         b_symbol_ok;
    reg         b_update_ok;
    reg         b_freq_ok;
    wire [2:0]  step_count;

    assign echo_ok = window_full & ~search_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_echo_ok <= 1'b0;
            echo_status      <= 1'b0;
        end else if (stage_valid[1]) begin
            previous_echo_ok <= echo_ok;
            echo_status      <= echo_ok;
        end
    end

    always @(posedge clk) begin
        if (stage_valid[1]) begin
            b_echo_ok   <= echo_ok;
            b_symbol_ok <= echo_ok & (~a_phase | previous_echo_ok);
            b_update_ok <= search_active ? window_full : echo_ok & adapt_en;
            b_freq_ok   <= echo_ok & adapt_en;
        end
    end

    // Later groups
    reg         c_echo_ok;
    reg         c_symbol_ok;
    reg         c_phase;
    reg         c_boundary;
    reg  [2:0]  c_index;
    reg  [23:0] c_rx;
    reg  [8:0]  c_tag;
    reg         d_echo_ok;
    reg         d_symbol_ok;
    reg         d_phase;
    reg         d_boundary;
    reg  [2:0]  d_index;
    reg  [23:0] d_rx;
    reg  [8:0]  d_tag;
    reg         e_symbol_ok;
    reg         e_phase;
    reg         e_boundary;
    reg  [2:0]  e_index;
    reg  [8:0]  e_tag;

    always @(posedge clk) begin
        if (stage_valid[4]) begin
            c_echo_ok   <= b_echo_ok;
            c_symbol_ok <= b_symbol_ok;
            c_phase     <= a_phase;
            c_boundary  <= a_boundary;
            c_index     <= a_index;
            c_rx        <= a_rx;
            c_tag       <= a_tag;
        end
        if (stage_valid[8]) begin
            d_echo_ok   <= c_echo_ok;
            d_symbol_ok <= c_symbol_ok;
            d_phase     <= c_phase;
            d_boundary  <= c_boundary;
            d_index     <= c_index;
            d_rx        <= c_rx;
            d_tag       <= c_tag;
        end
        if (stage_valid[12]) begin
            e_symbol_ok <= d_symbol_ok;
            e_phase     <= d_phase;
            e_boundary  <= d_boundary;
            e_index     <= d_index;
            e_tag       <= d_tag;
        end
    end

    // ========================================================================
    // Updates in flight
    // ========================================================================

    reg         flight_ok      [0:5];
    reg         flight_freq_ok [0:5];
    reg  [2:0]  flight_step    [0:5];
    reg  [29:0] flight_ge_re   [0:5];
    reg  [29:0] flight_ge_im   [0:5];
    reg  [15:0] flight_pd      [0:5];

    wire        flight_clear;
    wire [29:0] ge_re;
    wire [29:0] ge_im;
    wire [15:0] pd;

    // Sample n's update waits in entry n mod 6 for slot n + 6. Flags are
    // written in st2, products in st15, and read from st0 of slot n + 6.
    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 6; entry = entry + 1) begin
                flight_ok[entry]      <= 1'b0;
                flight_freq_ok[entry] <= 1'b0;
                flight_step[entry]    <= 3'd0;
            end
        end else if (flight_clear) begin
            for (entry = 0; entry < 6; entry = entry + 1) begin
                flight_ok[entry]      <= 1'b0;
                flight_freq_ok[entry] <= 1'b0;
            end
        end else if (stage_valid[2]) begin
            flight_ok[a_index]      <= b_update_ok;
            flight_freq_ok[a_index] <= b_freq_ok;
            flight_step[a_index]    <= step_count;
        end
    end

    always @(posedge clk) begin
        if (stage_valid[15]) begin
            flight_ge_re[e_index] <= ge_re;
            flight_ge_im[e_index] <= ge_im;
            flight_pd[e_index]    <= pd;
        end
    end

    // The slot's update: its flags from st1 for the tap decisions, its
    // products from st2 to st5
    reg         active_apply;
    reg         active_freq;
    reg  [2:0]  active_step;
    reg  [29:0] active_ge_re;
    reg  [29:0] active_ge_im;
    reg  [30:0] active_ge_sum;
    reg  [15:0] active_pd;
    wire [2:0]  active_offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_apply <= 1'b0;
            active_freq  <= 1'b0;
        end else if (sample_take) begin
            active_apply <= flight_ok[next_index] & ~flight_clear;
            active_freq  <= flight_freq_ok[next_index] & ~flight_clear;
        end
    end

    always @(posedge clk) begin
        if (sample_take) begin
            active_step <= flight_step[next_index];
        end
        if (stage_valid[1]) begin
            active_ge_re  <= flight_ge_re[a_index];
            active_ge_im  <= flight_ge_im[a_index];
            active_ge_sum <= {flight_ge_re[a_index][29], flight_ge_re[a_index]} + {flight_ge_im[a_index][29], flight_ge_im[a_index]};
            active_pd     <= flight_pd[a_index];
        end
    end

    assign active_offset = step_count - active_step;

    // ========================================================================
    // Replica window
    // ========================================================================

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
        .clk            (clk),
        .rst_n          (rst_n),
        .rep_valid      (rep_valid),
        .rep_data       (rep_data),
        .rep_ready      (rep_ready),
        .window_ready   (window_ready),
        .ptr_init       (ptr_init),
        .read_issue     (read_issue),
        .read_top       (read_top),
        .read_count     (read_count),
        .edge_enable    (edge_enable),
        .edge_increment (edge_increment),
        .edge_reload    (edge_reload),
        .edge_clear     (edge_clear),
        .edge_shift     (edge_shift),
        .edge_insert    (edge_insert),
        .fix_enable     (fix_enable),
        .fix_delta      (fix_delta),
        .ready_hold     (fix_pending),
        .window         (window),
        .window_next_low  (window_next_low),
        .window_next_high (window_next_high),
        .window_full    (window_full),
        .ptr            (ptr)
    );

    // ========================================================================
    // Delay loop and coarse search
    // ========================================================================

    wire        step_advance;
    wire        step_retreat;
    wire        kill_enable;
    wire [2:0]  kill_tap;
    wire        coef_clear;
    wire        path_next;
    wire [2:0]  path_index;
    wire [2:0]  path_entry;
    wire        path_flag_write;
    wire        path_product_write;
    wire [29:0] path_ge_re;
    wire [29:0] path_ge_im;
    wire        path_ok;
    wire [2:0]  path_origin;
    wire        probe_next_phase;
    wire [2:0]  probe_next_tap;
    wire [39:0] probe_value;
    wire [2:0]  metric_next_tap;
    wire [47:0] metric_low;
    wire [47:0] metric_high;

    // Phase 0 taps use the slot's own entry, phase 1 taps the next one. The
    // entry is read one cycle ahead of its issue, so a write to it at this
    // edge is passed on directly.
    assign path_index = sample_take ? next_index : a_index;
    assign path_entry = ~path_next ? path_index
                      : (path_index == 3'd5) ? 3'd0 : path_index + 3'd1;

    assign path_flag_write    = ~flight_clear & stage_valid[2] & (a_index == path_entry);
    assign path_product_write = stage_valid[15] & (e_index == path_entry);
    assign path_ok            = ~flight_clear & (path_flag_write ? b_update_ok : flight_ok[path_entry]);
    assign path_origin        = path_flag_write ? step_count : flight_step[path_entry];
    assign path_ge_re         = path_product_write ? ge_re : flight_ge_re[path_entry];
    assign path_ge_im         = path_product_write ? ge_im : flight_ge_im[path_entry];

    delay_loop u_delay_loop (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .dl_en            (dl_en),
        .adapt_en         (adapt_en),
        .mu               (mu),
        .dl_thr           (dl_thr),
        .dl_hold          (dl_hold),
        .search_request   (search_request),
        .search_passes    (search_passes),
        .ptr_init         (ptr_init),
        .ptr_load         (ptr_load),
        .first_start      (stage_valid[1] & a_first),
        .plan_strobe      (stage_valid[1] & a_phase),
        .edge_strobe      (stage_valid[4] & a_phase),
        .eval_start       (stage_valid[1] & ~a_phase),
        .eval_eligible    (echo_ok),
        .eval_next        (sample_take & ~next_phase),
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
        .fix_pending      (fix_pending),
        .step_advance     (step_advance),
        .step_retreat     (step_retreat),
        .step_count       (step_count),
        .kill_enable      (kill_enable),
        .kill_tap         (kill_tap),
        .coef_clear       (coef_clear),
        .flight_clear     (flight_clear),
        .search_active    (search_active),
        .path_next        (path_next),
        .path_ge_re       (path_ge_re),
        .path_ge_im       (path_ge_im),
        .path_ok          (path_ok),
        .path_origin      (path_origin),
        .path_symbol_low_next  (window_next_low),
        .path_symbol_high_next (window_next_high),
        .probe_next_phase (probe_next_phase),
        .probe_next_tap   (probe_next_tap),
        .probe_value      (probe_value),
        .metric_next_tap  (metric_next_tap),
        .metric_low       (metric_low),
        .metric_high      (metric_high),
        .search_busy      (search_busy),
        .search_done      (search_done),
        .step_taken       (step_taken),
        .search_lag       (search_lag)
    );

    // ========================================================================
    // Coefficients and MAC lanes
    // ========================================================================

    wire [LANES*3-1:0]  lane_tap;
    wire [LANES*40-1:0] lane_value;
    wire [LANES*3-1:0]  lane_slot;
    wire [LANES-1:0]    lane_write;
    wire [LANES-1:0]    lane_write_phase;
    wire [LANES*3-1:0]  lane_write_slot;
    wire [LANES*40-1:0] lane_write_value;
    wire [LANES*16-1:0] lane_symbol;
    wire [LANES*24-1:0] lane_acc_re;
    wire [LANES*24-1:0] lane_acc_im;

    coef_store #(
        .LANES (LANES)
    ) u_coef_store (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .read_phase       (a_phase),
        .lane_tap         (lane_tap),
        .lane_value       (lane_value),
        .lane_slot        (lane_slot),
        .write_enable     (lane_write),
        .write_phase      (lane_write_phase),
        .write_slot       (lane_write_slot),
        .write_value      (lane_write_value),
        .step_advance     (step_advance),
        .step_retreat     (step_retreat),
        .clear_all        (coef_clear),
        .probe_next_phase (probe_next_phase),
        .probe_next_tap   (probe_next_tap),
        .probe_value      (probe_value),
        .metric_next_tap  (metric_next_tap),
        .metric_low       (metric_low),
        .metric_high      (metric_high)
    );

    // Slot cycle c of the tap multiplexers is stage c + 1
    wire       tap_enable;
    wire [1:0] tap_cycle;

    assign tap_enable = |stage_valid[TAP_CYCLES:1];
    assign tap_cycle  = stage_valid[1] ? 2'd0 : stage_valid[2] ? 2'd1 : stage_valid[3] ? 2'd2 : 2'd3;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [23:0] acc_re;
            wire [23:0] acc_im;

            mac_lane #(
                .LANE  (lane),
                .LANES (LANES)
            ) u_mac_lane (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .tap_enable    (tap_enable),
                .tap_cycle     (tap_cycle),
                .tap_phase     (a_phase),
                .window        (window),
                .tap_index     (lane_tap[lane*3 +: 3]),
                .coef_value    (lane_value[lane*40 +: 40]),
                .coef_slot     (lane_slot[lane*3 +: 3]),
                .update_apply  (active_apply),
                .update_offset (active_offset),
                .update_ge_re  (active_ge_re),
                .update_ge_im  (active_ge_im),
                .update_ge_sum (active_ge_sum),
                .kill_enable   (kill_enable),
                .kill_tap      (kill_tap),
                .tap_symbol    (lane_symbol[lane*16 +: 16]),
                .acc_re        (acc_re),
                .acc_im        (acc_im),
                .write_enable  (lane_write[lane]),
                .write_phase   (lane_write_phase[lane]),
                .write_slot    (lane_write_slot[lane*3 +: 3]),
                .write_value   (lane_write_value[lane*40 +: 40])
            );

            assign lane_acc_re[lane*24 +: 24] = acc_re;
            assign lane_acc_im[lane*24 +: 24] = acc_im;
        end
    endgenerate

    // ========================================================================
    // Lane sum, y16 = sat16(y >> 6) in st7
    // ========================================================================

    // With four lanes the accumulators are complete in st5 and hold the
    // echo until st7, so the latency is the same as with two.
    reg  [23:0] lane_sum_re;
    reg  [23:0] lane_sum_im;
    integer     source;

    always @(*) begin
        lane_sum_re = 24'd0;
        lane_sum_im = 24'd0;
        for (source = 0; source < LANES; source = source + 1) begin
            lane_sum_re = lane_sum_re + lane_acc_re[source*24 +: 24];
            lane_sum_im = lane_sum_im + lane_acc_im[source*24 +: 24];
        end
    end

    wire [17:0] scaled_re;
    wire [17:0] scaled_im;
    reg  [15:0] y16_re;
    reg  [15:0] y16_im;
    reg  [15:0] y16_hold_re;
    reg  [15:0] y16_hold_im;

    assign scaled_re = lane_sum_re[23:6];
    assign scaled_im = lane_sum_im[23:6];

    always @(posedge clk) begin
        if (stage_valid[7]) begin
            y16_re <= (scaled_re[17:15] == {3{scaled_re[17]}}) ? scaled_re[15:0] : {scaled_re[17], {15{~scaled_re[17]}}};
            y16_im <= (scaled_im[17:15] == {3{scaled_im[17]}}) ? scaled_im[15:0] : {scaled_im[17], {15{~scaled_im[17]}}};
        end
        if (stage_valid[10]) begin
            y16_hold_re <= y16_re;
            y16_hold_im <= y16_im;
        end
    end

    // ========================================================================
    // Window power and gain
    // ========================================================================

    wire [9:0]  cosine;
    wire [9:0]  sine;
    wire [15:0] rotated_re;
    wire [15:0] rotated_im;

    nlms_norm #(
        .LANES (LANES)
    ) u_nlms_norm (
        .clk         (clk),
        .tap_symbols (lane_symbol),
        .tap_valid   (|stage_valid[TAP_CYCLES+1:2]),
        .tap_first   (stage_valid[2]),
        .eps         (eps),
        .mu          (mu),
        .norm_load   (stage_valid[6]),
        .gain_load   (stage_valid[9]),
        .gain_issue  (stage_valid[13]),
        .error_re    (rotated_re[13:0]),
        .error_im    (rotated_im[13:0]),
        .ge_re       (ge_re),
        .ge_im       (ge_im)
    );

    // ========================================================================
    // NCO and rotator
    // ========================================================================

    nco u_nco (
        .clk            (clk),
        .rst_n          (rst_n),
        .freq_word      (freq_word),
        .kf             (kf),
        .sample_start   (stage_valid[1]),
        .correct        (stage_valid[2] & active_freq),
        .correction_pd  (active_pd),
        .advance        (stage_valid[3]),
        .angle_load     (stage_valid[7]),
        .detector_issue (stage_valid[13]),
        .error_re       (rotated_re[13:0]),
        .error_im       (rotated_im[13:0]),
        .echo_re        (y16_hold_re),
        .echo_im        (y16_hold_im),
        .cosine         (cosine),
        .sine           (sine),
        .pd             (pd),
        .freq_corr      (freq_corr)
    );

    // Echo y16 in st8, error e in st11 with the conjugate phase
    reg  [12:0] error_re;
    reg  [12:0] error_im;
    wire        rotate_error;

    assign rotate_error = stage_valid[11];

    rotator u_rotator (
        .clk       (clk),
        .rst_n     (rst_n),
        .issue     (stage_valid[8] | rotate_error),
        .conjugate (rotate_error),
        .in_re     (rotate_error ? {{3{error_re[12]}}, error_re} : y16_re),
        .in_im     (rotate_error ? {{3{error_im[12]}}, error_im} : y16_im),
        .cosine    (cosine),
        .sine      (sine),
        .result_re (rotated_re),
        .result_im (rotated_im)
    );

    // ========================================================================
    // Echo out (st10) and error e = sat13(rx - y_rot)
    // ========================================================================

    reg echo_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_flag <= 1'b0;
        end else begin
            echo_flag <= stage_valid[9] & d_echo_ok;
        end
    end

    assign echo_valid = echo_flag;
    assign echo_data  = {rotated_re, rotated_im};

    wire [16:0] difference_re;
    wire [16:0] difference_im;
    wire [12:0] rx_re;
    wire [12:0] rx_im;

    assign rx_re         = {d_rx[23], d_rx[23:12]};
    assign rx_im         = {d_rx[11], d_rx[11:0]};
    assign difference_re = {{4{rx_re[12]}}, rx_re} - {rotated_re[15], rotated_re};
    assign difference_im = {{4{rx_im[12]}}, rx_im} - {rotated_im[15], rotated_im};

    always @(posedge clk) begin
        if (stage_valid[10]) begin
            if (echo_flag) begin
                error_re <= (difference_re[16:12] == {5{difference_re[16]}}) ? difference_re[12:0] : {difference_re[16], {12{~difference_re[16]}}};
                error_im <= (difference_im[16:12] == {5{difference_im[16]}}) ? difference_im[12:0] : {difference_im[16], {12{~difference_im[16]}}};
            end else begin
                error_re <= rx_re;
                error_im <= rx_im;
            end
        end
    end

    // ========================================================================
    // Residual estimator
    // ========================================================================

    residual_est u_residual_est (
        .clk             (clk),
        .rst_n           (rst_n),
        .echo_issue      (stage_valid[8]),
        .echo_phase      (c_phase),
        .echo_re         (y16_re),
        .echo_im         (y16_im),
        .error_issue     (stage_valid[13]),
        .error_phase     (e_phase),
        .error_re        (rotated_re[13:0]),
        .error_im        (rotated_im[13:0]),
        .symbol_event    (stage_valid[15] & e_phase),
        .symbol_valid    (e_symbol_ok),
        .symbol_boundary (e_boundary),
        .symbol_tag      (e_tag),
        .mu              (mu),
        .res_write       (res_write),
        .res_tag         (res_tag),
        .res_value       (res_value),
        .rho             (rho)
    );

endmodule
