`timescale 1ns/1ps
// Scan shift through every chain of a stitched netlist, cae_slice or cae_top (SCAN_DUT).
module scan_shift_tb;
  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int TAIL = 128;            // random bits behind the walking one
  localparam real PERIOD_NS = 10.0;     // shift mode

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[k]) if (CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int STREAM = LONGEST + 1 + TAIL;
  localparam int CYCLES = STREAM + LONGEST;

  logic       clk = 1'b1;             // the first edge falls and drives bit 0
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Only the scan ports are driven. The other inputs float, which the scan enable keeps out of every flop.
  `SCAN_DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // STREAMS
  // A one ahead of the longest chain's worth of zeros, then random bits of each chain's own.
  bit stream [CHAINS][STREAM];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      stream[k][0] = 1'b1;
      for (int i = 1; i <= LONGEST; i++) stream[k][i] = 1'b0;
      for (int i = LONGEST + 1; i < STREAM; i++) stream[k][i] = $urandom_range(1);
    end
  end

  // SHIFT
  int cycle = 0;

  always @(negedge clk) begin
    for (int k = 0; k < CHAINS; k++) scan_in[k] <= (cycle < STREAM) ? stream[k][cycle] : 1'b0;
  end

  // CHECK
  // Every stage is a scan flop with only QN, so a chain of odd length returns its stream inverted.
  int errors = 0;
  int returned [CHAINS];

  always @(posedge clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      automatic int length = CHAIN_LENGTH[k];
      if (cycle >= length && cycle - length < STREAM) begin
        automatic logic expected = stream[k][cycle - length] ^ length[0];
        if (scan_out[k] !== expected) begin
          errors++;
          if (errors <= 16)
            $display("scan_shift_tb: chain %0d, cycle %0d: scan_out %b, expected bit %0d of the stream (%b)",
                     k, cycle, scan_out[k], cycle - length, expected);
        end else begin
          returned[k]++;
        end
      end
    end
    cycle <= cycle + 1;
    if (cycle == CYCLES) begin
      for (int k = 0; k < CHAINS; k++)
        $display("scan_shift_tb: chain %0d, %0d stages, %0d of %0d bits returned", k, CHAIN_LENGTH[k],
                 returned[k], STREAM);
      if (errors != 0) $fatal(1, "scan_shift_tb: FAIL, %0d bits wrong", errors);
      $display("scan_shift_tb: PASS, %0d chains shifted %0d cycles", CHAINS, CYCLES);
      $finish;
    end
  end

endmodule
