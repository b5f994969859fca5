    // ETHERNET HOST
    import "DPI-C" function void eth_begin(input int seed);
    import "DPI-C" function void eth_self_test();
    import "DPI-C" function void eth_break(input string name);
    import "DPI-C" function void eth_set_board(input int high, input int low, input int ip, input int port);
    import "DPI-C" function void eth_set_readout(input int ip, input int high, input int low, input int ports);
    import "DPI-C" function void eth_data(input int index, input int value);
    import "DPI-C" function void eth_expect(input int index, input int value);
    import "DPI-C" function void eth_expect_unknown(input int index);
    import "DPI-C" function int eth_request(input int operation, input int address, input int count, input int client,
                                            input int status, input int done, input int fault, input real now_ps);
    import "DPI-C" function void eth_arp(input int target_ip, input int client, input real now_ps);
    import "DPI-C" function void eth_echo(input int bytes, input int client, input real now_ps);
    import "DPI-C" function void eth_loopback_frame(input int bytes);
    import "DPI-C" function int eth_transmit_length();
    import "DPI-C" function int eth_transmit_byte(input int index);
    import "DPI-C" function void eth_transmit_done();
    import "DPI-C" function void eth_receive_byte(input int value);
    import "DPI-C" function void eth_receive_end(input real start_ps, input real end_ps);
    import "DPI-C" function void eth_receive_gap(input int cycles);
    import "DPI-C" function int eth_loopback_check(input int bytes);
    import "DPI-C" function int eth_outstanding();
    import "DPI-C" function void eth_give_up(input int policy, input real now_ps);
    import "DPI-C" function int eth_replies();
    import "DPI-C" function longint eth_last_status();
    import "DPI-C" function int eth_last_word(input int index);
    import "DPI-C" function void eth_lanes_valid(input longint crossing, input longint sent, input real time_ps,
                                                 input int gem_idle);
    import "DPI-C" function void eth_primitive(input real first_half_ps, input int first, input int second);
    import "DPI-C" function void eth_set_output_delay(input real ps);
    import "DPI-C" function real eth_lanes_valid_time(input longint sent);
    import "DPI-C" function void eth_l1a(input longint crossing, input int bx, input real time_ps, input int enabled,
                                         input int latency);
    import "DPI-C" function int eth_l1as();
    import "DPI-C" function int eth_frames();
    import "DPI-C" function int eth_framed(input int number);
    import "DPI-C" function int eth_missing();
    import "DPI-C" function void eth_skip_tolerance(input int events);
    import "DPI-C" function void eth_duplicate();
    import "DPI-C" function void eth_check_buffer_limit(input int first, input int last);
    import "DPI-C" function longint eth_wire_bytes();
    import "DPI-C" function int eth_check(input int ok, input string name, input string message);
    import "DPI-C" function void eth_summary();

    localparam int READ_ONE    = 1;
    localparam int WRITE_ONE   = 2;
    localparam int BLOCK_READ  = 3;
    localparam int BLOCK_WRITE = 4;

    localparam int REPLY_REQUIRED  = 0;
    localparam int REPLY_OPTIONAL  = 1;
    localparam int REPLY_FORBIDDEN = 2;

    // Frame faults, numbered as in the host.
    localparam int FRAME_CHECK    = 1;
    localparam int OTHER_MAC      = 2;
    localparam int OTHER_IP       = 3;
    localparam int OTHER_PORT     = 4;
    localparam int RUNT           = 5;
    localparam int OVERSIZE       = 6;
    localparam int OPTIONS        = 7;
    localparam int FIRST_FRAGMENT = 8;
    localparam int LATER_FRAGMENT = 9;
    localparam int IP_CHECKSUM    = 10;
    localparam int IPV6           = 11;
    localparam int LARGEST        = 12;
    localparam int BAD_VERSION    = 20;
    localparam int BAD_OPERATION  = 21;
    localparam int COUNT_ZERO     = 22;
    localparam int COUNT_OVER     = 23;
    localparam int COUNT_HIGH     = 24;
    localparam int SINGLE_COUNT   = 25;
    localparam int SHORT_WRITE    = 26;
    localparam int TRUNCATED      = 27;
    localparam int LONG_READ      = 28;
    localparam int LONG_WRITE     = 29;

    localparam int REFUSED     = 32'h12;   // status 0x01 or 0x02, nothing done

    localparam int BOARD_IP    = 32'hC0A80164;
    localparam int READOUT_IP  = 32'hC0A80114;
    localparam int READOUT_MAC_HIGH = 32'h0252;
    localparam int READOUT_MAC_LOW  = 32'h45414401;
    localparam int READOUT_PORTS    = 32'hC353C352;
    localparam int TABLES      = 32'h20000;

    localparam int FRAME_CHECK_ERRORS = 32'h50B;

    bit ethernet_on = 1'b0;     // the host model exists, so the monitors may report

    // PHY CLOCKS
    // Edges are placed at absolute times, because a half period of 4 ns
    // changes by only 0.4 ps at 100 ppm and would round away at 1 ps.
    real phy_clock_ppm = 80.0;      // phy_clk125
    real rx_clock_ppm  = -60.0;     // rgmii_rxc
    real rx_data_skew  = -2000.0;   // data change against its rgmii_rxc edge, ps

    task automatic wait_time(input real at);
        if (at > $realtime)
            #(at - $realtime);
    endtask

    initial begin : phy_reference
        real at;
        at = 0.0;
        forever begin
            at += 4000.0 / (1.0 + phy_clock_ppm * 1.0e-6);
            wait_time(at);
            phy_clk125 = ~phy_clk125;
        end
    end

    // RGMII RECEIVE DRIVER
    // A byte is sent with its low nibble in the rgmii_rxc high half. The PHY
    // delays its clock by about 2 ns, so each data change comes 2 ns before
    // its clock edge.
    int rx_bytes[$];    // -1 is an idle cycle

    task automatic rx_edge(input real at, input bit level, input bit control, input bit [3:0] data);
        if (rx_data_skew < 0.0) begin
            wait_time(at + rx_data_skew);
            rgmii_rx_ctl = control;
            rgmii_rxd = data;
            wait_time(at);
            rgmii_rxc = level;
        end else begin
            wait_time(at);
            rgmii_rxc = level;
            wait_time(at + rx_data_skew);
            rgmii_rx_ctl = control;
            rgmii_rxd = data;
        end
    endtask

    initial begin : rgmii_receive
        real at;
        real half;
        int  value;
        at = 1500.0;
        forever begin
            half = 4000.0 / (1.0 + rx_clock_ppm * 1.0e-6);
            value = rx_bytes.size() > 0 ? rx_bytes.pop_front() : -1;
            rx_edge(at, 1'b1, value >= 0, value >= 0 ? value[3:0] : 4'd0);
            at += half;
            rx_edge(at, 1'b0, value >= 0, value >= 0 ? value[7:4] : 4'd0);
            at += half;
        end
    end

    task automatic frames_out();
        int length;
        while (eth_transmit_length() > 0) begin
            length = eth_transmit_length();
            for (int i = 0; i < 12; i++)
                rx_bytes.push_back(-1);
            for (int i = 0; i < length; i++)
                rx_bytes.push_back(eth_transmit_byte(i));
            eth_transmit_done();
        end
        while (rx_bytes.size() > 0)
            #8000;
    endtask

    // RGMII TRANSMIT MONITOR
    // Each half is sampled 2 ns after its rgmii_txc edge, in the middle of
    // the edge-aligned data. The loopback watches the receive pins instead,
    // so that driver and monitor can be checked against each other, and
    // samples 1 ns after the edge because the receive data are centred.
    bit        rgmii_loopback = 1'b0;
    real       sample_delay = 2000.0;
    int        loopback_bytes = 0;
    wire       watched_txc = rgmii_loopback ? rgmii_rxc : rgmii_txc;
    wire       watched_ctl = rgmii_loopback ? rgmii_rx_ctl : rgmii_tx_ctl;
    wire [3:0] watched_txd = rgmii_loopback ? rgmii_rxd : rgmii_txd;
    longint    tx_error_cycles = 0;
    longint    tx_skew_errors = 0;
    real       last_txc_edge = 0.0;

    initial begin : rgmii_transmit
        bit [4:0] rise;
        bit [4:0] fall;
        bit       in_frame;
        bit       seen_frame;
        int       gap;
        real      frame_start;
        in_frame = 1'b0;
        seen_frame = 1'b0;
        gap = 0;
        forever begin
            @(posedge watched_txc);
            #(sample_delay);
            rise = {watched_ctl, watched_txd};
            @(negedge watched_txc);
            #(sample_delay);
            fall = {watched_ctl, watched_txd};
            if (ethernet_on) begin
                if (rise[4]) begin
                    if (!in_frame) begin
                        if (seen_frame && !rgmii_loopback)
                            eth_receive_gap(gap);
                        in_frame = 1'b1;
                        frame_start = $realtime - 4000.0 - sample_delay;
                    end
                    eth_receive_byte({24'd0, fall[3:0], rise[3:0]});
                    if (!fall[4])
                        tx_error_cycles++;
                end else begin
                    if (in_frame) begin
                        in_frame = 1'b0;
                        seen_frame = 1'b1;
                        gap = 0;
                        if (rgmii_loopback)
                            void'(eth_loopback_check(loopback_bytes));
                        else
                            eth_receive_end(frame_start, $realtime);
                    end
                    gap++;
                    if (fall[4])
                        tx_error_cycles++;
                end
            end
        end
    end

    // Edge-aligned transmit data changes within 500 ps of a clock edge.
    always @(rgmii_txc)
        last_txc_edge = $realtime;

    always @(rgmii_txd or rgmii_tx_ctl) begin
        real since;
        since = $realtime - last_txc_edge;
        if (since > 500.0 && since < 3500.0 && !dut.tx125_rst)
            tx_skew_errors++;
    end

    // CROSSINGS AT THE PINS
    // The test points show the crossing phase, the orbit start, lanes_valid
    // and the L1A one clk120 cycle late, so each is judged at the falling
    // edge of the cycle after its own. The L1A pin is sampled here at the
    // edge that starts phase 1, the TTC sample phase at reset. The plusarg
    // eth_l1a_shift moves the crossing an L1A is expected in, to show how
    // far the design's own choice lies from this one.
    bit     ethernet_recording = 1'b0;
    bit     gem_pins_used = 1'b0;
    bit     readout_enabled = 1'b0;
    int     l1a_latency = 128;
    longint monitor_crossing = 0;
    int     monitor_bx = -1;
    int     test_point_l1as = 0;
    longint sampled_crossing = -1;
    int     l1a_shift = 0;
    real    clk120_rise = 0.0;
    real    clk120_previous_rise = 0.0;
    bit     l1a_at_rise = 1'b0;

    always @(posedge dut.clk120) begin
        clk120_previous_rise = clk120_rise;
        clk120_rise = $realtime;
        l1a_at_rise = ttc_l1a;
    end

    always @(gem_data)
        if (gem_data != 56'd0)
            gem_pins_used = 1'b1;

    always @(negedge dut.clk120) begin
        if (test_point[1:0] == 2'd0) begin
            monitor_crossing++;
            if (test_point[2])
                monitor_bx = 0;
            else if (monitor_bx >= 0)
                monitor_bx = (monitor_bx + 1) % 3564;
            if (ethernet_recording && l1a_at_rise && !dut.rst120) begin
                eth_l1a(monitor_crossing + l1a_shift, (monitor_bx + l1a_shift) % 3564, $realtime, readout_enabled,
                        l1a_latency);
                sampled_crossing = monitor_crossing;
            end
        end
        if (ethernet_recording && test_point[7])
            eth_lanes_valid(monitor_crossing, tb_last_lanes_valid(), clk120_previous_rise, !gem_pins_used);
        if (ethernet_recording && test_point[4]) begin
            if (test_point_l1as == 0)
                tb_note($sformatf("first L1A sampled in crossing %0d, shown on test point 4 in crossing %0d phase %0d",
                                  sampled_crossing, monitor_crossing, test_point[1:0]));
            test_point_l1as++;
        end
    end

    // PRIMITIVES AT THE PINS
    real       primitive_rise = 0.0;
    reg [15:0] primitive_first0;
    reg [15:0] primitive_first1;
    bit        learning = 1'b0;
    longint    learning_crossing;
    int        learning_key;

    always @(prim_clk) begin
        real first_half;
        int  key;
        #1;
        if (ethernet_on && prim_clk) begin
            primitive_rise = $realtime - 1.0;
            primitive_first0 = prim0_data;
            primitive_first1 = prim1_data;
        end else if (ethernet_on && !dut.rst120) begin
            first_half = primitive_rise - half_cycle;
            key = {primitive_first0[5:0], prim0_data[15]};
            if (learning && primitive_first0[15] && key + 1 >= learning_key && key <= learning_key + 1 &&
                eth_lanes_valid_time(learning_crossing) > 0.0) begin
                eth_set_output_delay(first_half - eth_lanes_valid_time(learning_crossing));
                tb_note($sformatf("readout: primitives at the pins %.2f ns after their lanes_valid",
                                  (first_half - eth_lanes_valid_time(learning_crossing)) / 1000.0));
                learning = 1'b0;
            end
            eth_primitive(first_half, {primitive_first0, prim0_data}, {primitive_first1, prim1_data});
        end
    end

    // L1A DRIVER
    // The L1A is a level for one crossing, changing 2 ns after the clock
    // edge as BC0 does.
    longint l1a_schedule[$];
    int     l1a_driven = 0;

    initial begin : l1a_driver
        longint n;
        wait (started);
        n = 0;
        forever begin
            wait_time(n * crossing + 2000.0);
            while (l1a_schedule.size() > 0 && l1a_schedule[0] < n)
                void'(l1a_schedule.pop_front());
            ttc_l1a = l1a_schedule.size() > 0 && l1a_schedule[0] == n;
            if (ttc_l1a) begin
                void'(l1a_schedule.pop_front());
                l1a_driven++;
            end
            n++;
        end
    end

    task automatic l1a_burst(input int count, input int spacing);
        longint first;
        first = now_crossing() + 3;
        for (int i = 0; i < count; i++)
            l1a_schedule.push_back(first + i * spacing);
        wait_crossings((count - 1) * spacing + 6);
    endtask

    task automatic l1a_random(input int count, input int low, input int high);
        longint at;
        at = now_crossing() + 3;
        for (int i = 0; i < count; i++) begin
            l1a_schedule.push_back(at);
            at += low + $urandom_range(high - low);
        end
        wait_crossings(int'(at - now_crossing()) + 3);
    endtask

    // HOST REQUESTS
    int client_turn = 0;
    int silent_requests = 0;

    task automatic replies_in(input real limit_ns);
        real waited;
        waited = 0.0;
        while (eth_outstanding() > 0 && waited < limit_ns) begin
            #500000;
            waited += 500.0;
        end
        if (eth_outstanding() > 0)
            silent_requests++;
        else
            silent_requests = 0;
        eth_give_up(REPLY_REQUIRED, $realtime);
        if (silent_requests >= 3)
            tb_abort("the board answered none of the last three Ethernet requests");
    endtask

    // Block data is set with eth_data and the expected read words with
    // eth_expect before the call.
    task automatic ethernet_request(input int operation, input int address, input int count, input int status,
                                    input int done, input int fault = 0);
        void'(eth_request(operation, address, count, client_turn % 3, status, done, fault, $realtime));
        client_turn++;
        frames_out();
        replies_in(20000.0 + 500.0 * count);
    endtask

    task automatic ethernet_read(input int address, input int expected);
        eth_expect(0, expected);
        ethernet_request(READ_ONE, address, 1, 0, 1);
    endtask

    task automatic ethernet_write(input int address, input int data);
        eth_data(0, data);
        ethernet_request(WRITE_ONE, address, 1, 0, 1);
    endtask

    // A dropped frame is followed by a good request, which must be answered
    // before any reply to the dropped one could come.
    task automatic dropped_then_answered(input int fault, input string label);
        int answered;
        answered = eth_replies();
        void'(eth_request(READ_ONE, 32'h000, 1, client_turn % 3, 0, 1, fault, $realtime));
        client_turn++;
        frames_out();
        eth_expect(0, 32'h544D4201);
        ethernet_request(READ_ONE, 32'h000, 1, 0, 1);
        void'(eth_check(eth_replies() == answered + 1, "no_reply",
                        $sformatf("%s: %0d replies, expected 1 for the good request after it", label,
                                  eth_replies() - answered)));
    endtask

    // BOARD SETTINGS
    task automatic read_board_settings();
        int value[4];
        int expected[4] = '{32'h0002, 32'h00544D42, BOARD_IP, 50001};
        for (int i = 0; i < 4; i++) begin
            read_register(32'h500 + i, value[i]);
            void'(eth_check(value[i] == expected[i], "settings",
                            $sformatf("register %03x reads %08x, reset value %08x", 32'h500 + i, value[i], expected[i])));
        end
        eth_set_board(expected[0], expected[1], expected[2], expected[3]);
    endtask

    task automatic set_readout_destination();
        write_register(32'h504, READOUT_IP);
        write_register(32'h505, READOUT_MAC_HIGH);
        write_register(32'h506, READOUT_MAC_LOW);
        write_register(32'h507, READOUT_PORTS);
        eth_set_readout(READOUT_IP, READOUT_MAC_HIGH, READOUT_MAC_LOW, READOUT_PORTS);
    endtask

    task automatic set_readout(input bit on);
        write_register(32'h301, on);
        wait_crossings(4);
        readout_enabled = on;
    endtask

    task automatic set_latency(input int value);
        wait_crossings(20);
        write_register(32'h300, value);
        wait_crossings(4);
        l1a_latency = value;
    endtask

    // SETUP AND FINISH
    // The driver and the monitor are first checked against each other on
    // the receive pins while the board is still held in power-on reset.
    task automatic loopback(input int bytes);
        loopback_bytes = bytes;
        eth_loopback_frame(bytes);
        frames_out();
        #200000;
    endtask

    task automatic ethernet_setup(input bit traffic);
        string broken;
        eth_begin(seed);
        ethernet_on = 1'b1;
        if ($value$plusargs("eth_break=%s", broken))
            eth_break(broken);
        void'($value$plusargs("eth_l1a_shift=%d", l1a_shift));
        eth_self_test();

        rgmii_loopback = 1'b1;
        sample_delay = 1000.0;
        #100000;
        loopback(46);
        loopback(1000);
        rgmii_loopback = 1'b0;
        sample_delay = 2000.0;

        bring_up("power-on");
        start_model();
        ethernet_recording = 1'b1;
        read_board_settings();
        if (traffic)
            tb_set_mode(TRAFFIC);
    endtask

    // The output delay is learnt from one track, as the model's comparison
    // does, so that each row's primitives can be taken from the pins.
    task automatic learn_output_delay();
        longint start;
        tb_set_mode(QUIET);
        wait_crossings(12);
        start = now_crossing() + 6;
        learning_key = 61;
        learning_crossing = start + 2;
        learning = 1'b1;
        tb_add_track(start, learning_key, 0, 0, "readout timing track");
        wait_crossings(40);
        if (learning)
            tb_abort("readout: the timing track gave no primitive at the pins");

        // Every row of the first event must lie after the first record.
        wait_crossings(500);
    endtask

    task automatic wait_for_frames(input int count, input int limit);
        int waited;
        waited = 0;
        while (eth_frames() < count && waited < limit) begin
            wait_crossings(20);
            waited += 20;
        end
    endtask

    // The buffer has drained once the occupancy reads 0 and no frame has
    // come for 250 crossings, longer than one readout frame on the link.
    task automatic drain(input int limit);
        int  occupancy;
        int  frames;
        int  quiet;
        int  waited;
        bit  error;
        waited = 0;
        quiet = 0;
        occupancy = -1;
        frames = eth_frames();
        while (waited < limit && !(occupancy == 0 && quiet >= 250)) begin
            wait_crossings(125);
            waited += 125;
            quiet = eth_frames() == frames ? quiet + 125 : 0;
            frames = eth_frames();
            bus_access(1'b0, 32'h305, 0, occupancy, error);
            if (error)
                occupancy = -1;
        end
        void'(eth_check(occupancy == 0, "drain", $sformatf("event buffer occupancy %0d after %0d crossings", occupancy,
                                                          waited)));
    endtask

    // Registers 0x302 to 0x305 against the L1As driven and the frames seen.
    task automatic readout_accounts(input int cut_frames);
        int count;
        int sent;
        int lost;
        int occupancy;
        int missing;
        read_register(32'h302, count);
        read_register(32'h303, sent);
        read_register(32'h304, lost);
        read_register(32'h305, occupancy);
        missing = eth_missing();
        tb_note($sformatf("readout: %0d L1As driven, 0x302 %0d, 0x303 %0d, 0x304 %0d, 0x305 %0d, %0d frames", l1a_driven,
                          count, sent, lost, occupancy, eth_frames()));
        void'(eth_check(count == l1a_driven && eth_l1as() == l1a_driven && test_point_l1as == l1a_driven,
                        "l1a_count", $sformatf("%0d L1As driven, %0d sampled at the pin, %0d on the test point, 0x302 %0d",
                                               l1a_driven, eth_l1as(), test_point_l1as, count)));
        void'(eth_check(sent >= eth_frames() && sent <= eth_frames() + cut_frames, "events_sent",
                        $sformatf("0x303 reads %0d with %0d frames received", sent, eth_frames())));
        void'(eth_check(lost + sent + occupancy == eth_frames() + missing && (cut_frames > 0 || lost == missing),
                        "lost_count", $sformatf("0x304 reads %0d, %0d L1As without a frame", lost, missing)));
    endtask

    task automatic ethernet_finish();
        int dropped;
        read_register(32'h508, dropped);
        void'(eth_check(dropped == 0, "dropped_requests", $sformatf("0x508 reads %0d", dropped)));
        void'(eth_check(tx_error_cycles == 0, "tx_error", $sformatf("%0d transmit cycles with TX_ER", tx_error_cycles)));
        void'(eth_check(tx_skew_errors == 0, "tx_timing",
                        $sformatf("%0d transmit data changes more than 500 ps from an rgmii_txc edge", tx_skew_errors)));
        stop_model();
        eth_summary();
    endtask

    // CASE ETH_ACCESS
    int block_words[256];

    task automatic table_block(input int address, input int count);
        for (int i = 0; i < count; i++)
            eth_expect_unknown(i);
        ethernet_request(BLOCK_READ, address, count, 0, count);
        for (int i = 0; i < count; i++)
            block_words[i] = eth_last_word(i);
    endtask

    task automatic case_eth_access();
        int data;
        int original[16];
        int edge_words[2];
        int values[16];
        ethernet_setup(1'b0);

        // ARP AND ECHO
        eth_arp(BOARD_IP, 0, $realtime);
        frames_out();
        replies_in(20000.0);
        eth_echo(1000, 1, $realtime);
        frames_out();
        replies_in(40000.0);

        // Lengths that end in a partial word of the frame memory
        for (int bytes = 37; bytes <= 39; bytes++) begin
            eth_echo(bytes, 1, $realtime);
            frames_out();
            replies_in(20000.0);
        end

        // SINGLE ACCESS, BOTH WAYS ROUND
        ethernet_read(32'h000, 32'h544D4201);
        ethernet_write(32'h010, 32'h12345678);
        read_register(32'h010, data);
        void'(eth_check(data == 32'h12345678, "ethernet_to_jtag", $sformatf("0x010 written over Ethernet reads %08x over JTAG",
                                                                         data)));
        write_register(32'h010, 32'h22222222);
        ethernet_read(32'h010, 32'h22222222);
        ethernet_write(32'h010, 32'h11111111);

        // BLOCKS IN THE BEND AND POSITION TABLES
        table_block(TABLES + 5 * 2048 + 100, 16);
        for (int i = 0; i < 16; i++) begin
            original[i] = block_words[i];
            values[i] = $urandom() & 32'h3FFFF;
            eth_data(i, values[i]);
        end
        ethernet_request(BLOCK_WRITE, TABLES + 5 * 2048 + 100, 16, 0, 16);
        for (int i = 0; i < 16; i++)
            eth_expect(i, values[i]);
        ethernet_request(BLOCK_READ, TABLES + 5 * 2048 + 100, 16, 0, 16);
        read_register(TABLES + 5 * 2048 + 107, data);
        void'(eth_check(data == values[7], "ethernet_to_jtag", $sformatf("table word written over Ethernet reads %05x over JTAG, written %05x",
                                                                       data, values[7])));
        for (int i = 0; i < 16; i++)
            eth_data(i, original[i]);
        ethernet_request(BLOCK_WRITE, TABLES + 5 * 2048 + 100, 16, 0, 16);

        // The longest read, checked against JTAG on a few words.
        table_block(TABLES + 3 * 2048, 256);
        for (int i = 0; i < 256; i += 85) begin
            read_register(TABLES + 3 * 2048 + i, data);
            void'(eth_check(data == block_words[i], "reply_data", $sformatf("word %0d of a 256-word block read %05x, over JTAG %05x",
                                                                          i, block_words[i], data)));
        end

        // BUS ERRORS
        eth_expect(0, 32'h544D4201);
        ethernet_request(BLOCK_READ, 32'h000, 2, 1, 1);
        ethernet_request(READ_ONE, 32'h001, 1, 1, 0);
        ethernet_request(READ_ONE, 32'h40000, 1, 1, 0);
        table_block(TABLES + 15 * 2048 + 2046, 2);
        edge_words[0] = block_words[0];
        edge_words[1] = block_words[1];
        eth_data(0, 32'h155);
        eth_data(1, 32'h2AA);
        eth_data(2, 32'h0);
        eth_data(3, 32'h0);
        ethernet_request(BLOCK_WRITE, TABLES + 15 * 2048 + 2046, 4, 1, 2);
        eth_expect(0, 32'h155);
        eth_expect(1, 32'h2AA);
        ethernet_request(BLOCK_READ, TABLES + 15 * 2048 + 2046, 2, 0, 2);
        eth_data(0, edge_words[0]);
        eth_data(1, edge_words[1]);
        ethernet_request(BLOCK_WRITE, TABLES + 15 * 2048 + 2046, 2, 0, 2);

        // MALFORMED REQUESTS
        ethernet_request(READ_ONE, 32'h000, 1, 3, 0, BAD_VERSION);
        ethernet_request(READ_ONE, 32'h000, 1, 3, 0, BAD_OPERATION);
        ethernet_request(BLOCK_READ, 32'h000, 1, 3, 0, COUNT_ZERO);
        ethernet_request(BLOCK_READ, 32'h000, 1, 3, 0, COUNT_OVER);
        ethernet_request(BLOCK_READ, 32'h000, 1, 3, 0, COUNT_HIGH);
        ethernet_request(READ_ONE, 32'h000, 1, 3, 0, SINGLE_COUNT);
        ethernet_request(READ_ONE, 32'h000, 1, 3, 0, TRUNCATED);
        ethernet_request(READ_ONE, 32'h000, 1, 3, 0, LONG_READ);
        ethernet_request(BLOCK_READ, 32'h000, 1, 3, 0, LONG_READ);
        for (int i = 0; i < 4; i++)
            eth_data(i, 32'h3FFFF);
        ethernet_request(BLOCK_WRITE, TABLES + 5 * 2048 + 100, 4, 3, 0, SHORT_WRITE);
        ethernet_request(BLOCK_WRITE, TABLES + 5 * 2048 + 100, 3, 3, 0, LONG_WRITE);
        read_register(TABLES + 5 * 2048 + 100, data);
        void'(eth_check(data == original[0], "malformed_write",
                        $sformatf("table word %05x after a malformed block write, before it %05x", data, original[0])));

        // THE SAME WRITE TWICE
        eth_data(0, 32'h11111111);
        void'(eth_request(WRITE_ONE, 32'h010, 1, 2, 0, 1, 0, $realtime));
        eth_duplicate();
        frames_out();
        replies_in(40000.0);

        // TWO REQUESTS IN FLIGHT
        eth_expect(0, 32'h544D4201);
        void'(eth_request(READ_ONE, 32'h000, 1, 1, 0, 1, 0, $realtime));
        eth_expect(0, 32'h11111111);
        void'(eth_request(READ_ONE, 32'h010, 1, 2, 0, 1, 0, $realtime));
        frames_out();
        replies_in(40000.0);

        ethernet_finish();
    endtask

    // CASE ETH_ERRORS
    task automatic case_eth_errors();
        int count_before;
        int count_after;
        ethernet_setup(1'b0);
        read_register(FRAME_CHECK_ERRORS, count_before);
        dropped_then_answered(FRAME_CHECK, "bad frame check");
        read_register(FRAME_CHECK_ERRORS, count_after);
        void'(eth_check(count_after == count_before + 1, "frame_check_count",
                        $sformatf("0x50B went from %0d to %0d for one bad frame", count_before, count_after)));
        dropped_then_answered(OTHER_MAC, "another MAC address");
        dropped_then_answered(OTHER_IP, "another IP address");
        dropped_then_answered(OTHER_PORT, "another UDP port");
        dropped_then_answered(RUNT, "runt frame");
        dropped_then_answered(OVERSIZE, "oversized frame");
        dropped_then_answered(OPTIONS, "IPv4 options");
        dropped_then_answered(FIRST_FRAGMENT, "first fragment");
        dropped_then_answered(LATER_FRAGMENT, "later fragment");
        dropped_then_answered(IP_CHECKSUM, "IPv4 header checksum");
        dropped_then_answered(IPV6, "IPv6 frame");

        eth_arp(BOARD_IP + 1, 0, $realtime);
        frames_out();
        eth_expect(0, 32'h544D4201);
        ethernet_request(READ_ONE, 32'h000, 1, 0, 1);

        eth_expect(0, 32'h544D4201);
        ethernet_request(READ_ONE, 32'h000, 1, 0, 1, LARGEST);
        ethernet_finish();
    endtask

    // CASE ETH_CLOCKS
    // Register traffic runs beside the readout, so replies and readout
    // frames meet at the transmit arbiter.
    task automatic register_traffic(input int rounds);
        int values[8];
        int address;
        for (int round = 0; round < rounds; round++) begin
            address = TABLES + (round % 16) * 2048 + (round * 53) % 2000;
            for (int i = 0; i < 8; i++)
                eth_expect_unknown(i);
            ethernet_request(BLOCK_READ, address, 8, 0, 8);
            for (int i = 0; i < 8; i++) begin
                values[i] = eth_last_word(i);
                eth_data(i, values[i]);
            end
            ethernet_request(BLOCK_WRITE, address, 8, 0, 8);
            for (int i = 0; i < 8; i++)
                eth_expect(i, values[i]);
            ethernet_request(BLOCK_READ, address, 8, 0, 8);
            ethernet_read(32'h000, 32'h544D4201);
        end
    endtask

    task automatic clocks_phase(input real rx_ppm, input real phy_ppm, input int rounds);
        rx_clock_ppm = rx_ppm;
        phy_clock_ppm = phy_ppm;
        tb_note($sformatf("eth_clocks: rgmii_rxc %.0f ppm, phy_clk125 %.0f ppm", rx_ppm, phy_ppm));
        fork
            register_traffic(rounds);
            l1a_random(rounds * 3, 150, 400);
        join
        eth_echo(600, 2, $realtime);
        frames_out();
        replies_in(40000.0);
    endtask

    task automatic case_eth_clocks();
        watchdog_crossings = 80000;
        ethernet_setup(1'b1);
        learn_output_delay();
        tb_set_mode(TRAFFIC);
        set_readout_destination();
        set_readout(1'b1);
        clocks_phase(100.0, -100.0, 12);
        clocks_phase(-100.0, 100.0, 12);
        clocks_phase(100.0, 100.0, 4);
        clocks_phase(-100.0, -100.0, 4);
        drain(3000);
        readout_accounts(0);
        void'(eth_check(eth_missing() == 0, "nothing_lost", $sformatf("%0d L1As without a frame", eth_missing())));
        ethernet_finish();
    endtask

    // CASE ETH_RESET
    task automatic ethernet_reset();
        write_register(32'h50A, 1);
    endtask

    // The settings are reset by power-on only, so they survive 0x50A.
    task automatic settings_after_reset(input string label);
        int value;
        int expected[8] = '{32'h0002, 32'h00544D42, BOARD_IP, 50001, READOUT_IP, READOUT_MAC_HIGH, READOUT_MAC_LOW,
                            READOUT_PORTS};
        for (int i = 0; i < 8; i++) begin
            read_register(32'h500 + i, value);
            void'(eth_check(value == expected[i], "settings",
                            $sformatf("%s: register %03x reads %08x after an Ethernet reset, set %08x", label,
                                      32'h500 + i, value, expected[i])));
        end
    endtask

    // A block write of 256 words is cut by an Ethernet reset. The words
    // written, read back with one block read, must be a leading part of the
    // block, and without a reply the block must not be whole. Without a
    // reply to the read back nothing can be judged, and written is -1.
    task automatic reset_in_request(input int template_index, input real delay_ns, output int written);
        int address;
        int pattern;
        longint status;
        bit prefix;
        address = TABLES + template_index * 2048;
        pattern = 32'h15A00 + template_index;
        for (int i = 0; i < 256; i++)
            eth_data(i, (pattern + 7 * i) & 32'h3FFFF);
        void'(eth_request(BLOCK_WRITE, address, 256, 0, 0, 256, 0, $realtime));
        frames_out();
        #(delay_ns * 1000.0);
        ethernet_reset();
        eth_give_up(REPLY_OPTIONAL, $realtime);
        #(20000 * 1000.0);
        status = eth_last_status();
        table_block(address, 256);
        written = -1;
        if (eth_last_status() < 0)
            return;
        written = 0;
        prefix = 1'b1;
        for (int i = 0; i < 256; i++) begin
            if (block_words[i] == ((pattern + 7 * i) & 32'h3FFFF)) begin
                if (written != i)
                    prefix = 1'b0;
                written++;
            end
        end
        tb_note($sformatf("reset %.0f ns after a 256-word block write: %0d words written, reply status %0d", delay_ns,
                          written, status));
        void'(eth_check(prefix, "reset_request", $sformatf("the words written by the cut block are not its first %0d", written)));
        void'(eth_check(status < 0 ? written < 256 : written == 256 && status == 256, "reset_request",
                        $sformatf("reply status %0d with %0d of 256 words written", status, written)));
    endtask

    // A reset written over JTAG a few tx125 cycles after a write request has
    // come in leaves the register old or new, and new if a reply came.
    task automatic reset_after_write(input int delay_ns);
        int data;
        int value;
        longint status;
        value = 32'h11110000 + delay_ns;
        eth_data(0, value);
        void'(eth_request(WRITE_ONE, 32'h010, 1, 0, 0, 1, 0, $realtime));
        frames_out();
        #(delay_ns * 1000);
        ethernet_reset();
        eth_give_up(REPLY_OPTIONAL, $realtime);
        #(20000 * 1000.0);
        status = eth_last_status();
        read_register(32'h010, data);
        tb_note($sformatf("reset %0d ns after a write request: reply status %0d, 0x010 reads %08x", delay_ns, status, data));
        void'(eth_check(status < 0 ? data == value || data == 32'h11111111 : data == value, "reset_request",
                        $sformatf("reply status %0d and 0x010 reads %08x after a write of %08x", status, data, value)));
        write_register(32'h010, 32'h11111111);
    endtask

    // A request whose preamble starts in the first rgmii_rxc cycle after
    // rx125_rst ends is served in full or not at all.
    task automatic request_at_reset_end();
        int data;
        bit released;
        longint status;
        eth_data(0, 32'h13572468);
        void'(eth_request(WRITE_ONE, 32'h010, 1, 0, 0, 1, 0, $realtime));
        released = 1'b0;
        fork
            ethernet_reset();
            begin
                fork
                    begin
                        @(posedge dut.rx125_rst);
                        @(negedge dut.rx125_rst);
                        released = 1'b1;
                    end
                    wait_crossings(200);
                join_any
                disable fork;
            end
        join
        if (!eth_check(released, "reset_end", "rx125_rst not asserted and released within 200 crossings of 0x50A")) begin
            eth_give_up(REPLY_FORBIDDEN, $realtime);
            return;
        end
        frames_out();
        #(20000 * 1000.0);
        eth_give_up(REPLY_OPTIONAL, $realtime);
        status = eth_last_status();
        read_register(32'h010, data);
        tb_note($sformatf("request at the end of rx125_rst: reply status %0d, weights read %08x", status, data));
        void'(eth_check(status < 0 ? data == 32'h11111111 : data == 32'h13572468, "reset_end",
                        $sformatf("reply status %0d and 0x010 reads %08x", status, data)));
        if (status >= 0)
            ethernet_write(32'h010, 32'h11111111);
    endtask

    // A JTAG read of an Ethernet register in the first clk120 cycle after
    // tx125_rst ends is refused or served, never half of both.
    task automatic jtag_at_reset_end();
        int data;
        bit error;
        bit released;
        released = 1'b0;
        fork
            ethernet_reset();
            begin
                fork
                    begin
                        @(posedge dut.tx125_rst);
                        @(negedge dut.tx125_rst);
                        released = 1'b1;
                    end
                    wait_crossings(200);
                join_any
                disable fork;
            end
        join
        if (!eth_check(released, "reset_end", "tx125_rst not asserted and released within 200 crossings of 0x50A"))
            return;
        bus_access(1'b0, 32'h502, 0, data, error);
        tb_note($sformatf("JTAG read of 0x502 at the end of tx125_rst: bus_error %0d, data %08x", error, data));
        void'(eth_check(error || data == BOARD_IP, "reset_end", $sformatf("0x502 read %08x without bus_error", data)));
    endtask

    task automatic case_eth_reset();
        int written;
        int first;
        int reached;
        real early;
        real late;
        watchdog_crossings = 80000;
        ethernet_setup(1'b0);
        latency_tracks(last);
        wait_until(last);
        early = tb_latency_early();
        late = tb_latency_late();
        learn_output_delay();
        tb_set_mode(TRAFFIC);
        set_readout_destination();
        set_readout(1'b1);

        // MID-REQUEST
        reached = 0;
        reset_in_request(6, 3000.0, written);
        if (written > 0 && written < 256)
            reached++;
        settings_after_reset("after the reset in a request");
        ethernet_read(32'h000, 32'h544D4201);
        reset_in_request(7, 12000.0, written);
        if (written > 0 && written < 256)
            reached++;
        settings_after_reset("after the second reset in a request");
        ethernet_read(32'h000, 32'h544D4201);
        void'(eth_check(reached > 0, "reset_request", "no reset was seen to land inside the block write"));

        // RESET JUST AFTER A WRITE REQUEST
        for (int delay = 0; delay <= 210; delay += 30)
            reset_after_write(delay);
        settings_after_reset("after the resets behind a write");

        // FIRST CYCLE AFTER THE RESET
        request_at_reset_end();
        settings_after_reset("after the reset before a request");
        jtag_at_reset_end();
        settings_after_reset("after the reset before a JTAG read");
        ethernet_read(32'h000, 32'h544D4201);

        // MID-READOUT
        // The reset comes in the middle of an L1A burst, with frames going
        // out. Each reset may cut one frame whose event was released.
        eth_skip_tolerance(1);
        fork
            l1a_burst(60, 3);
            begin
                wait_for_frames(eth_frames() + 6, 3000);
                ethernet_reset();
            end
        join
        settings_after_reset("after the reset in the readout");
        wait_crossings(200);
        first = eth_l1as();
        l1a_random(20, 60, 200);
        drain(6000);
        for (int e = first; e < eth_l1as(); e++)
            void'(eth_check(eth_framed(e), "reset_readout", $sformatf("L1A %0d after the reset has no frame", e)));
        readout_accounts(1);
        ethernet_read(32'h000, 32'h544D4201);

        // CORE RESET
        // Requests during rst120 are refused whole. The release of rst120
        // may still be crossing to tx125 when the next one comes, so only
        // the request after the lanes are back must be served.
        stop_model();
        set_readout(1'b0);
        machine_clock_on = 1'b0;
        `WAIT_OR_ABORT(dut.rst120, 100, "rst120 not asserted after the machine clock stopped")
        wait_crossings(5);
        eth_expect(0, 32'h544D4201);
        ethernet_request(READ_ONE, 32'h000, 1, REFUSED, 0);
        for (int i = 0; i < 4; i++)
            eth_data(i, 32'h2AAAA);
        ethernet_request(BLOCK_WRITE, TABLES + 9 * 2048, 4, REFUSED, 0);
        machine_clock_on = 1'b1;
        `WAIT_OR_ABORT(!dut.rst120, 500, "rst120 not released after the machine clock returned")
        wait_for_lanes(3000, "after the core reset", 1'b0);
        send_bc0();
        map_lanes_valid(1'b1);
        read_register(TABLES + 9 * 2048, written);
        void'(eth_check(written != 32'h2AAAA, "core_reset", "a block write refused in rst120 changed the table"));
        ethernet_read(32'h000, 32'h544D4201);
        start_model();

        // LATENCY UNCHANGED
        tb_set_mode(QUIET);
        wait_crossings(12);
        latency_tracks(last);
        wait_until(last);
        void'(eth_check(same_latency(tb_latency_early(), early) && same_latency(tb_latency_late(), late), "latency",
                        $sformatf("latency after the Ethernet resets %.3f/%.3f ns, before %.3f/%.3f ns",
                                  tb_latency_early() / 1000.0, tb_latency_late() / 1000.0, early / 1000.0,
                                  late / 1000.0)));
        ethernet_finish();
    endtask

    // CASE READOUT
    task automatic readout_start();
        ethernet_setup(1'b1);
        learn_output_delay();
        tb_set_mode(TRAFFIC);
        set_readout_destination();
    endtask

    task automatic case_readout();
        int first;
        int data;
        int taken;
        watchdog_crossings = 100000;
        readout_start();

        // DISABLED
        l1a_random(3, 20, 40);
        wait_crossings(300);
        void'(eth_check(eth_frames() == 0, "disabled", $sformatf("%0d frames while readout was disabled", eth_frames())));
        set_readout(1'b1);

        // RANDOM L1AS
        l1a_random(20, 20, 400);
        wait_crossings(200);

        // QUEUE, AN L1A IN EVERY CROSSING
        drain(3000);
        first = eth_l1as();
        l1a_burst(20, 1);
        drain(6000);
        for (int e = first; e < first + 5; e++)
            void'(eth_check(eth_framed(e), "queue_limit", $sformatf("L1A %0d of a back-to-back burst has no frame", e - first)));
        taken = 0;
        for (int e = first; e < first + 20 && eth_framed(e); e++)
            taken = e - first + 1;
        tb_note($sformatf("readout: the first %0d L1As of a back-to-back burst were taken", taken));
        void'(eth_check(eth_missing() > 0, "queue_limit", "twenty L1As in twenty crossings were all taken"));

        // R5: AN ETHERNET RESET ALONE AFTER 100 EVENTS
        l1a_random(100 - eth_frames(), 200, 200);
        drain(3000);
        void'(eth_check(eth_frames() == 100, "r5", $sformatf("%0d events before the Ethernet reset, 100 planned",
                                                            eth_frames())));
        ethernet_reset();
        settings_after_reset("R5");
        wait_crossings(200);
        l1a_random(5, 200, 200);
        drain(3000);

        // RESET WITH EVENTS IN THE BUFFER
        // The events skipped by the reload join the lost count.
        eth_skip_tolerance(1);
        l1a_burst(12, 3);
        wait_for_frames(eth_frames() + 2, 3000);
        ethernet_reset();
        settings_after_reset("reset with events in the buffer");
        wait_crossings(200);
        l1a_random(5, 200, 200);
        drain(3000);

        // BUFFER LIMIT
        first = eth_l1as();
        l1a_burst(90, 3);
        drain(20000);
        eth_check_buffer_limit(first, eth_l1as());

        // LATENCY LIMITS
        set_latency(12);
        l1a_random(4, 15, 40);
        set_latency(490);
        l1a_random(4, 15, 40);
        write_register(32'h300, 5);
        read_register(32'h300, data);
        void'(eth_check(data == 12, "latency_range", $sformatf("0x300 written with 5 reads %0d", data)));
        write_register(32'h300, 500);
        read_register(32'h300, data);
        void'(eth_check(data == 490, "latency_range", $sformatf("0x300 written with 500 reads %0d", data)));
        set_latency(128);
        l1a_random(10, 10, 300);
        drain(3000);

        readout_accounts(1);
        ethernet_finish();
    endtask

    // CASE READOUT_WRAP
    // The 9-bit event pointers wrap after 512 events. The buffer is filled
    // first and then kept near its limit while phy_clk125 swings between
    // -100 and +100 ppm.
    task automatic swing_reference(input int crossings);
        for (int step = 0; step < crossings / 100; step++) begin
            phy_clock_ppm = 100.0 * $sin(2.0 * 3.14159265 * step / 40.0);
            wait_crossings(100);
        end
    endtask

    task automatic case_readout_wrap();
        int first;
        watchdog_crossings = 160000;
        readout_start();
        set_readout(1'b1);
        first = eth_l1as();
        fork
            swing_reference(200000);
            begin
                l1a_burst(80, 3);
                l1a_burst(465, 176);
            end
        join_any
        disable fork;
        drain(20000);
        tb_note($sformatf("readout: %0d events sent through the 512-event pointer range", eth_frames()));
        void'(eth_check(eth_frames() > 512, "wrap", $sformatf("only %0d events sent", eth_frames())));
        eth_check_buffer_limit(first, eth_l1as());
        readout_accounts(0);
        ethernet_finish();
    endtask

    // CASE RATES
    // L1As at 100 kHz on average, one every 400 crossings with random
    // spacing. The host polls the occupancy beside the bound it sees.
    task automatic case_rates();
        int events;
        int occupancy;
        int largest;
        real begin_ps;
        longint begin_bytes;
        longint at;
        events = 2000;
        watchdog_crossings = 1000000;
        readout_start();
        set_readout(1'b1);
        begin_ps = $realtime;
        begin_bytes = eth_wire_bytes();
        largest = 0;
        at = now_crossing() + 10;
        for (int i = 0; i < events; i++) begin
            at += 1 + int'(-400.0 * $ln(1.0 - $urandom_range(1000000) / 1000001.0));
            l1a_schedule.push_back(at);
        end
        while (now_crossing() < at) begin
            wait_crossings(500);
            read_register(32'h305, occupancy);
            if (occupancy > largest)
                largest = occupancy;
            if (now_crossing() % 20000 < 500)
                tb_note($sformatf("rates: crossing %0d of %0d, %0d readout frames", now_crossing(), at,
                                  eth_frames()));
        end
        tb_note($sformatf("rates: %0d L1As over %.2f ms, link load %.1f%%, largest event buffer occupancy %0d",
                          events, ($realtime - begin_ps) / 1.0e9,
                          100.0 * (eth_wire_bytes() - begin_bytes) * 8000.0 / ($realtime - begin_ps), largest));
        drain(20000);
        void'(eth_check(eth_missing() == 0, "nothing_lost", $sformatf("%0d of %0d events lost", eth_missing(), events)));
        readout_accounts(0);
        ethernet_finish();
    endtask

    function automatic bit is_ethernet_case(input string text);
        return text == "eth_access" || text == "eth_errors" || text == "eth_clocks" || text == "eth_reset" ||
               text == "readout" || text == "readout_wrap" || text == "rates";
    endfunction

    task automatic run_ethernet_case(input string text);
        if (text == "eth_access")
            case_eth_access();
        else if (text == "eth_errors")
            case_eth_errors();
        else if (text == "eth_clocks")
            case_eth_clocks();
        else if (text == "eth_reset")
            case_eth_reset();
        else if (text == "readout")
            case_readout();
        else if (text == "readout_wrap")
            case_readout_wrap();
        else
            case_rates();
    endtask
