// Clock enable registers and root clock gates of the four slices.
module wake_control (
    input        clk,
    input        rst_n,
    input        sync_rst_n,        // reset_sync's synchronizer output, a cycle ahead of slice_rst_n
    input        scan_en,
    input  [3:0] slice_idle,
    input  [3:0] fl_hold,           // input buffer holds a completion for slice k
    input  [3:0] nw_hold,
    input  [3:0] route_busy,        // routing buffers of slice k not empty
    input  [3:0] cfg_pending,       // configuration access to slice k under way
    output [3:0] slice_enable,
    output [3:0] slice_clk          // 0 sw, 1 nw, 2 se, 3 ne
);

    // ENABLE REGISTERS
    // The synchronizer's output holds every enable on as well, so that a stopped slice's clock runs at each
    // edge at which its reset register (loaded from that output) is low, however short the reset pulse.
    // The linger count keeps the clock on for three edges after the last cycle
    // with a routing buffer entry or a configuration access, which covers the
    // slice's idle register going low after its lanes take a completion.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_enable
            reg       enable_q;
            reg [1:0] linger_q;

            wire active = route_busy[k] || cfg_pending[k];

            always @(posedge clk) begin
                if (!rst_n) begin
                    enable_q <= 1'b1;
                    linger_q <= 2'd0;
                end else begin
                    enable_q <= !sync_rst_n || !slice_idle[k] || fl_hold[k] || nw_hold[k] || active
                                || linger_q != 2'd0;
                    if (active)
                        linger_q <= 2'd2;
                    else if (linger_q != 2'd0)
                        linger_q <= linger_q - 2'd1;
                end
            end

            assign slice_enable[k] = enable_q;
        end
    endgenerate

    // ROOT CLOCK GATES
    clock_gate u_gate_sw (
        .clk         (clk),
        .enable      (slice_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk[0])
    );

    clock_gate u_gate_nw (
        .clk         (clk),
        .enable      (slice_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk[1])
    );

    clock_gate u_gate_se (
        .clk         (clk),
        .enable      (slice_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk[2])
    );

    clock_gate u_gate_ne (
        .clk         (clk),
        .enable      (slice_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk[3])
    );

endmodule
