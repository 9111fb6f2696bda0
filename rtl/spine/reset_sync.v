// Reset synchronizer and distribution registers for the spine and the slices.
module reset_sync (
    input        clk,
    input        rst_n,             // asynchronous at the pin
    output       spine_rst_n,
    output [3:0] slice_rst_n,
    output       sync_rst_n         // the synchronizer's output, which loads slice_rst_n
);

    wire synced_rst_n;

    sync_cell u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (synced_rst_n)
    );

    // DISTRIBUTION
    // One register for the spine and one per slice, all loaded from the
    // synchronizer. Each slice registers its rst_n once more on entry, so the
    // spine's reset passes a second register to leave reset on the same edge.
    reg       spine_q;
    reg       spine_stage_q;
    reg [3:0] slice_q;

    always @(posedge clk) begin
        spine_q       <= synced_rst_n;
        spine_stage_q <= spine_q;
        slice_q       <= {4{synced_rst_n}};
    end

    assign spine_rst_n = spine_stage_q;
    assign slice_rst_n = slice_q;
    assign sync_rst_n  = synced_rst_n;

endmodule
