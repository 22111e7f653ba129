// ============================================================================
// llr_buffer.v
// Ping-pong LLR banks and decoder port
// ============================================================================

module llr_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Bank space for symbols taken on dem_sym
    input  wire        reserve,
    input  wire        reserve_last,
    output wire        space_ok,

    // Words from the demapper
    input  wire        word_valid,
    input  wire [31:0] word_data,
    input  wire        word_last,

    // Decoder port
    output wire        llr_valid,
    input  wire        llr_ready,
    output wire [31:0] llr_data,
    output wire        llr_last,

    // Status
    output reg         fill_bank,
    output wire        bank0_full,
    output wire        bank1_full
);

    localparam [8:0] BANK_END = 9'd511;

    // ========================================================================
    // Reservation
    // ========================================================================

    // Tracks the bank of each symbol from its transfer on, ahead of its
    // word, so that dem_sym_ready falls before a word could find no bank.
    reg       reserve_bank;
    reg [8:0] reserve_count;
    reg [1:0] bank_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_bank  <= 1'b0;
            reserve_count <= 9'd0;
        end else if (reserve) begin
            if (reserve_last | (reserve_count == BANK_END)) begin
                reserve_bank  <= ~reserve_bank;
                reserve_count <= 9'd0;
            end else begin
                reserve_count <= reserve_count + 9'd1;
            end
        end
    end

    assign space_ok = ~bank_full[reserve_bank];

    // ========================================================================
    // Filling
    // ========================================================================

    reg [8:0] fill_count;

    wire      hand_over;

    assign hand_over = word_valid & (word_last | (fill_count == BANK_END));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank  <= 1'b0;
            fill_count <= 9'd0;
        end else if (hand_over) begin
            fill_bank  <= ~fill_bank;
            fill_count <= 9'd0;
        end else if (word_valid) begin
            fill_count <= fill_count + 9'd1;
        end
    end

    // Last address of each handed-over bank
    reg [8:0] bank_end [0:1];

    always @(posedge clk) begin
        if (hand_over) begin
            bank_end[fill_bank] <= fill_count;
        end
    end

    // ========================================================================
    // Read issue
    // ========================================================================

    // At most 4 words are read ahead of the decoder, which covers the
    // 3-cycle path from issue to the output register at one word a cycle.
    reg       read_bank;
    reg [8:0] read_count;
    reg [2:0] outstanding;
    reg [1:0] bank_pending;

    wire      issue;
    wire      issue_last;
    wire      pop;

    assign issue      = bank_pending[read_bank] & (outstanding != 3'd4);
    assign issue_last = (read_count == bank_end[read_bank]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank  <= 1'b0;
            read_count <= 9'd0;
        end else if (issue & issue_last) begin
            read_bank  <= ~read_bank;
            read_count <= 9'd0;
        end else if (issue) begin
            read_count <= read_count + 9'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
        end else if (issue & ~pop) begin
            outstanding <= outstanding + 3'd1;
        end else if (~issue & pop) begin
            outstanding <= outstanding - 3'd1;
        end
    end

    // ========================================================================
    // Bank states
    // ========================================================================

    // A bank is full from its hand-over until the decoder takes its last
    // word, and pending until its last word has been read from the SRAM.
    reg release_bank;

    wire release_word;

    assign release_word = pop & llr_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_bank <= 1'b0;
        end else if (release_word) begin
            release_bank <= ~release_bank;
        end
    end

    genvar bank;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : bank_state
            localparam [0:0] BANK = bank;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_full[bank] <= 1'b0;
                end else if (hand_over & (fill_bank == BANK)) begin
                    bank_full[bank] <= 1'b1;
                end else if (release_word & (release_bank == BANK)) begin
                    bank_full[bank] <= 1'b0;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_pending[bank] <= 1'b0;
                end else if (hand_over & (fill_bank == BANK)) begin
                    bank_pending[bank] <= 1'b1;
                end else if (issue & issue_last & (read_bank == BANK)) begin
                    bank_pending[bank] <= 1'b0;
                end
            end
        end
    endgenerate

    assign bank0_full = bank_full[0];
    assign bank1_full = bank_full[1];

    // ========================================================================
    // SRAMs
    // ========================================================================

    // Address bit 8 selects the SRAM within a bank. A bank is written only
    // while free and read only while full, never both in one cycle.
    wire [31:0] memory_data [0:3];
    reg  [31:0] memory_capture [0:3];
    reg         capture_valid;
    reg  [1:0]  capture_index;
    reg         capture_last;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : llr_bank
            localparam [0:0] BANK = bank;

            wire bank_write;
            wire bank_read;
            wire bank_clk;

            assign bank_write = word_valid & (fill_bank == BANK);
            assign bank_read  = issue & (read_bank == BANK);

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (bank_write | bank_read),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            sram_256x32 u_sram_low (
                .clk        (bank_clk),
                .enable     ((bank_write & ~fill_count[8]) | (bank_read & ~read_count[8])),
                .write      (bank_write),
                .address    (bank_write ? fill_count[7:0] : read_count[7:0]),
                .write_data (word_data),
                .read_data  (memory_data[2*bank])
            );

            sram_256x32 u_sram_high (
                .clk        (bank_clk),
                .enable     ((bank_write & fill_count[8]) | (bank_read & read_count[8])),
                .write      (bank_write),
                .address    (bank_write ? fill_count[7:0] : read_count[7:0]),
                .write_data (word_data),
                .read_data  (memory_data[2*bank+1])
            );
        end
    endgenerate

    // Read pipeline, SRAM output in the cycle after issue
    reg       read_valid;
    reg [1:0] read_index;
    reg       read_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_valid    <= issue;
            capture_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        read_index    <= {read_bank, read_count[8]};
        read_last     <= issue_last;
        capture_index <= read_index;
        capture_last  <= read_last;
    end

    // Read data captured at the macro pins
    genvar memory;

    generate
        for (memory = 0; memory < 4; memory = memory + 1) begin : pin_capture
            localparam [1:0] MEMORY = memory;

            always @(posedge clk) begin
                if (read_valid & (read_index == MEMORY)) begin
                    memory_capture[memory] <= memory_data[memory];
                end
            end
        end
    endgenerate

    // ========================================================================
    // Output queue
    // ========================================================================

    // Entry 0 drives the port. Entries shift towards it on each transfer,
    // and a new word goes to the first free entry.
    reg [3:0]  queue_valid;
    reg [31:0] queue_data [0:3];
    reg [3:0]  queue_last;

    wire        push;
    wire [31:0] push_data;
    wire [4:0]  valid_above;
    wire [3:0]  valid_below;

    assign push        = capture_valid;
    assign push_data   = memory_capture[capture_index];
    assign pop         = queue_valid[0] & llr_ready;
    assign valid_above = {1'b0, queue_valid};
    assign valid_below = {queue_valid[2:0], 1'b1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 4'd0;
        end else if (push & ~pop) begin
            queue_valid <= {queue_valid[2:0], 1'b1};
        end else if (~push & pop) begin
            queue_valid <= {1'b0, queue_valid[3:1]};
        end
    end

    genvar entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : queue_entry
            wire take_push;

            assign take_push = push & (pop ? (valid_above[entry] & ~valid_above[entry+1])
                                           : (~valid_above[entry] & valid_below[entry]));

            always @(posedge clk) begin
                if (take_push) begin
                    queue_data[entry] <= push_data;
                end else if (pop & valid_above[entry+1]) begin
                    queue_data[entry] <= queue_data[(entry+1)%4];
                end
            end

            // llr_last is a control output, known from reset
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_last[entry] <= 1'b0;
                end else if (take_push) begin
                    queue_last[entry] <= capture_last;
                end else if (pop & valid_above[entry+1]) begin
                    queue_last[entry] <= queue_last[(entry+1)%4];
                end
            end
        end
    endgenerate

    assign llr_valid = queue_valid[0];
    assign llr_data  = queue_data[0];
    assign llr_last  = queue_last[0];

endmodule
