// ============================================================================
// noise_tracker.v
// Noise variance average from nearest-point distances
// ============================================================================

module noise_tracker (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  nt_shift,

    // Nearest distance and the weight value sigma2 + r_scaled of one symbol
    input  wire        update,
    input  wire [26:0] nearest,
    input  wire [24:0] weight_value,

    output reg  [23:0] sigma2
);

    localparam [23:0] SIGMA2_RESET = 24'h000400;

    // ========================================================================
    // Deviation and step
    // ========================================================================

    // x - sigma2 = nearest - (sigma2 + r_scaled), within -2^25 and 2^27
    reg               deviation_valid;
    reg               step_valid;
    reg signed [28:0] deviation;
    reg signed [28:0] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deviation_valid <= 1'b0;
            step_valid      <= 1'b0;
        end else begin
            deviation_valid <= update;
            step_valid      <= deviation_valid;
        end
    end

    always @(posedge clk) begin
        if (update) begin
            deviation <= {2'b00, nearest} - {4'd0, weight_value};
        end
        if (deviation_valid) begin
            step <= deviation >>> nt_shift;
        end
    end

    // ========================================================================
    // Average update
    // ========================================================================

    wire signed [28:0] average;
    wire               below_one;
    wire               above_range;

    assign average     = {5'd0, sigma2} + step;
    assign below_one   = average[28] | (average == 29'sd0);
    assign above_range = ~average[28] & (|average[27:24]);

    // sigma2 stays within 1 and the 24-bit register range
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sigma2 <= SIGMA2_RESET;
        end else if (step_valid) begin
            if (below_one) begin
                sigma2 <= 24'd1;
            end else if (above_range) begin
                sigma2 <= 24'hffffff;
            end else begin
                sigma2 <= average[23:0];
            end
        end
    end

endmodule
