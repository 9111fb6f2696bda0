// Four-entry interrupt buffer on the irq_ port.
module irq_merge (
    input             clk,
    input             rst_n,
    input             push,
    input      [10:0] push_vector,
    output            irq_valid,
    output     [10:0] irq_vector,
    input             irq_ready,
    output reg        freed             // an entry left on irq_ in the previous cycle
);

    // Entry 0 drives the port. The buffer shifts towards it, so the port is
    // always driven from a register.
    reg [3:0]  valid_q;
    reg [43:0] vector_q;

    wire pop = valid_q[0] && irq_ready;

    wire [3:0] kept = pop ? {1'b0, valid_q[3:1]} : valid_q;
    wire [3:0] slot = {kept[2] & ~kept[3], kept[1] & ~kept[2], kept[0] & ~kept[1], ~kept[0]};

    // CONTROL
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 4'd0;
            freed   <= 1'b0;
        end else begin
            valid_q <= kept | (push ? slot : 4'd0);
            freed   <= pop;
        end
    end

    // ENTRIES
    wire [3:0]  shift = pop ? {1'b0, valid_q[3:1]} : 4'd0;
    wire [54:0] above = {11'd0, vector_q};

    integer i;
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (shift[i])
                vector_q[11*i +: 11] <= above[11*(i + 1) +: 11];
            else if (push && slot[i])
                vector_q[11*i +: 11] <= push_vector;
        end
    end

    assign irq_valid  = valid_q[0];
    assign irq_vector = vector_q[10:0];

endmodule
