// Completion lanes of the slice with the window check and the lane merge.
module slice_ingress #(
    parameter WINDOW_DEPTH = 32,
    parameter OFFSET_BITS = $clog2(WINDOW_DEPTH),
    parameter BANKS = WINDOW_DEPTH / 8,
    parameter BANK_BITS = $clog2(BANKS)
) (
    input              clk,
    input              rst_n,
    input              cpl_fl_valid,
    input      [71:0]  cpl_fl_data,
    output             cpl_fl_ready,
    input              cpl_nw_valid,
    input      [71:0]  cpl_nw_data,
    output             cpl_nw_ready,
    input      [31:0]  queue_enable,
    input      [31:0]  queue_coalesce,
    input  [32*16-1:0] queue_head,
    input  [32*WINDOW_DEPTH-1:0] queue_window,
    input  [BANKS-1:0] tag_read_valid,
    input              arrival_ready,
    output             set_valid,
    output     [4:0]   set_queue,
    output [OFFSET_BITS-1:0] set_offset,
    output             tag_write,
    output [BANK_BITS-1:0] tag_write_bank,
    output     [7:0]   tag_write_row,
    output     [63:0]  tag_write_data,
    output             arrival_valid,
    output     [4:0]   arrival_queue,
    output [BANKS-1:0] bank_want,
    output             tag_write_urgent,
    output             drop_disabled,
    output             drop_behind,
    output             drop_duplicate,
    output             busy
);

    // LANE ENTRY
    // An entry keeps the tag word without its top bit, the local queue, the queue
    // one-hot for the lookups and the identifier above the window offset, less 1,
    // for the window compare.
    localparam UPPER_BITS = 16 - OFFSET_BITS;
    localparam ENTRY_BITS = 32 + UPPER_BITS + 68;

    wire [UPPER_BITS-1:0] fl_port_upper_less = cpl_fl_data[63:48+OFFSET_BITS] - {{(UPPER_BITS-1){1'b0}}, 1'b1};
    wire [UPPER_BITS-1:0] nw_port_upper_less = cpl_nw_data[63:48+OFFSET_BITS] - {{(UPPER_BITS-1){1'b0}}, 1'b1};
    wire [ENTRY_BITS-1:0] fl_entry_in = {32'd1 << cpl_fl_data[70:66], fl_port_upper_less, cpl_fl_data[70:66], cpl_fl_data[63:48], cpl_fl_data[15:1], cpl_fl_data[47:16]};
    wire [ENTRY_BITS-1:0] nw_entry_in = {32'd1 << cpl_nw_data[70:66], nw_port_upper_less, cpl_nw_data[70:66], cpl_nw_data[63:48], cpl_nw_data[15:1], cpl_nw_data[47:16]};

    // LANE BUFFERS
    reg                   fl_head_valid;
    reg                   fl_next_valid;
    reg  [ENTRY_BITS-1:0] fl_head;
    reg  [ENTRY_BITS-1:0] fl_next;
    reg                   fl_ready;
    reg                   nw_head_valid;
    reg                   nw_next_valid;
    reg  [ENTRY_BITS-1:0] nw_head;
    reg  [ENTRY_BITS-1:0] nw_next;
    reg                   nw_ready;

    wire fl_push = cpl_fl_valid & fl_ready;
    wire nw_push = cpl_nw_valid & nw_ready;
    wire fl_pop;
    wire nw_pop;

    wire fl_head_valid_next = fl_pop ? (fl_next_valid | fl_push) : (fl_head_valid | fl_push);
    wire fl_next_valid_next = fl_pop ? (fl_next_valid & fl_push) : (fl_next_valid | (fl_head_valid & fl_push));
    wire nw_head_valid_next = nw_pop ? (nw_next_valid | nw_push) : (nw_head_valid | nw_push);
    wire nw_next_valid_next = nw_pop ? (nw_next_valid & nw_push) : (nw_next_valid | (nw_head_valid & nw_push));

    always @(posedge clk) begin
        if (!rst_n) begin
            fl_head_valid <= 1'b0;
            fl_next_valid <= 1'b0;
            fl_ready <= 1'b0;
            nw_head_valid <= 1'b0;
            nw_next_valid <= 1'b0;
            nw_ready <= 1'b0;
        end else begin
            fl_head_valid <= fl_head_valid_next;
            fl_next_valid <= fl_next_valid_next;
            fl_ready <= !fl_next_valid_next;
            nw_head_valid <= nw_head_valid_next;
            nw_next_valid <= nw_next_valid_next;
            nw_ready <= !nw_next_valid_next;
        end
    end

    // The head is a fixed register so that the lookups start at a flop output. The
    // late pop only selects between two candidates that are ready early. The second
    // entry takes every push, because its valid bit decides whether the push landed.
    wire [ENTRY_BITS-1:0] fl_head_popped = fl_next_valid ? fl_next : fl_entry_in;
    wire [ENTRY_BITS-1:0] fl_head_kept = fl_head_valid ? fl_head : fl_entry_in;
    wire [ENTRY_BITS-1:0] nw_head_popped = nw_next_valid ? nw_next : nw_entry_in;
    wire [ENTRY_BITS-1:0] nw_head_kept = nw_head_valid ? nw_head : nw_entry_in;

    always @(posedge clk) begin
        fl_head <= fl_pop ? fl_head_popped : fl_head_kept;
        nw_head <= nw_pop ? nw_head_popped : nw_head_kept;
        if (fl_push) begin
            fl_next <= fl_entry_in;
        end
        if (nw_push) begin
            nw_next <= nw_entry_in;
        end
    end

    assign cpl_fl_ready = fl_ready;
    assign cpl_nw_ready = nw_ready;

    // HEAD FIELDS
    wire [31:0] fl_select = fl_head[ENTRY_BITS-1:ENTRY_BITS-32];
    wire [UPPER_BITS-1:0] fl_identifier_upper_less = fl_head[67+UPPER_BITS:68];
    wire [15:0] fl_identifier = fl_head[62:47];
    wire [31:0] nw_select = nw_head[ENTRY_BITS-1:ENTRY_BITS-32];
    wire [UPPER_BITS-1:0] nw_identifier_upper_less = nw_head[67+UPPER_BITS:68];
    wire [15:0] nw_identifier = nw_head[62:47];

    // QUEUE LOOKUP
    reg  [15:0] fl_queue_head;
    reg  [WINDOW_DEPTH-1:0] fl_window;
    reg  [15:0] nw_queue_head;
    reg  [WINDOW_DEPTH-1:0] nw_window;

    integer queue;

    always @(*) begin
        fl_queue_head = 16'd0;
        fl_window = {WINDOW_DEPTH{1'b0}};
        nw_queue_head = 16'd0;
        nw_window = {WINDOW_DEPTH{1'b0}};
        for (queue = 0; queue < 32; queue = queue + 1) begin
            fl_queue_head = fl_queue_head | (queue_head[queue*16 +: 16] & {16{fl_select[queue]}});
            fl_window = fl_window | (queue_window[queue*WINDOW_DEPTH +: WINDOW_DEPTH] & {WINDOW_DEPTH{fl_select[queue]}});
            nw_queue_head = nw_queue_head | (queue_head[queue*16 +: 16] & {16{nw_select[queue]}});
            nw_window = nw_window | (queue_window[queue*WINDOW_DEPTH +: WINDOW_DEPTH] & {WINDOW_DEPTH{nw_select[queue]}});
        end
    end

    wire        fl_enable = |(queue_enable & fl_select);
    wire        fl_coalesce = |(queue_coalesce & fl_select);
    wire        nw_enable = |(queue_enable & nw_select);
    wire        nw_coalesce = |(queue_coalesce & nw_select);

    // WINDOW CHECK
    wire [15:0] fl_distance = fl_identifier - fl_queue_head;
    wire        fl_behind = fl_distance[15];
    wire        fl_borrow = fl_identifier[OFFSET_BITS-1:0] < fl_queue_head[OFFSET_BITS-1:0];
    wire        fl_inside = fl_borrow ? (fl_identifier_upper_less == fl_queue_head[15:OFFSET_BITS]) : (fl_identifier[15:OFFSET_BITS] == fl_queue_head[15:OFFSET_BITS]);
    wire        fl_taken = fl_window[fl_distance[OFFSET_BITS-1:0]];
    wire        fl_drop_disabled = !fl_enable;
    wire        fl_drop_behind = fl_enable & fl_behind;
    wire        fl_drop_duplicate = fl_enable & fl_inside & fl_taken;
    wire        fl_accept = fl_enable & fl_inside & !fl_taken;
    wire        fl_bank_free = !tag_read_valid[fl_identifier[BANK_BITS-1:0]];
    wire        fl_loop_free = !fl_coalesce | arrival_ready;
    wire        fl_go = fl_head_valid & (!fl_enable | fl_behind | (fl_inside & (fl_taken | (fl_bank_free & fl_loop_free))));

    wire [15:0] nw_distance = nw_identifier - nw_queue_head;
    wire        nw_behind = nw_distance[15];
    wire        nw_borrow = nw_identifier[OFFSET_BITS-1:0] < nw_queue_head[OFFSET_BITS-1:0];
    wire        nw_inside = nw_borrow ? (nw_identifier_upper_less == nw_queue_head[15:OFFSET_BITS]) : (nw_identifier[15:OFFSET_BITS] == nw_queue_head[15:OFFSET_BITS]);
    wire        nw_taken = nw_window[nw_distance[OFFSET_BITS-1:0]];
    wire        nw_drop_disabled = !nw_enable;
    wire        nw_drop_behind = nw_enable & nw_behind;
    wire        nw_drop_duplicate = nw_enable & nw_inside & nw_taken;
    wire        nw_accept = nw_enable & nw_inside & !nw_taken;
    wire        nw_bank_free = !tag_read_valid[nw_identifier[BANK_BITS-1:0]];
    wire        nw_loop_free = !nw_coalesce | arrival_ready;
    wire        nw_go = nw_head_valid & (!nw_enable | nw_behind | (nw_inside & (nw_taken | (nw_bank_free & nw_loop_free))));

    // LANE MERGE
    reg prefer_nw;

    wire choose_nw = nw_go & (prefer_nw | !fl_go);

    assign fl_pop = fl_go & !choose_nw;
    assign nw_pop = choose_nw;

    always @(posedge clk) begin
        if (!rst_n) begin
            prefer_nw <= 1'b0;
        end else if (fl_go & nw_go) begin
            prefer_nw <= !prefer_nw;
        end
    end

    // WINDOW SET, TAG WRITE AND ARRIVAL
    wire             chosen_accept = choose_nw ? nw_accept : (fl_go & fl_accept);
    wire             chosen_coalesce = choose_nw ? nw_coalesce : fl_coalesce;
    wire [67:0]      chosen = choose_nw ? nw_head[67:0] : fl_head[67:0];

    assign set_valid = chosen_accept;
    assign set_queue = chosen[67:63];
    assign set_offset = choose_nw ? nw_distance[OFFSET_BITS-1:0] : fl_distance[OFFSET_BITS-1:0];
    assign tag_write = chosen_accept;
    assign tag_write_bank = chosen[46+BANK_BITS:47];
    assign tag_write_row = {chosen[67:63], chosen[49+BANK_BITS:47+BANK_BITS]};
    assign tag_write_data = {1'b0, chosen[62:0]};
    assign arrival_valid = chosen_accept & chosen_coalesce;
    assign arrival_queue = chosen[67:63];

    // COALESCING-OFF WANT
    // With two banks, a long write's second read gives way once to a coalescing-off
    // completion at a lane head that needs one of its banks. The want leaves out the
    // window check to stay on flop outputs, so a completion that is then dropped or
    // held can cause that slip too.
    generate
        if (BANKS == 2) begin : g_want
            wire fl_want = fl_head_valid & fl_enable & !fl_coalesce;
            wire nw_want = nw_head_valid & nw_enable & !nw_coalesce;

            assign bank_want[0] = (fl_want & !fl_identifier[0]) | (nw_want & !nw_identifier[0]);
            assign bank_want[1] = (fl_want & fl_identifier[0]) | (nw_want & nw_identifier[0]);
            assign tag_write_urgent = chosen_accept & !chosen_coalesce;
        end else begin : g_no_want
            assign bank_want = {BANKS{1'b0}};
            assign tag_write_urgent = 1'b0;
        end
    endgenerate

    // DROP PULSES
    reg drop_disabled_q;
    reg drop_behind_q;
    reg drop_duplicate_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_disabled_q <= 1'b0;
            drop_behind_q <= 1'b0;
            drop_duplicate_q <= 1'b0;
        end else begin
            drop_disabled_q <= choose_nw ? nw_drop_disabled : (fl_go & fl_drop_disabled);
            drop_behind_q <= choose_nw ? nw_drop_behind : (fl_go & fl_drop_behind);
            drop_duplicate_q <= choose_nw ? nw_drop_duplicate : (fl_go & fl_drop_duplicate);
        end
    end

    assign drop_disabled = drop_disabled_q;
    assign drop_behind = drop_behind_q;
    assign drop_duplicate = drop_duplicate_q;

    assign busy = fl_head_valid | nw_head_valid | drop_disabled_q | drop_behind_q | drop_duplicate_q;

endmodule
