// Behavioural model of the ECP5 IDDRX1F input register.
`timescale 1ps/1ps
`default_nettype none

// D is sampled on both edges of SCLK. The bit sampled on rising edge k
// appears on Q0 and the bit sampled on the falling edge after it on Q1,
// both from rising edge k+1 to k+2. This one-cycle pipeline is assumed
// from the vendor's other DDR input cells and has not been checked against
// an ECP5 model.
module IDDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    // Global set/reset is not modelled.
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample;
    reg fall_sample;

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            rise_sample <= 1'b0;
        else
            rise_sample <= D;
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end

endmodule

`default_nettype wire
