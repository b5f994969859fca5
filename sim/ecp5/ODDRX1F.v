// Behavioural model of the ECP5 ODDRX1F output register.
`timescale 1ps/1ps
`default_nettype none

// D0 and D1 are captured together on the rising edge of SCLK. Q carries D0
// for the high half of the cycle that starts at that edge and D1 for its low
// half, so a pair presented before rising edge k is at the pin from edge k
// to edge k+1. This is the pipeline of the vendor's other single-rate DDR
// output cells. We assume the ECP5 cell has the same, and this has not been
// checked against a vendor model.
module ODDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    // Global set/reset is not modelled.
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    // One register drives Q on both edges, so Q never glitches between the
    // two halves in simulation.
    reg q_register;
    reg fall_data;

    always @(posedge SCLK or negedge SCLK or posedge RST) begin
        if (RST) begin
            q_register <= 1'b0;
            fall_data  <= 1'b0;
        end else if (SCLK) begin
            q_register <= D0;
            fall_data  <= D1;
        end else begin
            q_register <= fall_data;
        end
    end

    assign Q = q_register;

endmodule

`default_nettype wire
