// ============================================================================
// reset_sync.v
// Reset synchronizer with test bypass
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg sync_stage1;
    reg sync_stage2;

    // Release stages
    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Scan bypass
    assign reset_n_out = test_mode ? reset_n_in : sync_stage2;

endmodule
