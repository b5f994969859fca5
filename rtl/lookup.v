`default_nettype none

// Lookup address rebuild, bend and position tables, and the two primitive words.
module lookup #(
    parameter TABLE_DIRECTORY = "rtl/generated"
) (
    input  wire          clk,
    input  wire          rst,

    // IMAGE
    input  wire          image_valid,
    input  wire [1023:0] image,

    // SLICE WINNERS
    input  wire          slice_valid,
    input  wire [1:0]    slice_index,
    input  wire [13:0]   slice_key,
    input  wire [9:0]    slice_template,

    // WINNERS
    input  wire          winners_valid,
    input  wire [1:0]    winner_found,
    input  wire [13:0]   winner_key,
    input  wire [9:0]    winner_template,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the layer count of each rank goes into the primitive.
    input  wire [21:0]   winner_rank,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [5:0]    winner_source,

    // REGISTER BUS
    input  wire          bus_valid,
    input  wire          bus_write,
    input  wire [17:0]   bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // Table entries are 18 bits wide.
    input  wire [31:0]   bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg           bus_ready,
    output reg  [31:0]   bus_rdata,
    output reg           bus_error,

    // PRIMITIVES
    output reg           prim_valid,
    output reg  [31:0]   prim0,
    output reg  [31:0]   prim1
);

/* verilator lint_off UNUSEDPARAM */
// The windows are sized from the centres themselves, not from the reach.
`include "templates.vh"
/* verilator lint_on UNUSEDPARAM */

// TEMPLATE GEOMETRY
localparam integer COLUMNS = 43;
localparam integer STRIPS = 128;

function integer centre;
    input integer template_number;
    input integer layer;
    reg [7:0] code;
    begin
        code = TEMPLATE_CENTRES[64 * template_number + 8 * layer +: 8];
        centre = {{24{code[7]}}, code};
    end
endfunction

function integer half_width;
    input integer layer;
    begin
        if (layer == 2)
            half_width = 0;
        else if (layer >= 6)
            half_width = 2;
        else
            half_width = 1;
    end
endfunction

function integer lowest_centre;
    input integer layer;
    integer t;
    begin
        lowest_centre = 0;
        if (layer != 2)
            for (t = 0; t < NUM_TEMPLATES; t = t + 1)
                if (centre(t, layer) < lowest_centre)
                    lowest_centre = centre(t, layer);
    end
endfunction

function integer highest_centre;
    input integer layer;
    integer t;
    begin
        highest_centre = 0;
        if (layer != 2)
            for (t = 0; t < NUM_TEMPLATES; t = t + 1)
                if (centre(t, layer) > highest_centre)
                    highest_centre = centre(t, layer);
    end
endfunction

// The window of a layer covers every half-strip that a column of the
// slice can reach in that layer. The key layer is read at the key only.
function integer window_low;
    input integer layer;
    begin
        window_low = lowest_centre(layer) - half_width(layer);
    end
endfunction

function integer window_size;
    input integer layer;
    begin
        window_size = COLUMNS + highest_centre(layer) - lowest_centre(layer) + 2 * half_width(layer);
    end
endfunction

function integer window_base;
    input integer layer;
    integer l;
    begin
        window_base = 0;
        for (l = 0; l < layer; l = l + 1)
            window_base = window_base + window_size(l);
    end
endfunction

// Start of a template's window in the layer window of a slice, less the
// key. Entry 32 * slice + template.
function [128*32-1:0] start_table;
    input integer layer;
    integer s;
    integer t;
    begin
        start_table = {128*32{1'b0}};
        for (s = 0; s < 3; s = s + 1)
            for (t = 0; t < NUM_TEMPLATES; t = t + 1)
                start_table[32*(32*s+t) +: 32] = centre(t, layer) - lowest_centre(layer) - COLUMNS * s;
    end
endfunction

localparam integer WINDOW_BITS = window_base(8);

// IMAGE DELAY
// The image of a crossing is needed from the slice 0 winners, eight cycles
// after image_valid, to the slice 2 winners two cycles later.
reg [1023:0] image_first;
reg [1023:0] image_second;
reg [1023:0] image_third;
reg [8:0]    image_age;          // bit n: image_valid n + 1 cycles ago

always @(posedge clk) begin
    if (rst)
        image_age <= 9'd0;
    else
        image_age <= {image_age[7:0], image_valid};

    if (image_valid)
        image_first <= image;
    if (image_age[2])
        image_second <= image_first;
    if (image_age[5])
        image_third <= image_second;
end

// SLICE WINDOW
// For every start position the window keeps what the address needs of the
// half-strips from there: the code of the leftmost hit of three (cathode
// layers) or whether any of five is hit (GEM layers). The key layer keeps
// its hits.
function [1:0] leftmost;
    input [2:0] strips;
    begin
        leftmost = strips[0] ? 2'd1 : strips[1] ? 2'd2 : strips[2] ? 2'd3 : 2'd0;
    end
endfunction

function integer start_count;
    input integer layer;
    begin
        start_count = window_size(layer) - 2 * half_width(layer);
    end
endfunction

function integer code_width;
    input integer layer;
    begin
        code_width = (layer == 2 || layer >= 6) ? 1 : 2;
    end
endfunction

function integer code_base;
    input integer layer;
    integer l;
    begin
        code_base = 0;
        for (l = 0; l < layer; l = l + 1)
            code_base = code_base + code_width(l) * start_count(l);
    end
endfunction

localparam integer CODE_BITS = code_base(8);

reg  [CODE_BITS-1:0]     window;
wire [CODE_BITS-1:0]     window_next;
wire [3*WINDOW_BITS-1:0] slice_windows;     // slices 0, 1 and 2
wire [WINDOW_BITS-1:0]   raw_window = slice_windows[WINDOW_BITS*{image_age[8], image_age[7]} +: WINDOW_BITS];

genvar layer;
genvar i;
generate
    for (layer = 0; layer < 8; layer = layer + 1) begin : window_layer
        localparam integer BASE = window_base(layer);
        localparam integer SIZE = window_size(layer);
        localparam integer WIDTH = SIZE + 2 * COLUMNS;            // all three windows of the layer
        localparam integer BELOW = -window_low(layer);            // zeros below half-strip 0
        localparam integer STARTS = start_count(layer);
        localparam integer CODE_BASE = code_base(layer);

        wire [WIDTH-1:0] padded = {{(WIDTH-STRIPS){1'b0}}, image_third[STRIPS*layer +: STRIPS]} << BELOW;
        wire [SIZE-1:0]  raw = raw_window[BASE +: SIZE];

        assign slice_windows[BASE +: SIZE]                 = padded[0 +: SIZE];
        assign slice_windows[WINDOW_BITS + BASE +: SIZE]   = padded[COLUMNS +: SIZE];
        assign slice_windows[2*WINDOW_BITS + BASE +: SIZE] = padded[2 * COLUMNS +: SIZE];

        for (i = 0; i < STARTS; i = i + 1) begin : start_position
            if (layer == 2) begin : key_layer
                assign window_next[CODE_BASE + i] = raw[i];
            end else if (layer < 6) begin : cathode
                wire [1:0] code = leftmost(raw[i +: 3]);

                assign window_next[CODE_BASE + i]          = code[0];
                assign window_next[CODE_BASE + STARTS + i] = code[1];
            end else begin : gem
                assign window_next[CODE_BASE + i] = |raw[i +: 5];
            end
        end
    end
endgenerate

always @(posedge clk)
    if (image_age[6] | image_age[7] | image_age[8])
        window <= window_next;

// ADDRESS REBUILD
// Each slice's two winners are rebuilt over two cycles. The first adds the
// template offset to the key and narrows each code to groups of eight
// start positions, the second picks the group. Slices 0 and 1 are kept
// until the merge. Slice 2 is picked in the cycle of winners_valid, and its
// addresses go straight to the table address multiplexer.
function integer group_count;
    input integer layer_number;
    begin
        group_count = (start_count(layer_number) + 7) / 8;
    end
endfunction

// Narrowed code bits of a place: per layer, its groups for each code bit,
// then the group index
function integer narrow_base;
    input integer layer_number;
    integer l;
    begin
        narrow_base = 0;
        for (l = 0; l < layer_number; l = l + 1)
            narrow_base = narrow_base + code_width(l) * group_count(l) + $clog2(group_count(l));
    end
endfunction

localparam integer NARROW_BITS = narrow_base(8);

reg                     narrow_valid;
reg  [1:0]              narrow_slice;
reg  [2*NARROW_BITS-1:0] narrowed;
wire [2*NARROW_BITS-1:0] narrowed_next;
reg  [4*12-1:0]         rebuilt;         // GEM match and address, by 2 * slice + place
wire [2*12-1:0]         rebuilt_now;     // slice in the second cycle

always @(posedge clk) begin
    if (rst)
        narrow_valid <= 1'b0;
    else
        narrow_valid <= slice_valid;
    narrow_slice <= slice_index;
    narrowed     <= narrowed_next;
end

genvar place;
genvar g;
generate
    for (place = 0; place < 2; place = place + 1) begin : rebuild
        wire [6:0]  key = slice_key[7*place +: 7];
        wire [4:0]  template_number = slice_template[5*place +: 5];
        wire [6:0]  entry = {slice_index, template_number};
        wire [10:0] address;
        wire [7:6]  gem_hit;

        for (layer = 0; layer < 8; layer = layer + 1) begin : coded
            localparam [128*32-1:0] TABLE = start_table(layer);
            localparam integer STARTS = start_count(layer);
            localparam integer INDEX_BITS = $clog2(STARTS);
            localparam integer CODE_BASE = code_base(layer);
            localparam integer CODES = code_width(layer);
            localparam integer GROUPS = group_count(layer);
            localparam integer GROUP_BITS = $clog2(GROUPS);
            localparam integer NARROW = NARROW_BITS * place + narrow_base(layer);

            // Taken modulo the index width, which holds the true start. The
            // key layer is read at the key itself.
            wire [INDEX_BITS-1:0] start;

            if (layer == 2) begin : key_layer
                assign start = key[5:0] - (slice_index[1] ? 6'd22 : slice_index[0] ? 6'd43 : 6'd0);
            end else begin : offset
                assign start = key[INDEX_BITS-1:0] + TABLE[32*entry +: INDEX_BITS];
            end

            // First cycle
            for (i = 0; i < CODES; i = i + 1) begin : code_bit
                wire [8*GROUPS-1:0] codes = {{(8*GROUPS-STARTS){1'b0}}, window[CODE_BASE + STARTS*i +: STARTS]};

                for (g = 0; g < GROUPS; g = g + 1) begin : narrow
                    wire [7:0] members = codes[8*g +: 8];

                    assign narrowed_next[NARROW + GROUPS*i + g] = members[start[2:0]];
                end
            end

            assign narrowed_next[NARROW + CODES*GROUPS +: GROUP_BITS] = start[3 +: GROUP_BITS];

            // Second cycle
            wire [GROUP_BITS-1:0] group_index = narrowed[NARROW + CODES*GROUPS +: GROUP_BITS];
            wire [CODES-1:0]      code;

            for (i = 0; i < CODES; i = i + 1) begin : pick
                wire [GROUPS-1:0] candidates = narrowed[NARROW + GROUPS*i +: GROUPS];

                assign code[i] = candidates[group_index];
            end

            if (layer == 2) begin : key_hit
                assign address[0] = code[0];
            end else if (layer < 6) begin : cathode
                localparam integer FIELD = (layer < 2) ? 1 + 2 * layer : 2 * layer - 1;

                assign address[FIELD +: 2] = code;
            end else begin : gem
                assign gem_hit[layer] = code[0];
            end
        end

        assign rebuilt_now[12*place +: 12] = {gem_hit[6] | gem_hit[7], address};
    end
endgenerate

always @(posedge clk)
    if (narrow_valid && narrow_slice != 2'd2)
        rebuilt[24*narrow_slice[0] +: 24] <= rebuilt_now;

// HOST ACCESS
// The pipeline reads the tables in the cycle after winners_valid. A host
// access takes any other cycle, so a write never meets a pipeline read.
localparam [1:0] HOST_IDLE = 2'd0;
localparam [1:0] HOST_WAIT = 2'd1;
localparam [1:0] HOST_READ = 2'd2;     // table outputs being registered
localparam [1:0] HOST_DATA = 2'd3;

reg  [1:0]  host_state;
reg         host_write;
reg  [4:0]  host_template;
reg  [10:0] host_address;
reg  [17:0] host_data;

wire host_go = (host_state == HOST_WAIT) & ~winners_valid;
wire [17:0] table_read_host;

always @(posedge clk) begin
    if (rst) begin
        host_state <= HOST_IDLE;
        bus_ready  <= 1'b0;
        bus_error  <= 1'b0;
        bus_rdata  <= 32'd0;
    end else begin
        bus_ready <= 1'b0;
        bus_error <= 1'b0;
        bus_rdata <= 32'd0;
        case (host_state)
            HOST_IDLE:
                if (bus_valid && !bus_ready) begin
                    if (bus_addr[17:16] == 2'b10 && {27'd0, bus_addr[15:11]} < NUM_TEMPLATES)
                        host_state <= HOST_WAIT;
                    else begin
                        bus_ready <= 1'b1;
                        bus_error <= 1'b1;
                    end
                end
            HOST_WAIT:
                if (host_go) begin
                    if (host_write) begin
                        host_state <= HOST_IDLE;
                        bus_ready  <= 1'b1;
                    end else
                        host_state <= HOST_READ;
                end
            HOST_READ:
                host_state <= HOST_DATA;
            default: begin
                host_state <= HOST_IDLE;
                bus_ready  <= 1'b1;
                bus_rdata  <= {14'd0, table_read_host};
            end
        endcase
    end

    if (host_state == HOST_IDLE) begin
        host_write    <= bus_write;
        host_template <= bus_addr[15:11];
        host_address  <= bus_addr[10:0];
        host_data     <= bus_wdata[17:0];
    end
end

// TABLE ADDRESSES
function [11:0] rebuilt_entry;
    input [47:0] entries;
    input [23:0] last_slice;
    input [2:0]  source;
    begin
        case (source)
            3'd0:    rebuilt_entry = entries[0 +: 12];
            3'd1:    rebuilt_entry = entries[12 +: 12];
            3'd2:    rebuilt_entry = entries[24 +: 12];
            3'd3:    rebuilt_entry = entries[36 +: 12];
            3'd4:    rebuilt_entry = last_slice[0 +: 12];
            default: rebuilt_entry = last_slice[12 +: 12];
        endcase
    end
endfunction

wire [11:0] source_first  = rebuilt_entry(rebuilt, rebuilt_now, winner_source[2:0]);
wire [11:0] source_second = rebuilt_entry(rebuilt, rebuilt_now, winner_source[5:3]);

// Fields of a missing candidate are cleared here, so that its word comes
// out as zero without a multiplexer behind the tables.
reg         fetch_valid;
reg         group_valid;
reg  [1:0]  fetch_found;
reg  [1:0]  fetch_gem;
reg  [7:0]  fetch_count;
reg  [9:0]  fetch_template;
reg  [13:0] fetch_key;

always @(posedge clk) begin
    if (rst) begin
        fetch_valid <= 1'b0;
        group_valid <= 1'b0;
    end else begin
        fetch_valid <= winners_valid;
        group_valid <= fetch_valid;
    end

    if (winners_valid) begin
        fetch_found    <= winner_found;
        fetch_gem      <= winner_found & {source_second[11], source_first[11]};
        fetch_count    <= {{4{winner_found[1]}} & winner_rank[21:18], {4{winner_found[0]}} & winner_rank[10:7]};
        fetch_template <= {{5{winner_found[1]}} & winner_template[9:5], {5{winner_found[0]}} & winner_template[4:0]};
        fetch_key      <= {{7{winner_found[1]}} & winner_key[13:7], {7{winner_found[0]}} & winner_key[6:0]};
    end
end

// TABLES
// One 2K x 18 table per template and primitive. Copy 0 also answers host
// reads, and a host write goes to both copies. Only the table being read
// keeps its output, the others are held at zero through the output reset
// of their block RAM, so the tables are combined with XOR, which then folds
// into the check of the primitive. The outputs are combined in groups of
// four and registered at once, because the block RAM clock-to-out leaves
// no time for more logic in that cycle.
localparam integer GROUPS = (NUM_TEMPLATES + 3) / 4;

wire [NUM_TEMPLATES*18-1:0] table_out [0:1];
wire [5:0]                  read_template [0:1];      // found flag and template number
reg  [GROUPS*18-1:0]        group_first;
reg  [GROUPS*10-1:0]        group_second;

assign read_template[0] = winners_valid ? {winner_found[0], winner_template[4:0]} : {1'b1, host_template};
assign read_template[1] = {winner_found[1], winner_template[9:5]};

genvar copy;
genvar t;
generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : table_copy
        wire [10:0] read_address = (copy == 1) ? source_second[10:0]
                                 : winners_valid ? source_first[10:0] : host_address;

        for (t = 0; t < NUM_TEMPLATES; t = t + 1) begin : table_template
            localparam [7:0] TENS = 8'd48 + t / 10;
            localparam [7:0] UNITS = 8'd48 + t % 10;
            localparam [5:0] READ = 6'd32 + t;

            reg [17:0] memory [0:2047];
            reg [17:0] data;

            initial $readmemh({TABLE_DIRECTORY, "/lut_default_t", TENS, UNITS, ".mem"}, memory);

            always @(posedge clk) begin
                if (host_go && host_write && host_template == t)
                    memory[host_address] <= host_data;
                if (read_template[copy] != READ)
                    data <= 18'd0;
                else
                    data <= memory[read_address];
            end

            assign table_out[copy][18*t +: 18] = data;
        end
    end

    for (i = 0; i < GROUPS; i = i + 1) begin : table_group
        localparam integer FIRST = 4 * i;
        localparam integer COUNT = (NUM_TEMPLATES - FIRST < 4) ? NUM_TEMPLATES - FIRST : 4;

        reg [17:0] first_sum;
        reg [9:0]  second_sum;
        integer    member;

        always @(*) begin
            first_sum  = 18'd0;
            second_sum = 10'd0;
            for (member = 0; member < COUNT; member = member + 1) begin
                first_sum  = first_sum ^ table_out[0][18*(FIRST+member) +: 18];
                second_sum = second_sum ^ table_out[1][18*(FIRST+member) +: 10];
            end
        end

        always @(posedge clk) begin
            group_first[18*i +: 18]  <= first_sum;
            group_second[10*i +: 10] <= second_sum;
        end
    end
endgenerate

reg     [17:0] entry0;
reg     [9:0]  entry1;
integer        group;

always @(*) begin
    entry0 = 18'd0;
    entry1 = 10'd0;
    for (group = 0; group < GROUPS; group = group + 1) begin
        entry0 = entry0 ^ group_first[18*group +: 18];
        entry1 = entry1 ^ group_second[10*group +: 10];
    end
end

assign table_read_host = entry0;

// PRIMITIVE WORDS
function [31:0] primitive_word;
    input        found;
    input [3:0]  count;
    input [4:0]  template_number;
    input [6:0]  key;
    input [9:0]  entry;
    input        gem;
    reg   [31:0] word;
    begin
        word = {found, count, template_number, key, entry[3:0], entry[9:4], gem, 4'd0};
        word[3:0] = word[31:28] ^ word[27:24] ^ word[23:20] ^ word[19:16] ^ word[15:12] ^ word[11:8] ^ word[7:4];
        primitive_word = word;
    end
endfunction

always @(posedge clk) begin
    if (rst)
        prim_valid <= 1'b0;
    else
        prim_valid <= group_valid;

    prim0 <= primitive_word(fetch_found[0], fetch_count[3:0], fetch_template[4:0], fetch_key[6:0], entry0[9:0], fetch_gem[0]);
    prim1 <= primitive_word(fetch_found[1], fetch_count[7:4], fetch_template[9:5], fetch_key[13:7], entry1, fetch_gem[1]);
end

endmodule

`default_nettype wire
