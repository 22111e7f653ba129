// ============================================================================
// label_minima.v
// Max-log minima per label bit over point groups
// ============================================================================

module label_minima (
    input  wire         clk,

    input  wire [215:0] distances,
    input  wire         merge,
    input  wire [1:0]   group,

    output wire [269:0] minima
);

    function [26:0] lesser;
        input [26:0] first;
        input [26:0] second;
        begin
            lesser = (second < first) ? second : first;
        end
    endfunction

    // ========================================================================
    // Stage D, minima within the group
    // ========================================================================

    // Slot s of a group holds the point whose label bits 2:0 are s
    wire [26:0] distance [0:7];

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : slot_distance
            assign distance[slot] = distances[27*slot+26:27*slot];
        end
    endgenerate

    // Pairs
    wire [26:0] pair01;
    wire [26:0] pair23;
    wire [26:0] pair45;
    wire [26:0] pair67;
    wire [26:0] pair02;
    wire [26:0] pair13;
    wire [26:0] pair46;
    wire [26:0] pair57;

    assign pair01 = lesser(distance[0], distance[1]);
    assign pair23 = lesser(distance[2], distance[3]);
    assign pair45 = lesser(distance[4], distance[5]);
    assign pair67 = lesser(distance[6], distance[7]);
    assign pair02 = lesser(distance[0], distance[2]);
    assign pair13 = lesser(distance[1], distance[3]);
    assign pair46 = lesser(distance[4], distance[6]);
    assign pair57 = lesser(distance[5], distance[7]);

    // Quads, one for each value of label bits 2:0
    reg [26:0] quad_bit0_zero;
    reg [26:0] quad_bit0_one;
    reg [26:0] quad_bit1_zero;
    reg [26:0] quad_bit1_one;
    reg [26:0] quad_bit2_zero;
    reg [26:0] quad_bit2_one;

    always @(posedge clk) begin
        quad_bit0_zero <= lesser(pair02, pair46);
        quad_bit0_one  <= lesser(pair13, pair57);
        quad_bit1_zero <= lesser(pair01, pair45);
        quad_bit1_one  <= lesser(pair23, pair67);
        quad_bit2_zero <= lesser(pair01, pair23);
        quad_bit2_one  <= lesser(pair45, pair67);
    end

    // ========================================================================
    // Stage E, running minima over the groups
    // ========================================================================

    // Label bits 3 and 4 are the group index, so the whole group's minimum
    // goes to one side of each.
    wire [26:0] group_minimum;

    assign group_minimum = lesser(quad_bit2_zero, quad_bit2_one);

    reg [26:0] running [0:9];

    wire first_group;

    assign first_group = (group == 2'd0);

    always @(posedge clk) begin
        if (merge) begin
            running[0] <= first_group ? quad_bit0_zero : lesser(running[0], quad_bit0_zero);
            running[1] <= first_group ? quad_bit0_one  : lesser(running[1], quad_bit0_one);
            running[2] <= first_group ? quad_bit1_zero : lesser(running[2], quad_bit1_zero);
            running[3] <= first_group ? quad_bit1_one  : lesser(running[3], quad_bit1_one);
            running[4] <= first_group ? quad_bit2_zero : lesser(running[4], quad_bit2_zero);
            running[5] <= first_group ? quad_bit2_one  : lesser(running[5], quad_bit2_one);
        end
    end

    // Bit 3: groups 0 and 2 are 0, groups 1 and 3 are 1
    always @(posedge clk) begin
        if (merge & ~group[0]) begin
            running[6] <= group[1] ? lesser(running[6], group_minimum) : group_minimum;
        end
        if (merge & group[0]) begin
            running[7] <= group[1] ? lesser(running[7], group_minimum) : group_minimum;
        end
    end

    // Bit 4: groups 0 and 1 are 0, groups 2 and 3 are 1
    always @(posedge clk) begin
        if (merge & ~group[1]) begin
            running[8] <= group[0] ? lesser(running[8], group_minimum) : group_minimum;
        end
        if (merge & group[1]) begin
            running[9] <= group[0] ? lesser(running[9], group_minimum) : group_minimum;
        end
    end

    genvar entry;

    generate
        for (entry = 0; entry < 10; entry = entry + 1) begin : minimum_entry
            assign minima[27*entry+26:27*entry] = running[entry];
        end
    endgenerate

endmodule
