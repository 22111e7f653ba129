// ============================================================================
// fourstate_tb.sv
// Four-state netlist runs through power-down and reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

    // ========================================================================
    // Figures
    // ========================================================================

    localparam real CORE_PERIOD_NS  = 7.299;
    localparam real RING_PERIOD_NS  = 40.0;
    localparam real RING_OFFSET_NS  = 3.7;
    localparam int  SAMPLE_LATENCY  = 13;
    localparam int  SAMPLE_SPACING  = 4;
    localparam int  BUS_LATENCY     = 2;
    localparam int  POWER_UP_EDGES  = 8;
    localparam int  TABLE_CLEAR     = 400;
    localparam int  RING_TIMEOUT    = 40;
    localparam int  MAX_SAMPLES     = 8192;
    localparam int  MAX_WORDS       = 4096;
    localparam int  MAX_CONFIG      = 64;

    localparam logic [15:0] AON_STATUS  = 16'h0010;
    localparam logic [15:0] AON_R1      = 16'h0001;
    localparam logic [15:0] AON_GAIN    = 16'h0006;
    localparam logic [15:0] CANC_MU     = 16'h1001;
    localparam logic [15:0] CANC_STATUS = 16'h1010;
    localparam logic [15:0] WRITE       = 16'h8000;

    // ========================================================================
    // Design
    // ========================================================================

    logic         clk_core      = 1'b0;
    logic         clk_ring      = 1'b0;
    logic         rst_core_n    = 1'bx;
    logic         rst_ring_n    = 1'bx;
    logic         pwr_iso_en    = 1'bx;
    logic         pwr_sw_rst_n  = 1'bx;
    logic         rx_valid      = 1'bx;
    logic [23:0]  rx_data       = 'x;
    logic [8:0]   rx_tag        = 'x;
    logic         rep_valid     = 1'bx;
    logic [15:0]  rep_data      = 'x;
    logic         dem_sym_valid = 1'bx;
    logic [23:0]  dem_sym_data  = 'x;
    logic [8:0]   dem_sym_tag   = 'x;
    logic         dem_sym_last  = 1'bx;
    logic         llr_ready     = 1'bx;
    logic [127:0] bus_in_data   = 'x;
    logic         bus_in_valid  = 1'bx;
    logic [14:0]  bus_in_side   = 'x;
    logic         ring_in_valid = 1'bx;
    logic [15:0]  ring_in_data  = 'x;
    logic         scan_en       = 1'bx;
    logic         test_mode     = 1'bx;
    logic [7:0]   scan_in       = 'x;

    wire          rep_ready;
    wire          dem_smp_valid;
    wire [23:0]   dem_smp_data;
    wire [8:0]    dem_smp_tag;
    wire          dem_sym_ready;
    wire          llr_valid;
    wire [31:0]   llr_data;
    wire          llr_last;
    wire [127:0]  bus_out_data;
    wire          bus_out_valid;
    wire [14:0]   bus_out_side;
    wire          ring_out_valid;
    wire [15:0]   ring_out_data;
    wire [7:0]    scan_out;

    pcc_demap dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .pwr_iso_en     (pwr_iso_en),
        .pwr_sw_rst_n   (pwr_sw_rst_n),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_tag         (rx_tag),
        .rep_valid      (rep_valid),
        .rep_ready      (rep_ready),
        .rep_data       (rep_data),
        .dem_smp_valid  (dem_smp_valid),
        .dem_smp_data   (dem_smp_data),
        .dem_smp_tag    (dem_smp_tag),
        .dem_sym_valid  (dem_sym_valid),
        .dem_sym_ready  (dem_sym_ready),
        .dem_sym_data   (dem_sym_data),
        .dem_sym_tag    (dem_sym_tag),
        .dem_sym_last   (dem_sym_last),
        .llr_valid      (llr_valid),
        .llr_ready      (llr_ready),
        .llr_data       (llr_data),
        .llr_last       (llr_last),
        .bus_in_data    (bus_in_data),
        .bus_in_valid   (bus_in_valid),
        .bus_in_side    (bus_in_side),
        .bus_out_data   (bus_out_data),
        .bus_out_valid  (bus_out_valid),
        .bus_out_side   (bus_out_side),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    `include "crossings.vh"
    `include "canceller_state.vh"
    `include "vdd_registers.vh"
    `include "vdd_memories.vh"
    `include "clamp_outputs.vh"
    `include "synchronizers.vh"

    always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

    initial begin
        #(RING_OFFSET_NS);
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
    end

    // ========================================================================
    // Reporting
    // ========================================================================

    int    errors      = 0;
    int    core_cycle  = 0;
    string phase       = "start";

    function automatic bit unknown(input logic [159:0] value);
        return (^value) === 1'bx;
    endfunction

    localparam int KINDS  = 11;
    localparam int PHASES = 10;
    string kind_name  [0:KINDS-1]  = '{"control", "data", "bus", "ring", "register", "sample", "llr", "replica", "synchronizer", "other", "none"};
    string phase_name [0:PHASES-1] = '{"start", "reset", "power-down", "off", "power-up", "on", "unknown", "after reset", "other", "none"};
    int    kind_count [0:KINDS-1];
    int    kind_phase [0:KINDS-1][0:PHASES-1];

    // The first few of each kind in each phase are printed, all are counted
    function automatic void fail(input string kind, input string message);
        int index;
        int step;
        index = KINDS - 2;
        step  = PHASES - 2;
        for (int i = 0; i < KINDS; i++) if (kind_name[i] == kind) index = i;
        for (int i = 0; i < PHASES; i++) if (phase_name[i] == phase) step = i;
        errors++;
        kind_count[index]++;
        kind_phase[index][step]++;
        if (kind_phase[index][step] <= 3) $display("ERROR %0d [%s] %s", core_cycle, phase, message);
    endfunction

    function automatic void summary();
        for (int i = 0; i < KINDS; i++)
            if (kind_count[i] > 0) $display("errors of kind %s: %0d", kind_name[i], kind_count[i]);
    endfunction

    // ========================================================================
    // Case files
    // ========================================================================

    logic [31:0] counts      [0:7];
    logic [32:0] off_rx      [0:MAX_SAMPLES-1];
    logic [32:0] off_smp     [0:MAX_SAMPLES-1];
    logic [31:0] off_llr     [0:MAX_WORDS-1];
    logic [31:0] on_counts   [0:7];
    logic [32:0] on_rx       [0:MAX_SAMPLES-1];
    logic [32:0] on_smp      [0:MAX_SAMPLES-1];
    logic [15:0] on_rep      [0:MAX_SAMPLES-1];
    logic [31:0] off_config  [0:MAX_CONFIG-1];
    logic [31:0] config_word [0:MAX_CONFIG-1];

    string cases;
    int    off_samples = 320;
    int    on_samples  = 600;

    task automatic load_cases();
        if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
        void'($value$plusargs("off_samples=%d", off_samples));
        void'($value$plusargs("on_samples=%d", on_samples));
        for (int i = 0; i < MAX_SAMPLES; i++) begin
            off_rx[i] = 'x;
            on_rx[i]  = 'x;
            on_rep[i] = 'x;
        end
        for (int i = 0; i < MAX_CONFIG; i++) config_word[i] = 'x;
        for (int i = 0; i < MAX_CONFIG; i++) off_config[i] = 'x;
        $readmemh({cases, "/canc_off/counts.hex"}, counts);
        $readmemh({cases, "/canc_off/rx.hex"}, off_rx);
        $readmemh({cases, "/canc_off/smp.hex"}, off_smp);
        $readmemh({cases, "/canc_off/llr.hex"}, off_llr);
        $readmemh({cases, "/canc_off/config.hex"}, off_config);
        $readmemh({cases, "/workload/counts.hex"}, on_counts);
        $readmemh({cases, "/workload/rx.hex"}, on_rx);
        $readmemh({cases, "/workload/smp.hex"}, on_smp);
        $readmemh({cases, "/workload/rep.hex"}, on_rep);
        $readmemh({cases, "/workload/config.hex"}, config_word);
        if (unknown(off_rx[off_samples - 1]) || unknown(on_rx[on_samples - 1]) || unknown(counts[7])
            || unknown(config_word[0]) || unknown(off_config[0])) begin
            $display("RUN FAIL: case files under %s missing or short", cases);
            $finish;
        end
    endtask

    // ========================================================================
    // Output checks, every clk_core cycle
    // ========================================================================

    bit                     reference  = 1'b0;
    bit                     monitor_on = 1'b0;
    bit [VDD_REGISTERS-1:0] armed      = '0;
    bit [VDD_REGISTERS-1:0] was_known  = '0;
    bit [VDD_REGISTERS-1:0] known;
    bit [VDD_REGISTERS-1:0] lost;
    int                     lost_count = 0;
    int                     events_file = 0;
    int                     bus_known_cycle = 1 << 30;
    logic [143:0]           bus_history [0:BUS_LATENCY - 1];

    // Every VDD register that turns from known to unknown is logged. Some do
    // so whatever the canceller does (a pipeline stage loading a stage that
    // never held data), so the runner compares the log with a reference run
    // in which the canceller keeps its state and its outputs, and fails on
    // the difference.
    task automatic check_registers();
        known = ~(vdd_state ^ vdd_state);
        lost  = was_known & ~known;
        if (lost != '0) begin
            for (int i = 0; i < VDD_REGISTERS; i++) begin
                if (lost[i]) begin
                    lost_count++;
                    if (events_file != 0) $fdisplay(events_file, "%0d %s %s", core_cycle, phase, register_name(i));
                end
            end
        end
        was_known = known;
        armed |= known;
    endtask

    task automatic check_outputs();
        logic [143:0] bus_now;
        if (unknown({rep_ready, dem_smp_valid, dem_sym_ready, llr_valid, llr_last, scan_out}))
            fail("control", $sformatf("control output unknown: rep_ready %b dem_smp_valid %b dem_sym_ready %b llr_valid %b llr_last %b scan_out %b",
                           rep_ready, dem_smp_valid, dem_sym_ready, llr_valid, llr_last, scan_out));
        if (dem_smp_valid === 1'b1 && unknown({dem_smp_tag, dem_smp_data}))
            fail("data", $sformatf("dem_smp word unknown: %h %h", dem_smp_tag, dem_smp_data));
        if (llr_valid === 1'b1 && unknown(llr_data))
            fail("data", $sformatf("llr_data unknown: %h", llr_data));
        bus_now = {bus_out_valid, bus_out_side, bus_out_data};
        if (core_cycle > bus_known_cycle + BUS_LATENCY && bus_now !== bus_history[BUS_LATENCY - 1])
            fail("bus", $sformatf("bus_out %h, expected %h", bus_now, bus_history[BUS_LATENCY - 1]));
    endtask

    // Where an unknown crosses a clamp after the restart. This is a note,
    // because the VDD side may block the crossing.
    int clamp_notes = 0;

    task automatic note_clamps();
        bit [CLAMP_BITS-1:0] clamp_known;
        clamp_known = ~(clamp_state ^ clamp_state);
        if (phase == "on" && ~clamp_known != '0 && clamp_notes < 12) begin
            for (int i = 0; i < CLAMP_BITS && clamp_notes < 12; i++) begin
                if (!clamp_known[i]) begin
                    clamp_notes++;
                    $display("NOTE %0d [%s] clamp %s passes an unknown", core_cycle, phase, clamp_name(i));
                end
            end
        end
    endtask

    always @(negedge clk_ring) begin
        if (monitor_on) begin
            if (unknown(ring_out_valid)) fail("ring", "ring_out_valid unknown");
            if (ring_out_valid === 1'b1 && unknown(ring_out_data)) fail("ring", $sformatf("ring_out_data unknown: %h", ring_out_data));
        end
    end

    // Synchronizers after reset. Every register of a two-flop or reset
    // synchronizer has a reset, so it must be known by the third rising edge
    // of its clock after the resets rise, the first edge at which a port can
    // take a transfer, and stay known. The canceller's synchronizers are held
    // to the same edge, although its sample count starts later.
    localparam int SYNC_EDGES = 3;

    bit sync_watch       = 1'b0;
    int core_edges_after = 0;
    int ring_edges_after = 0;

    always @(posedge clk_core) if (sync_watch) core_edges_after++;
    always @(posedge clk_ring) if (sync_watch) ring_edges_after++;

    always @(negedge clk_core) begin
        if (sync_watch && core_edges_after >= SYNC_EDGES - 1)
            for (int i = 0; i < SYNC_CLK_CORE; i++)
                if (sync_clk_core[i] !== 1'b0 && sync_clk_core[i] !== 1'b1)
                    fail("synchronizer", $sformatf("%s unknown %0d clk_core edges after the resets rose",
                                                   sync_clk_core_name(i), core_edges_after));
    end

    always @(negedge clk_ring) begin
        if (sync_watch && ring_edges_after >= SYNC_EDGES - 1)
            for (int i = 0; i < SYNC_CLK_RING; i++)
                if (sync_clk_ring[i] !== 1'b0 && sync_clk_ring[i] !== 1'b1)
                    fail("synchronizer", $sformatf("%s unknown %0d clk_ring edges after the resets rose",
                                                   sync_clk_ring_name(i), ring_edges_after));
    end

    // ========================================================================
    // Traffic, driven at the falling clk_core edge
    // ========================================================================

    // Sample stream
    bit          rx_on       = 1'b0;
    int          rx_next     = 0;
    int          rx_limit    = 0;
    int          rx_gap      = 0;
    bit          use_on_case = 1'b0;
    int          smp_next    = 0;
    int          smp_edge    [0:MAX_SAMPLES-1];
    longint      rx_power    = 0;
    longint      error_power = 0;
    int          differing   = 0;

    // Replica stream
    bit          rep_on       = 1'b0;
    int          rep_next     = 0;
    bit          ready_before = 1'b0;

    // Demodulator stand-in. Symbol k is offered once the phase-1 sample of
    // symbol k + lag has left on dem_smp.
    logic [23:0] formed_data [0:MAX_SAMPLES-1];
    logic [8:0]  formed_tag  [0:MAX_SAMPLES-1];
    logic [23:0] first_half;
    int          formed      = 0;
    int          offered     = 0;
    int          symbol_lag  = 24;
    int          frame_length = 128;
    bit          symbols_on  = 1'b0;
    bit          sym_ready_before = 1'b0;
    bit          llr_compare = 1'b0;
    int          llr_words   = 0;

    function automatic int saturate12(input int value);
        if (value > 2047) return 2047;
        if (value < -2048) return -2048;
        return value;
    endfunction

    function automatic int part(input logic [11:0] value);
        return int'($signed(value));
    endfunction

    function automatic longint power_of(input logic [23:0] value);
        return longint'(part(value[23:12])) * part(value[23:12]) + longint'(part(value[11:0])) * part(value[11:0]);
    endfunction

    task automatic take_sample();
        logic [32:0] expected;
        logic [32:0] sent;
        int          i;
        int          q;
        if (smp_next >= MAX_SAMPLES) return;
        expected = use_on_case ? on_smp[smp_next] : off_smp[smp_next];
        sent     = use_on_case ? on_rx[smp_next] : off_rx[smp_next];
        if (core_cycle != smp_edge[smp_next] + SAMPLE_LATENCY)
            fail("sample", $sformatf("sample %0d left after %0d cycles, not %0d", smp_next, core_cycle - smp_edge[smp_next], SAMPLE_LATENCY));
        if ({dem_smp_tag, dem_smp_data} !== expected)
            fail("sample", $sformatf("sample %0d: dem_smp %h %h, expected %h %h", smp_next, dem_smp_tag, dem_smp_data,
                           expected[32:24], expected[23:0]));
        if (use_on_case && smp_next >= on_samples - 200) begin
            rx_power    += power_of(sent[23:0]);
            error_power += power_of(dem_smp_data);
        end
        if (dem_smp_data !== sent[23:0]) differing++;

        // Symbol of the stand-in
        if (smp_next % 2 == 0) begin
            first_half = dem_smp_data;
        end else begin
            i = saturate12(part(first_half[23:12]) + part(dem_smp_data[23:12]));
            q = saturate12(part(first_half[11:0]) + part(dem_smp_data[11:0]));
            formed_data[formed] = {12'(i), 12'(q)};
            formed_tag[formed]  = dem_smp_tag;
            formed++;
        end
        smp_next++;
    endtask

    always @(negedge clk_core) begin
        core_cycle++;
        if (monitor_on) begin
            check_registers();
            check_outputs();
            note_clamps();
        end

        // Transfers at the rising edge just passed
        if (rep_valid === 1'b1 && ready_before) rep_next++;
        if (dem_sym_valid === 1'b1 && sym_ready_before) offered++;
        ready_before     = rep_ready === 1'b1;
        sym_ready_before = dem_sym_ready === 1'b1;

        if (dem_smp_valid === 1'b1) take_sample();

        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
            if (llr_compare && llr_data !== off_llr[llr_words])
                fail("llr", $sformatf("LLR word %0d: %h, expected %h", llr_words, llr_data, off_llr[llr_words]));
            llr_words++;
        end

        // Next inputs
        if (rx_on && rx_gap == 0 && rx_next < rx_limit) begin
            rx_valid          = 1'b1;
            {rx_tag, rx_data} = use_on_case ? on_rx[rx_next] : off_rx[rx_next];
            smp_edge[rx_next] = core_cycle;
            rx_next++;
            rx_gap = SAMPLE_SPACING - 1;
        end else begin
            rx_valid = 1'b0;
            if (rx_gap > 0) rx_gap--;
        end

        rep_valid = rep_on;
        rep_data  = rep_on ? on_rep[rep_next] : 16'h0;

        if (symbols_on && offered < formed - symbol_lag) begin
            dem_sym_valid = 1'b1;
            dem_sym_data  = formed_data[offered];
            dem_sym_tag   = formed_tag[offered];
            dem_sym_last  = (offered + 1) % frame_length == 0;
        end else begin
            dem_sym_valid = 1'b0;
        end

        for (int i = BUS_LATENCY - 1; i > 0; i--) bus_history[i] = bus_history[i - 1];
        if (core_cycle >= bus_known_cycle) begin
            bus_in_data  = {$urandom(), $urandom(), $urandom(), $urandom()};
            {bus_in_valid, bus_in_side} = 16'($urandom());
        end
        bus_history[0] = {bus_in_valid, bus_in_side, bus_in_data};
    end

    // ========================================================================
    // Register ring, driven at the falling clk_ring edge
    // ========================================================================

    // One frame at a time, header and data, then the returned pair
    task automatic ring_frame(input logic [15:0] header, input logic [15:0] data, output logic [15:0] result);
        int words;
        words  = 0;
        result = 'x;
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data  = header;
        for (int waited = 0; waited < RING_TIMEOUT && words < 2; waited++) begin
            @(negedge clk_ring);
            if (ring_out_valid === 1'b1) begin
                if (words == 0 && ring_out_data !== header)
                    fail("ring", $sformatf("ring frame %h returned header %h", header, ring_out_data));
                if (words == 1) result = ring_out_data;
                words++;
            end
            ring_in_valid = waited == 0;
            ring_in_data  = waited == 0 ? data : 16'h0;
        end
        if (words < 2) fail("ring", $sformatf("ring frame %h %h did not return", header, data));
    endtask

    task automatic ring_read(input logic [15:0] header, output logic [15:0] result);
        ring_frame(header, 16'h5a3c, result);
    endtask

    task automatic ring_write(input logic [15:0] header, input logic [15:0] data);
        logic [15:0] result;
        ring_frame(header | WRITE, data, result);
        if (result !== data) fail("ring", $sformatf("write frame %h returned data %h, not %h", header, result, data));
    endtask

    task automatic expect_read(input logic [15:0] header, input logic [15:0] mask, input logic [15:0] value, input string what);
        logic [15:0] result;
        ring_read(header, result);
        if ((result & mask) !== value) fail("ring", $sformatf("%s: read %h, expected %h under mask %h", what, result, value, mask));
    endtask

    // Configuration of the canc_off case before the restart, of the
    // workload case after it
    bit restarted = 1'b0;

    function automatic logic [31:0] config_entry(input int index);
        return restarted ? config_word[index] : off_config[index];
    endfunction

    function automatic logic [15:0] configured(input logic [15:0] header);
        logic [31:0] entry;
        for (int i = 0; i < MAX_CONFIG && !unknown(config_entry(i)); i++) begin
            entry = config_entry(i);
            if ((entry[31:16] & ~WRITE) == header) return entry[15:0];
        end
        return 'x;
    endfunction

    task automatic wait_canceller_node();
        logic [15:0] result;
        result = '0;
        for (int polls = 0; polls < 20 && result[4] !== 1'b1; polls++) begin
            core_cycles(20);
            ring_read(AON_STATUS, result);
        end
        if (result[4] !== 1'b1) fail("ring", "canceller node not in the ring after reset");
    endtask

    task automatic write_config();
        logic [31:0] entry;
        for (int i = 0; i < MAX_CONFIG && !unknown(config_entry(i)); i++) begin
            entry = config_entry(i);
            ring_write(entry[31:16] & ~WRITE, entry[15:0]);
        end
    endtask

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic core_cycles(input int count);
        repeat (count) @(negedge clk_core);
    endtask

    task automatic idle_inputs();
        @(negedge clk_core);
        rx_valid      = 1'b0;
        rx_data       = '0;
        rx_tag        = '0;
        rep_valid     = 1'b0;
        rep_data      = '0;
        dem_sym_valid = 1'b0;
        dem_sym_data  = '0;
        dem_sym_tag   = '0;
        dem_sym_last  = 1'b0;
        llr_ready     = 1'b1;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        scan_in       = '0;
        bus_known_cycle = core_cycle;
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
    endtask

    // pwr_iso_en is synchronous to clk_core, so it changes after a falling edge
    task automatic reset_block(input logic isolated);
        @(negedge clk_core);
        rst_core_n   = 1'b0;
        rst_ring_n   = 1'b0;
        pwr_sw_rst_n = 1'b0;
        pwr_iso_en   = isolated;
        core_cycles(10);
        rst_core_n   = 1'b1;
        rst_ring_n   = 1'b1;
        pwr_sw_rst_n = 1'b1;
    endtask

    task automatic stream(input bit on_case, input int count);
        use_on_case = on_case;
        rx_next     = 0;
        smp_next    = 0;
        rx_limit    = count;
        rx_on       = 1'b1;
        wait (smp_next >= count);
        rx_on       = 1'b0;
    endtask

    // ========================================================================
    // Run A, power-down, canceller off, power-up and restart
    // ========================================================================

    task automatic run_power();
        logic [15:0] result;
        real         depth;

        load_cases();
        symbol_lag   = counts[4];
        frame_length = counts[5];

        phase = "reset";
        fill_vdd_memories();
        idle_inputs();
        reset_block(1'b0);
        monitor_on = 1'b1;

        // The always-on part is written at once, as in the case, and all of
        // it again once the canceller node has joined the ring.
        core_cycles(20);
        write_config();
        wait_canceller_node();
        write_config();
        core_cycles(TABLE_CLEAR);

        // Down in the specified order with the shortest steps. With the ring
        // idle, isolation rises, the domain reset falls a cycle later and the
        // rail goes off in the cycle after that.
        phase = "power-down";
        @(negedge clk_core);
        pwr_iso_en = 1'b1;
        @(negedge clk_core);
        pwr_sw_rst_n = 1'b0;
        @(negedge clk_core);
        if (!reference) begin
            force_crossings();
            lose_canceller_state();
        end

        phase = "off";
        core_cycles(2);
        if (rep_ready !== 1'b0) fail("replica", "rep_ready high while isolated");
        fork
            begin
                symbols_on  = 1'b1;
                llr_compare = 1'b1;
                stream(1'b0, off_samples);
                wait (llr_words >= frame_length);
                core_cycles(40);
            end
            begin
                // Traffic resumes once CANC_ON can have fallen
                repeat (5) @(negedge clk_ring);
                expect_read(AON_STATUS, 16'h0010, 16'h0000, "CANC_ON while off");
                expect_read(AON_R1, 16'hffff, configured(AON_R1), "R1 while off");
                ring_write(AON_GAIN, 16'h0033);
                expect_read(AON_GAIN, 16'h00ff, 16'h0033, "RES_GAIN written while off");
                ring_write(AON_GAIN, 16'h0010);
                expect_read(CANC_MU, 16'hffff, 16'h5a3c, "skipped canceller node read");
            end
        join
        if (rep_ready !== 1'b0) fail("replica", "rep_ready high while off");
        symbols_on  = 1'b0;
        llr_compare = 1'b0;
        if (llr_words < frame_length) fail("llr", $sformatf("%0d LLR words while off, expected %0d", llr_words, frame_length));
        $display("off: %0d samples bypassed, %0d symbols returned, %0d LLR words compared", smp_next, offered, llr_words);

        // Up in the reverse order. The rail comes up with unknown state
        // under the asserted domain reset.
        phase = "power-up";
        restarted = 1'b1;
        if (!reference) begin
            release_crossings();
            lose_canceller_state();
            settle_canceller_resets();
        end
        core_cycles(4);
        pwr_sw_rst_n = 1'b1;
        core_cycles(POWER_UP_EDGES);
        pwr_iso_en = 1'b0;
        core_cycles(TABLE_CLEAR);
        expect_read(AON_STATUS, 16'h0030, 16'h0010, "CANC_ON set and table clear done after power-up");
        write_config();
        expect_read(CANC_MU, 16'h00ff, configured(CANC_MU), "MU written after power-up");

        // Restart from the workload case, with the replica lead before rx
        phase = "on";
        formed  = 0;
        offered = 0;
        rep_next = 0;
        differing = 0;
        rep_on  = 1'b1;
        wait (rep_next >= on_counts[6]);
        symbols_on = 1'b1;
        stream(1'b1, on_samples);
        symbols_on = 1'b0;
        rep_on     = 1'b0;
        core_cycles(40);
        expect_read(CANC_STATUS, 16'h0001, 16'h0001, "ECHO_VALID after restart");

        depth = 10.0 * $log10((real'(error_power) + 1.0) / (real'(rx_power) + 1.0));
        $display("on: %0d samples against the workload case, %0d differ from rx, depth over the last 200 %.1f dB",
                 smp_next, differing, depth);
        if (differing == 0) fail("sample", "no sample was cancelled after power-up");
    endtask

    // ========================================================================
    // Runs B and C, resets from an all-unknown start
    // ========================================================================

    // Run C holds the canceller isolated through the reset and for
    // POWER_UP_EDGES after it, as at power-up. Its clocks then start only
    // after the synchronizers are checked, so a synchronizer register
    // without a reset stays unknown there.
    task automatic run_reset(input bit isolated);
        logic [15:0] result;
        phase = "unknown";
        core_cycles(5);
        idle_inputs();
        @(negedge clk_core);
        rst_core_n   = 1'b0;
        rst_ring_n   = 1'b0;
        pwr_sw_rst_n = 1'b0;
        pwr_iso_en   = isolated;
        core_cycles(BUS_LATENCY + 2);
        phase = "reset";
        monitor_on = 1'b1;
        core_cycles(10);
        rst_core_n   = 1'b1;
        rst_ring_n   = 1'b1;
        pwr_sw_rst_n = 1'b1;
        sync_watch   = 1'b1;
        phase = "after reset";
        if (isolated) begin
            core_cycles(POWER_UP_EDGES);
            pwr_iso_en = 1'b0;
        end
        core_cycles(TABLE_CLEAR);
        expect_read(AON_R1, 16'hffff, 16'd360, "R1 reset value");
        expect_read(AON_STATUS, 16'h0030, 16'h0010, "CANC_ON set, table clear done");
        expect_read(CANC_MU, 16'hffff, 16'h0040, "MU reset value");
        core_cycles(20);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        string run;
        string events;
        int    shown;
        if (!$value$plusargs("run=%s", run)) run = "a";
        reference = $test$plusargs("reference");
        if ($value$plusargs("events=%s", events)) events_file = $fopen(events, "w");
        if (run == "a") run_power();
        else run_reset(run == "c");
        summary();
        $display("VDD register turns from known to unknown: %0d", lost_count);
        if (events_file != 0) $fclose(events_file);
        $display("VDD registers never known: %0d of %0d", VDD_REGISTERS - $countones(armed), VDD_REGISTERS);
        shown = 0;
        for (int i = 0; i < VDD_REGISTERS && shown < 6; i++) begin
            if (!armed[i]) begin
                $display("    never known: %s", register_name(i));
                shown++;
            end
        end
        if (errors == 0) $display("RUN %s PASS (%0d clk_core cycles)", run, core_cycle);
        else $display("RUN %s FAIL: %0d errors (%0d clk_core cycles)", run, errors, core_cycle);
        $finish;
    end

    initial begin
        #(3.0e6);
        $display("RUN FAIL: time limit");
        $finish;
    end

endmodule
