// ============================================================================
// residual_est.v
// Residual-to-echo ratio and residual table writes
// ============================================================================

module residual_est (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        echo_issue,
    input  wire        echo_phase,
    input  wire [15:0] echo_re,
    input  wire [15:0] echo_im,

    input  wire        error_issue,
    input  wire        error_phase,
    input  wire [13:0] error_re,
    input  wire [13:0] error_im,

    input  wire        symbol_event,
    input  wire        symbol_valid,
    input  wire        symbol_boundary,
    input  wire [8:0]  symbol_tag,
    input  wire [7:0]  mu,

    output reg         res_write,
    output reg  [8:0]  res_tag,
    output reg  [15:0] res_value,
    output reg  [15:0] rho
);

    // ------------------------------------------------------------------------
    // Symbol powers X = |y16|^2 and Z = |e'|^2 over the two samples
    // ------------------------------------------------------------------------

    // One multiplier takes the four half products of Re^2 and Im^2 in the
    // four cycles after the issue. y16 is held that long, since samples come
    // at least 4 cycles apart.
    reg  [3:0]         echo_step;
    reg                echo_stage_phase;
    reg signed [24:0]  y_product;
    reg  [32:0]        echo_sum;
    reg  [31:0]        echo_power_first;
    reg  [32:0]        symbol_x;

    wire signed [15:0] y_operand;
    wire signed [8:0]  y_half;
    wire        [32:0] echo_start;
    wire        [32:0] echo_shifted;
    wire        [32:0] echo_sum_next;

    assign y_operand = (echo_issue | echo_step[0]) ? echo_re : echo_im;
    assign y_half    = (echo_issue | echo_step[1]) ? {y_operand[15], y_operand[15:8]} : {1'b0, y_operand[7:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_step <= 4'd0;
        end else begin
            echo_step <= {echo_step[2:0], echo_issue};
        end
    end

    // y_product is read only in the cycle after a busy one, so it loads
    // without an enable.
    always @(posedge clk) begin
        y_product <= y_operand * y_half;
        if (echo_issue) begin
            echo_stage_phase <= echo_phase;
        end
    end

    // Phase 1 starts from the phase-0 power, so the sum ends as X.
    assign echo_start    = echo_stage_phase ? {1'b0, echo_power_first} : 33'd0;
    assign echo_shifted  = (echo_step[0] | echo_step[2]) ? {{2{y_product[24]}}, y_product[22:0], 8'd0} : {{8{y_product[24]}}, y_product};
    assign echo_sum_next = (echo_step[0] ? echo_start : echo_sum) + echo_shifted;

    always @(posedge clk) begin
        if (|echo_step[2:0]) begin
            echo_sum <= echo_sum_next;
        end
        if (echo_step[3] & ~echo_stage_phase) begin
            echo_power_first <= echo_sum_next[31:0];
        end
        if (echo_step[3] & echo_stage_phase) begin
            symbol_x <= echo_sum_next;
        end
    end

    // e' is held for the issue cycle only, so Im waits in a register. Each
    // square leaves the multiplier as radix-4 Booth rows reduced to a sum
    // and a carry word, and the adders that use it take both words. The
    // words are kept to 29 bits, the widest sum they enter, because the
    // pair is exact only modulo its width.
    function [57:0] booth_square;
        input [13:0] value;
        integer      digit;
        reg   [2:0]  triplet;
        reg   [28:0] row [0:6];
        reg   [28:0] ones;
        reg   [28:0] sum_a;
        reg   [28:0] carry_a;
        reg   [28:0] sum_b;
        reg   [28:0] carry_b;
        reg   [28:0] sum_c;
        reg   [28:0] carry_c;
        reg   [28:0] sum_d;
        reg   [28:0] carry_d;
        reg   [28:0] sum_e;
        reg   [28:0] carry_e;
        reg   [28:0] sum_f;
        reg   [28:0] carry_f;
        begin
            ones = 29'd0;
            for (digit = 0; digit < 7; digit = digit + 1) begin
                triplet = {value[2*digit+1], value[2*digit], (digit == 0) ? 1'b0 : value[2*digit-1]};
                case (triplet)
                    3'b001, 3'b010, 3'b101, 3'b110: row[digit] = {{15{value[13]}}, value};
                    3'b011, 3'b100:                 row[digit] = {{14{value[13]}}, value, 1'b0};
                    default:                        row[digit] = 29'd0;
                endcase
                row[digit] = (row[digit] ^ {29{triplet[2]}}) << (2 * digit);
                ones       = ones | ({28'd0, triplet[2]} << (2 * digit));
            end

            // Carry-save tree, four levels
            sum_a   = row[0] ^ row[1] ^ row[2];
            carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
            sum_b   = row[3] ^ row[4] ^ row[5];
            carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
            sum_c   = sum_a ^ carry_a ^ sum_b;
            carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
            sum_d   = carry_b ^ row[6] ^ ones;
            carry_d = ((carry_b & row[6]) | (carry_b & ones) | (row[6] & ones)) << 1;
            sum_e   = sum_c ^ carry_c ^ sum_d;
            carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;
            sum_f   = sum_e ^ carry_e ^ carry_d;
            carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;
            booth_square = {carry_f, sum_f};
        end
    endfunction

    reg                error_second;
    reg                error_stage;
    reg                error_stage_phase;
    reg signed [13:0]  error_im_held;
    reg        [57:0]  square_words;

    wire        [13:0] e_operand;
    wire        [28:0] square_sum;
    wire        [28:0] square_carry;

    assign e_operand    = error_second ? error_im_held : error_re;
    assign square_sum   = square_words[28:0];
    assign square_carry = square_words[57:29];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_second <= 1'b0;
            error_stage  <= 1'b0;
        end else begin
            error_second <= error_issue;
            error_stage  <= error_second;
        end
    end

    always @(posedge clk) begin
        if (error_issue) begin
            error_im_held <= error_im;
        end
        if (error_issue | error_second) begin
            square_words <= booth_square(e_operand);
        end
        if (error_second) begin
            error_stage_phase <= error_phase;
        end
    end

    reg  [26:0] error_partial;
    reg  [27:0] error_power_first;

    always @(posedge clk) begin
        if (error_second) begin
            error_partial <= square_sum[26:0] + square_carry[26:0];
        end
        if (error_stage & ~error_stage_phase) begin
            error_power_first <= {1'b0, error_partial} + square_sum[27:0] + square_carry[27:0];
        end
    end

    // ------------------------------------------------------------------------
    // Symbol sequence
    // ------------------------------------------------------------------------

    // Step 1 follows the event. Symbols come at least 8 cycles apart, so
    // each step's resource is free again when the next symbol reaches it.
    reg  [7:0]  step;
    reg  [10:0] step_valid;
    reg  [11:0] step_boundary;
    reg  [8:0]  event_tag;
    reg  [32:0] event_x;
    reg  [28:0] event_z;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step          <= 8'd0;
            step_valid    <= 11'd0;
            step_boundary <= 12'd0;
        end else begin
            step          <= {step[6:0], symbol_event};
            step_valid    <= {step_valid[9:0], symbol_event & symbol_valid};
            step_boundary <= {step_boundary[10:0], symbol_event & symbol_boundary};
        end
    end

    always @(posedge clk) begin
        if (symbol_event) begin
            event_tag      <= symbol_tag;
            event_x        <= symbol_x;
            event_z        <= {1'b0, error_power_first} + {2'd0, error_partial} + square_sum + square_carry;
        end
    end

    // ------------------------------------------------------------------------
    // Deviations and the two means (step 1)
    // ------------------------------------------------------------------------

    reg         [32:0] mean_y;
    reg         [28:0] mean_e;
    reg         [32:0] deviation_y;
    reg  signed [29:0] deviation_e;

    wire        [32:0] deviation_y_next;
    wire signed [29:0] deviation_e_next;
    wire signed [33:0] centred_y;
    wire signed [29:0] centred_e;
    wire signed [29:0] centred_e_negated;
    wire        [41:0] mean_y_next;
    wire        [37:0] mean_e_next;

    // The error deviation carries the sign of the product, so the serial
    // cross product comes out signed. Each mean moves by (x - mean) >> 8,
    // summed as (x + 255 mean) >> 8 so that one adder does it.
    assign centred_y         = {1'b0, event_x} - {1'b0, mean_y};
    assign centred_e         = {1'b0, event_z} - {1'b0, mean_e};
    assign centred_e_negated = {1'b0, mean_e} - {1'b0, event_z};
    assign deviation_y_next  = centred_y[33] ? mean_y - event_x : centred_y[32:0];
    assign deviation_e_next  = centred_y[33] ? centred_e_negated : centred_e;
    assign mean_y_next       = {9'd0, event_x} + {1'b0, mean_y, 8'd0} - {9'd0, mean_y};
    assign mean_e_next       = {9'd0, event_z} + {1'b0, mean_e, 8'd0} - {9'd0, mean_e};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_y <= 33'd0;
            mean_e <= 29'd0;
        end else if (step_valid[0]) begin
            mean_y <= mean_y_next[40:8];
            mean_e <= mean_e_next[36:8];
        end
    end

    always @(posedge clk) begin
        if (step_valid[0]) begin
            deviation_y <= deviation_y_next;
            deviation_e <= deviation_e_next;
        end
    end

    // ------------------------------------------------------------------------
    // Serial products dy^2 and de dy, 5 bits of |dy| a step (steps 2 to 8)
    // ------------------------------------------------------------------------

    reg  [34:0] multiplier;
    reg  [32:0] square_high;
    reg  [34:0] square_low;
    reg  signed [29:0] cross_high;
    reg  [34:0] cross_low;

    wire [37:0] square_step;
    wire signed [34:0] cross_step;
    wire        multiply_busy;

    // The multiplier and the partial sums are loaded with the deviations in
    // step 1, so no selection sits in the product path.
    assign multiply_busy = |step[7:1];
    assign square_step   = {5'd0, square_high} + deviation_y * multiplier[4:0];
    assign cross_step    = $signed({{5{cross_high[29]}}, cross_high}) + deviation_e * $signed({1'b0, multiplier[4:0]});

    always @(posedge clk) begin
        if (step_valid[0]) begin
            multiplier  <= {2'd0, deviation_y_next};
            square_high <= 33'd0;
            cross_high  <= 30'sd0;
        end else if (multiply_busy) begin
            multiplier  <= multiplier >> 5;
            square_high <= square_step[37:5];
            square_low  <= {square_step[4:0], square_low[34:5]};
            cross_high  <= cross_step[34:5];
            cross_low   <= {cross_step[4:0], cross_low[34:5]};
        end
    end

    // ------------------------------------------------------------------------
    // Covariance averages (steps 9 to 11)
    // ------------------------------------------------------------------------

    // One subtractor and one adder serve both averages a cycle apart. The
    // cross product is parked in change_ey for a cycle, because the next
    // symbol's step 1 may clear the serial sums at the end of step 9.
    reg         [64:0] cov_yy;
    reg         [61:0] cov_ey;
    reg         [57:0] change_yy;
    reg         [62:0] change_ey;

    wire        [64:0] square;
    wire        [62:0] cross_product;
    wire signed [65:0] minuend;
    wire signed [65:0] subtrahend;
    wire signed [65:0] change;
    wire signed [65:0] average;
    wire signed [65:0] scaled_change;
    wire signed [65:0] average_next;

    assign square        = {square_high[29:0], square_low};
    assign cross_product = {cross_high[27:0], cross_low};
    assign minuend       = step_valid[8] ? {1'b0, square} : {{3{change_ey[62]}}, change_ey};
    assign subtrahend    = step_valid[8] ? {1'b0, cov_yy} : {{4{cov_ey[61]}}, cov_ey};
    assign change        = minuend - subtrahend;
    assign average       = step_valid[9] ? {1'b0, cov_yy} : {{4{cov_ey[61]}}, cov_ey};
    assign scaled_change = step_valid[9] ? {{8{change_yy[57]}}, change_yy} : {{11{change_ey[62]}}, change_ey[62:8]};
    assign average_next  = average + scaled_change;

    always @(posedge clk) begin
        if (step_valid[8]) begin
            change_yy <= change[65:8];
            change_ey <= cross_product;
        end else if (step_valid[9]) begin
            change_ey <= change[62:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cov_yy <= 65'd0;
            cov_ey <= 62'd0;
        end else begin
            if (step_valid[9]) begin
                cov_yy <= average_next[64:0];
            end
            if (step_valid[10]) begin
                cov_ey <= average_next[61:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Divider: rho = 65536 (cey / cyy + MU me / 512 my), 0 to 65535
    // ------------------------------------------------------------------------

    // Two divisions of 65536 x dividend / divisor follow each latch, each
    // floored and limited to 65535: first cey / cyy (from step 12), then
    // MU me / (512 my). The first pass compares the dividend with the
    // divisor undoubled and saturates the quotient when it fits. The
    // remaining 16 passes give the digits. The divider is non-restoring
    // and works on twice the remainder, so a pass is one add of twice the
    // divisor or its negation by the sign of the last result, and the
    // dividend enters as it is for the undoubled first pass.
    reg  [64:0] divisor;
    reg  [66:0] remainder;
    reg         divide_first;

    wire        subtract;
    wire [66:0] reduced;
    wire        fits;
    wire        latch;

    assign latch    = step_boundary[11];
    assign subtract = ~remainder[66];
    assign reduced  = {remainder[65:0], subtract} + ({1'b0, divisor, 1'b0} ^ {67{subtract}});
    assign fits     = ~reduced[66];

    // Operands of the second division. The means are taken in step 2,
    // because the next symbol's step 1 can move them before the latch.
    reg  [36:0] adaptation_dividend;
    reg  [32:0] adaptation_divisor;
    reg  [36:0] mu_multiplicand;
    reg  [7:0]  mu_bits;
    reg         second_pending;
    reg  [15:0] slope_quotient;

    // Each digit goes straight into a flop and joins the quotient and the
    // count a cycle later, so the adder's sign meets no logic. quotient and
    // divide_count are formed from the held values and the pending digit.
    reg  [15:0] quotient_held;
    reg  [4:0]  count_held;
    reg         digit_pending;
    reg         digit_first;
    reg         digit;

    wire        saturate;
    wire [15:0] quotient;
    wire [4:0]  divide_count;
    wire        dividing;
    wire        second_start;

    assign saturate     = digit_pending & digit_first & digit;
    assign quotient     = saturate ? 16'hFFFF : digit_pending ? {quotient_held[14:0], digit} : quotient_held;
    assign divide_count = saturate ? 5'd0 : count_held;
    assign dividing     = ~latch & (divide_count != 5'd0);
    assign second_start = ~latch & second_pending & (divide_count == 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_held     <= 5'd0;
            divide_first   <= 1'b0;
            quotient_held  <= 16'd0;
            digit_pending  <= 1'b0;
            second_pending <= 1'b0;
            slope_quotient <= 16'd0;
        end else begin
            digit_pending <= dividing;
            if (latch) begin
                quotient_held  <= 16'd0;
                divide_first   <= 1'b1;
                second_pending <= 1'b1;
                if ((cov_yy == 65'd0) || cov_ey[61] || (cov_ey == 62'd0)) begin
                    count_held <= 5'd0;
                end else begin
                    count_held <= 5'd17;
                end
            end else if (second_start) begin
                slope_quotient <= quotient;
                quotient_held  <= 16'd0;
                divide_first   <= 1'b1;
                second_pending <= 1'b0;
                count_held     <= (adaptation_divisor == 33'd0) ? 5'd0 : 5'd17;
            end else begin
                quotient_held <= quotient;
                if (dividing) begin
                    divide_first <= 1'b0;
                    count_held   <= divide_count - 5'd1;
                end else begin
                    count_held   <= divide_count;
                end
            end
        end
    end

    // Reset, although no result reads these registers before a latch loads
    // them: the gate netlist's divider feeds the remainder's sign back into
    // its own load, so an unknown sign left by power-up would survive the
    // load in a four-state run.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            digit               <= 1'b0;
            digit_first         <= 1'b0;
            adaptation_dividend <= 37'd0;
            adaptation_divisor  <= 33'd0;
            mu_multiplicand     <= 37'd0;
            mu_bits             <= 8'd0;
            divisor             <= 65'd0;
            remainder           <= 67'd0;
        end else begin
            digit       <= fits;
            digit_first <= divide_first;
            // MU x me by shift and add in steps 3 to 10, long before the
            // second division takes it. A one-cycle product missed setup by
            // 1.6 ns at placement.
            if (step_boundary[1]) begin
                adaptation_dividend <= 37'd0;
                adaptation_divisor  <= mean_y;
                mu_multiplicand     <= {8'd0, mean_e};
                mu_bits             <= mu;
            end else if (|step_boundary[9:2]) begin
                if (mu_bits[0]) begin
                    adaptation_dividend <= adaptation_dividend + mu_multiplicand;
                end
                mu_multiplicand <= {mu_multiplicand[35:0], 1'b0};
                mu_bits         <= {1'b0, mu_bits[7:1]};
            end
            if (latch) begin
                divisor   <= cov_yy;
                remainder <= {6'd0, cov_ey[60:0]};
            end else if (second_start) begin
                divisor   <= {23'd0, adaptation_divisor, 9'd0};
                remainder <= {30'd0, adaptation_dividend};
            end else if (dividing) begin
                remainder <= reduced;
            end
        end
    end

    // Sum of the two quotients, limited to 16 bits
    wire [16:0] rho_sum;

    assign rho_sum = {1'b0, slope_quotient} + {1'b0, quotient};

    // ------------------------------------------------------------------------
    // Residual r = (rho X) >> 16, clamped (steps 1 to 5)
    // ------------------------------------------------------------------------

    // The low 16 bits of the product shift out and are not kept.
    reg  [15:0] rho_digits;
    reg  [32:0] residual_high;

    wire [36:0] residual_step;
    wire        residual_busy;

    assign residual_busy = |step[3:0];
    assign residual_step = {4'd0, residual_high} + event_x * rho_digits[3:0];

    always @(posedge clk) begin
        if (symbol_event) begin
            rho_digits    <= rho;
            residual_high <= 33'd0;
        end else if (residual_busy) begin
            rho_digits    <= rho_digits >> 4;
            residual_high <= residual_step[36:4];
        end
    end

    // rho moves to the quotient of the previous latch once this symbol's
    // digits are taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rho       <= 16'd0;
            res_write <= 1'b0;
            res_tag   <= 9'd0;
            res_value <= 16'd0;
        end else begin
            res_write <= step_valid[4];
            if (step_boundary[4]) begin
                rho <= rho_sum[16] ? 16'hFFFF : rho_sum[15:0];
            end
            if (step_valid[4]) begin
                res_tag   <= event_tag;
                res_value <= (residual_high[32:16] != 17'd0) ? 16'hFFFF : residual_high[15:0];
            end
        end
    end

endmodule
