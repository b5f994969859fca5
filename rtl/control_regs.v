// Identity and trigger registers on the internal register bus.
`default_nettype none

module control_regs (
    input  wire        clk,
    input  wire        rst,             // power-on reset only, never rst120

    // REGISTER BUS
    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [17:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output wire        bus_ready,
    output wire [31:0] bus_rdata,
    output wire        bus_error,

    // STATUS
    input  wire [31:0] lane_locked,

    // SETTINGS
    output reg  [31:0] weights,
    output reg  [3:0]  threshold,
    output reg  [2:0]  stretch,
    output reg  [1:0]  left_read_phase,
    output reg  [1:0]  right_read_phase,
    output reg  [1:0]  lane_crossing_offset,
    output reg  [31:0] lane_mask,
    output reg  [11:0] bx_offset,
    output reg  [1:0]  ttc_phase
);

    localparam [31:0] IDENTITY = 32'h544D4201;

    localparam [17:0] ADDR_ID        = 18'h00000;
    localparam [17:0] ADDR_WEIGHTS   = 18'h00010;
    localparam [17:0] ADDR_TRIGGER   = 18'h00011;
    localparam [17:0] ADDR_LANE_READ = 18'h00012;
    localparam [17:0] ADDR_LANE_MASK = 18'h00013;
    localparam [17:0] ADDR_LOCKED    = 18'h00014;
    localparam [17:0] ADDR_BX_OFFSET = 18'h00015;
    localparam [17:0] ADDR_TTC_PHASE = 18'h00016;

    // ADDRESS DECODE
    reg known;
    reg [31:0] read_value;

    always @(*) begin
        known      = 1'b1;
        read_value = 32'd0;
        case (bus_addr)
            ADDR_ID:        read_value = IDENTITY;
            ADDR_WEIGHTS:   read_value = weights;
            ADDR_TRIGGER:   read_value = {25'd0, stretch, threshold};
            ADDR_LANE_READ: read_value = {26'd0, lane_crossing_offset, right_read_phase, left_read_phase};
            ADDR_LANE_MASK: read_value = lane_mask;
            ADDR_LOCKED:    read_value = lane_locked;
            ADDR_BX_OFFSET: read_value = {20'd0, bx_offset};
            ADDR_TTC_PHASE: read_value = {30'd0, ttc_phase};
            default:        known      = 1'b0;
        endcase
    end

    // ANSWERS
    reg answer;
    reg answer_error;
    reg [31:0] answer_data;

    wire request = bus_valid & ~bus_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            answer       <= 1'b0;
            answer_error <= 1'b0;
            answer_data  <= 32'd0;
        end else begin
            answer       <= request;
            answer_error <= request & ~known;
            answer_data  <= (request & ~bus_write) ? read_value : 32'd0;
        end
    end

    assign bus_ready = answer;
    assign bus_error = answer_error;
    assign bus_rdata = answer_data;

    // REGISTER WRITES
    // The settings survive a loss of the crossing PLL. The bus decoder
    // stops every request as soon as rst120 rises and forwards none until
    // it ends, so no write is enabled while clk120 is stopped or when it
    // comes back.
    wire write = request & bus_write;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            weights              <= 32'h11111111;
            threshold            <= 4'd5;
            stretch              <= 3'd3;
            left_read_phase      <= 2'd0;
            right_read_phase     <= 2'd0;
            lane_crossing_offset <= 2'd0;
            lane_mask            <= 32'd0;
            bx_offset            <= 12'd0;
            ttc_phase            <= 2'd1;
        end else if (write) begin
            case (bus_addr)
                ADDR_WEIGHTS:
                    weights <= bus_wdata;
                ADDR_TRIGGER: begin
                    threshold <= bus_wdata[3:0];
                    stretch   <= bus_wdata[6:4];
                end
                ADDR_LANE_READ: begin
                    left_read_phase      <= bus_wdata[1:0];
                    right_read_phase     <= bus_wdata[3:2];
                    lane_crossing_offset <= bus_wdata[5:4];
                end
                ADDR_LANE_MASK:
                    lane_mask <= bus_wdata;
                ADDR_BX_OFFSET:
                    bx_offset <= bus_wdata[11:0];
                ADDR_TTC_PHASE:
                    ttc_phase <= bus_wdata[1:0];
                default: ;
            endcase
        end
    end

endmodule

`default_nettype wire
