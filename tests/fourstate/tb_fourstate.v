// Four-state run of the top level through a power-on reset, checking that no output is unknown after it.
`timescale 1ps/1ps
`default_nettype none

module tb_fourstate;

reg         ttc_clk = 1'b0;
reg         board_reset_n = 1'b0;
reg  [31:0] lanes = 32'd0;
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
reg         phy_clk125 = 1'b0;

tmb_top dut (
    .ttc_clk_p     (ttc_clk),
    .ttc_l1a_p     (1'b0),
    .ttc_bc0_p     (1'b0),
    .ttc_resync_p  (1'b0),
    .lane_p        (lanes),
    .gem_clk       (1'b0),
    .gem_data      (56'd0),
    .prim0_data    (prim0_data),
    .prim1_data    (prim1_data),
    .prim_clk      (prim_clk),
    .phy_clk125    (phy_clk125),
    .rgmii_rxc     (1'b0),
    .rgmii_rx_ctl  (1'b0),
    .rgmii_rxd     (4'd0),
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

// CLOCKS
// The crossing clock at 40.079 MHz and the PHY reference at 125 MHz.
always #12475 ttc_clk = ~ttc_clk;
always #4000 phy_clk125 = ~phy_clk125;

// OUTPUT CHECK
// Every output pin except the tri-stated MDIO is sampled on each edge of
// the crossing clock from 2 us after the reset is released.
wire [70:0] outputs = {prim0_data, prim1_data, prim_clk, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc,
                       phy_reset_n, led, test_point, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n};
reg         checking = 1'b0;
integer     checks = 0;
integer     failures = 0;
integer     core_edges = 0;
integer     clock_edges = 0;

// The check means nothing unless the core has left its reset and the
// forwarded clock runs.
always @(posedge dut.clk120)
    if (checking && dut.rst120 === 1'b0)
        core_edges = core_edges + 1;

always @(posedge prim_clk)
    if (checking)
        clock_edges = clock_edges + 1;

always @(ttc_clk)
    if (checking) begin
        checks = checks + 1;
        if (^outputs === 1'bx) begin
            failures = failures + 1;
            if (failures <= 10)
                $display("unknown output at %0t ps: %b", $time, outputs);
        end
    end

initial begin
    #1000000;
    board_reset_n = 1'b1;
    #2000000;
    checking = 1'b1;
    #20000000;
    if (core_edges < 2000 || clock_edges < 700) begin
        $display("core out of reset for %0d clk120 edges, %0d prim_clk edges", core_edges, clock_edges);
        failures = failures + 1;
    end
    $display("RESULT %s fourstate.reset checks=%0d failures=%0d", failures == 0 ? "PASS" : "FAIL", checks, failures);
    $finish;
end

endmodule

`default_nettype wire
