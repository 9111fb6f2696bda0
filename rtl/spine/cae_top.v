// Fallow-CAE top: the spine and the four hardened slices.
module cae_top (
    input          clk,
    input          rst_n,

    input          fl_valid,
    input  [71:0]  fl_data,
    output         fl_ready,
    input          nw_valid,
    input  [71:0]  nw_data,
    output         nw_ready,

    input          ahb_hsel,
    input  [15:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output         ahb_hreadyout,
    output         ahb_hresp,
    output [31:0]  ahb_hrdata,

    output         post_valid,
    output [63:0]  post_addr,
    output [511:0] post_data,
    output [3:0]   post_mask,
    input          post_ready,

    output         irq_valid,
    output [10:0]  irq_vector,
    input          irq_ready,

    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // RESET
    wire       spine_rst_n;
    wire [3:0] slice_rst_n;
    wire       sync_rst_n;

    reset_sync u_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .spine_rst_n (spine_rst_n),
        .slice_rst_n (slice_rst_n),
        .sync_rst_n  (sync_rst_n)
    );

    // INPUT BUFFERS
    wire        fl_head_valid;
    wire [71:1] fl_head_data;
    wire        fl_head_ready;
    wire [3:0]  fl_hold;
    wire        nw_head_valid;
    wire [71:1] nw_head_data;
    wire        nw_head_ready;
    wire [3:0]  nw_hold;

    cpl_ingress u_fl_ingress (
        .clk        (clk),
        .rst_n      (spine_rst_n),
        .in_valid   (fl_valid),
        .in_data    (fl_data[71:1]),
        .in_ready   (fl_ready),
        .out_valid  (fl_head_valid),
        .out_data   (fl_head_data),
        .out_ready  (fl_head_ready),
        .slice_hold (fl_hold)
    );

    cpl_ingress u_nw_ingress (
        .clk        (clk),
        .rst_n      (spine_rst_n),
        .in_valid   (nw_valid),
        .in_data    (nw_data[71:1]),
        .in_ready   (nw_ready),
        .out_valid  (nw_head_valid),
        .out_data   (nw_head_data),
        .out_ready  (nw_head_ready),
        .slice_hold (nw_hold)
    );

    // ROUTING
    wire [3:0]      slice_enable;
    wire [3:0]      lane_fl_valid;
    wire [4*72-1:0] lane_fl_data;
    wire [3:0]      lane_fl_ready;
    wire [3:0]      lane_nw_valid;
    wire [4*72-1:0] lane_nw_data;
    wire [3:0]      lane_nw_ready;
    wire [3:0]      route_busy;
    wire            range_drop_fl;
    wire            range_drop_nw;

    slice_router u_router (
        .clk           (clk),
        .rst_n         (spine_rst_n),
        .scan_en       (scan_en),
        .fl_valid      (fl_head_valid),
        .fl_data       (fl_head_data),
        .fl_ready      (fl_head_ready),
        .nw_valid      (nw_head_valid),
        .nw_data       (nw_head_data),
        .nw_ready      (nw_head_ready),
        .slice_enable  (slice_enable),
        .lane_fl_valid (lane_fl_valid),
        .lane_fl_data  (lane_fl_data),
        .lane_fl_ready (lane_fl_ready),
        .lane_nw_valid (lane_nw_valid),
        .lane_nw_data  (lane_nw_data),
        .lane_nw_ready (lane_nw_ready),
        .slice_busy    (route_busy),
        .range_drop_fl (range_drop_fl),
        .range_drop_nw (range_drop_nw)
    );

    // SLICE CLOCKS
    wire [3:0] slice_idle;
    wire [3:0] cfg_pending;
    wire [3:0] slice_clk;

    wake_control u_wake (
        .clk          (clk),
        .rst_n        (spine_rst_n),
        .sync_rst_n   (sync_rst_n),
        .scan_en      (scan_en),
        .slice_idle   (slice_idle),
        .fl_hold      (fl_hold),
        .nw_hold      (nw_hold),
        .route_busy   (route_busy),
        .cfg_pending  (cfg_pending),
        .slice_enable (slice_enable),
        .slice_clk    (slice_clk)
    );

    // CONFIGURATION AND TIMESTAMP
    wire [15:0]     tick;
    wire [15:0]     ts_value;
    wire [3:0]      cfg_valid;
    wire            cfg_write;
    wire [8:0]      cfg_addr;
    wire [31:0]     cfg_wdata;
    wire [3:0]      cfg_done;
    wire [4*32-1:0] cfg_rdata;
    wire [3:0]      cfg_error;

    ahb_slave u_ahb (
        .clk           (clk),
        .rst_n         (spine_rst_n),
        .hsel          (ahb_hsel),
        .haddr         (ahb_haddr),
        .htrans        (ahb_htrans),
        .hwrite        (ahb_hwrite),
        .hsize         (ahb_hsize),
        .hwdata        (ahb_hwdata),
        .hready        (ahb_hready),
        .hreadyout     (ahb_hreadyout),
        .hresp         (ahb_hresp),
        .hrdata        (ahb_hrdata),
        .range_drop_fl (range_drop_fl),
        .range_drop_nw (range_drop_nw),
        .ts_value      (ts_value),
        .tick          (tick),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_done      (cfg_done),
        .cfg_rdata     (cfg_rdata),
        .cfg_error     (cfg_error),
        .cfg_pending   (cfg_pending)
    );

    timestamp u_timestamp (
        .clk      (clk),
        .rst_n    (spine_rst_n),
        .tick     (tick),
        .ts_value (ts_value)
    );

    // POSTING
    wire [3:0]       slice_post_valid;
    wire [4*58-1:0]  slice_post_addr;
    wire [4*512-1:0] slice_post_data;
    wire [4*4-1:0]   slice_post_mask;
    wire [3:0]       slice_post_urgent;
    wire [3:0]       slice_post_irq;
    wire [4*11-1:0]  slice_post_vector;
    wire [3:0]       slice_post_ready;
    wire             irq_push;
    wire [10:0]      irq_push_vector;
    wire             irq_freed;

    post_merge u_post_merge (
        .clk             (clk),
        .rst_n           (spine_rst_n),
        .scan_en         (scan_en),
        .slice_valid     (slice_post_valid),
        .slice_addr      (slice_post_addr),
        .slice_data      (slice_post_data),
        .slice_mask      (slice_post_mask),
        .slice_urgent    (slice_post_urgent),
        .slice_irq       (slice_post_irq),
        .slice_vector    (slice_post_vector),
        .slice_ready     (slice_post_ready),
        .post_valid      (post_valid),
        .post_addr       (post_addr),
        .post_data       (post_data),
        .post_mask       (post_mask),
        .post_ready      (post_ready),
        .irq_push        (irq_push),
        .irq_push_vector (irq_push_vector),
        .irq_freed       (irq_freed)
    );

    irq_merge u_irq_merge (
        .clk         (clk),
        .rst_n       (spine_rst_n),
        .push        (irq_push),
        .push_vector (irq_push_vector),
        .irq_valid   (irq_valid),
        .irq_vector  (irq_vector),
        .irq_ready   (irq_ready),
        .freed       (irq_freed)
    );

    // SLICES
    // Scan chain k runs from scan_in[k] through sw, nw, se and ne to scan_out[k].
    wire [7:0] scan_sw_nw;
    wire [7:0] scan_nw_se;
    wire [7:0] scan_se_ne;

    cae_slice u_slice_sw (
        .clk          (slice_clk[0]),
        .rst_n        (slice_rst_n[0]),
        .cfg_slice    (2'd0),
        .cpl_fl_valid (lane_fl_valid[0]),
        .cpl_fl_data  (lane_fl_data[72*0 +: 72]),
        .cpl_fl_ready (lane_fl_ready[0]),
        .cpl_nw_valid (lane_nw_valid[0]),
        .cpl_nw_data  (lane_nw_data[72*0 +: 72]),
        .cpl_nw_ready (lane_nw_ready[0]),
        .cfg_valid    (cfg_valid[0]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_done     (cfg_done[0]),
        .cfg_rdata    (cfg_rdata[32*0 +: 32]),
        .cfg_error    (cfg_error[0]),
        .ts_value     (ts_value),
        .post_valid   (slice_post_valid[0]),
        .post_addr    (slice_post_addr[58*0 +: 58]),
        .post_data    (slice_post_data[512*0 +: 512]),
        .post_mask    (slice_post_mask[4*0 +: 4]),
        .post_urgent  (slice_post_urgent[0]),
        .post_irq     (slice_post_irq[0]),
        .post_vector  (slice_post_vector[11*0 +: 11]),
        .post_ready   (slice_post_ready[0]),
        .idle         (slice_idle[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_sw_nw)
    );

    cae_slice u_slice_nw (
        .clk          (slice_clk[1]),
        .rst_n        (slice_rst_n[1]),
        .cfg_slice    (2'd1),
        .cpl_fl_valid (lane_fl_valid[1]),
        .cpl_fl_data  (lane_fl_data[72*1 +: 72]),
        .cpl_fl_ready (lane_fl_ready[1]),
        .cpl_nw_valid (lane_nw_valid[1]),
        .cpl_nw_data  (lane_nw_data[72*1 +: 72]),
        .cpl_nw_ready (lane_nw_ready[1]),
        .cfg_valid    (cfg_valid[1]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_done     (cfg_done[1]),
        .cfg_rdata    (cfg_rdata[32*1 +: 32]),
        .cfg_error    (cfg_error[1]),
        .ts_value     (ts_value),
        .post_valid   (slice_post_valid[1]),
        .post_addr    (slice_post_addr[58*1 +: 58]),
        .post_data    (slice_post_data[512*1 +: 512]),
        .post_mask    (slice_post_mask[4*1 +: 4]),
        .post_urgent  (slice_post_urgent[1]),
        .post_irq     (slice_post_irq[1]),
        .post_vector  (slice_post_vector[11*1 +: 11]),
        .post_ready   (slice_post_ready[1]),
        .idle         (slice_idle[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_sw_nw),
        .scan_out     (scan_nw_se)
    );

    cae_slice u_slice_se (
        .clk          (slice_clk[2]),
        .rst_n        (slice_rst_n[2]),
        .cfg_slice    (2'd2),
        .cpl_fl_valid (lane_fl_valid[2]),
        .cpl_fl_data  (lane_fl_data[72*2 +: 72]),
        .cpl_fl_ready (lane_fl_ready[2]),
        .cpl_nw_valid (lane_nw_valid[2]),
        .cpl_nw_data  (lane_nw_data[72*2 +: 72]),
        .cpl_nw_ready (lane_nw_ready[2]),
        .cfg_valid    (cfg_valid[2]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_done     (cfg_done[2]),
        .cfg_rdata    (cfg_rdata[32*2 +: 32]),
        .cfg_error    (cfg_error[2]),
        .ts_value     (ts_value),
        .post_valid   (slice_post_valid[2]),
        .post_addr    (slice_post_addr[58*2 +: 58]),
        .post_data    (slice_post_data[512*2 +: 512]),
        .post_mask    (slice_post_mask[4*2 +: 4]),
        .post_urgent  (slice_post_urgent[2]),
        .post_irq     (slice_post_irq[2]),
        .post_vector  (slice_post_vector[11*2 +: 11]),
        .post_ready   (slice_post_ready[2]),
        .idle         (slice_idle[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_nw_se),
        .scan_out     (scan_se_ne)
    );

    cae_slice u_slice_ne (
        .clk          (slice_clk[3]),
        .rst_n        (slice_rst_n[3]),
        .cfg_slice    (2'd3),
        .cpl_fl_valid (lane_fl_valid[3]),
        .cpl_fl_data  (lane_fl_data[72*3 +: 72]),
        .cpl_fl_ready (lane_fl_ready[3]),
        .cpl_nw_valid (lane_nw_valid[3]),
        .cpl_nw_data  (lane_nw_data[72*3 +: 72]),
        .cpl_nw_ready (lane_nw_ready[3]),
        .cfg_valid    (cfg_valid[3]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_done     (cfg_done[3]),
        .cfg_rdata    (cfg_rdata[32*3 +: 32]),
        .cfg_error    (cfg_error[3]),
        .ts_value     (ts_value),
        .post_valid   (slice_post_valid[3]),
        .post_addr    (slice_post_addr[58*3 +: 58]),
        .post_data    (slice_post_data[512*3 +: 512]),
        .post_mask    (slice_post_mask[4*3 +: 4]),
        .post_urgent  (slice_post_urgent[3]),
        .post_irq     (slice_post_irq[3]),
        .post_vector  (slice_post_vector[11*3 +: 11]),
        .post_ready   (slice_post_ready[3]),
        .idle         (slice_idle[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_se_ne),
        .scan_out     (scan_out)
    );

endmodule
