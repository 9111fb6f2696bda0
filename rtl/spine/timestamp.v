// Prescaler and 16-bit timestamp broadcast to the slices.
module timestamp (
    input         clk,
    input         rst_n,
    input  [15:0] tick,
    output [15:0] ts_value
);

    reg [15:0] prescale_q;
    reg [15:0] time_q;

    // A TICK written below the running count ends the period at once, so that
    // a shorter period never waits for the counter to wrap.
    wire period_end = prescale_q >= tick;

    always @(posedge clk) begin
        if (!rst_n) begin
            prescale_q <= 16'd0;
            time_q     <= 16'd0;
        end else if (period_end) begin
            prescale_q <= 16'd0;
            time_q     <= time_q + 16'd1;
        end else begin
            prescale_q <= prescale_q + 16'd1;
        end
    end

    assign ts_value = time_q;

endmodule
