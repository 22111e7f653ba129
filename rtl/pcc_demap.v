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

    // Reset synchronizers
    wire core_rst_n;
    wire ring_rst_n;

    reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (core_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk         (clk_ring),
        .reset_n_in  (rst_ring_n),
        .test_mode   (test_mode),
        .reset_n_out (ring_rst_n)
    );

    // Sample path
    wire        tap_valid;
    wire [23:0] tap_data;
    wire [8:0]  tap_tag;

    sample_path u_sample_path (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .rx_valid      (rx_valid),
        .rx_data       (rx_data),
        .rx_tag        (rx_tag),
        .echo_valid    (1'b0),
        .echo_data     (32'd0),
        .tap_valid     (tap_valid),
        .tap_data      (tap_data),
        .tap_tag       (tap_tag),
        .dem_smp_valid (dem_smp_valid),
        .dem_smp_data  (dem_smp_data),
        .dem_smp_tag   (dem_smp_tag)
    );

    // Through bus
    through_bus u_through_bus (
        .clk           (clk_core),
        .bus_in_data   (bus_in_data),
        .bus_in_valid  (bus_in_valid),
        .bus_in_side   (bus_in_side),
        .bus_out_data  (bus_out_data),
        .bus_out_valid (bus_out_valid),
        .bus_out_side  (bus_out_side)
    );

    // Register ring stage
    reg        ring_stage_valid;
    reg [15:0] ring_stage_data;

    always @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_stage_valid <= 1'b0;
        end else begin
            ring_stage_valid <= ring_in_valid;
        end
    end

    always @(posedge clk_ring) begin
        ring_stage_data <= ring_in_data;
    end

    assign ring_out_valid = ring_stage_valid;
    assign ring_out_data  = ring_stage_data;

    // Canceller, demapper and LLR buffer are not in this revision: their
    // ports accept nothing and offer nothing.
    assign rep_ready     = 1'b0;
    assign dem_sym_ready = 1'b0;
    assign llr_valid     = 1'b0;
    assign llr_data      = 32'd0;
    assign llr_last      = 1'b0;
    assign scan_out      = 8'd0;

endmodule
