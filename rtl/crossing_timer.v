// Crossing phase, local crossing number and TTC strobes in clk120.
`default_nettype none

module crossing_timer (
    input  wire        clk40,
    input  wire        rst40,
    input  wire        clk120,
    input  wire        rst120,

    // TTC PINS
    input  wire        ttc_l1a,
    input  wire        ttc_bc0,
    input  wire        ttc_resync,

    // SETTINGS
    input  wire [11:0] bx_offset,
    input  wire [1:0]  ttc_phase,        // clk120 edge that samples the TTC pins

    // CROSSING
    output reg  [1:0]  phase,
    output reg  [11:0] bx,
    output reg         phase_locked,     // phase follows clk40
    output reg         bx_valid,         // bx loaded by a BC0 since reset
    output reg         bx_settled,       // bx_valid two crossings ago
    output reg         bc0,              // one cycle, in phase 0
    output reg         l1a,
    output reg         resync
);

    localparam [11:0] LAST_BX = 12'd3563;

    // CLK40 TOGGLE
    // The toggle changes on the falling edge of clk40, 12.5 ns into the
    // crossing, and clk120 samples it at 8.33 ns and 16.67 ns. Setup has
    // 4.17 ns less clock-to-out and routing, and hold 4.17 ns more, so a
    // phase error of 2 ns between the PLL outputs is still safe. Both clocks
    // come from one VCO, so the margin is fixed by the PLL and not by the
    // reset order.
    reg toggle40;

    always @(negedge clk40 or posedge rst40) begin
        if (rst40)
            toggle40 <= 1'b0;
        else
            toggle40 <= ~toggle40;
    end

    // TOGGLE EDGE IN CLK120
    // A new value is first seen in the cycle of phase 2, so phase 0 follows.
    // Both registers load the toggle in the first cycle after reset, to
    // avoid a false edge when rst120 is released after rst40.
    reg toggle_sample;
    reg toggle_last;
    reg sampling;
    wire toggle_edge = toggle_sample ^ toggle_last;

    always @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            toggle_sample <= 1'b0;
            toggle_last   <= 1'b0;
            sampling      <= 1'b0;
        end else begin
            toggle_sample <= toggle40;
            toggle_last   <= sampling ? toggle_sample : toggle40;
            sampling      <= 1'b1;
        end
    end

    // PHASE
    wire [1:0] next_phase = toggle_edge        ? 2'd0 :
                            (phase == 2'd2)    ? 2'd0 : phase + 2'd1;
    wire       step       = (next_phase == 2'd0);

    always @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            phase        <= 2'd0;
            phase_locked <= 1'b0;
        end else begin
            phase <= next_phase;
            if (toggle_edge)
                phase_locked <= 1'b1;
        end
    end

    // TTC SAMPLES
    // ttc_sample holds the pins as sampled at the edge that started the
    // previous cycle. In phase 2 the three samples of one crossing are
    // ttc_history (phase 2 edge of the crossing before), ttc_older (phase 0
    // edge) and ttc_sample (phase 1 edge).
    reg [2:0] ttc_input;
    reg [2:0] ttc_sample;
    reg [2:0] ttc_older;
    reg [2:0] ttc_history;

    always @(posedge clk120) begin
        ttc_input   <= {ttc_resync, ttc_bc0, ttc_l1a};
        ttc_sample  <= ttc_input;
        ttc_older   <= ttc_sample;
        ttc_history <= ttc_older;
    end

    reg [2:0] ttc_chosen;

    always @(*) begin
        case (ttc_phase)
            2'd0:    ttc_chosen = ttc_older;
            2'd1:    ttc_chosen = ttc_sample;
            default: ttc_chosen = ttc_history;
        endcase
    end

    // CROSSING NUMBER AND STROBES
    always @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            bx       <= 12'd0;
            bx_valid <= 1'b0;
            bc0      <= 1'b0;
            l1a      <= 1'b0;
            resync   <= 1'b0;
        end else begin
            bc0    <= 1'b0;
            l1a    <= 1'b0;
            resync <= 1'b0;
            if (step) begin
                if (ttc_chosen[1]) begin
                    bx       <= bx_offset;
                    bx_valid <= 1'b1;
                end else if (bx >= LAST_BX)
                    bx <= 12'd0;
                else
                    bx <= bx + 12'd1;
                l1a    <= ttc_chosen[0];
                bc0    <= ttc_chosen[1];
                resync <= ttc_chosen[2];
            end
        end
    end

    // LANE WORDS ALLOWED
    // A slot read in phase 0 uses the slot predicted in phase 2 of the
    // crossing before, and its word reaches lanes_valid up to three cycles
    // after the read. Lane words are therefore used only from the second
    // crossing after the BC0 load, when every read behind a lanes_valid was
    // addressed from a bx set by BC0.
    reg bx_valid_last;

    always @(posedge clk120 or posedge rst120) begin
        if (rst120) begin
            bx_valid_last <= 1'b0;
            bx_settled    <= 1'b0;
        end else if (step) begin
            bx_valid_last <= bx_valid;
            bx_settled    <= bx_valid_last;
        end
    end

endmodule

`default_nettype wire
