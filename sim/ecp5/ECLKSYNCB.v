// Behavioural model of the ECP5 ECLKSYNCB edge clock gate.
`timescale 1ps/1ps
`default_nettype none

// STOP is taken on the falling edge of ECLKI, so ECLKO stops and restarts
// with whole pulses and never glitches. The insertion delay of 100 ps is an
// assumed figure.
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    localparam integer DELAY_PS = 100;

    reg stopped;

    initial stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign #(DELAY_PS) ECLKO = ECLKI & ~stopped;

endmodule

`default_nettype wire
