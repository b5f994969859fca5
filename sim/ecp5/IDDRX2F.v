// Behavioural model of the ECP5 IDDRX2F 1:4 input deserializer.
`timescale 1ps/1ps
`default_nettype none

// D is sampled on both edges of ECLK. At each rising edge of SCLK the last
// four samples are taken as one group: the samples at the ECLK rising edge
// that launched this SCLK edge and at the three ECLK edges before it. Q0
// carries the earliest of the four and Q3 the latest. A group appears on
// Q0 to Q3 at the next rising edge of SCLK, one SCLK cycle after it was
// taken. This pipeline is assumed, not taken from a vendor model, and the
// grouping needs SCLK to lag its ECLK edge, as it does behind CLKDIVF.
// ALIGNWD is not modelled, because nextpnr leaves it unconnected.
module IDDRX2F #(
    /* verilator lint_off UNUSEDPARAM */
    // Global set/reset is not modelled.
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire ALIGNWD,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire Q0,
    output wire Q1,
    output wire Q2,
    output wire Q3
);

    reg [1:0] rise_samples;     // bit 0 is the later sample
    reg [1:0] fall_samples;
    reg [3:0] group;
    reg [3:0] out;

    // ECLK SAMPLES
    always @(posedge ECLK or posedge RST) begin
        if (RST)
            rise_samples <= 2'b00;
        else
            rise_samples <= {rise_samples[0], D};
    end

    always @(negedge ECLK or posedge RST) begin
        if (RST)
            fall_samples <= 2'b00;
        else
            fall_samples <= {fall_samples[0], D};
    end

    // SCLK GROUP AND OUTPUT
    // Earliest to latest: older falling, older rising, later falling, later
    // rising sample.
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            group <= 4'd0;
            out   <= 4'd0;
        end else begin
            group <= {rise_samples[0], fall_samples[0], rise_samples[1], fall_samples[1]};
            out   <= group;
        end
    end

    assign {Q3, Q2, Q1, Q0} = out;

endmodule

`default_nettype wire
