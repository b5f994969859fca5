`default_nettype none

// Template scoring array that keeps the best template at 43 key columns, one key slice per cycle.

// The unit has no reset, so the valid strobes take their power-up value from
// the bitstream and are flushed by image_valid within six cycles.
/* verilator lint_off PROCASSINIT */
module pattern_array (
    input  wire               clk,
    input  wire               image_valid,
    input  wire [1023:0]      image,
    input  wire [31:0]        weights,
    output reg                key_valid = 1'b0,
    output reg  [1:0]         key_slice = 2'd0,
    output reg  [43*11-1:0]   key_rank,
    output reg  [43*5-1:0]    key_template
);

`include "templates.vh"

// GEOMETRY
localparam integer COLUMNS = 43;
localparam integer LAYERS = 8;
localparam integer PAIRS = LAYERS / 2;
localparam integer STRIPS = 128;
localparam integer WIDTH = STRIPS + 2 * TEMPLATE_REACH;   // padded layer
localparam integer RANK_BITS = 11;

// ELABORATION TABLES
// The generate blocks below read these tables thousands of times. They use
// part-selects only, because yosys takes about 10 ms per constant function call.

// Centres sign-extended to 32 bits, template t layer L in field 8t+L
function [NUM_TEMPLATES*8*32-1:0] centre_table;
    input integer templates;
    integer field;
    reg [7:0] code;
    begin
        for (field = 0; field < 8 * templates; field = field + 1) begin
            code = TEMPLATE_CENTRES[8*field +: 8];
            centre_table[32*field +: 32] = {{24{code[7]}}, code};
        end
    end
endfunction

localparam [NUM_TEMPLATES*8*32-1:0] CENTRE_TABLE = centre_table(NUM_TEMPLATES);

// Per layer: lowest centre, highest centre, first window index. A layer has
// windows from its lowest centre to 42 past its highest.
function [LAYERS*96-1:0] layer_table;
    input integer layers;
    integer layer;
    integer t;
    integer centre;
    integer low;
    integer high;
    integer base;
    begin
        base = 0;
        for (layer = 0; layer < layers; layer = layer + 1) begin
            low = CENTRE_TABLE[32*layer +: 32];
            high = low;
            for (t = 1; t < NUM_TEMPLATES; t = t + 1) begin
                centre = CENTRE_TABLE[32*(8*t+layer) +: 32];
                if (centre < low)
                    low = centre;
                if (centre > high)
                    high = centre;
            end
            layer_table[96*layer +: 96] = {base, high, low};
            base = base + high - low + COLUMNS;
        end
    end
endfunction

// Per pair and template: group leader, then for a leader the lowest and
// highest centre of its first layer over the group and its first sum index.
// The top field holds the number of sums. Templates with one offset between
// the two layers of a pair form a group and share one row of pair sums, led
// by the lowest template number.
function [PAIRS*NUM_TEMPLATES*128+31:0] pair_table;
    input integer pairs;
    integer pair;
    integer t;
    integer member;
    integer lead;
    integer offset;
    integer first;
    integer low;
    integer high;
    integer base;
    begin
        base = 0;
        pair_table = {PAIRS*NUM_TEMPLATES*4+1{32'd0}};
        for (pair = 0; pair < pairs; pair = pair + 1)
            for (t = 0; t < NUM_TEMPLATES; t = t + 1) begin
                offset = CENTRE_TABLE[32*(8*t+2*pair+1) +: 32] - CENTRE_TABLE[32*(8*t+2*pair) +: 32];
                lead = t;
                for (member = t - 1; member >= 0; member = member - 1)
                    if (CENTRE_TABLE[32*(8*member+2*pair+1) +: 32] - CENTRE_TABLE[32*(8*member+2*pair) +: 32]
                        == offset)
                        lead = member;
                pair_table[128*(pair*NUM_TEMPLATES+t) +: 32] = lead;

                if (lead == t) begin
                    low = CENTRE_TABLE[32*(8*t+2*pair) +: 32];
                    high = low;
                    for (member = t + 1; member < NUM_TEMPLATES; member = member + 1) begin
                        first = CENTRE_TABLE[32*(8*member+2*pair) +: 32];
                        if (CENTRE_TABLE[32*(8*member+2*pair+1) +: 32] - first == offset) begin
                            if (first < low)
                                low = first;
                            if (first > high)
                                high = first;
                        end
                    end
                    pair_table[128*(pair*NUM_TEMPLATES+t)+32 +: 96] = {base, high, low};
                    base = base + high - low + COLUMNS;
                end
            end
        pair_table[128*PAIRS*NUM_TEMPLATES +: 32] = base;
    end
endfunction

function [2:0] popcount4;
    input [3:0] bits;
    begin
        popcount4 = {&bits,
                     (bits[0] & bits[1]) ^ (bits[2] & bits[3]) ^ ((bits[0] ^ bits[1]) & (bits[2] ^ bits[3])),
                     ^bits};
    end
endfunction

localparam [LAYERS*96-1:0]                LAYER_TABLE = layer_table(LAYERS);
localparam [PAIRS*NUM_TEMPLATES*128+31:0]  PAIR_TABLE = pair_table(PAIRS);

// Per template: window index of column 0 in each layer, then pair sum index
// of column 0 in each pair.
function [NUM_TEMPLATES*12*32-1:0] start_table;
    input integer templates;
    integer t;
    integer layer;
    integer pair;
    integer lead;
    integer centre;
    begin
        for (t = 0; t < templates; t = t + 1) begin
            for (layer = 0; layer < LAYERS; layer = layer + 1) begin
                centre = CENTRE_TABLE[32*(8*t+layer) +: 32];
                start_table[32*(12*t+layer) +: 32] = LAYER_TABLE[96*layer+64 +: 32] + centre
                                                     - LAYER_TABLE[96*layer +: 32];
            end
            for (pair = 0; pair < PAIRS; pair = pair + 1) begin
                centre = CENTRE_TABLE[32*(8*t+2*pair) +: 32];
                lead = PAIR_TABLE[128*(pair*NUM_TEMPLATES+t) +: 32];
                start_table[32*(12*t+8+pair) +: 32] = PAIR_TABLE[128*(pair*NUM_TEMPLATES+lead)+96 +: 32] + centre
                                                      - PAIR_TABLE[128*(pair*NUM_TEMPLATES+lead)+32 +: 32];
            end
        end
    end
endfunction

localparam [NUM_TEMPLATES*12*32-1:0]      START_TABLE = start_table(NUM_TEMPLATES);

localparam integer WINDOWS = LAYER_TABLE[96*(LAYERS-1)+64 +: 32] + LAYER_TABLE[96*(LAYERS-1)+32 +: 32]
                             - LAYER_TABLE[96*(LAYERS-1) +: 32] + COLUMNS;
localparam integer SUMS = PAIR_TABLE[128*PAIRS*NUM_TEMPLATES +: 32];

genvar layer, position, copy, pair, lead, column;

// IMAGE SHIFT REGISTER
// Each cycle moves the next slice of 43 keys under the columns, so a column
// always reads the same register positions.

// Pad positions that no window reaches in any slice are left for synthesis to remove.
/* verilator lint_off UNUSEDSIGNAL */
reg [LAYERS*WIDTH-1:0] strip;
reg [2*WIDTH-1:0]      gem_pair;             // OR of neighbours in the GEM layers
/* verilator lint_on UNUSEDSIGNAL */
reg [5:0]              valid_delay = 6'd0;   // bit i is image_valid i+1 cycles late

// The GEM rows also keep the OR of each position with the next one. It comes
// free in the load multiplexer and brings the 5-wide window down to one LUT.
generate
    for (layer = 0; layer < LAYERS; layer = layer + 1) begin : shift
        wire [WIDTH-1:0] padded = {{TEMPLATE_REACH{1'b0}}, image[layer*STRIPS +: STRIPS], {TEMPLATE_REACH{1'b0}}};

        always @(posedge clk)
            if (image_valid)
                strip[layer*WIDTH +: WIDTH] <= padded;
            else
                strip[layer*WIDTH +: WIDTH] <= {{COLUMNS{1'b0}}, strip[layer*WIDTH+COLUMNS +: WIDTH-COLUMNS]};

        if (layer >= 6) begin : neighbours
            localparam integer ROW = (layer - 6) * WIDTH;

            always @(posedge clk)
                if (image_valid)
                    gem_pair[ROW +: WIDTH] <= padded | {1'b0, padded[WIDTH-1:1]};
                else
                    gem_pair[ROW +: WIDTH] <= {{COLUMNS{1'b0}}, gem_pair[ROW+COLUMNS +: WIDTH-COLUMNS]};
        end
    end
endgenerate

always @(posedge clk)
    valid_delay <= {valid_delay[4:0], image_valid};

// WINDOW OR AND WEIGHT MASK
// Every group of eight positions has its own copy of the layer weight, kept
// apart in synthesis, to cut the fan-out of the weight register.
localparam integer WEIGHT_GROUP = 8;

wire [4*WINDOWS-1:0] masked;

generate
    for (layer = 0; layer < LAYERS; layer = layer + 1) begin : window
        localparam integer LOW = LAYER_TABLE[96*layer +: 32];
        localparam integer HIGH = LAYER_TABLE[96*layer+32 +: 32];
        localparam integer BASE = LAYER_TABLE[96*layer+64 +: 32];
        localparam integer HALF = layer == 2 ? 0 : layer >= 6 ? 2 : 1;
        localparam integer COPIES = (HIGH - LOW + COLUMNS + WEIGHT_GROUP - 1) / WEIGHT_GROUP;

        wire [4*COPIES-1:0] weight;

        for (copy = 0; copy < COPIES; copy = copy + 1) begin : local_weight
            reg [3:0] value;

            (* keep *)
            always @(posedge clk)
                if (image_valid)
                    value <= weights[4*layer +: 4];

            assign weight[4*copy +: 4] = value;
        end

        for (position = 0; position < HIGH - LOW + COLUMNS; position = position + 1) begin : at
            localparam integer CENTRE = layer * WIDTH + TEMPLATE_REACH + LOW + position;
            wire any;

            if (HALF == 2) begin : gem
                localparam integer ROW = (layer - 6) * WIDTH - layer * WIDTH;
                assign any = gem_pair[ROW+CENTRE-2] | gem_pair[ROW+CENTRE] | strip[CENTRE+2];
            end else begin : cathode
                assign any = |strip[CENTRE-HALF +: 2*HALF+1];
            end

            assign masked[4*(BASE+position) +: 4] = weight[4*(position/WEIGHT_GROUP) +: 4] & {4{any}};
        end
    end
endgenerate

// PAIR SUMS
wire [5*SUMS-1:0] pair_sum;

generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : pairs
        localparam integer FIRST_LOW = LAYER_TABLE[96*(2*pair) +: 32];
        localparam integer FIRST_BASE = LAYER_TABLE[96*(2*pair)+64 +: 32];
        localparam integer SECOND_LOW = LAYER_TABLE[96*(2*pair+1) +: 32];
        localparam integer SECOND_BASE = LAYER_TABLE[96*(2*pair+1)+64 +: 32];

        for (lead = 0; lead < NUM_TEMPLATES; lead = lead + 1) begin : group
            localparam integer ENTRY = 128 * (pair * NUM_TEMPLATES + lead);
            localparam integer LEADER = PAIR_TABLE[ENTRY +: 32];
            localparam integer LOW = PAIR_TABLE[ENTRY+32 +: 32];
            localparam integer HIGH = PAIR_TABLE[ENTRY+64 +: 32];
            localparam integer BASE = PAIR_TABLE[ENTRY+96 +: 32];
            localparam integer OFFSET = CENTRE_TABLE[32*(8*lead+2*pair+1) +: 32]
                                        - CENTRE_TABLE[32*(8*lead+2*pair) +: 32];

            if (LEADER == lead) begin : shared
                for (position = 0; position < HIGH - LOW + COLUMNS; position = position + 1) begin : at
                    localparam integer FIRST = FIRST_BASE + LOW + position - FIRST_LOW;
                    localparam integer SECOND = SECOND_BASE + LOW + position + OFFSET - SECOND_LOW;

                    assign pair_sum[5*(BASE+position) +: 5] = {1'b0, masked[4*FIRST +: 4]}
                                                             + {1'b0, masked[4*SECOND +: 4]};
                end
            end
        end
    end
endgenerate

// POSITION REGISTERS
// Pair sums and raw image rows are read by keys up to the template reach away
// on either side. Each is held twice, one copy for the keys on its left
// (templates with a positive centre) and one for those on its right, so that
// each copy can be placed near its own readers. A copy that no template reads
// is not built. The window OR for the layer count is done after the register,
// so the masked weights above take a single LUT.
localparam integer ROWS = WINDOWS + 4 * LAYERS;    // raw rows, window range plus two each side

/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
reg [ROWS-1:0]     row_left;
reg [ROWS-1:0]     row_right;
reg [ROWS-1:0]     pair_row_left;       // GEM neighbour rows
reg [ROWS-1:0]     pair_row_right;
reg [5*SUMS-1:0]   sum_left;
reg [5*SUMS-1:0]   sum_right;
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */

generate
    for (layer = 0; layer < LAYERS; layer = layer + 1) begin : row_copy
        localparam integer LOW = LAYER_TABLE[96*layer +: 32];
        localparam integer HIGH = LAYER_TABLE[96*layer+32 +: 32];
        localparam integer BASE = LAYER_TABLE[96*layer+64 +: 32];
        localparam integer SPAN = HIGH - LOW + COLUMNS;
        localparam integer HALF = layer == 2 ? 0 : layer >= 6 ? 2 : 1;
        localparam integer FIRST = layer * WIDTH + TEMPLATE_REACH + LOW;   // strip bit of window 0
        localparam integer GEM_FIRST = (layer - 6) * WIDTH + TEMPLATE_REACH + LOW;
        localparam integer ROW_BASE = BASE + 4 * layer;

        if (HIGH > 0) begin : left
            if (HALF == 2) begin : gem
                (* keep *)
                always @(posedge clk) begin
                    row_left[ROW_BASE+4 +: SPAN] <= strip[FIRST+2 +: SPAN];
                    pair_row_left[ROW_BASE +: SPAN+2] <= gem_pair[GEM_FIRST-2 +: SPAN+2];
                end
            end else begin : cathode
                (* keep *)
                always @(posedge clk)
                    row_left[ROW_BASE+2-HALF +: SPAN+2*HALF] <= strip[FIRST-HALF +: SPAN+2*HALF];
            end
        end
        if (LOW <= 0) begin : right
            if (HALF == 2) begin : gem
                (* keep *)
                always @(posedge clk) begin
                    row_right[ROW_BASE+4 +: SPAN] <= strip[FIRST+2 +: SPAN];
                    pair_row_right[ROW_BASE +: SPAN+2] <= gem_pair[GEM_FIRST-2 +: SPAN+2];
                end
            end else begin : cathode
                (* keep *)
                always @(posedge clk)
                    row_right[ROW_BASE+2-HALF +: SPAN+2*HALF] <= strip[FIRST-HALF +: SPAN+2*HALF];
            end
        end
    end

    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : sum_copy
        for (lead = 0; lead < NUM_TEMPLATES; lead = lead + 1) begin : group
            localparam integer ENTRY = 128 * (pair * NUM_TEMPLATES + lead);
            localparam integer LEADER = PAIR_TABLE[ENTRY +: 32];
            localparam integer LOW = PAIR_TABLE[ENTRY+32 +: 32];
            localparam integer HIGH = PAIR_TABLE[ENTRY+64 +: 32];
            localparam integer BASE = PAIR_TABLE[ENTRY+96 +: 32];
            localparam integer SPAN = HIGH - LOW + COLUMNS;

            if (LEADER == lead && HIGH > 0) begin : left
                (* keep *)
                always @(posedge clk)
                    sum_left[5*BASE +: 5*SPAN] <= pair_sum[5*BASE +: 5*SPAN];
            end
            if (LEADER == lead && LOW <= 0) begin : right
                (* keep *)
                always @(posedge clk)
                    sum_right[5*BASE +: 5*SPAN] <= pair_sum[5*BASE +: 5*SPAN];
            end
        end
    end
endgenerate

// WINDOW OR FOR THE LAYER COUNT
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
wire [WINDOWS-1:0] hit_left;
wire [WINDOWS-1:0] hit_right;
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */

generate
    for (layer = 0; layer < LAYERS; layer = layer + 1) begin : count_window
        localparam integer LOW = LAYER_TABLE[96*layer +: 32];
        localparam integer HIGH = LAYER_TABLE[96*layer+32 +: 32];
        localparam integer BASE = LAYER_TABLE[96*layer+64 +: 32];
        localparam integer SPAN = HIGH - LOW + COLUMNS;
        localparam integer HALF = layer == 2 ? 0 : layer >= 6 ? 2 : 1;
        localparam integer ROW = BASE + 4 * layer + 2;   // row bit of window 0

        for (position = 0; position < SPAN; position = position + 1) begin : at
            if (HALF == 2) begin : gem
                if (HIGH > 0) begin : left
                    assign hit_left[BASE+position] = pair_row_left[ROW+position-2] | pair_row_left[ROW+position]
                                                     | row_left[ROW+position+2];
                end
                if (LOW <= 0) begin : right
                    assign hit_right[BASE+position] = pair_row_right[ROW+position-2] | pair_row_right[ROW+position]
                                                      | row_right[ROW+position+2];
                end
            end else begin : cathode
                if (HIGH > 0) begin : left
                    assign hit_left[BASE+position] = |row_left[ROW+position-HALF +: 2*HALF+1];
                end
                if (LOW <= 0) begin : right
                    assign hit_right[BASE+position] = |row_right[ROW+position-HALF +: 2*HALF+1];
                end
            end
        end
    end
endgenerate

// RANK PER KEY AND TEMPLATE
reg [COLUMNS*NUM_TEMPLATES*RANK_BITS-1:0] rank_next;
reg [COLUMNS*NUM_TEMPLATES*RANK_BITS-1:0] rank;
reg [LAYERS-1:0]                          layer_hit;
reg [PAIRS*5-1:0]                         pair_value;
integer t;
integer c;
integer l;
integer centre;
integer index;

always @* begin
    for (t = 0; t < NUM_TEMPLATES; t = t + 1)
        for (c = 0; c < COLUMNS; c = c + 1) begin
            for (l = 0; l < LAYERS; l = l + 1) begin
                centre = CENTRE_TABLE[32*(8*t+l) +: 32];
                index = START_TABLE[32*(12*t+l) +: 32] + c;
                layer_hit[l] = centre > 0 ? hit_left[index] : hit_right[index];
            end
            for (l = 0; l < PAIRS; l = l + 1) begin
                centre = CENTRE_TABLE[32*(8*t+2*l) +: 32];
                index = START_TABLE[32*(12*t+8+l) +: 32] + c;
                pair_value[5*l +: 5] = centre > 0 ? sum_left[5*index +: 5] : sum_right[5*index +: 5];
            end
            rank_next[RANK_BITS*(c*NUM_TEMPLATES+t) +: RANK_BITS] = {
                {1'b0, popcount4(layer_hit[7:4])} + {1'b0, popcount4(layer_hit[3:0])},
                {1'b0, {1'b0, pair_value[15 +: 5]} + {1'b0, pair_value[10 +: 5]}}
                + {1'b0, {1'b0, pair_value[5 +: 5]} + {1'b0, pair_value[0 +: 5]}}
            };
        end
end

always @(posedge clk)
    rank <= rank_next;

// BEST TEMPLATE PER KEY
wire [COLUMNS*RANK_BITS-1:0] best_rank;
wire [COLUMNS*5-1:0]         best_template;

generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : key
        pattern_tree #(
            .TEMPLATES     (NUM_TEMPLATES)
        ) tree (
            .clk           (clk),
            .ranks         (rank[RANK_BITS*NUM_TEMPLATES*column +: RANK_BITS*NUM_TEMPLATES]),
            .best_rank     (best_rank[RANK_BITS*column +: RANK_BITS]),
            .best_template (best_template[5*column +: 5])
        );
    end
endgenerate

// OUTPUT REGISTER
// Column 42 of slice 2 is key 128, which does not exist, so it reads rank 0.
always @(posedge clk) begin
    key_valid <= |valid_delay[5:3];
    key_slice <= valid_delay[5:4];
    key_rank <= best_rank;
    key_template <= best_template;
    if (valid_delay[5]) begin
        key_rank[RANK_BITS*(COLUMNS-1) +: RANK_BITS] <= {RANK_BITS{1'b0}};
        key_template[5*(COLUMNS-1) +: 5] <= 5'd0;
    end
end

endmodule
/* verilator lint_on PROCASSINIT */

`default_nettype wire
