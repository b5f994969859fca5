// Behavioural model of the ECP5 USRMCLK, which has no visible effect here.
`timescale 1ps/1ps
`default_nettype none

// The configuration clock pin is not a port of the design, so the model
// only accepts the connections.
/* verilator lint_off UNUSEDSIGNAL */
module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);
endmodule
/* verilator lint_on UNUSEDSIGNAL */

`default_nettype wire
