// Register bus master reached through the ECP5 user JTAG instructions.
`default_nettype none

module jtag_bridge (
    // REGISTER BUS, CLK120
    input  wire        clk,
    output reg         bus_valid,
    output reg         bus_write,
    output reg  [17:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ready,
    input  wire [31:0] bus_rdata,
    input  wire        bus_error
);

    localparam integer REQUEST_BITS = 51;    // {write, address, data}
    localparam integer REPLY_BITS   = 34;    // {idle, error, data}

    // TAP
    // The dedicated JTAG pins are not ports of the design, so the pin side of
    // the cell is left open.
    wire jtck;
    wire jtdi;
    wire jshift;
    wire jupdate;
    wire jrstn;
    wire jce1;
    wire jce2;
    wire jtdo;

    /* verilator lint_off PINCONNECTEMPTY */
    JTAGG #(
        .ER1 ("ENABLED"),
        .ER2 ("ENABLED")
    ) tap (
        .TCK     (),
        .TMS     (),
        .TDI     (),
        .TDO     (),
        .JTDO1   (jtdo),
        .JTDO2   (jtdo),
        .JTDI    (jtdi),
        .JTCK    (jtck),
        .JRTI1   (),
        .JRTI2   (),
        .JSHIFT  (jshift),
        .JUPDATE (jupdate),
        .JRSTN   (jrstn),
        .JCE1    (jce1),
        .JCE2    (jce2)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // HANDSHAKE STATE
    // The two toggles are set only by configuration and never by a reset, so
    // the sides cannot disagree after a TAP reset or a core reset. A request
    // is pending while they differ.
    reg        request_toggle;          // JTCK
    reg        request_write;           // JTCK, held while pending
    reg [17:0] request_addr;
    reg [31:0] request_wdata;
    reg [1:0]  answer_sync;             // JTCK
    reg [1:0]  request_sync;            // clk120
    reg        answer_toggle;           // clk120
    reg        reply_error;             // clk120, held while idle
    reg [31:0] reply_data;

    initial begin
        request_toggle = 1'b0;
        request_write  = 1'b0;
        request_addr   = 18'd0;
        request_wdata  = 32'd0;
        answer_sync    = 2'b00;
        request_sync   = 2'b00;
        answer_toggle  = 1'b0;
        reply_error    = 1'b0;
        reply_data     = 32'd0;
        bus_valid      = 1'b0;
        bus_write      = 1'b0;
        bus_addr       = 18'd0;
        bus_wdata      = 32'd0;
    end

    // SCAN, JTCK
    // JCE1 and JCE2 are high in Capture-DR and Shift-DR of their instruction,
    // while JSHIFT and JUPDATE follow the TAP state whatever the instruction,
    // so an update starts a request only after an ER1 capture. The capture
    // also decides whether the request will be taken, so the host knows from
    // the idle bit it reads whether the word it is shifting in is used.
    reg [REQUEST_BITS-1:0] shifter;
    reg                    armed;

    wire idle    = (answer_sync[1] == request_toggle);
    wire capture = (jce1 | jce2) & ~jshift;
    wire shift   = (jce1 | jce2) & jshift;
    wire [REPLY_BITS-1:0] reply = idle ? {1'b1, reply_error, reply_data} : {REPLY_BITS{1'b0}};

    always @(posedge jtck)
        answer_sync <= {answer_sync[0], answer_toggle};

    always @(posedge jtck) begin
        if (capture)
            shifter <= {{(REQUEST_BITS - REPLY_BITS){1'b0}}, reply};
        else if (shift)
            shifter <= {jtdi, shifter[REQUEST_BITS-1:1]};
    end

    always @(posedge jtck or negedge jrstn) begin
        if (!jrstn)
            armed <= 1'b0;
        else if (jupdate)
            armed <= 1'b0;
        else if (capture)
            armed <= jce1 & idle;
    end

    always @(posedge jtck) begin
        if (jupdate && armed) begin
            request_write  <= shifter[50];
            request_addr   <= shifter[49:32];
            request_wdata  <= shifter[31:0];
            request_toggle <= ~request_toggle;
        end
    end

    assign jtdo = shifter[0];

    // BUS ACCESS, CLK120
    // The request fields have been stable for at least one clk120 cycle when
    // the toggle is seen, and stay so until the answer toggle returns. A core
    // reset is not seen here. The bus decoder answers every request with an
    // error while clk120 is in reset.
    wire pending = (request_sync[1] != answer_toggle);

    always @(posedge clk) begin
        request_sync <= {request_sync[0], request_toggle};

        if (bus_valid) begin
            if (bus_ready) begin
                bus_valid     <= 1'b0;
                reply_error   <= bus_error;
                reply_data    <= bus_error ? 32'd0 : bus_rdata;
                answer_toggle <= ~answer_toggle;
            end
        end else if (pending) begin
            bus_valid <= 1'b1;
            bus_write <= request_write;
            bus_addr  <= request_addr;
            bus_wdata <= request_wdata;
        end
    end

endmodule

`default_nettype wire
