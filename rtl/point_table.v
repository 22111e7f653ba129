// ============================================================================
// point_table.v
// Constellation coordinate magnitudes, rebuilt from the radii
// ============================================================================

module point_table (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rebuild,
    input  wire        apsk32,
    input  wire [11:0] radius1,
    input  wire [11:0] radius2,
    input  wire [11:0] radius3,

    output reg         busy,
    output reg         table_apsk32,
    output wire [95:0] magnitudes
);

    // ========================================================================
    // Sequencer
    // ========================================================================

    // Step 0 takes the radii, steps 1 to 8 form the partial products of
    // magnitudes 0 to 7, and steps 2 to 9 write them. Reset leaves busy set,
    // so the table is rebuilt after every release.
    reg [3:0] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b1;
            step <= 4'd0;
        end else if (rebuild & ~busy) begin
            busy <= 1'b1;
            step <= 4'd0;
        end else if (busy) begin
            step <= step + 4'd1;
            if (step == 4'd9) begin
                busy <= 1'b0;
            end
        end
    end

    // Radii held for the whole rebuild, so that a commit during it cannot mix
    // two sets
    reg [11:0] ring_radius1;
    reg [11:0] ring_radius2;
    reg [11:0] ring_radius3;

    always @(posedge clk) begin
        if (busy & (step == 4'd0)) begin
            ring_radius1 <= radius1;
            ring_radius2 <= radius2;
            ring_radius3 <= radius3;
            table_apsk32 <= apsk32;
        end
    end

    // ========================================================================
    // Magnitude product (R x K + 256) >> 9
    // ========================================================================

    // Operands of the step
    wire [2:0]  operand_index;
    reg  [11:0] operand_radius;
    reg  [9:0]  operand_k;

    assign operand_index = step[2:0] - 3'd1;

    always @(*) begin
        case (operand_index)
            3'd0:    operand_radius = ring_radius1;
            3'd1:    operand_radius = ring_radius2;
            3'd2:    operand_radius = ring_radius2;
            3'd3:    operand_radius = ring_radius2;
            default: operand_radius = ring_radius3;
        endcase
    end

    // K = round(512 |cos|) of each magnitude
    always @(*) begin
        case (operand_index)
            3'd0:    operand_k = 10'd362;
            3'd1:    operand_k = 10'd495;
            3'd2:    operand_k = 10'd362;
            3'd3:    operand_k = 10'd133;
            3'd4:    operand_k = 10'd512;
            3'd5:    operand_k = 10'd473;
            3'd6:    operand_k = 10'd362;
            default: operand_k = 10'd196;
        endcase
    end

    // Partial products
    reg        product_valid;
    reg [2:0]  product_index;
    reg [16:0] product_low;
    reg [15:0] product_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= busy & (step >= 4'd1) & (step <= 4'd8);
        end
    end

    always @(posedge clk) begin
        product_index <= operand_index;
        product_low   <= {5'd0, operand_radius} * {12'd0, operand_k[4:0]};
        product_high  <= {4'd0, operand_radius} * {11'd0, operand_k[9:5]};
    end

    // Rounded sum
    wire [11:0] rounded;
    wire [8:0]  unused_fraction;

    assign {rounded, unused_fraction} = {4'd0, product_low} + {product_high, 5'd0} + 21'd256;

    // ========================================================================
    // Magnitudes
    // ========================================================================

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : magnitude_entry
            localparam [2:0] ENTRY = entry;

            reg [11:0] magnitude;

            always @(posedge clk) begin
                if (product_valid & (product_index == ENTRY)) begin
                    magnitude <= rounded;
                end
            end

            assign magnitudes[12*entry+11:12*entry] = magnitude;
        end
    endgenerate

endmodule
