// ============================================================================
// rotator.v
// Complex rotation by the NCO phase, two stages
// ============================================================================

module rotator (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        issue,
    input  wire        conjugate,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    input  wire [9:0]  cosine,
    input  wire [9:0]  sine,

    output reg  [15:0] result_re,
    output reg  [15:0] result_im
);

    wire signed [15:0] value_re;
    wire signed [15:0] value_im;
    wire signed [9:0]  rot_c;
    wire signed [9:0]  rot_s;

    assign value_re = in_re;
    assign value_im = in_im;
    assign rot_c    = cosine;
    assign rot_s    = sine;

    // Stage 1: four products
    reg                stage_valid;
    reg                stage_conjugate;
    reg signed [24:0]  product_rc;
    reg signed [24:0]  product_is;
    reg signed [24:0]  product_rs;
    reg signed [24:0]  product_ic;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            stage_conjugate <= conjugate;
            product_rc      <= value_re * rot_c;
            product_is      <= value_im * rot_s;
            product_rs      <= value_re * rot_s;
            product_ic      <= value_im * rot_c;
        end
    end

    // Stage 2: sums, scaling, saturation
    wire signed [25:0] sum_re;
    wire signed [25:0] sum_im;
    wire signed [16:0] scaled_re;
    wire signed [16:0] scaled_im;
    wire        [15:0] limited_re;
    wire        [15:0] limited_im;

    assign sum_re    = stage_conjugate ? product_rc + product_is : product_rc - product_is;
    assign sum_im    = stage_conjugate ? product_ic - product_rs : product_rs + product_ic;
    assign scaled_re = sum_re[25:9];
    assign scaled_im = sum_im[25:9];

    assign limited_re = (scaled_re[16] != scaled_re[15]) ? {scaled_re[16], {15{~scaled_re[16]}}} : scaled_re[15:0];
    assign limited_im = (scaled_im[16] != scaled_im[15]) ? {scaled_im[16], {15{~scaled_im[16]}}} : scaled_im[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_re <= 16'd0;
            result_im <= 16'd0;
        end else if (stage_valid) begin
            result_re <= limited_re;
            result_im <= limited_im;
        end
    end

endmodule
