// Arbitration of the register bus masters and address decode onto the clk120 units.
`default_nettype none

module bus_mux (
    input  wire        clk,
    input  wire        rst,

    // ETHERNET MASTER, FIRST PRIORITY
    input  wire        ethernet_valid,
    input  wire        ethernet_write,
    input  wire [17:0] ethernet_addr,
    input  wire [31:0] ethernet_wdata,
    output wire        ethernet_ready,

    // JTAG MASTER, SECOND PRIORITY
    input  wire        jtag_valid,
    input  wire        jtag_write,
    input  wire [17:0] jtag_addr,
    input  wire [31:0] jtag_wdata,
    output wire        jtag_ready,

    // ANSWER TO BOTH MASTERS, WITH THEIR READY
    output wire [31:0] bus_rdata,
    output wire        bus_error,

    // REQUEST OF THE GRANTED MASTER
    output wire        bus_write,
    output wire [17:0] bus_addr,
    output wire [31:0] bus_wdata,

    // TRIGGER REGISTERS, 0x00000 TO 0x000FF
    output wire        regs_valid,
    input  wire        regs_ready,
    input  wire [31:0] regs_rdata,
    input  wire        regs_error,

    // LANE REGISTERS, 0x00100 TO 0x001FF
    output wire        lane_valid,
    input  wire        lane_ready,
    input  wire [31:0] lane_rdata,
    input  wire        lane_error,

    // BEND AND POSITION TABLES, 0x20000 TO 0x2FFFF
    output wire        table_valid,
    input  wire        table_ready,
    input  wire [31:0] table_rdata,
    input  wire        table_error
);

    // IN-RESET FLAG
    // rst is asserted asynchronously, so it is used as data only behind two
    // samples of its own. The flag rises two cycles into a reset and falls
    // with rst, which is released on a clock edge. Configuration starts it
    // set, together with rst.
    reg reset_sample;
    reg reset_seen;

    initial begin
        reset_sample = 1'b1;
        reset_seen   = 1'b1;
    end

    /* verilator lint_off SYNCASYNCNET */
    // rst is sampled here on purpose, behind two registers.
    always @(posedge clk) begin
        reset_sample <= rst;
        reset_seen   <= reset_sample;
    end
    /* verilator lint_on SYNCASYNCNET */

    wire in_reset = rst & reset_seen;

    // GRANT
    // A master is granted in an idle cycle and keeps the bus until its
    // answer, so the grant never changes during an access. Both masters
    // must hold their request until they see their ready.
    reg granted;                        // an access is in progress
    reg owner;                          // 0 Ethernet, 1 JTAG
    reg local_answer;

    initial begin
        granted      = 1'b0;
        owner        = 1'b0;
        local_answer = 1'b0;
    end

    wire answer = regs_ready | lane_ready | table_ready | local_answer;

    always @(posedge clk) begin
        if (granted) begin
            if (answer)
                granted <= 1'b0;
        end else if (ethernet_valid) begin
            granted <= 1'b1;
            owner   <= 1'b0;
        end else if (jtag_valid) begin
            granted <= 1'b1;
            owner   <= 1'b1;
        end
    end

    wire request = granted & (owner ? jtag_valid : ethernet_valid);

    assign bus_write = owner ? jtag_write : ethernet_write;
    assign bus_addr  = owner ? jtag_addr  : ethernet_addr;
    assign bus_wdata = owner ? jtag_wdata : ethernet_wdata;

    // DECODE
    // Addresses of units that are not built (GEM map, monitors, Ethernet)
    // are answered here as unknown.
    wire regs_selected  = (bus_addr[17:8]  == 10'h000);
    wire lane_selected  = (bus_addr[17:8]  == 10'h001);
    wire table_selected = (bus_addr[17:16] == 2'b10);
    wire any_selected   = regs_selected | lane_selected | table_selected;

    // rst blocks the request at once, so no unit serves or answers inside
    // rst120, and the in-reset flag then answers it with an error. The
    // register file is not reset by rst120, and a write that meets the
    // assertion may be lost or partly done. That is accepted because rst120
    // rises only on a board reset, which clears the register file as well,
    // or on a loss of lock, when no clk120 edge can be trusted.
    //
    // A unit never sees the request in the cycle of a local answer. At the
    // end of a reset the flag falls while that answer is out, and the unit
    // would otherwise serve a request that was already refused.
    wire forward = request & ~rst & ~local_answer;

    assign regs_valid  = forward & regs_selected;
    assign lane_valid  = forward & lane_selected;
    assign table_valid = forward & table_selected;

    // LOCAL ERROR ANSWER
    wire local_request = request & ~answer & (in_reset | ~any_selected);

    always @(posedge clk)
        local_answer <= local_request;

    // RETURN
    assign ethernet_ready = granted & ~owner & answer;
    assign jtag_ready     = granted &  owner & answer;

    assign bus_error = (regs_ready  & regs_error)
                     | (lane_ready  & lane_error)
                     | (table_ready & table_error)
                     | local_answer;
    assign bus_rdata = ({32{regs_ready}}  & regs_rdata)
                     | ({32{lane_ready}}  & lane_rdata)
                     | ({32{table_ready}} & table_rdata);

endmodule

`default_nettype wire
