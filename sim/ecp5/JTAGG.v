// Behavioural model of the ECP5 JTAGG user access to the TAP.
`timescale 1ps/1ps
`default_nettype none

// The JTAG pins are dedicated and never ports of a design, so the TAP is
// driven from inside the model: by the tasks at the end, or by forcing tck,
// tms and tdi. Without them TCK never runs and the TAP stays in
// Test-Logic-Reset, so the user side is idle.
//
// We assume an 8-bit instruction register with ER1 = 0x32 and ER2 = 0x38,
// and that JSHIFT, JUPDATE, JCE1, JCE2, JRTI1, JRTI2 and JRSTN change on the
// falling edge of TCK, as the control outputs of the reference TAP
// controller of IEEE 1149.1 do. Neither has been checked against a vendor
// model. Instructions other than ER1 and ER2 select a one-bit bypass
// register.
module JTAGG #(
    parameter ER1 = "ENABLED",
    parameter ER2 = "ENABLED"
) (
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire TCK,
    input  wire TMS,
    input  wire TDI,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire JTDO2,
    input  wire JTDO1,
    output wire TDO,
    output wire JTDI,
    output wire JTCK,
    output reg  JRTI2,
    output reg  JRTI1,
    output reg  JSHIFT,
    output reg  JUPDATE,
    output reg  JRSTN,
    output reg  JCE2,
    output reg  JCE1
);

    localparam [7:0] ER1_CODE    = 8'h32;
    localparam [7:0] ER2_CODE    = 8'h38;
    localparam [7:0] IDCODE_CODE = 8'hE0;

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam [3:0] SELECT_DR        = 4'd2;
    localparam [3:0] CAPTURE_DR       = 4'd3;
    localparam [3:0] SHIFT_DR         = 4'd4;
    localparam [3:0] EXIT1_DR         = 4'd5;
    localparam [3:0] PAUSE_DR         = 4'd6;
    localparam [3:0] EXIT2_DR         = 4'd7;
    localparam [3:0] UPDATE_DR        = 4'd8;
    localparam [3:0] SELECT_IR        = 4'd9;
    localparam [3:0] CAPTURE_IR       = 4'd10;
    localparam [3:0] SHIFT_IR         = 4'd11;
    localparam [3:0] EXIT1_IR         = 4'd12;
    localparam [3:0] PAUSE_IR         = 4'd13;
    localparam [3:0] EXIT2_IR         = 4'd14;
    localparam [3:0] UPDATE_IR        = 4'd15;

    // TAP SIGNALS
    // The test clock period is a variable, so a testbench can change it.
    reg  tck;
    reg  tms;
    reg  tdi;
    real half_period_ps;

    reg [3:0] state;
    reg [7:0] instruction;
    reg [7:0] instruction_shift;
    reg       bypass;
    reg       tdo_out;

    initial begin
        tck               = 1'b0;
        tms               = 1'b1;
        tdi               = 1'b0;
        half_period_ps    = 50000.0;
        state             = TEST_LOGIC_RESET;
        instruction       = IDCODE_CODE;
        instruction_shift = 8'd0;
        bypass            = 1'b0;
        tdo_out           = 1'b0;
        JRTI1             = 1'b0;
        JRTI2             = 1'b0;
        JSHIFT            = 1'b0;
        JUPDATE           = 1'b0;
        JRSTN             = 1'b0;
        JCE1              = 1'b0;
        JCE2              = 1'b0;
    end

    assign JTCK = tck;
    assign JTDI = tdi;
    assign TDO  = tdo_out;

    wire er1 = (ER1 == "ENABLED") && (instruction == ER1_CODE);
    wire er2 = (ER2 == "ENABLED") && (instruction == ER2_CODE);

    // STATE MACHINE
    always @(posedge tck) begin
        case (state)
            TEST_LOGIC_RESET: state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state <= tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state <= tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state <= tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state <= tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state <= tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state <= tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state <= tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state <= tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state <= tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state <= tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state <= tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state <= tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state <= tms ? UPDATE_IR : SHIFT_IR;
            default:          state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase

        case (state)
            CAPTURE_IR: instruction_shift <= 8'h01;
            SHIFT_IR:   instruction_shift <= {tdi, instruction_shift[7:1]};
            CAPTURE_DR: bypass <= 1'b0;
            SHIFT_DR:   bypass <= tdi;
            default: ;
        endcase
    end

    // FALLING EDGE OUTPUTS
    always @(negedge tck) begin
        if (state == TEST_LOGIC_RESET)
            instruction <= IDCODE_CODE;
        else if (state == UPDATE_IR)
            instruction <= instruction_shift;

        JRSTN   <= (state != TEST_LOGIC_RESET);
        JSHIFT  <= (state == SHIFT_DR);
        JUPDATE <= (state == UPDATE_DR);
        JCE1    <= er1 && (state == CAPTURE_DR || state == SHIFT_DR);
        JCE2    <= er2 && (state == CAPTURE_DR || state == SHIFT_DR);
        JRTI1   <= er1 && (state == RUN_TEST_IDLE);
        JRTI2   <= er2 && (state == RUN_TEST_IDLE);

        if (state == SHIFT_IR)
            tdo_out <= instruction_shift[0];
        else if (state == SHIFT_DR)
            tdo_out <= er1 ? JTDO1 : er2 ? JTDO2 : bypass;
        else
            tdo_out <= 1'b0;
    end

    // TESTBENCH TASKS
    // Each step sets TMS and TDI with TCK low, samples TDO into sampled_tdo
    // just before the rising edge and ends on the falling edge. Scans start
    // and end in Run-Test/Idle, and bit 0 is shifted first.
    reg sampled_tdo;

    initial sampled_tdo = 1'b0;

    task step;
        input tms_value;
        input tdi_value;
        begin
            tms = tms_value;
            tdi = tdi_value;
            #(half_period_ps);
            sampled_tdo = tdo_out;
            tck = 1'b1;
            #(half_period_ps);
            tck = 1'b0;
        end
    endtask

    task reset_tap;
        integer i;
        begin
            for (i = 0; i < 5; i = i + 1)
                step(1'b1, 1'b0);
            step(1'b0, 1'b0);
        end
    endtask

    task idle;
        input integer cycles;
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                step(1'b0, 1'b0);
        end
    endtask

    task scan_ir;
        input [7:0] value;
        integer i;
        begin
            step(1'b1, 1'b0);
            step(1'b1, 1'b0);
            step(1'b0, 1'b0);
            step(1'b0, 1'b0);
            for (i = 0; i < 8; i = i + 1)
                step(i == 7, value[i]);
            step(1'b1, 1'b0);
            step(1'b0, 1'b0);
        end
    endtask

    task scan_dr;
        input  [63:0]  value;
        input  integer length;
        output [63:0]  captured;
        integer i;
        begin
            captured = 64'd0;
            step(1'b1, 1'b0);
            step(1'b0, 1'b0);
            step(1'b0, 1'b0);
            for (i = 0; i < length; i = i + 1) begin
                step(i == length - 1, value[i]);
                captured[i] = sampled_tdo;
            end
            step(1'b1, 1'b0);
            step(1'b0, 1'b0);
        end
    endtask

endmodule

`default_nettype wire
