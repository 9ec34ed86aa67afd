// ============================================================================
// gb_fairness_tb.sv : gather_bank request waits, credits and merges
// ============================================================================

`timescale 1ns/1ps

module gb_fairness_tb;

  import svd_pkg::*;
  import svd_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int OLDEST_LIMIT    = 16;
  localparam int SECOND_LIMIT    = 32;
  localparam int STREAM_TRIALS   = 8;
  localparam int CREDIT_TRIALS   = 4;
  localparam int TRIALS          = STREAM_TRIALS + CREDIT_TRIALS;
  localparam int STREAM          = 160;
  localparam int REPEATS         = 18;
  localparam int SERVED          = 12;
  localparam int HOLD_CYCLES     = 64;
  localparam int TRIAL_CYCLES    = 2048;
  localparam int DRAIN_CYCLES    = 1000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int LINES           = REGION_BYTES / 16;

  int unsigned seed;
  real         period_ns;
  longint      cycle = 0;
  bit          watching = 1'b0;
  bit          in_trial = 1'b0;

  // ==========================================================================
  // Bank
  // ==========================================================================

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        dma_valid = 1'b0;
  logic                        dma_half = 1'b0;
  logic [7:0]                  dma_row = '0;
  logic [255:0]                dma_data = '0;
  logic [1:0]                  req_valid = '0;
  logic [1:0]                  req_half = '0;
  logic [2*BANK_ADDR_BITS-1:0] req_addr = '0;
  logic [2*SLOT_BITS-1:0]      req_slot = '0;
  logic                        req_end_valid = 1'b0;
  logic                        req_end_half = 1'b0;
  logic                        req_credit;
  logic                        ret_valid;
  logic [SLOT_BITS-1:0]        ret_slot;
  logic [127:0]                ret_data;
  logic                        ret_credit_even = 1'b0;
  logic                        ret_credit_odd = 1'b0;
  logic                        end_done;
  logic                        end_done_half;
  logic [BANK_CHAINS-1:0]      scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  gather_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .dma_valid       (dma_valid),
    .dma_half        (dma_half),
    .dma_row         (dma_row),
    .dma_data        (dma_data),
    .req_valid       (req_valid),
    .req_half        (req_half),
    .req_addr        (req_addr),
    .req_slot        (req_slot),
    .req_end_valid   (req_end_valid),
    .req_end_half    (req_end_half),
    .req_credit      (req_credit),
    .ret_valid       (ret_valid),
    .ret_slot        (ret_slot),
    .ret_data        (ret_data),
    .ret_credit_even (ret_credit_even),
    .ret_credit_odd  (ret_credit_odd),
    .end_done        (end_done),
    .end_done_half   (end_done_half)
  );


  // ==========================================================================
  // Requests of a trial
  // ==========================================================================

  typedef enum {PLAIN, REPEAT, CREDIT} trial_kind_t;

  // The index order of the requests is their age order
  typedef struct {
    logic                      half;
    logic [BANK_ADDR_BITS-1:0] addr;
    int                        slot;
    int                        group;
    int                        after_picks;
    longint                    pushed;
    int                        port;
    longint                    picked;
    bit                        returned;
  } request_t;

  request_t requests [$];
  int       slot_request [1 << SLOT_BITS];
  int       pushed_count;
  int       request_credits;
  int       trial_picks;
  longint   trial_start;
  longint   pick_cycles [$];
  int       return_latency = -1;
  bit [1:0] credit_given [TRIAL_CYCLES];
  bit [1:0] credit_taken [TRIAL_CYCLES];
  bit       read_seen [TRIAL_CYCLES];
  longint   reads_counted = 0;
  int       credits_owed [2] = '{0, 0};
  bit       credits_withheld [2] = '{1'b0, 1'b0};

  // Worst waits over the run
  longint   worst_oldest = 0;
  longint   worst_second = 0;
  int       oldest_over = 0;
  int       second_over = 0;
  int       merge_reads = 0;

  function automatic logic [127:0] line_at(logic half, logic [BANK_ADDR_BITS-1:0] addr);
    logic [127:0] line;
    for (int k = 0; k < 16; k++)
      line[8*k +: 8] = stimulus::pattern_byte(int'(half) + 1, (int'(addr) + k) % REGION_BYTES);
    return line;
  endfunction

  function automatic int trial_index(longint at);
    int index;
    index = int'(at - trial_start);
    if (index < 0 || index >= TRIAL_CYCLES) begin
      report::fail($sformatf("cycle %0d lies outside the trial's record", at));
      return 0;
    end
    return index;
  endfunction

  // ==========================================================================
  // Ports, one cycle at a time
  // ==========================================================================

  // Inputs change on the falling edge. A pick in cycle t pulses req_credit in
  // cycle t+1, and returns leave in pick order, so the n-th pulse times the
  // pick of the n-th return, whose slot names the request.
  task automatic observe();
    int     slot;
    int     index;
    longint pick;

    ret_credit_even = 1'b0;
    ret_credit_odd  = 1'b0;
    if (!watching)
      return;

    // Macro reads counted at a rising edge were enabled in the cycle before
    if (in_trial && cycle > trial_start)
      read_seen[trial_index(cycle - 1)] = gb_staging_probe_pkg::reads != reads_counted;
    reads_counted = gb_staging_probe_pkg::reads;

    if (req_credit) begin
      pick_cycles.push_back(cycle - 1);
      request_credits++;
      trial_picks++;
    end

    if (ret_valid) begin
      slot = int'(ret_slot);
      credits_owed[slot % 2]++;
      if (pick_cycles.size() == 0) begin
        report::fail($sformatf("slot %0d returned without a request credit pulse", slot));
        return;
      end
      pick = pick_cycles.pop_front();
      if (return_latency < 0)
        return_latency = int'(cycle - pick);
      else if (cycle - pick != longint'(return_latency))
        report::fail($sformatf("slot %0d returned %0d cycles after its pick, earlier returns %0d",
                               slot, cycle - pick, return_latency));
      index = slot_request[slot];
      if (index < 0 || requests[index].pushed < 0 || requests[index].returned) begin
        report::fail($sformatf("slot %0d returned but not outstanding", slot));
      end else begin
        requests[index].returned = 1'b1;
        requests[index].picked   = pick;
        credit_taken[trial_index(pick)][slot % 2] = 1'b1;
        if (ret_data !== line_at(requests[index].half, requests[index].addr))
          report::fail($sformatf("slot %0d returned %h, expected %h", slot, ret_data,
                                 line_at(requests[index].half, requests[index].addr)));
      end
    end

    // Credits go back in the cycle of the return unless their parity is withheld
    for (int parity = 0; parity < 2; parity++) begin
      if (credits_owed[parity] > 0 && !credits_withheld[parity]) begin
        credits_owed[parity]--;
        if (parity == 0)
          ret_credit_even = 1'b1;
        else
          ret_credit_odd = 1'b1;
        if (in_trial)
          credit_given[trial_index(cycle)][parity] = 1'b1;
      end
    end
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    dma_valid     = 1'b0;
    req_valid     = '0;
    req_end_valid = 1'b0;
    observe();
  endtask

  task automatic push(int count);
    int index;
    for (int port = 0; port < count; port++) begin
      index = pushed_count + port;
      req_valid[port] = 1'b1;
      req_half[port]  = requests[index].half;
      req_addr[BANK_ADDR_BITS*port +: BANK_ADDR_BITS] = requests[index].addr;
      req_slot[SLOT_BITS*port +: SLOT_BITS]           = SLOT_BITS'(requests[index].slot);
      requests[index].pushed = cycle;
      requests[index].port   = port;
      slot_request[requests[index].slot] = index;
    end
    pushed_count    += count;
    request_credits -= count;
  endtask

  // ==========================================================================
  // Trial plans
  // ==========================================================================

  function automatic void add(logic half, int line, int slot, int group, int after_picks);
    request_t request;
    request.half        = half;
    request.addr        = BANK_ADDR_BITS'(16 * line + int'(stimulus::below(16)));
    request.slot        = slot;
    request.group       = group;
    request.after_picks = after_picks;
    request.pushed      = -1;
    request.port        = 0;
    request.picked      = -1;
    request.returned    = 1'b0;
    requests.push_back(request);
  endfunction

  // A read and a merge on the stream line, 0 to 2 more merges, the two other
  // requests in one cycle, then the stream. Requests of a group enter
  // together, and stream requests (group -1) enter two at a time while the
  // request credits allow. In the repeat trials the stream also carries 18
  // requests for the older of the two lines, which become merges once that
  // line is read and hold the second request back for its own 16 cycles.
  function automatic int plan_stream(logic half, bit repeats);
    int stream_line;
    int lines [2];
    int group;
    int count;
    int pair;

    // Three different lines
    stream_line = int'(stimulus::below(LINES - 1));
    lines[0]    = (stream_line + 2 + int'(stimulus::below(LINES / 2))) % (LINES - 1);
    lines[1]    = (lines[0] + 2 + int'(stimulus::below(LINES / 4))) % (LINES - 1);
    if (lines[1] == stream_line)
      lines[1] = (lines[1] + 1) % (LINES - 1);

    add(half, stream_line, 0, 0, 0);
    add(half, stream_line, 1, 0, 0);
    group = 1;
    count = int'(stimulus::below(3));
    for (int k = 0; k < count; k++) begin
      add(half, stream_line, requests.size(), group, 0);
      group++;
    end
    pair = requests.size();
    add(half, lines[0], pair, group, 0);
    add(half, lines[1], pair + 1, group, 0);
    for (int k = 0; k < STREAM; k++)
      add(half, (repeats && k % 2 == 1 && k < 2 * REPEATS) ? lines[0] : stream_line,
          requests.size(), -1, 0);
    return pair;
  endfunction

  // One read for every return credit of the withheld parity, whose credits
  // then stay with the bench. Once all of them are picked, requests of the
  // other parity enter two a cycle, every second one for one line and the
  // rest for two other lines, so that the bank picks merges and reads while
  // only the served parity has a credit. Nothing older waits on the withheld
  // parity, so every served request must be picked within 16 cycles as the
  // oldest.
  function automatic void plan_credit(logic half, int withheld);
    int served;
    int held_line;
    int other [2];
    int line;

    served    = 1 - withheld;
    held_line = int'(stimulus::below(LINES - 1));
    other[0]  = (held_line + 2 + int'(stimulus::below(LINES / 2))) % (LINES - 1);
    other[1]  = (other[0] + 2 + int'(stimulus::below(LINES / 4))) % (LINES - 1);
    if (other[1] == held_line)
      other[1] = (other[1] + 1) % (LINES - 1);

    for (int k = 0; k < BANK_RETURN_DEPTH; k++)
      add(half, int'(stimulus::below(LINES - 1)), 2 * k + withheld, k / 2, 0);
    for (int k = 0; k < SERVED; k++) begin
      line = (k % 2 == 0) ? held_line : other[stimulus::below(2)];
      add(half, line, 2 * k + served, BANK_RETURN_DEPTH + k / 2, BANK_RETURN_DEPTH);
    end
  endfunction

  // ==========================================================================
  // Trial
  // ==========================================================================

  task automatic run_trial(int trial);
    logic        half;
    trial_kind_t kind;
    int          withheld;
    string       name;
    int          pair;
    int          count;
    int          waited;
    longint      last_push;
    longint      older_done;
    longint      head [$];
    longint      pair_head;
    longint      second;
    int          credits [TRIAL_CYCLES][2];
    int          short_cycles;
    bit          credit_short;
    int          trial_oldest;
    int          trial_second;
    int          trial_oldest_slot;
    int          trial_second_slot;
    int          order [$];
    bit          held_valid;
    logic        held_half;
    int          held_line;
    int          line;
    bit          merge;
    bit          read_expected [TRIAL_CYCLES];
    bit          read_merge [TRIAL_CYCLES];
    int          merges;
    int          single_credit_merges;
    int          starved_picks;

    half     = 1'(trial % 2);
    withheld = -1;
    if (trial >= STREAM_TRIALS)
      kind = CREDIT;
    else if (trial % 4 == 3)
      kind = REPEAT;
    else
      kind = PLAIN;

    // Plan
    requests.delete();
    slot_request = '{default: -1};
    pair = -1;
    if (kind == CREDIT) begin
      withheld = trial % 2 == 0 ? 1 : 0;
      plan_credit(half, withheld);
      name = withheld == 1 ? "odd credits withheld" : "even credits withheld";
    end else begin
      pair = plan_stream(half, kind == REPEAT);
      name = kind == REPEAT ? "repeat stream" : "plain stream";
    end

    // Pushes
    pushed_count = 0;
    trial_picks  = 0;
    trial_start  = cycle + 1;
    credit_given = '{default: '0};
    credit_taken = '{default: '0};
    read_seen    = '{default: '0};
    in_trial     = 1'b1;
    if (withheld >= 0)
      credits_withheld[withheld] = 1'b1;
    while (pushed_count < requests.size()) begin
      tick();
      if (trial_picks < requests[pushed_count].after_picks)
        continue;
      if (requests[pushed_count].group >= 0) begin
        count = 1;
        if (pushed_count + 1 < requests.size()
            && requests[pushed_count + 1].group == requests[pushed_count].group)
          count = 2;
        if (request_credits >= count)
          push(count);
      end else begin
        count = request_credits < 2 ? request_credits : 2;
        if (count > requests.size() - pushed_count)
          count = requests.size() - pushed_count;
        push(count);
      end
    end
    last_push = cycle;

    // Drain. Withheld credits go back once every request has returned, or
    // HOLD_CYCLES after the last push, so that a bank that stalls still
    // drains and its waits are measured.
    for (int k = 0; k < DRAIN_CYCLES && pick_cycles.size() + outstanding() > 0; k++) begin
      if (cycle >= last_push + HOLD_CYCLES)
        credits_withheld = '{1'b0, 1'b0};
      tick();
    end
    if (outstanding() > 0)
      report::fail($sformatf("trial %0d: %0d requests never returned", trial, outstanding()));
    credits_withheld = '{1'b0, 1'b0};
    for (int k = 0; k < 2 * BANK_RETURN_DEPTH && credits_owed[0] + credits_owed[1] > 0; k++)
      tick();

    // Marker of the half
    tick();
    req_end_valid = 1'b1;
    req_end_half  = half;
    count = 0;
    do begin
      tick();
      count++;
    end while (!end_done && count < 100);
    if (!end_done || end_done_half != half)
      report::fail($sformatf("trial %0d: marker of half %0d not answered", trial, half));
    repeat (4)
      tick();
    in_trial = 1'b0;

    // Return credits free at the start of each cycle, rebuilt from the ports
    credits[0] = '{BANK_RETURN_DEPTH, BANK_RETURN_DEPTH};
    for (int t = 1; t < TRIAL_CYCLES; t++)
      for (int parity = 0; parity < 2; parity++)
        credits[t][parity] = credits[t - 1][parity] + int'(credit_given[t - 1][parity])
                           - int'(credit_taken[t - 1][parity]);

    // Cycle in which each request became the oldest. Arrival is the cycle
    // after the push, when the request stands in the input register.
    older_done = 0;
    head.delete();
    foreach (requests[i]) begin
      head.push_back(requests[i].pushed + 1 > older_done ? requests[i].pushed + 1 : older_done);
      if (requests[i].picked + 1 > older_done)
        older_done = requests[i].picked + 1;
    end

    // ------------------------------------------------------------------------
    // Waits as the oldest
    // ------------------------------------------------------------------------

    // After 16 cycles as the oldest a request must be picked in the first
    // cycle with a return credit of its parity, so the cycles after the 16th
    // without such a credit are left out of its wait. The stream trials
    // return every credit at once, and a request that finds none there shows
    // a fault of the trial itself.
    trial_oldest      = -1;
    trial_second      = -1;
    trial_oldest_slot = 0;
    trial_second_slot = 0;
    foreach (requests[i]) begin
      if (!requests[i].returned || requests[i].picked < head[i])
        continue;
      short_cycles = 0;
      waited       = 0;
      for (longint t = head[i]; t < requests[i].picked; t++) begin
        if (credits[trial_index(t)][requests[i].slot % 2] == 0) begin
          short_cycles++;
          if (t >= head[i] + OLDEST_LIMIT)
            continue;
        end
        waited++;
      end
      if (kind != CREDIT && short_cycles > 0)
        report::fail($sformatf("trial %0d: slot %0d found no return credit in %0d of its %0d cycles as the oldest",
                               trial, requests[i].slot, short_cycles, requests[i].picked - head[i]));
      if (waited > trial_oldest) begin
        trial_oldest      = waited;
        trial_oldest_slot = requests[i].slot;
      end
    end

    // Second of two requests that entered together, while credits of their
    // parities stayed free. The cycle that serves the first is not counted,
    // since the second loses it without any stream.
    foreach (requests[i]) begin
      if (i == 0 || requests[i].port != 1 || !requests[i].returned || !requests[i - 1].returned)
        continue;
      pair_head = head[i - 1];
      if (requests[i - 1].picked < pair_head || requests[i].picked < pair_head)
        continue;
      second = requests[i].picked > requests[i - 1].picked ? requests[i].picked : requests[i - 1].picked;
      credit_short = 1'b0;
      for (longint t = pair_head; t < second; t++)
        if (credits[trial_index(t)][requests[i].slot % 2] == 0
            || credits[trial_index(t)][requests[i - 1].slot % 2] == 0)
          credit_short = 1'b1;
      if (credit_short)
        continue;
      waited = int'(second - pair_head - 1);
      if (waited > trial_second) begin
        trial_second      = waited;
        trial_second_slot = requests[i].picked > requests[i - 1].picked ? requests[i].slot : requests[i - 1].slot;
      end
    end

    // ------------------------------------------------------------------------
    // Merges and staging reads
    // ------------------------------------------------------------------------

    // A pick of the line pair that the bank read last is a merge and makes no
    // staging read. Any other pick reads the staging macros in the next cycle
    // and becomes the held pair, and the marker clears the pair. A merge and
    // a second read of the held pair return the same bytes, so the reads are
    // taken from the probe on the macro model, not from a port.
    read_expected = '{default: '0};
    read_merge    = '{default: '0};
    order.delete();
    foreach (requests[i])
      if (requests[i].returned)
        order.push_back(i);
    order.sort() with (requests[item].picked);
    held_valid           = 1'b0;
    held_half            = 1'b0;
    held_line            = 0;
    merges               = 0;
    single_credit_merges = 0;
    starved_picks        = 0;
    foreach (order[n]) begin
      automatic int i = order[n];
      automatic int at = trial_index(requests[i].picked);
      line  = int'(requests[i].addr) / 16;
      merge = held_valid && held_half == requests[i].half && held_line == line;
      if (withheld >= 0 && requests[i].slot % 2 != withheld && credits[at][withheld] == 0)
        starved_picks++;
      if (merge) begin
        merges++;
        if (credits[at][0] == 0 || credits[at][1] == 0)
          single_credit_merges++;
        read_merge[trial_index(requests[i].picked + 1)] = 1'b1;
        if (read_seen[trial_index(requests[i].picked + 1)]) begin
          merge_reads++;
          report::fail($sformatf("trial %0d: slot %0d picked in cycle %0d for the held pair of line %0d read the staging macros (credits even %0d, odd %0d)",
                                 trial, requests[i].slot, requests[i].picked, line,
                                 credits[at][0], credits[at][1]));
        end
      end else begin
        held_valid = 1'b1;
        held_half  = requests[i].half;
        held_line  = line;
        read_expected[trial_index(requests[i].picked + 1)] = 1'b1;
        if (!read_seen[trial_index(requests[i].picked + 1)])
          report::fail($sformatf("trial %0d: slot %0d picked in cycle %0d for line %0d made no staging read",
                                 trial, requests[i].slot, requests[i].picked, line));
      end
    end
    for (int t = 0; t < TRIAL_CYCLES; t++)
      if (read_seen[t] && !read_expected[t] && !read_merge[t])
        report::fail($sformatf("trial %0d: staging read in cycle %0d follows no pick", trial, trial_start + t));

    $display("NOTE trial %0d, half %0d, %s: oldest wait %0d cycles (slot %0d), second %0d (slot %0d), %0d merges, %0d with one parity's credit",
             trial, half, name, trial_oldest, trial_oldest_slot, trial_second, trial_second_slot,
             merges, single_credit_merges);

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    // A trial that misses its own premise would test nothing
    if (kind != CREDIT && requests[pair].picked - head[pair] < OLDEST_LIMIT)
      report::fail($sformatf("trial %0d: the stream held slot %0d back only %0d cycles",
                             trial, pair, requests[pair].picked - head[pair]));
    if (kind == CREDIT && starved_picks < SERVED)
      report::fail($sformatf("trial %0d: only %0d of %0d requests were picked with no credit of parity %0d",
                             trial, starved_picks, SERVED, withheld));
    if (kind == CREDIT && single_credit_merges == 0)
      report::fail($sformatf("trial %0d: no merge was picked with one parity's credit", trial));

    if (trial_oldest > OLDEST_LIMIT) begin
      oldest_over++;
      report::fail($sformatf("trial %0d: slot %0d waited %0d cycles as the oldest request, limit %0d",
                             trial, trial_oldest_slot, trial_oldest, OLDEST_LIMIT));
    end
    if (trial_second > SECOND_LIMIT) begin
      second_over++;
      report::fail($sformatf("trial %0d: slot %0d waited %0d cycles as the second of a pair, limit %0d",
                             trial, trial_second_slot, trial_second, SECOND_LIMIT));
    end
    if (trial_oldest > worst_oldest)
      worst_oldest = trial_oldest;
    if (trial_second > worst_second)
      worst_second = trial_second;
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (requests[i])
      if (requests[i].pushed >= 0 && !requests[i].returned)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    report::fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
    report::finish(64'(cycle));
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus::seed(longint'(seed) * 1000003 + 17);
    report::test = "fairness";
    $display("NOTE gather_bank fairness, seed %0d", seed);

    // Reset
    repeat (8)
      tick();
    rst_n = 1'b1;
    repeat (4)
      tick();
    request_credits = BANK_QUEUE_DEPTH;
    watching        = 1'b1;

    // Both staging halves
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < LINES / 2; row++) begin
        tick();
        dma_valid = 1'b1;
        dma_half  = 1'(half);
        dma_row   = 8'(row);
        dma_data  = stimulus::pattern_beat(half + 1, row);
      end
    end
    repeat (8)
      tick();

    for (int trial = 0; trial < TRIALS; trial++)
      run_trial(trial);

    if (request_credits != BANK_QUEUE_DEPTH)
      report::fail($sformatf("%0d request credits at the end, expected %0d", request_credits, BANK_QUEUE_DEPTH));
    $display("NOTE %0d of %0d trials over the oldest limit, %0d over the second limit, %0d merges read the staging macros",
             oldest_over, TRIALS, second_over, merge_reads);
    $display("FIGURE fairness_oldest_wait_cycles %0d", worst_oldest);
    $display("FIGURE fairness_second_wait_cycles %0d", worst_second);
    report::finish(64'(cycle));
  end

endmodule
