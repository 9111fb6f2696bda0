// Single-port 32x46 SRAM on the kit macro.
module sram_32x46 (
    input         clk,
    input         enable,
    input         write,
    input  [4:0]  address,
    input  [45:0] write_data,
    output [45:0] read_data
);

    fakeram_32x46 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
