`default_nettype none

// Best-template tree of one key column, with ties going to the lowest template number.
module pattern_tree #(
    parameter integer TEMPLATES = 16
) (
    input  wire                   clk,
    input  wire [TEMPLATES*18-1:0] sums,            // per template: count high, count low, sum high, sum low
    output wire [10:0]            best_rank,
    output wire [4:0]             best_template
);

localparam integer ENTRY_BITS = 16;                 // rank and template number

// Entry count and first node of each level
function [8*64-1:0] level_table;
    input integer templates;
    integer level;
    integer size;
    integer base;
    begin
        size = templates;
        base = 0;
        level_table = {8{64'd0}};
        for (level = 0; level < 8; level = level + 1) begin
            level_table[64*level +: 64] = {base, size};
            base = base + size;
            size = (size + 1) / 2;
        end
    end
endfunction

localparam [8*64-1:0] LEVEL_TABLE = level_table(TEMPLATES);
localparam integer    LEVELS = TEMPLATES > 16 ? 5 : TEMPLATES > 8 ? 4 : 3;
localparam integer    NODES = LEVEL_TABLE[64*LEVELS+32 +: 32] + 1;

genvar template_number, level, index;

// Two register stages inside the tree and the caller's output register keep
// the latency fixed for 9 to 32 templates.
generate
    if (LEVELS < 4) begin : unsupported
        pattern_tree_needs_9_to_32_templates error ();
    end
endgenerate

wire [NODES*ENTRY_BITS-1:0] node;

// RANKS
generate
    for (template_number = 0; template_number < TEMPLATES; template_number = template_number + 1) begin : leaf
        localparam [4:0] NUMBER = template_number;
        wire [17:0] quad = sums[18*template_number +: 18];
        wire [3:0]  count = {1'b0, quad[17:15]} + {1'b0, quad[14:12]};
        wire [6:0]  weight_sum = {1'b0, quad[11:6]} + {1'b0, quad[5:0]};

        assign node[ENTRY_BITS*template_number +: ENTRY_BITS] = {count, weight_sum, NUMBER};
    end
endgenerate

// COMPARE AND SELECT
// The left entry holds the lower template numbers and wins a tie. Levels 1
// and 3 are registered. The borrow of a subtraction is used for the compare,
// because yosys maps a plain magnitude compare with a LUT per bit on top of
// the carry chain.
generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : stage
        localparam integer INPUTS = LEVEL_TABLE[64*(level-1) +: 32];
        localparam integer INPUT_BASE = LEVEL_TABLE[64*(level-1)+32 +: 32];
        localparam integer OUTPUTS = LEVEL_TABLE[64*level +: 32];
        localparam integer OUTPUT_BASE = LEVEL_TABLE[64*level+32 +: 32];

        for (index = 0; index < OUTPUTS; index = index + 1) begin : pick
            wire [ENTRY_BITS-1:0] left = node[ENTRY_BITS*(INPUT_BASE+2*index) +: ENTRY_BITS];
            wire [ENTRY_BITS-1:0] choice;

            if (2 * index + 1 < INPUTS) begin : compare
                wire [ENTRY_BITS-1:0] right = node[ENTRY_BITS*(INPUT_BASE+2*index+1) +: ENTRY_BITS];
                // Only the borrow is used
                /* verilator lint_off UNUSEDSIGNAL */
                wire [11:0] difference = {1'b0, left[ENTRY_BITS-1:5]} - {1'b0, right[ENTRY_BITS-1:5]};
                /* verilator lint_on UNUSEDSIGNAL */
                assign choice = difference[11] ? right : left;
            end else begin : pass
                assign choice = left;
            end

            if (level == 1 || level == 3) begin : held
                reg [ENTRY_BITS-1:0] entry;
                always @(posedge clk)
                    entry <= choice;
                assign node[ENTRY_BITS*(OUTPUT_BASE+index) +: ENTRY_BITS] = entry;
            end else begin : direct
                assign node[ENTRY_BITS*(OUTPUT_BASE+index) +: ENTRY_BITS] = choice;
            end
        end
    end
endgenerate

assign best_rank = node[ENTRY_BITS*(NODES-1)+5 +: 11];
assign best_template = node[ENTRY_BITS*(NODES-1) +: 5];

endmodule

`default_nettype wire
