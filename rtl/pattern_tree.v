// Best-template tree of one key column, with ties to the lowest template number.
`default_nettype none

module pattern_tree #(
    parameter integer TEMPLATES = 16
) (
    input  wire                    clk,
    input  wire [TEMPLATES*10-1:0] ranks,            // without the key layer
    input  wire [4:0]              key_term,         // key layer hit and weight, one cycle after ranks
    output wire [10:0]             best_rank,
    output wire [4:0]              best_template
);

localparam integer RANK_BITS = 10;
localparam integer ENTRY_BITS = RANK_BITS + 5;      // rank and template number

// Entry count and first node of each level
function [8*64-1:0] level_table;  /* verilator coverage_off */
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
endfunction  /* verilator coverage_on */

function integer tree_levels;  /* verilator coverage_off */
    input integer templates;
    integer size;
    begin
        tree_levels = 0;
        for (size = templates; size > 1; size = (size + 1) / 2)
            tree_levels = tree_levels + 1;
    end
endfunction  /* verilator coverage_on */

localparam [8*64-1:0] LEVEL_TABLE = level_table(TEMPLATES);
localparam integer    LEVELS = tree_levels(TEMPLATES);
localparam integer    NODES = LEVEL_TABLE[64*LEVELS+32 +: 32] + 1;

genvar template_number, level, index;

// The register after level 2 and the caller's output register give the same
// latency for 5 to 32 templates. With four or fewer the last level would be
// the registered one, a cycle apart from the key layer totals beside it, so
// any other count stops elaboration here.
generate
    if (TEMPLATES < 5 || TEMPLATES > 32) begin : unsupported
        pattern_tree_needs_5_to_32_templates error ();
    end
endgenerate

// The root's rank is taken from the totals beside the last compare.
/* verilator lint_off UNUSEDSIGNAL */
wire [NODES*ENTRY_BITS-1:0] node;
/* verilator lint_on UNUSEDSIGNAL */
wire [NODES-1:0]            decision;          // right entry taken, per node

// LEAVES
generate
    for (template_number = 0; template_number < TEMPLATES; template_number = template_number + 1) begin : leaf
        localparam [4:0] NUMBER = template_number;
        assign node[ENTRY_BITS*template_number +: ENTRY_BITS] = {ranks[RANK_BITS*template_number +: RANK_BITS], NUMBER};
    end
endgenerate

// COMPARE AND SELECT
// The left entry holds the lower template numbers and wins a tie. The compare
// takes the borrow of a subtraction, because yosys maps a plain magnitude
// compare to the carry chain plus a LUT per bit.
generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : stage
        localparam integer INPUTS = LEVEL_TABLE[64*(level-1) +: 32];
        localparam integer INPUT_BASE = LEVEL_TABLE[64*(level-1)+32 +: 32];
        localparam integer OUTPUTS = LEVEL_TABLE[64*level +: 32];
        localparam integer OUTPUT_BASE = LEVEL_TABLE[64*level+32 +: 32];

        for (index = 0; index < OUTPUTS; index = index + 1) begin : pick
            localparam integer OUT = ENTRY_BITS * (OUTPUT_BASE + index);
            wire [ENTRY_BITS-1:0] left = node[ENTRY_BITS*(INPUT_BASE+2*index) +: ENTRY_BITS];
            wire [ENTRY_BITS-1:0] right;
            wire                  take_right;

            if (2 * index + 1 < INPUTS) begin : compare
                // Only the borrow is used
                /* verilator lint_off UNUSEDSIGNAL */
                wire [RANK_BITS:0] difference = {1'b0, left[ENTRY_BITS-1:5]} - {1'b0, right[ENTRY_BITS-1:5]};
                /* verilator lint_on UNUSEDSIGNAL */

                assign right = node[ENTRY_BITS*(INPUT_BASE+2*index+1) +: ENTRY_BITS];
                assign take_right = difference[RANK_BITS];
            end else begin : pass
                assign right = left;
                assign take_right = 1'b0;
            end

            assign decision[OUTPUT_BASE+index] = take_right;

            if (level == 2) begin : held
                reg [ENTRY_BITS-1:0] entry;
                always @(posedge clk)
                    entry <= take_right ? right : left;
                assign node[OUT +: ENTRY_BITS] = entry;
            end else begin : direct
                assign node[OUT +: ENTRY_BITS] = take_right ? right : left;
            end
        end
    end
endgenerate

// KEY LAYER
// The key layer term is the same for every template, so it is added to both
// entries of the last level beside the compare and left out of every compare.
// The weight sum stays below 128, so the hit adds to the layer count alone.
localparam integer LAST = LEVEL_TABLE[64*(LEVELS-1)+32 +: 32];

wire [10:0] key_value   = {3'b000, key_term[4], 3'b000, key_term[3:0]};
wire [10:0] left_total  = {1'b0, node[ENTRY_BITS*LAST+5 +: RANK_BITS]} + key_value;
wire [10:0] right_total = {1'b0, node[ENTRY_BITS*(LAST+1)+5 +: RANK_BITS]} + key_value;

assign best_rank = decision[NODES-1] ? right_total : left_total;
assign best_template = node[ENTRY_BITS*(NODES-1) +: 5];

endmodule

`default_nettype wire
