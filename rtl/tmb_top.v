// Top level of the trigger motherboard image.
`default_nettype none

module tmb_top (
    // TTC, BANK 7
    input  wire        ttc_clk_p,
    input  wire        ttc_l1a_p,
    input  wire        ttc_bc0_p,
    input  wire        ttc_resync_p,

    // CATHODE LANES, BANKS 7 AND 2
    input  wire [31:0] lane_p,

    // GEM CLUSTER BUS, BANK 6
    input  wire        gem_clk,
    input  wire [55:0] gem_data,

    // TRIGGER PRIMITIVES, BANK 3
    output wire [15:0] prim0_data,
    output wire [15:0] prim1_data,
    output wire        prim_clk,

    // RGMII AND PHY MANAGEMENT, BANK 0
    input  wire        phy_clk125,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    // STATUS AND RESET, BANK 4
    output wire [7:0]  led,
    output wire [7:0]  test_point,
    input  wire        board_reset_n,

    // CONFIGURATION FLASH, BANK 8
    output wire        flash_cs_n,
    output wire        flash_mosi,
    /* verilator lint_off UNUSEDSIGNAL */
    // The image does not read the flash.
    input  wire        flash_miso,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        flash_wp_n,
    output wire        flash_hold_n
);

    // CLOCKS AND RESETS
    wire clk40;
    wire clk120;
    wire eclk_left;
    wire eclk_right;
    wire sclk_left;
    wire sclk_right;
    wire tx125;
    wire rst40;
    wire rst120;
    wire power_on_rst120;
    wire sclk_left_rst;
    wire sclk_right_rst;
    wire tx125_rst;
    wire gem_clk40;
    wire gem_rst;
    wire rx125;
    wire rx125_rst;
    wire pll_left_lock;
    wire pll_right_lock;
    wire pll_gem_lock;
    wire eclk_stop_left;
    wire eclk_stop_right;
    wire sclk_divider_reset_left;
    wire sclk_divider_reset_right;
    wire side_reset_left;
    wire side_reset_right;
    wire gem_reset_request;
    wire ethernet_reset_request;

    clock_reset clocks (
        .ttc_clk                  (ttc_clk_p),
        .gem_clk                  (gem_clk),
        .phy_clk125               (phy_clk125),
        .rgmii_rxc                (rgmii_rxc),
        .board_reset_n            (board_reset_n),
        .eclk_stop_left           (eclk_stop_left),
        .eclk_stop_right          (eclk_stop_right),
        .sclk_divider_reset_left  (sclk_divider_reset_left),
        .sclk_divider_reset_right (sclk_divider_reset_right),
        .side_reset_left          (side_reset_left),
        .side_reset_right         (side_reset_right),
        .gem_reset_request        (gem_reset_request),
        .ethernet_reset_request   (ethernet_reset_request),
        .clk40                    (clk40),
        .clk120                   (clk120),
        .eclk_left                (eclk_left),
        .eclk_right               (eclk_right),
        .sclk_left                (sclk_left),
        .sclk_right               (sclk_right),
        .gem_clk40                (gem_clk40),
        .tx125                    (tx125),
        .rx125                    (rx125),
        .rst40                    (rst40),
        .rst120                   (rst120),
        .power_on_rst120          (power_on_rst120),
        .sclk_left_rst            (sclk_left_rst),
        .sclk_right_rst           (sclk_right_rst),
        .gem_rst                  (gem_rst),
        .tx125_rst                (tx125_rst),
        .rx125_rst                (rx125_rst),
        .pll_left_lock            (pll_left_lock),
        .pll_right_lock           (pll_right_lock),
        .pll_gem_lock             (pll_gem_lock)
    );

    // SETTINGS
    wire [31:0] weights;
    wire [3:0]  threshold;
    wire [2:0]  stretch;
    wire [1:0]  left_read_phase;
    wire [1:0]  right_read_phase;
    wire [1:0]  lane_crossing_offset;
    wire [31:0] lane_mask;
    wire [11:0] bx_offset;
    wire [1:0]  ttc_phase;

    // CROSSING TIMER
    wire [1:0]  phase;
    wire [11:0] bx;
    wire        phase_locked;
    wire        bc0;
    wire        l1a;
    wire        bx_settled;
    wire        resync;
    wire        bx_valid;

    crossing_timer timer (
        .clk40        (clk40),
        .rst40        (rst40),
        .clk120       (clk120),
        .rst120       (rst120),
        .ttc_l1a      (ttc_l1a_p),
        .ttc_bc0      (ttc_bc0_p),
        .ttc_resync   (ttc_resync_p),
        .bx_offset    (bx_offset),
        .ttc_phase    (ttc_phase),
        .phase        (phase),
        .bx           (bx),
        .phase_locked (phase_locked),
        .bx_valid     (bx_valid),
        .bx_settled   (bx_settled),
        .bc0          (bc0),
        .l1a          (l1a),
        .resync       (resync)
    );

    // HOST BUS
    // The Ethernet register master has the first priority and the JTAG
    // bridge the second. A testbench can force the JTAG request nets.
    wire        bus_valid;
    wire        bus_write;
    wire [17:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_ready;
    wire [31:0] bus_rdata;
    wire        bus_error;

    jtag_bridge host_bridge (
        .clk       (clk120),
        .bus_valid (bus_valid),
        .bus_write (bus_write),
        .bus_addr  (bus_addr),
        .bus_wdata (bus_wdata),
        .bus_ready (bus_ready),
        .bus_rdata (bus_rdata),
        .bus_error (bus_error)
    );

    wire        ethernet_valid;
    wire        ethernet_write;
    wire [17:0] ethernet_addr;
    wire [31:0] ethernet_wdata;
    wire        ethernet_ready;

    wire        unit_write;
    wire [17:0] unit_addr;
    wire [31:0] unit_wdata;
    wire        regs_valid;
    wire        regs_ready;
    wire [31:0] regs_rdata;
    wire        regs_error;
    wire        lane_bus_valid;
    wire        lane_bus_ready;
    wire [31:0] lane_bus_rdata;
    wire        lane_bus_error;
    wire        table_valid;
    wire        table_ready;
    wire [31:0] table_rdata;
    wire        table_error;

    wire        gem_bus_valid;
    wire        gem_bus_ready;
    wire [31:0] gem_bus_rdata;
    wire        gem_bus_error;
    wire        event_bus_valid;
    wire        event_bus_ready;
    wire [31:0] event_bus_rdata;
    wire        event_bus_error;
    wire        monitor_valid;
    wire        monitor_ready;
    wire [31:0] monitor_rdata;
    wire        monitor_error;
    wire        settings_valid;
    wire        settings_ready;
    wire [31:0] settings_rdata;
    wire        settings_error;

    bus_mux bus (
        .clk            (clk120),
        .rst            (rst120),
        .ethernet_valid (ethernet_valid),
        .ethernet_write (ethernet_write),
        .ethernet_addr  (ethernet_addr),
        .ethernet_wdata (ethernet_wdata),
        .ethernet_ready (ethernet_ready),
        .jtag_valid     (bus_valid),
        .jtag_write     (bus_write),
        .jtag_addr      (bus_addr),
        .jtag_wdata     (bus_wdata),
        .jtag_ready     (bus_ready),
        .bus_rdata      (bus_rdata),
        .bus_error      (bus_error),
        .bus_write      (unit_write),
        .bus_addr       (unit_addr),
        .bus_wdata      (unit_wdata),
        .regs_valid     (regs_valid),
        .regs_ready     (regs_ready),
        .regs_rdata     (regs_rdata),
        .regs_error     (regs_error),
        .lane_valid     (lane_bus_valid),
        .lane_ready     (lane_bus_ready),
        .lane_rdata     (lane_bus_rdata),
        .lane_error     (lane_bus_error),
        .gem_valid      (gem_bus_valid),
        .gem_ready      (gem_bus_ready),
        .gem_rdata      (gem_bus_rdata),
        .gem_error      (gem_bus_error),
        .event_valid    (event_bus_valid),
        .event_ready    (event_bus_ready),
        .event_rdata    (event_bus_rdata),
        .event_error    (event_bus_error),
        .monitor_valid  (monitor_valid),
        .monitor_ready  (monitor_ready),
        .monitor_rdata  (monitor_rdata),
        .monitor_error  (monitor_error),
        .settings_valid (settings_valid),
        .settings_ready (settings_ready),
        .settings_rdata (settings_rdata),
        .settings_error (settings_error),
        .table_valid    (table_valid),
        .table_ready    (table_ready),
        .table_rdata    (table_rdata),
        .table_error    (table_error)
    );

    // REGISTERS
    wire [31:0] lane_locked;

    control_regs registers (
        .clk                  (clk120),
        .rst                  (power_on_rst120),
        .bus_valid            (regs_valid),
        .bus_write            (unit_write),
        .bus_addr             (unit_addr),
        .bus_wdata            (unit_wdata),
        .bus_ready            (regs_ready),
        .bus_rdata            (regs_rdata),
        .bus_error            (regs_error),
        .lane_locked          (lane_locked),
        .weights              (weights),
        .threshold            (threshold),
        .stretch              (stretch),
        .left_read_phase      (left_read_phase),
        .right_read_phase     (right_read_phase),
        .lane_crossing_offset (lane_crossing_offset),
        .lane_mask            (lane_mask),
        .bx_offset            (bx_offset),
        .ttc_phase            (ttc_phase)
    );

    // LANES
    wire         lanes_valid;
    wire         lanes_skipped;
    wire         lanes_read;
    wire [383:0] lane_words;
    wire [31:0]  lane_used;
    wire [31:0]  slot_used;
    wire [31:0]  lane_lost;
    /* verilator lint_off UNUSEDSIGNAL */
    // The sclk state is read through the lane registers (0x105).
    wire [1:0]   sides_ready;
    wire [31:0]  sclk_restarts;
    /* verilator lint_on UNUSEDSIGNAL */

    lane_frontend lanes (
        .lane_p                   (lane_p),
        .eclk_left                (eclk_left),
        .eclk_right               (eclk_right),
        .sclk_left                (sclk_left),
        .sclk_right               (sclk_right),
        .sclk_left_rst            (sclk_left_rst),
        .sclk_right_rst           (sclk_right_rst),
        .eclk_stop_left           (eclk_stop_left),
        .eclk_stop_right          (eclk_stop_right),
        .sclk_divider_reset_left  (sclk_divider_reset_left),
        .sclk_divider_reset_right (sclk_divider_reset_right),
        .side_reset_left          (side_reset_left),
        .side_reset_right         (side_reset_right),
        .clk120                   (clk120),
        .rst120                   (rst120),
        .power_on_rst120          (power_on_rst120),
        .phase                    (phase),
        .bx                       (bx),
        .left_read_phase          (left_read_phase),
        .right_read_phase         (right_read_phase),
        .lane_crossing_offset     (lane_crossing_offset),
        .lane_mask                (lane_mask),
        .bus_valid                (lane_bus_valid),
        .bus_write                (unit_write),
        .bus_addr                 (unit_addr),
        .bus_wdata                (unit_wdata),
        .bus_ready                (lane_bus_ready),
        .bus_rdata                (lane_bus_rdata),
        .bus_error                (lane_bus_error),
        .lanes_valid              (lanes_valid),
        .lanes_skipped            (lanes_skipped),
        .lanes_read               (lanes_read),
        .lane_words               (lane_words),
        .lane_used                (slot_used),
        .lane_locked              (lane_locked),
        .lane_lost                (lane_lost),
        .sides_ready              (sides_ready),
        .sclk_restarts            (sclk_restarts)
    );

    // No lane word is used until bx has been set by a BC0 since rst120, so
    // every hit enters the image at the fixed latency.
    assign lane_used = slot_used & {32{bx_settled}};

    // GEM RECEIVER
    wire [255:0] gem_layers;
    wire [111:0] gem_slots;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         gem_link_up;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0]  gem_clock_khz;
    wire         gem_clock_measured;

    gem_receiver gem (
        .gem_data           (gem_data),
        .gem_clk40          (gem_clk40),
        .gem_rst            (gem_rst),
        .pll_gem_lock       (pll_gem_lock),
        .clk120             (clk120),
        .rst120             (rst120),
        .power_on_rst120    (power_on_rst120),
        .phase              (phase),
        .bx                 (bx),
        .bx_settled         (bx_settled),
        .left_read_phase    (left_read_phase),
        .right_read_phase   (right_read_phase),
        .gem_clock_khz      (gem_clock_khz),
        .gem_clock_measured (gem_clock_measured),
        .bus_valid          (gem_bus_valid),
        .bus_write          (unit_write),
        .bus_addr           (unit_addr),
        .bus_wdata          (unit_wdata),
        .bus_ready          (gem_bus_ready),
        .bus_rdata          (gem_bus_rdata),
        .bus_error          (gem_bus_error),
        .gem_layers         (gem_layers),
        .gem_slots          (gem_slots),
        .gem_link_up        (gem_link_up),
        .gem_reset_request  (gem_reset_request)
    );

    // TRIGGER PATH
    wire          image_valid;
    wire [19:0]   image_load;
    wire [1023:0] image;

    triad_image image_builder (
        .clk         (clk120),
        .rst         (rst120),
        .lanes_read  (lanes_read),
        .lanes_valid (lanes_valid),
        .lane_words  (lane_words),
        .lane_used   (lane_used),
        .gem_layers  (gem_layers),
        .stretch     (stretch),
        .image_valid (image_valid),
        .image_load  (image_load),
        .image       (image)
    );

    // SETTINGS OF THE CROSSING
    // Weights, threshold and stretch are copied in the lanes_valid cycle, in
    // which the triad decoder also takes its stretch for a presented crossing
    // (it takes it in every lanes_read cycle), so a write never splits a
    // crossing. The pattern array takes the weights with image_valid,
    // candidate_select takes the threshold with key_valid of slice 0 and the
    // dead time with slice_valid of slice 2 (the merge). The two delay lines
    // are derived from those latencies, which must be updated whenever
    // pattern_array or candidate_select is retimed.
    localparam integer ARRAY_LATENCY   = 5;    // image_valid to key_valid of slice 0
    localparam integer MERGE_LATENCY   = 5;    // key_valid of slice 0 to the merge
    localparam integer THRESHOLD_DELAY = ARRAY_LATENCY;
    localparam integer STRETCH_DELAY   = ARRAY_LATENCY + MERGE_LATENCY;
    localparam integer PRIM_CYCLES     = 16;   // lanes_valid to prim_valid

    // register file reset values
    localparam [31:0] WEIGHTS_RESET   = 32'h11111111;
    localparam [3:0]  THRESHOLD_RESET = 4'd5;
    localparam [2:0]  STRETCH_RESET   = 3'd3;

    reg [31:0] crossing_weights;
    reg [3:0]  crossing_threshold;
    reg [2:0]  crossing_stretch;

    always @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            crossing_weights   <= WEIGHTS_RESET;
            crossing_threshold <= THRESHOLD_RESET;
            crossing_stretch   <= STRETCH_RESET;
        end else if (lanes_valid) begin
            crossing_weights   <= weights;
            crossing_threshold <= threshold;
            crossing_stretch   <= stretch;
        end
    end

    reg [4*THRESHOLD_DELAY-1:0] threshold_line;
    reg [3*STRETCH_DELAY-1:0]   stretch_line;

    always @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            threshold_line <= {THRESHOLD_DELAY{THRESHOLD_RESET}};
            stretch_line   <= {STRETCH_DELAY{STRETCH_RESET}};
        end else begin
            threshold_line <= {threshold_line[4*THRESHOLD_DELAY-5:0], crossing_threshold};
            stretch_line   <= {stretch_line[3*STRETCH_DELAY-4:0], crossing_stretch};
        end
    end

    wire [3:0] select_threshold = threshold_line[4*THRESHOLD_DELAY-1 -: 4];
    wire [2:0] select_stretch   = stretch_line[3*STRETCH_DELAY-1 -: 3];

    wire           key_valid;
    wire [1:0]     key_slice;
    wire [43*11-1:0] key_rank;
    wire [43*5-1:0]  key_template;
    wire [599:0]     slice_image;

    pattern_array patterns (
        .clk          (clk120),
        .image_valid  (image_valid),
        .image_load   (image_load),
        .image        (image),
        .weights      (crossing_weights),
        .key_valid    (key_valid),
        .key_slice    (key_slice),
        .key_rank     (key_rank),
        .key_template (key_template),
        .slice_image  (slice_image)
    );

    wire        winners_valid;
    wire [1:0]  winner_found;
    wire [13:0] winner_key;
    wire [9:0]  winner_template;
    wire [21:0] winner_rank;
    wire [5:0]  winner_source;
    wire        slice_valid;
    wire [1:0]  slice_index;
    wire [13:0] slice_key;
    wire [9:0]  slice_template;

    candidate_select selection (
        .clk             (clk120),
        .rst             (rst120),
        .key_valid       (key_valid),
        .key_slice       (key_slice),
        .key_rank        (key_rank),
        .key_template    (key_template),
        .threshold       (select_threshold),
        .stretch         (select_stretch),
        .winners_valid   (winners_valid),
        .winner_found    (winner_found),
        .winner_key      (winner_key),
        .winner_template (winner_template),
        .winner_rank     (winner_rank),
        .winner_source   (winner_source),
        .slice_valid     (slice_valid),
        .slice_index     (slice_index),
        .slice_key       (slice_key),
        .slice_template  (slice_template)
    );

    wire        prim_valid;
    wire [31:0] prim0;
    wire [31:0] prim1;

    lookup tables (
        .clk             (clk120),
        .rst             (rst120),
        .slice_image     (slice_image),
        .slice_valid     (slice_valid),
        .slice_index     (slice_index),
        .slice_key       (slice_key),
        .slice_template  (slice_template),
        .winners_valid   (winners_valid),
        .winner_found    (winner_found),
        .winner_key      (winner_key),
        .winner_template (winner_template),
        .winner_rank     (winner_rank),
        .winner_source   (winner_source),
        .bus_valid       (table_valid),
        .bus_write       (unit_write),
        .bus_addr        (unit_addr),
        .bus_wdata       (unit_wdata),
        .bus_ready       (table_ready),
        .bus_rdata       (table_rdata),
        .bus_error       (table_error),
        .prim_valid      (prim_valid),
        .prim0           (prim0),
        .prim1           (prim1)
    );

    // SKIPPED CROSSINGS
    // A crossing read too soon after the last one reaches the output in the
    // cycle its prim_valid would have had, and gives the output its phase.
    reg [PRIM_CYCLES-1:0] skip_line;

    always @(posedge clk120 or posedge rst120) begin
        if (rst120)
            skip_line <= {PRIM_CYCLES{1'b0}};
        else
            skip_line <= {skip_line[PRIM_CYCLES-2:0], lanes_skipped};
    end

    primitive_out output_stage (
        .clk        (clk120),
        .rst        (rst120),
        .phase      (phase),
        .prim_valid (prim_valid),
        .prim_skip  (skip_line[PRIM_CYCLES-1]),
        .prim0      (prim0),
        .prim1      (prim1),
        .prim0_data (prim0_data),
        .prim1_data (prim1_data),
        .prim_clk   (prim_clk)
    );

`ifndef SYNTHESIS
    // SCHEDULE CHECK
    // Simulation stops when two crossings enter the array less than three
    // cycles apart, when prim_valid or a skipped crossing does not come
    // PRIM_CYCLES after its lanes_valid, or when the units no longer take
    // their settings in the cycles that the delay lines assume. The delay
    // checks wait for the lines to fill after rst120.
    reg [STRETCH_DELAY-1:0] valid_line;
    reg [PRIM_CYCLES-1:0]   lanes_line;
    reg [4:0]               settled_cycles;

    always @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            valid_line     <= {STRETCH_DELAY{1'b0}};
            lanes_line     <= {PRIM_CYCLES{1'b0}};
            settled_cycles <= 5'd0;
        end else begin
            valid_line <= {valid_line[STRETCH_DELAY-2:0], image_valid};
            lanes_line <= {lanes_line[PRIM_CYCLES-2:0], lanes_valid};
            if (settled_cycles != 5'h1f)
                settled_cycles <= settled_cycles + 5'd1;
        end
    end

    wire threshold_taken = key_valid && key_slice == 2'd0;
    wire stretch_taken   = slice_valid && slice_index == 2'd2;

    always @(posedge clk120) begin
        if (!rst120 && image_valid && (valid_line[0] || valid_line[1])) begin
            $display("%m: crossings %s cycles apart at %t", valid_line[0] ? "one" : "two", $time);
            $stop;
        end
        if (settled_cycles == 5'h1f && (threshold_taken != valid_line[THRESHOLD_DELAY-1] ||
                                        stretch_taken != valid_line[STRETCH_DELAY-1] ||
                                        prim_valid != lanes_line[PRIM_CYCLES-1])) begin
            $display("%m: settings or skip delay lines no longer match the schedule at %t", $time);
            $stop;
        end
    end
`endif

    // LATENCY RING AND EVENT BUILDER
    wire         event_ready;
    wire [31:0]  event_number;
    wire [11:0]  event_bx;
    wire [8:0]   event_latency;
    wire [31:0]  event_lost;
    wire [559:0] event_row_data;
    wire [2:0]   event_row;
    wire         event_release;

    event_builder events (
        .clk120         (clk120),
        .rst120         (rst120),
        .phase          (phase),
        .bx             (bx),
        .bx_valid       (bx_valid),
        .l1a            (l1a),
        .resync         (resync),
        .lanes_valid    (lanes_valid),
        .lane_words     (lane_words),
        .gem_slots      (gem_slots),
        .prim_valid     (prim_valid),
        .prim0          (prim0),
        .prim1          (prim1),
        .bus_valid      (event_bus_valid),
        .bus_write      (unit_write),
        .bus_addr       (unit_addr),
        .bus_wdata      (unit_wdata),
        .bus_ready      (event_bus_ready),
        .bus_rdata      (event_bus_rdata),
        .bus_error      (event_bus_error),
        .tx125          (tx125),
        .tx125_rst      (tx125_rst),
        .event_ready    (event_ready),
        .event_number   (event_number),
        .event_bx       (event_bx),
        .event_latency  (event_latency),
        .event_lost     (event_lost),
        .event_row      (event_row),
        .event_row_data (event_row_data),
        .event_release  (event_release)
    );

    // ETHERNET
    ethernet network (
        .clk120                 (clk120),
        .rst120                 (rst120),
        .power_on_rst120        (power_on_rst120),
        .tx125                  (tx125),
        .tx125_rst              (tx125_rst),
        .rx125                  (rx125),
        .rx125_rst              (rx125_rst),
        .rgmii_rx_ctl           (rgmii_rx_ctl),
        .rgmii_rxd              (rgmii_rxd),
        .rgmii_txc              (rgmii_txc),
        .rgmii_tx_ctl           (rgmii_tx_ctl),
        .rgmii_txd              (rgmii_txd),
        .phy_mdc                (phy_mdc),
        .phy_mdio               (phy_mdio),
        .phy_reset_n            (phy_reset_n),
        .bus_valid              (settings_valid),
        .bus_write              (unit_write),
        .bus_addr               (unit_addr),
        .bus_wdata              (unit_wdata),
        .bus_ready              (settings_ready),
        .bus_rdata              (settings_rdata),
        .bus_error              (settings_error),
        .ethernet_valid         (ethernet_valid),
        .ethernet_write         (ethernet_write),
        .ethernet_addr          (ethernet_addr),
        .ethernet_wdata         (ethernet_wdata),
        .ethernet_ready         (ethernet_ready),
        .ethernet_rdata         (bus_rdata),
        .ethernet_error         (bus_error),
        .ethernet_reset_request (ethernet_reset_request),
        .event_ready            (event_ready),
        .event_number           (event_number),
        .event_bx               (event_bx),
        .event_latency          (event_latency),
        .event_lost             (event_lost),
        .event_row              (event_row),
        .event_row_data         (event_row_data),
        .event_release          (event_release)
    );


    // CONFIGURATION FLASH
    // Unused by the image. The flash is deselected and its clock held low.
    USRMCLK flash_clock (
        .USRMCLKI  (1'b0),
        .USRMCLKTS (1'b0)
    );

    assign flash_cs_n   = 1'b1;
    assign flash_mosi   = 1'b0;
    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    // MONITORS, LEDS AND TEST POINTS
    monitors monitor (
        .clk120             (clk120),
        .rst120             (rst120),
        .power_on_rst120    (power_on_rst120),
        .clk40              (clk40),
        .sclk_left          (sclk_left),
        .sclk_right         (sclk_right),
        .gem_clk40          (gem_clk40),
        .rx125              (rx125),
        .tx125              (tx125),
        .pll_left_lock      (pll_left_lock),
        .pll_right_lock     (pll_right_lock),
        .pll_gem_lock       (pll_gem_lock),
        .phase              (phase),
        .bx                 (bx),
        .bx_valid           (bx_valid),
        .bc0                (bc0),
        .l1a                (l1a),
        .phase_locked       (phase_locked),
        .lanes_valid        (lanes_valid),
        .image_valid        (image_valid),
        .prim_valid         (prim_valid),
        .lane_locked        (lane_locked),
        .lane_lost          (lane_lost),
        .bus_valid          (monitor_valid),
        .bus_write          (unit_write),
        .bus_addr           (unit_addr),
        .bus_wdata          (unit_wdata),
        .bus_ready          (monitor_ready),
        .bus_rdata          (monitor_rdata),
        .bus_error          (monitor_error),
        .gem_clock_khz      (gem_clock_khz),
        .gem_clock_measured (gem_clock_measured),
        .led                (led),
        .test_point         (test_point)
    );

endmodule

`default_nettype wire
