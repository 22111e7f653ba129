// ============================================================================
// mac_lane.v
// Filter and update multipliers of one MAC lane
// ============================================================================

module mac_lane #(
    parameter LANE  = 0,
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tap_enable,
    input  wire [1:0]   tap_cycle,
    input  wire         tap_phase,
    input  wire [191:0] window,

    output wire [2:0]   tap_index,
    input  wire [39:0]  coef_value,
    input  wire [2:0]   coef_slot,

    input  wire         update_apply,
    input  wire [2:0]   update_offset,
    input  wire [29:0]  update_ge_re,
    input  wire [29:0]  update_ge_im,
    input  wire [30:0]  update_ge_sum,
    input  wire         kill_enable,
    input  wire [2:0]   kill_tap,

    output wire [15:0]  tap_symbol,
    output reg  [23:0]  acc_re,
    output reg  [23:0]  acc_im,

    output reg          write_enable,
    output reg          write_phase,
    output reg  [2:0]   write_slot,
    output reg  [39:0]  write_value
);

    localparam [3:0] LANE_NUMBER = LANE;

    // ------------------------------------------------------------------------
    // Tap selection
    // ------------------------------------------------------------------------

    wire [3:0]  cycle_base;
    wire [3:0]  tap_number;
    wire [3:0]  update_number;
    wire [15:0] filter_symbol;
    wire [15:0] update_symbol;
    wire [4:0]  source_tap;
    wire        source_in_range;
    wire        tap_killed;

    assign cycle_base    = (LANES == 4) ? {1'b0, tap_cycle[0], 2'b00} : {1'b0, tap_cycle, 1'b0};
    assign tap_number    = cycle_base + LANE_NUMBER;
    assign update_number = tap_number + 4'd3;
    assign tap_index     = tap_number[2:0];
    assign filter_symbol = window[tap_number*16 +: 16];
    assign update_symbol = window[update_number*16 +: 16];

    // Tap of the update's own sample, k - (steps since that sample)
    assign source_tap      = {1'b0, tap_number} - {{2{update_offset[2]}}, update_offset};
    assign source_in_range = (source_tap[4:3] == 2'b00);
    assign tap_killed      = kill_enable & (tap_index == kill_tap);

    // ------------------------------------------------------------------------
    // Stage A: tap registers
    // ------------------------------------------------------------------------

    wire clk_tap;

    clock_gate u_gate_tap (
        .clk         (clk),
        .enable      (tap_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_tap)
    );

    reg        a_valid;
    reg        a_write;
    reg        a_first;
    reg        a_phase;
    reg [2:0]  a_tap;
    reg [2:0]  a_slot;
    reg [15:0] a_symbol;
    reg [7:0]  a_conj_re;
    reg [8:0]  a_conj_difference;
    reg [8:0]  a_conj_sum;
    reg [39:0] a_coef;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_write <= 1'b0;
        end else begin
            a_valid <= tap_enable;
            a_write <= tap_enable & update_apply & source_in_range & ~tap_killed;
        end
    end

    always @(posedge clk_tap) begin
        a_first         <= (tap_cycle == 2'd0);
        a_phase         <= tap_phase;
        a_tap           <= tap_index;
        a_slot          <= coef_slot;
        a_symbol        <= filter_symbol;
        a_conj_re         <= update_symbol[15:8];
        a_conj_difference <= {update_symbol[15], update_symbol[15:8]} - {update_symbol[7], update_symbol[7:0]};
        a_conj_sum        <= {update_symbol[15], update_symbol[15:8]} + {update_symbol[7], update_symbol[7:0]};
        a_coef          <= coef_value;
    end

    assign tap_symbol = a_symbol;

    // ------------------------------------------------------------------------
    // Stage B: products
    // ------------------------------------------------------------------------

    wire signed [11:0] coef_re;
    wire signed [11:0] coef_im;
    wire signed [7:0]  symbol_re;
    wire signed [7:0]  symbol_im;
    wire signed [7:0]  conj_re;
    wire signed [8:0]  conj_difference;
    wire signed [8:0]  conj_sum;
    wire signed [14:0] ge_re_high;
    wire signed [14:0] ge_im_high;
    wire signed [15:0] ge_sum_high;
    wire signed [15:0] ge_re_low;
    wire signed [15:0] ge_im_low;
    wire signed [15:0] ge_sum_low;

    assign coef_re   = a_coef[39:28];
    assign coef_im   = a_coef[19:8];
    assign symbol_re = a_symbol[15:8];
    assign symbol_im = a_symbol[7:0];
    assign conj_re         = a_conj_re;
    assign conj_difference = a_conj_difference;
    assign conj_sum        = a_conj_sum;
    assign ge_re_high  = update_ge_re[29:15];
    assign ge_im_high  = update_ge_im[29:15];
    assign ge_sum_high = update_ge_sum[30:15];
    assign ge_re_low   = {1'b0, update_ge_re[14:0]};
    assign ge_im_low   = {1'b0, update_ge_im[14:0]};
    assign ge_sum_low  = {1'b0, update_ge_sum[14:0]};

    wire clk_filter;
    wire clk_update;
    wire b_write_next;

    assign b_write_next = a_valid & a_write & ~(kill_enable & (a_tap == kill_tap));

    clock_gate u_gate_filter (
        .clk         (clk),
        .enable      (a_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_filter)
    );

    clock_gate u_gate_update (
        .clk         (clk),
        .enable      (b_write_next),
        .test_enable (scan_en),
        .gated_clk   (clk_update)
    );

    reg               b_valid;
    reg               b_write;
    reg               b_first;
    reg               b_phase;
    reg [2:0]         b_slot;
    reg [39:0]        b_coef;
    reg signed [19:0] filter_rr;
    reg signed [19:0] filter_ii;
    reg signed [19:0] filter_ri;
    reg signed [19:0] filter_ir;
    reg signed [23:0] update_common_high;
    reg signed [23:0] update_re_high;
    reg signed [23:0] update_im_high;
    reg signed [23:0] update_common_low;
    reg signed [24:0] update_re_low;
    reg signed [24:0] update_im_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            b_write <= 1'b0;
        end else begin
            b_valid <= a_valid;
            b_write <= b_write_next;
        end
    end

    always @(posedge clk_filter) begin
        b_first   <= a_first;
        filter_rr <= coef_re * symbol_re;
        filter_ii <= coef_im * symbol_im;
        filter_ri <= coef_re * symbol_im;
        filter_ir <= coef_im * symbol_re;
    end

    always @(posedge clk_update) begin
        b_phase   <= a_phase;
        b_slot    <= a_slot;
        b_coef    <= a_coef;
        update_common_high <= ge_sum_high * conj_re;
        update_re_high     <= ge_im_high * conj_difference;
        update_im_high     <= ge_re_high * conj_sum;
        update_common_low  <= ge_sum_low * conj_re;
        update_re_low      <= ge_im_low * conj_difference;
        update_im_low      <= ge_re_low * conj_sum;
    end

    // ------------------------------------------------------------------------
    // Stage C: accumulation and coefficient sum
    // ------------------------------------------------------------------------

    wire clk_accumulate;

    clock_gate u_gate_accumulate (
        .clk         (clk),
        .enable      (b_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_accumulate)
    );

    wire signed [23:0] tap_re;
    wire signed [23:0] tap_im;

    assign tap_re = {{4{filter_rr[19]}}, filter_rr} - {{4{filter_ii[19]}}, filter_ii};
    assign tap_im = {{4{filter_ri[19]}}, filter_ri} + {{4{filter_ir[19]}}, filter_ir};

    always @(posedge clk_accumulate) begin
        acc_re <= (b_first ? 24'sd0 : acc_re) + tap_re;
        acc_im <= (b_first ? 24'sd0 : acc_im) + tap_im;
    end

    // w20 + ((ge conj(s)) >> 14) in one sum, ge split at bit 15. The
    // complex product takes three multipliers, with the common term
    // (Re ge + Im ge) Re s less Im ge (Re s - Im s) for Re and less
    // Re ge (Re s + Im s) for Im.
    wire signed [33:0] old_re;
    wire signed [33:0] old_im;
    wire signed [38:0] new_re_full;
    wire signed [38:0] new_im_full;
    wire signed [24:0] new_re;
    wire signed [24:0] new_im;
    wire        [19:0] limited_re;
    wire        [19:0] limited_im;

    assign old_re      = {b_coef[39:20], 14'd0};
    assign old_im      = {b_coef[19:0], 14'd0};
    assign new_re_full = {update_common_high[23:0], 15'd0} - {update_re_high[23:0], 15'd0}
                       + {{15{update_common_low[23]}}, update_common_low} - {{14{update_re_low[24]}}, update_re_low}
                       + {{5{old_re[33]}}, old_re};
    assign new_im_full = {update_common_high[23:0], 15'd0} - {update_im_high[23:0], 15'd0}
                       + {{15{update_common_low[23]}}, update_common_low} - {{14{update_im_low[24]}}, update_im_low}
                       + {{5{old_im[33]}}, old_im};
    assign new_re      = new_re_full[38:14];
    assign new_im      = new_im_full[38:14];

    assign limited_re = (new_re[24:19] == {6{new_re[19]}}) ? new_re[19:0] : {new_re[24], {19{~new_re[24]}}};
    assign limited_im = (new_im[24:19] == {6{new_im[19]}}) ? new_im[19:0] : {new_im[24], {19{~new_im[24]}}};

    // ------------------------------------------------------------------------
    // Stage D: coefficient write register
    // ------------------------------------------------------------------------

    // The new value is registered here and reaches the store a cycle later,
    // because the sum and the store's write and probe multiplexers do not fit
    // in one cycle across the canceller. With four lanes the last lane's write
    // of tap 7 is still in stage C at a step edge, so an advance drops it here.
    wire write_killed;
    wire write_next;
    wire clk_write;

    assign write_killed = (LANES == 4) && (LANE == LANES - 1) && kill_enable && (kill_tap == 3'd7);
    assign write_next   = b_valid & b_write & ~write_killed;

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (write_next),
        .test_enable (scan_en),
        .gated_clk   (clk_write)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= write_next;
        end
    end

    always @(posedge clk_write) begin
        write_phase <= b_phase;
        write_slot  <= b_slot;
        write_value <= {limited_re, limited_im};
    end

endmodule
