// ============================================================================
// delay_loop.v
// Pointer steps, boundary plan and coarse search
// ============================================================================

module delay_loop (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         dl_en,
    input  wire         adapt_en,
    input  wire [7:0]   mu,
    input  wire [15:0]  dl_thr,
    input  wire [7:0]   dl_hold,
    input  wire         search_request,
    input  wire [6:0]   search_passes,
    input  wire [9:0]   ptr_init,
    input  wire         ptr_load,

    // Sample schedule
    input  wire         first_start,
    input  wire         plan_strobe,
    input  wire         edge_strobe,
    input  wire         eval_start,
    input  wire         eval_eligible,
    input  wire         eval_next,

    // Boundary plan to the window
    output wire         read_issue,
    output wire [9:0]   read_top,
    output wire [1:0]   read_count,
    output wire         edge_enable,
    output wire [15:0]  edge_increment,
    output wire         edge_reload,
    output wire         edge_clear,
    output wire [1:0]   edge_shift,
    output wire [1:0]   edge_insert,
    output wire         fix_enable,
    output wire [10:0]  fix_delta,
    output wire         fix_pending,

    // Coefficients and updates in flight
    output wire         step_advance,
    output wire         step_retreat,
    output reg  [2:0]   step_count,
    output wire         kill_enable,
    output wire [2:0]   kill_tap,
    output wire         coef_clear,
    output wire         flight_clear,
    output reg          search_active,

    // Early E0 and E7: update of taps 0 and 7 ahead of the lanes
    output wire         path_next,
    input  wire [29:0]  path_ge_re,
    input  wire [29:0]  path_ge_im,
    input  wire         path_ok,
    input  wire [2:0]   path_origin,
    input  wire [15:0]  path_symbol_low_next,
    input  wire [15:0]  path_symbol_high_next,
    output wire         probe_next_phase,
    output wire [2:0]   probe_next_tap,
    input  wire [39:0]  probe_value,

    // Search metrics
    output wire [2:0]   metric_next_tap,
    input  wire [47:0]  metric_low,
    input  wire [47:0]  metric_high,

    // Status
    output wire         search_busy,
    output reg          search_done,
    output reg          step_taken,
    output reg  [10:0]  search_lag
);

    localparam [8:0] PASS_LAST = 9'd267;

    // ------------------------------------------------------------------------
    // Early E0 and E7
    // ------------------------------------------------------------------------

    // From the first sample of a symbol, taps 0 and 7 of both phases are
    // updated here as the lanes will update them, so that the step decided
    // on the coefficients after the symbol is ready at its boundary.
    // Order: phase 0 tap 0, phase 0 tap 7, phase 1 tap 7, phase 1 tap 0.
    reg [5:0] path_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_valid <= 6'd0;
        end else begin
            path_valid <= {path_valid[4:0], eval_start & eval_eligible};
        end
    end

    // Issue in st1..st4 of the symbol's first sample
    wire       path_start;
    wire       path_issue;
    wire       issue_high;

    assign path_start = eval_start & eval_eligible;
    assign path_issue = path_start | (|path_valid[2:0]);
    assign issue_high = path_valid[0] | path_valid[1];

    // Entry of the next cycle's issue, own entry in st1 and st2 and the next
    // one in st3 and st4. The caller selects it now, so the products start
    // from registers.
    wire operand_load;
    wire clk_operand;

    assign path_next    = ~path_start & (path_valid[0] | path_valid[1]);
    assign operand_load = eval_next | path_start | path_valid[0] | path_valid[1];

    clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (scan_en),
        .gated_clk   (clk_operand)
    );

    reg [29:0] operand_ge_re;
    reg [29:0] operand_ge_im;
    reg        operand_ok;
    reg [2:0]  operand_origin;

    always @(posedge clk_operand) begin
        operand_ge_re  <= path_ge_re;
        operand_ge_im  <= path_ge_im;
        operand_ok     <= path_ok;
        operand_origin <= path_origin;
    end

    // Update in range: tap k gets the update of tap k - (steps since its sample)
    wire signed [2:0] path_shift;
    wire              path_in_range;

    assign path_shift    = step_count - operand_origin;
    assign path_in_range = issue_high ? ~path_shift[2] : (path_shift[2] | (path_shift == 3'sd0));

    // Conjugate operand of the products, selected one cycle ahead from the
    // window's contents after this edge (path_symbol_*_next: the symbols
    // that window positions 3 and 10 hold in the next cycle), so that the
    // products start from a register and not from the path_valid select.
    // issue_high_next is the next value of issue_high, as path_valid shifts,
    // so in every cycle after reset issue_conj equals
    // issue_high ? position 10 : position 3 of the window (all zero at reset).
    wire        issue_high_next;
    reg  [15:0] issue_conj;

    assign issue_high_next = path_start | path_valid[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_conj <= 16'd0;
        end else begin
            issue_conj <= issue_high_next ? path_symbol_high_next : path_symbol_low_next;
        end
    end

    // Stage 1: products
    wire signed [14:0] issue_ge_re_high;
    wire signed [14:0] issue_ge_im_high;
    wire signed [15:0] issue_ge_re_low;
    wire signed [15:0] issue_ge_im_low;
    wire signed [7:0]  issue_conj_re;
    wire signed [7:0]  issue_conj_im;
    wire               clk_path;

    assign issue_ge_re_high = operand_ge_re[29:15];
    assign issue_ge_im_high = operand_ge_im[29:15];
    assign issue_ge_re_low  = {1'b0, operand_ge_re[14:0]};
    assign issue_ge_im_low  = {1'b0, operand_ge_im[14:0]};
    assign issue_conj_re = issue_conj[15:8];
    assign issue_conj_im = issue_conj[7:0];

    clock_gate u_gate_path (
        .clk         (clk),
        .enable      (path_issue),
        .test_enable (scan_en),
        .gated_clk   (clk_path)
    );

    // Radix-4 Booth rows, so each product takes four rows instead of eight
    function [23:0] booth_product;
        input [15:0] multiplicand;
        input [7:0]  multiplier;
        integer      digit;
        reg   [2:0]  triplet;
        reg   [23:0] row;
        begin
            booth_product = 24'd0;
            for (digit = 0; digit < 4; digit = digit + 1) begin
                triplet = {multiplier[2*digit+1], multiplier[2*digit], (digit == 0) ? 1'b0 : multiplier[2*digit-1]};
                case (triplet)
                    3'b001, 3'b010, 3'b101, 3'b110: row = {{8{multiplicand[15]}}, multiplicand};
                    3'b011, 3'b100:                 row = {{7{multiplicand[15]}}, multiplicand, 1'b0};
                    default:                        row = 24'd0;
                endcase
                booth_product = booth_product + ((row ^ {24{triplet[2]}}) << (2 * digit));
                booth_product = booth_product + ({23'd0, triplet[2]} << (2 * digit));
            end
        end
    endfunction

    // The products are held masked by the apply bit (ri inverted under it),
    // so stage 2 takes the mask only as the low ones of term_ri and the two
    // carry-ins: 17 loads in place of 312 gates.
    wire               apply_next;
    wire        [23:0] booth_rr_high;
    wire        [23:0] booth_ii_high;
    wire        [23:0] booth_ir_high;
    wire        [23:0] booth_ri_high;
    wire        [23:0] booth_rr_low;
    wire        [23:0] booth_ii_low;
    wire        [23:0] booth_ir_low;
    wire        [23:0] booth_ri_low;

    assign apply_next    = operand_ok & path_in_range;
    assign booth_rr_high = booth_product({issue_ge_re_high[14], issue_ge_re_high}, issue_conj_re);
    assign booth_ii_high = booth_product({issue_ge_im_high[14], issue_ge_im_high}, issue_conj_im);
    assign booth_ir_high = booth_product({issue_ge_im_high[14], issue_ge_im_high}, issue_conj_re);
    assign booth_ri_high = booth_product({issue_ge_re_high[14], issue_ge_re_high}, issue_conj_im);
    assign booth_rr_low  = booth_product(issue_ge_re_low, issue_conj_re);
    assign booth_ii_low  = booth_product(issue_ge_im_low, issue_conj_im);
    assign booth_ir_low  = booth_product(issue_ge_im_low, issue_conj_re);
    assign booth_ri_low  = booth_product(issue_ge_re_low, issue_conj_im);

    reg               product_apply;
    reg signed [22:0] product_rr_high;
    reg signed [22:0] product_ii_high;
    reg signed [22:0] product_ir_high;
    reg signed [22:0] product_ri_high;
    reg signed [23:0] product_rr_low;
    reg signed [23:0] product_ii_low;
    reg signed [23:0] product_ir_low;
    reg signed [23:0] product_ri_low;

    always @(posedge clk_path) begin
        product_apply   <= apply_next;
        product_rr_high <= {23{apply_next}} &  booth_rr_high[22:0];
        product_ii_high <= {23{apply_next}} &  booth_ii_high[22:0];
        product_ir_high <= {23{apply_next}} &  booth_ir_high[22:0];
        product_ri_high <= {23{apply_next}} & ~booth_ri_high[22:0];
        product_rr_low  <= {24{apply_next}} &  booth_rr_low;
        product_ii_low  <= {24{apply_next}} &  booth_ii_low;
        product_ir_low  <= {24{apply_next}} &  booth_ir_low;
        product_ri_low  <= {24{apply_next}} & ~booth_ri_low;
    end

    // Stage 2: sum with the coefficient before the slot's write
    //
    // The probe crosses the canceller from the coefficient store, so the four
    // products go through two carry-save rows first and the probe joins in
    // the third. The carry chain is written out as a parallel-prefix adder so
    // that mapping keeps it shallow.
    function [38:0] prefix_sum;
        input [38:0] left;
        input [38:0] right;
        integer      span;
        integer      position;
        reg   [38:0] group_generate;
        reg   [38:0] group_propagate;
        reg   [38:0] next_generate;
        reg   [38:0] next_propagate;
        begin
            group_generate  = left & right;
            group_propagate = left ^ right;
            for (span = 1; span < 39; span = span * 2) begin
                next_generate  = group_generate;
                next_propagate = group_propagate;
                for (position = span; position < 39; position = position + 1) begin
                    next_generate[position]  = group_generate[position] | (group_propagate[position] & group_generate[position - span]);
                    next_propagate[position] = group_propagate[position] & group_propagate[position - span];
                end
                group_generate  = next_generate;
                group_propagate = next_propagate;
            end
            prefix_sum = left ^ right ^ {group_generate[37:0], 1'b0};
        end
    endfunction

    wire        [1:0]  probe_step;
    wire        [38:0] term_rr;
    wire        [38:0] term_ii;
    wire        [38:0] term_rr_low;
    wire        [38:0] term_ii_low;
    wire        [38:0] term_ir;
    wire        [38:0] term_ri;
    wire        [38:0] term_ir_low;
    wire        [38:0] term_ri_low;
    wire        [38:0] probe_re;
    wire        [38:0] probe_im;
    wire        [38:0] row1_sum_re;
    wire        [38:0] row1_carry_re;
    wire        [38:0] row2_sum_re;
    wire        [38:0] row2_carry_re;
    wire        [38:0] row3_sum_re;
    wire        [38:0] row3_carry_re;
    wire        [38:0] row1_sum_im;
    wire        [38:0] row1_carry_im;
    wire        [38:0] row2_sum_im;
    wire        [38:0] row2_carry_im;
    wire        [38:0] row3_sum_im;
    wire        [38:0] row3_carry_im;
    wire signed [38:0] sum_re;
    wire signed [38:0] sum_im;
    wire signed [24:0] new_re;
    wire signed [24:0] new_im;
    wire        [11:0] tap_re;
    wire        [11:0] tap_im;

    // Update terms, the subtracted ones inverted with their ones added as
    // carries. The products are masked and the ri products inverted at their
    // registers; the ones below an inverted high product are the mask.
    assign term_rr     = {product_rr_high[22], product_rr_high, 15'd0};
    assign term_ii     = {product_ii_high[22], product_ii_high, 15'd0};
    assign term_rr_low = {{15{product_rr_low[23]}}, product_rr_low};
    assign term_ii_low = {{15{product_ii_low[23]}}, product_ii_low};
    assign term_ir     = {product_ir_high[22], product_ir_high, 15'd0};
    assign term_ri     = {product_ri_high[22], product_ri_high, {15{product_apply}}};
    assign term_ir_low = {{15{product_ir_low[23]}}, product_ir_low};
    assign term_ri_low = {{15{product_ri_low[23]}}, product_ri_low};
    assign probe_re    = {{5{probe_value[39]}}, probe_value[39:20], 14'd0};
    assign probe_im    = {{5{probe_value[19]}}, probe_value[19:0], 14'd0};

    // The store registers the probe, so it takes the select of the next
    // cycle, one path_valid step ahead.
    assign probe_step       = path_valid[0] ? 2'd1 : path_valid[1] ? 2'd2 : path_valid[2] ? 2'd3 : 2'd0;
    assign probe_next_phase = (probe_step == 2'd2) | (probe_step == 2'd3);
    assign probe_next_tap   = ((probe_step == 2'd1) | (probe_step == 2'd2)) ? 3'd7 : 3'd0;

    // Carry-save rows
    assign row1_sum_re   = term_rr ^ term_ii ^ term_rr_low;
    assign row1_carry_re = {(term_rr[37:0] & term_ii[37:0]) | (term_rr[37:0] & term_rr_low[37:0])
                          | (term_ii[37:0] & term_rr_low[37:0]), 1'b0};
    assign row2_sum_re   = row1_sum_re ^ row1_carry_re ^ term_ii_low;
    assign row2_carry_re = {(row1_sum_re[37:0] & row1_carry_re[37:0]) | (row1_sum_re[37:0] & term_ii_low[37:0])
                          | (row1_carry_re[37:0] & term_ii_low[37:0]), 1'b0};
    assign row3_sum_re   = row2_sum_re ^ row2_carry_re ^ probe_re;
    assign row3_carry_re = {(row2_sum_re[37:0] & row2_carry_re[37:0]) | (row2_sum_re[37:0] & probe_re[37:0])
                          | (row2_carry_re[37:0] & probe_re[37:0]), 1'b0};

    assign row1_sum_im   = term_ir ^ term_ri ^ term_ir_low;
    assign row1_carry_im = {(term_ir[37:0] & term_ri[37:0]) | (term_ir[37:0] & term_ir_low[37:0])
                          | (term_ri[37:0] & term_ir_low[37:0]), product_apply};
    assign row2_sum_im   = row1_sum_im ^ row1_carry_im ^ term_ri_low;
    assign row2_carry_im = {(row1_sum_im[37:0] & row1_carry_im[37:0]) | (row1_sum_im[37:0] & term_ri_low[37:0])
                          | (row1_carry_im[37:0] & term_ri_low[37:0]), product_apply};
    assign row3_sum_im   = row2_sum_im ^ row2_carry_im ^ probe_im;
    assign row3_carry_im = {(row2_sum_im[37:0] & row2_carry_im[37:0]) | (row2_sum_im[37:0] & probe_im[37:0])
                          | (row2_carry_im[37:0] & probe_im[37:0]), 1'b0};

    // Carry chain and saturation
    assign sum_re = prefix_sum(row3_sum_re, row3_carry_re);
    assign sum_im = prefix_sum(row3_sum_im, row3_carry_im);
    assign new_re = sum_re[38:14];
    assign new_im = sum_im[38:14];
    assign tap_re = (new_re[24:19] == {6{new_re[19]}}) ? new_re[19:8] : {new_re[24], {11{~new_re[24]}}};
    assign tap_im = (new_im[24:19] == {6{new_im[19]}}) ? new_im[19:8] : {new_im[24], {11{~new_im[24]}}};

    reg [23:0] tap_value;

    always @(posedge clk) begin
        if (|path_valid[3:0]) begin
            tap_value <= {tap_re, tap_im};
        end
    end

    // Squares as radix-4 Booth rows, reduced by a carry-save tree to a sum
    // and a carry word. Both words and the energy are exact modulo 2^24.
    // An add chain here mapped to a ripple path of 32 cells.
    function [47:0] booth_square;
        input [11:0] value;
        integer      digit;
        reg   [2:0]  triplet;
        reg   [23:0] row [0:5];
        reg   [23:0] ones;
        reg   [23:0] sum_a;
        reg   [23:0] carry_a;
        reg   [23:0] sum_b;
        reg   [23:0] carry_b;
        reg   [23:0] sum_c;
        reg   [23:0] carry_c;
        reg   [23:0] sum_d;
        reg   [23:0] carry_d;
        reg   [23:0] sum_e;
        reg   [23:0] carry_e;
        begin
            ones = 24'd0;
            for (digit = 0; digit < 6; digit = digit + 1) begin
                triplet = {value[2*digit+1], value[2*digit], (digit == 0) ? 1'b0 : value[2*digit-1]};
                case (triplet)
                    3'b001, 3'b010, 3'b101, 3'b110: row[digit] = {{12{value[11]}}, value};
                    3'b011, 3'b100:                 row[digit] = {{11{value[11]}}, value, 1'b0};
                    default:                        row[digit] = 24'd0;
                endcase
                row[digit] = (row[digit] ^ {24{triplet[2]}}) << (2 * digit);
                ones       = ones | ({23'd0, triplet[2]} << (2 * digit));
            end

            // Carry-save tree, four levels
            sum_a   = row[0] ^ row[1] ^ row[2];
            carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
            sum_b   = row[3] ^ row[4] ^ row[5];
            carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
            sum_c   = sum_a ^ carry_a ^ sum_b;
            carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
            sum_d   = sum_c ^ carry_c ^ carry_b;
            carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
            sum_e   = sum_d ^ carry_d ^ ones;
            carry_e = ((sum_d & carry_d) | (sum_d & ones) | (carry_d & ones)) << 1;
            booth_square = {carry_e, sum_e};
        end
    endfunction

    // Stage 3: tap energy |w12|^2
    wire signed [11:0] energy_re;
    wire signed [11:0] energy_im;
    wire        [23:0] energy;
    reg         [23:0] energy_held;
    reg  signed [24:0] energy_difference;

    wire        [47:0] square_re;
    wire        [47:0] square_im;
    wire        [23:0] energy_sum;
    wire        [23:0] energy_carry;
    wire        [23:0] merge_sum;
    wire        [23:0] merge_carry;
    wire        [38:0] energy_total;

    assign energy_re = tap_value[23:12];
    assign energy_im = tap_value[11:0];
    assign square_re = booth_square(energy_re);
    assign square_im = booth_square(energy_im);

    // Four words to two, then the prefix adder
    assign merge_sum    = square_re[23:0] ^ square_re[47:24] ^ square_im[23:0];
    assign merge_carry  = ((square_re[23:0] & square_re[47:24]) | (square_re[23:0] & square_im[23:0])
                        | (square_re[47:24] & square_im[23:0])) << 1;
    assign energy_sum   = merge_sum ^ merge_carry ^ square_im[47:24];
    assign energy_carry = ((merge_sum & merge_carry) | (merge_sum & square_im[47:24])
                        | (merge_carry & square_im[47:24])) << 1;
    assign energy_total = prefix_sum({15'd0, energy_sum}, {15'd0, energy_carry});
    assign energy       = energy_total[23:0];

    // One register takes each energy in turn, and the first less the second
    // is kept for the margins.
    always @(posedge clk) begin
        if (|path_valid[4:1]) begin
            energy_held <= energy;
        end
        if (path_valid[2]) begin
            energy_difference <= {1'b0, energy_held};
        end
        if (path_valid[3]) begin
            energy_difference <= energy_difference - {1'b0, energy_held};
        end
    end

    // Comparison, E0 = first + last and E7 = second + third
    reg  signed [26:0] margin_advance;
    reg  signed [26:0] margin_retreat;
    wire signed [26:0] partial_advance;
    wire signed [26:0] partial_retreat;
    wire signed [26:0] threshold;
    wire signed [26:0] last_energy;
    wire signed [26:0] third_energy;
    wire signed [26:0] difference;

    assign threshold       = {11'd0, dl_thr};
    assign third_energy    = {3'd0, energy_held};
    assign last_energy     = {3'd0, energy_held};
    assign difference      = {{2{energy_difference[24]}}, energy_difference};
    assign partial_advance = difference - third_energy - threshold;
    assign partial_retreat = third_energy - difference - threshold;

    always @(posedge clk) begin
        if (path_valid[4]) begin
            margin_advance <= partial_advance;
            margin_retreat <= partial_retreat;
        end
    end

    // Settling sum: MU of every adapting symbol since the coefficients were
    // last cleared, held at 8,192. The loop is held until it is full, so
    // that coefficients still growing from zero never move the pointer.
    reg  [13:0] settle_sum;
    wire [14:0] settle_next;
    wire        settled;

    assign settle_next = {1'b0, settle_sum} + {7'd0, mu & {8{adapt_en}}};
    assign settled     = settle_sum[13];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_sum <= 14'd0;
        end else if (flight_clear) begin
            settle_sum <= 14'd0;
        end else if (path_start) begin
            settle_sum <= settle_next[13] ? 14'h2000 : settle_next[13:0];
        end
    end

    // Counts and the step for the next boundary
    reg  [7:0] count_advance;
    reg  [7:0] count_retreat;
    reg        pending_advance;
    reg        pending_retreat;
    wire       above;
    wire       below;
    wire [7:0] hold_minus_one;
    wire       advance_reached;
    wire       retreat_reached;
    wire       decide;

    assign above           = (margin_advance + last_energy) > 27'sd0;
    assign below           = (margin_retreat - last_energy) > 27'sd0;
    assign hold_minus_one  = (dl_hold == 8'd0) ? 8'd0 : dl_hold - 8'd1;
    assign advance_reached = above & (count_advance >= hold_minus_one);
    assign retreat_reached = below & (count_retreat >= hold_minus_one);
    assign decide          = path_valid[5];

    wire edge_step;
    wire edge_consume;
    wire start_now;
    wire load_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_advance   <= 8'd0;
            count_retreat   <= 8'd0;
            pending_advance <= 1'b0;
            pending_retreat <= 1'b0;
        end else begin
            if (start_now | load_now) begin
                count_advance <= 8'd0;
                count_retreat <= 8'd0;
            end else if (decide) begin
                if (!dl_en || !settled || advance_reached || retreat_reached) begin
                    count_advance <= 8'd0;
                    count_retreat <= 8'd0;
                end else begin
                    count_advance <= above ? count_advance + 8'd1 : 8'd0;
                    count_retreat <= below ? count_retreat + 8'd1 : 8'd0;
                end
            end

            if (decide) begin
                pending_advance <= dl_en & settled & advance_reached;
                pending_retreat <= dl_en & settled & ~advance_reached & retreat_reached;
            end else if (edge_consume) begin
                pending_advance <= 1'b0;
                pending_retreat <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Boundary plan
    // ------------------------------------------------------------------------

    // Kinds of boundary
    localparam [2:0] KIND_NORMAL = 3'd0;
    localparam [2:0] KIND_FILL   = 3'd1;
    localparam [2:0] KIND_WAIT   = 3'd2;
    localparam [2:0] KIND_START  = 3'd3;
    localparam [2:0] KIND_PASS   = 3'd4;
    localparam [2:0] KIND_END    = 3'd5;
    localparam [2:0] KIND_LOAD   = 3'd6;

    reg        requested;
    reg        load_requested;
    reg  [6:0] pass_index;
    reg  [6:0] pass_total;
    reg  [6:0] pass_last;
    reg  [8:0] pass_slot;
    reg  [1:0] fill_count;
    reg        fix_wait;
    reg  [2:0] plan_kind;
    reg  [2:0] kind;
    wire       pass_over;
    wire       last_pass;

    assign pass_over   = (pass_slot == PASS_LAST);
    assign last_pass   = (pass_index + 7'd1 >= pass_total);
    wire       boundary_free;

    // A PTR_INIT write reloads the pointer at the next boundary outside a
    // search, ahead of a search request at the same boundary.
    assign boundary_free = (plan_strobe | first_start) & ~search_active & ~fix_wait;
    assign load_now      = boundary_free & (load_requested | ptr_load);
    assign start_now     = boundary_free & ~load_now & (requested | search_request);
    assign fix_pending = fix_wait;

    always @(*) begin
        if (search_active & pass_over) begin
            kind = last_pass ? KIND_END : KIND_PASS;
        end else if (load_now) begin
            kind = KIND_LOAD;
        end else if (start_now) begin
            kind = KIND_START;
        end else if (fix_wait) begin
            kind = KIND_WAIT;
        end else if (fill_count != 2'd0) begin
            kind = KIND_FILL;
        end else begin
            kind = KIND_NORMAL;
        end
    end

    // Pointer offset O = ptr_j - j, taken from PTR_INIT after the reset
    reg               offset_ready;
    reg signed [15:0] offset;
    reg signed [15:0] load_jump;
    wire signed [15:0] jump_now;
    wire        [15:0] jump_sum;
    wire        [15:0] jump_carry;
    wire        [38:0] jump_total;

    // PTR_INIT - O + 1 formed as PTR_INIT + ~O + 2
    assign jump_sum   = {6'd0, ptr_init} ^ ~offset ^ 16'd1;
    assign jump_carry = {{5'd0, ptr_init[9:1]} & ~offset[14:1], ptr_init[0] | ~offset[0], 1'b1};
    assign jump_total = prefix_sum({23'd0, jump_sum}, {23'd0, jump_carry});
    assign jump_now   = jump_total[15:0];

    // Reads for the boundary, issued in st1 for st2
    reg [9:0] plan_top;
    reg [1:0] plan_count;

    always @(*) begin
        case (kind)
            KIND_LOAD: begin
                plan_top   = jump_now[9:0];
                plan_count = 2'd1;
            end
            KIND_START: begin
                plan_top   = 10'd5;
                plan_count = 2'd3;
            end
            KIND_PASS: begin
                plan_top   = 10'd9;
                plan_count = 2'd1;
            end
            KIND_FILL: begin
                plan_top   = 10'd1;
                plan_count = fill_count + 2'd1;
            end
            KIND_NORMAL: begin
                plan_top   = 10'd2;
                plan_count = 2'd2;
            end
            default: begin
                plan_top   = 10'd0;
                plan_count = 2'd0;
            end
        endcase
    end

    assign read_issue = plan_strobe & (plan_count != 2'd0);
    assign read_top   = plan_top;
    assign read_count = plan_count;

    // Search state at the plan
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            requested      <= 1'b0;
            load_requested <= 1'b0;
            search_active  <= 1'b0;
            pass_index    <= 7'd0;
            pass_total    <= 7'd1;
            pass_last     <= 7'd0;
            pass_slot     <= 9'd0;
            plan_kind     <= KIND_NORMAL;
        end else begin
            if (start_now) begin
                requested <= 1'b0;
            end else if (search_request & ~search_active) begin
                requested <= 1'b1;
            end

            if (load_now) begin
                load_requested <= 1'b0;
            end else if (ptr_load) begin
                load_requested <= 1'b1;
            end

            if (first_start & start_now) begin
                search_active <= 1'b1;
                pass_index    <= 7'd0;
                pass_total    <= (search_passes == 7'd0) ? 7'd1 : search_passes;
                pass_last     <= (search_passes == 7'd0) ? 7'd0 : search_passes - 7'd1;
                pass_slot     <= 9'd0;
            end else if (plan_strobe) begin
                plan_kind <= kind;
                load_jump <= jump_now;
                case (kind)
                    KIND_START: begin
                        search_active <= 1'b1;
                        pass_index    <= 7'd0;
                        pass_total    <= (search_passes == 7'd0) ? 7'd1 : search_passes;
                        pass_last     <= (search_passes == 7'd0) ? 7'd0 : search_passes - 7'd1;
                        pass_slot     <= 9'd0;
                    end
                    KIND_PASS: begin
                        pass_index <= pass_index + 7'd1;
                        pass_slot  <= 9'd0;
                    end
                    KIND_END: begin
                        search_active <= 1'b0;
                    end
                    default: begin
                        pass_slot <= pass_slot + 9'd1;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Boundary edge, end of st4 of the symbol's second sample
    // ------------------------------------------------------------------------

    wire       normal_edge;
    wire [3:0]  normal_increment;
    wire [3:0]  start_increment;
    reg  [15:0] increment;
    reg        clear_window;
    reg  [1:0] shift;
    reg  [1:0] insert;

    assign normal_edge      = edge_strobe & (plan_kind == KIND_NORMAL);
    assign edge_consume     = edge_strobe & ((plan_kind == KIND_NORMAL) | (plan_kind == KIND_START) | (plan_kind == KIND_LOAD));
    assign edge_step        = normal_edge & (pending_advance | pending_retreat);
    assign normal_increment = pending_advance ? 4'd2 : pending_retreat ? 4'd0 : 4'd1;
    assign start_increment  = 4'd4;

    always @(*) begin
        increment    = 16'd1;
        clear_window = 1'b0;
        shift        = 2'd1;
        insert       = 2'd0;
        case (plan_kind)
            KIND_NORMAL: begin
                increment = {12'd0, normal_increment};
                shift     = normal_increment[1:0];
                insert    = normal_increment[1:0];
            end
            KIND_FILL: begin
                insert = fill_count + 2'd1;
            end
            KIND_START: begin
                increment    = {12'd0, start_increment};
                clear_window = 1'b1;
                insert       = 2'd1;
            end
            KIND_LOAD: begin
                increment    = load_jump;
                clear_window = 1'b1;
                insert       = 2'd1;
            end
            KIND_PASS: begin
                increment    = 16'd9;
                clear_window = 1'b1;
                insert       = 2'd1;
            end
            KIND_END: begin
                clear_window = 1'b1;
            end
            default: begin
                increment = 16'd1;
            end
        endcase
    end

    // A search or reload at slot 0 moves the pointer with the first sample.
    // The window is still empty and fills at the first boundary.
    wire        first_search;
    wire        first_load;
    wire        first_edge;
    wire [15:0] first_increment;

    assign first_search    = first_start & start_now;
    assign first_load      = first_start & load_now;
    assign first_edge      = first_search | first_load;

    // A reload at slot 0 moves the pointer by PTR_INIT - O. PTR_INIT can
    // change at the edge before, so the move is not formed here. It leaves
    // as ~O with edge_reload, and the window adds PTR_INIT + 1 in its
    // carry-save rows.
    assign first_increment = first_load ? ~offset : 16'd3;

    assign edge_enable    = edge_strobe | first_edge;
    assign edge_increment = first_edge ? first_increment : increment;
    assign edge_reload    = first_load;
    assign edge_clear     = first_edge | clear_window;
    assign edge_shift     = first_edge ? 2'd0 : shift;
    assign edge_insert    = first_edge ? 2'd0 : insert;

    // O moves with the pointer less the slot's own step
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_ready <= 1'b0;
            offset       <= 16'sd0;
        end else if (!offset_ready) begin
            offset_ready <= 1'b1;
            offset       <= {6'd0, ptr_init};
        end else if (first_load) begin
            offset <= {6'd0, ptr_init} + (fix_enable ? {{5{fix_delta[10]}}, fix_delta} : 16'sd0);
        end else begin
            offset <= offset
                    + (first_edge ? 16'sd3 : edge_strobe ? increment - 16'sd1 : 16'sd0)
                    + (fix_enable ? {{5{fix_delta[10]}}, fix_delta} : 16'sd0);
        end
    end

    assign step_advance = edge_step & pending_advance;
    assign step_retreat = edge_step & pending_retreat;
    assign kill_enable  = edge_step;
    assign kill_tap     = pending_advance ? 3'd7 : 3'd0;

    // Search edges clear the updates in flight at once and the coefficients
    // after the metric, once the last writes of the slot have landed.
    wire search_edge;

    wire load_edge;

    assign search_edge  = edge_strobe & ((plan_kind == KIND_START) | (plan_kind == KIND_PASS) | (plan_kind == KIND_END));
    assign load_edge    = edge_strobe & (plan_kind == KIND_LOAD);
    assign flight_clear = search_edge | load_edge | first_edge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count <= 3'd0;
            fill_count <= 2'd1;
        end else begin
            if (step_advance) begin
                step_count <= step_count + 3'd1;
            end else if (step_retreat) begin
                step_count <= step_count - 3'd1;
            end

            if (edge_strobe) begin
                case (plan_kind)
                    KIND_END:  fill_count <= 2'd1;
                    KIND_WAIT: fill_count <= fill_count + 2'd1;
                    default:   fill_count <= 2'd0;
                endcase
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_taken <= 1'b0;
        end else begin
            step_taken <= edge_step;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence after a search or reload edge
    // ------------------------------------------------------------------------

    // Step 1 is st5. After a pass, steps 3 to 6 read the metrics of taps 0
    // to 7 (the last writes land in st6) and steps 4 to 7 record the best.
    // Step 8 clears the coefficients and, after the last pass, moves the
    // pointer.
    reg [7:0] search_step;
    reg       record_metrics;
    reg       finish_search;
    reg [6:0] record_pass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_step       <= 8'd0;
            record_metrics <= 1'b0;
            finish_search  <= 1'b0;
            record_pass    <= 7'd0;
            fix_wait       <= 1'b0;
        end else begin
            search_step <= {search_step[6:0], search_edge | load_edge | first_edge};
            if (search_edge | load_edge) begin
                record_metrics <= (plan_kind == KIND_PASS) | (plan_kind == KIND_END);
                finish_search  <= (plan_kind == KIND_END);
                record_pass    <= (plan_kind == KIND_END) ? pass_index : pass_index - 7'd1;
            end
            if (search_edge & (plan_kind == KIND_END)) begin
                fix_wait <= 1'b1;
            end else if (search_step[7] & finish_search) begin
                fix_wait <= 1'b0;
            end
        end
    end

    assign coef_clear = search_step[7];

    // Metrics of a tap pair, M = |Re| + |Im| over both phases. A negative
    // value enters inverted, and its sign bit joins as a carry in the three
    // carry-save rows ahead of the prefix adder.
    function [13:0] tap_metric;
        input [47:0] taps;
        reg   [13:0] part0;
        reg   [13:0] part1;
        reg   [13:0] part2;
        reg   [13:0] part3;
        reg   [13:0] signs;
        reg   [13:0] row1_sum;
        reg   [13:0] row1_carry;
        reg   [13:0] row2_sum;
        reg   [13:0] row2_carry;
        reg   [13:0] row3_sum;
        reg   [13:0] row3_carry;
        reg   [38:0] total;
        begin
            part0      = {2'd0, taps[11:0] ^ {12{taps[11]}}};
            part1      = {2'd0, taps[23:12] ^ {12{taps[23]}}};
            part2      = {2'd0, taps[35:24] ^ {12{taps[35]}}};
            part3      = {2'd0, taps[47:36] ^ {12{taps[47]}}};
            signs      = {12'd0, taps[35] & taps[47], taps[35] ^ taps[47]};
            row1_sum   = part0 ^ part1 ^ part2;
            row1_carry = {(part0[12:0] & part1[12:0]) | (part0[12:0] & part2[12:0]) | (part1[12:0] & part2[12:0]), taps[11]};
            row2_sum   = row1_sum ^ row1_carry ^ part3;
            row2_carry = {(row1_sum[12:0] & row1_carry[12:0]) | (row1_sum[12:0] & part3[12:0])
                         | (row1_carry[12:0] & part3[12:0]), taps[23]};
            row3_sum   = row2_sum ^ row2_carry ^ signs;
            row3_carry = {(row2_sum[12:0] & row2_carry[12:0]) | (row2_sum[12:0] & signs[12:0])
                         | (row2_carry[12:0] & signs[12:0]), 1'b0};
            total      = prefix_sum({25'd0, row3_sum}, {25'd0, row3_carry});
            tap_metric = total[13:0];
        end
    endfunction

    reg  [1:0]  metric_pair;
    reg  [13:0] metric_even;
    reg  [13:0] metric_odd;
    reg  [1:0]  compare_pair;

    // The store registers the metric slots, so it takes the pair of the
    // next cycle, one search_step ahead.
    reg  [1:0]  metric_next_pair;

    assign metric_next_tap = {metric_next_pair, 1'b0};

    always @(*) begin
        metric_pair = 2'd0;
        if (search_step[3]) begin
            metric_pair = 2'd1;
        end else if (search_step[4]) begin
            metric_pair = 2'd2;
        end else if (search_step[5]) begin
            metric_pair = 2'd3;
        end
    end

    always @(*) begin
        metric_next_pair = 2'd0;
        if (search_step[2]) begin
            metric_next_pair = 2'd1;
        end else if (search_step[3]) begin
            metric_next_pair = 2'd2;
        end else if (search_step[4]) begin
            metric_next_pair = 2'd3;
        end
    end

    always @(posedge clk) begin
        if (record_metrics & |search_step[5:2]) begin
            metric_even  <= tap_metric(metric_low);
            metric_odd   <= tap_metric(metric_high);
            compare_pair <= metric_pair;
        end
    end

    // Best so far, a tie keeps the earlier pass and the lower tap. Its lag
    // is kept in place of the pass and tap, so the pointer fix takes one
    // adder from registers.
    reg         best_valid;
    reg  [13:0] best_metric;
    reg  [10:0] best_lag;
    wire        take_even;
    wire        take_odd;
    wire [13:0] after_even;
    wire [10:0] lag_even;
    wire [10:0] lag_odd;

    assign take_even   = ~best_valid | (metric_even > best_metric);
    assign after_even  = take_even ? metric_even : best_metric;
    assign take_odd    = metric_odd > after_even;
    assign lag_even    = {1'b0, record_pass, 3'd0} + 11'd3 - {8'd0, compare_pair, 1'b0};
    assign lag_odd     = {1'b0, record_pass, 3'd0} + 11'd3 - {8'd0, compare_pair, 1'b1};

    wire compare_now;

    assign compare_now = record_metrics & |search_step[6:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
        end else if (first_search | (edge_strobe & (plan_kind == KIND_START))) begin
            best_valid <= 1'b0;
        end else if (compare_now) begin
            best_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (compare_now) begin
            if (take_odd) begin
                best_metric <= metric_odd;
                best_lag    <= lag_odd;
            end else if (take_even) begin
                best_metric <= metric_even;
                best_lag    <= lag_even;
            end
        end
    end

    // Final offset O + 8 i* + 6 - k*, from the last pass's O + 8 (P - 1) + 3
    // and the one-symbol step of the end boundary
    wire [10:0] last_offset;
    wire [38:0] fix_total;

    assign last_offset = {1'b0, pass_last, 3'd0};
    assign fix_total   = prefix_sum({27'd0, best_lag, 1'b1}, {27'd0, ~last_offset, 1'b1});
    assign fix_enable  = search_step[7] & finish_search;
    assign fix_delta   = fix_total[11:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_lag  <= 11'd0;
            search_done <= 1'b0;
        end else begin
            search_done <= fix_enable;
            if (fix_enable) begin
                search_lag <= best_lag;
            end
        end
    end

    assign search_busy = search_active | fix_wait;

endmodule
