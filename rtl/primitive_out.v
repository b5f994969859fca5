`default_nettype none

// Output of the two primitives and their forwarded clock through ODDRX1F on clk120.
module primitive_out (
    input  wire        clk,
    /* verilator lint_off SYNCASYNCNET */
    // The output registers take rst asynchronously, so the pins go low at once.
    input  wire        rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        prim_valid,
    input  wire [31:0] prim0,
    input  wire [31:0] prim1,
    output wire [15:0] prim0_data,
    output wire [15:0] prim1_data,
    output wire        prim_clk
);

// CROSSING HOLD
// phase counts the clk120 cycles of the output crossing. A crossing without
// prim_valid sends empty primitives.
reg [1:0]  phase;
reg [31:0] hold0;
reg [31:0] hold1;

always @(posedge clk) begin
    if (rst) begin
        phase <= 2'd0;
        hold0 <= 32'd0;
        hold1 <= 32'd0;
    end else if (prim_valid) begin
        phase <= 2'd0;
        hold0 <= prim0;
        hold1 <= prim1;
    end else begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (phase == 2'd2) begin
            hold0 <= 32'd0;
            hold1 <= 32'd0;
        end
    end
end

// HALF-CYCLE PATTERN
// Each half of the crossing lasts three half-cycles of clk120, so the
// middle cycle carries the end of the first half and the start of the
// second. The clock rises one half-cycle into each half and falls one
// half-cycle into the second. The pattern is decoded from the hold
// registers straight into the output registers, so the first half leaves
// two cycles after prim_valid.
wire [31:0] first_half  = {hold1[31:16], hold0[31:16]};
wire [31:0] second_half = {hold1[15:0], hold0[15:0]};
wire [31:0] rise_data   = (phase == 2'd2) ? second_half : first_half;    // D0 of the 32 data pins
wire [31:0] fall_data   = (phase == 2'd0) ? first_half : second_half;    // D1
wire        rise_clock  = (phase == 2'd1);
wire        fall_clock  = (phase != 2'd2);

// OUTPUT REGISTERS
wire [31:0] pins;

genvar i;
generate
    for (i = 0; i < 32; i = i + 1) begin : data_pin
        ODDRX1F data_register (
            .SCLK (clk),
            .RST  (rst),
            .D0   (rise_data[i]),
            .D1   (fall_data[i]),
            .Q    (pins[i])
        );
    end
endgenerate

ODDRX1F clock_register (
    .SCLK (clk),
    .RST  (rst),
    .D0   (rise_clock),
    .D1   (fall_clock),
    .Q    (prim_clk)
);

assign prim0_data = pins[15:0];
assign prim1_data = pins[31:16];

endmodule

`default_nettype wire
