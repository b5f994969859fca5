`timescale 1ps/1ps

// Waits on the design end the run with a message instead of hanging.
`define WAIT_OR_ABORT(condition, crossings, message) \
    fork \
        wait (condition); \
        begin wait_crossings(crossings); tb_abort(message); end \
    join_any \
    disable fork;

module tb_top;

    // MODEL AND SCOREBOARD
    import "DPI-C" function void tb_init(input string name, input int seed);
    import "DPI-C" function real tb_crossing_ps();
    import "DPI-C" function real tb_bit_ps();
    import "DPI-C" function void tb_set_phase(input real ps);
    import "DPI-C" function void tb_set_drift(input real ps);
    import "DPI-C" function void tb_set_orbit_zero(input longint crossing);
    import "DPI-C" function int tb_is_orbit_start(input longint crossing);
    import "DPI-C" function real tb_word_start(input longint crossing, input int lane);
    import "DPI-C" function int tb_word(input longint crossing, input int lane);
    import "DPI-C" function void tb_set_mode(input int mode);
    import "DPI-C" function void tb_add_track(input longint start, input int key, input int template_index,
                                              input int late_mask, input string label);
    import "DPI-C" function void tb_add_pair_track(input longint start, input int key, input int template_index,
                                                   input string label);
    import "DPI-C" function void tb_add_hit(input longint start, input int layer, input int half_strip);
    import "DPI-C" function void tb_add_fault(input int lane, input longint first, input longint last, input int kind);
    import "DPI-C" function void tb_forbid_keys(input int low, input int high, input longint first, input longint last);
    import "DPI-C" function void tb_mark_lost_next(input int mask);
    import "DPI-C" function longint tb_last_lanes_valid();
    import "DPI-C" function void tb_lanes_valid(input real time_ps, input bit [383:0] words, input int used);
    import "DPI-C" function void tb_lanes_skipped(input bit [383:0] words, input int used);
    import "DPI-C" function void tb_bus_write(input int address, input int data);
    import "DPI-C" function void tb_primitive(input real first_half_ps, input int first, input int second);
    import "DPI-C" function void tb_start_calibration(input longint start, input int key);
    import "DPI-C" function real tb_calibration_latency();
    import "DPI-C" function real tb_calibration_output_delay();
    import "DPI-C" function void tb_set_output_delay(input real ps);
    import "DPI-C" function void tb_remap();
    import "DPI-C" function int tb_mapped();
    import "DPI-C" function void tb_model_on(input int on);
    import "DPI-C" function void tb_check_tracks_seen();
    import "DPI-C" function real tb_latency_early();
    import "DPI-C" function real tb_latency_late();
    import "DPI-C" function int tb_retrain_count();
    import "DPI-C" function longint tb_worst_retrain(input int cause);
    import "DPI-C" function void tb_core_reset(input real time_ps);
    import "DPI-C" function int tb_lane_uncertain(input int lane);
    import "DPI-C" function longint tb_compared();
    import "DPI-C" function int tb_check(input int ok, input string message);
    import "DPI-C" function void tb_note(input string message);
    import "DPI-C" function void tb_abort(input string message);
    import "DPI-C" function int tb_finish();

    localparam int QUIET   = 0;
    localparam int TRAFFIC = 1;
    localparam int MARKERS = 2;

    localparam int BAD_WORD  = 1;
    localparam int SILENT    = 2;

    localparam int LINK_LOSS  = 0;
    localparam int SIDE_RESET = 1;

    localparam int EARLIEST = 5;    // lane with no skew
    localparam int LATEST   = 26;   // lane at the skew limit

    // PINS
    reg         ttc_clk = 1'b0;
    reg         ttc_l1a = 1'b0;
    reg         ttc_bc0 = 1'b0;
    reg         ttc_resync = 1'b0;
    reg  [31:0] lane = 32'd0;
    reg         gem_clk = 1'b0;
    reg  [55:0] gem_data = 56'd0;
    reg         phy_clk125 = 1'b0;
    reg         rgmii_rxc = 1'b0;
    reg         rgmii_rx_ctl = 1'b0;
    reg  [3:0]  rgmii_rxd = 4'd0;
    reg         board_reset_n = 1'b0;
    wire [15:0] prim0_data;
    wire [15:0] prim1_data;
    wire        prim_clk;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        phy_mdc;
    wire        phy_mdio;
    wire        phy_reset_n;
    wire [7:0]  led;
    wire [7:0]  test_point;
    wire        flash_cs_n;
    wire        flash_mosi;
    wire        flash_wp_n;
    wire        flash_hold_n;

    tmb_top dut (
        .ttc_clk_p     (ttc_clk),
        .ttc_l1a_p     (ttc_l1a),
        .ttc_bc0_p     (ttc_bc0),
        .ttc_resync_p  (ttc_resync),
        .lane_p        (lane),
        .gem_clk       (gem_clk),
        .gem_data      (gem_data),
        .prim0_data    (prim0_data),
        .prim1_data    (prim1_data),
        .prim_clk      (prim_clk),
        .phy_clk125    (phy_clk125),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_txc     (rgmii_txc),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_txd     (rgmii_txd),
        .phy_mdc       (phy_mdc),
        .phy_mdio      (phy_mdio),
        .phy_reset_n   (phy_reset_n),
        .led           (led),
        .test_point    (test_point),
        .board_reset_n (board_reset_n),
        .flash_cs_n    (flash_cs_n),
        .flash_mosi    (flash_mosi),
        .flash_miso    (1'b0),
        .flash_wp_n    (flash_wp_n),
        .flash_hold_n  (flash_hold_n)
    );

    pullup (phy_mdio);

    string name;
    int    seed = 1;
    int    long_run = 0;
    real   crossing;
    real   bit_time;
    bit    machine_clock_on = 1'b1;
    bit    started = 1'b0;

    function automatic longint now_crossing();
        return longint'($realtime / crossing - 0.5);
    endfunction

    task automatic wait_crossings(input int count);
        #(count * crossing);
    endtask

    // MACHINE CLOCK AND TTC
    // Edges are placed at absolute times so that rounding never accumulates.
    // A stopped clock keeps its schedule and comes back in phase.
    initial begin : machine_clock
        longint edge_index;
        real at;
        wait (started);
        edge_index = 0;
        forever begin
            at = edge_index * crossing / 2.0;
            if (at > $realtime)
                #(at - $realtime);
            ttc_clk = machine_clock_on && edge_index % 2 == 0;
            edge_index++;
        end
    end

    // BC0 is a level for one crossing, changing 2 ns after the clock edge.
    initial begin : ttc_levels
        longint n;
        real at;
        wait (started);
        n = 0;
        forever begin
            at = n * crossing + 2000.0;
            if (at > $realtime)
                #(at - $realtime);
            ttc_bc0 = tb_is_orbit_start(n) != 0;
            n++;
        end
    end

    // The PHY clocks come from ethernet.svh and gem_clk from gem.svh.

    // LANES
    // Each lane sends word n from its own start time, bit 11 first.
    for (genvar l = 0; l < 32; l++) begin : lane_driver
        initial begin : serialize
            longint n;
            int     value;
            real    start;
            real    at;
            wait (started);
            n = 0;
            forever begin
                start = tb_word_start(n, l);
                value = tb_word(n, l);
                for (int b = 11; b >= 0; b--) begin
                    at = start + (11 - b) * bit_time;
                    if (at > $realtime)
                        #(at - $realtime);
                    lane[l] = value[12] ? 1'b0 : value[b];
                end
                n++;
            end
        end
    end

    // OUTPUT PINS
    // The pins are judged on their settled values 1 ps after each event,
    // because the ODDRX1F model passes its old value for zero time at every
    // clock edge. Each half is taken on its prim_clk edge, and the pin timing
    // is checked against the specification's 4.17 ns setup and 8.33 ns hold.
    real  half_cycle;
    real  last_clock_edge = -1.0e9;
    real  last_data_change = -1.0e9;
    real  rise_time;
    reg        settled_clock = 1'b0;
    reg [15:0] settled0 = 16'd0;
    reg [15:0] settled1 = 16'd0;
    reg [15:0] first_half0;
    reg [15:0] first_half1;
    longint setup_errors = 0;
    longint hold_errors = 0;

    // WHOLE HALVES
    // Every half of an output crossing must last its three half-cycles
    // whatever the crossing cadence does. prim_clk stays high and low for at
    // least three half-cycles, and data changes only one half-cycle before a
    // prim_clk edge, never twice between two edges. A reset clears the pins
    // at once, so the count starts again after it.
    longint short_errors = 0;
    bit     pins_tracked = 1'b0;
    bit     change_pending = 1'b0;
    real    pending_change;

    task automatic short_half(input string message);
        short_errors++;
        if (short_errors <= 3)
            void'(tb_check(0, message));
    endtask

    always @(posedge dut.rst120) begin
        pins_tracked = 1'b0;
        change_pending = 1'b0;
    end

    always @(prim_clk or prim0_data or prim1_data) begin
        real at;
        #1;
        at = $realtime - 1.0;
        if (prim0_data != settled0 || prim1_data != settled1) begin
            if (at - last_clock_edge < 2.0 * half_cycle - 150.0 && !dut.rst120) begin
                hold_errors++;
                if (hold_errors <= 3)
                    void'(tb_check(0, $sformatf("output data changed %.0f ps after a prim_clk edge", at - last_clock_edge)));
            end
            if (change_pending && !dut.rst120)
                short_half($sformatf("output data changed at %.0f ps and again at %.0f ps without a prim_clk edge",
                                     pending_change, at));
            change_pending = !dut.rst120;
            pending_change = at;
            last_data_change = at;
            settled0 = prim0_data;
            settled1 = prim1_data;
        end
        if (prim_clk != settled_clock) begin
            settled_clock = prim_clk;
            if (at - last_data_change < half_cycle - 150.0 && !dut.rst120) begin
                setup_errors++;
                if (setup_errors <= 3)
                    void'(tb_check(0, $sformatf("prim_clk edge %.0f ps after an output data change", at - last_data_change)));
            end
            if (!dut.rst120) begin
                if (pins_tracked && at - last_clock_edge < 3.0 * half_cycle - 150.0)
                    short_half($sformatf("prim_clk %0s for %.0f ps up to %.0f ps", prim_clk ? "low" : "high",
                                         at - last_clock_edge, at));
                if (change_pending && (at - pending_change > half_cycle + 150.0 ||
                                       at - pending_change < half_cycle - 150.0))
                    short_half($sformatf("prim_clk edge %.0f ps after an output data change at %.0f ps",
                                         at - pending_change, pending_change));
                pins_tracked = 1'b1;
            end
            change_pending = 1'b0;
            last_clock_edge = at;
            if (prim_clk) begin
                rise_time = at;
                first_half0 = prim0_data;
                first_half1 = prim1_data;
            end else if (!dut.rst120) begin
                tb_primitive(rise_time - half_cycle, {first_half0, prim0_data}, {first_half1, prim1_data});
            end
        end
    end

    // CORE MONITOR
    // Sampled mid-cycle. Writes are taken where the unit answers them, which
    // is a cycle before the master sees the answer. The register file
    // changes a setting in the cycle of its bus_ready. Weights and threshold
    // are copied in the lanes_valid cycle, so a write answered there applies
    // to that crossing and is reported first. The lane mask is applied the
    // cycle before lanes_valid, so a write answered in a lanes_valid cycle
    // applies to the next crossing and is reported after it.
    real    cycle_start;
    longint output_pin_errors = 0;
    longint reset_answers = 0;
    longint used_before_bc0 = 0;
    real    setting_written = -1.0;
    int     setting_address;
    bit     bc0_since_reset = 1'b0;

    always @(posedge dut.rst120) begin
        bc0_since_reset = 1'b0;
        tb_remap();
        tb_core_reset($realtime);
    end

    // The other side keeps running through a side reset.
    bit watch_right_side = 1'b0;
    int right_side_resets = 0;

    always @(posedge dut.sclk_right_rst)
        if (watch_right_side)
            right_side_resets++;

    always @(posedge ttc_bc0)
        if (!dut.rst120)
            bc0_since_reset = 1'b1;

    always @(posedge dut.clk120)
        cycle_start = $realtime;

    wire        register_write = dut.bus.regs_valid && dut.bus.regs_ready && dut.bus.bus_write && !dut.bus.regs_error;
    wire        table_write    = dut.bus.table_valid && dut.bus.table_ready && dut.bus.bus_write && !dut.bus.table_error;
    wire [17:0] unit_addr      = dut.bus.bus_addr;
    wire [31:0] unit_wdata     = dut.bus.bus_wdata;
    wire        crossing_write = register_write && (unit_addr == 18'h010 || unit_addr == 18'h011);

    always @(negedge dut.clk120) begin
        if (crossing_write)
            tb_bus_write(32'(unit_addr), unit_wdata);
        if (dut.lanes_valid && !dut.rst120)
            tb_lanes_valid(cycle_start, dut.lane_words, dut.lane_used);
        if (dut.lanes_skipped && !dut.rst120)
            tb_lanes_skipped(dut.lane_words, dut.lane_used);
        if (dut.lanes_valid && dut.lane_used != 32'd0 && !bc0_since_reset)
            used_before_bc0++;
        if (dut.lanes_valid && setting_written >= 0.0) begin
            tb_note($sformatf("write to %03x answered %0d cycles before the next lanes_valid", setting_address,
                              int'(($realtime - setting_written) / (crossing / 3.0))));
            setting_written = -1.0;
        end
        if ((register_write && !crossing_write) || table_write) begin
            tb_bus_write(32'(unit_addr), unit_wdata);
            if (unit_addr == 18'h013) begin
                setting_written = $realtime;
                setting_address = 32'(unit_addr);
            end
        end
        if (dut.rst120 && (prim0_data != 16'd0 || prim1_data != 16'd0 || prim_clk))
            output_pin_errors++;
        if (dut.rst120 && dut.bus_ready && !dut.bus_error)
            reset_answers++;
    end

    // UNIT SIDE OF THE BUS
    // A unit must never see bus_valid in the cycle after its bus_ready, and
    // bus_ready must only answer a request.
    wire [6:0] unit_valid = {dut.bus.table_valid, dut.bus.settings_valid, dut.bus.monitor_valid,
                             dut.bus.event_valid, dut.bus.gem_valid, dut.bus.lane_valid, dut.bus.regs_valid};
    wire [6:0] unit_ready = {dut.bus.table_ready, dut.bus.settings_ready, dut.bus.monitor_ready,
                             dut.bus.event_ready, dut.bus.gem_ready, dut.bus.lane_ready, dut.bus.regs_ready};
    reg  [6:0] unit_ready_last = 7'd0;
    longint    unit_protocol_errors = 0;

    always @(negedge dut.clk120) begin
        for (int u = 0; u < 7; u++)
            if ((unit_ready_last[u] && unit_valid[u]) || (unit_ready[u] && !unit_valid[u])) begin
                unit_protocol_errors++;
                if (unit_protocol_errors <= 3)
                    void'(tb_check(0, $sformatf("bus port %0d: bus_valid %0d, bus_ready %0d, bus_ready in the cycle before %0d",
                                                u, unit_valid[u], unit_ready[u], unit_ready_last[u])));
            end
        unit_ready_last = unit_ready;
    end

    // SLOT READ WRITES
    // The read phases and the lane crossing offset are taken at the end of
    // phase 2, so a write of 0x012 applies to the reads of the first
    // crossing that starts after the register file's bus_ready. That
    // crossing must be presented one cycle after its later read phase and
    // no earlier, with lanes_valid, or with lanes_skipped when it comes
    // less than three cycles after the crossing before.
    int  read_watch = -1;          // cycles since the phase 0 that starts the crossing, -1 idle
    bit  read_armed = 1'b0;
    int  read_last_phase;
    int  read_checks = 0;

    function automatic int limited_phase(input int value);
        return value == 3 ? 2 : value;
    endfunction

    always @(negedge dut.clk120) begin
        if (dut.rst120) begin
            read_armed = 1'b0;
            read_watch = -1;
        end else begin
            if (read_watch >= 0) begin
                read_watch++;
                if (read_watch <= read_last_phase + 1) begin
                    if ((dut.lanes_valid || dut.lanes_skipped) != (read_watch == read_last_phase + 1)) begin
                        void'(tb_check(0, $sformatf("0x012 write: lanes_valid %0d, lanes_skipped %0d in cycle %0d of the first crossing after it, read phase %0d",
                                                    dut.lanes_valid, dut.lanes_skipped, read_watch, read_last_phase)));
                        read_watch = -1;
                    end else if (read_watch == read_last_phase + 1) begin
                        read_checks++;
                        read_watch = -1;
                    end
                end
            end
            if (read_armed && dut.phase == 2'd0) begin
                read_armed = 1'b0;
                read_watch = 0;
            end
            if (register_write && unit_addr == 18'h012) begin
                read_armed = 1'b1;
                read_watch = -1;
                read_last_phase = limited_phase(unit_wdata & 3);
                if (limited_phase((unit_wdata >> 2) & 3) > read_last_phase)
                    read_last_phase = limited_phase((unit_wdata >> 2) & 3);
            end
        end
    end

    // CADENCE
    // prim_valid intervals other than three cycles, counted while the core
    // runs, show where the crossing cadence moved.
    int cadence_moves = 0;
    int prim_spacing = -1;

    always @(negedge dut.clk120) begin
        if (dut.rst120)
            prim_spacing = -1;
        else begin
            if (prim_spacing >= 0)
                prim_spacing++;
            if (dut.prim_valid) begin
                if (prim_spacing >= 0 && prim_spacing != 3)
                    cadence_moves++;
                prim_spacing = 0;
            end
        end
    end

    // HOST BUS
    // Ethernet is not built, so the host requests are forced onto the
    // internal bus. Requests change just after a rising edge and answers
    // are taken mid-cycle.
    task automatic bus_request(input bit write, input int address, input int data);
        force dut.bus_valid = 1'b1;
        force dut.bus_write = write;
        force dut.bus_addr = address[17:0];
        force dut.bus_wdata = data;
    endtask

    task automatic bus_answer(output int rdata, output bit error, input int limit);
        int waited;
        waited = 0;
        do begin
            @(negedge dut.clk120);
            waited++;
        end while (!dut.bus_ready && waited < limit);
        rdata = dut.bus_rdata;
        error = dut.bus_error;
        if (!dut.bus_ready) begin
            error = 1'b1;
            void'(tb_check(0, $sformatf("bus access to %05x got no bus_ready in %0d cycles", dut.bus_addr, limit)));
        end
        @(posedge dut.clk120);
        #100;
        force dut.bus_valid = 1'b0;
    endtask

    task automatic bus_access(input bit write, input int address, input int data, output int rdata,
                              output bit error);
        @(posedge dut.clk120);
        #100;
        bus_request(write, address, data);
        bus_answer(rdata, error, 400);
    endtask

    task automatic write_register(input int address, input int data);
        int  rdata;
        bit  error;
        bus_access(1'b1, address, data, rdata, error);
        void'(tb_check(!error, $sformatf("write of %08x to %05x answered with bus_error", data, address)));
    endtask

    task automatic read_register(input int address, output int data);
        bit error;
        bus_access(1'b0, address, 0, data, error);
        void'(tb_check(!error, $sformatf("read of %05x answered with bus_error", address)));
    endtask

    // LANE REGISTERS
    // The lane window is used at the addresses of the register map. A word
    // that answers there with bus_error is a failure, and the access is then
    // repeated 0x20 words higher, where the lane unit decodes it today, so
    // that the rest of the case still runs.
    bit lane_map_failed[int];

    task automatic lane_access(input bit write, input int address, input int data, output int rdata,
                               output bit error);
        bus_access(write, address, data, rdata, error);
        if (error) begin
            if (!lane_map_failed.exists(address)) begin
                lane_map_failed[address] = 1'b1;
                void'(tb_check(0, $sformatf("lane register %03x answers with bus_error", address)));
            end
            bus_access(write, address + 32'h20, data, rdata, error);
        end
    endtask

    task automatic lane_read(input int address, output int data);
        bit error;
        lane_access(1'b0, address, 0, data, error);
        void'(tb_check(!error, $sformatf("lane register %03x unreadable", address)));
    endtask

    task automatic lane_write(input int address, input int data, output bit error);
        int rdata;
        lane_access(1'b1, address, data, rdata, error);
    endtask

    // BRING-UP
    int read_setting;     // register 0x012 as chosen by the host procedure

    task automatic power_on_reset();
        board_reset_n = 1'b0;
        wait_crossings(40);
        board_reset_n = 1'b1;
    endtask

    // After power-on the host starts a full training of every lane once the
    // PLLs are locked, repeating the command while the sides are still finding
    // their phase. After other resets the lanes must retrain by themselves
    // within the specification's 1,000 crossings; if they do not, that is a
    // failure, and the host starts them so that the rest of the case runs.
    task automatic start_training(input int lanes, inout int waited, input int limit);
        bit error;
        error = 1'b1;
        while (error && waited < limit) begin
            wait_crossings(10);
            waited += 10;
            lane_write(32'h102, lanes, error);
        end
    endtask

    task automatic wait_for_lanes(input int limit, input string label, input bit start);
        int locked;
        int waited;
        wait_crossings(20);
        waited = 20;
        while (!(led[0] && led[1]) && waited < limit) begin
            wait_crossings(10);
            waited += 10;
        end
        if (start)
            start_training(-1, waited, limit);
        locked = 0;
        while (waited < limit) begin
            read_register(32'h014, locked);
            if (locked == -1)
                break;
            if (!start && waited >= 1000) begin
                void'(tb_check(0, $sformatf("%s: lanes locked %08x after 1,000 crossings without a training start",
                                            label, locked)));
                start_training(~locked, waited, limit);
                start = 1'b1;
            end
            wait_crossings(10);
            waited += 10;
        end
        if (locked != -1) begin
            int    lost;
            int    training;
            int    status;
            string text;
            lane_read(32'h100, lost);
            lane_read(32'h101, training);
            text = "";
            for (int l = 0; l < 32; l++)
                if (!locked[l]) begin
                    lane_read(32'h160 + l, status);
                    text = {text, $sformatf(" %0d:%08x", l, status)};
                end
            tb_abort($sformatf("%s: lanes locked %08x after %0d crossings, leds %02x, lost %08x, training %08x, status of the others%s",
                               label, locked, limit, led, lost, training, text));
        end
        tb_note($sformatf("%s: all 32 lanes locked within %0d crossings", label, waited));
    endtask

    // BC0 must stay on the same crossing modulo 4, as a real orbit of 3,564
    // crossings would place it, so the next one is put 8 to 11 crossings ahead.
    longint bc0_anchor = 0;

    task automatic send_bc0();
        longint next;
        next = now_crossing() + 8;
        next += ((bc0_anchor - next) % 4 + 4) % 4;
        tb_set_orbit_zero(next);
        wait_crossings(int'(next - now_crossing()) + 3);
    endtask

    // Each side reads one phase after its latest lane write. When the reads
    // of the two sides fall in different crossings, both go to the later one.
    function automatic int latest_phase(input int phases);
        bit [2:0] seen;
        seen = 3'd0;
        for (int l = 0; l < 16; l++)
            seen[(phases >> (2 * l)) & 3] = 1'b1;
        if (seen[2] && seen[0])
            return 3;
        if (seen[2])
            return 2;
        if (seen[1])
            return 1;
        return 0;
    endfunction

    task automatic set_read_phases(output int left, output int right);
        int phases_left;
        int phases_right;
        int left_cycle;
        int right_cycle;
        lane_read(32'h103, phases_left);
        lane_read(32'h104, phases_right);
        left_cycle = latest_phase(phases_left) + 1;
        right_cycle = latest_phase(phases_right) + 1;
        if (left_cycle >= 3 || right_cycle >= 3) begin
            if (left_cycle < 3)
                left_cycle = 3;
            if (right_cycle < 3)
                right_cycle = 3;
        end
        left = left_cycle % 3;
        right = right_cycle % 3;
        tb_note($sformatf("lane write phases %08x %08x, read phases %0d and %0d", phases_left, phases_right, left,
                          right));
    endtask

    // A write to 0x012 is taken at phase 2, so the lanes_valid that follows
    // the write can still come from the old read phase and offset. The old
    // mapping is dropped at once and a new one is found from two crossings
    // later.
    task automatic map_lanes_valid(input bit required);
        int waited;
        tb_remap();
        wait_crossings(2);
        tb_remap();
        tb_set_mode(MARKERS);
        waited = 0;
        while (!tb_mapped() && waited < 60) begin
            wait_crossings(1);
            waited++;
        end
        tb_set_mode(QUIET);
        if (!tb_mapped() && required)
            tb_abort("lanes_valid could not be matched to a sent crossing");
        wait_crossings(20);
    endtask

    // One isolated straight track on the earliest lane; returns its latency.
    task automatic calibration_track(output real latency, output real delay);
        longint start;
        start = now_crossing() + 4;
        tb_start_calibration(start, 4 * EARLIEST + 1);
        wait_crossings(30);
        latency = tb_calibration_latency();
        delay = tb_calibration_output_delay();
    endtask

    // The host tries each lane crossing offset and keeps the one with the
    // shortest latency, which reads every word in the crossing it arrives.
    task automatic calibrate();
        int  left;
        int  right;
        int  best;
        real best_latency;
        real best_delay;
        real latency;
        real delay;
        set_read_phases(left, right);
        best = -1;
        best_latency = 1.0e12;
        best_delay = -1.0;
        for (int offset = 0; offset < 4; offset++) begin
            write_register(32'h012, left | (right << 2) | (offset << 4));
            map_lanes_valid(1'b0);
            if (!tb_mapped()) begin
                tb_note($sformatf("lane crossing offset %0d: no lane word used", offset));
                continue;
            end
            calibration_track(latency, delay);
            tb_note($sformatf("lane crossing offset %0d: calibration latency %.1f ns", offset, latency / 1000.0));
            if (latency > 0 && latency < best_latency) begin
                best = offset;
                best_latency = latency;
                best_delay = delay;
            end
        end
        if (best < 0)
            tb_abort("no lane crossing offset gave a primitive");
        read_setting = left | (right << 2) | (best << 4);
        write_register(32'h012, read_setting);
        tb_set_output_delay(best_delay);
        tb_note($sformatf("offset %0d chosen, first half at the pins %.2f ns (%.2f cycles) after lanes_valid", best,
                          best_delay / 1000.0, best_delay / (crossing / 3.0)));
        map_lanes_valid(1'b1);
    endtask

    task automatic bring_up(input string label);
        power_on_reset();
        wait_for_lanes(3000, label, 1'b1);
        send_bc0();
        calibrate();
    endtask

    task automatic start_model();
        tb_set_mode(QUIET);
        wait_crossings(12);
        tb_model_on(1);
        wait_crossings(4);
    endtask

    task automatic stop_model();
        tb_set_mode(QUIET);
        wait_crossings(30);
        tb_model_on(0);
    endtask

    // DIRECTED TRACKS
    task automatic edge_tracks(output longint last);
        int keys[12] = '{0, 1, 41, 42, 43, 44, 84, 85, 86, 87, 126, 127};
        longint start;
        start = now_crossing() + 4;
        foreach (keys[i]) begin
            tb_add_track(start, keys[i], 0, 0, $sformatf("straight track at %0d", keys[i]));
            tb_add_track(start + 12, keys[i], 3 + (i % 2), 0, $sformatf("bent track at %0d", keys[i]));
            start += 24;
        end
        last = start;
    endtask

    task automatic neighbour_tracks(output longint last);
        longint start;
        start = now_crossing() + 4;
        // equal ranks at 39 40 41 from one track on the slice edge
        tb_add_track(start, 40, 0, 0, "track on keys 39 to 41");
        tb_add_track(start + 12, 85, 0, 0, "track on keys 84 to 86");
        // two tracks three keys apart, and two on one lane
        tb_add_pair_track(start + 24, 60, 0, "first of a close pair");
        tb_add_pair_track(start + 24, 63, 0, "second of a close pair");
        tb_add_pair_track(start + 36, 100, 1, "first of a converging pair");
        tb_add_pair_track(start + 36, 106, 2, "second of a converging pair");
        last = start + 48;
    endtask

    // Layers 1 and 4 one crossing late, and layers 0, 1 and 5 late.
    task automatic split_tracks(output longint last);
        longint start;
        start = now_crossing() + 4;
        tb_add_track(start, 30, 0, 8'b0001_0010, "track with layers 1 and 4 late");
        tb_add_track(start + 12, 70, 3, 8'b0010_0011, "track with layers 0, 1 and 5 late");
        tb_add_track(start + 24, 110, 0, 8'b0011_1000, "track with three late layers");
        last = start + 36;
    endtask

    task automatic latency_tracks(output longint last);
        longint start;
        start = now_crossing() + 4;
        tb_add_track(start, 4 * EARLIEST + 2, 0, 0, "track on the earliest lane");
        tb_add_track(start + 12, 4 * LATEST + 1, 0, 0, "track on the latest lane");
        last = start + 24;
    endtask

    task automatic wait_until(input longint crossing);
        while (now_crossing() < crossing + 24)
            wait_crossings(1);
    endtask

    // Background host traffic: register reads and table rewrites of the
    // default contents, which must never disturb the trigger.
    task automatic host_traffic(input int count);
        int data;
        for (int i = 0; i < count; i++) begin
            read_register(32'h000, data);
            void'(tb_check(data == 32'h544D4201, $sformatf("ID register %08x", data)));
            read_register(32'h20000 + (i % 16) * 2048 + i * 37 % 2048, data);
            write_register(32'h20000 + (i % 16) * 2048 + i * 37 % 2048, data);
            wait_crossings(3);
        end
    endtask

    // CASES
    longint last;

    // Equal within 10 ps, the rounding of the clock models; a cycle is 8,317 ps.
    function automatic bit same_latency(input real a, input real b);
        return a > 0.0 && b > 0.0 && (a - b < 10.0) && (b - a < 10.0);
    endfunction
    real    latency_early;
    real    latency_late;

    task automatic case_traffic();
        int count;
        count = long_run ? 4000 : 300;
        bring_up("power-on");
        start_model();
        latency_tracks(last);
        wait_until(last);
        edge_tracks(last);
        wait_until(last);

        // The bent edge tracks keep four layers in the chamber, so they fire
        // only at a threshold of 4 or lower.
        write_register(32'h011, 32'h34);
        wait_crossings(4);
        edge_tracks(last);
        wait_until(last);
        write_register(32'h011, 32'h35);
        wait_crossings(4);
        neighbour_tracks(last);
        wait_until(last);
        split_tracks(last);
        wait_until(last);

        tb_set_mode(TRAFFIC);
        fork
            wait_crossings(count);
            host_traffic(count / 8);
        join
        for (int i = 0; i < 6; i++) begin
            longint at;
            at = now_crossing() + 5 + 3 * i;
            tb_add_fault((7 * i + 3) % 32, at, at, BAD_WORD);
        end
        wait_crossings(count / 2);
        stop_model();
        tb_check_tracks_seen();
    endtask

    // A whole crossing of lane phase is covered by separate runs, each with
    // the latency measured after power-on, after a second power-on and after
    // a loss of the machine clock.
    task automatic case_phase(input int step, input int steps);
        real first_early;
        real first_late;
        int  early_status;
        int  late_status;
        tb_set_phase(step * crossing / steps);
        bring_up("power-on");
        lane_read(32'h160 + EARLIEST, early_status);
        lane_read(32'h160 + LATEST, late_status);
        tb_note($sformatf("recorded taps: lane %0d %0d, lane %0d %0d", EARLIEST, early_status & 'h7F, LATEST,
                          late_status & 'h7F));
        start_model();
        latency_tracks(last);
        wait_until(last);
        first_early = tb_latency_early();
        first_late = tb_latency_late();
        tb_set_mode(TRAFFIC);
        wait_crossings(long_run ? 1000 : 100);
        stop_model();

        bring_up("second power-on");
        start_model();
        latency_tracks(last);
        wait_until(last);
        void'(tb_check(same_latency(tb_latency_early(), first_early) && same_latency(tb_latency_late(), first_late),
                       $sformatf("latency after a second power-on %.3f/%.3f ns, before %.3f/%.3f ns",
                                 tb_latency_early() / 1000.0, tb_latency_late() / 1000.0, first_early / 1000.0,
                                 first_late / 1000.0)));
        stop_model();

        machine_clock_loss();
        start_model();
        latency_tracks(last);
        wait_until(last);
        void'(tb_check(same_latency(tb_latency_early(), first_early) && same_latency(tb_latency_late(), first_late),
                       $sformatf("latency after a loss of the machine clock %.3f/%.3f ns, before %.3f/%.3f ns",
                                 tb_latency_early() / 1000.0, tb_latency_late() / 1000.0, first_early / 1000.0,
                                 first_late / 1000.0)));
        stop_model();
        tb_check_tracks_seen();
    endtask

    // The register file keeps the host settings, so only the mapping of the
    // lanes_valid cycles is redone after the clock returns.
    task automatic machine_clock_loss();
        int data;
        machine_clock_on = 1'b0;
        wait_crossings(20);
        void'(tb_check(dut.rst120 === 1'b1, "rst120 not asserted after the machine clock stopped"));
        machine_clock_on = 1'b1;
        `WAIT_OR_ABORT(!dut.rst120, 500, "rst120 not released after the machine clock returned")
        wait_for_lanes(3000, "after the machine clock returned", 1'b0);
        read_register(32'h012, data);
        void'(tb_check(data == read_setting, $sformatf("slot read register %08x after the clock loss, set %08x", data,
                                                       read_setting)));
        send_bc0();
        map_lanes_valid(1'b1);
    endtask

    // CADENCE MOVES
    // Each event is followed by the latency tracks, which must keep the
    // latency of the first bring-up. The output pins are checked for whole
    // halves throughout.
    task automatic send_resync();
        longint n;
        real at;
        n = now_crossing() + 2;
        at = n * crossing + 2000.0;
        #(at - $realtime);
        ttc_resync = 1'b1;
        #(crossing);
        ttc_resync = 1'b0;
        wait_crossings(3);
    endtask

    task automatic same_latency_after(input string label, input real early, input real late, input int moves_before);
        start_model();
        latency_tracks(last);
        wait_until(last);
        void'(tb_check(same_latency(tb_latency_early(), early) && same_latency(tb_latency_late(), late),
                       $sformatf("latency after %s %.3f/%.3f ns, before %.3f/%.3f ns", label,
                                 tb_latency_early() / 1000.0, tb_latency_late() / 1000.0, early / 1000.0,
                                 late / 1000.0)));
        tb_note($sformatf("%s: %0d prim_valid intervals other than three cycles", label, cadence_moves - moves_before));
        stop_model();
    endtask

    task automatic case_cadence();
        real early;
        real late;
        int  moves;
        int  last_read;
        int  other;
        bit  error;
        bring_up("power-on");
        start_model();
        latency_tracks(last);
        wait_until(last);
        early = tb_latency_early();
        late = tb_latency_late();
        stop_model();

        // BC0 WITH A NEW CROSSING NUMBER
        // The offset keeps bx modulo 4, so the lanes stay in their slots and
        // the model runs on through it.
        moves = cadence_moves;
        start_model();
        tb_set_mode(TRAFFIC);
        write_register(32'h015, 4);
        send_bc0();
        wait_crossings(30);
        stop_model();
        same_latency_after("a BC0 that shifts bx", early, late, moves);

        // RESYNC
        moves = cadence_moves;
        start_model();
        tb_set_mode(TRAFFIC);
        send_resync();
        wait_crossings(30);
        stop_model();
        same_latency_after("a resync", early, late, moves);

        // SLOT READ PHASE AWAY AND BACK
        // Both sides read one phase after the later of the chosen phases,
        // which moves lanes_valid and prim_valid, and then return.
        moves = cadence_moves;
        last_read = limited_phase(read_setting & 3);
        if (limited_phase((read_setting >> 2) & 3) > last_read)
            last_read = limited_phase((read_setting >> 2) & 3);
        other = (last_read + 1) % 3;
        write_register(32'h012, (read_setting & ~15) | other | (other << 2));
        tb_remap();
        wait_crossings(40);
        write_register(32'h012, read_setting);
        map_lanes_valid(1'b1);
        void'(tb_check(cadence_moves > moves, "the writes of 0x012 did not move prim_valid"));
        same_latency_after("two writes of 0x012", early, late, moves);

        // SIDE RESET
        moves = cadence_moves;
        lane_write(32'h106, 2, error);
        void'(tb_check(!error, "side reset write answered with bus_error"));
        wait_for_lanes(3000, "after the right side reset", 1'b0);
        same_latency_after("a right side reset", early, late, moves);

        // MACHINE CLOCK
        moves = cadence_moves;
        machine_clock_loss();
        same_latency_after("a machine-clock loss", early, late, moves);

        void'(tb_check(read_checks >= 3, $sformatf("%0d writes of 0x012 checked against lanes_valid", read_checks)));
        tb_check_tracks_seen();
    endtask

    // READ PHASE MOVED EARLIER
    // Every lane writes in one phase, so reads at the later phases of a
    // crossing take the same words with the same offset and a write of 0x012
    // only moves the cadence. Around each move every primitive must be a
    // candidate of its own crossing's image, and at most one crossing may be
    // lost.
    import "DPI-C" function void tb_set_skew(input real ps);
    import "DPI-C" function void tb_expect_read_move(input int cycles);
    import "DPI-C" function int tb_judge_moves();
    import "DPI-C" function int tb_moves_seen();
    import "DPI-C" function int tb_skipped_checked();
    import "DPI-C" function int tb_output_of(input longint crossing, input int index, output int word);

    int       read_now;             // read phase of both sides
    int       read_offset;
    int       moves_asked = 0;
    int       earlier_moves = 0;
    bit [2:0] earlier_ready_phases = 3'b000;

    function automatic int common_write_phase(input int left, input int right);
        for (int p = 0; p < 3; p++)
            if (left == {16{p[1:0]}} && right == {16{p[1:0]}})
                return p;
        return -1;
    endfunction

    // A lane word one cycle later lands one phase later, so the lane phase is
    // stepped from the phase found until every lane writes in the target.
    task automatic lanes_writing_in(input int target, inout real lane_phase);
        int left;
        int right;
        int found;
        for (int attempt = 0; attempt < 5; attempt++) begin
            tb_set_phase(lane_phase);
            power_on_reset();
            wait_for_lanes(3000, "power-on", 1'b1);
            lane_read(32'h103, left);
            lane_read(32'h104, right);
            found = common_write_phase(left, right);
            tb_note($sformatf("lane phase %.0f ps: write phases %08x %08x", lane_phase, left, right));
            if (found == target) begin
                send_bc0();
                calibrate();
                read_offset = (read_setting >> 4) & 3;
                read_now = read_setting & 3;
                void'(tb_check(((read_setting >> 2) & 3) == read_now && read_now == (target + 1) % 3,
                               $sformatf("host procedure chose 0x012 = %02x for lanes writing in phase %0d",
                                         read_setting, target)));
                return;
            end
            lane_phase += found < 0 ? crossing / 6.0 : ((target - found + 3) % 3) * crossing / 3.0;
            if (lane_phase >= crossing)
                lane_phase -= crossing;
        end
        tb_abort($sformatf("no lane phase found with every lane writing in phase %0d", target));
    endtask

    // Both sides move to the new read phase with the same offset. The
    // register file answers two cycles after the request starts, so the
    // request waits for the cycle that puts that answer in ready_phase.
    task automatic move_read(input int phase, input int ready_phase);
        int answered;
        do begin
            @(posedge dut.clk120);
            #1;
        end while (dut.phase != ready_phase);
        tb_expect_read_move(phase - read_now);
        fork
            write_register(32'h012, phase | (phase << 2) | (read_offset << 4));
            begin
                do
                    @(negedge dut.clk120);
                while (!(register_write && unit_addr == 18'h012));
                answered = dut.phase;
            end
        join
        tb_note($sformatf("read phase %0d to %0d, 0x012 answered in crossing phase %0d", read_now, phase, answered));
        if (phase < read_now) begin
            earlier_ready_phases[answered] = 1'b1;
            earlier_moves++;
        end
        read_now = phase;
        moves_asked++;
    endtask

    task automatic read_latency(output real latency);
        longint last_track;
        wait_crossings(12);
        latency_tracks(last_track);
        wait_until(last_track);
        latency = tb_latency_early();
        tb_note($sformatf("read phase %0d: latency %.3f ns from lane %0d", read_now, latency / 1000.0, EARLIEST));
    endtask

    // A read one phase earlier gives a primitive one cycle earlier.
    task automatic check_read_latency(input real latency, input real reference, input int reference_phase);
        real expected;
        expected = reference + (read_now - reference_phase) * crossing / 3.0;
        void'(tb_check(same_latency(latency, expected),
                       $sformatf("latency at read phase %0d %.3f ns, expected %.3f ns from %.3f ns at read phase %0d",
                                 read_now, latency / 1000.0, expected / 1000.0, reference / 1000.0, reference_phase)));
    endtask

    // One straight six-layer track per crossing, at keys 8, 15, 22, 29 and
    // 36 in turn, so the image holds the tracks of three crossings in slice 0.
    task automatic tracks_in_turn(input longint first, input int count);
        int keys[5] = '{8, 15, 22, 29, 36};
        for (int i = 0; i < count; i++)
            tb_add_pair_track(first + i, keys[i % 5], 0, $sformatf("track in turn at %0d", keys[i % 5]));
    endtask

    // Tracks run through a series of moves, and each move is judged once its
    // last crossing has left the pins.
    int moves_judged = 0;

    task automatic start_moves(input int moves, output longint first, output int count);
        count = 20 * moves + 16;
        first = now_crossing() + 4;
        tracks_in_turn(first, count);
        wait_crossings(14);
    endtask

    task automatic finish_moves(input longint first, input int count);
        wait_until(first + count);
        moves_judged += tb_judge_moves();
        void'(tb_check(tb_moves_seen() == moves_asked && moves_judged == moves_asked,
                       $sformatf("%0d read moves written, %0d seen at lanes_valid, %0d judged", moves_asked,
                                 tb_moves_seen(), moves_judged)));
    endtask

    task automatic case_read_phase_earlier();
        int     phases_a[7] = '{1, 2, 1, 2, 1, 2, 1};
        int     answers_a[7] = '{0, 2, 1, 0, 2, 1, 1};
        int     phases_b[10] = '{0, 2, 0, 1, 0, 1, 0, 2, 1, 0};
        int     answers_b[10] = '{0, 1, 2, 0, 1, 1, 0, 1, 2, 0};
        real    lane_phase;
        real    latency_one;
        real    latency_two;
        real    latency_zero;
        real    latency;
        int     checks_before;
        int     moves_before;
        int     count;
        longint first;
        tb_set_skew(2000.0);
        lane_phase = 0.0;

        // LANES WRITING IN PHASE 0
        lanes_writing_in(0, lane_phase);
        checks_before = read_checks;
        moves_before = moves_asked;
        write_register(32'h011, 32'h34);
        start_model();
        read_latency(latency_one);
        move_read(2, 1);
        read_latency(latency_two);
        check_read_latency(latency_two, latency_one, 1);
        start_moves(7, first, count);
        foreach (phases_a[i]) begin
            move_read(phases_a[i], answers_a[i]);
            wait_crossings(18 + i % 3);
        end
        finish_moves(first, count);
        read_latency(latency);
        check_read_latency(latency, latency_two, 2);
        stop_model();
        void'(tb_check(read_checks - checks_before == moves_asked - moves_before,
                       $sformatf("%0d writes of 0x012 checked against lanes_valid, %0d written",
                                 read_checks - checks_before, moves_asked - moves_before)));

        // LANES WRITING IN PHASE 2
        // Reads in phases 0, 1 and 2 then take the same words, so 2 to 0 and
        // 1 to 0 can be moved as well. The threshold goes back to its reset
        // value before the power-on.
        write_register(32'h011, 32'h35);
        lane_phase -= crossing / 3.0;
        if (lane_phase < 0.0)
            lane_phase += crossing;
        lanes_writing_in(2, lane_phase);
        checks_before = read_checks;
        moves_before = moves_asked;
        write_register(32'h011, 32'h34);
        start_model();
        read_latency(latency_zero);
        move_read(2, 0);
        read_latency(latency);
        check_read_latency(latency, latency_zero, 0);
        start_moves(10, first, count);
        foreach (phases_b[i]) begin
            move_read(phases_b[i], answers_b[i]);
            wait_crossings(18 + i % 3);
        end
        finish_moves(first, count);
        read_latency(latency);
        check_read_latency(latency, latency_zero, 0);
        stop_model();
        void'(tb_check(read_checks - checks_before == moves_asked - moves_before,
                       $sformatf("%0d writes of 0x012 checked against lanes_valid, %0d written",
                                 read_checks - checks_before, moves_asked - moves_before)));

        void'(tb_check(earlier_ready_phases == 3'b111,
                       $sformatf("earlier moves answered in crossing phases %03b, all three expected",
                                 earlier_ready_phases)));
        void'(tb_check(tb_skipped_checked() == earlier_moves,
                       $sformatf("%0d skipped crossings checked against the words sent, %0d earlier reads written",
                                 tb_skipped_checked(), earlier_moves)));
        tb_check_tracks_seen();
    endtask

    // Back-to-back triads of one half-strip in all six layers of its lane,
    // so that a mask or a bad word at any crossing cuts one of them.
    task automatic triad_train(input longint start, input int half_strip, input int count);
        for (int i = 0; i < count; i++)
            for (int layer = 0; layer < 6; layer++)
                tb_add_hit(start + 3 * i, layer, half_strip);
    endtask

    task automatic wait_for_crossing(input longint crossing);
        while (tb_last_lanes_valid() < crossing)
            @(negedge dut.clk120);
    endtask

    // The masking cases of R4 in "Design review": a lane masked, a lane with a
    // bad word, and a lane unmasked, each in mid-triad. Half-strip 4l+3 sends
    // 1,1,1, which a decoder without the guard state reads as half-strip 4l
    // when cut after the start bit. Half-strip 4l+1 sends 1,0,1, which it
    // reads as 4l+2 when it restarts on a half bit.
    task automatic case_mask();
        longint start;
        int masked;
        int faulty;
        masked = 9;
        faulty = 19;
        bring_up("power-on");
        start_model();

        start = now_crossing() + 6;
        triad_train(start, 4 * masked + 3, 4);
        triad_train(start, 4 * faulty + 3, 4);
        tb_add_fault(faulty, start + 4, start + 4, BAD_WORD);
        tb_forbid_keys(4 * masked - 3, 4 * masked + 2, start, start + 24);
        tb_forbid_keys(4 * faulty - 3, 4 * faulty + 2, start, start + 24);
        wait_for_crossing(start + 3);
        write_register(32'h013, 1 << masked);
        wait_crossings(20);

        start = now_crossing() + 6;
        triad_train(start, 4 * masked + 1, 5);
        tb_forbid_keys(4 * masked - 3, 4 * masked + 4, start, start + 20);
        wait_for_crossing(start + 4);
        write_register(32'h013, 0);
        wait_crossings(30);

        tb_add_track(now_crossing() + 6, 4 * masked + 1, 0, 0, "clean track after unmasking");
        tb_add_track(now_crossing() + 6, 4 * faulty + 3, 0, 0, "clean track after the bad word");
        latency_tracks(last);
        wait_until(last);
        stop_model();
        tb_check_tracks_seen();
    endtask

    // The lane with the highest recorded tap loses its words long enough for
    // the recorded tap to fail, so it trains from scratch.
    task automatic case_retrain();
        int  status;
        int  victim;
        int  highest;
        longint at;
        bring_up("power-on");
        highest = -1;
        victim = 0;
        for (int l = 0; l < 32; l++) begin
            int tap;
            lane_read(32'h160 + l, status);
            tap = status & 'h7F;
            if (tap > highest) begin
                highest = tap;
                victim = l;
            end
        end
        tb_note($sformatf("lane %0d has the highest recorded tap, %0d", victim, highest));
        start_model();
        latency_tracks(last);
        wait_until(last);
        latency_early = tb_latency_early();
        tb_set_mode(TRAFFIC);

        // short loss, the recorded tap still works
        at = now_crossing() + 5;
        tb_add_fault(victim, at, at + 2, BAD_WORD);
        wait_crossings(150);

        // long loss, a full training
        at = now_crossing() + 5;
        tb_add_fault(victim, at, at + 25, SILENT);
        wait_crossings(1100);
        void'(tb_check(tb_retrain_count() == 2, $sformatf("%0d retrains seen, expected 2", tb_retrain_count())));
        void'(tb_check(!tb_lane_uncertain(victim), $sformatf("lane %0d not back after 1,100 crossings", victim)));

        tb_set_mode(QUIET);
        wait_crossings(12);
        latency_tracks(last);
        tb_add_track(now_crossing() + 8, 4 * victim + 1, 0, 0, "track on the retrained lane");
        wait_until(last);
        void'(tb_check(same_latency(tb_latency_early(), latency_early),
                       $sformatf("latency after the retrains %.3f ns, before %.3f ns", tb_latency_early() / 1000.0,
                                 latency_early / 1000.0)));
        stop_model();
        tb_check_tracks_seen();
    endtask

    // Resets of one domain in mid-traffic, each followed by a bus access in
    // the first clk120 cycle after it ends. A transfer that meets the end of a
    // reset is refused or served in full, so a write answered with bus_error
    // must not have changed the register.
    task automatic first_cycle_access(input string label, input bit immediate, input bit refusable);
        int  data;
        bit  read_error;
        bit  error;
        if (!immediate)
            @(posedge dut.clk120);
        #100;
        bus_request(1'b0, 32'h000, 0);
        bus_answer(data, read_error, 400);
        void'(tb_check(refusable ? read_error || data == 32'h544D4201 : !read_error && data == 32'h544D4201,
                       $sformatf("%s: ID read gave %08x, bus_error %0d", label, data, read_error)));
        @(posedge dut.clk120);
        #100;
        bus_request(1'b1, 32'h010, 32'h2468ACE1);
        bus_answer(data, error, 400);
        void'(tb_check(refusable || !error, $sformatf("%s: weights write answered with bus_error", label)));
        tb_note($sformatf("%s: ID read, bus_error %0d, weights write after it, bus_error %0d", label,
                          read_error, error));
        read_register(32'h010, data);
        void'(tb_check(error ? data != 32'h2468ACE1 : data == 32'h2468ACE1,
                       $sformatf("%s: weights read back %08x after a write answered with bus_error %0d", label,
                                 data, error)));
        write_register(32'h010, 32'h11111111);
    endtask

    // The side's own register is read in the first cycle after its reset
    // ends. It may still be refused, and if served it shows the record kept
    // through the reset.
    task automatic side_first_cycle_access(input int lane, input int status_before);
        int  data;
        bit  error;
        #100;
        bus_request(1'b0, 32'h160 + lane, 0);
        bus_answer(data, error, 400);
        void'(tb_check(error || (data & 32'hF7F) == (status_before & 32'hF7F),
                       $sformatf("side reset: lane %0d training status in the first cycle %08x, before the reset %08x",
                                 lane, data, status_before)));
        tb_note($sformatf("side reset: lane %0d training status read in the first cycle, bus_error %0d", lane, error));
    endtask

    task automatic wait_for_retrains(input int count, input int limit);
        int waited;
        waited = 0;
        while (tb_retrain_count() < count && waited < limit) begin
            wait_crossings(10);
            waited += 10;
        end
    endtask

    task automatic case_reset();
        int     data;
        int     phases_left;
        int     phases_right;
        int     status_before;
        int     retrains;
        bit     error;
        bit     side_reset_seen;
        longint at;
        bring_up("power-on");
        start_model();
        latency_tracks(last);
        wait_until(last);
        latency_early = tb_latency_early();
        latency_late = tb_latency_late();
        lane_read(32'h103, phases_left);
        lane_read(32'h104, phases_right);
        lane_read(32'h160 + EARLIEST, status_before);
        tb_set_mode(TRAFFIC);
        wait_crossings(60);

        // LEFT SIDE RESET FROM THE REGISTER
        // The crossing mapping is kept, so every word used after the reset
        // is checked against the crossing it was sent in.
        tb_mark_lost_next(32'h0000FFFF);
        watch_right_side = 1'b1;
        lane_write(32'h106, 1, error);
        at = now_crossing();
        void'(tb_check(!error, "side reset write answered with bus_error"));
        side_reset_seen = 1'b0;
        fork
            begin
                wait (dut.sclk_left_rst);
                side_reset_seen = 1'b1;
            end
            wait_crossings(1);
        join_any
        disable fork;
        void'(tb_check(side_reset_seen, "sclk_left_rst not asserted within a crossing of the side reset"));
        `WAIT_OR_ABORT(!dut.sclk_left_rst, 500, "sclk_left_rst not released within 500 crossings of the side reset")
        tb_note($sformatf("left side reset: sclk_left_rst released %0d crossings after the write", now_crossing() - at));
        side_first_cycle_access(EARLIEST, status_before);
        first_cycle_access("left side reset", 1'b0, 1'b0);
        wait_for_retrains(16, 1000 - int'(now_crossing() - at));
        watch_right_side = 1'b0;
        void'(tb_check(tb_retrain_count() == 16, $sformatf("%0d of 16 left lanes returned within 1,000 crossings of the side reset",
                                                          tb_retrain_count())));
        void'(tb_check(right_side_resets == 0, "sclk_right_rst asserted during the left side reset"));

        // Each lane's slot write stays in its clk120 phase, so the latency is
        // the same as before the reset.
        tb_set_mode(QUIET);
        wait_crossings(12);
        latency_tracks(last);
        wait_until(last);
        void'(tb_check(same_latency(tb_latency_early(), latency_early) && same_latency(tb_latency_late(), latency_late),
                       $sformatf("latency after the side reset %.3f/%.3f ns, before %.3f/%.3f ns",
                                 tb_latency_early() / 1000.0, tb_latency_late() / 1000.0, latency_early / 1000.0,
                                 latency_late / 1000.0)));
        lane_read(32'h103, data);
        void'(tb_check(data == phases_left, $sformatf("left lane write phases %08x after the side reset, before %08x",
                                                     data, phases_left)));
        lane_read(32'h104, data);
        void'(tb_check(data == phases_right, $sformatf("right lane write phases %08x after the left side reset, before %08x",
                                                      data, phases_right)));
        lane_read(32'h160 + EARLIEST, data);
        void'(tb_check((data & 32'h7F) == (status_before & 32'h7F),
                       $sformatf("lane %0d recorded tap %0d after the side reset, before %0d", EARLIEST, data & 32'h7F,
                                 status_before & 32'h7F)));
        tb_note($sformatf("lane %0d word offset %0d before the side reset, %0d after it", EARLIEST,
                          (status_before >> 8) & 15, (data >> 8) & 15));

        // LINK LOSS OF ONE FRONT-END BOARD
        // The links are silent for longer than the judgement at the recorded
        // tap, so each lane trains in full.
        tb_set_mode(TRAFFIC);
        retrains = tb_retrain_count();
        at = now_crossing() + 5;
        for (int l = 24; l < 32; l++)
            tb_add_fault(l, at, at + 25, SILENT);
        wait_crossings(10);
        wait_for_retrains(retrains + 8, 1000);
        void'(tb_check(tb_retrain_count() == retrains + 8,
                       $sformatf("%0d of 8 lanes returned within 1,000 crossings of the link loss",
                                 tb_retrain_count() - retrains)));
        wait_crossings(20);
        void'(tb_check(tb_worst_retrain(SIDE_RESET) >= 0 && tb_worst_retrain(LINK_LOSS) >= 0,
                       "no retrain measured after the side reset or after the link loss"));
        stop_model();
        wait_for_lanes(3000, "after the side reset and the link loss", 1'b0);

        // THE CORE, BY A LOSS OF THE MACHINE CLOCK
        // A request inside rst120 is refused. A new one is presented in the
        // first cycle after the reset ends.
        start_model();
        tb_set_mode(TRAFFIC);
        wait_crossings(40);
        machine_clock_on = 1'b0;
        `WAIT_OR_ABORT(dut.rst120, 100, "rst120 not asserted after the machine clock stopped")
        @(posedge dut.clk120);
        #100;
        bus_request(1'b0, 32'h000, 0);
        bus_answer(data, error, 40);
        void'(tb_check(error, $sformatf("read during rst120 answered %08x without bus_error", data)));
        wait_crossings(20);
        machine_clock_on = 1'b1;
        `WAIT_OR_ABORT(!dut.rst120, 500, "rst120 not released after the machine clock returned")
        first_cycle_access("core reset", 1'b1, 1'b1);
        tb_model_on(0);
        wait_for_lanes(3000, "after the core reset", 1'b0);
        send_bc0();
        map_lanes_valid(1'b1);
        start_model();
        tb_set_mode(TRAFFIC);
        wait_crossings(100);
        stop_model();

        // THE WHOLE BOARD IN MID-TRAFFIC
        start_model();
        tb_set_mode(TRAFFIC);
        wait_crossings(40);
        tb_model_on(0);
        board_reset_n = 1'b0;
        wait_crossings(10);
        board_reset_n = 1'b1;
        `WAIT_OR_ABORT(dut.rst120, 100, "rst120 not asserted by board_reset_n")
        `WAIT_OR_ABORT(!dut.rst120, 500, "rst120 not released after board_reset_n")
        first_cycle_access("power-on reset", 1'b1, 1'b1);
        wait_for_lanes(3000, "after the board reset", 1'b1);
        send_bc0();
        calibrate();
        start_model();
        tb_set_mode(TRAFFIC);
        wait_crossings(100);
        stop_model();

        void'(tb_check(output_pin_errors == 0, $sformatf("%0d cycles with an output pin high during rst120",
                                                        output_pin_errors)));
        void'(tb_check(reset_answers == 0, $sformatf("%0d bus answers without bus_error during rst120",
                                                    reset_answers)));
    endtask

    task automatic case_drift();
        tb_set_drift(150.0);
        bring_up("power-on");
        start_model();
        tb_set_mode(TRAFFIC);
        wait_crossings(long_run ? 6000 : 600);
        stop_model();
    endtask

    // Case names of the form phase_<step>_of_<steps>.
    function automatic bit phase_case(input string text, output int step, output int steps);
        int split;
        if (text.len() < 11 || text.substr(0, 5) != "phase_")
            return 1'b0;
        split = -1;
        for (int i = 6; i + 3 < text.len(); i++)
            if (text.substr(i, i + 3) == "_of_")
                split = i;
        if (split < 0)
            return 1'b0;
        step = text.substr(6, split - 1).atoi();
        steps = text.substr(split + 4, text.len() - 1).atoi();
        return steps > 0 && step >= 0 && step < steps;
    endfunction

`include "gem.svh"

    // WATCHDOG
    longint watchdog_crossings = 40000;

`include "ethernet.svh"
// The gate-level harness has no probes into the lane front end or the TAP.
`ifndef GATE_LEVEL
`include "lanes_extra.svh"
`endif

    initial begin : watchdog
        wait (started);
        if (gem_case(name))
            watchdog_crossings = 160000;
        while (now_crossing() < (long_run ? 10 : 1) * watchdog_crossings)
            wait_crossings(1000);
        tb_abort("simulation ran past its crossing limit");
    end

    // MAIN
    initial begin : main
        int steps;
        int step;
        if (!$value$plusargs("case=%s", name))
            name = "traffic";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("long=%d", long_run));
        tb_init(name, seed);
        crossing = tb_crossing_ps();
        bit_time = tb_bit_ps();
        half_cycle = crossing / 6.0;
        started = 1'b1;

        if (name == "traffic")
            case_traffic();
        else if (name == "mask")
            case_mask();
        else if (name == "retrain")
            case_retrain();
        else if (name == "reset")
            case_reset();
        else if (name == "drift")
            case_drift();
        else if (name == "cadence")
            case_cadence();
        else if (name == "read_phase_earlier")
            case_read_phase_earlier();
        else if (gem_case(name))
            run_gem_case(name);
        else if (is_ethernet_case(name))
            run_ethernet_case(name);
`ifndef GATE_LEVEL
        else if (lanes_extra_case(name))
            run_lanes_extra_case(name);
`endif
        else if (phase_case(name, step, steps))
            case_phase(step, steps);
        else
            tb_abort({"unknown case ", name});

        void'(tb_check(setup_errors == 0 && hold_errors == 0 && short_errors == 0,
                       $sformatf("output pin timing: %0d setup, %0d hold and %0d short-half errors", setup_errors,
                                 hold_errors, short_errors)));
        void'(tb_check(tb_compared() > 0, "no crossing was compared with the model"));
        void'(tb_check(unit_protocol_errors == 0, $sformatf("%0d unit bus protocol errors", unit_protocol_errors)));
        void'(tb_check(used_before_bc0 == 0, $sformatf("lane words used in %0d crossings before the first BC0 after rst120",
                                                      used_before_bc0)));
        if (tb_finish() != 0)
            $fatal(1, "top-level case %s failed", name);
        $finish;
    end

endmodule
