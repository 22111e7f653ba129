// ============================================================================
// pcc_demap.v
// Paired-carrier canceller and APSK demapper, top level
// ============================================================================

module pcc_demap (
    // Clocks and resets
    input  wire         clk_core,
    input  wire         clk_ring,
    input  wire         rst_core_n,
    input  wire         rst_ring_n,

    // Power control
    input  wire         pwr_iso_en,
    input  wire         pwr_sw_rst_n,

    // Received samples
    input  wire         rx_valid,
    input  wire [23:0]  rx_data,
    input  wire [8:0]   rx_tag,

    // Replica symbols
    input  wire         rep_valid,
    output wire         rep_ready,
    input  wire [15:0]  rep_data,

    // Samples to demodulator
    output wire         dem_smp_valid,
    output wire [23:0]  dem_smp_data,
    output wire [8:0]   dem_smp_tag,

    // Symbols from demodulator
    input  wire         dem_sym_valid,
    output wire         dem_sym_ready,
    input  wire [23:0]  dem_sym_data,
    input  wire [8:0]   dem_sym_tag,
    input  wire         dem_sym_last,

    // LLRs to decoder
    output wire         llr_valid,
    input  wire         llr_ready,
    output wire [31:0]  llr_data,
    output wire         llr_last,

    // Through bus
    input  wire [127:0] bus_in_data,
    input  wire         bus_in_valid,
    input  wire [14:0]  bus_in_side,
    output wire [127:0] bus_out_data,
    output wire         bus_out_valid,
    output wire [14:0]  bus_out_side,

    // Register ring
    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [15:0]  ring_out_data,

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // ========================================================================
    // Power control
    // ========================================================================

    wire core_rst_n;
    wire copy_rst_n;
    wire ring_rst_n;
    wire canceller_clk;
    wire canceller_clk_ring;
    wire canceller_rst_n;
    wire canceller_copy_rst_n;
    wire canceller_ring_rst_n;
    wire core_block;
    wire ring_block;
    wire ring_isolated;
    wire clamped_window_ready;
    wire res_clear_start;
    wire canc_on;

    power_control u_power_control (
        .clk_core             (clk_core),
        .clk_ring             (clk_ring),
        .rst_core_n           (rst_core_n),
        .rst_ring_n           (rst_ring_n),
        .pwr_iso_en           (pwr_iso_en),
        .pwr_sw_rst_n         (pwr_sw_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .core_rst_n           (core_rst_n),
        .copy_rst_n           (copy_rst_n),
        .ring_rst_n           (ring_rst_n),
        .canceller_clk        (canceller_clk),
        .canceller_clk_ring   (canceller_clk_ring),
        .canceller_rst_n      (canceller_rst_n),
        .canceller_copy_rst_n (canceller_copy_rst_n),
        .canceller_ring_rst_n (canceller_ring_rst_n),
        .core_block           (core_block),
        .ring_block           (ring_block),
        .ring_isolated        (ring_isolated),
        .window_ready         (clamped_window_ready),
        .rep_ready            (rep_ready),
        .res_clear_start      (res_clear_start),
        .canc_on              (canc_on)
    );

    // ========================================================================
    // Sample path
    // ========================================================================

    wire        tap_valid;
    wire        tap_first;
    wire [23:0] tap_data;
    wire [8:0]  tap_tag;
    wire        clamped_echo_valid;
    wire [31:0] clamped_echo_data;
    wire        echo_valid;

    // Blocked for the canceller's synchronized reset
    assign echo_valid = clamped_echo_valid & ~core_block;

    sample_path u_sample_path (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .rx_valid      (rx_valid),
        .rx_data       (rx_data),
        .rx_tag        (rx_tag),
        .echo_valid    (echo_valid),
        .echo_data     (clamped_echo_data),
        .tap_valid     (tap_valid),
        .tap_first     (tap_first),
        .tap_data      (tap_data),
        .tap_tag       (tap_tag),
        .dem_smp_valid (dem_smp_valid),
        .dem_smp_data  (dem_smp_data),
        .dem_smp_tag   (dem_smp_tag)
    );

    // ========================================================================
    // Canceller
    // ========================================================================

    wire [3:0]  canceller_scan_out;
    wire        canceller_echo_valid;
    wire [31:0] canceller_echo_data;
    wire        canceller_window_ready;
    wire        canceller_res_write;
    wire [8:0]  canceller_res_tag;
    wire [15:0] canceller_res_value;
    wire        node_word_valid;
    wire        node_word_header;
    wire [15:0] node_word;
    wire        canceller_read_claim;
    wire [15:0] canceller_read_data;
    wire        canceller_node_ready;

    canceller #(
        .LANES (2)
    ) u_canceller (
        .clk              (canceller_clk),
        .clk_ring         (canceller_clk_ring),
        .rst_n            (canceller_rst_n),
        .copy_rst_n       (canceller_copy_rst_n),
        .ring_rst_n       (canceller_ring_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (canceller_scan_out),
        .smp_valid        (tap_valid),
        .smp_first        (tap_first),
        .smp_data         (tap_data),
        .smp_tag          (tap_tag),
        .echo_valid       (canceller_echo_valid),
        .echo_data        (canceller_echo_data),
        .rep_valid        (rep_valid),
        .rep_data         (rep_data),
        .rep_ready        (rep_ready),
        .window_ready     (canceller_window_ready),
        .res_write        (canceller_res_write),
        .res_tag          (canceller_res_tag),
        .res_value        (canceller_res_value),
        .node_word_valid  (node_word_valid),
        .node_word_header (node_word_header),
        .node_word        (node_word),
        .node_read_claim  (canceller_read_claim),
        .node_read_data   (canceller_read_data),
        .node_ready       (canceller_node_ready)
    );

    // ========================================================================
    // Isolation clamps
    // ========================================================================

    wire        clamped_res_write;
    wire [8:0]  clamped_res_tag;
    wire [15:0] clamped_res_value;
    wire        clamped_read_claim;
    wire [15:0] clamped_read_data;
    wire        clamped_node_ready;
    wire [3:0]  clamped_scan_out;

    iso_clamp #(
        .WIDTH       (33),
        .CLAMP_VALUE (33'd0)
    ) u_iso_echo (
        .iso_en (pwr_iso_en),
        .in     ({canceller_echo_valid, canceller_echo_data}),
        .out    ({clamped_echo_valid, clamped_echo_data})
    );

    iso_clamp #(
        .WIDTH       (26),
        .CLAMP_VALUE (26'd0)
    ) u_iso_residual (
        .iso_en (pwr_iso_en),
        .in     ({canceller_res_write, canceller_res_tag, canceller_res_value}),
        .out    ({clamped_res_write, clamped_res_tag, clamped_res_value})
    );

    iso_clamp #(
        .WIDTH       (1),
        .CLAMP_VALUE (1'b0)
    ) u_iso_window_ready (
        .iso_en (pwr_iso_en),
        .in     (canceller_window_ready),
        .out    (clamped_window_ready)
    );

    iso_clamp #(
        .WIDTH       (18),
        .CLAMP_VALUE (18'd0)
    ) u_iso_node (
        .iso_en (pwr_iso_en),
        .in     ({canceller_node_ready, canceller_read_claim, canceller_read_data}),
        .out    ({clamped_node_ready, clamped_read_claim, clamped_read_data})
    );

    iso_clamp #(
        .WIDTH       (4),
        .CLAMP_VALUE (4'd0)
    ) u_iso_scan (
        .iso_en (pwr_iso_en),
        .in     (canceller_scan_out),
        .out    (clamped_scan_out)
    );

    // ========================================================================
    // Register ring
    // ========================================================================

    wire        local_word_valid;
    wire        local_word_header;
    wire [15:0] local_word;
    wire        local_read_claim;
    wire [15:0] local_read_data;
    wire        node_in_ring;

    ring_skip u_ring_skip (
        .clk               (clk_ring),
        .rst_n             (ring_rst_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_isolated     (ring_isolated),
        .ring_block        (ring_block),
        .node_word_valid   (node_word_valid),
        .node_word_header  (node_word_header),
        .node_word         (node_word),
        .node_read_claim   (clamped_read_claim),
        .node_read_data    (clamped_read_data),
        .node_ready        (clamped_node_ready),
        .local_word_valid  (local_word_valid),
        .local_word_header (local_word_header),
        .local_word        (local_word),
        .local_read_claim  (local_read_claim),
        .local_read_data   (local_read_data),
        .canc_on           (node_in_ring),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data)
    );

    // ========================================================================
    // Always-on registers
    // ========================================================================

    wire        apsk32;
    wire [11:0] radius1;
    wire [11:0] radius2;
    wire [11:0] radius3;
    wire [3:0]  nt_shift;
    wire [3:0]  llr_shift;
    wire [7:0]  res_gain;
    wire        lag_error;
    wire        demap_stall;
    wire        fill_bank;
    wire        bank0_full;
    wire        bank1_full;
    wire        res_clear_busy;
    wire [23:0] sigma2;
    wire [15:0] symbol_count;
    wire [15:0] frame_count;

    aon_registers u_aon_registers (
        .clk_ring       (clk_ring),
        .ring_rst_n     (ring_rst_n),
        .clk_core       (clk_core),
        .copy_rst_n     (copy_rst_n),
        .word_valid     (local_word_valid),
        .word_header    (local_word_header),
        .word           (local_word),
        .read_claim     (local_read_claim),
        .read_data      (local_read_data),
        .canc_on        (node_in_ring),
        .apsk32         (apsk32),
        .radius1        (radius1),
        .radius2        (radius2),
        .radius3        (radius3),
        .nt_shift       (nt_shift),
        .llr_shift      (llr_shift),
        .res_gain       (res_gain),
        .lag_error      (lag_error),
        .demap_stall    (demap_stall),
        .fill_bank      (fill_bank),
        .bank0_full     (bank0_full),
        .bank1_full     (bank1_full),
        .res_clear_busy (res_clear_busy),
        .sigma2         (sigma2),
        .symbol_count   (symbol_count),
        .frame_count    (frame_count)
    );

    // ========================================================================
    // Residual table
    // ========================================================================

    wire        res_write;
    wire        read_request;
    wire [8:0]  read_tag;
    wire [15:0] read_value;

    // Blocked for the canceller's synchronized reset
    assign res_write = clamped_res_write & ~core_block;

    residual_table u_residual_table (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .res_clear_start (res_clear_start),
        .canc_on         (canc_on),
        .res_clear_busy  (res_clear_busy),
        .res_write       (res_write),
        .res_tag         (clamped_res_tag),
        .res_value       (clamped_res_value),
        .read_request    (read_request),
        .read_tag        (read_tag),
        .read_value      (read_value)
    );

    // ========================================================================
    // Noise tracker
    // ========================================================================

    wire        noise_update;
    wire [26:0] noise_nearest;
    wire [24:0] noise_reference;

    wire [3:0]  noise_shift;

    noise_tracker u_noise_tracker (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .nt_shift     (noise_shift),
        .update       (noise_update),
        .nearest      (noise_nearest),
        .weight_value (noise_reference),
        .sigma2       (sigma2)
    );

    // ========================================================================
    // Demapper
    // ========================================================================

    wire        space_ok;
    wire        reserve;
    wire        reserve_last;
    wire        word_valid;
    wire [31:0] word_data;
    wire        word_last;

    demapper u_demapper (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .copy_rst_n      (copy_rst_n),
        .scan_en         (scan_en),
        .dem_sym_valid   (dem_sym_valid),
        .dem_sym_ready   (dem_sym_ready),
        .dem_sym_data    (dem_sym_data),
        .dem_sym_tag     (dem_sym_tag),
        .dem_sym_last    (dem_sym_last),
        .smp_valid       (dem_smp_valid),
        .smp_tag         (dem_smp_tag),
        .apsk32          (apsk32),
        .radius1         (radius1),
        .radius2         (radius2),
        .radius3         (radius3),
        .nt_shift        (nt_shift),
        .noise_shift     (noise_shift),
        .llr_shift       (llr_shift),
        .res_gain        (res_gain),
        .read_request    (read_request),
        .read_tag        (read_tag),
        .read_value      (read_value),
        .sigma2          (sigma2),
        .noise_update    (noise_update),
        .noise_nearest   (noise_nearest),
        .noise_reference (noise_reference),
        .space_ok        (space_ok),
        .reserve         (reserve),
        .reserve_last    (reserve_last),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_last       (word_last),
        .lag_error       (lag_error),
        .demap_stall     (demap_stall),
        .symbol_count    (symbol_count),
        .frame_count     (frame_count)
    );

    // ========================================================================
    // LLR buffer
    // ========================================================================

    llr_buffer u_llr_buffer (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .reserve      (reserve),
        .reserve_last (reserve_last),
        .space_ok     (space_ok),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .word_last    (word_last),
        .llr_valid    (llr_valid),
        .llr_ready    (llr_ready),
        .llr_data     (llr_data),
        .llr_last     (llr_last),
        .fill_bank    (fill_bank),
        .bank0_full   (bank0_full),
        .bank1_full   (bank1_full)
    );

    // ========================================================================
    // Through bus
    // ========================================================================

    through_bus u_through_bus (
        .clk           (clk_core),
        .bus_in_data   (bus_in_data),
        .bus_in_valid  (bus_in_valid),
        .bus_in_side   (bus_in_side),
        .bus_out_data  (bus_out_data),
        .bus_out_valid (bus_out_valid),
        .bus_out_side  (bus_out_side)
    );

    // ========================================================================
    // Scan outputs
    // ========================================================================

    // Chains 4 to 7 are connected when scan is inserted
    assign scan_out = {4'd0, clamped_scan_out & {4{test_mode}}};

endmodule
