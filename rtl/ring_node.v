// ============================================================================
// ring_node.v
// Register ring frame endpoint for one node
// ============================================================================

module ring_node #(
    parameter [2:0] NODE = 3'd0
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        word_valid,
    input  wire        word_header,
    input  wire [15:0] word,

    output wire [7:0]  read_address,
    input  wire [15:0] read_value,

    output reg         read_claim,
    output reg  [15:0] read_data,

    output reg         write_enable,
    output reg  [7:0]  write_address,
    output reg  [15:0] write_data
);

    // Header decode
    wire header_claimed;
    wire header_write;

    assign header_claimed = word_valid & word_header & (word[14:12] == NODE);
    assign header_write   = word[15];
    assign read_address   = word[7:0];

    // Frame state
    reg        write_claim;
    reg [7:0]  claim_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_claim  <= 1'b0;
            write_claim <= 1'b0;
        end else begin
            read_claim  <= header_claimed & ~header_write;
            write_claim <= header_claimed & header_write;
        end
    end

    always @(posedge clk) begin
        if (header_claimed) begin
            claim_address <= word[7:0];
        end
    end

    // Read value, returned in the data word's cycle
    always @(posedge clk) begin
        if (header_claimed & ~header_write) begin
            read_data <= read_value;
        end
    end

    // Write strobe after the data word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= write_claim & word_valid & ~word_header;
        end
    end

    always @(posedge clk) begin
        if (write_claim & word_valid & ~word_header) begin
            write_address <= claim_address;
            write_data    <= word;
        end
    end

endmodule
