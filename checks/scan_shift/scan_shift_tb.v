// ============================================================================
// scan_shift_tb.v
// Shift test through every scan chain of the netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS        = 8;
    localparam CANCELLER     = 4;
    localparam PATTERN_BITS  = 128;
    localparam HALF_PERIOD   = 20.0;

    // The pattern changes at most every fourth bit. That cuts the toggling of
    // the logic behind the flops, and the run time about sixfold, but two
    // swapped flops are seen only where their bits differ.
    localparam RUN_BITS      = 4;

    reg            clk;
    reg            pwr_iso_en;
    reg  [7:0]     scan_in;
    wire [7:0]     scan_out;

    integer        length [0:CHAINS-1];
    integer        longest;
    integer        cycles;
    integer        cycle;
    integer        chain;
    integer        errors;
    integer        reported;
    integer        canceller_off;
    integer        value;
    reg            expected;
    reg  [127:0]   key;
    reg  [639:0]   message;

    pcc_demap dut (
        .clk_core       (clk),
        .clk_ring       (clk),
        .rst_core_n     (1'b1),
        .rst_ring_n     (1'b1),
        .pwr_iso_en     (pwr_iso_en),
        .pwr_sw_rst_n   (1'b1),
        .rx_valid       (1'b0),
        .rx_data        (24'd0),
        .rx_tag         (9'd0),
        .rep_valid      (1'b0),
        .rep_ready      (),
        .rep_data       (16'd0),
        .dem_smp_valid  (),
        .dem_smp_data   (),
        .dem_smp_tag    (),
        .dem_sym_valid  (1'b0),
        .dem_sym_ready  (),
        .dem_sym_data   (24'd0),
        .dem_sym_tag    (9'd0),
        .dem_sym_last   (1'b0),
        .llr_valid      (),
        .llr_ready      (1'b0),
        .llr_data       (),
        .llr_last       (),
        .bus_in_data    (128'd0),
        .bus_in_valid   (1'b0),
        .bus_in_side    (15'd0),
        .bus_out_data   (),
        .bus_out_valid  (),
        .bus_out_side   (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Pattern bit of a chain in a cycle
    function pattern_bit;
        input integer chain_index;
        input integer cycle_index;
        reg [31:0] hash;
        begin
            hash = (cycle_index / RUN_BITS) * 32'h9e3779b1 + (chain_index + 1) * 32'h85ebca6b;
            hash = hash ^ (hash >> 15);
            hash = hash * 32'h2c1b3c6d;
            hash = hash ^ (hash >> 12);
            pattern_bit = hash[7];
        end
    endfunction

    task report_error;
        input [639:0] message;
        begin
            errors = errors + 1;
            if (reported < 20) begin
                $display("ERROR %0s", message);
                reported = reported + 1;
            end
        end
    endtask

    // Flop contents after the shift, in the order of the chain table
    task check_flop;
        input integer chain_index;
        input integer position;
        input         flop_value;
        reg   [639:0] flop_message;
        begin
            if (!(canceller_off && chain_index < CANCELLER)) begin
                if (flop_value !== pattern_bit(chain_index, cycles - 1 - position)) begin
                    $sformat(flop_message, "chain %0d position %0d holds %b", chain_index, position, flop_value);
                    report_error(flop_message);
                end
            end
        end
    endtask

    task check_order;
        begin
`include "chain_order.vh"
        end
    endtask

    // Canceller outputs unknown while it is off
    task isolate_canceller;
        begin
`include "canceller_outputs.vh"
        end
    endtask

    initial begin
        errors        = 0;
        reported      = 0;
        clk           = 1'b0;
        scan_in       = 8'd0;
        canceller_off = $test$plusargs("canceller_off");
        pwr_iso_en    = canceller_off;

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(key, "length%0d=%%d", chain);
            if (!$value$plusargs(key, value)) begin
                $display("ERROR no length for chain %0d", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            length[chain] = value;
            if (value > longest) begin
                longest = value;
            end
        end
        cycles = longest + PATTERN_BITS;

        // pwr_sw_rst_n stays high, because in test_mode it still resets the
        // power controller's flops on VDD, which lie in the VDD chains.
        if (canceller_off) begin
            isolate_canceller;
        end
        #HALF_PERIOD;

        // Shift, with each output sampled at the falling edge.
        // Flops start unknown, so a chain's output must stay unknown until
        // exactly its length has passed.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (canceller_off && chain < CANCELLER) begin
                    if (scan_out[chain] !== 1'b0) begin
                        $sformat(message, "cycle %0d scan_out[%0d] is %b with the canceller off", cycle, chain, scan_out[chain]);
                        report_error(message);
                    end
                end else if (cycle < length[chain]) begin
                    if (scan_out[chain] !== 1'bx) begin
                        $sformat(message, "cycle %0d scan_out[%0d] is %b before the chain is filled", cycle, chain, scan_out[chain]);
                        report_error(message);
                    end
                end else begin
                    expected = pattern_bit(chain, cycle - length[chain]);
                    if (scan_out[chain] !== expected) begin
                        $sformat(message, "cycle %0d scan_out[%0d] is %b, %b expected", cycle, chain, scan_out[chain], expected);
                        report_error(message);
                    end
                end
                scan_in[chain] = pattern_bit(chain, cycle);
            end
            #HALF_PERIOD clk = 1'b1;
            #HALF_PERIOD clk = 1'b0;
        end

        check_order;

        $display("chains %0d %0d %0d %0d %0d %0d %0d %0d, %0d cycles, canceller %0s",
                 length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7],
                 cycles, canceller_off ? "off" : "on");
        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
