// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths, polarities and the level's module name
  `include "scan_chains.svh"

  localparam int  EXTRA_BITS = 128;
  localparam real PERIOD_NS  = 10.0;

  logic              clk       = 0;
  logic              rst_n     = 0;
  logic              scan_en   = 1;
  logic              scan_mode = 1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs float, since shift selects SI in every flop. The
  // resets are held, and apb_clk takes the shift clock.
  `SCAN_LEVEL dut (
`ifdef SCAN_APB_CLOCK
    .apb_clk   (clk),
    .apb_rst_n (rst_n),
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Bit n enters scan_in[k] before rising edge n+1 and must leave scan_out[k]
  // after edge n+LENGTH, inverted when the chain inverts.
  int longest;
  int cycles;
  int seed;
  logic [31:0] draw;
  int errors;
  int checked [CHAINS];
  logic [CHAINS-1:0] history [];

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      if (LENGTHS[32*k +: 32] > longest)
        longest = LENGTHS[32*k +: 32];
    cycles = longest + EXTRA_BITS;
    history = new[cycles + 1];
    seed = 1;
    errors = 0;
    for (int k = 0; k < CHAINS; k++)
      checked[k] = 0;

    for (int n = 0; n <= cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        draw = $random(seed);
        scan_in[k] = draw[16];
      end
      history[n] = scan_in;
      if (n % 1000 == 0)
        $display("scan_shift: %0d of %0d clocks", n, cycles);
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int length;
        logic [CHAINS-1:0] loaded;
        logic expected;
        length = LENGTHS[32*k +: 32];
        if (n + 1 >= length) begin
          loaded   = history[n + 1 - length];
          expected = loaded[k] ^ INVERTS[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("SCAN MISMATCH chain %0d after %0d clocks: scan_out %b, expected %b",
                       k, n + 1, scan_out[k], expected);
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++)
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked at scan_out", k,
               LENGTHS[32*k +: 32], checked[k]);
    if (errors > 0) begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
