// One lane receiver: input delay, 1:4 deserializer, word alignment and training.
`default_nettype none

module lane_rx (
    input  wire        lane_pin,
    input  wire        eclk,
    input  wire        sclk,
    input  wire        sclk_rst,
    input  wire        deserializer_reset,  // with the divider restart of the side

    // CONTROL, SCLK
    input  wire        side_hold,
    input  wire        train_start,
    input  wire        train_retrain,
    input  wire        lane_reset,

    // SLOT WRITE
    output wire        word_strobe,         // once per crossing
    output wire [11:0] word,
    output wire [1:0]  word_slot,           // expected crossing number
    output wire        word_good,
    output wire        word_bad,

    // EYE SEARCH OF THE SIDE
    output wire        request,
    output wire [1:0]  request_reason,
    output wire [11:0] mask,
    input  wire        order,
    input  wire [1:0]  order_kind,
    input  wire [6:0]  order_steps,
    input  wire        order_down,
    input  wire        order_load,
    input  wire [3:0]  order_offset,
    input  wire [1:0]  order_reason,

    // STATUS
    output wire        locked,
    output wire        lost,
    output wire        training,
    output wire        retrain_toggle
);

    wire       delay_loadn;
    wire       delay_move;
    wire       delay_direction;
    /* verilator lint_off UNUSEDSIGNAL */
    // The search keeps the tap and never steps past either end.
    wire       delay_at_end;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0] offset;

    // DELAY AND DESERIALIZER
    wire       delayed;
    wire [3:0] group;

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) delay_line (
        .A         (lane_pin),
        .LOADN     (delay_loadn),
        .MOVE      (delay_move),
        .DIRECTION (delay_direction),
        .Z         (delayed),
        .CFLAG     (delay_at_end)
    );

    IDDRX2F deserializer (
        .D       (delayed),
        .SCLK    (sclk),
        .ECLK    (eclk),
        .RST     (deserializer_reset),
        .ALIGNWD (1'b0),
        .Q0      (group[0]),
        .Q1      (group[1]),
        .Q2      (group[2]),
        .Q3      (group[3])
    );

    // BIT HISTORY
    // Q0 is the earliest bit of a group and Q3 the latest, so the group is
    // reversed into the history, whose bit 0 is the latest bit received. A
    // word ending at bit j is history[j+11:j] with its first bit (word bit
    // 11) at j+11, and the word before it on the same offset lies 12 bits up.
    reg  [26:0] history;
    wire [26:0] history_next = {history[22:0], group[0], group[1], group[2], group[3]};

    always @(posedge sclk)
        history <= history_next;

    // GROUP PHASE
    reg [1:0] group_phase;

    always @(posedge sclk or posedge sclk_rst) begin
        if (sclk_rst)
            group_phase <= 2'd0;
        else
            group_phase <= (group_phase == 2'd2) ? 2'd0 : group_phase + 2'd1;
    end

    // WINDOW CHECKS
    // A window is framed when its framing and both check bits hold, and good
    // when its crossing number is also one above that of the window 12 bits
    // earlier. The checks are made on the next history and registered with
    // it, so that they stay off the path from the history to the slots.
    reg [3:0] window_framed;
    reg [3:0] window_good;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : windows
            wire [11:0] current           = history_next[j + 11:j];
            wire [1:0]  previous_crossing = history_next[j + 21:j + 20];
            wire        framed            = current[11:10] == 2'b10
                                         && current[1] == (current[11] ^ current[9] ^ current[7] ^ current[5] ^ current[3])
                                         && current[0] == (current[10] ^ current[8] ^ current[6] ^ current[4] ^ current[2]);

            always @(posedge sclk) begin
                window_framed[j] <= framed;
                window_good[j]   <= framed && current[9:8] == previous_crossing + 2'd1;
            end
        end
    endgenerate

    // SELECTED WORD
    // The expected crossing number follows the words until the lane locks,
    // and then steps by one per crossing, so one bad word does not spoil the
    // check of the next.
    reg [1:0] expected_crossing;

    wire [4:0] word_position = {3'd0, offset[1:0]};

    assign word_strobe = (group_phase == offset[3:2]);
    assign word        = history[word_position +: 12];
    assign word_slot   = expected_crossing;

    wire word_checks = window_framed[offset[1:0]] && word[9:8] == expected_crossing;

    assign word_good = locked && word_checks;
    assign word_bad  = locked && !word_checks;

    always @(posedge sclk or posedge sclk_rst) begin
        if (sclk_rst)
            expected_crossing <= 2'd0;
        else if (word_strobe)
            expected_crossing <= (locked ? expected_crossing : word[9:8]) + 2'd1;
    end

    // TRAINING
    lane_trainer trainer (
        .sclk            (sclk),
        .rst             (sclk_rst),
        .side_hold       (side_hold),
        .train_start     (train_start),
        .train_retrain   (train_retrain),
        .lane_reset      (lane_reset),
        .group_phase     (group_phase),
        .window_good     (window_good),
        .word_strobe     (word_strobe),
        .word_good       (word_good),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .request         (request),
        .request_reason  (request_reason),
        .mask            (mask),
        .order           (order),
        .order_kind      (order_kind),
        .order_steps     (order_steps),
        .order_down      (order_down),
        .order_load      (order_load),
        .order_offset    (order_offset),
        .order_reason    (order_reason),
        .offset          (offset),
        .locked          (locked),
        .lost            (lost),
        .training        (training),
        .retrain_toggle  (retrain_toggle)
    );

endmodule

`default_nettype wire
