// Behavioural model of the 256x64 single-port SRAM macro.
module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] memory [0:255];

    // Every instance adds itself to the bench's count of tag SRAMs, from which the bench checks the window depth.
    initial cae_bench_pkg::tag_srams = cae_bench_pkg::tag_srams + 1;

    // A write cycle also reads, and rd_out then gives the word from before the write.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            rd_out <= memory[addr_in];
            if (we_in === 1'b1) begin
                memory[addr_in] <= wd_in;
            end
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
