// ============================================================================
// nlms_norm.v
// Window power, NLMS gain and gain times error
// ============================================================================

module nlms_norm #(
    parameter LANES = 2
) (
    input  wire                  clk,

    input  wire [LANES*16-1:0]   tap_symbols,
    input  wire                  tap_valid,
    input  wire                  tap_first,

    input  wire [15:0]           eps,
    input  wire [7:0]            mu,

    input  wire                  norm_load,
    input  wire                  gain_load,
    input  wire                  gain_issue,
    input  wire [13:0]           error_re,
    input  wire [13:0]           error_im,

    output reg  [29:0]           ge_re,
    output reg  [29:0]           ge_im
);

    // Reciprocal table, round(4096 / (16 + m))
    function [8:0] recip;
        input [3:0] index;
        begin
            case (index)
                4'd0:    recip = 9'd256;
                4'd1:    recip = 9'd241;
                4'd2:    recip = 9'd228;
                4'd3:    recip = 9'd216;
                4'd4:    recip = 9'd205;
                4'd5:    recip = 9'd195;
                4'd6:    recip = 9'd186;
                4'd7:    recip = 9'd178;
                4'd8:    recip = 9'd171;
                4'd9:    recip = 9'd164;
                4'd10:   recip = 9'd158;
                4'd11:   recip = 9'd152;
                4'd12:   recip = 9'd146;
                4'd13:   recip = 9'd141;
                4'd14:   recip = 9'd137;
                default: recip = 9'd132;
            endcase
        end
    endfunction

    // Symbol power of the taps in this cycle
    function [15:0] symbol_power;
        input [15:0] symbol;
        reg signed [7:0] part_i;
        reg signed [7:0] part_q;
        begin
            part_i       = symbol[15:8];
            part_q       = symbol[7:0];
            symbol_power = part_i * part_i + part_q * part_q;
        end
    endfunction

    reg [17:0] cycle_power;
    integer    lane;

    always @(*) begin
        cycle_power = 18'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            cycle_power = cycle_power + {2'd0, symbol_power(tap_symbols[lane*16 +: 16])};
        end
    end

    // Window power P over the slot's taps
    reg [18:0] window_power;

    always @(posedge clk) begin
        if (tap_valid) begin
            window_power <= (tap_first ? 19'd0 : window_power) + {1'b0, cycle_power};
        end
    end

    // Leading one of P + EPS, at least bit 12. P is at most 2^18, so the
    // sum stays below 2^19.
    wire [18:0] power_offset;
    reg  [2:0]  lead_shift;
    reg  [3:0]  lead_mantissa;
    reg  [2:0]  norm_shift;
    reg  [3:0]  norm_mantissa;

    assign power_offset = window_power + {3'd0, eps};

    always @(*) begin
        if (power_offset[18]) begin
            lead_shift    = 3'd6;
            lead_mantissa = power_offset[17:14];
        end else if (power_offset[17]) begin
            lead_shift    = 3'd5;
            lead_mantissa = power_offset[16:13];
        end else if (power_offset[16]) begin
            lead_shift    = 3'd4;
            lead_mantissa = power_offset[15:12];
        end else if (power_offset[15]) begin
            lead_shift    = 3'd3;
            lead_mantissa = power_offset[14:11];
        end else if (power_offset[14]) begin
            lead_shift    = 3'd2;
            lead_mantissa = power_offset[13:10];
        end else if (power_offset[13]) begin
            lead_shift    = 3'd1;
            lead_mantissa = power_offset[12:9];
        end else if (power_offset[12]) begin
            lead_shift    = 3'd0;
            lead_mantissa = power_offset[11:8];
        end else begin
            lead_shift    = 3'd0;
            lead_mantissa = 4'd0;
        end
    end

    always @(posedge clk) begin
        if (norm_load) begin
            norm_shift    <= lead_shift;
            norm_mantissa <= lead_mantissa;
        end
    end

    // Gain g = (MU x RECIP[m]) >> (q - 12)
    wire [16:0] gain_product;
    reg  [15:0] gain;

    assign gain_product = mu * recip(norm_mantissa);

    always @(posedge clk) begin
        if (gain_load) begin
            gain <= gain_product[15:0] >> norm_shift;
        end
    end

    // g x e' in two stages, split at bit 7 of e'
    wire signed [16:0] gain_signed;
    wire signed [6:0]  error_re_high;
    wire signed [6:0]  error_im_high;
    wire signed [7:0]  error_re_low;
    wire signed [7:0]  error_im_low;
    reg                ge_valid;
    reg signed [22:0]  ge_re_high;
    reg signed [22:0]  ge_im_high;
    reg signed [23:0]  ge_re_low;
    reg signed [23:0]  ge_im_low;

    assign gain_signed   = {1'b0, gain};
    assign error_re_high = error_re[13:7];
    assign error_im_high = error_im[13:7];
    assign error_re_low  = {1'b0, error_re[6:0]};
    assign error_im_low  = {1'b0, error_im[6:0]};

    always @(posedge clk) begin
        ge_valid <= gain_issue;
        if (gain_issue) begin
            ge_re_high <= gain_signed * error_re_high;
            ge_im_high <= gain_signed * error_im_high;
            ge_re_low  <= gain_signed * error_re_low;
            ge_im_low  <= gain_signed * error_im_low;
        end
    end

    always @(posedge clk) begin
        if (ge_valid) begin
            ge_re <= {ge_re_high, 7'd0} + {{6{ge_re_low[23]}}, ge_re_low};
            ge_im <= {ge_im_high, 7'd0} + {{6{ge_im_low[23]}}, ge_im_low};
        end
    end

endmodule
