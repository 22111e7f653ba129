// ============================================================================
// residual_table.v
// Residual power by symbol tag, write buffer and clear
// ============================================================================

module residual_table (
    input  wire        clk,
    input  wire        rst_n,

    // Clear after a canceller reset
    input  wire        res_clear_start,
    input  wire        canc_on,
    output reg         res_clear_busy,

    // Writes from the canceller
    input  wire        res_write,
    input  wire [8:0]  res_tag,
    input  wire [15:0] res_value,

    // Demapper reads
    input  wire        read_request,
    input  wire [8:0]  read_tag,
    output wire [15:0] read_value
);

    // ========================================================================
    // Clear
    // ========================================================================

    reg [7:0] clear_address;

    wire clear_active;

    assign clear_active = res_clear_start | res_clear_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_clear_busy <= 1'b0;
            clear_address  <= 8'd0;
        end else if (res_clear_start) begin
            res_clear_busy <= 1'b1;
            clear_address  <= 8'd0;
        end else if (res_clear_busy) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'hff) begin
                res_clear_busy <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Write buffer
    // ========================================================================

    // Tag bit 0 selects the SRAM. A read has priority over the buffered
    // write in the same SRAM. Reads come at least 4 cycles apart and writes
    // at least 8, so the entry always drains before the next write.
    reg        buffer_valid;
    reg [8:0]  buffer_tag;
    reg [15:0] buffer_value;

    wire       read_memory;
    wire       commit;

    assign read_memory = read_request & canc_on & ~clear_active;
    assign commit      = buffer_valid & ~clear_active & ~(read_memory & (read_tag[0] == buffer_tag[0]));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
        end else if (clear_active) begin
            buffer_valid <= 1'b0;
        end else if (res_write) begin
            buffer_valid <= 1'b1;
        end else if (commit) begin
            buffer_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (res_write & ~clear_active) begin
            buffer_tag   <= res_tag;
            buffer_value <= res_value;
        end
    end

    // ========================================================================
    // SRAMs
    // ========================================================================

    wire [15:0] memory_data [0:1];
    reg  [15:0] memory_capture [0:1];
    reg  [1:0]  memory_read;

    genvar bank;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : table_bank
            localparam [0:0] BANK = bank;

            wire       bank_read;
            wire       bank_commit;
            wire       bank_enable;
            wire       bank_write;
            wire [7:0] bank_address;

            assign bank_read    = read_memory & (read_tag[0] == BANK);
            assign bank_commit  = commit & (buffer_tag[0] == BANK);
            assign bank_enable  = res_clear_busy | bank_read | bank_commit;
            assign bank_write   = res_clear_busy | bank_commit;
            assign bank_address = res_clear_busy ? clear_address : bank_read ? read_tag[8:1] : buffer_tag[8:1];

            sram_256x16 u_sram (
                .clk        (clk),
                .enable     (bank_enable),
                .write      (bank_write),
                .address    (bank_address),
                .write_data (res_clear_busy ? 16'd0 : buffer_value),
                .read_data  (memory_data[bank])
            );

            // Read data captured at the macro pins
            always @(posedge clk) begin
                if (memory_read[bank]) begin
                    memory_capture[bank] <= memory_data[bank];
                end
            end
        end
    endgenerate

    // ========================================================================
    // Read result
    // ========================================================================

    // A read sees the buffer as it stood before a write of the same cycle,
    // so a write to the same tag completes after the read.
    reg        result_zero;
    reg        result_buffered;
    reg        result_bank;
    reg [15:0] result_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_read <= 2'b00;
        end else begin
            memory_read <= {read_memory & read_tag[0], read_memory & ~read_tag[0]};
        end
    end

    always @(posedge clk) begin
        if (read_request) begin
            result_zero     <= ~canc_on | clear_active;
            result_buffered <= buffer_valid & (buffer_tag == read_tag);
            result_bank     <= read_tag[0];
            result_value    <= buffer_value;
        end
    end

    assign read_value = result_zero     ? 16'd0
                      : result_buffered ? result_value
                      : memory_capture[result_bank];

endmodule
