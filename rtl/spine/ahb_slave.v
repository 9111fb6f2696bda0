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
    output     [3:0]   cfg_pending       // a request to slice k is under way
);

    // ADDRESS PHASE
    // The address phase is registered as it ends and decoded in the first
    // data-phase cycle, which is always a wait state.
    wire take = hsel && hready && htrans[1];

    reg        access_q;                // first data-phase cycle
    reg [15:0] addr_q;
    reg        write_q;
    reg [2:0]  size_q;

    always @(posedge clk) begin
        if (!rst_n)
            access_q <= 1'b0;
        else
            access_q <= take;
    end

    always @(posedge clk) begin
        if (take) begin
            addr_q  <= haddr;
            write_q <= hwrite;
            size_q  <= hsize;
        end
    end

    // ADDRESS DECODE
    // 0x0000-0x000C global, 0x0100 + 0x10 k slice k, 0x1000 + 0x20 q queue q.
    wire size_ok    = size_q == 3'b010;
    wire aligned    = addr_q[1:0] == 2'b00;
    wire global_hit = addr_q[15:4] == 12'h000;
    wire slice_hit  = addr_q[15:6] == 10'h004;
    wire queue_hit  = addr_q[15:12] == 4'h1 && addr_q[4:2] <= 3'd5;
    wire read_only  = global_hit && addr_q[3:2] == 2'd3 && write_q;
    wire bad        = !size_ok || !aligned || !(global_hit || slice_hit || queue_hit) || read_only;

    wire global_access = access_q && !bad && global_hit;
    wire slice_access  = access_q && !bad && !global_hit;
    wire bad_access    = access_q && bad;

    wire [1:0] target_slice = queue_hit ? addr_q[6:5] : addr_q[5:4];
    wire [8:0] target_addr  = queue_hit ? {1'b0, addr_q[11:7], addr_q[4:2]}
                                        : {1'b1, 6'd0, addr_q[3:2]};

    // GLOBAL REGISTERS
    reg [15:0] tick_q;
    reg        status_q;
    reg [15:0] drop_q;

    wire global_write = global_access && write_q;
    wire write_tick   = global_write && addr_q[3:2] == 2'd0;
    wire clear_status = global_write && addr_q[3:2] == 2'd1 && hwdata[0];
    wire write_drop   = global_write && addr_q[3:2] == 2'd2;

    wire [1:0]  drops    = {1'b0, range_drop_fl} + {1'b0, range_drop_nw};
    wire [16:0] drop_sum = {1'b0, drop_q} + {15'd0, drops};

    always @(posedge clk) begin
        if (!rst_n) begin
            tick_q   <= 16'd99;
            status_q <= 1'b0;
            drop_q   <= 16'd0;
        end else begin
            if (write_tick)
                tick_q <= hwdata[15:0];
            status_q <= (status_q && !clear_status) || drops != 2'd0;
            drop_q   <= write_drop ? 16'd0 : (drop_sum[16] ? 16'hFFFF : drop_sum[15:0]);
        end
    end

    assign tick = tick_q;

    // A write completes on the edge that ends its first data-phase cycle, so
    // the next access reads the registers themselves.
    reg [31:0] global_read;
    always @(*) begin
        case (addr_q[3:2])
            2'd0:    global_read = {16'd0, tick_q};
            2'd1:    global_read = {31'd0, status_q};
            2'd2:    global_read = {16'd0, drop_q};
            default: global_read = {16'd0, ts_value};
        endcase
    end

    // SLICE ANSWERS
    // Each slice's answer is captured in registers of its own, and the read
    // data is selected from them in the next cycle.
    reg [3:0]      answer_valid_q;
    reg [3:0]      answer_error_q;
    reg [4*32-1:0] answer_data_q;
    reg [3:0]      cfg_valid_q;

    integer k;
    always @(posedge clk) begin
        if (!rst_n) begin
            answer_valid_q <= 4'd0;
        end else begin
            answer_valid_q <= cfg_valid_q & cfg_done;
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (cfg_done[k]) begin
                answer_error_q[k]        <= cfg_error[k];
                answer_data_q[32*k +: 32] <= cfg_rdata[32*k +: 32];
            end
        end
    end

    wire answer       = answer_valid_q != 4'd0;
    wire answer_error = (answer_valid_q & answer_error_q) != 4'd0;

    reg [31:0] slice_read;
    always @(*) begin
        slice_read = 32'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (answer_valid_q[k])
                slice_read = slice_read | answer_data_q[32*k +: 32];
        end
    end

    // RESPONSE AND SLICE REQUESTS
    // cfg_valid falls on the edge that samples cfg_done and stays low until
    // the next access, which leaves the slice at least one low cycle.
    reg        hreadyout_q;
    reg        hresp_q;
    reg [31:0] hrdata_q;
    reg [3:0]  target_q;                // one-hot slice of the request under way

    wire second_error = !hreadyout_q && hresp_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b0;
            target_q    <= 4'd0;
            cfg_valid_q <= 4'd0;
        end else begin
            if (slice_access)
                cfg_valid_q <= 4'd1 << target_slice;
            else
                cfg_valid_q <= cfg_valid_q & ~cfg_done;

            if (take) begin
                hreadyout_q <= 1'b0;
                hresp_q     <= 1'b0;
            end else if (bad_access) begin
                hresp_q     <= 1'b1;
            end else if (global_access) begin
                hreadyout_q <= 1'b1;
            end else if (slice_access) begin
                target_q    <= 4'd1 << target_slice;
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
        if (slice_access) begin
            cfg_write <= write_q;
            cfg_addr  <= target_addr;
            cfg_wdata <= hwdata;
        end
        if (global_access && !write_q)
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
