// ============================================================================
// malformed_views.eco.v : revision B malformed views and ID, as logic added
// to the routed svd_top of revision A
// ============================================================================
// The patch that eco/malformed_views.eco.tcl places in the routed database
// (eco/malformed_views.rtl.patch), apart from the new ID, which the recipe
// copies from revision B's netlist. Its inputs are signals that the routed
// database already has, most of them the data inputs of the registers that
// the change touches; the recipe names them.

module eco_malformed_views (
  input  logic        clk,

  // View ingress: data inputs of view_data[31:0], [95:64], [159:128] and
  // [223:192], view_half, view_two and view_valid
  input  logic [31:0] len_a,
  input  logic [31:0] index_a,
  input  logic [31:0] len_b,
  input  logic [31:0] index_b,
  input  logic        half,
  input  logic        two,
  input  logic        valid_run,    // beat valid outside reset

  // Loaded buffer counts of both halves, inverted register outputs
  input  logic [6:0]  count0_n,
  input  logic [6:0]  count1_n,

  // Register block: inverted register outputs
  input  logic        reg_rst_n_n,
  input  logic        take_n,
  input  logic        refuse_n,
  input  logic        held_write_n,
  input  logic        held_wdata9_n,
  input  logic [9:0]  held_address_n,
  input  logic        rdata9_d,     // data input of ack_rdata[9]

  output logic [31:0] len_a_out,
  output logic [31:0] len_b_out,
  output logic [1:0]  long_increment_d,
  output logic        rdata9_out
);

  // --------------------------------------------------------------------------
  // View ingress
  // --------------------------------------------------------------------------
  logic [6:0] count;
  logic       long_a;
  logic       long_b;
  logic       malformed_a;
  logic       malformed_b;
  logic       kept_a;
  logic       kept_b;
  logic       malformed_q;

  assign count  = half ? ~count1_n : ~count0_n;
  assign long_a = (len_a[31:4] != '0) || (len_a[3:0] > 4'd12);
  assign long_b = (len_b[31:4] != '0) || (len_b[3:0] > 4'd12);

  assign malformed_a = long_a && ((index_a >= 32'(count)) || (len_a > 32'd32768));
  assign malformed_b = long_b && ((index_b >= 32'(count)) || (len_b > 32'd32768));

  assign len_a_out = malformed_a ? 32'd0 : len_a;
  assign len_b_out = malformed_b ? 32'd0 : len_b;

  assign kept_a = long_a && !malformed_a;
  assign kept_b = two && long_b && !malformed_b;
  assign long_increment_d = valid_run ? (2'(kept_a) + 2'(kept_b)) : 2'd0;

  always_ff @(posedge clk) begin
    malformed_q <= valid_run && (malformed_a || (two && malformed_b));
  end

  // --------------------------------------------------------------------------
  // STATUS.MALFORMED
  // --------------------------------------------------------------------------
  logic status_access;
  logic malformed_clear;
  logic malformed_flag_q;

  assign status_access   = !take_n && !reg_rst_n_n && refuse_n && (~held_address_n == 10'h001);
  assign malformed_clear = status_access && !held_write_n && !held_wdata9_n;

  always_ff @(posedge clk) begin
    malformed_flag_q <= !reg_rst_n_n && (malformed_q || (malformed_flag_q && !malformed_clear));
  end

  assign rdata9_out = rdata9_d || (status_access && held_write_n && malformed_flag_q);

endmodule
