// ============================================================================
// gb_fairness_tb.sv : gather_bank oldest-request wait behind merge streams
// ============================================================================

`timescale 1ns/1ps

module gb_fairness_tb;

  import svd_pkg::*;
  import svd_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int OLDEST_LIMIT  = 16;
  localparam int SECOND_LIMIT  = 32;
  localparam int TRIALS        = 8;
  localparam int STREAM        = 160;
  localparam int REPEATS       = 18;
  localparam int TRIAL_CYCLES  = 2048;
  localparam int DRAIN_CYCLES  = 1000;
  localparam int LINES         = REGION_BYTES / 16;

  int unsigned seed;
  longint      cycle = 0;
  bit          watching = 1'b0;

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

  always #0.5 clk = ~clk;

  gather_bank u_bank (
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

  // The slot of a request is its index in the trial, and the index order is
  // the age order
  typedef struct {
    logic                      half;
    logic [BANK_ADDR_BITS-1:0] addr;
    int                        group;
    longint                    pushed;
    int                        port;
    longint                    picked;
    bit                        returned;
  } request_t;

  request_t requests [$];
  int       pushed_count;
  int       request_credits;
  longint   trial_start;
  longint   pick_cycles [$];
  int       return_latency = -1;
  bit [1:0] credit_given [TRIAL_CYCLES];
  bit [1:0] credit_taken [TRIAL_CYCLES];

  // Worst waits over the run
  longint   worst_oldest = 0;
  longint   worst_second = 0;
  int       oldest_over = 0;
  int       second_over = 0;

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
    longint pick;

    ret_credit_even = 1'b0;
    ret_credit_odd  = 1'b0;
    if (!watching)
      return;

    if (req_credit) begin
      pick_cycles.push_back(cycle - 1);
      request_credits++;
    end

    if (ret_valid) begin
      slot = int'(ret_slot);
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
      if (slot >= requests.size() || requests[slot].pushed < 0 || requests[slot].returned) begin
        report::fail($sformatf("slot %0d returned but not outstanding", slot));
      end else begin
        requests[slot].returned = 1'b1;
        requests[slot].picked   = pick;
        credit_taken[trial_index(pick)][slot % 2] = 1'b1;
        if (ret_data !== line_at(requests[slot].half, requests[slot].addr))
          report::fail($sformatf("slot %0d returned %h, expected %h", slot, ret_data,
                                 line_at(requests[slot].half, requests[slot].addr)));
      end

      // Every credit goes straight back, so only the bank's own depth limits
      ret_credit_even = !ret_slot[0];
      ret_credit_odd  = ret_slot[0];
      credit_given[trial_index(cycle)][ret_slot[0]] = 1'b1;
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
      req_slot[SLOT_BITS*port +: SLOT_BITS]           = SLOT_BITS'(index);
      requests[index].pushed = cycle;
      requests[index].port   = port;
    end
    pushed_count    += count;
    request_credits -= count;
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  function automatic void add(logic half, int line, int group);
    request_t request;
    request.half     = half;
    request.addr     = BANK_ADDR_BITS'(16 * line + int'(stimulus::below(16)));
    request.group    = group;
    request.pushed   = -1;
    request.port     = 0;
    request.picked   = -1;
    request.returned = 1'b0;
    requests.push_back(request);
  endfunction

  // One trial: a read and a merge on the stream line, 0 to 2 more merges, the
  // two other requests in one cycle, then the stream. Requests of a group
  // enter together, and stream requests (group -1) enter two at a time while
  // the request credits allow. In the repeat trials the stream also carries
  // 18 requests for the older of the two lines, which become merges once that
  // line is read and hold the second request back for its own 16 cycles.
  task automatic run_trial(int trial);
    logic   half;
    bit     repeats;
    string  kind;
    int     stream_line;
    int     lines [2];
    int     group;
    int     pair;
    int     count;
    int     waited;
    longint older_done;
    longint head [$];
    longint pair_head;
    longint second;
    int     credits [2];
    int     short_cycles;
    int     trial_oldest;
    int     trial_second;
    int     trial_oldest_slot;
    int     trial_second_slot;

    half    = 1'(trial % 2);
    repeats = trial % 4 == 3;
    kind    = repeats ? "repeat" : "plain";

    // Three different lines
    stream_line = int'(stimulus::below(LINES - 1));
    lines[0]    = (stream_line + 2 + int'(stimulus::below(LINES / 2))) % (LINES - 1);
    lines[1]    = (lines[0] + 2 + int'(stimulus::below(LINES / 4))) % (LINES - 1);
    if (lines[1] == stream_line)
      lines[1] = (lines[1] + 1) % (LINES - 1);

    // Plan
    requests.delete();
    add(half, stream_line, 0);
    add(half, stream_line, 0);
    group = 1;
    count = int'(stimulus::below(3));
    for (int k = 0; k < count; k++) begin
      add(half, stream_line, group);
      group++;
    end
    pair = requests.size();
    add(half, lines[0], group);
    add(half, lines[1], group);
    for (int k = 0; k < STREAM; k++)
      add(half, (repeats && k % 2 == 1 && k < 2 * REPEATS) ? lines[0] : stream_line, -1);

    // Pushes
    pushed_count = 0;
    trial_start  = cycle + 1;
    credit_given = '{default: '0};
    credit_taken = '{default: '0};
    while (pushed_count < requests.size()) begin
      tick();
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

    // Drain, then answer the half's marker
    for (int k = 0; k < DRAIN_CYCLES && pick_cycles.size() + outstanding() > 0; k++)
      tick();
    if (outstanding() > 0)
      report::fail($sformatf("trial %0d: %0d requests never returned", trial, outstanding()));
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

    // Cycle in which each request became the oldest. Arrival is the cycle
    // after the push, when the request stands in the input register.
    older_done = 0;
    head.delete();
    foreach (requests[i]) begin
      head.push_back(requests[i].pushed + 1 > older_done ? requests[i].pushed + 1 : older_done);
      if (requests[i].picked + 1 > older_done)
        older_done = requests[i].picked + 1;
    end

    // Waits as the oldest, with the bank's credit count rebuilt from the
    // ports to show that a credit of the request's parity stayed free
    trial_oldest      = -1;
    trial_second      = -1;
    trial_oldest_slot = 0;
    trial_second_slot = 0;
    foreach (requests[i]) begin
      if (!requests[i].returned || requests[i].picked < head[i])
        continue;
      waited = int'(requests[i].picked - head[i]);
      credits = '{BANK_RETURN_DEPTH, BANK_RETURN_DEPTH};
      short_cycles = 0;
      for (longint t = trial_start; t < requests[i].picked; t++) begin
        if (t >= head[i] && credits[i % 2] == 0)
          short_cycles++;
        for (int parity = 0; parity < 2; parity++)
          credits[parity] += int'(credit_given[trial_index(t)][parity])
                           - int'(credit_taken[trial_index(t)][parity]);
      end
      if (short_cycles > 0)
        report::fail($sformatf("trial %0d: slot %0d found no return credit in %0d of its %0d cycles as the oldest",
                               trial, i, short_cycles, waited));
      if (waited > trial_oldest) begin
        trial_oldest      = waited;
        trial_oldest_slot = i;
      end
    end

    // Second of two requests that entered together. The cycle that serves the
    // first is not counted, since the second loses it without any stream.
    foreach (requests[i]) begin
      if (i == 0 || requests[i].port != 1 || !requests[i].returned || !requests[i - 1].returned)
        continue;
      pair_head = head[i - 1];
      if (requests[i - 1].picked < pair_head || requests[i].picked < pair_head)
        continue;
      second = requests[i].picked > requests[i - 1].picked ? requests[i].picked : requests[i - 1].picked;
      waited = int'(second - pair_head - 1);
      if (waited > trial_second) begin
        trial_second      = waited;
        trial_second_slot = requests[i].picked > requests[i - 1].picked ? i : i - 1;
      end
    end

    $display("NOTE trial %0d, half %0d, %s stream: oldest wait %0d cycles (slot %0d), second %0d (slot %0d), pair slots %0d and %0d",
             trial, half, kind, trial_oldest, trial_oldest_slot,
             trial_second, trial_second_slot, pair, pair + 1);

    // A stream that let the pair through early would test nothing
    if (requests[pair].picked - head[pair] < OLDEST_LIMIT)
      report::fail($sformatf("trial %0d: the stream held slot %0d back only %0d cycles",
                             trial, pair, requests[pair].picked - head[pair]));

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
    $display("NOTE %0d of %0d trials over the oldest limit, %0d over the second limit",
             oldest_over, TRIALS, second_over);
    $display("FIGURE fairness_oldest_wait_cycles %0d", worst_oldest);
    $display("FIGURE fairness_second_wait_cycles %0d", worst_second);
    report::finish(64'(cycle));
  end

endmodule
