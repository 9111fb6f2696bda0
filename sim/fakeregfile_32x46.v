// Behavioural model of the 32x46 register file macro with one read and one write port.
module fakeregfile_32x46 (
    input             rclk,
    input             wclk,
    output reg [45:0] rdata_out,
    input             wen_in,
    input             ren_in,
    input      [4:0]  raddr_in,
    input      [4:0]  waddr_in,
    input      [45:0] wdata_in,
    input      [45:0] wmask_in
);

    reg [45:0] memory [0:31];

    // READ PORT
    always @(posedge rclk) begin
        if (ren_in === 1'b1) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= {46{1'bx}};
        end
    end

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in === 1'b1) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
