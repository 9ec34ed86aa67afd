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
  input  logic [25:0] valid_even,   // even candidates as the scheduler sees them
  input  logic [25:0] valid_odd,    // odd candidates as the scheduler sees them
  input  logic [25:0] held_even,    // candidates on the held line, of the even
  input  logic [25:0] held_odd,     // or odd class or of both
  input  logic        free_even,    // credit flags
  input  logic        free_odd,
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

  // A pick of the oldest, |(pick_onehot & oldest_any) in the RTL, found
  // beside the scheduler's search rather than behind it. The pick is the
  // winner of the credit case, and a winner is the oldest of its class
  // (merges first). The oldest of all candidates, when it belongs to a
  // class, is that class's oldest, so the winner is the oldest exactly when
  // the oldest of all lies in the winner's class.
  logic any_held_even;
  logic any_held_odd;
  logic oldest_held_even;
  logic oldest_held_odd;
  logic oldest_even;
  logic oldest_odd;
  logic picked_both;
  logic picked_even;
  logic picked_odd;

  logic [25:0] held_class_even;
  logic [25:0] held_class_odd;

  assign held_class_even  = held_even & valid_even;
  assign held_class_odd   = held_odd & valid_odd;
  assign any_held_even    = |held_class_even;
  assign any_held_odd     = |held_class_odd;
  assign oldest_held_even = |(oldest_any & held_class_even);
  assign oldest_held_odd  = |(oldest_any & held_class_odd);
  assign oldest_even      = |(oldest_any & valid_even);
  assign oldest_odd       = |(oldest_any & valid_odd);
  assign picked_both      = (any_held_even || any_held_odd) ? (oldest_held_even || oldest_held_odd)
                                                            : (|oldest_any);
  assign picked_even      = any_held_even ? oldest_held_even : oldest_even;
  assign picked_odd       = any_held_odd ? oldest_held_odd : oldest_odd;

  always_ff @(posedge clk) begin
    picked_q <= !rst_qn && ((free_even && free_odd && picked_both)
                         || (free_even && !free_odd && picked_even)
                         || (free_odd && !free_even && picked_odd));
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
