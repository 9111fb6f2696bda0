// Merge of the four slices' writes and the two-entry output buffer on post_.
module post_merge (
    input                 clk,
    input                 rst_n,

    input      [3:0]      slice_valid,
    input      [4*58-1:0] slice_addr,       // line address bits 63:6
    input      [4*512-1:0] slice_data,
    input      [4*4-1:0]  slice_mask,
    input      [3:0]      slice_urgent,
    input      [3:0]      slice_irq,
    input      [4*11-1:0] slice_vector,
    output     [3:0]      slice_ready,

    output                post_valid,
    output     [63:0]     post_addr,
    output     [511:0]    post_data,
    output     [3:0]      post_mask,
    input                 post_ready,

    output reg            irq_push,
    output reg [10:0]     irq_push_vector,
    input                 irq_freed
);

    localparam WIDTH = 58 + 512 + 4 + 1 + 11;

    // RANKING STATE
    // seen_q marks a slice write that is already in the age matrix. A write
    // presented for the first time is younger than every seen write, and two
    // new writes are ordered by slice number.
    reg [3:0] seen_q;
    reg [3:0] aged_q;
    reg [15:0] wait_q;                  // cycles waited, four bits per slice
    reg [5:0] older_q;                   // pairs 01 02 03 12 13 23: the lower slice's write is older

    reg       merge_valid_q;
    reg       room_q;

    wire       take   = !merge_valid_q || room_q;
    wire [3:0] high   = slice_urgent | aged_q;
    wire [3:0] fresh  = slice_valid & ~seen_q;
    wire [3:0] grant;

    // ARBITRATION
    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_grant
            wire [3:0] beaten;
            for (j = 0; j < 4; j = j + 1) begin : g_pair
                if (i == j) begin : g_self
                    assign beaten[j] = 1'b0;
                end else begin : g_other
                    wire first;
                    if (i < j) begin : g_low
                        assign first = !seen_q[j] || (seen_q[i] && older_q[i * (7 - i) / 2 + j - i - 1]);
                    end else begin : g_high
                        assign first = seen_q[i] && (!seen_q[j] || !older_q[j * (7 - j) / 2 + i - j - 1]);
                    end
                    wire wins = (high[i] && !high[j]) || (high[i] == high[j] && first);
                    assign beaten[j] = slice_valid[j] && !wins;
                end
            end
            assign grant[i] = slice_valid[i] && beaten == 4'd0;
        end
    endgenerate

    assign slice_ready = grant & {4{take}};

    // AGE MATRIX AND WAIT COUNTERS
    integer a;
    integer b;
    always @(posedge clk) begin
        if (!rst_n) begin
            seen_q  <= 4'd0;
            aged_q  <= 4'd0;
            older_q <= 6'd0;
            wait_q  <= 16'd0;
        end else begin
            seen_q <= slice_valid & ~slice_ready;
            for (a = 0; a < 4; a = a + 1) begin
                if (!slice_valid[a] || slice_ready[a]) begin
                    wait_q[4*a +: 4] <= 4'd0;
                    aged_q[a] <= 1'b0;
                end else if (!aged_q[a]) begin
                    wait_q[4*a +: 4] <= wait_q[4*a +: 4] + 4'd1;
                    aged_q[a] <= wait_q[4*a +: 4] == 4'd15;
                end
                for (b = a + 1; b < 4; b = b + 1) begin
                    if (fresh[b])
                        older_q[a * (7 - a) / 2 + b - a - 1] <= 1'b1;
                    else if (fresh[a])
                        older_q[a * (7 - a) / 2 + b - a - 1] <= 1'b0;
                end
            end
        end
    end

    // MERGE REGISTER
    reg [WIDTH-1:0] chosen;
    integer s;
    always @(*) begin
        chosen = {WIDTH{1'b0}};
        for (s = 0; s < 4; s = s + 1) begin
            if (grant[s])
                chosen = chosen | {slice_addr[58*s +: 58], slice_data[512*s +: 512],
                                   slice_mask[4*s +: 4], slice_irq[s], slice_vector[11*s +: 11]};
        end
    end

    reg [WIDTH-1:0] merge_q;
    wire            load_merge = take && slice_valid != 4'd0;
    wire            move       = merge_valid_q && room_q;

    always @(posedge clk) begin
        if (!rst_n)
            merge_valid_q <= 1'b0;
        else
            merge_valid_q <= (merge_valid_q && !room_q) || load_merge;
    end

    always @(posedge clk) begin
        if (load_merge)
            merge_q <= chosen;
    end

    // OUTPUT BUFFER
    // Entry 0 drives the port. post_ready reaches only the registers below.
    // An empty marker (mask 0) is never shown on post_. It leaves from entry 0
    // once the interrupt buffer has room, behind every earlier write.
    reg [WIDTH-1:0] head_q;
    reg [WIDTH-1:0] second_q;
    reg             head_valid_q;
    reg             second_valid_q;
    reg             show_q;             // head holds a write with entries
    reg             may_go_q;           // head needs no interrupt place, or one is free
    reg [2:0]       credit_q;           // free places in the interrupt buffer

    wire head_irq   = head_q[11];
    wire head_leave = head_valid_q && may_go_q && (!show_q || post_ready);

    wire head_load        = head_leave || !head_valid_q;
    wire head_from_second = head_load && second_valid_q;
    wire head_from_merge  = head_load && !second_valid_q && move;
    wire second_load      = move && !head_from_merge;

    wire             head_valid_next   = (head_valid_q && !head_leave) || head_from_second || head_from_merge;
    wire             second_valid_next = second_load || (second_valid_q && !head_load);
    wire [WIDTH-1:0] head_next         = head_from_second ? second_q : merge_q;
    wire [15:11]     head_flags        = head_load ? head_next[15:11] : head_q[15:11];

    wire       irq_leave   = head_leave && head_irq;
    wire [2:0] credit_next = credit_q - {2'd0, irq_leave} + {2'd0, irq_freed};

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q   <= 1'b0;
            second_valid_q <= 1'b0;
            show_q         <= 1'b0;
            may_go_q       <= 1'b1;
            room_q         <= 1'b1;
            credit_q       <= 3'd4;
            irq_push       <= 1'b0;
        end else begin
            head_valid_q   <= head_valid_next;
            second_valid_q <= second_valid_next;
            show_q         <= head_valid_next && head_flags[15:12] != 4'd0;
            may_go_q       <= !(head_valid_next && head_flags[11]) || credit_next != 3'd0;
            room_q         <= !(head_valid_next && second_valid_next);
            credit_q       <= credit_next;
            irq_push       <= irq_leave;
        end
    end

    always @(posedge clk) begin
        if (head_from_second || head_from_merge)
            head_q <= head_next;
        if (second_load)
            second_q <= merge_q;
        if (irq_leave)
            irq_push_vector <= head_q[10:0];
    end

    assign post_valid = show_q && may_go_q;
    assign post_addr  = {head_q[WIDTH-1 -: 58], 6'd0};
    assign post_data  = head_q[16 +: 512];
    assign post_mask  = head_q[15:12];

endmodule
