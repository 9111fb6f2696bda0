// Read-modify-write loop on the queue-state register file and its operation slot.
module queue_state (
    input          clk,
    input          rst_n,
    input          grant_valid,
    input  [4:0]   grant_queue,
    input  [2:0]   grant_count,
    output         post_allowed,
    input          arrival_valid,
    input  [4:0]   arrival_queue,
    output         arrival_ready,
    input          init_valid,
    input  [4:0]   init_queue,
    output         init_ready,
    input          timer_valid,
    input  [4:0]   timer_queue,
    input          timer_urgent,
    output         timer_ready,
    input          config_hold,
    output         config_read,
    output [4:0]   config_read_queue,
    input  [63:12] config_base,
    input  [12:0]  config_entries,
    input  [10:0]  config_vector,
    input  [7:0]   config_threshold,
    input  [7:0]   config_time,
    input  [15:0]  timestamp,
    input  [31:0]  queue_enable,
    output [11:0]  state_tail,
    output         state_phase,
    output         force_valid,
    output [4:0]   force_queue,
    output         reload_valid,
    output [4:0]   reload_queue,
    output [12:0]  reload_entries,
    output         armed_set,
    output         armed_clear,
    output [4:0]   armed_queue,
    output         busy
);

    localparam [1:0] OP_POST    = 2'd0;
    localparam [1:0] OP_ARRIVAL = 2'd1;
    localparam [1:0] OP_INIT    = 2'd2;
    localparam [1:0] OP_TIMER   = 2'd3;

    // Record fields: {deadline, count, phase, tail} below eight zero bits
    localparam RECORD_BITS = 38;

    // OPERATION BUFFER
    reg  [3:0]  buffer_init;                  // 1 for an init, 0 for an arrival
    reg  [19:0] buffer_queue;
    reg  [3:0]  buffer_kill;                  // arrival of a queue disabled since
    reg  [1:0]  read_pointer;
    reg  [1:0]  write_pointer;
    reg  [2:0]  buffer_count;

    wire        buffer_issue;

    assign init_ready = !buffer_count[2];
    assign arrival_ready = !buffer_count[2] & !((buffer_count == 3'd3) & init_valid);

    wire        init_push = init_valid & init_ready;
    wire        arrival_push = arrival_valid & arrival_ready;
    wire [1:0]  arrival_slot = write_pointer + {1'b0, init_push};

    wire        head_valid = buffer_count != 3'd0;
    wire        head_init = buffer_init[read_pointer];
    wire        head_kill = buffer_kill[read_pointer];
    wire [4:0]  head_queue = buffer_queue[read_pointer*5 +: 5];
    wire        head_live = head_valid & !head_kill;

    // A killed arrival leaves the buffer without taking the slot.
    wire        buffer_pop = head_valid & (head_kill | buffer_issue);

    genvar entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            localparam [1:0] INDEX = entry;

            wire init_here = init_push & (write_pointer == INDEX);
            wire arrival_here = arrival_push & (arrival_slot == INDEX);
            wire lost = !buffer_init[entry] & !queue_enable[buffer_queue[entry*5 +: 5]];

            always @(posedge clk) begin
                if (!rst_n) begin
                    buffer_init[entry] <= 1'b0;
                    buffer_queue[entry*5 +: 5] <= 5'd0;
                    buffer_kill[entry] <= 1'b0;
                end else if (init_here | arrival_here) begin
                    buffer_init[entry] <= init_here;
                    buffer_queue[entry*5 +: 5] <= init_here ? init_queue : arrival_queue;
                    buffer_kill[entry] <= 1'b0;
                end else if (lost) begin
                    buffer_kill[entry] <= 1'b1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            read_pointer <= read_pointer + {1'b0, buffer_pop};
            write_pointer <= write_pointer + {1'b0, init_push} + {1'b0, arrival_push};
            buffer_count <= buffer_count + {2'd0, init_push} + {2'd0, arrival_push} - {2'd0, buffer_pop};
        end
    end

    // SLOT ARBITER
    // Post first, then a timer operation that has waited, the buffer head, any timer operation.
    wire        timer_first = timer_valid & timer_urgent;
    assign buffer_issue = !grant_valid & !timer_first & !config_hold & head_live;
    wire        timer_issue = !grant_valid & timer_valid & !buffer_issue;
    wire        issue_valid = grant_valid | buffer_issue | timer_issue;

    reg  [1:0]  issue_op;
    reg  [4:0]  issue_queue;

    always @(*) begin
        if (grant_valid) begin
            issue_op = OP_POST;
            issue_queue = grant_queue;
        end else if (buffer_issue) begin
            issue_op = head_init ? OP_INIT : OP_ARRIVAL;
            issue_queue = head_queue;
        end else begin
            issue_op = OP_TIMER;
            issue_queue = timer_queue;
        end
    end

    assign post_allowed = !config_hold;
    assign timer_ready = timer_issue;
    assign config_read = grant_valid | buffer_issue;
    assign config_read_queue = issue_queue;

    // REGISTER FILE
    wire [45:0] read_data;
    wire        write_enable;
    wire [4:0]  write_address;
    wire [RECORD_BITS-1:0] write_record;

    regfile_32x46 u_regfile (
        .clk           (clk),
        .read_enable   (issue_valid),
        .read_address  (issue_queue),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({8'd0, write_record})
    );

    // READ STAGE
    reg         read_valid;
    reg  [1:0]  read_op;
    reg  [4:0]  read_queue;
    reg  [2:0]  read_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
        end
    end

    always @(posedge clk) begin
        read_op <= issue_op;
        read_queue <= issue_queue;
        read_count <= grant_count;
    end

    // UPDATE STAGE
    reg         update_valid;
    reg  [1:0]  update_op;
    reg  [4:0]  update_queue;
    reg  [2:0]  update_count;
    reg  [RECORD_BITS-1:0] update_record;
    reg         update_near;                  // take the record written on the last edge
    reg         update_far;                   // take the record written with the read

    reg         written_valid;
    reg  [4:0]  written_queue;
    reg  [RECORD_BITS-1:0] written_record;
    reg  [RECORD_BITS-1:0] previous_record;

    // The queue compares for the forwarding are made a stage early, against the
    // two operations that write on the next edge and wrote on the read edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_near <= 1'b0;
            update_far <= 1'b0;
        end else begin
            update_valid <= read_valid;
            update_near <= update_valid & (update_queue == read_queue);
            update_far <= written_valid & (written_queue == read_queue);
        end
    end

    always @(posedge clk) begin
        update_op <= read_op;
        update_queue <= read_queue;
        update_count <= read_count;
        update_record <= read_data[RECORD_BITS-1:0];
    end

    wire [RECORD_BITS-1:0] state = update_near ? written_record : (update_far ? previous_record : update_record);
    wire [11:0] tail = state[11:0];
    wire        phase = state[12];
    wire [8:0]  count = state[21:13];
    wire [15:0] deadline = state[37:22];

    assign state_tail = tail;
    assign state_phase = phase;

    // Post
    wire [12:0] tail_sum = {1'b0, tail} + {10'd0, update_count};
    wire        wrap = tail_sum == config_entries;
    wire [11:0] post_tail = wrap ? 12'd0 : tail_sum[11:0];

    // Arrival
    wire        over = count >= {1'b0, config_threshold};
    wire        first = count == 9'd0;
    wire [8:0]  arrival_count = over ? 9'd0 : count + 9'd1;
    wire [15:0] arrival_deadline = first ? timestamp + {8'd0, config_time} : deadline;

    // Timer
    wire [15:0] since = timestamp - deadline;
    wire        fire = !first & !since[15];
    wire [8:0]  timer_count = fire ? 9'd0 : count;

    reg  [RECORD_BITS-1:0] result;

    always @(*) begin
        case (update_op)
            OP_POST: result = {deadline, count, phase ^ wrap, post_tail};
            OP_ARRIVAL: result = {arrival_deadline, arrival_count, phase, tail};
            OP_INIT: result = {16'd0, 9'd0, 1'b1, 12'd0};
            default: result = {deadline, timer_count, phase, tail};
        endcase
    end

    assign write_enable = update_valid;
    assign write_address = update_queue;
    assign write_record = result;

    // WRITE EVENTS
    wire        is_post = update_op == OP_POST;
    wire        is_arrival = update_op == OP_ARRIVAL;
    wire        is_init = update_op == OP_INIT;
    wire        is_timer = update_op == OP_TIMER;
    wire        raise = (is_arrival & over) | (is_timer & fire);

    reg         force_q;
    reg         reload_q;
    reg         armed_set_q;
    reg         armed_clear_q;
    reg  [12:0] reload_entries_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            written_valid <= 1'b0;
            force_q <= 1'b0;
            reload_q <= 1'b0;
            armed_set_q <= 1'b0;
            armed_clear_q <= 1'b0;
        end else begin
            written_valid <= update_valid;
            force_q <= update_valid & raise;
            reload_q <= update_valid & (is_init | (is_post & wrap));
            armed_set_q <= update_valid & is_arrival & !over;
            armed_clear_q <= update_valid & (raise | is_init);
        end
    end

    always @(posedge clk) begin
        written_queue <= update_queue;
        written_record <= result;
        previous_record <= written_record;
        reload_entries_q <= config_entries;
    end

    assign force_valid = force_q;
    assign force_queue = written_queue;
    assign reload_valid = reload_q;
    assign reload_queue = written_queue;
    assign reload_entries = reload_entries_q;
    assign armed_set = armed_set_q;
    assign armed_clear = armed_clear_q;
    assign armed_queue = written_queue;

    assign busy = head_valid | read_valid | update_valid | force_q | reload_q | armed_set_q | armed_clear_q;

endmodule
