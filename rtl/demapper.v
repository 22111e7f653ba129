// ============================================================================
// demapper.v
// Max-log APSK demapper with residual weighting
// ============================================================================

module demapper (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        copy_rst_n,
    input  wire        scan_en,

    // Symbols from the demodulator
    input  wire        dem_sym_valid,
    output reg         dem_sym_ready,
    input  wire [23:0] dem_sym_data,
    input  wire [8:0]  dem_sym_tag,
    input  wire        dem_sym_last,

    // Samples sent to the demodulator
    input  wire        smp_valid,
    input  wire [8:0]  smp_tag,

    // Configuration copies
    input  wire        apsk32,
    input  wire [11:0] radius1,
    input  wire [11:0] radius2,
    input  wire [11:0] radius3,
    input  wire [3:0]  nt_shift,
    input  wire [3:0]  llr_shift,
    input  wire [7:0]  res_gain,

    // Residual table
    output wire        read_request,
    output wire [8:0]  read_tag,
    input  wire [15:0] read_value,

    // Noise tracker
    input  wire [23:0] sigma2,
    output wire        noise_update,
    output wire [3:0]  noise_shift,
    output wire [26:0] noise_nearest,
    output wire [24:0] noise_reference,

    // LLR buffer
    input  wire        space_ok,
    output wire        reserve,
    output wire        reserve_last,
    output wire        word_valid,
    output wire [31:0] word_data,
    output wire        word_last,

    // Status
    output reg         lag_error,
    output reg         demap_stall,
    output reg  [15:0] symbol_count,
    output reg  [15:0] frame_count
);

    localparam DEPTH = 16;

    // ========================================================================
    // Symbol port
    // ========================================================================

    wire accept;

    assign accept = dem_sym_valid & dem_sym_ready;

    reg [11:0] symbol_i;
    reg [11:0] symbol_q;
    reg [8:0]  symbol_tag;

    always @(posedge clk) begin
        if (accept) begin
            symbol_i   <= dem_sym_data[23:12];
            symbol_q   <= dem_sym_data[11:0];
            symbol_tag <= dem_sym_tag;
        end
    end

    // The scaling registers are taken at the transfer and travel with the
    // symbol, so a ring write never splits one symbol's arithmetic.
    reg [7:0] symbol_res_gain;
    reg [3:0] symbol_llr_shift;
    reg [3:0] symbol_nt_shift;

    always @(posedge clk) begin
        if (accept) begin
            symbol_res_gain  <= res_gain;
            symbol_llr_shift <= llr_shift;
            symbol_nt_shift  <= nt_shift;
        end
    end

    // Pipeline tokens. token[k] is high in the k-th cycle after a transfer.
    // Symbols are at least 4 cycles apart, so the stages of two symbols
    // never meet.
    reg [DEPTH:1]   token;
    reg [DEPTH:1]   token_last;
    reg [DEPTH-1:1] token_apsk32;

    wire table_apsk32;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token <= {DEPTH{1'b0}};
        end else begin
            token <= {token[DEPTH-1:1], accept};
        end
    end

    always @(posedge clk) begin
        token_last   <= {token_last[DEPTH-1:1], dem_sym_last};
        token_apsk32 <= {token_apsk32[DEPTH-2:1], table_apsk32};
    end

    // ========================================================================
    // Point table
    // ========================================================================

    // The table restarts after either reset, and dem_sym_ready shares its
    // reset so that no symbol is taken while it is held.
    wire        table_rst_n;
    wire        table_busy;
    wire        rebuild;
    wire [95:0] magnitudes;

    assign table_rst_n = rst_n & copy_rst_n;

    // Group 3 of the frame's last symbol reads the table in token 4
    assign rebuild = token[4] & token_last[4];

    point_table u_point_table (
        .clk          (clk),
        .rst_n        (table_rst_n),
        .rebuild      (rebuild),
        .apsk32       (apsk32),
        .radius1      (radius1),
        .radius2      (radius2),
        .radius3      (radius3),
        .busy         (table_busy),
        .table_apsk32 (table_apsk32),
        .magnitudes   (magnitudes)
    );

    // ========================================================================
    // Ready and status
    // ========================================================================

    // Low for 3 cycles after a transfer, until the table is rebuilt after a
    // frame's last symbol, and while the symbol's LLR bank is not free
    wire ready_next;

    assign ready_next = ~accept
                      & ~token[1]
                      & ~token[2]
                      & ~(token[3] & token_last[3])
                      & ~(token[4] & token_last[4])
                      & ~table_busy
                      & space_ok;

    always @(posedge clk or negedge table_rst_n) begin
        if (!table_rst_n) begin
            dem_sym_ready <= 1'b0;
        end else begin
            dem_sym_ready <= ready_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            demap_stall  <= 1'b0;
            symbol_count <= 16'd0;
            frame_count  <= 16'd0;
        end else begin
            demap_stall <= dem_sym_valid & ~dem_sym_ready & ~space_ok;
            if (token[1]) begin
                symbol_count <= symbol_count + 16'd1;
            end
            if (token[1] & token_last[1]) begin
                frame_count <= frame_count + 16'd1;
            end
        end
    end

    assign reserve      = token[1];
    assign reserve_last = token_last[1];

    // ========================================================================
    // Return lag
    // ========================================================================

    // T is the tag of the latest dem_smp output, including one in the
    // transfer cycle
    reg       sample_seen;
    reg [8:0] sample_tag;
    reg       lag_checked;
    reg [8:0] lag_reference;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_seen <= 1'b0;
        end else if (smp_valid) begin
            sample_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (smp_valid) begin
            sample_tag <= smp_tag;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            lag_checked   <= smp_valid | sample_seen;
            lag_reference <= smp_valid ? smp_tag : sample_tag;
        end
    end

    wire [8:0] lag;

    assign lag = lag_reference - symbol_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_error <= 1'b0;
        end else begin
            lag_error <= token[1] & lag_checked & ((lag < 9'd2) | (lag > 9'd448));
        end
    end

    // ========================================================================
    // Pipeline clock
    // ========================================================================

    // Every register below loads only in token cycles 1 to 15
    wire pipeline_clk;
    wire pipeline_busy;

    assign pipeline_busy = |token[DEPTH-1:1];

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (pipeline_busy),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // ========================================================================
    // Residual weight
    // ========================================================================

    assign read_request = token[1];
    assign read_tag     = symbol_tag;

    // r_scaled = min(65535, (r x RES_GAIN) >> 4), taken in token 3 and
    // formed in token 7 so that it holds until the weight uses it
    reg [19:0] residual_low;
    reg [19:0] residual_high;
    reg [15:0] residual_scaled;

    always @(posedge pipeline_clk) begin
        if (token[3]) begin
            residual_low  <= {4'd0, read_value} * {16'd0, symbol_res_gain[3:0]};
            residual_high <= {4'd0, read_value} * {16'd0, symbol_res_gain[7:4]};
        end
    end

    // Shifts of this symbol, held to token 11
    reg [3:0] early_llr_shift;
    reg [3:0] early_nt_shift;
    reg [3:0] late_llr_shift;
    reg [3:0] late_nt_shift;

    always @(posedge pipeline_clk) begin
        if (token[3]) begin
            early_llr_shift <= symbol_llr_shift;
            early_nt_shift  <= symbol_nt_shift;
        end
        if (token[7]) begin
            late_llr_shift <= early_llr_shift;
            late_nt_shift  <= early_nt_shift;
        end
    end

    wire [19:0] residual_sum;
    wire [3:0]  unused_residual_fraction;

    assign {residual_sum, unused_residual_fraction} = {residual_high, 4'd0} + {4'd0, residual_low};

    always @(posedge pipeline_clk) begin
        if (token[7]) begin
            residual_scaled <= (|residual_sum[19:16]) ? 16'hffff : residual_sum[15:0];
        end
    end

    // Weight value sigma2 + r_scaled in token 9. The previous symbol's
    // update of sigma2 lands in that cycle at the latest.
    reg [24:0] weight_value;

    always @(posedge pipeline_clk) begin
        if (token[9]) begin
            weight_value <= {1'b0, sigma2} + {9'd0, residual_scaled};
        end
    end

    // Leading one q and the next 4 bits m, zero-filled below bit 0
    wire [27:0] below_leading;
    reg  [4:0]  leading;
    reg  [3:0]  fraction;

    assign below_leading = {weight_value[23:0], 4'd0};

    integer position;

    always @(*) begin
        leading  = 5'd0;
        fraction = 4'd0;
        for (position = 0; position < 25; position = position + 1) begin
            if (weight_value[position]) begin
                leading  = position[4:0];
                fraction = below_leading[position +: 4];
            end
        end
    end

    reg [8:0] recip;

    always @(*) begin
        case (fraction)
            4'd0:    recip = 9'd256;
            4'd1:    recip = 9'd241;
            4'd2:    recip = 9'd228;
            4'd3:    recip = 9'd216;
            4'd4:    recip = 9'd205;
            4'd5:    recip = 9'd195;
            4'd6:    recip = 9'd186;
            4'd7:    recip = 9'd178;
            4'd8:    recip = 9'd171;
            4'd9:    recip = 9'd164;
            4'd10:   recip = 9'd158;
            4'd11:   recip = 9'd152;
            4'd12:   recip = 9'd146;
            4'd13:   recip = 9'd141;
            4'd14:   recip = 9'd137;
            default: recip = 9'd132;
        endcase
    end

    // RECIP[m] and q + LLR_SHIFT from token 11, the shift held again from
    // token 13 for the last lane pass
    reg [8:0] weight_recip;
    reg [5:0] weight_shift;
    reg [5:0] lane_shift;

    always @(posedge pipeline_clk) begin
        if (token[10]) begin
            weight_recip <= recip;
            weight_shift <= {1'b0, leading} + {2'b00, late_llr_shift};
        end
        if (token[12]) begin
            lane_shift <= weight_shift;
        end
    end

    // ========================================================================
    // Distances, 8 points a cycle
    // ========================================================================

    // {x negative, x magnitude, y negative, y magnitude} of point i, with
    // magnitude 8 standing for 0
    function [9:0] point_code;
        input [4:0] index;
        begin
            case (index)
                5'd0:    point_code = {1'b0, 4'd0, 1'b0, 4'd0};
                5'd1:    point_code = {1'b1, 4'd0, 1'b0, 4'd0};
                5'd2:    point_code = {1'b1, 4'd0, 1'b1, 4'd0};
                5'd3:    point_code = {1'b0, 4'd0, 1'b1, 4'd0};
                5'd4:    point_code = {1'b0, 4'd1, 1'b0, 4'd3};
                5'd5:    point_code = {1'b0, 4'd2, 1'b0, 4'd2};
                5'd6:    point_code = {1'b0, 4'd3, 1'b0, 4'd1};
                5'd7:    point_code = {1'b1, 4'd3, 1'b0, 4'd1};
                5'd8:    point_code = {1'b1, 4'd2, 1'b0, 4'd2};
                5'd9:    point_code = {1'b1, 4'd1, 1'b0, 4'd3};
                5'd10:   point_code = {1'b1, 4'd1, 1'b1, 4'd3};
                5'd11:   point_code = {1'b1, 4'd2, 1'b1, 4'd2};
                5'd12:   point_code = {1'b1, 4'd3, 1'b1, 4'd1};
                5'd13:   point_code = {1'b0, 4'd3, 1'b1, 4'd1};
                5'd14:   point_code = {1'b0, 4'd2, 1'b1, 4'd2};
                5'd15:   point_code = {1'b0, 4'd1, 1'b1, 4'd3};
                5'd16:   point_code = {1'b0, 4'd4, 1'b0, 4'd8};
                5'd17:   point_code = {1'b0, 4'd5, 1'b0, 4'd7};
                5'd18:   point_code = {1'b0, 4'd6, 1'b0, 4'd6};
                5'd19:   point_code = {1'b0, 4'd7, 1'b0, 4'd5};
                5'd20:   point_code = {1'b0, 4'd8, 1'b0, 4'd4};
                5'd21:   point_code = {1'b1, 4'd7, 1'b0, 4'd5};
                5'd22:   point_code = {1'b1, 4'd6, 1'b0, 4'd6};
                5'd23:   point_code = {1'b1, 4'd5, 1'b0, 4'd7};
                5'd24:   point_code = {1'b1, 4'd4, 1'b0, 4'd8};
                5'd25:   point_code = {1'b1, 4'd5, 1'b1, 4'd7};
                5'd26:   point_code = {1'b1, 4'd6, 1'b1, 4'd6};
                5'd27:   point_code = {1'b1, 4'd7, 1'b1, 4'd5};
                5'd28:   point_code = {1'b0, 4'd8, 1'b1, 4'd4};
                5'd29:   point_code = {1'b0, 4'd7, 1'b1, 4'd5};
                5'd30:   point_code = {1'b0, 4'd6, 1'b1, 4'd6};
                default: point_code = {1'b0, 4'd5, 1'b1, 4'd7};
            endcase
        end
    endfunction

    function [11:0] magnitude_select;
        input [3:0]  select;
        input [95:0] table_magnitudes;
        begin
            case (select)
                4'd0:    magnitude_select = table_magnitudes[11:0];
                4'd1:    magnitude_select = table_magnitudes[23:12];
                4'd2:    magnitude_select = table_magnitudes[35:24];
                4'd3:    magnitude_select = table_magnitudes[47:36];
                4'd4:    magnitude_select = table_magnitudes[59:48];
                4'd5:    magnitude_select = table_magnitudes[71:60];
                4'd6:    magnitude_select = table_magnitudes[83:72];
                4'd7:    magnitude_select = table_magnitudes[95:84];
                default: magnitude_select = 12'd0;
            endcase
        end
    endfunction

    // Group g enters stage A in token g + 1. The index is registered a
    // cycle ahead because it selects 16 magnitude multiplexers.
    reg [1:0] distance_group;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_group <= 2'd0;
        end else begin
            distance_group <= {token[2] | token[3], token[1] | token[3]};
        end
    end

    wire [215:0] distances;

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : slot_point
            localparam [2:0] SLOT = slot;

            wire [9:0] code;

            assign code = point_code({distance_group, SLOT});

            point_distance u_point_distance (
                .clk         (pipeline_clk),
                .symbol_i    (symbol_i),
                .symbol_q    (symbol_q),
                .x_negative  (code[9]),
                .x_magnitude (magnitude_select(code[8:5], magnitudes)),
                .y_negative  (code[4]),
                .y_magnitude (magnitude_select(code[3:0], magnitudes)),
                .distance    (distances[27*slot+26:27*slot])
            );
        end
    endgenerate

    // ========================================================================
    // Minima
    // ========================================================================

    // Group g reaches stage E in token g + 5. 16APSK skips groups 2 and 3.
    wire         minima_merge;
    wire [1:0]   minima_group;
    wire [269:0] minima;

    assign minima_merge = token[5]
                        | token[6]
                        | (token[7] & token_apsk32[7])
                        | (token[8] & token_apsk32[8]);
    assign minima_group = {token[7] | token[8], token[6] | token[8]};

    label_minima u_label_minima (
        .clk       (pipeline_clk),
        .distances (distances),
        .merge     (minima_merge),
        .group     (minima_group),
        .minima    (minima)
    );

    // ========================================================================
    // Nearest distance to the noise tracker
    // ========================================================================

    wire [26:0] bit0_zero;
    wire [26:0] bit0_one;

    assign bit0_zero = minima[26:0];
    assign bit0_one  = minima[53:27];

    reg [26:0] nearest;

    always @(posedge pipeline_clk) begin
        if (token[9]) begin
            nearest <= (bit0_one < bit0_zero) ? bit0_one : bit0_zero;
        end
    end

    assign noise_update    = token[10];
    assign noise_shift     = late_nt_shift;
    assign noise_nearest   = nearest;
    assign noise_reference = weight_value;

    // ========================================================================
    // LLRs, two lanes over three cycles
    // ========================================================================

    // The minima hold for token 9 only, so all five differences are taken
    // then into two shift registers. Lane A takes bits 0, 2 and 4, lane B
    // bits 1 and 3, in tokens 11 to 13.
    function [27:0] difference;
        input [3:0]   label_bit;
        input [269:0] label_minima;
        begin
            difference = {1'b0, label_minima[54*label_bit+27 +: 27]} - {1'b0, label_minima[54*label_bit +: 27]};
        end
    endfunction

    reg [27:0] queue_a [0:2];
    reg [27:0] queue_b [0:1];

    always @(posedge pipeline_clk) begin
        if (token[9]) begin
            queue_a[0] <= difference(4'd0, minima);
            queue_a[1] <= difference(4'd2, minima);
            queue_a[2] <= difference(4'd4, minima);
            queue_b[0] <= difference(4'd1, minima);
            queue_b[1] <= difference(4'd3, minima);
        end else if (token[11] | token[12]) begin
            queue_a[0] <= queue_a[1];
            queue_a[1] <= queue_a[2];
            queue_b[0] <= queue_b[1];
        end
    end

    wire [5:0] llr_a;
    wire [5:0] llr_b;

    llr_lane u_lane_a (
        .clk        (pipeline_clk),
        .difference (queue_a[0]),
        .reciprocal (weight_recip),
        .shift      (lane_shift),
        .llr        (llr_a)
    );

    llr_lane u_lane_b (
        .clk        (pipeline_clk),
        .difference (queue_b[0]),
        .reciprocal (weight_recip),
        .shift      (lane_shift),
        .llr        (llr_b)
    );

    // ========================================================================
    // LLR word
    // ========================================================================

    reg [29:0] word;

    always @(posedge pipeline_clk) begin
        if (token[13]) begin
            word[5:0]  <= llr_a;
            word[11:6] <= llr_b;
        end
        if (token[14]) begin
            word[17:12] <= llr_a;
            word[23:18] <= llr_b;
        end
        if (token[15]) begin
            word[29:24] <= token_apsk32[15] ? llr_a : 6'd0;
        end
    end

    assign word_valid = token[16];
    assign word_data  = {2'b00, word};
    assign word_last  = token_last[16];

endmodule
