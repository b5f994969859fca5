// Reset synchronizer, asserted at once and released on the second clock edge.
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire async_reset,     // active high, any domain
    output wire reset
);

    // Configuration sets the stages, as it does for every register with an
    // asynchronous set, so each domain starts in reset.
    reg [1:0] stages;

    initial stages = 2'b11;

    always @(posedge clk or posedge async_reset) begin
        if (async_reset)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};
    end

    assign reset = stages[1];

endmodule

`default_nettype wire
