// ============================================================================
// bank_fairness.eco.v : revision B bank fairness, as logic added to the
// routed gather_bank of revision A
// ============================================================================
// The patch that eco/bank_fairness.eco.tcl places in the routed database.
// It holds the age counter of the oldest request, last cycle's oldest, and
// the mask that hides every other candidate from the scheduler once that
// request has aged
// (eco/bank_fairness.rtl.patch). Its inputs are signals that the routed
// database already has; the recipe names them.

module eco_bank_fairness (
  input  logic        clk,
  input  logic        rst_qn,       // bank reset register, inverted output
  input  logic [25:0] cand,         // candidate valid registers
  input  logic [25:0] oldest_any,   // oldest of all valid candidates
  input  logic [25:0] pick_onehot,  // the scheduler's pick
  output logic [25:0] cand_open,    // candidates as the scheduler sees them
  output logic [25:0] cand_open_n
);

  logic [25:0] oldest_q;
  logic        picked_q;
  logic [4:0]  age_q;
  logic [4:0]  age;
  logic        aged;

  assign age         = picked_q ? 5'd0 : age_q;
  assign aged        = age[4];
  assign cand_open   = cand & (oldest_q | {26{!aged}});
  assign cand_open_n = ~cand_open;

  always_ff @(posedge clk) begin
    oldest_q <= oldest_any;
  end

  always_ff @(posedge clk) begin
    picked_q <= !rst_qn && (|(pick_onehot & oldest_any));
  end

  always_ff @(posedge clk) begin
    if (rst_qn)
      age_q <= '0;
    else if (!(|cand))
      age_q <= '0;
    else if (!aged)
      age_q <= age + 5'd1;
  end

endmodule
