// Reorder window flops of the slice's queues with each queue's write and request.
module window_bitmap #(
    parameter WINDOW_DEPTH = 32,
    parameter OFFSET_BITS = $clog2(WINDOW_DEPTH)
) (
    input                         clk,
    input                         rst_n,
    input                         set_valid,
    input  [4:0]                  set_queue,
    input  [OFFSET_BITS-1:0]      set_offset,
    input                         grant_valid,
    input  [4:0]                  grant_queue,
    input  [2:0]                  grant_count,
    input                         grant_interrupt,
    input                         control_valid,
    input  [4:0]                  control_queue,
    input                         control_enable,
    input                         control_coalesce,
    input  [15:0]                 control_first,
    input                         force_valid,
    input  [4:0]                  force_queue,
    input                         reload_valid,
    input  [4:0]                  reload_queue,
    input  [12:0]                 reload_entries,
    output [31:0]                 queue_enable,
    output [31:0]                 queue_coalesce,
    output [32*16-1:0]            queue_head,
    output [32*WINDOW_DEPTH-1:0]  queue_window,
    output [32*2-1:0]             queue_tail_low,
    output [31:0]                 request_urgent,
    output [31:0]                 request_normal,
    output [32*3-1:0]             post_count,
    output [31:0]                 post_interrupt,
    output                        empty
);

    localparam W = WINDOW_DEPTH;

    // The force is kept as its distance from the head (force end - head), which
    // is at most W, so the flops hold a small count instead of the 16-bit end.
    localparam RUN_BITS = $clog2(W) + 1;

    integer bit_index;
    integer queue_index;
    genvar q;

    // QUEUE FLOPS
    reg  [31:0]              enable;
    reg  [31:0]              coalesce;
    reg  [32*16-1:0]         head;
    reg  [32*W-1:0]          window;
    reg  [32*2-1:0]          tail_low;
    reg  [32*13-1:0]         slots_left;
    reg  [31:0]              force_set;
    reg  [32*RUN_BITS-1:0]   force_left;
    reg  [31:0]              force_pending;

    // GRANT AND SET BITS
    // An arrival on the edge of a grant is placed against the old head, so its bit
    // is shifted down with the window.
    wire [W-1:0]        set_bit = {{(W-1){1'b0}}, 1'b1} << set_offset;
    wire [W-1:0]        set_bit_shifted = set_bit >> grant_count;
    wire [RUN_BITS-1:0] grant_run = {{(RUN_BITS-3){1'b0}}, grant_count};

    // RE-RAISE STAGE
    // A pending force whose queue has no force left is picked round-robin into a
    // register, so the pick stays off the raise path. The raise from queue_state
    // has priority, and the register holds its queue until a cycle without one.
    reg                 reraise_valid;
    reg  [4:0]          reraise_queue;
    reg  [4:0]          reraise_start;
    reg                 ready_found;
    reg  [4:0]          ready_queue;
    reg                 ahead_found;
    reg  [4:0]          ahead_queue;

    wire                reraise_go = reraise_valid & !force_valid;
    wire                reraise_load = !reraise_valid | reraise_go;
    wire [31:0]         reraise_held = reraise_valid ? (32'd1 << reraise_queue) : 32'd0;
    wire [31:0]         reraise_ready = force_pending & ~force_set & ~reraise_held;
    wire [31:0]         reraise_ahead = reraise_ready & ~((32'd1 << reraise_start) - 32'd1);

    always @(*) begin
        ready_found = 1'b0;
        ready_queue = 5'd0;
        ahead_found = 1'b0;
        ahead_queue = 5'd0;
        for (queue_index = 31; queue_index >= 0; queue_index = queue_index - 1) begin
            if (reraise_ready[queue_index]) begin
                ready_found = 1'b1;
                ready_queue = queue_index[4:0];
            end
            if (reraise_ahead[queue_index]) begin
                ahead_found = 1'b1;
                ahead_queue = queue_index[4:0];
            end
        end
    end

    wire [4:0]          picked_queue = ahead_found ? ahead_queue : ready_queue;

    always @(posedge clk) begin
        if (!rst_n) begin
            reraise_valid <= 1'b0;
            reraise_queue <= 5'd0;
            reraise_start <= 5'd0;
        end else if (reraise_load) begin
            reraise_valid <= ready_found;
            if (ready_found) begin
                reraise_queue <= picked_queue;
                reraise_start <= picked_queue + 5'd1;
            end
        end
    end

    // FORCED QUEUE
    // The new force covers the whole contiguous run, less a grant of the same edge.
    wire [4:0]          raise_queue = force_valid ? force_queue : reraise_queue;
    wire [W-1:0]        forced_window = window[raise_queue*W +: W];
    reg  [RUN_BITS-1:0] forced_run;

    always @(*) begin
        forced_run = W;
        for (bit_index = W - 1; bit_index >= 0; bit_index = bit_index - 1) begin
            if (!forced_window[bit_index]) begin
                forced_run = bit_index[RUN_BITS-1:0];
            end
        end
    end

    wire                force_granted = grant_valid & (grant_queue == raise_queue);
    wire [RUN_BITS-1:0] raised_force_left = forced_run - (force_granted ? grant_run : {RUN_BITS{1'b0}});

    // PER QUEUE
    generate
        for (q = 0; q < 32; q = q + 1) begin : g_queue
            localparam [4:0] INDEX = q;

            wire control_here = control_valid & (control_queue == INDEX);
            wire grant_here = grant_valid & (grant_queue == INDEX);
            wire set_here = set_valid & (set_queue == INDEX);
            wire reraise_here = reraise_go & (reraise_queue == INDEX) & force_pending[q];
            wire force_here = ((force_valid & (force_queue == INDEX)) | reraise_here) & enable[q];
            wire reload_here = reload_valid & (reload_queue == INDEX);

            wire [W-1:0]        window_now = window[q*W +: W];
            wire [W-1:0]        window_set = window_now | (set_here ? set_bit : {W{1'b0}});
            wire [W-1:0]        window_advanced = (window_now >> grant_count) | (set_here ? set_bit_shifted : {W{1'b0}});
            wire [15:0]         head_advanced = head[q*16 +: 16] + {13'd0, grant_count};
            wire [1:0]          tail_low_advanced = tail_low[q*2 +: 2] + grant_count[1:0];
            wire [12:0]         slots_advanced = slots_left[q*13 +: 13] - {10'd0, grant_count};
            wire [RUN_BITS-1:0] force_left_advanced = force_left[q*RUN_BITS +: RUN_BITS] - grant_run;

            always @(posedge clk) begin
                if (!rst_n) begin
                    enable[q] <= 1'b0;
                    coalesce[q] <= 1'b0;
                    head[q*16 +: 16] <= 16'd0;
                    window[q*W +: W] <= {W{1'b0}};
                    tail_low[q*2 +: 2] <= 2'd0;
                    slots_left[q*13 +: 13] <= 13'd0;
                    force_set[q] <= 1'b0;
                    force_left[q*RUN_BITS +: RUN_BITS] <= {RUN_BITS{1'b0}};
                    force_pending[q] <= 1'b0;
                end else if (control_here) begin
                    enable[q] <= control_enable;
                    window[q*W +: W] <= {W{1'b0}};
                    force_set[q] <= 1'b0;
                    force_pending[q] <= 1'b0;
                    if (control_enable) begin
                        coalesce[q] <= control_coalesce;
                        head[q*16 +: 16] <= control_first;
                        tail_low[q*2 +: 2] <= 2'd0;
                        slots_left[q*13 +: 13] <= 13'd0;
                    end else if (grant_here) begin
                        // A write granted on the edge of a disable still leaves, so the head
                        // that the disabled queue shows is past its entries.
                        head[q*16 +: 16] <= head_advanced;
                    end
                end else begin
                    if (grant_here) begin
                        head[q*16 +: 16] <= head_advanced;
                        window[q*W +: W] <= window_advanced;
                    end else if (set_here) begin
                        window[q*W +: W] <= window_set;
                    end

                    // A reload comes with the tail at slot 0, after an init or a wrap.
                    if (reload_here) begin
                        slots_left[q*13 +: 13] <= reload_entries;
                        tail_low[q*2 +: 2] <= 2'd0;
                    end else if (grant_here) begin
                        slots_left[q*13 +: 13] <= slots_advanced;
                        tail_low[q*2 +: 2] <= tail_low_advanced;
                    end

                    // A raise while a force holds is kept pending, so the held force
                    // still ends with its own run.
                    if (force_here & force_set[q]) begin
                        force_pending[q] <= 1'b1;
                    end

                    if (force_here & !force_set[q]) begin
                        force_set[q] <= 1'b1;
                        force_left[q*RUN_BITS +: RUN_BITS] <= raised_force_left;
                        force_pending[q] <= 1'b0;
                    end else if (grant_here) begin
                        // The write with the interrupt can run past the force end onto
                        // entries that arrived since, so the interrupt alone ends the force.
                        force_set[q] <= force_set[q] & !grant_interrupt;
                        force_left[q*RUN_BITS +: RUN_BITS] <= force_left_advanced;
                    end
                end
            end

            // WRITE SELECTION
            wire [3:0]          low_bits = window[q*W +: 4];
            wire [2:0]          run = !low_bits[0] ? 3'd0 : !low_bits[1] ? 3'd1 : !low_bits[2] ? 3'd2 : !low_bits[3] ? 3'd3 : 3'd4;
            wire [2:0]          space = 3'd4 - {1'b0, tail_low[q*2 +: 2]};
            wire [12:0]         slots = slots_left[q*13 +: 13];
            wire                ring_end_near = (slots[12:2] == 11'd0) & (slots[2:0] < space);
            wire [2:0]          limit = ring_end_near ? slots[2:0] : space;
            wire                ends_line = run >= limit;
            wire [2:0]          count = ends_line ? limit : run;
            wire [RUN_BITS-1:0] left = force_left[q*RUN_BITS +: RUN_BITS];

            // With slots left, a write has entries exactly when window bit 0 is set.
            wire live = enable[q] & (slots != 13'd0) & !grant_here;
            wire has_entries = low_bits[0];

            assign request_urgent[q] = live & ((!coalesce[q] & has_entries) | (force_set[q] & (has_entries | (left == {RUN_BITS{1'b0}}))));
            assign request_normal[q] = live & coalesce[q] & !force_set[q] & has_entries & ends_line;
            assign post_count[q*3 +: 3] = count;
            assign post_interrupt[q] = !coalesce[q] | (force_set[q] & (left <= {{(RUN_BITS-3){1'b0}}, count}));
        end
    endgenerate

    // OUTPUTS
    assign queue_enable = enable;
    assign queue_coalesce = coalesce;
    assign queue_head = head;
    assign queue_window = window;
    assign queue_tail_low = tail_low;
    assign empty = !(|window) & !(|force_set) & !(|force_pending) & !reraise_valid;

endmodule
