// Register file of 32x46 with one read and one write port on the kit macro.
module regfile_32x46 (
    input         clk,
    input         read_enable,
    input  [4:0]  read_address,
    output [45:0] read_data,
    input         write_enable,
    input  [4:0]  write_address,
    input  [45:0] write_data
);

    fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({46{1'b1}})
    );

endmodule
