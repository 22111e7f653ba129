// ============================================================================
// aon_registers.v
// Always-on ring node registers and clock crossings
// ============================================================================

module aon_registers (
    input  wire        clk_ring,
    input  wire        ring_rst_n,
    input  wire        clk_core,
    input  wire        copy_rst_n,

    // Ring words at the node
    input  wire        word_valid,
    input  wire        word_header,
    input  wire [15:0] word,
    output wire        read_claim,
    output wire [15:0] read_data,

    input  wire        canc_on,

    // Configuration copies in clk_core
    output reg         apsk32,
    output reg  [11:0] radius1,
    output reg  [11:0] radius2,
    output reg  [11:0] radius3,
    output reg  [3:0]  nt_shift,
    output reg  [3:0]  llr_shift,
    output reg  [7:0]  res_gain,

    // Status in clk_core
    input  wire        lag_error,
    input  wire        demap_stall,
    input  wire        fill_bank,
    input  wire        bank0_full,
    input  wire        bank1_full,
    input  wire        res_clear_busy,
    input  wire [23:0] sigma2,
    input  wire [15:0] symbol_count,
    input  wire [15:0] frame_count
);

    // ========================================================================
    // Addresses and reset values
    // ========================================================================

    localparam [7:0]  ADDR_MODE        = 8'h00;
    localparam [7:0]  ADDR_R1          = 8'h01;
    localparam [7:0]  ADDR_R2          = 8'h02;
    localparam [7:0]  ADDR_R3          = 8'h03;
    localparam [7:0]  ADDR_NT_SHIFT    = 8'h04;
    localparam [7:0]  ADDR_LLR_SHIFT   = 8'h05;
    localparam [7:0]  ADDR_RES_GAIN    = 8'h06;
    localparam [7:0]  ADDR_STATUS      = 8'h10;
    localparam [7:0]  ADDR_SIGMA2_LO   = 8'h11;
    localparam [7:0]  ADDR_SIGMA2_HI   = 8'h12;
    localparam [7:0]  ADDR_SYM_COUNT   = 8'h13;
    localparam [7:0]  ADDR_FRAME_COUNT = 8'h14;

    localparam [11:0] RESET_R1         = 12'd360;
    localparam [11:0] RESET_R2         = 12'd1026;
    localparam [11:0] RESET_R3         = 12'd1897;
    localparam [3:0]  RESET_NT_SHIFT   = 4'd8;
    localparam [3:0]  RESET_LLR_SHIFT  = 4'd6;
    localparam [7:0]  RESET_RES_GAIN   = 8'h10;
    localparam [23:0] RESET_SIGMA2     = 24'h000400;

    // ========================================================================
    // Ring endpoint
    // ========================================================================

    wire [7:0]  read_address;
    reg  [15:0] read_value;
    wire        write_enable;
    wire [7:0]  write_address;
    wire [15:0] write_data;

    ring_node #(
        .NODE (3'd0)
    ) u_node (
        .clk           (clk_ring),
        .rst_n         (ring_rst_n),
        .word_valid    (word_valid),
        .word_header   (word_header),
        .word          (word),
        .read_address  (read_address),
        .read_value    (read_value),
        .read_claim    (read_claim),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // ========================================================================
    // Register file in clk_ring
    // ========================================================================

    wire        write_mode;
    wire        write_r1;
    wire        write_r2;
    wire        write_r3;
    wire        write_nt_shift;
    wire        write_llr_shift;
    wire        write_res_gain;

    reg         ring_apsk32;
    reg  [11:0] shadow_r1;
    reg  [11:0] shadow_r2;
    reg  [11:0] shadow_r3;
    reg  [11:0] ring_r1;
    reg  [11:0] ring_r2;
    reg  [11:0] ring_r3;
    reg  [3:0]  ring_nt_shift;
    reg  [3:0]  ring_llr_shift;
    reg  [7:0]  ring_res_gain;

    wire        next_apsk32;
    wire [11:0] next_shadow_r1;
    wire [11:0] next_shadow_r2;
    wire [11:0] next_shadow_r3;
    wire [11:0] next_r1;
    wire [11:0] next_r2;
    wire [11:0] next_r3;
    wire [3:0]  next_nt_shift;
    wire [3:0]  next_llr_shift;
    wire [7:0]  next_res_gain;

    assign write_mode      = write_enable & (write_address == ADDR_MODE);
    assign write_r1        = write_enable & (write_address == ADDR_R1);
    assign write_r2        = write_enable & (write_address == ADDR_R2);
    assign write_r3        = write_enable & (write_address == ADDR_R3);
    assign write_nt_shift  = write_enable & (write_address == ADDR_NT_SHIFT);
    assign write_llr_shift = write_enable & (write_address == ADDR_LLR_SHIFT);
    assign write_res_gain  = write_enable & (write_address == ADDR_RES_GAIN);

    // MODE commits the radius shadows
    assign next_apsk32     = write_mode      ? write_data[0]    : ring_apsk32;
    assign next_shadow_r1  = write_r1        ? write_data[11:0] : shadow_r1;
    assign next_shadow_r2  = write_r2        ? write_data[11:0] : shadow_r2;
    assign next_shadow_r3  = write_r3        ? write_data[11:0] : shadow_r3;
    assign next_r1         = write_mode      ? shadow_r1        : ring_r1;
    assign next_r2         = write_mode      ? shadow_r2        : ring_r2;
    assign next_r3         = write_mode      ? shadow_r3        : ring_r3;
    assign next_nt_shift   = write_nt_shift  ? write_data[3:0]  : ring_nt_shift;
    assign next_llr_shift  = write_llr_shift ? write_data[3:0]  : ring_llr_shift;
    assign next_res_gain   = write_res_gain  ? write_data[7:0]  : ring_res_gain;

    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_apsk32    <= 1'b0;
            shadow_r1      <= RESET_R1;
            shadow_r2      <= RESET_R2;
            shadow_r3      <= RESET_R3;
            ring_r1        <= RESET_R1;
            ring_r2        <= RESET_R2;
            ring_r3        <= RESET_R3;
            ring_nt_shift  <= RESET_NT_SHIFT;
            ring_llr_shift <= RESET_LLR_SHIFT;
            ring_res_gain  <= RESET_RES_GAIN;
        end else begin
            ring_apsk32    <= next_apsk32;
            shadow_r1      <= next_shadow_r1;
            shadow_r2      <= next_shadow_r2;
            shadow_r3      <= next_shadow_r3;
            ring_r1        <= next_r1;
            ring_r2        <= next_r2;
            ring_r3        <= next_r3;
            ring_nt_shift  <= next_nt_shift;
            ring_llr_shift <= next_llr_shift;
            ring_res_gain  <= next_res_gain;
        end
    end

    // ========================================================================
    // Status copy in clk_ring
    // ========================================================================

    reg         status_request;
    reg         status_ack;
    wire        status_ack_ring;
    wire        status_returned;
    reg  [61:0] status_snapshot;

    reg         copy_lag_error;
    reg         copy_fill_bank;
    reg         copy_bank0_full;
    reg         copy_bank1_full;
    reg         copy_res_clear;
    reg         copy_demap_stall;
    reg  [23:0] copy_sigma2;
    reg  [15:0] copy_symbol_count;
    reg  [15:0] copy_frame_count;
    reg  [7:0]  sigma2_high_capture;

    sync_2ff u_ack_sync (
        .clk      (clk_ring),
        .reset_n  (ring_rst_n),
        .data_in  (status_ack),
        .data_out (status_ack_ring)
    );

    // The request leaves reset raised, so the first copy waits for a
    // snapshot taken after the reset.
    assign status_returned = (status_ack_ring == status_request);

    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_request    <= 1'b1;
            copy_lag_error    <= 1'b0;
            copy_fill_bank    <= 1'b0;
            copy_bank0_full   <= 1'b0;
            copy_bank1_full   <= 1'b0;
            copy_res_clear    <= 1'b0;
            copy_demap_stall  <= 1'b0;
            copy_sigma2       <= RESET_SIGMA2;
            copy_symbol_count <= 16'd0;
            copy_frame_count  <= 16'd0;
        end else if (status_returned) begin
            status_request    <= ~status_request;
            copy_lag_error    <= status_snapshot[61];
            copy_fill_bank    <= status_snapshot[60];
            copy_bank0_full   <= status_snapshot[59];
            copy_bank1_full   <= status_snapshot[58];
            copy_res_clear    <= status_snapshot[57];
            copy_demap_stall  <= status_snapshot[56];
            copy_sigma2       <= status_snapshot[55:32];
            copy_symbol_count <= status_snapshot[31:16];
            copy_frame_count  <= status_snapshot[15:0];
        end
    end

    // Two-word capture, taken when the low word's read header passes
    wire node_header;
    wire sigma2_low_read;

    assign node_header     = word_valid & word_header & (word[14:12] == 3'd0);
    assign sigma2_low_read = node_header & ~word[15] & (word[7:0] == ADDR_SIGMA2_LO);

    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            sigma2_high_capture <= RESET_SIGMA2[23:16];
        end else if (sigma2_low_read) begin
            sigma2_high_capture <= copy_sigma2[23:16];
        end
    end

    // ========================================================================
    // Read values
    // ========================================================================

    wire [15:0] status_word;

    assign status_word = {9'd0, copy_demap_stall, copy_res_clear, canc_on, copy_bank1_full, copy_bank0_full, copy_fill_bank, copy_lag_error};

    // RW registers read their next value, so a read frame right behind a
    // write frame returns the written value.
    always @(*) begin
        case (read_address)
            ADDR_MODE:        read_value = {15'd0, next_apsk32};
            ADDR_R1:          read_value = {4'd0, next_r1};
            ADDR_R2:          read_value = {4'd0, next_r2};
            ADDR_R3:          read_value = {4'd0, next_r3};
            ADDR_NT_SHIFT:    read_value = {12'd0, next_nt_shift};
            ADDR_LLR_SHIFT:   read_value = {12'd0, next_llr_shift};
            ADDR_RES_GAIN:    read_value = {8'd0, next_res_gain};
            ADDR_STATUS:      read_value = status_word;
            ADDR_SIGMA2_LO:   read_value = copy_sigma2[15:0];
            ADDR_SIGMA2_HI:   read_value = {8'd0, sigma2_high_capture};
            ADDR_SYM_COUNT:   read_value = copy_symbol_count;
            ADDR_FRAME_COUNT: read_value = copy_frame_count;
            default:          read_value = 16'd0;
        endcase
    end

    // ========================================================================
    // Write toggle
    // ========================================================================

    reg  write_frame;
    reg  write_toggle;
    wire write_word;

    // The toggle moves at the edge where ring_node registers the data word,
    // one clk_ring cycle ahead of its write strobe. write_address and
    // write_data are then held until the next write frame.
    assign write_word = write_frame & word_valid & ~word_header;

    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            write_frame  <= 1'b0;
            write_toggle <= 1'b0;
        end else begin
            write_frame  <= node_header & word[15];
            write_toggle <= write_toggle ^ write_word;
        end
    end

    // ========================================================================
    // Configuration copies in clk_core
    // ========================================================================

    wire write_toggle_core;
    reg  write_seen;
    wire write_arrived;

    sync_2ff u_write_sync (
        .clk      (clk_core),
        .reset_n  (copy_rst_n),
        .data_in  (write_toggle),
        .data_out (write_toggle_core)
    );

    assign write_arrived = write_toggle_core ^ write_seen;

    always @(posedge clk_core or negedge copy_rst_n) begin
        if (!copy_rst_n) begin
            write_seen <= 1'b0;
        end else begin
            write_seen <= write_toggle_core;
        end
    end

    always @(posedge clk_core or negedge copy_rst_n) begin
        if (!copy_rst_n) begin
            apsk32    <= 1'b0;
            radius1   <= RESET_R1;
            radius2   <= RESET_R2;
            radius3   <= RESET_R3;
            nt_shift  <= RESET_NT_SHIFT;
            llr_shift <= RESET_LLR_SHIFT;
            res_gain  <= RESET_RES_GAIN;
        end else if (write_arrived) begin
            case (write_address)
                ADDR_MODE: begin
                    apsk32  <= write_data[0];
                    radius1 <= shadow_r1;
                    radius2 <= shadow_r2;
                    radius3 <= shadow_r3;
                end
                ADDR_NT_SHIFT: begin
                    nt_shift <= write_data[3:0];
                end
                ADDR_LLR_SHIFT: begin
                    llr_shift <= write_data[3:0];
                end
                ADDR_RES_GAIN: begin
                    res_gain <= write_data[7:0];
                end
                default: begin
                end
            endcase
        end
    end

    // ========================================================================
    // Sticky flags in clk_core
    // ========================================================================

    reg  lag_sticky;
    reg  stall_sticky;
    wire status_write;
    wire clear_lag;
    wire clear_stall;

    assign status_write = write_arrived & (write_address == ADDR_STATUS);
    assign clear_lag    = status_write & write_data[0];
    assign clear_stall  = status_write & write_data[6];

    // A flag raised in the cycle of its clear stays set
    always @(posedge clk_core or negedge copy_rst_n) begin
        if (!copy_rst_n) begin
            lag_sticky   <= 1'b0;
            stall_sticky <= 1'b0;
        end else begin
            lag_sticky   <= lag_error | (lag_sticky & ~clear_lag);
            stall_sticky <= demap_stall | (stall_sticky & ~clear_stall);
        end
    end

    // ========================================================================
    // Status snapshot in clk_core
    // ========================================================================

    wire status_request_core;
    wire status_wanted;

    sync_2ff u_request_sync (
        .clk      (clk_core),
        .reset_n  (copy_rst_n),
        .data_in  (status_request),
        .data_out (status_request_core)
    );

    assign status_wanted = status_request_core ^ status_ack;

    always @(posedge clk_core or negedge copy_rst_n) begin
        if (!copy_rst_n) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_request_core;
        end
    end

    always @(posedge clk_core) begin
        if (status_wanted) begin
            status_snapshot <= {lag_sticky, fill_bank, bank0_full, bank1_full, res_clear_busy, stall_sticky, sigma2, symbol_count, frame_count};
        end
    end

endmodule
