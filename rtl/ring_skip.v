// ============================================================================
// ring_skip.v
// Register ring stages and canceller node skip
// ============================================================================

module ring_skip (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,

    input  wire        ring_isolated,
    input  wire        ring_block,

    // Canceller node, returns after the clamps
    output wire        node_word_valid,
    output wire        node_word_header,
    output wire [15:0] node_word,
    input  wire        node_read_claim,
    input  wire [15:0] node_read_data,
    input  wire        node_ready,

    // Always-on node
    output wire        local_word_valid,
    output wire        local_word_header,
    output wire [15:0] local_word,
    input  wire        local_read_claim,
    input  wire [15:0] local_read_data,

    output reg         canc_on,
    output reg         ring_out_valid,
    output reg  [15:0] ring_out_data
);

    // ========================================================================
    // Frame state at the ring input
    // ========================================================================

    reg  input_after_header;
    wire input_header;

    assign input_header = ring_in_valid & ~input_after_header;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_after_header <= 1'b0;
        end else begin
            input_after_header <= input_header;
        end
    end

    // ========================================================================
    // Skip switch
    // ========================================================================

    wire node_ready_open;
    wire node_ready_seen;
    wire node_wanted;
    wire slot_empty;
    wire node_active;
    reg  stage_valid;

    // Ready passes two stages on VDD
    assign node_ready_open = node_ready & ~ring_isolated;

    sync_2ff u_ready_sync (
        .clk      (clk),
        .reset_n  (rst_n),
        .data_in  (node_ready_open),
        .data_out (node_ready_seen)
    );

    // A claim made before an isolated cycle stays in the node until its
    // gated clock has run again, so the node also sits out the cycle after
    // every isolated cycle and never replaces a word on a stale claim.
    reg isolated_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            isolated_last <= 1'b1;
        end else begin
            isolated_last <= ring_isolated;
        end
    end

    assign node_wanted = node_ready_seen & ~ring_isolated & ~isolated_last & ~ring_block;
    assign slot_empty  = ~ring_in_valid & ~stage_valid;

    // Switch register, read back as CANC_ON
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            canc_on <= 1'b0;
        end else if (slot_empty) begin
            canc_on <= node_wanted;
        end
    end

    // A node leaving mid-frame stops taking words and returns the frame
    // unchanged, because the stage and frame state stay on VDD.
    assign node_active = canc_on & node_wanted;

    // ========================================================================
    // Canceller node stage
    // ========================================================================

    reg        stage_header;
    reg [15:0] stage_data;
    wire       node_replace;

    assign node_word_valid  = ring_in_valid & node_active;
    assign node_word_header = input_header;
    assign node_word        = ring_in_data;

    assign node_replace = node_read_claim & node_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= ring_in_valid;
        end
    end

    always @(posedge clk) begin
        stage_header <= input_header;
        stage_data   <= node_replace ? node_read_data : ring_in_data;
    end

    // ========================================================================
    // Always-on node stage
    // ========================================================================

    assign local_word_valid  = canc_on ? stage_valid  : ring_in_valid;
    assign local_word_header = canc_on ? stage_header : input_header;
    assign local_word        = canc_on ? stage_data   : ring_in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= local_word_valid;
        end
    end

    always @(posedge clk) begin
        ring_out_data <= local_read_claim ? local_read_data : local_word;
    end

endmodule
