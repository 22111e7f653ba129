// ============================================================================
// iso_clamp.v
// Isolation clamp on the always-on supply
// ============================================================================

module iso_clamp #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] CLAMP_VALUE = {WIDTH{1'b0}}
) (
    input  wire             iso_en,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    wire [WIDTH-1:0] iso_mask;

    assign iso_mask = {WIDTH{iso_en}};

    // Clamp gates
    assign out = (in & ~iso_mask) | (CLAMP_VALUE & iso_mask);

endmodule
