// ============================================================================
// point_distance.v
// Squared distance from a symbol to one point
// ============================================================================

module point_distance (
    input  wire        clk,

    input  wire [11:0] symbol_i,
    input  wire [11:0] symbol_q,
    input  wire        x_negative,
    input  wire [11:0] x_magnitude,
    input  wire        y_negative,
    input  wire [11:0] y_magnitude,

    output reg  [26:0] distance
);

    // ========================================================================
    // Stage A, offset magnitudes
    // ========================================================================

    wire [13:0] wide_i;
    wire [13:0] wide_q;
    wire [13:0] offset_i;
    wire [13:0] offset_q;

    assign wide_i = {{2{symbol_i[11]}}, symbol_i};
    assign wide_q = {{2{symbol_q[11]}}, symbol_q};

    assign offset_i = x_negative ? wide_i + {2'b00, x_magnitude} : wide_i - {2'b00, x_magnitude};
    assign offset_q = y_negative ? wide_q + {2'b00, y_magnitude} : wide_q - {2'b00, y_magnitude};

    // |offset| is at most 2048 + 4095, so 13 bits hold it. A negative
    // offset is kept as its ones' complement b = |offset| - 1, and stage B
    // adds the 2b + 1 that completes the square, to keep the increment out
    // of this stage.
    reg [12:0] magnitude_i;
    reg [12:0] magnitude_q;
    reg        complement_i;
    reg        complement_q;

    always @(posedge clk) begin
        magnitude_i  <= offset_i[12:0] ^ {13{offset_i[13]}};
        magnitude_q  <= offset_q[12:0] ^ {13{offset_q[13]}};
        complement_i <= offset_i[13];
        complement_q <= offset_q[13];
    end

    // ========================================================================
    // Stage B, partial squares
    // ========================================================================

    // With b = 128 h + l, b^2 = h^2 2^14 + h l 2^8 + l^2. The low terms of
    // both axes are summed here and the high terms in stage C.
    wire [5:0]  high_i;
    wire [6:0]  low_i;
    wire [5:0]  high_q;
    wire [6:0]  low_q;
    wire [22:0] completion_i;
    wire [22:0] completion_q;

    assign high_i = magnitude_i[12:7];
    assign low_i  = magnitude_i[6:0];
    assign high_q = magnitude_q[12:7];
    assign low_q  = magnitude_q[6:0];

    assign completion_i = complement_i ? {9'd0, magnitude_i, 1'b1} : 23'd0;
    assign completion_q = complement_q ? {9'd0, magnitude_q, 1'b1} : 23'd0;

    reg [22:0] low_sum;
    reg [12:0] high_sum;

    always @(posedge clk) begin
        low_sum  <= {16'd0, low_i} * {16'd0, low_i}
                  + {16'd0, low_q} * {16'd0, low_q}
                  + {2'd0, {7'd0, high_i} * {6'd0, low_i}, 8'd0}
                  + {2'd0, {7'd0, high_q} * {6'd0, low_q}, 8'd0}
                  + completion_i
                  + completion_q;
        high_sum <= {7'd0, high_i} * {7'd0, high_i}
                  + {7'd0, high_q} * {7'd0, high_q};
    end

    // ========================================================================
    // Stage C, distance
    // ========================================================================

    always @(posedge clk) begin
        distance <= {high_sum, 14'd0} + {4'd0, low_sum};
    end

endmodule
