// Triad decoding, hit stretch and the registered image of one crossing.
`default_nettype none

module triad_image (
    input  wire          clk,
    input  wire          rst,

    // LANES, ONE CROSSING PER LANES_VALID
    input  wire          lanes_valid,
    // Only the triad bits are read here. Framing, crossing number and check
    // bits were judged by the lane unit and arrive as lane_used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [383:0]  lane_words,    // lane l in bits 12l+11 to 12l
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]   lane_used,
    input  wire [255:0]  gem_layers,    // GEM layer g half-strip h in bit 128g+h

    input  wire [2:0]    stretch,       // crossings, 1 to 7

    output reg           image_valid,
    output reg  [19:0]   image_load,    // copies of image_valid
    output wire [1023:0] image
);

    localparam [2:0] GUARD      = 3'd0;    // no zero seen yet
    localparam [2:0] GUARD_ZERO = 3'd1;    // one zero seen
    localparam [2:0] ARMED      = 3'd2;
    localparam [2:0] START      = 3'd3;
    localparam [2:0] STRIP      = 3'd4;

    // HOLD TIMES
    // A held hit keeps the crossing count at which it expires, so new holds
    // need no per-strip arithmetic. A stretch of 0 is outside the register's
    // range and is taken literally: a new hit does not show and ends the
    // hold of an earlier one.
    reg  [2:0] crossing_count;
    wire [2:0] new_expiry   = crossing_count + stretch;
    wire       stretch_zero = (stretch == 3'd0);

    always @(posedge clk or posedge rst) begin
        if (rst)
            crossing_count <= 3'd0;
        else if (lanes_valid)
            crossing_count <= crossing_count + 3'd1;
    end

    // CATHODE LAYERS
    // The cathode half of the image register is also the held state.
    reg  [767:0] cathode_image;
    wire [767:0] cathode_next;

    genvar lane, layer, half_strip;
    generate
        for (lane = 0; lane < 32; lane = lane + 1) begin : lanes
            for (layer = 0; layer < 6; layer = layer + 1) begin : layers
                wire triad_bit = lane_words[12 * lane + 2 + layer];
                wire used      = lane_used[lane];

                // The binary state code is kept. Recoded one-hot, the 192
                // streams cost about 1,200 LUTs more.
                (* fsm_encoding = "none" *)
                reg [2:0] state;
                reg       strip;

                // TRIAD STREAM
                always @(posedge clk or posedge rst) begin
                    if (rst) begin
                        state <= GUARD;
                        strip <= 1'b0;
                    end else if (lanes_valid) begin
                        if (!used) begin
                            state <= GUARD;
                        end else begin
                            case (state)
                                GUARD:      state <= triad_bit ? GUARD : GUARD_ZERO;
                                GUARD_ZERO: state <= triad_bit ? GUARD : ARMED;
                                ARMED:      state <= triad_bit ? START : ARMED;
                                START: begin
                                    state <= STRIP;
                                    strip <= triad_bit;
                                end
                                STRIP:      state <= ARMED;
                                default:    state <= GUARD;
                            endcase
                        end
                    end
                end

                // Third bit of a triad in a used word
                wire decoded = used && (state == STRIP);

                // HIT STRETCH
                for (half_strip = 0; half_strip < 4; half_strip = half_strip + 1) begin : half_strips
                    localparam integer  BIT  = 128 * layer + 4 * lane + half_strip;
                    localparam [1:0]    CODE = half_strip;

                    wire hit  = decoded && ({strip, triad_bit} == CODE);
                    wire held = cathode_image[BIT];

                    reg [2:0] expiry;

                    always @(posedge clk) begin
                        if (lanes_valid && hit)
                            expiry <= new_expiry;
                    end

                    assign cathode_next[BIT] = hit ? !stretch_zero : (held && expiry != crossing_count);
                end
            end
        end
    endgenerate

    // IMAGE REGISTER
    // The copies of image_valid drive the pattern array's load multiplexers,
    // about 80 each, and keep stops synthesis from merging them.
    reg [255:0] gem_image;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            image_valid   <= 1'b0;
            cathode_image <= 768'd0;
        end else begin
            image_valid <= lanes_valid;
            if (lanes_valid)
                cathode_image <= cathode_next;
        end
    end

    (* keep *)
    always @(posedge clk or posedge rst) begin
        if (rst)
            image_load <= 20'd0;
        else
            image_load <= {20{lanes_valid}};
    end

    always @(posedge clk) begin
        if (lanes_valid)
            gem_image <= gem_layers;
    end

    assign image = {gem_image, cathode_image};

endmodule

`default_nettype wire
