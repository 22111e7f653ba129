// ============================================================================
// replica_window.v
// Replica write port, four banks, 12-symbol register window
// ============================================================================

module replica_window (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rep_valid,
    input  wire [15:0]  rep_data,
    input  wire         rep_ready,
    output wire         window_ready,

    input  wire [9:0]   ptr_init,

    input  wire         read_issue,
    input  wire [9:0]   read_top,
    input  wire [1:0]   read_count,

    input  wire         edge_enable,
    input  wire [15:0]  edge_increment,
    input  wire         edge_reload,
    input  wire         edge_clear,
    input  wire [1:0]   edge_shift,
    input  wire [1:0]   edge_insert,

    input  wire         fix_enable,
    input  wire [10:0]  fix_delta,
    input  wire         ready_hold,

    output wire [191:0] window,
    output wire [15:0]  window_next_low,
    output wire [15:0]  window_next_high,
    output wire         window_full,
    output reg  [9:0]   ptr
);

    // ------------------------------------------------------------------------
    // Pointer and unread counts
    // ------------------------------------------------------------------------

    // Both counts are w - ptr, for the symbols accepted (window_ready) and
    // for those written to the banks (presence). They saturate at -32768
    // while the replica lags the pointer.
    reg               initialized;
    reg signed [15:0] unread_accepted;
    reg signed [15:0] unread_written;
    reg        [10:0] written_count;
    reg               room;

    // Carry-propagate adder in parallel-prefix form, with a carry in
    function [16:0] prefix_add;
        input [16:0] left;
        input [16:0] right;
        input        carry_in;
        integer      span;
        integer      position;
        reg   [17:0] group_generate;
        reg   [17:0] group_propagate;
        reg   [17:0] next_generate;
        reg   [17:0] next_propagate;
        begin
            group_generate  = {left & right, carry_in};
            group_propagate = {left ^ right, 1'b0};
            for (span = 1; span < 18; span = span * 2) begin
                next_generate  = group_generate;
                next_propagate = group_propagate;
                for (position = span; position < 18; position = position + 1) begin
                    next_generate[position]  = group_generate[position] | (group_propagate[position] & group_generate[position - span]);
                    next_propagate[position] = group_propagate[position] & group_propagate[position - span];
                end
                group_generate  = next_generate;
                group_propagate = next_propagate;
            end
            prefix_add = left ^ right ^ group_generate[16:0];
        end
    endfunction

    // Pointer move as separate operands. A reload adds PTR_INIT + 1 to
    // edge_increment here, so PTR_INIT enters the first carry-save row.
    // That move wraps at 16 bits as a signed step, so a move at or above
    // 32768 flips bit 16 of both counts.
    wire               transfer;
    wire        [2:0]  write_count;
    wire        [16:0] move_edge;
    wire        [16:0] move_init;
    wire        [16:0] move_fix;
    wire               move_one;
    wire        [16:0] reload_move;
    wire               move_wrap;

    assign transfer    = rep_valid & rep_ready;
    assign move_edge   = edge_enable ? {edge_increment[15], edge_increment} : 17'd0;
    assign move_init   = edge_reload ? {7'd0, ptr_init} : 17'd0;
    assign move_one    = edge_reload;
    assign move_fix    = fix_enable ? {{6{fix_delta[10]}}, fix_delta} : 17'd0;
    assign reload_move = prefix_add({7'd0, ptr_init}, {edge_increment[15], edge_increment}, 1'b1);
    assign move_wrap   = edge_reload & ~reload_move[16] & reload_move[15];

    // ptr + move
    wire [16:0] pointer_row1_sum;
    wire [16:0] pointer_row1_carry;
    wire [16:0] pointer_row2_sum;
    wire [16:0] pointer_row2_carry;
    wire [16:0] pointer_total;
    wire [9:0]  ptr_next;

    assign pointer_row1_sum   = {7'd0, ptr} ^ move_edge ^ move_init;
    assign pointer_row1_carry = {({6'd0, ptr} & move_edge[15:0]) | ({6'd0, ptr} & move_init[15:0])
                                | (move_edge[15:0] & move_init[15:0]), move_one};
    assign pointer_row2_sum   = pointer_row1_sum ^ pointer_row1_carry ^ move_fix;
    assign pointer_row2_carry = {(pointer_row1_sum[15:0] & pointer_row1_carry[15:0]) | (pointer_row1_sum[15:0] & move_fix[15:0])
                                | (pointer_row1_carry[15:0] & move_fix[15:0]), 1'b0};
    assign pointer_total      = prefix_add(pointer_row2_sum, pointer_row2_carry, 1'b0);
    assign ptr_next           = pointer_total[9:0];

    // Accepted count less the move, the three negated operands as inverses
    // with their ones added as carries, and the same plus one for a transfer
    wire [16:0] accepted_base;
    wire [16:0] accepted_row1_sum;
    wire [16:0] accepted_row1_carry;
    wire [16:0] accepted_row2_sum;
    wire [16:0] accepted_row2_carry;
    wire [16:0] accepted_row3_sum;
    wire [16:0] accepted_row3_carry;
    wire [16:0] accepted_sum;
    wire [16:0] accepted_plus;
    wire        accepted_floor;
    wire signed [15:0] accepted_hold;
    wire signed [15:0] accepted_take;
    wire signed [15:0] accepted_next;

    assign accepted_base       = {unread_accepted[15], unread_accepted};
    assign accepted_row1_sum   = accepted_base ^ ~move_edge ^ ~move_init;
    assign accepted_row1_carry = {(accepted_base[15:0] & ~move_edge[15:0]) | (accepted_base[15:0] & ~move_init[15:0])
                                 | (~move_edge[15:0] & ~move_init[15:0]), 1'b1};
    assign accepted_row2_sum   = accepted_row1_sum ^ accepted_row1_carry ^ ~move_fix;
    assign accepted_row2_carry = {(accepted_row1_sum[15:0] & accepted_row1_carry[15:0]) | (accepted_row1_sum[15:0] & ~move_fix[15:0])
                                 | (accepted_row1_carry[15:0] & ~move_fix[15:0]), ~move_one};
    assign accepted_row3_sum   = accepted_row2_sum ^ accepted_row2_carry ^ 17'd1;
    assign accepted_row3_carry = {accepted_row2_sum[15:1] & accepted_row2_carry[15:1], accepted_row2_sum[0] | accepted_row2_carry[0], 1'b0};
    assign accepted_sum        = prefix_add(accepted_row2_sum, accepted_row2_carry, 1'b1) ^ {move_wrap, 16'd0};
    assign accepted_plus       = prefix_add(accepted_row3_sum, accepted_row3_carry, 1'b1);
    assign accepted_floor      = accepted_sum[16] & ~accepted_sum[15];
    assign accepted_hold       = accepted_floor ? 16'sh8000 : accepted_sum[15:0];
    assign accepted_take       = accepted_floor ? 16'sh8001 : accepted_plus[15:0];
    assign accepted_next       = transfer ? accepted_take : accepted_hold;

    // Written count plus the symbols written, less the move
    wire [16:0] written_base;
    wire [16:0] written_row1_sum;
    wire [16:0] written_row1_carry;
    wire [16:0] written_row2_sum;
    wire [16:0] written_row2_carry;
    wire [16:0] written_row3_sum;
    wire [16:0] written_row3_carry;
    wire [16:0] written_sum;
    wire signed [15:0] written_next;

    assign written_base       = {unread_written[15], unread_written};
    assign written_row1_sum   = written_base ^ ~move_edge ^ ~move_init;
    assign written_row1_carry = {(written_base[15:0] & ~move_edge[15:0]) | (written_base[15:0] & ~move_init[15:0])
                                | (~move_edge[15:0] & ~move_init[15:0]), 1'b1};
    assign written_row2_sum   = written_row1_sum ^ written_row1_carry ^ ~move_fix;
    assign written_row2_carry = {(written_row1_sum[15:0] & written_row1_carry[15:0]) | (written_row1_sum[15:0] & ~move_fix[15:0])
                                | (written_row1_carry[15:0] & ~move_fix[15:0]), ~move_one};
    assign written_row3_sum   = written_row2_sum ^ written_row2_carry ^ {14'd0, write_count};
    assign written_row3_carry = {(written_row2_sum[15:0] & written_row2_carry[15:0]) | (written_row2_sum[15:0] & {13'd0, write_count})
                                | (written_row2_carry[15:0] & {13'd0, write_count}), 1'b0};
    assign written_sum        = prefix_add(written_row3_sum, written_row3_carry, 1'b1) ^ {move_wrap, 16'd0};
    assign written_next       = (written_sum[16] & ~written_sum[15]) ? 16'sh8000 : written_sum[15:0];

    // A write of the next two symbols must not reach ptr - 11, since
    // rep_ready follows window_ready one cycle late. The transfer, late
    // from the port, only selects between counts formed in advance.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            initialized     <= 1'b0;
            ptr             <= 10'd0;
            unread_accepted <= 16'sd0;
            unread_written  <= 16'sd0;
            written_count   <= 11'd0;
            room            <= 1'b0;
        end else if (!initialized) begin
            initialized     <= 1'b1;
            ptr             <= ptr_init;
            unread_accepted <= -{6'd0, ptr_init};
            unread_written  <= -{6'd0, ptr_init};
        end else begin
            ptr             <= ptr_next;
            unread_accepted <= accepted_next;
            unread_written  <= written_next;
            room            <= transfer ? (accepted_hold < 16'sd1011) : (accepted_hold < 16'sd1012);
            if (!written_count[10]) begin
                written_count <= written_count + {8'd0, write_count};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write port and skid entry
    // ------------------------------------------------------------------------

    reg  [9:0]  accept_address;
    reg         skid_valid;
    reg  [9:0]  skid_address;
    reg  [15:0] skid_data;
    wire [3:0]  read_wanted;
    wire        transfer_blocked;

    assign transfer_blocked = transfer & read_wanted[accept_address[1:0]];
    assign window_ready     = room & ~skid_valid & ~ready_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_address <= 10'd0;
            skid_valid     <= 1'b0;
        end else begin
            if (transfer) begin
                accept_address <= accept_address + 10'd1;
            end
            skid_valid <= transfer_blocked;
        end
    end

    always @(posedge clk) begin
        if (transfer_blocked) begin
            skid_address <= accept_address;
            skid_data    <= rep_data;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // A boundary reads ptr + read_top and the read_count - 1 symbols below
    // it, one bank each. A read takes its bank first, and a transfer for
    // that bank goes to the skid entry, which writes in the next cycle.
    reg  [3:0]  mem_enable;
    reg  [3:0]  mem_write;
    reg  [3:0]  read_present;
    reg  [3:0]  pin_load;
    reg  [3:0]  pin_present;
    reg  [7:0]  mem_address [0:3];
    reg  [15:0] mem_data    [0:3];
    reg  [15:0] pin_data    [0:3];
    wire [15:0] mem_read    [0:3];
    wire [3:0]  write_done;
    wire [3:0]  read_done;

    assign write_done  = mem_enable & mem_write;
    assign read_done   = mem_enable & ~mem_write;
    assign write_count = {2'd0, write_done[0]} + {2'd0, write_done[1]}
                       + {2'd0, write_done[2]} + {2'd0, write_done[3]};

    // Read row at ptr + read_top, and the row below it for the banks
    // numbered above the top's bank
    wire [16:0] top_address;
    wire [16:0] below_sum;
    wire [16:0] below_carry;
    wire [16:0] below_address;

    assign top_address   = prefix_add({7'd0, ptr}, {7'd0, read_top}, 1'b0);
    assign below_sum     = {7'd0, ptr ^ read_top ^ 10'h3fc};
    assign below_carry   = {6'd0, (ptr & read_top) | (ptr & 10'h3fc) | (read_top & 10'h3fc), 1'b0};
    assign below_address = prefix_add(below_sum, below_carry, 1'b0);

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [1:0] NUMBER = bank;

            // Request for the next cycle
            wire [1:0] depth;
            wire [7:0] request_address;
            wire       skid_here;
            wire       transfer_here;

            assign depth           = ptr[1:0] + read_top[1:0] - NUMBER;
            assign read_wanted[bank] = read_issue & ({1'b0, depth} < {1'b0, read_count});
            assign request_address = (top_address[1:0] < NUMBER) ? below_address[9:2] : top_address[9:2];
            assign skid_here       = skid_valid & (skid_address[1:0] == NUMBER);
            assign transfer_here   = transfer & (accept_address[1:0] == NUMBER) & ~read_wanted[bank];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    mem_enable[bank] <= 1'b0;
                    mem_write[bank]  <= 1'b0;
                end else begin
                    mem_enable[bank] <= read_wanted[bank] | skid_here | transfer_here;
                    mem_write[bank]  <= ~read_wanted[bank];
                end
            end

            always @(posedge clk) begin
                if (read_wanted[bank]) begin
                    mem_address[bank] <= request_address;
                end else if (skid_here) begin
                    mem_address[bank] <= skid_address[9:2];
                    mem_data[bank]    <= skid_data;
                end else if (transfer_here) begin
                    mem_address[bank] <= accept_address[9:2];
                    mem_data[bank]    <= rep_data;
                end
            end

            sram_256x16 u_sram (
                .clk        (clk),
                .enable     (mem_enable[bank]),
                .write      (mem_write[bank]),
                .address    (mem_address[bank]),
                .write_data (mem_data[bank]),
                .read_data  (mem_read[bank])
            );

            // Presence in the read cycle: written since the reset, counted
            // from the cycle after its write, and not overwritten
            wire [9:0]         distance;
            wire signed [15:0] unread;
            wire               present;

            assign distance = {mem_address[bank], NUMBER} - ptr;
            assign unread   = unread_written - {{6{distance[9]}}, distance};
            assign present  = (unread > 16'sd0) & (unread <= 16'sd1024)
                            & (written_count[10] | (unread <= $signed({5'd0, written_count})));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pin_load[bank] <= 1'b0;
                end else begin
                    pin_load[bank] <= read_done[bank];
                end
            end

            always @(posedge clk) begin
                if (read_done[bank]) begin
                    read_present[bank] <= present;
                end
            end

            // Read data straight into a register at the macro pins
            always @(posedge clk) begin
                if (pin_load[bank]) begin
                    pin_data[bank]    <= mem_read[bank];
                    pin_present[bank] <= read_present[bank];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register window, position i holds symbol ptr - i
    // ------------------------------------------------------------------------

    reg  [15:0] window_data [0:11];
    reg  [11:0] window_valid;
    wire [191:0] window_after;
    wire [15:0] insert_data [0:2];
    wire [2:0]  insert_valid;

    genvar position;

    generate
        for (position = 0; position < 3; position = position + 1) begin : g_insert
            localparam [1:0] DEPTH = position;

            wire [1:0] source;

            assign source                 = ptr_next[1:0] - DEPTH;
            assign insert_valid[position] = pin_present[source];
            assign insert_data[position]  = pin_present[source] ? pin_data[source] : 16'd0;
        end

        for (position = 0; position < 12; position = position + 1) begin : g_window
            localparam [3:0] NUMBER = position;

            reg [15:0] shifted_data;
            reg        shifted_valid;

            // Contents after the boundary's shift
            always @(*) begin
                shifted_data  = 16'd0;
                shifted_valid = 1'b0;
                if (!edge_clear) begin
                    if (edge_shift == 2'd0) begin
                        shifted_data  = window_data[position];
                        shifted_valid = window_valid[position];
                    end else if ((edge_shift == 2'd1) && (position >= 1)) begin
                        shifted_data  = window_data[(position >= 1) ? position - 1 : 0];
                        shifted_valid = window_valid[(position >= 1) ? position - 1 : 0];
                    end else if ((edge_shift == 2'd2) && (position >= 2)) begin
                        shifted_data  = window_data[(position >= 2) ? position - 2 : 0];
                        shifted_valid = window_valid[(position >= 2) ? position - 2 : 0];
                    end
                end
            end

            // Symbols read for the boundary enter the first positions
            wire [15:0] next_data;
            wire        next_valid;

            if (position < 3) begin : g_entry
                wire inserted;

                assign inserted   = (NUMBER[1:0] < edge_insert);
                assign next_data  = inserted ? insert_data[position] : shifted_data;
                assign next_valid = inserted ? insert_valid[position] : shifted_valid;
            end else begin : g_shift
                assign next_data  = shifted_data;
                assign next_valid = shifted_valid;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    window_data[position]  <= 16'd0;
                    window_valid[position] <= 1'b0;
                end else if (edge_enable) begin
                    window_data[position]  <= next_data;
                    window_valid[position] <= next_valid;
                end
            end

            assign window[position*16 +: 16]       = window_data[position];
            assign window_after[position*16 +: 16] = edge_enable ? next_data : window_data[position];
        end
    endgenerate

    // Positions 3 and 10 as they stand after this clock edge, for the delay
    // loop's operand register (only these two of window_after are used)
    assign window_next_low  = window_after[3*16 +: 16];
    assign window_next_high = window_after[10*16 +: 16];

    assign window_full = &window_valid;

endmodule
