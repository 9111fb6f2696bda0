// Non-zero-count flags of the queues and the scan that issues timer operations.
module moderation_timer (
    input         clk,
    input         rst_n,
    input         armed_set,
    input         armed_clear,
    input  [4:0]  armed_queue,
    input  [31:0] queue_enable,
    output        timer_valid,
    output [4:0]  timer_queue,
    output        timer_urgent,
    input         timer_ready,
    output        armed_any
);

    // FLAGS
    reg  [31:0] armed;

    wire [31:0] armed_select = 32'd1 << armed_queue;
    wire [31:0] armed_next = (armed | (armed_set ? armed_select : 32'd0)) & ~(armed_clear ? armed_select : 32'd0) & queue_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 32'd0;
        end else begin
            armed <= armed_next;
        end
    end

    assign armed_any = |armed;

    // SCAN
    // One queue is looked at per free cycle, and the scan stops while an operation waits.
    reg  [4:0]  scan;
    reg         timer_valid_q;
    reg  [4:0]  timer_queue_q;
    reg  [4:0]  waited;                       // bit 4 set after 16 cycles of waiting

    wire        slot_free = !timer_valid_q | timer_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            scan <= 5'd0;
            timer_valid_q <= 1'b0;
            timer_queue_q <= 5'd0;
            waited <= 5'd0;
        end else if (slot_free) begin
            scan <= scan + 5'd1;
            timer_valid_q <= armed[scan];
            timer_queue_q <= scan;
            waited <= 5'd0;
        end else if (!waited[4]) begin
            waited <= waited + 5'd1;
        end
    end

    assign timer_valid = timer_valid_q;
    assign timer_queue = timer_queue_q;
    assign timer_urgent = waited[4];

endmodule
