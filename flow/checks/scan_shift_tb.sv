`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int PATTERN_BITS = 64;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 64'hd1b5_4a32_9c6e_07f8;
  localparam real PERIOD = 10.0;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_LEVEL dut (
    `SCAN_CLOCKS,
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  int longest;
  int errors = 0;
  logic expected;

  // Every flop starts unknown, so scan_out stays X until the first pattern bit
  // arrives, which places that bit at exactly the chain length in shifts.
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = chain_length(k) > longest ? chain_length(k) : longest;
      $display("chain %0d: %0d flops, %0s", k, chain_length(k), chain_inverts(k) ? "inverting" : "not inverting");
    end

    for (int shift = 1; shift <= longest + PATTERN_BITS; shift++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = shift <= PATTERN_BITS ? PATTERN[PATTERN_BITS - shift] : 1'b0;
      end
      @(posedge shift_clock);
      @(negedge shift_clock);

      for (int k = 0; k < CHAINS; k++) begin
        if (shift < chain_length(k)) begin
          if (scan_out[k] !== 1'bx) begin
            if (errors++ < 20) begin
              $display("chain %0d: scan_out is %b after %0d shifts, before the pattern can arrive", k, scan_out[k], shift);
            end
          end
        end else if (shift < chain_length(k) + PATTERN_BITS) begin
          expected = PATTERN[PATTERN_BITS - 1 - (shift - chain_length(k))] ^ chain_inverts(k);
          if (scan_out[k] !== expected) begin
            if (errors++ < 20) begin
              $display("chain %0d: scan_out is %b after %0d shifts, pattern bit %0d expects %b", k, scan_out[k], shift,
                       shift - chain_length(k), expected);
            end
          end
        end
      end
    end

    if (errors) begin
      $display("FAIL: %0d scan_out samples differ", errors);
      $fatal(1);
    end
    $display("PASS: the pattern emerges from every chain after its length in shifts");
    $finish;
  end
endmodule
