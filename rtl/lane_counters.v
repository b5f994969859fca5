// Bad word, slot error and retrain counters of the 32 lanes, held in one memory.
`default_nettype none

module lane_counters (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] bad_event,
    input  wire [31:0] slot_error_event,
    input  wire [31:0] retrain_event,
    input  wire        read_request,
    input  wire [1:0]  read_array,        // 0 bad words, 1 slot errors, 2 retrains
    input  wire [4:0]  read_lane,
    output reg         read_done,
    output reg  [31:0] read_value
);

    // Each counter has a 4-bit pending count in registers. Every cycle the
    // three counters of one lane add their pending counts to their totals in
    // memory, so a lane is visited every 32 cycles. A counter gets at most
    // one event a crossing, so the pending count stays below 12. The host
    // reads a copy of the totals, written with them, and adds the pending
    // count. The first pass after reset writes the pending counts without
    // the old totals, which clears the memory.

    // PENDING COUNTS
    reg  [31:0]  visit;               // one-hot, the lane being visited
    reg  [4:0]   visit_lane;
    reg  [383:0] pending;             // lane l, array a in bits 4(32a+l)+3:4(32a+l)
    wire [95:0]  events = {retrain_event, slot_error_event, bad_event};
    integer c;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pending <= 384'd0;
        end else begin
            for (c = 0; c < 96; c = c + 1) begin
                if (visit[c % 32])
                    pending[4*c +: 4] <= {3'd0, events[c]};
                else if (events[c] && pending[4*c +: 4] != 4'd15)
                    pending[4*c +: 4] <= pending[4*c +: 4] + 4'd1;
            end
        end
    end

    // one-hot selections, as AND-OR trees
    function [11:0] lane_pending(input [31:0] select, input [383:0] counts);
        integer l;
        begin
            lane_pending = 12'd0;
            for (l = 0; l < 32; l = l + 1)
                if (select[l])
                    lane_pending = lane_pending | {counts[4*(64+l) +: 4], counts[4*(32+l) +: 4], counts[4*l +: 4]};
        end
    endfunction

    wire [11:0] visit_pending = lane_pending(visit, pending);
    wire [3:0]  visit_bad     = visit_pending[3:0];
    wire [3:0]  visit_slot    = visit_pending[7:4];
    wire [3:0]  visit_retrain = visit_pending[11:8];

    // TOTALS
    // One memory per array and a copy of each for the host. The block
    // memory output is registered in the fabric before the add, because its
    // clock-to-out takes most of a cycle. A read never uses a word written
    // in the same cycle (the engine writes the lane visited two cycles
    // earlier, and the host waits while its lane is on the way), so the
    // read-during-write logic is left out.
    reg        clearing;
    reg        read_valid;
    reg        read_clear;
    reg [4:0]  read_lane_stage;
    reg [11:0] read_add;
    reg        add_valid;
    reg        add_clear;
    reg [4:0]  add_lane;
    reg [11:0] add_pending;
    reg [4:0]  host_lane;
    wire [95:0] copy_held;

    genvar a;
    generate
        for (a = 0; a < 3; a = a + 1) begin : arrays
            (* ram_style = "block", no_rw_check *)
            reg [31:0] totals [0:31];
            (* ram_style = "block", no_rw_check *)
            reg [31:0] totals_copy [0:31];
            reg [31:0] total_read;
            reg [31:0] total_keep;
            reg [31:0] copy_read;
            reg [31:0] copy_keep;

            wire [31:0] base       = add_clear ? 32'd0 : total_keep;
            wire [31:0] write_data = base + {28'd0, add_pending[4*a +: 4]};

            always @(posedge clk) begin
                if (add_valid) begin
                    totals[add_lane]      <= write_data;
                    totals_copy[add_lane] <= write_data;
                end
                total_read <= totals[visit_lane];
                copy_read  <= totals_copy[host_lane];
                total_keep <= total_read;
                copy_keep  <= copy_read;
            end

            assign copy_held[32*a +: 32]  = copy_keep;
        end
    endgenerate

    // VISITS
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            visit           <= 32'd1;
            visit_lane      <= 5'd0;
            clearing        <= 1'b1;
            read_valid      <= 1'b0;
            read_clear      <= 1'b0;
            read_lane_stage <= 5'd0;
            read_add        <= 12'd0;
            add_valid       <= 1'b0;
            add_clear       <= 1'b0;
            add_lane        <= 5'd0;
            add_pending     <= 12'd0;
        end else begin
            visit           <= {visit[30:0], visit[31]};
            visit_lane      <= visit_lane + 5'd1;
            if (visit_lane == 5'd31)
                clearing <= 1'b0;
            read_valid      <= 1'b1;
            read_clear      <= clearing;
            read_lane_stage <= visit_lane;
            read_add        <= {visit_retrain, visit_slot, visit_bad};
            add_valid       <= read_valid;
            add_clear       <= read_clear;
            add_lane        <= read_lane_stage;
            add_pending     <= read_add;
        end
    end

    // HOST READS
    // The copy is read when no update of the same lane is on its way, so the
    // total and the pending count are taken at one instant.
    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] ARM    = 3'd1;
    localparam [2:0] FETCH  = 3'd2;
    localparam [2:0] HOLD   = 3'd3;
    localparam [2:0] ANSWER = 3'd4;

    reg [2:0]  host_state;
    reg [1:0]  host_array;
    reg [31:0] host_select;
    reg [3:0] host_pending;
    reg       host_fresh;

    // The lane is in the read stage or the add stage in this cycle when it
    // was visited one or two cycles ago, which is registered a cycle ahead.
    reg        host_in_way;
    wire       host_clear_of_way = !host_in_way;

    always @(posedge clk)
        host_in_way <= (host_lane == visit_lane) || (read_valid && host_lane == read_lane_stage);
    wire [11:0] host_lane_pending = lane_pending(host_select, pending);
    reg [31:0] host_total;

    always @(*) begin
        case (host_array)
            2'd0:    host_total = copy_held[31:0];
            2'd1:    host_total = copy_held[63:32];
            default: host_total = copy_held[95:64];
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            host_state   <= IDLE;
            host_lane    <= 5'd0;
            host_array   <= 2'd0;
            host_select  <= 32'd0;
            host_pending <= 4'd0;
            host_fresh   <= 1'b0;
            read_done    <= 1'b0;
            read_value   <= 32'd0;
        end else begin
            read_done <= 1'b0;
            case (host_state)
                IDLE: begin
                    if (read_request) begin
                        host_state  <= ARM;
                        host_lane   <= read_lane;
                        host_array  <= read_array;
                        host_select <= 32'd1 << read_lane;
                    end
                end
                FETCH: begin
                    if (host_clear_of_way) begin
                        host_state   <= HOLD;
                        host_pending <= (host_array == 2'd0) ? host_lane_pending[3:0] :
                                        (host_array == 2'd1) ? host_lane_pending[7:4] : host_lane_pending[11:8];
                        host_fresh   <= !clearing || host_lane < visit_lane;
                    end
                end
                ARM:  host_state <= FETCH;
                HOLD: host_state <= ANSWER;
                default: begin
                    host_state <= IDLE;
                    read_done  <= 1'b1;
                    read_value <= (host_fresh ? host_total : 32'd0) + {28'd0, host_pending};
                end
            endcase
        end
    end

endmodule

`default_nettype wire
