// ============================================================================
// gb_staging_probe.sv : staging macro read counter for bank benches
// ============================================================================

`timescale 1ns/1ps

package gb_staging_probe_pkg;
  longint unsigned reads = 0;
endpackage

module gb_staging_probe (
  input wire clk,
  input wire ce_in,
  input wire we_in
);

  always @(posedge clk)
    if (ce_in && !we_in)
      gb_staging_probe_pkg::reads++;

endmodule

// Bound to the macro model by type, because the sign-off flattens the bank
// before it inserts a mutant and the instance paths change
bind fakeram_256x128 gb_staging_probe u_staging_probe (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
