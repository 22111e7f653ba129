// ============================================================================
// llr_lane.v
// Weighted distance difference to a 6-bit LLR
// ============================================================================

module llr_lane (
    input  wire        clk,

    input  wire [27:0] difference,
    input  wire [8:0]  reciprocal,
    input  wire [5:0]  shift,

    output wire [5:0]  llr
);

    // ========================================================================
    // Weight product, two stages
    // ========================================================================

    // The difference is split into a signed high and an unsigned low half of
    // 14 bits, which keeps every carry chain within 22 bits.
    wire signed [21:0] high_half;
    wire        [21:0] low_half;
    wire signed [21:0] weight;

    assign high_half = {{8{difference[27]}}, difference[27:14]};
    assign low_half  = {8'd0, difference[13:0]};
    assign weight    = {13'd0, reciprocal};

    reg signed [21:0] product_high;
    reg        [21:0] product_low;

    always @(posedge clk) begin
        product_high <= high_half * weight;
        product_low  <= low_half * weight;
    end

    // |difference| < 2^27 and the reciprocal is at most 256, so 36 bits hold
    // the product
    reg signed [35:0] product;

    always @(posedge clk) begin
        product[13:0]  <= product_low[13:0];
        product[35:14] <= product_high + {14'd0, product_low[21:14]};
    end

    // ========================================================================
    // Shift and saturation
    // ========================================================================

    wire signed [35:0] shifted;
    wire               above;
    wire               below;

    assign shifted = product >>> shift;
    assign above   = ~shifted[35] & (|shifted[34:5]);
    assign below   = shifted[35] & ~(&shifted[34:5]);

    assign llr = above ? 6'b011111 : below ? 6'b100000 : shifted[5:0];

endmodule
