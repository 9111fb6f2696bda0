// Write arbiter, tag read, entry build and output buffer of the slice.
module ring_writer #(
    parameter WINDOW_DEPTH = 32,
    parameter OFFSET_BITS = $clog2(WINDOW_DEPTH),
    parameter BANKS = WINDOW_DEPTH / 8,
    parameter BANK_BITS = $clog2(BANKS)
) (
    input              clk,
    input              rst_n,
    input  [1:0]       cfg_slice,
    input  [31:0]      request_urgent,
    input  [31:0]      request_normal,
    input  [31:0]      queue_coalesce,
    input  [32*3-1:0]  post_count,
    input  [31:0]      post_interrupt,
    input  [32*16-1:0] queue_head,
    input              post_allowed,
    input  [BANKS-1:0] bank_want,
    input              tag_write_urgent,
    input  [7:0]       tag_write_row,
    input  [63:0]      tag_write_data,
    output             grant_valid,
    output [4:0]       grant_queue,
    output [2:0]       grant_count,
    output             grant_interrupt,
    output [BANKS-1:0] tag_read_valid,
    output [BANKS*8-1:0] tag_read_row,
    input  [BANKS*64-1:0] tag_read_data,
    input  [11:0]      state_tail,
    input              state_phase,
    input  [63:12]     config_base,
    input  [12:0]      config_entries,
    input  [10:0]      config_vector,
    output             post_valid,
    output [63:6]      post_addr,
    output [511:0]     post_data,
    output [3:0]       post_mask,
    output             post_urgent,
    output             post_irq,
    output [10:0]      post_vector,
    input              post_ready,
    output             busy
);

    integer i;
    integer lane;
    genvar bank;
    genvar slot;
    genvar fold;

    // PICK
    reg  [4:0]  urgent_last;
    reg  [4:0]  normal_last;
    wire [31:0] urgent_eligible;
    wire [31:0] normal_eligible;
    wire        urgent_moves;                 // the pick may move the urgent pointer

    wire [31:0] urgent_above = urgent_eligible & (32'hffff_fffe << urgent_last);
    wire [31:0] normal_above = normal_eligible & (32'hffff_fffe << normal_last);
    wire [31:0] urgent_first_above = urgent_above & (~urgent_above + 32'd1);
    wire [31:0] urgent_first = urgent_eligible & (~urgent_eligible + 32'd1);
    wire [31:0] normal_first_above = normal_above & (~normal_above + 32'd1);
    wire [31:0] normal_first = normal_eligible & (~normal_eligible + 32'd1);
    wire        urgent_any = |urgent_eligible;
    wire        normal_any = |normal_eligible;
    wire [31:0] urgent_pick = (|urgent_above) ? urgent_first_above : urgent_first;
    wire [31:0] normal_pick = (|normal_above) ? normal_first_above : normal_first;
    wire [31:0] pick = urgent_any ? urgent_pick : normal_pick;

    reg  [4:0]  pick_queue;
    reg  [OFFSET_BITS-1:0] pick_head;
    reg  [2:0]  pick_count;
    reg         pick_interrupt;
    reg         pick_urgent;

    always @(*) begin
        pick_queue = 5'd0;
        pick_head = {OFFSET_BITS{1'b0}};
        pick_count = 3'd0;
        pick_interrupt = 1'b0;
        pick_urgent = 1'b0;
        for (i = 0; i < 32; i = i + 1) begin
            pick_queue = pick_queue | ({5{pick[i]}} & i[4:0]);
            pick_head = pick_head | ({OFFSET_BITS{pick[i]}} & queue_head[i*16 +: OFFSET_BITS]);
            pick_count = pick_count | ({3{pick[i]}} & post_count[i*3 +: 3]);
            pick_interrupt = pick_interrupt | (pick[i] & post_interrupt[i]);
            pick_urgent = pick_urgent | (pick[i] & !queue_coalesce[i]);
        end
    end

    // CREDIT
    // At most two writes are held from the grant to the output buffer, and a write
    // leaving the buffer on this edge frees its place for the grant.
    reg         grant_q;
    reg         read_valid;
    reg         data_valid;
    reg         main_valid;
    reg         skid_valid;
    wire        second_pending;               // a long write waits for its second read
    wire        slip;                         // that read gives way this cycle

    wire        leaving = main_valid & post_ready;
    wire [2:0]  held = {2'd0, grant_q} + {2'd0, second_pending} + {2'd0, read_valid} + {2'd0, data_valid} + {2'd0, main_valid} + {2'd0, skid_valid};
    wire        room = (held < 3'd2) | leaving;
    wire        grant_load = (urgent_any | normal_any) & post_allowed & room & !slip;

    // GRANT REGISTER
    reg  [4:0]  grant_queue_q;
    reg  [OFFSET_BITS-1:0] grant_head;        // slot of the first entry
    reg  [2:0]  grant_count_q;
    reg         grant_interrupt_q;
    reg         grant_urgent;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= 1'b0;
            urgent_last <= 5'd0;
            normal_last <= 5'd0;
        end else begin
            grant_q <= grant_load;
            if (grant_load & urgent_any & urgent_moves) begin
                urgent_last <= pick_queue;
            end
            if (grant_load & !urgent_any) begin
                normal_last <= pick_queue;
            end
        end
    end

    always @(posedge clk) begin
        grant_queue_q <= pick_queue;
        grant_head <= pick_head;
        grant_count_q <= pick_count;
        grant_interrupt_q <= pick_interrupt;
        grant_urgent <= pick_urgent;
    end

    // TAG READ
    // Entry i of the read is in bank (head + i) mod BANKS, one row further on
    // where the bank number is below the head's.
    wire        tag_go;
    wire [4:0]  tag_queue;
    wire [OFFSET_BITS-1:0] tag_head;
    wire [2:0]  tag_count;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            localparam [BANK_BITS-1:0] INDEX = bank;

            wire [BANK_BITS:0] distance = {1'b0, INDEX} - {1'b0, tag_head[BANK_BITS-1:0]};
            wire [2:0] row_slot = tag_head[OFFSET_BITS-1:BANK_BITS] + {2'd0, distance[BANK_BITS]};

            if (BANKS == 2) begin : g_two
                assign tag_read_valid[bank] = tag_go & ({2'd0, distance[0]} < tag_count);
            end else if (BANKS == 4) begin : g_four
                assign tag_read_valid[bank] = tag_go & ({1'b0, distance[1:0]} < tag_count);
            end else begin : g_eight
                assign tag_read_valid[bank] = tag_go & (distance[2:0] < tag_count);
            end

            assign tag_read_row[bank*8 +: 8] = {tag_queue, row_slot};
        end
    endgenerate

    // READ STAGE
    // The stage takes the write of the last read, whose grant goes out this cycle.
    localparam READ_HEAD_BITS = (BANK_BITS > 2) ? BANK_BITS : 2;

    reg  [4:0]  read_queue;
    reg  [READ_HEAD_BITS-1:0] read_head;
    reg  [2:0]  read_count;
    reg         read_interrupt;
    reg         read_urgent;
    wire        last_urgent;

    always @(posedge clk) begin
        read_queue <= grant_queue;
        read_head <= tag_head[READ_HEAD_BITS-1:0];
        read_count <= grant_count;
        read_interrupt <= grant_interrupt;
        read_urgent <= last_urgent;
    end

    // LANE FOLD
    // The entries of a write sit in consecutive banks, so lane l of the data stage
    // takes the one bank of l, l + 4, ... that the write has read.
    wire [4*64-1:0] lane_data;

    generate
        if (BANKS == 4) begin : g_lanes
            assign lane_data = tag_read_data;
        end else if (BANKS > 4) begin : g_fold
            for (fold = 0; fold < 4; fold = fold + 1) begin : g_lane
                localparam [1:0] INDEX = fold;

                wire [2:0] distance = {1'b0, INDEX} - {1'b0, read_head[1:0]};
                wire [BANK_BITS-3:0] group = read_head[BANK_BITS-1:2] + distance[2];

                assign lane_data[fold*64 +: 64] = tag_read_data[{group, INDEX}*64 +: 64];
            end
        end
    endgenerate

    // DATA STAGE
    reg  [4:0]  data_queue;
    reg  [1:0]  data_head;
    reg  [2:0]  data_count;
    reg         data_interrupt;
    reg         data_urgent;
    reg  [4*63-1:0] data_tags;

    always @(posedge clk) begin
        data_queue <= read_queue;
        data_head <= read_head[1:0];
        data_count <= read_count;
        data_interrupt <= read_interrupt;
        data_urgent <= read_urgent;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            data_tags[lane*63 +: 63] <= lane_data[lane*64 +: 63];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_valid <= grant_valid;
            data_valid <= read_valid;
        end
    end

    // ENTRY BUILD
    // Line slot j holds entry (j - tail) mod 4, which is in bank (j + head - tail) mod 4.
    wire [1:0]   tail_low = state_tail[1:0];
    wire [1:0]   rotate = data_head - tail_low;
    wire [15:0]  submission_queue = {9'd0, data_queue, cfg_slice};
    wire [12:0]  line_start = {1'b0, state_tail[11:2], 2'd0};
    wire [3:0]   built_mask;
    wire [511:0] built_data;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            localparam [1:0] INDEX = slot;

            wire [1:0]  entry_index = INDEX - tail_low;
            wire [1:0]  source = INDEX + rotate;
            wire [62:0] tag = data_tags[source*63 +: 63];

            // Submission-queue head: the slot after this one, modulo the ring size
            wire [12:0] next_slot = line_start + {10'd0, INDEX} + 13'd1;
            wire [11:0] submission_head = (next_slot == config_entries) ? 12'd0 : next_slot[11:0];

            assign built_mask[slot] = {1'b0, entry_index} < data_count;
            assign built_data[slot*128 +: 128] = {128{built_mask[slot]}} & {tag[46:32], state_phase, tag[62:47], submission_queue, 4'd0, submission_head, 32'd0, tag[31:0]};
        end
    endgenerate

    wire [63:6]  built_addr = {config_base, 6'd0} + {48'd0, state_tail[11:2]};

    // OUTPUT BUFFER
    // The main entry drives the port and the skid entry takes a write that arrives
    // while the main one is held.
    reg  [63:6]  main_addr;
    reg  [511:0] main_data;
    reg  [3:0]   main_mask;
    reg          main_urgent;
    reg          main_irq;
    reg  [10:0]  main_vector;
    reg  [63:6]  skid_addr;
    reg  [511:0] skid_data;
    reg  [3:0]   skid_mask;
    reg          skid_urgent;
    reg          skid_irq;
    reg  [10:0]  skid_vector;

    wire         main_free = !main_valid | post_ready;
    wire         main_load = main_free & (skid_valid | data_valid);
    wire         skid_load = data_valid & (main_free ? skid_valid : main_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            main_mask <= 4'd0;
            main_urgent <= 1'b0;
            main_irq <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= skid_valid | data_valid;
                skid_valid <= skid_valid & data_valid;
            end else begin
                skid_valid <= skid_valid | data_valid;
            end
            if (main_load) begin
                main_mask <= skid_valid ? skid_mask : built_mask;
                main_urgent <= skid_valid ? skid_urgent : data_urgent;
                main_irq <= skid_valid ? skid_irq : data_interrupt;
            end
        end
    end

    always @(posedge clk) begin
        if (main_load) begin
            main_addr <= skid_valid ? skid_addr : built_addr;
            main_data <= skid_valid ? skid_data : built_data;
            main_vector <= skid_valid ? skid_vector : config_vector;
        end
        if (skid_load) begin
            skid_addr <= built_addr;
            skid_data <= built_data;
            skid_mask <= built_mask;
            skid_urgent <= data_urgent;
            skid_irq <= data_interrupt;
            skid_vector <= config_vector;
        end
    end

    assign post_valid = main_valid;
    assign post_addr = main_addr;
    assign post_data = main_data;
    assign post_mask = main_mask;
    assign post_urgent = main_urgent;
    assign post_irq = main_irq;
    assign post_vector = main_vector;

    assign busy = grant_q | second_pending | read_valid | data_valid | main_valid | skid_valid;

    // READ SEQUENCE
    generate
        if (BANKS == 2) begin : g_pair
            genvar parity;
            genvar entry;
            genvar pair_lane;

            // LONG WRITES
            // A write of three or four entries of a coalescing queue reads head and
            // head + 1 in its grant cycle and the rest on a second read, and only
            // that read gives out its grant, so the head advances after both.
            reg         second_q;
            reg         slipped;
            reg  [4:0]  second_queue;
            reg  [OFFSET_BITS-1:0] second_head;   // slot of the third entry
            reg         second_four;
            reg         second_interrupt;

            wire        grant_long = !grant_urgent & (grant_count_q > 3'd2);
            wire        second_load = grant_q & grant_long;

            always @(posedge clk) begin
                if (second_load) begin
                    second_queue <= grant_queue_q;
                    second_head <= grant_head + 4'd2;
                    second_four <= grant_count_q[2];
                    second_interrupt <= grant_interrupt_q;
                end
            end

            // SLIP
            // The second read gives way once, to a coalescing-off read granted in the
            // cycle before or to a coalescing-off completion at a lane head that
            // needs one of its banks, and then goes ahead of both.
            wire [1:0]  second_banks = {second_four | second_head[0], second_four | !second_head[0]};
            wire        bank_conflict = |(bank_want & second_banks);
            wire        second_read = second_q & !slip;

            assign slip = second_q & !slipped & (grant_q | bank_conflict);
            assign second_pending = second_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    second_q <= 1'b0;
                    slipped <= 1'b0;
                end else begin
                    second_q <= second_load | slip;
                    slipped <= slip;
                end
            end

            // KEPT CREDIT
            // While a long write holds a credit, coalescing queues are left out of the
            // pick, so the other credit is kept for a coalescing-off write.
            wire        read_long = !read_urgent & (read_count > 3'd2);
            wire        data_long = !data_urgent & (data_count > 3'd2);
            wire        main_long = !main_urgent & ((main_mask[0] & main_mask[1] & (main_mask[2] | main_mask[3])) | (main_mask[2] & main_mask[3] & (main_mask[0] | main_mask[1])));
            wire        skid_long = !skid_urgent & ((skid_mask[0] & skid_mask[1] & (skid_mask[2] | skid_mask[3])) | (skid_mask[2] & skid_mask[3] & (skid_mask[0] | skid_mask[1])));
            // A long write still counts in the cycle it leaves, so that post_ready, a late
            // input, reaches only the grant's load and not the pick. A masked pick leaves the
            // urgent pointer where it is, or a forced queue could be passed again and again.
            wire        long_held = second_load | second_q | (read_valid & read_long) | (data_valid & data_long) | (main_valid & main_long) | (skid_valid & skid_long);

            assign urgent_eligible = request_urgent & ~(queue_coalesce & {32{long_held}});
            assign normal_eligible = request_normal & {32{!long_held}};
            assign urgent_moves = !long_held;

            // BYPASS
            // The latest tag writes of coalescing-off queues, newest first. A
            // coalescing-off write reads head and head + 1 from the banks and takes
            // the next entries from here, stopping at the first one missing. Six
            // entries cover the two edges from a tag write to its read and the four
            // cycles a grant can wait, at one tag write a cycle.
            reg  [6*5-1:0]  bypass_queue;
            reg  [6*63-1:0] bypass_tag;

            always @(posedge clk) begin
                if (tag_write_urgent) begin
                    bypass_queue <= {bypass_queue[5*5-1:0], tag_write_row[7:3]};
                    bypass_tag <= {bypass_tag[5*63-1:0], tag_write_data[62:0]};
                end
            end

            wire [OFFSET_BITS-1:0] third = grant_head + 4'd2;
            wire [1:0]  bypass_hit;
            wire [2*63-1:0] bypass_found;

            for (parity = 0; parity < 2; parity = parity + 1) begin : g_parity
                localparam [0:0] BANK = parity;

                wire [2:0]  row = third[3:1] + {2'd0, !BANK & third[0]};
                wire [5:0]  match;
                wire [5:0]  newer;
                reg  [62:0] found;

                // A slot of a queue can be here twice, for an identifier and the one 16
                // later, and only the newer can be inside the window, so the newest match wins.
                for (entry = 0; entry < 6; entry = entry + 1) begin : g_entry
                    assign match[entry] = (bypass_queue[entry*5 +: 5] == grant_queue_q) & (bypass_tag[entry*63 + 47 +: 4] == {row, BANK});

                    if (entry == 0) begin : g_newest
                        assign newer[entry] = 1'b0;
                    end else begin : g_older
                        assign newer[entry] = |match[entry-1:0];
                    end
                end

                integer index;

                always @(*) begin
                    found = 63'd0;
                    for (index = 0; index < 6; index = index + 1) begin
                        found = found | ({63{match[index] & !newer[index]}} & bypass_tag[index*63 +: 63]);
                    end
                end

                assign bypass_hit[parity] = |match;
                assign bypass_found[parity*63 +: 63] = found;
            end

            wire        bypass_third = third[0] ? bypass_hit[1] : bypass_hit[0];
            wire        bypass_fourth = third[0] ? bypass_hit[0] : bypass_hit[1];
            wire        bypass_used = grant_urgent & (grant_count_q > 3'd2);
            wire [2:0]  bypass_count = !bypass_third ? 3'd2 : (grant_count_q[2] & bypass_fourth) ? 3'd4 : 3'd3;
            wire [2:0]  write_count = bypass_used ? bypass_count : grant_count_q;

            reg  [2*63-1:0] bypass_word;

            always @(posedge clk) begin
                if (grant_q & bypass_used) begin
                    bypass_word <= bypass_found;
                end
            end

            // READ SOURCE AND GRANT
            assign tag_go = grant_q | second_read;
            assign tag_queue = grant_q ? grant_queue_q : second_queue;
            assign tag_head = grant_q ? grant_head : second_head;
            assign tag_count = grant_q ? grant_count_q : {1'b0, second_four, !second_four};

            assign grant_valid = (grant_q & !grant_long) | second_read;
            assign grant_queue = tag_queue;
            assign grant_count = grant_q ? write_count : {second_four, !second_four, !second_four};
            assign grant_interrupt = grant_q ? grant_interrupt_q : second_interrupt;
            assign last_urgent = grant_q & grant_urgent;

            // HOLD AND LANES
            // Lane l takes bank l mod 2, as with four banks. A long write's first pair
            // waits in the hold register for its second read, and a short write's
            // third and fourth entries come from the bypass words.
            reg  [2*63-1:0] hold;

            always @(posedge clk) begin
                if (second_q & !slipped) begin
                    hold <= {tag_read_data[64 +: 63], tag_read_data[0 +: 63]};
                end
            end

            for (pair_lane = 0; pair_lane < 4; pair_lane = pair_lane + 1) begin : g_lane
                localparam [1:0] INDEX = pair_lane;

                wire [1:0]  entry_index = INDEX - read_head;
                wire [62:0] bank_word = tag_read_data[(pair_lane % 2)*64 +: 63];
                wire [62:0] held_word = hold[(pair_lane % 2)*63 +: 63];
                wire [62:0] bypass_entry = bypass_word[(pair_lane % 2)*63 +: 63];
                wire [62:0] first_word = read_long ? held_word : bank_word;
                wire [62:0] second_word = read_long ? bank_word : bypass_entry;

                assign lane_data[pair_lane*64 +: 64] = {1'b0, entry_index[1] ? second_word : first_word};
            end
        end else begin : g_single
            // Every write reads all its entries in the grant cycle.
            assign urgent_eligible = request_urgent;
            assign normal_eligible = request_normal;
            assign urgent_moves = 1'b1;
            assign second_pending = 1'b0;
            assign slip = 1'b0;
            assign tag_go = grant_q;
            assign tag_queue = grant_queue_q;
            assign tag_head = grant_head;
            assign tag_count = grant_count_q;
            assign grant_valid = grant_q;
            assign grant_queue = grant_queue_q;
            assign grant_count = grant_count_q;
            assign grant_interrupt = grant_interrupt_q;
            assign last_urgent = grant_urgent;
        end
    endgenerate

endmodule
