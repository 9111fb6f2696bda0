// AHB-Lite slave with the global registers and the slices' configuration requests.
module ahb_slave (
    input              clk,
    input              rst_n,

    input              hsel,
    input      [15:0]  haddr,
    input      [1:0]   htrans,
    input              hwrite,
    input      [2:0]   hsize,
    input      [31:0]  hwdata,
    input              hready,
    output             hreadyout,
    output             hresp,
    output     [31:0]  hrdata,

    input              range_drop_fl,
    input              range_drop_nw,
    input      [15:0]  ts_value,
    output     [15:0]  tick,

    output     [3:0]   cfg_valid,
    output reg         cfg_write,
    output reg [8:0]   cfg_addr,
    output reg [31:0]  cfg_wdata,
    input      [3:0]   cfg_done,
    input      [4*32-1:0] cfg_rdata,
    input      [3:0]   cfg_error,
    output     [3:0]   cfg_pending       // an access to slice k is in its data phase
);

    // ADDRESS DECODE
    // 0x0000-0x000C global, 0x0100 + 0x10 k slice k, 0x1000 + 0x20 q queue q.
    wire take       = hsel && hready && htrans[1];
    wire size_ok    = hsize == 3'b010;
    wire aligned    = haddr[1:0] == 2'b00;
    wire global_hit = haddr[15:4] == 12'h000;
    wire slice_hit  = haddr[15:6] == 10'h004;
    wire queue_hit  = haddr[15:12] == 4'h1 && haddr[4:2] <= 3'd5;
    wire read_only  = global_hit && haddr[3:2] == 2'd3 && hwrite;
    wire bad        = !size_ok || !aligned || !(global_hit || slice_hit || queue_hit) || read_only;

    wire global_access = take && !bad && global_hit;
    wire slice_access  = take && !bad && !global_hit;

    wire [1:0] target_slice = queue_hit ? haddr[6:5] : haddr[5:4];
    wire [8:0] target_addr  = queue_hit ? {1'b0, haddr[11:7], haddr[4:2]}
                                        : {1'b1, 6'd0, haddr[3:2]};

    // GLOBAL REGISTERS
    reg        write_pending_q;         // zero-wait global write in its data phase
    reg [1:0]  write_index_q;
    reg [15:0] tick_q;
    reg        status_q;
    reg [15:0] drop_q;

    wire write_tick   = write_pending_q && write_index_q == 2'd0;
    wire clear_status = write_pending_q && write_index_q == 2'd1 && hwdata[0];
    wire write_drop   = write_pending_q && write_index_q == 2'd2;

    wire [1:0]  drops       = {1'b0, range_drop_fl} + {1'b0, range_drop_nw};
    wire [16:0] drop_sum    = {1'b0, drop_q} + {15'd0, drops};
    wire [15:0] tick_next   = write_tick ? hwdata[15:0] : tick_q;
    wire        status_next = (status_q && !clear_status) || drops != 2'd0;
    wire [15:0] drop_next   = write_drop ? 16'd0 : (drop_sum[16] ? 16'hFFFF : drop_sum[15:0]);

    always @(posedge clk) begin
        if (!rst_n) begin
            tick_q   <= 16'd99;
            status_q <= 1'b0;
            drop_q   <= 16'd0;
        end else begin
            tick_q   <= tick_next;
            status_q <= status_next;
            drop_q   <= drop_next;
        end
    end

    assign tick = tick_q;

    // Reads take the value after a write still in its data phase, so a read
    // right behind a write to the same register sees the new value.
    reg [31:0] global_read;
    always @(*) begin
        case (haddr[3:2])
            2'd0:    global_read = {16'd0, tick_next};
            2'd1:    global_read = {31'd0, status_next};
            2'd2:    global_read = {16'd0, drop_next};
            default: global_read = {16'd0, ts_value};
        endcase
    end

    // RESPONSE AND SLICE REQUESTS
    reg        hreadyout_q;
    reg        hresp_q;
    reg [31:0] hrdata_q;
    reg [3:0]  target_q;                // one-hot slice of the access under way
    reg        issue_q;                 // first data-phase cycle, write data arrives
    reg [3:0]  cfg_valid_q;

    wire answer       = (cfg_valid_q & cfg_done) != 4'd0;
    wire answer_error = (cfg_valid_q & cfg_done & cfg_error) != 4'd0;
    wire second_error = !hreadyout_q && hresp_q;

    reg [31:0] slice_read;
    integer k;
    always @(*) begin
        slice_read = 32'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (target_q[k])
                slice_read = slice_read | cfg_rdata[32*k +: 32];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hreadyout_q     <= 1'b1;
            hresp_q         <= 1'b0;
            target_q        <= 4'd0;
            issue_q         <= 1'b0;
            cfg_valid_q     <= 4'd0;
            write_pending_q <= 1'b0;
        end else begin
            write_pending_q <= global_access && hwrite;
            issue_q         <= slice_access;
            if (issue_q)
                cfg_valid_q <= target_q;
            else if (answer)
                cfg_valid_q <= 4'd0;

            if (take && bad) begin
                hreadyout_q <= 1'b0;
                hresp_q     <= 1'b1;
            end else if (slice_access) begin
                hreadyout_q <= 1'b0;
                hresp_q     <= 1'b0;
                target_q    <= 4'd1 << target_slice;
            end else if (take) begin
                hreadyout_q <= 1'b1;
                hresp_q     <= 1'b0;
            end else if (second_error) begin
                hreadyout_q <= 1'b1;
            end else if (answer) begin
                hreadyout_q <= !answer_error;
                hresp_q     <= answer_error;
                target_q    <= 4'd0;
            end else if (hreadyout_q) begin
                hresp_q     <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (global_access)
            write_index_q <= haddr[3:2];
        if (slice_access) begin
            cfg_write <= hwrite;
            cfg_addr  <= target_addr;
        end
        if (issue_q)
            cfg_wdata <= hwdata;
        if (global_access && !hwrite)
            hrdata_q <= global_read;
        else if (answer)
            hrdata_q <= slice_read;
    end

    assign hreadyout   = hreadyout_q;
    assign hresp       = hresp_q;
    assign hrdata      = hrdata_q;
    assign cfg_valid   = cfg_valid_q;
    assign cfg_pending = target_q;

endmodule
