// Hardened slice of the completion aggregation engine, serving 32 local queues.
`ifndef CAE_WINDOW_DEPTH
`define CAE_WINDOW_DEPTH 32
`endif

module cae_slice #(
    parameter WINDOW_DEPTH = `CAE_WINDOW_DEPTH
) (
    input          clk,
    input          rst_n,
    input  [1:0]   cfg_slice,
    input          cpl_fl_valid,
    input  [71:0]  cpl_fl_data,
    output         cpl_fl_ready,
    input          cpl_nw_valid,
    input  [71:0]  cpl_nw_data,
    output         cpl_nw_ready,
    input          cfg_valid,
    input          cfg_write,
    input  [8:0]   cfg_addr,
    input  [31:0]  cfg_wdata,
    output         cfg_done,
    output [31:0]  cfg_rdata,
    output         cfg_error,
    input  [15:0]  ts_value,
    output         post_valid,
    output [63:6]  post_addr,
    output [511:0] post_data,
    output [3:0]   post_mask,
    output         post_urgent,
    output         post_irq,
    output [10:0]  post_vector,
    input          post_ready,
    output         idle,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    localparam OFFSET_BITS = $clog2(WINDOW_DEPTH);
    localparam BANKS = WINDOW_DEPTH / 8;
    localparam BANK_BITS = $clog2(BANKS);

    // WINDOW FLOPS
    wire [31:0]     queue_enable;
    wire [31:0]     queue_coalesce;
    wire [32*16-1:0] queue_head;
    wire [32*WINDOW_DEPTH-1:0] queue_window;
    wire [31:0]     request_urgent;
    wire [31:0]     request_normal;
    wire [32*3-1:0] post_count;
    wire [31:0]     post_interrupt;
    wire            window_empty;

    // INGRESS
    wire            set_valid;
    wire [4:0]      set_queue;
    wire [OFFSET_BITS-1:0] set_offset;
    wire            tag_write;
    wire [BANK_BITS-1:0] tag_write_bank;
    wire [7:0]      tag_write_row;
    wire [63:0]     tag_write_data;
    wire            tag_write_urgent;
    wire [BANKS-1:0] bank_want;
    wire            arrival_valid;
    wire [4:0]      arrival_queue;
    wire            arrival_ready;
    wire            drop_disabled;
    wire            drop_behind;
    wire            drop_duplicate;
    wire            ingress_busy;

    // GRANT AND TAG READ
    wire            grant_valid;
    wire [4:0]      grant_queue;
    wire [2:0]      grant_count;
    wire            grant_interrupt;
    wire            post_allowed;
    wire [BANKS-1:0] tag_read_valid;
    wire [BANKS*8-1:0] tag_read_row;
    wire [BANKS*64-1:0] tag_read_data;
    wire            writer_busy;

    // QUEUE-STATE LOOP
    wire            init_valid;
    wire [4:0]      init_queue;
    wire            init_ready;
    wire            timer_valid;
    wire [4:0]      timer_queue;
    wire            timer_urgent;
    wire            timer_ready;
    wire [11:0]     state_tail;
    wire            state_phase;
    wire            force_valid;
    wire [4:0]      force_queue;
    wire            reload_valid;
    wire [4:0]      reload_queue;
    wire [12:0]     reload_entries;
    wire            armed_set;
    wire            armed_clear;
    wire [4:0]      armed_queue;
    wire            armed_any;
    wire            loop_busy;

    // CONFIGURATION
    wire            config_read;
    wire [4:0]      config_read_queue;
    wire [63:12]    config_base;
    wire [12:0]     config_entries;
    wire [10:0]     config_vector;
    wire [7:0]      config_threshold;
    wire [7:0]      config_time;
    wire            config_hold;
    wire            control_valid;
    wire [4:0]      control_queue;
    wire            control_enable;
    wire            control_coalesce;
    wire [15:0]     control_first;
    wire            config_busy;

    // RESET ENTRY
    reg             reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // TIMESTAMP
    reg  [15:0]     timestamp;

    always @(posedge clk) begin
        timestamp <= ts_value;
    end

    // UNITS
    slice_ingress #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_ingress (
        .clk            (clk),
        .rst_n          (reset_n),
        .cpl_fl_valid   (cpl_fl_valid),
        .cpl_fl_data    (cpl_fl_data),
        .cpl_fl_ready   (cpl_fl_ready),
        .cpl_nw_valid   (cpl_nw_valid),
        .cpl_nw_data    (cpl_nw_data),
        .cpl_nw_ready   (cpl_nw_ready),
        .queue_enable   (queue_enable),
        .queue_coalesce (queue_coalesce),
        .queue_head     (queue_head),
        .queue_window   (queue_window),
        .tag_read_valid (tag_read_valid),
        .arrival_ready  (arrival_ready),
        .set_valid      (set_valid),
        .set_queue      (set_queue),
        .set_offset     (set_offset),
        .tag_write      (tag_write),
        .tag_write_bank (tag_write_bank),
        .tag_write_row  (tag_write_row),
        .tag_write_data (tag_write_data),
        .arrival_valid  (arrival_valid),
        .arrival_queue  (arrival_queue),
        .bank_want      (bank_want),
        .tag_write_urgent (tag_write_urgent),
        .drop_disabled  (drop_disabled),
        .drop_behind    (drop_behind),
        .drop_duplicate (drop_duplicate),
        .busy           (ingress_busy)
    );

    tag_table #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_tag_table (
        .clk            (clk),
        .tag_write      (tag_write),
        .tag_write_bank (tag_write_bank),
        .tag_write_row  (tag_write_row),
        .tag_write_data (tag_write_data),
        .tag_read_valid (tag_read_valid),
        .tag_read_row   (tag_read_row),
        .tag_read_data  (tag_read_data)
    );

    window_bitmap #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_window_bitmap (
        .clk              (clk),
        .rst_n            (reset_n),
        .set_valid        (set_valid),
        .set_queue        (set_queue),
        .set_offset       (set_offset),
        .grant_valid      (grant_valid),
        .grant_queue      (grant_queue),
        .grant_count      (grant_count),
        .grant_interrupt  (grant_interrupt),
        .control_valid    (control_valid),
        .control_queue    (control_queue),
        .control_enable   (control_enable),
        .control_coalesce (control_coalesce),
        .control_first    (control_first),
        .force_valid      (force_valid),
        .force_queue      (force_queue),
        .reload_valid     (reload_valid),
        .reload_queue     (reload_queue),
        .reload_entries   (reload_entries),
        .queue_enable     (queue_enable),
        .queue_coalesce   (queue_coalesce),
        .queue_head       (queue_head),
        .queue_window     (queue_window),
        .queue_tail_low   (),
        .request_urgent   (request_urgent),
        .request_normal   (request_normal),
        .post_count       (post_count),
        .post_interrupt   (post_interrupt),
        .empty            (window_empty)
    );

    queue_state u_queue_state (
        .clk               (clk),
        .rst_n             (reset_n),
        .grant_valid       (grant_valid),
        .grant_queue       (grant_queue),
        .grant_count       (grant_count),
        .post_allowed      (post_allowed),
        .arrival_valid     (arrival_valid),
        .arrival_queue     (arrival_queue),
        .arrival_ready     (arrival_ready),
        .init_valid        (init_valid),
        .init_queue        (init_queue),
        .init_ready        (init_ready),
        .timer_valid       (timer_valid),
        .timer_queue       (timer_queue),
        .timer_urgent      (timer_urgent),
        .timer_ready       (timer_ready),
        .config_hold       (config_hold),
        .config_read       (config_read),
        .config_read_queue (config_read_queue),
        .config_base       (config_base),
        .config_entries    (config_entries),
        .config_vector     (config_vector),
        .config_threshold  (config_threshold),
        .config_time       (config_time),
        .timestamp         (timestamp),
        .queue_enable      (queue_enable),
        .state_tail        (state_tail),
        .state_phase       (state_phase),
        .force_valid       (force_valid),
        .force_queue       (force_queue),
        .reload_valid      (reload_valid),
        .reload_queue      (reload_queue),
        .reload_entries    (reload_entries),
        .armed_set         (armed_set),
        .armed_clear       (armed_clear),
        .armed_queue       (armed_queue),
        .busy              (loop_busy)
    );

    moderation_timer u_moderation_timer (
        .clk          (clk),
        .rst_n        (reset_n),
        .armed_set    (armed_set),
        .armed_clear  (armed_clear),
        .armed_queue  (armed_queue),
        .queue_enable (queue_enable),
        .timer_valid  (timer_valid),
        .timer_queue  (timer_queue),
        .timer_urgent (timer_urgent),
        .timer_ready  (timer_ready),
        .armed_any    (armed_any)
    );

    config_store u_config_store (
        .clk               (clk),
        .rst_n             (reset_n),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_done          (cfg_done),
        .cfg_rdata         (cfg_rdata),
        .cfg_error         (cfg_error),
        .config_read       (config_read),
        .config_read_queue (config_read_queue),
        .config_base       (config_base),
        .config_entries    (config_entries),
        .config_vector     (config_vector),
        .config_threshold  (config_threshold),
        .config_time       (config_time),
        .config_hold       (config_hold),
        .queue_enable      (queue_enable),
        .queue_coalesce    (queue_coalesce),
        .queue_head        (queue_head),
        .control_valid     (control_valid),
        .control_queue     (control_queue),
        .control_enable    (control_enable),
        .control_coalesce  (control_coalesce),
        .control_first     (control_first),
        .init_valid        (init_valid),
        .init_queue        (init_queue),
        .init_ready        (init_ready),
        .drop_disabled     (drop_disabled),
        .drop_behind       (drop_behind),
        .drop_duplicate    (drop_duplicate),
        .busy              (config_busy)
    );

    ring_writer #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_ring_writer (
        .clk             (clk),
        .rst_n           (reset_n),
        .cfg_slice       (cfg_slice),
        .request_urgent  (request_urgent),
        .request_normal  (request_normal),
        .queue_coalesce  (queue_coalesce),
        .post_count      (post_count),
        .post_interrupt  (post_interrupt),
        .queue_head      (queue_head),
        .post_allowed    (post_allowed),
        .bank_want       (bank_want),
        .tag_write_urgent (tag_write_urgent),
        .tag_write_row   (tag_write_row),
        .tag_write_data  (tag_write_data),
        .grant_valid     (grant_valid),
        .grant_queue     (grant_queue),
        .grant_count     (grant_count),
        .grant_interrupt (grant_interrupt),
        .tag_read_valid  (tag_read_valid),
        .tag_read_row    (tag_read_row),
        .tag_read_data   (tag_read_data),
        .state_tail      (state_tail),
        .state_phase     (state_phase),
        .config_base     (config_base),
        .config_entries  (config_entries),
        .config_vector   (config_vector),
        .post_valid      (post_valid),
        .post_addr       (post_addr),
        .post_data       (post_data),
        .post_mask       (post_mask),
        .post_urgent     (post_urgent),
        .post_irq        (post_irq),
        .post_vector     (post_vector),
        .post_ready      (post_ready),
        .busy            (writer_busy)
    );

    // IDLE
    reg idle_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            idle_q <= 1'b0;
        end else begin
            idle_q <= !ingress_busy & !loop_busy & !writer_busy & !config_busy & window_empty & !armed_any;
        end
    end

    assign idle = idle_q;

    // SCAN
    // The chains are stitched after placement, so scan_out stays tied until then.
    assign scan_out = 8'd0;

endmodule
