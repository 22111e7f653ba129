// ============================================================================
// power_control.v
// Resets, domain clock gates and canceller crossing control
// ============================================================================

module power_control (
    input  wire clk_core,
    input  wire clk_ring,
    input  wire rst_core_n,
    input  wire rst_ring_n,
    input  wire pwr_iso_en,
    input  wire pwr_sw_rst_n,
    input  wire scan_en,
    input  wire test_mode,

    // Always-on resets
    output wire core_rst_n,
    output wire copy_rst_n,
    output wire ring_rst_n,

    // Canceller clocks and resets
    output wire canceller_clk,
    output wire canceller_clk_ring,
    output wire canceller_rst_n,
    output wire canceller_copy_rst_n,
    output wire canceller_ring_rst_n,

    // Crossing control
    output wire core_block,
    output wire ring_block,
    output wire ring_isolated,
    input  wire window_ready,
    output reg  rep_ready,
    output reg  res_clear_start,
    output reg  canc_on
);

    // ========================================================================
    // Always-on resets
    // ========================================================================

    reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (core_rst_n)
    );

    reset_sync u_copy_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (rst_ring_n),
        .test_mode   (test_mode),
        .reset_n_out (copy_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk         (clk_ring),
        .reset_n_in  (rst_ring_n),
        .test_mode   (test_mode),
        .reset_n_out (ring_rst_n)
    );

    // ========================================================================
    // Canceller reset in clk_core
    // ========================================================================

    wire request_n;
    wire core_force_n;
    wire request_caught_n;
    wire request_core_n;
    wire ring_released;
    reg  core_hold_n;
    reg  core_delay_n;
    reg  ring_hold_n;
    wire core_reset_n;
    wire datapath_reset_n;

    // While isolated, or while rst_core_n holds the always-on side, the
    // request resets the canceller at once. Otherwise it passes the
    // synchronizer, so the crossings are blocked before the reset.
    assign request_n    = pwr_sw_rst_n & rst_ring_n;
    assign core_force_n = request_n | (~pwr_iso_en & rst_core_n & ~test_mode);

    // The catch stretches a short request to at least two clock edges, so
    // the synchronizer behind it never misses one.
    reset_sync u_request_catch (
        .clk         (clk_core),
        .reset_n_in  (request_n),
        .test_mode   (test_mode),
        .reset_n_out (request_caught_n)
    );

    sync_2ff u_request_sync (
        .clk      (clk_core),
        .reset_n  (core_force_n),
        .data_in  (request_caught_n),
        .data_out (request_core_n)
    );

    sync_2ff u_ring_state_sync (
        .clk      (clk_core),
        .reset_n  (core_force_n),
        .data_in  (ring_hold_n),
        .data_out (ring_released)
    );

    // Release waits until the clk_ring side is seen in reset, so that the
    // register toggles of both clocks are always reset together.
    // The second stage keeps rep_ready low for one cycle before the reset.
    always @(posedge clk_core or negedge core_force_n) begin
        if (!core_force_n) begin
            core_hold_n  <= 1'b0;
            core_delay_n <= 1'b0;
        end else begin
            core_hold_n  <= request_core_n & (core_hold_n | ~ring_released);
            core_delay_n <= core_hold_n;
        end
    end

    assign core_reset_n     = (core_delay_n | test_mode) & core_force_n;
    assign datapath_reset_n = core_reset_n & rst_core_n;

    reset_sync u_canceller_copy_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (core_reset_n),
        .test_mode   (test_mode),
        .reset_n_out (canceller_copy_rst_n)
    );

    reset_sync u_canceller_core_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (datapath_reset_n),
        .test_mode   (test_mode),
        .reset_n_out (canceller_rst_n)
    );

    // ========================================================================
    // Canceller reset in clk_ring
    // ========================================================================

    wire ring_force_n;
    wire core_released;
    wire ring_reset_n;

    // The clk_ring side enters reset at once, since a clk_ring cycle is
    // longer than the whole clk_core release. The same reset asserts
    // ring_block, and the node's ring stage stays on VDD.
    assign ring_force_n = rst_ring_n & pwr_sw_rst_n;

    // The release flag falls with the request itself and rises only after
    // the clk_core side has been in reset, so a pulse that ends before the
    // clk_core handshake never releases the clk_ring side early.
    reg release_pending;
    reg core_release_n;

    always @(posedge clk_core or negedge request_caught_n) begin
        if (!request_caught_n) begin
            release_pending <= 1'b1;
            core_release_n  <= 1'b0;
        end else begin
            if (!core_delay_n) begin
                release_pending <= 1'b0;
            end
            core_release_n <= core_delay_n & ~release_pending;
        end
    end

    sync_2ff u_release_sync (
        .clk      (clk_ring),
        .reset_n  (ring_force_n),
        .data_in  (core_release_n),
        .data_out (core_released)
    );

    always @(posedge clk_ring or negedge ring_force_n) begin
        if (!ring_force_n) begin
            ring_hold_n <= 1'b0;
        end else begin
            ring_hold_n <= core_released;
        end
    end

    assign ring_reset_n = (ring_hold_n | test_mode) & ring_force_n;

    reset_sync u_canceller_ring_reset_sync (
        .clk         (clk_ring),
        .reset_n_in  (ring_reset_n),
        .test_mode   (test_mode),
        .reset_n_out (canceller_ring_rst_n)
    );

    // ========================================================================
    // Domain clock gates
    // ========================================================================

    reg  core_clock_enable;
    wire ring_clock_enable;

    // The enable leaves a register, since a port that gated the clock at the
    // tree's root would have to arrive 3 ns before the registers' edge. It
    // has no reset, because rst_core_n must leave the canceller's clocks
    // and its ring node running. It is loaded at every edge.
    always @(posedge clk_core) begin
        core_clock_enable <= ~pwr_iso_en;
    end

    sync_2ff u_ring_enable_sync (
        .clk      (clk_ring),
        .reset_n  (ring_rst_n),
        .data_in  (core_clock_enable),
        .data_out (ring_clock_enable)
    );

    assign ring_isolated = ~ring_clock_enable;

    clock_gate u_core_clock_gate (
        .clk         (clk_core),
        .enable      (core_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (canceller_clk)
    );

    clock_gate u_ring_clock_gate (
        .clk         (clk_ring),
        .enable      (ring_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (canceller_clk_ring)
    );

    // ========================================================================
    // Crossing control
    // ========================================================================

    reg canceller_running;

    // Blocks from the synchronized request until the datapath reset ends
    assign core_block = ~(request_core_n & core_hold_n & canceller_rst_n);

    // Blocks from the clk_ring side's reset until its release
    assign ring_block = ~(core_released & ring_hold_n);

    // Replica port ready
    // The caught request clears it at once, because core_block rises only
    // after the request synchronizer and a short pulse ends before that.
    wire rep_ready_rst_n;

    assign rep_ready_rst_n = core_rst_n & request_caught_n;

    always @(posedge clk_core or negedge rep_ready_rst_n) begin
        if (!rep_ready_rst_n) begin
            rep_ready <= 1'b0;
        end else begin
            rep_ready <= window_ready & ~core_block;
        end
    end

    // Table clear start and canceller in use
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            canceller_running <= 1'b0;
            res_clear_start   <= 1'b0;
            canc_on           <= 1'b0;
        end else begin
            canceller_running <= canceller_rst_n;
            res_clear_start   <= canceller_rst_n & ~canceller_running;
            canc_on           <= ~pwr_iso_en & ~core_block;
        end
    end

endmodule
