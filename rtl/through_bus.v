// ============================================================================
// through_bus.v
// Two-stage pipeline for the through bus
// ============================================================================

module through_bus (
    input  wire         clk,
    input  wire [127:0] bus_in_data,
    input  wire         bus_in_valid,
    input  wire [14:0]  bus_in_side,
    output wire [127:0] bus_out_data,
    output wire         bus_out_valid,
    output wire [14:0]  bus_out_side
);

    reg [127:0] stage1_data;
    reg         stage1_valid;
    reg [14:0]  stage1_side;
    reg [127:0] stage2_data;
    reg         stage2_valid;
    reg [14:0]  stage2_side;

    // First stage
    always @(posedge clk) begin
        stage1_data  <= bus_in_data;
        stage1_valid <= bus_in_valid;
        stage1_side  <= bus_in_side;
    end

    // Second stage
    always @(posedge clk) begin
        stage2_data  <= stage1_data;
        stage2_valid <= stage1_valid;
        stage2_side  <= stage1_side;
    end

    assign bus_out_data  = stage2_data;
    assign bus_out_valid = stage2_valid;
    assign bus_out_side  = stage2_side;

endmodule
