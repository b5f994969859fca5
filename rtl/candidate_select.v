`default_nettype none

// Ghost cancellation, best two keys per slice, slice merge and dead time.
module candidate_select (
    input  wire               clk,
    input  wire               rst,

    // KEYS FROM THE PATTERN ARRAY
    input  wire               key_valid,
    input  wire [1:0]         key_slice,
    input  wire [43*11-1:0]   key_rank,
    input  wire [43*5-1:0]    key_template,

    // SETTINGS
    input  wire [3:0]         threshold,
    input  wire [2:0]         stretch,

    // WINNERS OF THE CROSSING
    output reg                winners_valid,
    output reg  [1:0]         winner_found,
    output reg  [13:0]        winner_key,
    output reg  [9:0]         winner_template,
    output reg  [21:0]        winner_rank,
    output reg  [5:0]         winner_source,   // 2 * slice + place in the slice

    // SLICE WINNERS FOR THE LOOKUP
    output reg                slice_valid,
    output reg  [1:0]         slice_index,
    output reg  [13:0]        slice_key,
    output reg  [9:0]         slice_template
);

// SIZES
localparam integer COLUMNS = 43;
localparam integer KEYS = 128;
localparam integer RANK_BITS = 11;
localparam integer ROW = COLUMNS + 4;          // four held columns, then the slice
localparam integer GROUPS = 14;                // groups of three columns
localparam integer ELEMENT_BITS = 25;

// A sort element is removed, valid, rank, template and key. Valid and rank
// together form the score. A higher score wins, and the element with the
// lower key wins a tie.
localparam integer REMOVED = 24;
localparam integer SCORE_HIGH = 23;
localparam integer SCORE_LOW = 12;

// Key within two of a sent key. The difference is taken once, and its
// range is checked in gates.
function near_key;
    input [6:0] key;
    input [6:0] sent;
    reg   [7:0] difference;
    begin
        difference = {1'b0, key} - {1'b0, sent};
        near_key = (difference[7:2] == 6'd0 && difference[1:0] != 2'd3)
                 || (difference[7:1] == 7'h7F);
    end
endfunction

// Key within two of a fixed key, by equality only
function near_fixed;
    input [6:0]   key;
    input integer fixed;
    integer d;
    integer other;
    begin
        near_fixed = 1'b0;
        for (d = -2; d <= 2; d = d + 1) begin
            other = fixed + d;
            if (other >= 0 && other < KEYS)
                near_fixed = near_fixed | (key == other[6:0]);
        end
    end
endfunction

// One-hot multiplexer over the elements of a flat vector, written as an
// AND-OR so that it is not built as a priority chain.
function [ELEMENT_BITS-1:0] pick_one;
    input [7:0]                select;
    input [8*ELEMENT_BITS-1:0] elements;
    integer e;
    begin
        pick_one = {ELEMENT_BITS{1'b0}};
        for (e = 0; e < 8; e = e + 1)
            pick_one = pick_one | ({ELEMENT_BITS{select[e]}} & elements[ELEMENT_BITS*e +: ELEMENT_BITS]);
    end
endfunction

// Exactly one bit set, in gates
function exactly_one;
    input [6:0] bits;
    integer e;
    reg seen;
    reg twice;
    begin
        seen = 1'b0;
        twice = 1'b0;
        for (e = 0; e < 7; e = e + 1) begin
            twice = twice | (seen & bits[e]);
            seen = seen | bits[e];
        end
        exactly_one = seen & ~twice;
    end
endfunction

reg [2:0] sent_stretch;

// STAGE STROBES
reg        ghost_valid;
reg [1:0]  ghost_slice;
reg        sort_valid;
reg [1:0]  sort_slice;

always @(posedge clk) begin
    if (rst) begin
        ghost_valid <= 1'b0;
        sort_valid  <= 1'b0;
        slice_valid <= 1'b0;
    end else begin
        ghost_valid <= key_valid;
        sort_valid  <= ghost_valid;
        slice_valid <= sort_valid;
    end
    ghost_slice <= key_slice;
    sort_slice  <= ghost_slice;
    slice_index <= sort_slice;
end

// SETTINGS OF THE CROSSING
wire first_slice = (key_slice == 2'd0);
wire last_slice  = (key_slice == 2'd2);

reg  [3:0] crossing_threshold;
wire [3:0] threshold_now = first_slice ? threshold : crossing_threshold;

always @(posedge clk)
    if (key_valid && first_slice)
        crossing_threshold <= threshold;

// NEIGHBOURHOOD
// Row positions 0 to 3 hold columns 39 to 42 of the previous slice, and
// positions 4 to 46 the columns of the current slice.
reg  [4*RANK_BITS-1:0]   held_rank;
reg  [2*5-1:0]           held_template;    // columns 41 and 42
wire [ROW*RANK_BITS-1:0] row_rank = {key_rank, held_rank};

always @(posedge clk)
    if (key_valid) begin
        held_rank     <= key_rank[39*RANK_BITS +: 4*RANK_BITS];
        held_template <= key_template[41*5 +: 2*5];
    end

// The previous slice does not exist for slice 0, and column 42 of slice 2
// would be key 128. Column 41 of slice 2 (key 127) has no right neighbours,
// so it is judged at once instead of with the next slice.
wire [ROW-1:0] exists = {~last_slice, {42{1'b1}}, {4{~first_slice}}};
wire [45:2]    judged = {last_slice, {41{1'b1}}, {2{~first_slice}}};

// GHOST CANCELLATION
wire [45:1] next_higher;     // rank at i+1 above rank at i
wire [44:0] second_higher;   // rank at i+2 above rank at i
wire [45:2] candidate;

genvar i;
genvar a;
genvar b;
generate
    for (i = 1; i <= 45; i = i + 1) begin : adjacent
        assign next_higher[i] = row_rank[(i+1)*RANK_BITS +: RANK_BITS] > row_rank[i*RANK_BITS +: RANK_BITS];
    end

    for (i = 0; i <= 44; i = i + 1) begin : two_apart
        assign second_higher[i] = row_rank[(i+2)*RANK_BITS +: RANK_BITS] > row_rank[i*RANK_BITS +: RANK_BITS];
    end

    for (i = 2; i <= 45; i = i + 1) begin : judge
        wire left_one  = exists[i-1] & ~next_higher[i-1];
        wire left_two  = exists[i-2] & ~second_higher[i-2];
        wire right_one = exists[i+1] & next_higher[i];
        wire right_two;
        wire enough    = row_rank[i*RANK_BITS+7 +: 4] >= threshold_now;
        if (i < 45) begin : interior
            assign right_two = exists[i+2] & second_higher[i];
        end else begin : chamber_edge
            assign right_two = 1'b0;
        end
        assign candidate[i] = judged[i] & enough & ~(left_one | left_two | right_one | right_two);
    end
endgenerate

// GROUPS OF THREE
// Two keys within two of each other never both survive, so a group of
// three neighbouring columns holds at most one candidate and its members
// can be merged with an OR.
reg [GROUPS-1:0]           single_valid;
reg [GROUPS*RANK_BITS-1:0] single_rank;
reg [GROUPS*5-1:0]         single_template;
reg [GROUPS*7-1:0]         single_key;
reg [RANK_BITS-1:0]        last_rank;      // columns 41 and 42 of the previous slice
reg [4:0]                  last_template;
reg [6:0]                  last_key;
reg                        last_valid;
wire [KEYS-1:0]            dead_soon;

// Dead keys of the slice being judged
wire [41:0] dead_now = (key_slice == 2'd0) ? dead_soon[41:0]
                     : (key_slice == 2'd1) ? dead_soon[84:43]
                     : dead_soon[127:86];

// Each sum is taken before the choice, so that a fixed column gives
// constants and no adder.
function [6:0] key_of;
    input [1:0] slice;
    input [5:0] column;
    begin
        key_of = slice[1] ? {1'b0, column} + 7'd86 : slice[0] ? {1'b0, column} + 7'd43 : {1'b0, column};
    end
endfunction

generate
    for (i = 0; i < GROUPS; i = i + 1) begin : group
        localparam [5:0] COLUMN = 3 * i;

        wire [2:0] pick = candidate[4+3*i +: 3];
        wire [RANK_BITS-1:0] rank =
              ({RANK_BITS{pick[0]}} & row_rank[(4+3*i)*RANK_BITS +: RANK_BITS])
            | ({RANK_BITS{pick[1]}} & row_rank[(5+3*i)*RANK_BITS +: RANK_BITS])
            | ({RANK_BITS{pick[2]}} & row_rank[(6+3*i)*RANK_BITS +: RANK_BITS]);
        wire [4:0] template_number =
              ({5{pick[0]}} & key_template[(3*i)*5 +: 5])
            | ({5{pick[1]}} & key_template[(1+3*i)*5 +: 5])
            | ({5{pick[2]}} & key_template[(2+3*i)*5 +: 5]);
        wire [6:0] key =
              ({7{pick[0]}} & key_of(key_slice, COLUMN))
            | ({7{pick[1]}} & key_of(key_slice, COLUMN + 6'd1))
            | ({7{pick[2]}} & key_of(key_slice, COLUMN + 6'd2));

        always @(posedge clk) begin
            single_valid[i]                       <= |(pick & ~dead_now[3*i +: 3]);
            single_rank[RANK_BITS*i +: RANK_BITS] <= rank;
            single_template[5*i +: 5]             <= template_number;
            single_key[7*i +: 7]                  <= key;
        end
    end
endgenerate

// Columns 41 and 42 are cleared when no slice follows, because the sort of
// slice 2 sees them and needs a defined score.
wire [3:2] last_pick = candidate[3:2] & {2{key_valid}};

always @(posedge clk) begin
    last_rank     <= ({RANK_BITS{last_pick[2]}} & row_rank[2*RANK_BITS +: RANK_BITS])
                   | ({RANK_BITS{last_pick[3]}} & row_rank[3*RANK_BITS +: RANK_BITS]);
    last_template <= ({5{last_pick[2]}} & held_template[4:0])
                   | ({5{last_pick[3]}} & held_template[9:5]);
    last_key      <= key_of(key_slice - 2'd1, last_pick[3] ? 6'd42 : 6'd41);

    case (key_slice)
        2'd1:    last_valid <= |(last_pick & ~dead_soon[42:41]);
        2'd2:    last_valid <= |(last_pick & ~dead_soon[85:84]);
        default: last_valid <= 1'b0;
    endcase
end

// BEST TWO OF EACH HALF SLICE
// Groups 0 to 6 and 7 to 13 are each sorted by comparing every pair. The
// first is beaten by none, the second by exactly one.
wire [GROUPS*ELEMENT_BITS-1:0] singles;
reg  [2*2*ELEMENT_BITS-1:0]    halves;

generate
    for (i = 0; i < GROUPS; i = i + 1) begin : single
        assign singles[ELEMENT_BITS*i +: ELEMENT_BITS] =
            {1'b0, single_valid[i], single_rank[RANK_BITS*i +: RANK_BITS], single_template[5*i +: 5], single_key[7*i +: 7]};
    end

    for (i = 0; i < 2; i = i + 1) begin : half
        wire [7*ELEMENT_BITS-1:0] member = singles[7*ELEMENT_BITS*i +: 7*ELEMENT_BITS];
        wire [48:0] beats;             // bit 7a + b: member a beats member b
        wire [6:0]  first;
        wire [6:0]  second;

        for (a = 0; a < 7; a = a + 1) begin : row
            for (b = 0; b < 7; b = b + 1) begin : column
                if (a == b) begin : self
                    assign beats[7*a+b] = 1'b0;
                end else if (a < b) begin : left
                    assign beats[7*a+b] = member[ELEMENT_BITS*a+SCORE_LOW +: 12] >= member[ELEMENT_BITS*b+SCORE_LOW +: 12];
                end else begin : right
                    assign beats[7*a+b] = ~beats[7*b+a];
                end
            end

            wire [6:0] beaten = {beats[42+a], beats[35+a], beats[28+a], beats[21+a], beats[14+a], beats[7+a], beats[a]};

            assign first[a]  = ~|beaten;
            assign second[a] = exactly_one(beaten);
        end

        always @(posedge clk)
            halves[2*ELEMENT_BITS*i +: 2*ELEMENT_BITS] <= {pick_one({1'b0, second}, {{ELEMENT_BITS{1'b0}}, member}),
                                                           pick_one({1'b0, first}, {{ELEMENT_BITS{1'b0}}, member})};
    end
endgenerate

// BEST TWO OF THE SLICE
// Columns 41 and 42, judged with the next slice, join here. Keys near a key
// sent in the previous crossing are flagged on the way; the winner register
// holds that crossing from the sort cycle of slice 1 on, and slice 0 is
// flagged one cycle later.
wire [1:0] sent_live = winner_found & {2{sent_stretch != 3'd0}};

function removed_by_sent;
    input [6:0]  key;
    input [1:0]  live;
    input [13:0] keys;
    begin
        removed_by_sent = (live[0] & near_key(key, keys[6:0])) | (live[1] & near_key(key, keys[13:7]));
    end
endfunction

wire [ELEMENT_BITS-1:0] a1 = halves[0 +: ELEMENT_BITS];
wire [ELEMENT_BITS-1:0] a2 = halves[ELEMENT_BITS +: ELEMENT_BITS];
wire [ELEMENT_BITS-1:0] b1 = halves[2*ELEMENT_BITS +: ELEMENT_BITS];
wire [ELEMENT_BITS-1:0] b2 = halves[3*ELEMENT_BITS +: ELEMENT_BITS];
wire [ELEMENT_BITS-1:0] q = {1'b0, last_valid, last_rank, last_template, last_key};

wire a1_b1 = a1[SCORE_HIGH:SCORE_LOW] >= b1[SCORE_HIGH:SCORE_LOW];
wire a1_q  = a1[SCORE_HIGH:SCORE_LOW] >= q[SCORE_HIGH:SCORE_LOW];
wire b1_q  = b1[SCORE_HIGH:SCORE_LOW] >= q[SCORE_HIGH:SCORE_LOW];
wire a2_b1 = a2[SCORE_HIGH:SCORE_LOW] >= b1[SCORE_HIGH:SCORE_LOW];
wire a2_q  = a2[SCORE_HIGH:SCORE_LOW] >= q[SCORE_HIGH:SCORE_LOW];
wire a1_b2 = a1[SCORE_HIGH:SCORE_LOW] >= b2[SCORE_HIGH:SCORE_LOW];
wire b2_q  = b2[SCORE_HIGH:SCORE_LOW] >= q[SCORE_HIGH:SCORE_LOW];

wire first_a = a1_b1 & a1_q;
wire first_b = ~a1_b1 & b1_q;
wire first_q = ~first_a & ~first_b;

// Sources a1, a2, b1, b2, q
wire [4:0] take_first  = {first_q, 1'b0, first_b, 1'b0, first_a};
wire [4:0] take_second = {(first_a & ~(a2_b1 & a2_q) & ~(~a2_b1 & b1_q)) | (first_b & ~(a1_b2 & a1_q) & ~(~a1_b2 & b2_q)),
                          first_b & ~a1_b2 & b2_q,
                          (first_a & ~a2_b1 & b1_q) | (first_q & ~a1_b1),
                          first_a & a2_b1 & a2_q,
                          (first_b & a1_b2 & a1_q) | (first_q & a1_b1)};

wire [5*ELEMENT_BITS-1:0] sources;

generate
    for (i = 0; i < 5; i = i + 1) begin : flag
        wire [ELEMENT_BITS-1:0] element = (i == 0) ? a1 : (i == 1) ? a2 : (i == 2) ? b1 : (i == 3) ? b2 : q;

        assign sources[ELEMENT_BITS*i +: ELEMENT_BITS] =
            {element[REMOVED] | removed_by_sent(element[6:0], sent_live, winner_key), element[REMOVED-1:0]};
    end
endgenerate

wire [ELEMENT_BITS-1:0] best_first  = pick_one({3'b000, take_first}, {{3*ELEMENT_BITS{1'b0}}, sources});
wire [ELEMENT_BITS-1:0] best_second = pick_one({3'b000, take_second}, {{3*ELEMENT_BITS{1'b0}}, sources});

reg [1:0]             slice_found;
reg [1:0]             slice_removed;
reg [2*RANK_BITS-1:0] slice_rank;

always @(posedge clk) begin
    slice_found    <= {best_second[SCORE_HIGH], best_first[SCORE_HIGH]};
    slice_removed  <= {best_second[REMOVED], best_first[REMOVED]};
    slice_rank     <= {best_second[SCORE_HIGH-1:SCORE_LOW], best_first[SCORE_HIGH-1:SCORE_LOW]};
    slice_template <= {best_second[11:7], best_first[11:7]};
    slice_key      <= {best_second[6:0], best_first[6:0]};
end

// MERGE OF THE SIX
// Slices 0 and 1 are merged in the cycle after slice 1 is sorted, and that
// pair with slice 2 in the next. A list is a slice's place 0 and place 1,
// and a list with lower keys wins a tie. Removed keys are skipped without
// moving the third key of their slice up.
function [7:0] merge_lists;                  // one-hot first and second of a1, a2, b1, b2
    input [3:0]             valid;
    input [2*RANK_BITS-1:0] left_rank;
    input [2*RANK_BITS-1:0] right_rank;
    reg   ge11, ge12, ge21, ge22;
    reg   [2:0] against_a1, against_a2, against_b1, against_b2;
    begin
        ge11 = left_rank[RANK_BITS-1:0] >= right_rank[RANK_BITS-1:0];
        ge12 = left_rank[RANK_BITS-1:0] >= right_rank[2*RANK_BITS-1:RANK_BITS];
        ge21 = left_rank[2*RANK_BITS-1:RANK_BITS] >= right_rank[RANK_BITS-1:0];
        ge22 = left_rank[2*RANK_BITS-1:RANK_BITS] >= right_rank[2*RANK_BITS-1:RANK_BITS];
        against_a1 = {1'b0, valid[3] & ~ge12, valid[2] & ~ge11};
        against_a2 = {valid[0], valid[3] & ~ge22, valid[2] & ~ge21};
        against_b1 = {1'b0, valid[1] & ge21, valid[0] & ge11};
        against_b2 = {valid[2], valid[1] & ge22, valid[0] & ge12};
        merge_lists[3:0] = valid & {against_b2 == 3'd0, against_b1 == 3'd0, against_a2 == 3'd0, against_a1 == 3'd0};
        merge_lists[7:4] = valid & {exactly_one({4'd0, against_b2}), exactly_one({4'd0, against_b1}),
                                    exactly_one({4'd0, against_a2}), exactly_one({4'd0, against_a1})};
    end
endfunction

reg [1:0]             early_found;        // slice 0 until slices 0 and 1 are merged
reg [1:0]             early_removed;
reg [2*RANK_BITS-1:0] early_rank;
reg [9:0]             early_template;
reg [13:0]            early_key;
reg [1:0]             pair_found;         // best two of slices 0 and 1
reg [2*RANK_BITS-1:0] pair_rank;
reg [9:0]             pair_template;
reg [13:0]            pair_key;
reg [5:0]             pair_source;

wire [1:0] first_removed = {removed_by_sent(slice_key[13:7], sent_live, winner_key),
                            removed_by_sent(slice_key[6:0], sent_live, winner_key)};

wire [7:0] pair_pick  = merge_lists({slice_found & ~slice_removed, early_found & ~early_removed}, early_rank, slice_rank);
wire [7:0] final_pick = merge_lists({slice_found & ~slice_removed, pair_found}, pair_rank, slice_rank);

function [26:0] take_entry;                   // found, rank, template, key, source
    input [3:0]             one_hot;
    input [2*RANK_BITS-1:0] left_rank;
    input [9:0]             left_template;
    input [13:0]            left_key;
    input [5:0]             left_source;
    input [2*RANK_BITS-1:0] right_rank;
    input [9:0]             right_template;
    input [13:0]            right_key;
    input [5:0]             right_source;
    integer e;
    reg [4*RANK_BITS-1:0] ranks;
    reg [19:0] templates;
    reg [27:0] keys;
    reg [11:0] source_list;
    begin
        ranks = {right_rank, left_rank};
        templates = {right_template, left_template};
        keys = {right_key, left_key};
        source_list = {right_source, left_source};
        take_entry = 27'd0;
        for (e = 0; e < 4; e = e + 1)
            take_entry = take_entry | ({27{one_hot[e]}} & {1'b1, ranks[RANK_BITS*e +: RANK_BITS], templates[5*e +: 5],
                                                           keys[7*e +: 7], source_list[3*e +: 3]});
    end
endfunction

wire [26:0] pair_first   = take_entry(pair_pick[3:0], early_rank, early_template, early_key, 6'o10,
                                      slice_rank, slice_template, slice_key, 6'o32);
wire [26:0] pair_second  = take_entry(pair_pick[7:4], early_rank, early_template, early_key, 6'o10,
                                      slice_rank, slice_template, slice_key, 6'o32);
wire [26:0] final_first  = take_entry(final_pick[3:0], pair_rank, pair_template, pair_key, pair_source,
                                      slice_rank, slice_template, slice_key, 6'o54);
wire [26:0] final_second = take_entry(final_pick[7:4], pair_rank, pair_template, pair_key, pair_source,
                                      slice_rank, slice_template, slice_key, 6'o54);

wire merge_now = slice_valid && slice_index == 2'd2;

// Keys 0 to 41 near a sent key. Only slices 0 and 1 can send such a key,
// so this is formed from the pair here, for the ghost cycle of slice 0 two
// crossings on, which comes before the full mask is ready.
reg  [41:0] near_first_slice;
wire [41:0] near_pair_first;
wire [41:0] near_pair_second;

generate
    for (i = 0; i < 42; i = i + 1) begin : pair_near
        assign near_pair_first[i]  = pair_found[0] & near_fixed(pair_key[6:0], i);
        assign near_pair_second[i] = pair_found[1] & near_fixed(pair_key[13:7], i);
    end
endgenerate

always @(posedge clk)
    if (merge_now)
        near_first_slice <= ({42{final_pick[0] | final_pick[4]}} & near_pair_first)
                          | ({42{final_pick[1] | final_pick[5]}} & near_pair_second);

always @(posedge clk) begin
    if (slice_valid && slice_index == 2'd0) begin
        early_found    <= slice_found;
        early_removed  <= first_removed;
        early_rank     <= slice_rank;
        early_template <= slice_template;
        early_key      <= slice_key;
    end

    if (slice_valid && slice_index == 2'd1) begin
        pair_found    <= {pair_second[26], pair_first[26]};
        pair_rank     <= {pair_second[25:15], pair_first[25:15]};
        pair_template <= {pair_second[14:10], pair_first[14:10]};
        pair_key      <= {pair_second[9:3], pair_first[9:3]};
        pair_source   <= {pair_second[2:0], pair_first[2:0]};
    end
end

always @(posedge clk) begin
    if (rst) begin
        winners_valid <= 1'b0;
        winner_found  <= 2'b00;
    end else begin
        winners_valid <= merge_now;
        if (merge_now)
            winner_found <= {final_second[26], final_first[26]};
    end

    if (merge_now) begin
        winner_key      <= {final_second[9:3], final_first[9:3]};
        winner_template <= {final_second[14:10], final_first[14:10]};
        winner_rank     <= {final_second[25:15], final_first[25:15]};
        winner_source   <= {final_second[2:0], final_first[2:0]};
        sent_stretch    <= stretch;
    end
end

// DEAD TIME
// remaining[k] counts the crossings in which key k is dead, after the last
// update. A key near a key sent at crossing n is dead from n+1 to n+stretch,
// and a dead time already running is never shortened. The sends of crossing
// n reach the counters two cycles after winners_valid. Until then the ghost
// cycles of crossing n+2 take them from the near masks directly: the
// merge cycle's mask for slice 0, then the full mask for slice 1. This
// relies on a crossing every three cycles, as the pattern array delivers.
reg  [3*KEYS-1:0] remaining;
reg  [KEYS-1:0]   near_sent;
reg               apply;
wire [KEYS+3:0]   sent_hot;      // sent keys, offset by two
wire              longest = sent_stretch[2] | sent_stretch[1];

always @(posedge clk)
    if (rst)
        apply <= 1'b0;
    else
        apply <= winners_valid;

generate
    for (i = 0; i < KEYS + 4; i = i + 1) begin : decode
        if (i < 2 || i >= KEYS + 2) begin : outside
            assign sent_hot[i] = 1'b0;
        end else begin : key
            wire [7:0] number = i - 2;

            assign sent_hot[i] = (winner_found[0] & ({1'b0, winner_key[6:0]} == number))
                               | (winner_found[1] & ({1'b0, winner_key[13:7]} == number));
        end
    end

    for (i = 0; i < KEYS; i = i + 1) begin : dead
        wire [2:0] count = remaining[3*i +: 3];
        wire [2:0] lower;              // count less one, never below zero
        wire longer;                   // sent_stretch above lower
        wire early;

        // Written as gates rather than arithmetic, so that 128 copies do
        // not each take a carry chain.
        assign lower = {count[2] & (count[1] | count[0]),
                        (count[1] & count[0]) | (count[2] & ~count[1] & ~count[0]),
                        ~count[0] & (count[2] | count[1])};
        assign longer = (sent_stretch[2] & ~lower[2])
                      | ((sent_stretch[2] ~^ lower[2]) & ((sent_stretch[1] & ~lower[1])
                      | ((sent_stretch[1] ~^ lower[1]) & sent_stretch[0] & ~lower[0])));

        if (i < 42) begin : first_slice
            assign early = near_first_slice[i];
        end else begin : later_slices
            assign early = 1'b0;
        end

        assign dead_soon[i] = winners_valid ? count[2] | (count[1] & count[0]) | (early & longest)
                            : apply         ? count[2] | (count[1] & count[0]) | (near_sent[i] & longest)
                            :                 count[2] | count[1];

        always @(posedge clk) begin
            if (winners_valid)
                near_sent[i] <= |sent_hot[i +: 5];

            if (rst)
                remaining[3*i +: 3] <= 3'd0;
            else if (apply)
                remaining[3*i +: 3] <= (near_sent[i] && longer) ? sent_stretch : lower;
        end
    end
endgenerate

endmodule

`default_nettype wire
