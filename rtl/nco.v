// ============================================================================
// nco.v
// Phase accumulator, frequency correction, phase detector
// ============================================================================

module nco (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [23:0] freq_word,
    input  wire [3:0]  kf,

    input  wire        sample_start,
    input  wire        correct,
    input  wire [15:0] correction_pd,
    input  wire        advance,
    input  wire        angle_load,

    input  wire        detector_issue,
    input  wire [13:0] error_re,
    input  wire [13:0] error_im,
    input  wire [15:0] echo_re,
    input  wire [15:0] echo_im,

    output reg  [9:0]  cosine,
    output reg  [9:0]  sine,
    output reg  [15:0] pd,
    output reg  [23:0] freq_corr
);

    // Phase accumulator and correction
    reg [23:0] phase;

    // freq_corr += (pd + 2^(KF - 1)) >> KF
    wire signed [16:0] pd_applied;
    wire signed [16:0] pd_rounded;
    wire signed [16:0] pd_shifted;
    wire        [16:0] rounding;
    wire        [23:0] correction;

    assign rounding   = {1'b0, 16'h8000} >> (5'd16 - {1'b0, kf});
    assign pd_applied = {correction_pd[15], correction_pd};
    assign pd_rounded = pd_applied + rounding;
    assign pd_shifted = pd_rounded >>> kf;
    assign correction = {{7{pd_shifted[16]}}, pd_shifted};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_corr <= 24'd0;
        end else if (correct && (kf != 4'd0)) begin
            freq_corr <= freq_corr + correction;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 24'd0;
        end else if (advance) begin
            phase <= phase + freq_word + freq_corr;
        end
    end

    // Angle of the sample, held until its rotations
    reg [7:0] angle_early;
    reg [7:0] angle_late;

    always @(posedge clk) begin
        if (sample_start) begin
            angle_early <= phase[23:16];
        end
        if (advance) begin
            angle_late <= angle_early;
        end
    end

    // Sine and cosine
    wire [9:0] table_cosine;
    wire [9:0] table_sine;

    sincos_table u_sincos_table (
        .angle  (angle_late),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    always @(posedge clk) begin
        if (angle_load) begin
            cosine <= table_cosine;
            sine   <= table_sine;
        end
    end

    // Phase detector, Im(e' conj(y16)) >> 16
    wire signed [13:0] detector_er;
    wire signed [13:0] detector_ei;
    wire signed [15:0] detector_yr;
    wire signed [15:0] detector_yi;
    reg                detector_valid;
    reg signed [29:0]  detector_cross;
    reg signed [29:0]  detector_dot;
    wire signed [30:0] detector_sum;
    wire signed [30:0] detector_rounded;

    assign detector_er  = error_re;
    assign detector_ei  = error_im;
    assign detector_yr  = echo_re;
    assign detector_yi  = echo_im;
    assign detector_sum     = {detector_cross[29], detector_cross} - {detector_dot[29], detector_dot};
    assign detector_rounded = detector_sum + 31'sd32768;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detector_valid <= 1'b0;
        end else begin
            detector_valid <= detector_issue;
        end
    end

    always @(posedge clk) begin
        if (detector_issue) begin
            detector_cross <= detector_ei * detector_yr;
            detector_dot   <= detector_er * detector_yi;
        end
    end

    // pd = (Im + 2^15) >> 16. The result fits in 15 bits, so the sat16 of
    // the specification never acts and is left out.
    always @(posedge clk) begin
        if (detector_valid) begin
            pd <= {detector_rounded[30], detector_rounded[30:16]};
        end
    end

endmodule
