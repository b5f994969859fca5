// Behavioural model of the ECP5 CLKDIVF clock divider, divide by 2 only.
`timescale 1ps/1ps
`default_nettype none

// RST holds CDIVX low. The first rising edge of CLKI after RST falls drives
// CDIVX high, and every later rising edge toggles it, so the divider phase
// is set by the CLKI edge that follows the release. The clock-to-out delay
// of 300 ps is an assumed figure. ALIGNWD is ignored.
module CLKDIVF #(
    /* verilator lint_off UNUSEDPARAM */
    // Global set/reset is not modelled.
    parameter GSR = "DISABLED",
    /* verilator lint_on UNUSEDPARAM */
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire ALIGNWD,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire CDIVX
);

    localparam integer DELAY_PS = 300;

    reg divided;

    initial begin
        divided = 1'b0;
        if (DIV != "2.0") begin
            $display("CLKDIVF %m: DIV %0s is not modelled", DIV);
            $finish;
        end
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST)
            divided <= 1'b0;
        else
            divided <= ~divided;
    end

    assign #(DELAY_PS) CDIVX = divided;

endmodule

`default_nettype wire
