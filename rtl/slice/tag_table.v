// Tag banks of the reorder window, one single-port SRAM per bank.
module tag_table #(
    parameter WINDOW_DEPTH = 32,
    parameter BANKS = WINDOW_DEPTH / 8,
    parameter BANK_BITS = $clog2(BANKS)
) (
    input                  clk,
    input                  tag_write,
    input  [BANK_BITS-1:0] tag_write_bank,
    input  [7:0]           tag_write_row,
    input  [63:0]          tag_write_data,
    input  [BANKS-1:0]     tag_read_valid,
    input  [BANKS*8-1:0]   tag_read_row,
    output [BANKS*64-1:0]  tag_read_data
);

    genvar bank;

    // The ingress never writes a bank that is read at the same edge, so the read
    // selects the address and the late write strobe only reaches the enable pins.
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            localparam [BANK_BITS-1:0] INDEX = bank;

            wire write = tag_write & (tag_write_bank == INDEX);
            wire enable = write | tag_read_valid[bank];
            wire [7:0] address = tag_read_valid[bank] ? tag_read_row[bank*8 +: 8] : tag_write_row;

            sram_256x64 u_sram (
                .clk        (clk),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (tag_write_data),
                .read_data  (tag_read_data[bank*64 +: 64])
            );
        end
    endgenerate

endmodule
