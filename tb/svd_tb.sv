// ============================================================================
// svd_tb.sv : self-checking top-level testbench of svd_top
// ============================================================================

`timescale 1ns/1ps

module svd_tb;

  import svd_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // The interface document does not say how soon after rst_n falls the streams
  // stop, so the bench allows the same 8 cycles that it gives for dma_tready
  // to rise after release.
  localparam int          RESET_GRACE_CYCLES  = 8;
  localparam int          DMA_READY_CYCLES    = 8;
  localparam int          APB_GRACE_CYCLES    = 3;
  localparam real         RESET_MIN_NS        = 60.0;
  // 10.014 ns keeps apb_clk within 1% of 10 ns while its phase drifts against clk
  localparam real         APB_HALF_NS         = 5.007;
  localparam real         APB_SKEW_NS         = 1.0;
  localparam int          LATENCY_LIMIT       = 40;
  localparam int          STALL_LIMIT_CYCLES  = 30000;
  localparam int          REGISTER_LAG_CYCLES = 16;
  localparam int          HISTORY             = 64;
  localparam int          MEASURE_SKIP_BEATS  = 200;
  localparam int          INLINE_GOAL         = 2000;
  localparam int          LONG_GOAL           = 32000;

  localparam int          PH_FREE      = 0;
  localparam int          PH_FILLING   = 1;
  localparam int          PH_BUSY      = 2;
  localparam int          PH_RELEASING = 3;

  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         apb_phase_ns;
  bit          rev_b;
  bit          id_known;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk         = 0;
  logic         rst_n       = 0;
  logic         apb_clk     = 0;
  logic         apb_rst_n   = 0;

  logic         view_tvalid = 0;
  logic         view_tready;
  logic [255:0] view_tdata  = '0;
  logic [31:0]  view_tkeep  = '1;
  logic         view_tlast  = 0;

  logic         dma_tvalid  = 0;
  logic         dma_tready;
  logic [255:0] dma_tdata   = '0;
  logic         dma_tlast   = 0;

  logic         data_tvalid;
  logic         data_tready = 0;
  logic [255:0] data_tdata;
  logic [31:0]  data_tkeep;
  logic         data_tlast;

  logic         offs_tvalid;
  logic         offs_tready = 0;
  logic [63:0]  offs_tdata;
  logic [7:0]   offs_tkeep;
  logic         offs_tlast;

  logic         apb_psel    = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite  = 0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en     = 0;
  logic         scan_mode   = 0;
  logic [14:0]  scan_in     = '0;
  logic [14:0]  scan_out;

  svd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .view_tvalid (view_tvalid),
    .view_tready (view_tready),
    .view_tdata  (view_tdata),
    .view_tkeep  (view_tkeep),
    .view_tlast  (view_tlast),
    .dma_tvalid  (dma_tvalid),
    .dma_tready  (dma_tready),
    .dma_tdata   (dma_tdata),
    .dma_tlast   (dma_tlast),
    .data_tvalid (data_tvalid),
    .data_tready (data_tready),
    .data_tdata  (data_tdata),
    .data_tkeep  (data_tkeep),
    .data_tlast  (data_tlast),
    .offs_tvalid (offs_tvalid),
    .offs_tready (offs_tready),
    .offs_tdata  (offs_tdata),
    .offs_tkeep  (offs_tkeep),
    .offs_tlast  (offs_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Failures and the end of a run
  // ==========================================================================
  longint unsigned cycle       = 0;

  function automatic void fail(string message);
    report::fail(message);
  endfunction

  task automatic finish_run();
    report::finish(cycle);
  endtask

  // ==========================================================================
  // Scoreboard and observed state
  // ==========================================================================
  // Sources
  view_beat_t      view_q [$];
  bit              view_presenting = 0;
  bit              view_flush      = 0;
  bit              view_hold       = 0;
  int              view_allow      = -1;
  int unsigned     view_gap        = 0;
  dma_beat_t       dma_q [$];
  bit              dma_presenting  = 0;
  bit              dma_flush       = 0;
  int unsigned     dma_gap         = 0;
  longint unsigned dma_pushed      = 0;

  // Sinks: mode 0 always ready, 1 random refusals, 2 single-cycle and long stalls
  int unsigned     data_mode  = 0;
  int unsigned     offs_mode  = 0;
  bit              data_hold  = 0;
  bit              offs_hold  = 0;
  int unsigned     data_stall = 0;
  int unsigned     offs_stall = 0;

  // Batch plans waiting for the DMA process
  batch_plan       dma_plans [$];
  longint unsigned dma_plan_count        = 0;
  bit              dma_pause_after_first = 0;
  bit              dma_resume            = 0;
  bit              dma_hold_last         = 0;
  bit              live_reads_stop       = 0;

  // Generator view of the tables and staging contents
  int unsigned     gen_batches;
  logic [14:0]     gen_base [2][BASE_ENTRIES];
  logic [6:0]      gen_count [2];
  int unsigned     gen_extent [2];
  int              gen_region;

  svd_scoreboard   sb;

  // Core reset
  bit              core_reset_active = 1;
  longint unsigned core_fall_cycle   = 0;
  longint unsigned core_rise_cycle   = 0;
  realtime         core_fall_time    = 0.0;
  realtime         core_rise_time    = 0.0;
  int unsigned     reset_generation  = 0;
  bit              dma_ready_watch   = 0;
  longint unsigned dma_ready_deadline;
  longint unsigned first_dma_ready_cycle;
  longint unsigned first_dma_transfer_cycle;
  longint unsigned first_view_ready_cycle;
  longint unsigned first_view_transfer_cycle;
  bit              watch_first_view  = 0;
  bit              watch_first_dma   = 0;

  // APB reset
  int unsigned     apb_reset_edges   = 0;
  bit              apb_abandon       = 0;

  // Half phases as far as the ports show them
  int              phase [2];
  int unsigned     phase_epoch [2];
  bit              phase_viewed [2];
  longint unsigned phase_change_cycle [2];
  longint unsigned view_half_change_cycle;
  longint unsigned dma_half_change_cycle;
  longint unsigned sticky_change_cycle;

  // Transfers since the last core reset
  longint unsigned view_transfers;
  longint unsigned dma_transfers;
  longint unsigned data_transfers;
  longint unsigned offs_transfers;
  longint unsigned last_progress_cycle;
  longint unsigned last_view_transfer_cycle;
  longint unsigned last_dma_last_cycle;
  int unsigned     data_batch_index;
  int unsigned     data_beats_in_batch = 0;

  // Counter history for register reads during traffic
  longint unsigned history_view  [HISTORY];
  longint unsigned history_long  [HISTORY];
  longint unsigned history_batch [HISTORY];
  longint unsigned history_dma   [HISTORY];
  longint unsigned history_data  [HISTORY];

  // Output protocol
  bit              data_pending = 0;
  logic [255:0]    data_held_data;
  logic [31:0]     data_held_keep;
  logic            data_held_last;
  bit              offs_pending = 0;
  logic [63:0]     offs_held_data;
  logic [7:0]      offs_held_keep;
  logic            offs_held_last;

  // Expectations of a directed case
  bit              file_check = 0;
  data_beat_t      file_data [$];
  offs_beat_t      file_offs [$];

  // Throughput windows, per batch since reset
  localparam int   MEASURE_BATCHES = 8;
  longint unsigned view_beats_seen    [MEASURE_BATCHES];
  longint unsigned view_mark_cycle    [MEASURE_BATCHES];
  longint unsigned view_mark_views    [MEASURE_BATCHES];
  longint unsigned view_end_cycle     [MEASURE_BATCHES];
  longint unsigned view_end_views     [MEASURE_BATCHES];
  longint unsigned data_beats_seen    [MEASURE_BATCHES];
  longint unsigned data_mark_cycle    [MEASURE_BATCHES];
  longint unsigned data_full_cycle    [MEASURE_BATCHES];
  longint unsigned data_window_bytes  [MEASURE_BATCHES];

  // Latency watch
  bit              latency_watch = 0;
  longint unsigned latency_start;
  longint unsigned latency_cycles;
  bit              latency_done;

  // ==========================================================================
  // Clocks and start
  // ==========================================================================
  // The design's assertions are off until both resets have run, since from
  // a random power-up state the invariants they check do not hold yet
  initial begin
    $assertoff;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    report::test = test_name;
    random_seed(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name[0]));
    apb_phase_ns = 0.137 + 0.0131 * real'(random_below(700));
    sb = new();
    core_reset_begin();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(apb_phase_ns);
        forever #(APB_HALF_NS) apb_clk = ~apb_clk;
      end
      dma_process();
      register_agent();
      run_test();
    join_none
  end

  // ==========================================================================
  // Reset handling
  // ==========================================================================
  function automatic void core_reset_begin();
    core_reset_active = 1;
    core_fall_cycle = cycle;
    core_fall_time = $realtime;
    reset_generation++;
    sb.reset();
    sb.revision_b = rev_b;
    for (int h = 0; h < 2; h++) begin
      phase[h] = PH_FREE;
      phase_epoch[h]++;
      phase_viewed[h] = 0;
      phase_change_cycle[h] = cycle;
    end
    view_half_change_cycle = cycle;
    dma_half_change_cycle = cycle;
    sticky_change_cycle = cycle;
    view_flush = 1;
    dma_flush = 1;
    dma_plans.delete();
    file_data.delete();
    file_offs.delete();
    view_transfers = 0;
    dma_transfers = 0;
    data_transfers = 0;
    offs_transfers = 0;
    dma_pushed = 0;
    dma_plan_count = 0;
    data_batch_index = 0;
    data_pending = 0;
    offs_pending = 0;
    watch_first_dma = 0;
    watch_first_view = 0;
    for (int b = 0; b < MEASURE_BATCHES; b++) begin
      view_beats_seen[b] = 0;
      data_beats_seen[b] = 0;
      data_window_bytes[b] = 0;
    end
    for (int k = 0; k < HISTORY; k++) begin
      history_view[k] = 0;
      history_long[k] = 0;
      history_batch[k] = 0;
      history_dma[k] = 0;
      history_data[k] = 0;
    end
    generator_reset();
  endfunction

  // Every reset pin changes through these tasks, which keep the bench state
  task automatic core_reset_assert();
    rst_n = 0;
    core_reset_begin();
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    core_reset_end();
  endtask

  task automatic apb_reset_assert();
    apb_rst_n = 0;
    apb_reset_edges = 0;
    apb_abandon = 1;
  endtask

  // ID may take wait states while the APB side leaves reset
  realtime apb_rise_time = -1.0e9;

  task automatic apb_reset_release();
    apb_rst_n = 1;
    apb_rise_time = $realtime;
  endtask

  function automatic bit apb_leaving_reset(realtime start_time);
    return (start_time - apb_rise_time) < 6.0 * APB_HALF_NS;
  endfunction

  function automatic void core_reset_end();
    core_reset_active = 0;
    core_rise_cycle = cycle;
    core_rise_time = $realtime;
    dma_ready_watch = 1;
    dma_ready_deadline = cycle + DMA_READY_CYCLES + 1;
    watch_first_dma = 1;
    watch_first_view = 1;
    first_dma_ready_cycle = 0;
    first_dma_transfer_cycle = 0;
    first_view_ready_cycle = 0;
    first_view_transfer_cycle = 0;
  endfunction

  // Both resets start asserted and are released at unrelated times
  task automatic startup();
    #(100.0 + 0.01 * real'(random_below(300)));
    apb_reset_release();
    #(3.3 + 0.01 * real'(random_below(500)));
    core_reset_release();
    $asserton;
    wait_dma_ready();
    read_id();
  endtask

  task automatic wait_dma_ready();
    int guard;
    guard = 0;
    while (!dma_tready && guard < 100) begin
      @(posedge clk);
      guard++;
    end
  endtask

  // Asserts rst_n at once for the given length, between clock edges
  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_reset_assert();
    #(length_ns);
    apb_reset_release();
  endtask

  // ==========================================================================
  // Stream sources
  // ==========================================================================

  always @(posedge clk) begin : view_source
    view_beat_t beat;
    if (view_tvalid && view_tready)
      view_presenting = 0;
    if (view_flush) begin
      view_q.delete();
      view_presenting = 0;
      view_flush = 0;
    end
    if (!view_presenting && view_q.size() > 0 && !view_hold && view_allow != 0
        && !(view_gap > 0 && chance(view_gap))) begin
      beat = view_q.pop_front();
      view_tvalid <= 1;
      view_tdata <= beat.data;
      view_tkeep <= beat.two ? 32'hFFFF_FFFF : 32'h0000_FFFF;
      view_tlast <= beat.last;
      view_presenting = 1;
      if (view_allow > 0)
        view_allow--;
    end else if (!view_presenting) begin
      view_tvalid <= 0;
      if (view_tvalid)
        view_tdata <= random256();
    end
  end


  always @(posedge clk) begin : dma_source
    dma_beat_t beat;
    if (dma_tvalid && dma_tready)
      dma_presenting = 0;
    if (dma_flush) begin
      dma_q.delete();
      dma_presenting = 0;
      dma_flush = 0;
    end
    if (!dma_presenting && dma_q.size() > 0 && !(dma_gap > 0 && chance(dma_gap))) begin
      beat = dma_q.pop_front();
      dma_tvalid <= 1;
      dma_tdata <= beat.data;
      dma_tlast <= beat.last;
      dma_presenting = 1;
    end else if (!dma_presenting) begin
      dma_tvalid <= 0;
      if (dma_tvalid)
        dma_tdata <= random256();
    end
  end

  // ==========================================================================
  // Stream sinks
  // ==========================================================================

  function automatic bit sink_ready(int unsigned mode, bit hold, ref int unsigned stall);
    int unsigned draw;
    if (hold)
      return 0;
    if (mode == 1)
      return !chance(25);
    if (mode == 2) begin
      if (stall > 0) begin
        stall--;
        return 0;
      end
      draw = random_below(1000);
      if (draw < 80)
        return 0;
      if (draw < 84) begin
        stall = random_range(20, 400);
        return 0;
      end
    end
    return 1;
  endfunction

  always @(posedge clk) begin : data_sink
    data_tready <= sink_ready(data_mode, data_hold, data_stall);
  end

  always @(posedge clk) begin : offs_sink
    offs_tready <= sink_ready(offs_mode, offs_hold, offs_stall);
  end

  // ==========================================================================
  // Monitor: port rules, transfers and the scoreboard
  // ==========================================================================
  function automatic void set_phase(int h, int value);
    phase[h] = value;
    phase_epoch[h]++;
    phase_change_cycle[h] = cycle;
  endfunction

  function automatic void on_view(logic [255:0] tdata, logic [31:0] tkeep, bit tlast);
    int h;
    int b;
    bit two;
    h = sb.view_batches % 2;
    b = int'(sb.view_batches);
    if (sb.view_beat == 0) begin
      if (!(phase[h] == PH_BUSY && !phase_viewed[h]))
        fail($sformatf("view batch %0d accepted while half %0d was not FULL", sb.view_batches, h));
      phase_viewed[h] = 1;
      set_phase(h, phase[h]);
    end
    two = tkeep == 32'hFFFF_FFFF;
    sb.view_transfer(tdata, two, tlast);
    if (sb.fault != "") begin
      fail(sb.fault);
      sb.fault = "";
    end
    if (tlast) begin
      set_phase(h, PH_RELEASING);
      view_half_change_cycle = cycle;
    end
    view_transfers++;
    last_view_transfer_cycle = cycle;
    if (watch_first_view) begin
      first_view_transfer_cycle = cycle;
      watch_first_view = 0;
    end
    if (latency_watch && !latency_done)
      latency_start = cycle;
    if (b < MEASURE_BATCHES) begin
      view_beats_seen[b]++;
      if (view_beats_seen[b] == MEASURE_SKIP_BEATS + 1) begin
        view_mark_cycle[b] = cycle;
        view_mark_views[b] = 0;
      end
      if (view_beats_seen[b] > MEASURE_SKIP_BEATS) begin
        view_mark_views[b] += two ? 2 : 1;
        view_end_cycle[b] = cycle;
        view_end_views[b] = view_mark_views[b];
      end
    end
  endfunction

  function automatic void on_dma(logic [255:0] tdata, bit tlast);
    int h;
    h = sb.dma_batches % 2;
    if (sb.dma_beat == 0) begin
      if (phase[h] == PH_FILLING || phase[h] == PH_BUSY)
        fail($sformatf("DMA batch %0d started while half %0d was FULL or IN_USE", sb.dma_batches, h));
      set_phase(h, PH_FILLING);
    end
    if (sb.dma_beat >= MAX_DMA_BEATS && !sb.dma_overflow)
      sticky_change_cycle = cycle;
    sb.dma_transfer(tdata, tlast);
    if (tlast) begin
      set_phase(h, PH_BUSY);
      phase_viewed[h] = 0;
      dma_half_change_cycle = cycle;
      last_dma_last_cycle = cycle;
    end
    dma_transfers++;
    if (watch_first_dma) begin
      first_dma_transfer_cycle = cycle;
      watch_first_dma = 0;
    end
  endfunction

  function automatic bit data_matches(data_beat_t expected, logic [255:0] tdata, logic [31:0] tkeep,
                                      logic tlast, output string why);
    why = "";
    if (tlast !== expected.last)
      why = $sformatf("tlast %0b, expected %0b", tlast, expected.last);
    else if (tkeep !== expected.keep)
      why = $sformatf("tkeep %08h, expected %08h", tkeep, expected.keep);
    else begin
      for (int k = 0; k < BEAT_BYTES; k++) begin
        if (!expected.keep[k] && tdata[8*k +: 8] !== 8'h00) begin
          why = $sformatf("byte %0d outside tkeep is %02h, not 0", k, tdata[8*k +: 8]);
          break;
        end
        if (expected.keep[k] && expected.known[k] && tdata[8*k +: 8] !== expected.data[8*k +: 8]) begin
          why = $sformatf("byte %0d is %02h, expected %02h", k, tdata[8*k +: 8], expected.data[8*k +: 8]);
          break;
        end
      end
    end
    return why == "";
  endfunction

  function automatic void on_data(logic [255:0] tdata, logic [31:0] tkeep, logic tlast);
    data_beat_t expected;
    string      why;
    int         b;
    int         count;
    if (sb.expect_data.size() == 0) begin
      fail("data beat sent with none expected");
    end else if (sb.expect_open[0]) begin
      if (tlast) begin
        void'(sb.expect_data.pop_front());
        void'(sb.expect_open.pop_front());
      end
    end else begin
      void'(sb.expect_open.pop_front());
      expected = sb.expect_data.pop_front();
      if (!data_matches(expected, tdata, tkeep, tlast, why))
        fail($sformatf("data beat %0d of batch %0d: %s", data_beats_in_batch, data_batch_index, why));
    end
    if (file_check) begin
      if (file_data.size() == 0) begin
        fail("data beat sent beyond the directed case's expected beats");
      end else begin
        expected = file_data.pop_front();
        if (!data_matches(expected, tdata, tkeep, tlast, why))
          fail($sformatf("directed case, data beat %0d of batch %0d: %s", data_beats_in_batch,
                         data_batch_index, why));
      end
    end
    sb.data_count++;
    data_transfers++;
    b = int'(data_batch_index);
    if (b < MEASURE_BATCHES) begin
      data_beats_seen[b]++;
      if (data_beats_seen[b] == MEASURE_SKIP_BEATS + 1)
        data_mark_cycle[b] = cycle;
      count = $countones(tkeep);
      if (data_beats_seen[b] > MEASURE_SKIP_BEATS && count == BEAT_BYTES) begin
        data_window_bytes[b] += BEAT_BYTES;
        data_full_cycle[b] = cycle;
      end
    end
    data_beats_in_batch++;
    if (tlast) begin
      data_batch_index++;
      data_beats_in_batch = 0;
    end
    if (latency_watch && !latency_done) begin
      latency_cycles = cycle - latency_start;
      latency_done = 1;
    end
  endfunction


  function automatic bit offs_matches(offs_beat_t expected, logic [63:0] tdata, logic [7:0] tkeep,
                                      logic tlast, output string why);
    why = "";
    if (tlast !== expected.last)
      why = $sformatf("tlast %0b, expected %0b", tlast, expected.last);
    else if (tkeep !== expected.keep)
      why = $sformatf("tkeep %02h, expected %02h", tkeep, expected.keep);
    else if (tdata !== expected.data)
      why = $sformatf("tdata %016h, expected %016h", tdata, expected.data);
    return why == "";
  endfunction

  function automatic void on_offs(logic [63:0] tdata, logic [7:0] tkeep, logic tlast);
    offs_beat_t expected;
    string      why;
    if (sb.expect_offs.size() == 0) begin
      fail("offset beat sent with none expected");
    end else begin
      expected = sb.expect_offs.pop_front();
      if (!offs_matches(expected, tdata, tkeep, tlast, why))
        fail($sformatf("offset beat %0d: %s", offs_transfers, why));
    end
    if (file_check) begin
      if (file_offs.size() == 0) begin
        fail("offset beat sent beyond the directed case's expected beats");
      end else begin
        expected = file_offs.pop_front();
        if (!offs_matches(expected, tdata, tkeep, tlast, why))
          fail($sformatf("directed case, offset beat %0d: %s", offs_transfers, why));
      end
    end
    offs_transfers++;
  endfunction

  always @(posedge clk) begin : monitor
    bit live;
    int h;
    cycle++;
    live = !core_reset_active;

    // Streams held off in reset
    if (!rst_n && cycle > core_fall_cycle + RESET_GRACE_CYCLES) begin
      if (view_tready)
        fail("view_tready is 1 while rst_n holds the core in reset");
      if (dma_tready)
        fail("dma_tready is 1 while rst_n holds the core in reset");
      if (data_tvalid)
        fail("data_tvalid is 1 while rst_n holds the core in reset");
      if (offs_tvalid)
        fail("offs_tvalid is 1 while rst_n holds the core in reset");
    end

    // dma_tready after release
    if (dma_ready_watch && rst_n) begin
      if (dma_tready) begin
        dma_ready_watch = 0;
        first_dma_ready_cycle = cycle;
      end else if (cycle > dma_ready_deadline) begin
        fail($sformatf("dma_tready did not rise within %0d cycles of rst_n rising", DMA_READY_CYCLES));
        dma_ready_watch = 0;
      end
    end
    if (live && watch_first_view && first_view_ready_cycle == 0 && view_tready)
      first_view_ready_cycle = cycle;

    // Output beats wait for their transfer
    if (live && data_pending) begin
      if (!data_tvalid)
        fail("data_tvalid fell before its beat transferred");
      else if (data_tdata !== data_held_data || data_tkeep !== data_held_keep || data_tlast !== data_held_last)
        fail("data payload changed while data_tready was 0");
    end
    if (live && offs_pending) begin
      if (!offs_tvalid)
        fail("offs_tvalid fell before its beat transferred");
      else if (offs_tdata !== offs_held_data || offs_tkeep !== offs_held_keep || offs_tlast !== offs_held_last)
        fail("offset payload changed while offs_tready was 0");
    end
    data_pending = live && data_tvalid && !data_tready;
    data_held_data = data_tdata;
    data_held_keep = data_tkeep;
    data_held_last = data_tlast;
    offs_pending = live && offs_tvalid && !offs_tready;
    offs_held_data = offs_tdata;
    offs_held_keep = offs_tkeep;
    offs_held_last = offs_tlast;

    // DMA handshake rules
    if (live && rst_n) begin
      h = sb.dma_batches % 2;
      if (sb.dma_beat > 0 && !dma_tready)
        fail("dma_tready fell inside a DMA batch");
      if (sb.dma_beat == 0 && phase[h] == PH_BUSY && dma_tready)
        fail($sformatf("dma_tready is 1 while half %0d of the next DMA batch is FULL or IN_USE", h));
    end

    // Transfers
    if (view_tvalid && view_tready && live)
      on_view(view_tdata, view_tkeep, view_tlast);
    if (dma_tvalid && dma_tready && live)
      on_dma(dma_tdata, dma_tlast);
    if (data_tvalid && data_tready && live)
      on_data(data_tdata, data_tkeep, data_tlast);
    if (offs_tvalid && offs_tready && live)
      on_offs(offs_tdata, offs_tkeep, offs_tlast);
    if ((view_tvalid && view_tready) || (dma_tvalid && dma_tready) || (data_tvalid && data_tready)
        || (offs_tvalid && offs_tready))
      last_progress_cycle = cycle;

    history_view[cycle % HISTORY] = sb.view_count;
    history_long[cycle % HISTORY] = sb.long_count;
    history_batch[cycle % HISTORY] = sb.batch_count;
    history_dma[cycle % HISTORY] = sb.dma_count;
    history_data[cycle % HISTORY] = sb.data_count;
  end

  always @(posedge apb_clk) begin : apb_reset_monitor
    if (!apb_rst_n) begin
      apb_reset_edges++;
      if (apb_reset_edges > APB_GRACE_CYCLES) begin
        if (apb_pready)
          fail("apb_pready is 1 while apb_rst_n is asserted");
        if (apb_pslverr)
          fail("apb_pslverr is 1 while apb_rst_n is asserted");
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  typedef struct {
    logic [11:0]     addr;
    bit              write;
    logic [31:0]     wdata;
    logic [31:0]     rdata;
    bit              err;
    bit              abandoned;
    int              waits;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    realtime         start_time;
    realtime         end_time;
  } apb_result_t;

  bit apb_busy = 0;

  task automatic apb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            output apb_result_t result);
    bit          done;
    logic        ready;
    logic [31:0] rdata;
    logic        slverr;
    result.addr = addr;
    result.write = write;
    result.wdata = wdata;
    result.rdata = '0;
    result.err = 0;
    result.abandoned = 0;
    result.waits = 0;
    done = 0;
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
    @(posedge apb_clk);
    while (!apb_rst_n)
      @(posedge apb_clk);
    apb_abandon = 0;

    // Inputs change 1 ns after the edge: a nonblocking assignment from a task
    // can reach the design's flip-flops at the same edge in Verilator
    #(APB_SKEW_NS);
    apb_psel = 1;
    apb_penable = 0;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : random32();
    result.start_cycle = cycle;
    result.start_time = $realtime;
    @(posedge apb_clk);
    if (!apb_abandon) begin
      #(APB_SKEW_NS);
      apb_penable = 1;
      forever begin
        @(negedge apb_clk);
        ready = apb_pready;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        @(posedge apb_clk);
        if (apb_abandon)
          break;
        if (ready) begin
          result.rdata = rdata;
          result.err = slverr;
          done = 1;
          break;
        end
        result.waits++;
        if (result.waits > 400) begin
          fail($sformatf("APB access to %03h never completed", addr));
          break;
        end
      end
    end
    result.abandoned = !done;
    #(APB_SKEW_NS);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
    result.end_cycle = cycle;
    result.end_time = $realtime;
    apb_busy = 0;
  endtask

  // ==========================================================================
  // Register expectations
  // ==========================================================================
  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_ID       = 1;
  localparam int KIND_STATUS   = 2;
  localparam int KIND_COUNT    = 3;
  localparam int KIND_COUNTER  = 4;
  localparam int KIND_BASE     = 5;

  function automatic int register_kind(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == REG_ID)
      return KIND_ID;
    if (word == REG_STATUS)
      return KIND_STATUS;
    if (word == REG_BUF_COUNT0 || word == REG_BUF_COUNT1)
      return KIND_COUNT;
    if (word >= REG_VIEW_COUNT && word <= REG_DATA_COUNT)
      return KIND_COUNTER;
    if (word >= REG_BASE0 && word < 12'h300)
      return KIND_BASE;
    return KIND_UNMAPPED;
  endfunction

  function automatic int register_half(logic [11:0] addr);
    if (register_kind(addr) == KIND_COUNT)
      return addr[2];
    return addr[9] ? 1 : 0;
  endfunction

  function automatic logic [11:0] base_address(int h, int index);
    return (h == 0 ? REG_BASE0 : REG_BASE1) + 12'(4 * index);
  endfunction

  function automatic logic [11:0] count_address(int h);
    return h == 0 ? REG_BUF_COUNT0 : REG_BUF_COUNT1;
  endfunction

  function automatic logic [31:0] id_value();
    return rev_b ? ID_REVISION_B : ID_REVISION_A;
  endfunction

  function automatic longint unsigned counter_value(logic [11:0] word);
    case (word)
      REG_VIEW_COUNT:  return sb.view_count;
      REG_LONG_COUNT:  return sb.long_count;
      REG_BATCH_COUNT: return sb.batch_count;
      REG_DMA_COUNT:   return sb.dma_count;
      default:         return sb.data_count;
    endcase
  endfunction

  function automatic longint unsigned counter_history(logic [11:0] word, longint unsigned at);
    int slot;
    slot = int'(at % HISTORY);
    case (word)
      REG_VIEW_COUNT:  return history_view[slot];
      REG_LONG_COUNT:  return history_long[slot];
      REG_BATCH_COUNT: return history_batch[slot];
      REG_DMA_COUNT:   return history_dma[slot];
      default:         return history_data[slot];
    endcase
  endfunction

  // The ports show a change a few cycles before a register does, so a field
  // is checked only when it was steady from REGISTER_LAG_CYCLES before the access
  function automatic bit steady_since(longint unsigned change_cycle, longint unsigned start_cycle);
    return change_cycle + REGISTER_LAG_CYCLES <= start_cycle;
  endfunction

  // Core reset overlapping an access: any time rst_n was low from its start on
  function automatic bit core_reset_overlap(apb_result_t r);
    return core_reset_active || core_fall_time >= r.start_time;
  endfunction

  // The clk logic surely in reset for the whole access
  function automatic bit core_reset_covers(apb_result_t r);
    return core_reset_active && core_fall_time + 10.0 <= r.start_time;
  endfunction

  typedef struct {
    int unsigned     epoch [2];
    longint unsigned view_batches;
    longint unsigned dma_batches;
    bit              sticky_overflow;
    bit              sticky_malformed;
  } snapshot_t;

  function automatic snapshot_t take_snapshot();
    snapshot_t s;
    s.epoch[0] = phase_epoch[0];
    s.epoch[1] = phase_epoch[1];
    s.view_batches = sb.view_batches;
    s.dma_batches = sb.dma_batches;
    s.sticky_overflow = sb.dma_overflow;
    s.sticky_malformed = sb.malformed;
    return s;
  endfunction

  function automatic void check_status(apb_result_t r, snapshot_t prior);
    logic [31:0] value;
    int          state;
    value = r.rdata;
    if ((value & ~32'h0003_03FF) != 0 || value[7:4] != 0)
      fail($sformatf("STATUS %08h has unused bits set", value));
    if (!rev_b && value[9])
      fail("STATUS.MALFORMED is 1 in revision A");
    for (int h = 0; h < 2; h++) begin
      if (prior.epoch[h] != phase_epoch[h] || !steady_since(phase_change_cycle[h], r.start_cycle))
        continue;
      state = int'(value[2*h +: 2]);
      case (phase[h])
        PH_FREE:
          if (state != STATE_FREE)
            fail($sformatf("STATUS shows half %0d in state %0d, expected FREE", h, state));
        PH_FILLING:
          if (state != STATE_FILLING)
            fail($sformatf("STATUS shows half %0d in state %0d, expected FILLING", h, state));
        PH_BUSY:
          if (state != (phase_viewed[h] ? STATE_IN_USE : STATE_FULL))
            fail($sformatf("STATUS shows half %0d in state %0d, expected %s", h, state,
                           phase_viewed[h] ? "IN_USE" : "FULL"));
        default:
          if (state != STATE_IN_USE && state != STATE_FREE)
            fail($sformatf("STATUS shows half %0d in state %0d after its last view", h, state));
      endcase
    end
    if (prior.view_batches == sb.view_batches && steady_since(view_half_change_cycle, r.start_cycle)
        && value[16] != sb.view_batches[0])
      fail($sformatf("STATUS.VIEW_HALF is %0d, expected %0d", value[16], sb.view_batches[0]));
    if (prior.dma_batches == sb.dma_batches && steady_since(dma_half_change_cycle, r.start_cycle)
        && value[17] != sb.dma_batches[0])
      fail($sformatf("STATUS.DMA_HALF is %0d, expected %0d", value[17], sb.dma_batches[0]));
    if (prior.sticky_overflow == sb.dma_overflow && steady_since(sticky_change_cycle, r.start_cycle)
        && value[8] != sb.dma_overflow)
      fail($sformatf("STATUS.DMA_OVERFLOW is %0d, expected %0d", value[8], sb.dma_overflow));
    if (rev_b && prior.sticky_malformed == sb.malformed && steady_since(sticky_change_cycle, r.start_cycle)
        && value[9] != sb.malformed)
      fail($sformatf("STATUS.MALFORMED is %0d, expected %0d", value[9], sb.malformed));
  endfunction

  // Generic checks of one read; returns the value read
  task automatic checked_read(input logic [11:0] addr, output logic [31:0] value, output bit err);
    apb_result_t     r;
    snapshot_t       prior;
    int              kind;
    logic [11:0]     word;
    longint unsigned low;
    longint unsigned high;
    kind = register_kind(addr);
    word = {addr[11:2], 2'b00};
    prior = take_snapshot();
    // The history ring is short, so the lower bound of a counter is taken now
    if (kind == KIND_COUNTER && cycle > core_rise_cycle + REGISTER_LAG_CYCLES && rst_n)
      low = counter_history(word, cycle - REGISTER_LAG_CYCLES);
    else
      low = 0;
    apb_access(addr, 0, '0, r);
    value = r.rdata;
    err = r.err;
    if (r.abandoned)
      return;
    if (kind == KIND_UNMAPPED) begin
      if (!r.err)
        fail($sformatf("read of unmapped address %03h completed without apb_pslverr", addr));
      if (r.rdata != 0)
        fail($sformatf("read of unmapped address %03h returned %08h, not 0", addr, r.rdata));
      return;
    end
    if (kind == KIND_ID) begin
      if (r.err)
        fail("read of ID completed with apb_pslverr");
      if (r.waits != 0 && !apb_leaving_reset(r.start_time))
        fail($sformatf("read of ID took %0d wait states, expected completion in the access phase", r.waits));
      if (id_known && r.rdata != id_value())
        fail($sformatf("ID reads %08h, expected %08h", r.rdata, id_value()));
      return;
    end
    if (core_reset_covers(r) && core_reset_active) begin
      if (!r.err)
        fail($sformatf("read of %03h during core reset completed without apb_pslverr", addr));
      return;
    end
    if (core_reset_overlap(r))
      return;
    if (r.err) begin
      fail($sformatf("read of %03h completed with apb_pslverr", addr));
      return;
    end
    if (r.waits == 0)
      fail($sformatf("read of clk-domain register %03h completed in the access phase", addr));
    case (kind)
      KIND_STATUS:
        check_status(r, prior);
      KIND_COUNT:
        if (r.rdata != {25'd0, sb.buf_count[register_half(addr)]})
          fail($sformatf("BUF_COUNT%0d reads %08h, expected %08h", register_half(addr), r.rdata,
                         sb.buf_count[register_half(addr)]));
      KIND_BASE:
        if (r.rdata != {17'd0, sb.base[register_half(addr)][word[7:2]]})
          fail($sformatf("BASE%0d[%0d] reads %08h, expected %08h", register_half(addr), word[7:2], r.rdata,
                         sb.base[register_half(addr)][word[7:2]]));
      KIND_COUNTER: begin
        high = counter_value(word);
        if (rev_b && word == REG_LONG_COUNT)
          low = low > sb.malformed_count ? low - sb.malformed_count : 0;
        if (r.rdata < low[31:0] || r.rdata > high[31:0])
          fail($sformatf("counter %03h reads %0d, expected %0d to %0d", word, r.rdata, low, high));
      end
      default: ;
    endcase
  endtask

  // Generic checks of one write; applies its effect to the scoreboard
  task automatic checked_write(input logic [11:0] addr, input logic [31:0] value, output bit err);
    apb_result_t r;
    int          kind;
    int          h;
    int          start_phase;
    int unsigned start_epoch;
    bit          writable;
    bit          refused;
    logic [11:0] word;
    kind = register_kind(addr);
    word = {addr[11:2], 2'b00};
    h = register_half(addr);
    start_phase = phase[h];
    start_epoch = phase_epoch[h];
    writable = 0;
    refused = 0;
    apb_access(addr, 1, value, r);
    err = r.err;
    if (r.abandoned)
      return;
    if (kind == KIND_UNMAPPED) begin
      if (!r.err)
        fail($sformatf("write to unmapped address %03h completed without apb_pslverr", addr));
      return;
    end
    if (kind == KIND_ID) begin
      if (r.err)
        fail("write to ID completed with apb_pslverr");
      if (r.waits != 0 && !apb_leaving_reset(r.start_time))
        fail($sformatf("write to ID took %0d wait states", r.waits));
      return;
    end
    if (core_reset_covers(r) && core_reset_active) begin
      if (!r.err)
        fail($sformatf("write to %03h during core reset completed without apb_pslverr", addr));
      return;
    end
    if (core_reset_overlap(r))
      return;
    if (r.waits == 0)
      fail($sformatf("write to clk-domain register %03h completed in the access phase", addr));
    if (kind == KIND_COUNT || kind == KIND_BASE) begin
      if (start_epoch == phase_epoch[h] && steady_since(phase_change_cycle[h], r.start_cycle)) begin
        writable = start_phase == PH_FREE || start_phase == PH_FILLING;
        refused = start_phase == PH_BUSY;
      end
      if (writable && r.err)
        fail($sformatf("write to %03h refused while half %0d was FREE or FILLING", addr, h));
      if (refused && !r.err)
        fail($sformatf("write to %03h accepted while half %0d was FULL or IN_USE", addr, h));
      if (!r.err) begin
        if (kind == KIND_COUNT)
          sb.buf_count[h] = value[6:0];
        else
          sb.base[h][word[7:2]] = value[14:0];
      end
      return;
    end
    if (r.err) begin
      fail($sformatf("write to %03h completed with apb_pslverr", addr));
      return;
    end
    if (kind == KIND_STATUS) begin
      if (value[8] && sb.dma_overflow) begin
        sb.dma_overflow = 0;
        sticky_change_cycle = cycle;
      end
      if (value[9] && sb.malformed) begin
        sb.malformed = 0;
        sticky_change_cycle = cycle;
      end
    end
  endtask

  // Register agent. Every checked access runs in this one process, so the
  // checks above exist once in the built bench; callers queue a request and
  // wait for its ticket.
  typedef struct {
    logic [11:0] addr;
    bit          write;
    logic [31:0] data;
    int unsigned ticket;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int unsigned  reg_tickets = 0;
  logic [31:0]  reg_values [int unsigned];
  bit           reg_errors [int unsigned];

  task automatic register_agent();
    reg_request_t request;
    logic [31:0]  value;
    bit           err;
    forever begin
      while (reg_requests.size() == 0)
        @(posedge clk);
      request = reg_requests.pop_front();
      value = '0;
      if (request.write)
        checked_write(request.addr, request.data, err);
      else
        checked_read(request.addr, value, err);
      reg_values[request.ticket] = value;
      reg_errors[request.ticket] = err;
    end
  endtask

  task automatic reg_call(input logic [11:0] addr, input bit write, input logic [31:0] data,
                          output logic [31:0] value, output bit err);
    reg_request_t request;
    request.addr = addr;
    request.write = write;
    request.data = data;
    request.ticket = reg_tickets;
    reg_tickets++;
    reg_requests.push_back(request);
    while (!reg_values.exists(request.ticket))
      @(posedge clk);
    value = reg_values[request.ticket];
    err = reg_errors[request.ticket];
    reg_values.delete(request.ticket);
    reg_errors.delete(request.ticket);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value, output bit err);
    reg_call(addr, 0, '0, value, err);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value, output bit err);
    logic [31:0] unused;
    reg_call(addr, 1, value, unused, err);
  endtask

  // Short forms
  task automatic read_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    bit          err;
    reg_read(addr, value, err);
    if (err || value != expected)
      fail($sformatf("register %03h reads %08h (pslverr %0b), expected %08h", addr, value, err, expected));
  endtask

  task automatic write_expect(logic [11:0] addr, logic [31:0] value, bit expect_err);
    bit err;
    reg_write(addr, value, err);
    if (err != expect_err)
      fail($sformatf("write to %03h completed with pslverr %0b, expected %0b", addr, err, expect_err));
  endtask

  task automatic read_id();
    logic [31:0] value;
    bit          err;
    id_known = 0;
    reg_read(REG_ID, value, err);
    if (value == ID_REVISION_A)
      rev_b = 0;
    else if (value == ID_REVISION_B)
      rev_b = 1;
    else
      fail($sformatf("ID reads %08h, which is neither revision", value));
    id_known = 1;
    sb.revision_b = rev_b;
  endtask

  // ==========================================================================
  // Stimulus generator
  // ==========================================================================

  function automatic void generator_reset();
    gen_batches = 0;
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < BASE_ENTRIES; i++)
        gen_base[h][i] = 0;
      gen_count[h] = 7'd64;
      gen_extent[h] = 0;
    end
    gen_region = -1;
  endfunction

  function automatic int plan_half();
    return gen_batches % 2;
  endfunction

  function automatic batch_plan new_plan();
    batch_plan p;
    p = new();
    p.filling_path = chance(50);
    p.pattern_seed = random32();
    p.pattern_beats = 0;
    return p;
  endfunction

  function automatic void plan_table(batch_plan p, int index, logic [31:0] value);
    p.table_index.push_back(index);
    p.table_value.push_back(value);
    p.table_count.push_back(0);
    gen_base[plan_half()][index] = value[14:0];
  endfunction

  function automatic void plan_count(batch_plan p, logic [31:0] value);
    p.table_index.push_back(0);
    p.table_value.push_back(value);
    p.table_count.push_back(1);
    gen_count[plan_half()] = value[6:0];
  endfunction

  function automatic void plan_random_tables(batch_plan p, int entries);
    for (int n = 0; n < entries; n++)
      plan_table(p, entries == BASE_ENTRIES ? n : random_below(BASE_ENTRIES), random32());
  endfunction

  function automatic void plan_dma(batch_plan p, int unsigned beats);
    int unsigned bytes;
    p.pattern_beats = beats;
    bytes = beats > MAX_DMA_BEATS ? HALF_BYTES : beats * BEAT_BYTES;
    if (bytes > gen_extent[plan_half()])
      gen_extent[plan_half()] = bytes;
  endfunction

  // Index usable for a well-formed long view of the plan's half
  function automatic int pick_index();
    int limit;
    limit = BASE_ENTRIES;
    if (rev_b && int'(gen_count[plan_half()]) < limit)
      limit = int'(gen_count[plan_half()]);
    if (limit == 0)
      return -1;
    return random_below(limit);
  endfunction

  // Long view of the plan's half whose string starts at the staging address
  function automatic logic [127:0] long_at(int unsigned address, int unsigned length);
    int          index;
    logic [31:0] index_field;
    logic [31:0] offset;
    logic [31:0] high_bits;
    index = pick_index();
    if (index < 0)
      return long_view(length, 32'hFFFF_FFFF, 0);
    index_field = index;
    // Both revisions draw the high bits, so that a seed gives the same
    // strings in each, and revision B drops them, since they would make the
    // view malformed
    if (chance(10)) begin
      high_bits = random32();
      if (!rev_b)
        index_field[31:6] = 26'(high_bits);
    end
    offset = (address - int'(gen_base[plan_half()][index])) % HALF_BYTES;
    if (chance(15))
      offset[31:15] = 17'(random32());
    return long_view(length, index_field, offset);
  endfunction

  // Start address whose bytes a DMA batch of the plan's half has written
  function automatic int unsigned pick_address(int unsigned length);
    int unsigned extent;
    extent = gen_extent[plan_half()];
    if (extent >= HALF_BYTES || length > extent)
      return random_below(HALF_BYTES);
    return random_below(extent - length + 1);
  endfunction

  function automatic logic [127:0] long_random(int unsigned length);
    return long_at(pick_address(length), length);
  endfunction

  // Long string inside one 8 KB region, never the previous string's region
  function automatic logic [127:0] long_in_region(int region, int unsigned length);
    int unsigned start;
    start = region * REGION_BYTES + random_below(REGION_BYTES - length + 1);
    gen_region = region;
    return long_at(start, length);
  endfunction

  function automatic int other_region();
    int region;
    region = random_below(4);
    while (region == gen_region)
      region = random_below(4);
    return region;
  endfunction

  function automatic int unsigned random_inline_length();
    int unsigned draw;
    draw = random_below(10);
    if (draw == 0)
      return 0;
    if (draw == 1)
      return 12;
    return random_below(13);
  endfunction

  function automatic int unsigned random_long_length(int unsigned limit);
    int unsigned draw;
    int unsigned length;
    draw = random_below(100);
    if (draw < 40)
      length = random_range(13, 64);
    else if (draw < 75)
      length = random_range(65, 1024);
    else if (draw < 95)
      length = random_range(1025, 4096);
    else
      length = random_range(4097, 9000);
    if (length > limit)
      length = limit;
    if (length < 13)
      length = 13;
    return length;
  endfunction

  // Malformed view for revision B: index not below BUF_COUNT or length over 32,768
  function automatic logic [127:0] malformed_view();
    if (chance(50))
      return long_view(random_range(MAX_LONG + 1, MAX_LONG + 5000), 0, 0);
    return long_view(random_range(13, 500), 32'(gen_count[plan_half()]) + random_below(300), random32());
  endfunction

  // Packs views two to a beat, with some beats of view A alone
  function automatic void plan_views(batch_plan p, logic [127:0] views [$], int unsigned single_percent);
    view_beat_t beat;
    int         n;
    n = 0;
    while (n < views.size()) begin
      beat.data = random256();
      beat.data[127:0] = views[n];
      if (n + 1 < views.size() && !chance(single_percent)) begin
        beat.data[255:128] = views[n + 1];
        beat.two = 1;
        n += 2;
      end else begin
        beat.two = 0;
        n += 1;
      end
      beat.last = n >= views.size();
      p.views.push_back(beat);
    end
  endfunction

  // ==========================================================================
  // Batch submission and the DMA process
  // ==========================================================================

  task automatic submit(batch_plan p);
    foreach (p.views[n])
      view_q.push_back(p.views[n]);
    dma_plans.push_back(p);
    gen_batches++;
  endtask

  function automatic void push_dma(batch_plan p, int unsigned first, int unsigned stop);
    dma_beat_t beat;
    int unsigned total;
    total = p.dma_beats();
    for (int unsigned n = first; n < stop; n++) begin
      beat.data = p.dma_data(n);
      beat.last = n == total - 1;
      dma_q.push_back(beat);
      dma_pushed++;
    end
  endfunction

  task automatic wait_dma_sent(int unsigned generation);
    while (dma_transfers < dma_pushed && generation == reset_generation)
      @(posedge clk);
  endtask

  task automatic table_writes(batch_plan p, int h, int unsigned generation);
    logic [11:0] addr;
    bit          err;
    foreach (p.table_index[n]) begin
      if (generation != reset_generation)
        return;
      addr = p.table_count[n] ? count_address(h) : base_address(h, p.table_index[n]);
      reg_write(addr, p.table_value[n], err);
      if (err && generation == reset_generation && !core_reset_active)
        fail($sformatf("table write %03h refused while half %0d was FREE or FILLING", addr, h));
    end
  endtask

  task automatic wait_half_free(int h, int unsigned generation);
    logic [31:0] value;
    bit          err;
    while (generation == reset_generation) begin
      if (phase[h] == PH_FREE)
        return;
      if (phase[h] == PH_RELEASING) begin
        reg_read(REG_STATUS, value, err);
        if (!err && value[2*h +: 2] == STATE_FREE && phase[h] == PH_RELEASING)
          return;
      end
      repeat (40)
        @(posedge clk);
    end
  endtask

  task automatic run_dma_plan(batch_plan p, int unsigned generation);
    int          h;
    int unsigned total;
    h = dma_plan_count % 2;
    total = p.dma_beats();
    if (dma_pause_after_first || (p.table_index.size() > 0 && p.filling_path && total >= 2)) begin
      push_dma(p, 0, 1);
      wait_dma_sent(generation);
      if (generation != reset_generation)
        return;
      table_writes(p, h, generation);
      while (dma_pause_after_first && !dma_resume && generation == reset_generation)
        @(posedge clk);
      dma_resume = 0;
      if (generation != reset_generation)
        return;
      push_dma(p, 1, dma_hold_last ? total - 1 : total);
    end else begin
      if (p.table_index.size() > 0) begin
        wait_half_free(h, generation);
        table_writes(p, h, generation);
        if (generation != reset_generation)
          return;
      end
      push_dma(p, 0, dma_hold_last ? total - 1 : total);
    end
    if (dma_hold_last) begin
      while (dma_hold_last && generation == reset_generation)
        @(posedge clk);
      if (generation != reset_generation)
        return;
      push_dma(p, total - 1, total);
    end
    dma_plan_count++;
  endtask

  task automatic dma_process();
    batch_plan   p;
    int unsigned generation;
    forever begin
      while (dma_plans.size() == 0)
        @(posedge clk);
      p = dma_plans[0];
      generation = reset_generation;
      run_dma_plan(p, generation);
      if (generation == reset_generation)
        void'(dma_plans.pop_front());
    end
  endtask

  // ==========================================================================
  // Waiting and quiet checks
  // ==========================================================================
  function automatic bit traffic_done();
    return view_q.size() == 0 && !view_presenting && dma_plans.size() == 0 && dma_q.size() == 0
           && !dma_presenting && sb.expect_data.size() == 0 && sb.expect_offs.size() == 0
           && sb.view_beat == 0 && sb.dma_beat == 0;
  endfunction

  task automatic drain(int unsigned limit = 400000);
    longint unsigned start;
    start = cycle;
    last_progress_cycle = cycle;
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle > last_progress_cycle + STALL_LIMIT_CYCLES) begin
        fail($sformatf("no transfer for %0d cycles: %0d view beats, %0d DMA beats, %0d data and %0d offset beats outstanding",
                       STALL_LIMIT_CYCLES, view_q.size() + view_presenting, dma_q.size() + dma_presenting,
                       sb.expect_data.size(), sb.expect_offs.size()));
        finish_run();
      end
      if (cycle > start + limit) begin
        fail("traffic did not drain in time");
        finish_run();
      end
    end
  endtask

  task automatic idle(int unsigned cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // Every register against the scoreboard once traffic has stopped
  task automatic check_quiet();
    logic [31:0] value;
    logic [31:0] expected;
    bit          err;
    int          index;
    drain();
    idle(300);
    reg_read(REG_STATUS, value, err);
    expected = sb.status_sticky();
    expected[16] = sb.view_batches[0];
    expected[17] = sb.dma_batches[0];
    for (int h = 0; h < 2; h++) begin
      case (phase[h])
        PH_FILLING: expected[2*h +: 2] = STATE_FILLING;
        PH_BUSY:    expected[2*h +: 2] = phase_viewed[h] ? STATE_IN_USE : STATE_FULL;
        default:    expected[2*h +: 2] = STATE_FREE;
      endcase
    end
    if (err || value != expected)
      fail($sformatf("STATUS reads %08h after traffic stopped, expected %08h", value, expected));
    for (int h = 0; h < 2; h++)
      if (phase[h] == PH_RELEASING && value[2*h +: 2] == STATE_FREE)
        set_phase(h, PH_FREE);
    read_expect(REG_VIEW_COUNT, sb.view_count[31:0]);
    // Revision B leaves open whether a malformed view counts as long
    reg_read(REG_LONG_COUNT, value, err);
    if (err || (value != sb.long_count[31:0] && !(rev_b && value == 32'(sb.long_count - sb.malformed_count))))
      fail($sformatf("LONG_COUNT reads %0d, expected %0d", value, sb.long_count));
    read_expect(REG_BATCH_COUNT, sb.batch_count[31:0]);
    read_expect(REG_DMA_COUNT, sb.dma_count[31:0]);
    read_expect(REG_DATA_COUNT, sb.data_count[31:0]);
    read_expect(REG_BUF_COUNT0, {25'd0, sb.buf_count[0]});
    read_expect(REG_BUF_COUNT1, {25'd0, sb.buf_count[1]});
    for (int n = 0; n < 3; n++) begin
      index = random_below(BASE_ENTRIES);
      read_expect(base_address(n % 2, index), {17'd0, sb.base[n % 2][index]});
    end
    read_expect(REG_ID, id_value());
  endtask

  // ==========================================================================
  // Directed cases from the reference model
  // ==========================================================================
  task automatic run_case(string name);
    case_reader      reader;
    longint unsigned counter_before [$];
    logic [31:0]     value;
    bit              err;

    reader = new();
    if (!reader.load({"tests/cases/", name, ".hex"})) begin
      fail(reader.error);
      return;
    end
    if (!(rev_b ? reader.revisions[1] : reader.revisions[0])) begin
      $display("NOTE case %s belongs to the other revision and is left out", name);
      return;
    end

    // Start from quiet, with the sticky bits cleared
    drain();
    write_expect(REG_STATUS, 32'h0000_0300, 0);
    foreach (reader.counter_addr[n])
      counter_before.push_back(counter_value(reader.counter_addr[n]));
    $display("NOTE case %s: %0d batches", name, reader.plans.size());
    file_data = reader.data;
    file_offs = reader.offs;
    file_check = 1;
    foreach (reader.plans[n]) begin
      reader.plans[n].filling_path = chance(50);
      submit(reader.plans[n]);
      for (int unsigned m = 0; m < reader.plans[n].table_index.size(); m++)
        if (!reader.plans[n].table_count[m])
          gen_base[(gen_batches - 1) % 2][reader.plans[n].table_index[m]] = reader.plans[n].table_value[m][14:0];
      gen_extent[(gen_batches - 1) % 2] = HALF_BYTES;
    end
    drain();
    file_check = 0;
    if (file_data.size() != 0 || file_offs.size() != 0)
      fail($sformatf("directed case %s: %0d data and %0d offset beats never came", name, file_data.size(),
                     file_offs.size()));
    file_data.delete();
    file_offs.delete();
    idle(200);
    foreach (reader.counter_addr[n]) begin
      reg_read(reader.counter_addr[n], value, err);
      if (err || value != 32'(counter_before[n] + reader.counter_step[n]))
        fail($sformatf("directed case %s: counter %03h reads %0d, expected %0d", name, reader.counter_addr[n],
                       value, 32'(counter_before[n] + reader.counter_step[n])));
    end
    reg_read(REG_STATUS, value, err);
    if (err || (value & 32'h0000_0300) != reader.sticky)
      fail($sformatf("directed case %s: STATUS sticky bits %03h, expected %03h", name, value & 32'h300,
                     reader.sticky));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic run_test();
    int unsigned limit_us;
    limit_us = 500;
    fork
      begin
        #(real'(limit_us) * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_run();
      end
    join_none
    $display("NOTE test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "inline":     test_inline();
      "long":       test_long();
      "random":     test_random();
      "halves":     test_halves();
      "merges":     test_merges();
      "apb":        test_apb();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "latency":    test_latency();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------
  function automatic longint unsigned view_rate(int b);
    if (view_beats_seen[b] <= MEASURE_SKIP_BEATS)
      return 0;
    return view_end_views[b] * 1000 / (view_end_cycle[b] - view_mark_cycle[b] + 1);
  endfunction

  function automatic longint unsigned data_rate(int b);
    if (data_beats_seen[b] <= MEASURE_SKIP_BEATS + 1 || data_window_bytes[b] == 0)
      return 0;
    return data_window_bytes[b] * 1000 / (data_full_cycle[b] - data_mark_cycle[b] + 1);
  endfunction

  // Sustained throughput, four batches in a row with both outputs always ready.
  // Each figure is taken over a steady-state window that opens at the 201st beat
  // of its batch (view beats accepted, or data beats sent) and closes at the
  // batch's last view beat, or at its last full data beat, which precedes the
  // tlast beat. A stall in the inline path, a lost reorder slot or a single
  // generator lane shows up as a figure below its requirement. The long batch
  // spreads its strings evenly over the four regions. A fourth batch, reported
  // but not held to the requirement, adds groups that load bank 0 unevenly: a
  // long string in bank 0, three short ones in banks 1 to 3, then a long string
  // in bank 0 again.
  task automatic test_workload();
    batch_plan        p;
    logic [127:0]     views [$];
    int unsigned      bytes;
    int unsigned      length;
    longint unsigned  inline_rate;
    longint unsigned  long_rate;
    longint unsigned  random_rate;
    longint unsigned  unbalanced_rate;
    startup();
    data_mode = 0;
    offs_mode = 0;

    // Inline phase
    p = new_plan();
    plan_random_tables(p, 8);
    plan_dma(p, 1);
    for (int n = 0; n < 2 * 1600; n++)
      views.push_back(inline_view(random_inline_length()));
    plan_views(p, views, 0);
    submit(p);

    // Long phase
    p = new_plan();
    plan_random_tables(p, 8);
    plan_dma(p, MAX_DMA_BEATS);
    views.delete();
    bytes = 0;
    gen_region = -1;
    while (bytes < 150000) begin
      length = 16 * random_range(4, 64);
      views.push_back(long_in_region(other_region(), length));
      bytes += length;
    end
    plan_views(p, views, 0);
    submit(p);

    // Random long phase
    p = new_plan();
    plan_random_tables(p, 8);
    plan_dma(p, MAX_DMA_BEATS);
    views.delete();
    bytes = 0;
    while (bytes < 50000) begin
      length = random_range(13, 1024);
      views.push_back(long_random(length));
      bytes += length;
    end
    plan_views(p, views, 0);
    submit(p);
    // Unbalanced long phase
    p = new_plan();
    plan_random_tables(p, 8);
    plan_dma(p, MAX_DMA_BEATS);
    views.delete();
    bytes = 0;
    gen_region = -1;
    while (bytes < 50000) begin
      if (chance(10) && gen_region != 0) begin
        length = 16 * random_range(48, 64);
        views.push_back(long_in_region(0, length));
        views.push_back(long_in_region(1, 64));
        views.push_back(long_in_region(2, 64));
        views.push_back(long_in_region(3, 64));
        views.push_back(long_in_region(0, length));
        bytes += 2 * length + 192;
      end else begin
        length = 16 * random_range(4, 64);
        views.push_back(long_in_region(other_region(), length));
        bytes += length;
      end
    end
    plan_views(p, views, 0);
    submit(p);

    drain();
    inline_rate = view_rate(0);
    long_rate = data_rate(1);
    random_rate = data_rate(2);
    unbalanced_rate = data_rate(3);
    $display("FIGURE inline_views_per_kcycle %0d", inline_rate);
    $display("FIGURE long_bytes_per_kcycle %0d", long_rate);
    $display("FIGURE long_random_bytes_per_kcycle %0d", random_rate);
    $display("FIGURE long_unbalanced_bytes_per_kcycle %0d", unbalanced_rate);
    $display("FIGURE long_window_start_ns %0d", longint'(real'(data_mark_cycle[1]) * period_ns));
    $display("FIGURE long_window_end_ns %0d", longint'(real'(data_full_cycle[1]) * period_ns));
    if (inline_rate < INLINE_GOAL)
      fail($sformatf("inline throughput %0d views per 1,000 cycles, required %0d", inline_rate, INLINE_GOAL));
    if (long_rate < LONG_GOAL)
      fail($sformatf("long-string throughput %0d bytes per 1,000 cycles, required %0d", long_rate, LONG_GOAL));
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // inline
  // --------------------------------------------------------------------------
  // Inline strings only: random lengths 0 to 12, one or two views a beat,
  // random batch ends and backpressure on both outputs. The directed case
  // covers batches of empty strings and batches whose byte count is a multiple
  // of 32, which must end with one empty tlast beat.
  task automatic test_inline();
    batch_plan    p;
    logic [127:0] views [$];
    int unsigned  beats;
    startup();
    data_mode = 1;
    offs_mode = 2;
    run_case("empty_batches");
    view_gap = 15;
    for (int b = 0; b < 120; b++) begin
      if (b % 30 == 0) begin
        data_mode = random_below(3);
        offs_mode = random_below(3);
      end
      p = new_plan();
      if (chance(20))
        plan_random_tables(p, 2);
      plan_dma(p, random_range(1, 3));
      views.delete();
      beats = chance(10) ? 1 : random_range(1, 24);
      for (int n = 0; n < 2 * beats; n++)
        views.push_back(inline_view(chance(5) ? 0 : random_inline_length()));
      if (chance(10))
        foreach (views[n])
          views[n][31:0] = 0;
      plan_views(p, views, 30);
      submit(p);
    end
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // long
  // --------------------------------------------------------------------------
  // Long strings in every bank: strings over 256 chunks followed by strings in
  // another bank (reorder slots must not alias), strings across 8 KB regions at
  // odd offsets, strings that wrap at the end of the half, index and offset
  // bits that must be ignored, and in revision B the malformed-view rule. A
  // later batch sends short bursts to bank 3 between strings in the other
  // banks, so the lanes run that bank's credits down from full many times.
  // Revision A then gets views over 32,768 bytes, some with bits 15:0 of the
  // length at 0. Their batches must keep their offsets and end with exactly
  // one tlast beat.
  task automatic test_long();
    batch_plan    p;
    logic [127:0] views [$];
    int unsigned  length;
    int unsigned  address;
    startup();
    data_mode = 1;
    offs_mode = 1;
    run_case("long_chunks");
    run_case("wrap_half");
    run_case("region_cross");
    run_case("index_bits");
    run_case("malformed");
    for (int b = 0; b < 6; b++) begin
      p = new_plan();
      plan_random_tables(p, 16);
      plan_dma(p, MAX_DMA_BEATS);
      views.delete();
      for (int n = 0; n < 20; n++) begin
        case (random_below(6))
          0: begin
            // over 256 chunks, then another bank
            length = random_range(4100, 8192);
            address = random_below(4) * REGION_BYTES + random_below(REGION_BYTES - length + 1);
            views.push_back(long_at(address, length));
            views.push_back(long_at((address + REGION_BYTES * random_range(1, 3) + random_below(4096)) % HALF_BYTES,
                                    random_range(13, 300)));
          end
          1: begin
            // across a region boundary
            address = (random_below(4) * REGION_BYTES + REGION_BYTES - random_range(1, 40)) % HALF_BYTES;
            views.push_back(long_at(address, random_range(13, 600)));
          end
          2: begin
            // wrap at the end of the half
            address = HALF_BYTES - random_range(1, 300);
            views.push_back(long_at(address, random_range(13, 900)));
          end
          3:
            views.push_back(inline_view(random_inline_length()));
          default:
            views.push_back(long_random(random_long_length(9000)));
        endcase
      end
      if (rev_b && b == 5)
        views.push_back(malformed_view());
      plan_views(p, views, 20);
      submit(p);
    end

    // Bank 3 bursts from idle, each starting on full credits
    p = new_plan();
    plan_random_tables(p, 8);
    plan_dma(p, MAX_DMA_BEATS);
    views.delete();
    for (int round = 0; round < 30; round++) begin
      for (int n = 0; n < 4; n++)
        views.push_back(long_in_region(3, 256));
      for (int n = 0; n < 8; n++)
        views.push_back(long_in_region(random_below(3), 16 * random_range(4, 64)));
    end
    plan_views(p, views, 0);
    submit(p);
    check_quiet();

    // Revision A views over 32,768 bytes, in both places of a beat
    if (!rev_b) begin
      p = new_plan();
      plan_random_tables(p, 8);
      plan_dma(p, MAX_DMA_BEATS);
      views.delete();
      views.push_back(long_random(random_range(13, 600)));
      views.push_back(long_at(random_below(HALF_BYTES), 32'h0001_0000));
      views.push_back(long_at(random_below(HALF_BYTES), 32'h0004_0000));
      views.push_back(inline_view(random_inline_length()));
      plan_views(p, views, 0);
      submit(p);
      for (int n = 0; n < 3; n++) begin
        p = new_plan();
        plan_random_tables(p, 8);
        plan_dma(p, MAX_DMA_BEATS);
        views.delete();
        views.push_back(long_random(random_range(13, 600)));
        views.push_back(long_at(random_below(HALF_BYTES), {16'(random_range(1, 65535)), 16'd0}));
        views.push_back(long_random(random_range(13, 600)));
        views.push_back(long_at(random_below(HALF_BYTES), 32'h0002_0000 + random_range(13, 600)));
        plan_views(p, views, 0);
        submit(p);
      end
      check_quiet();
    end
  endtask

  // --------------------------------------------------------------------------
  // random
  // --------------------------------------------------------------------------
  task automatic live_register_reads();
    logic [31:0] value;
    bit          err;
    logic [11:0] addr;
    while (!live_reads_stop) begin
      case (random_below(4))
        0: addr = REG_STATUS;
        1: addr = REG_VIEW_COUNT + 12'(4 * random_below(5));
        2: addr = base_address(random_below(2), random_below(BASE_ENTRIES));
        default: addr = count_address(random_below(2));
      endcase
      reg_read(addr, value, err);
      idle(random_range(200, 1500));
    end
  endtask

  // Builds one mixed batch of the given number of views
  function automatic void plan_mixed(batch_plan p, int unsigned count, int unsigned long_percent);
    logic [127:0] views [$];
    for (int n = 0; n < int'(count); n++) begin
      if (rev_b && chance(4))
        views.push_back(malformed_view());
      else if (chance(long_percent))
        views.push_back(long_random(random_long_length(gen_extent[plan_half()] >= HALF_BYTES ? 9000 : 2000)));
      else
        views.push_back(inline_view(random_inline_length()));
    end
    plan_views(p, views, 25);
  endfunction

  function automatic void plan_random_dma(batch_plan p);
    int unsigned draw;
    draw = random_below(100);
    if (gen_extent[plan_half()] < HALF_BYTES || draw < 30)
      plan_dma(p, MAX_DMA_BEATS);
    else if (draw < 95)
      plan_dma(p, random_range(1, MAX_DMA_BEATS - 1));
    else
      plan_dma(p, random_range(MAX_DMA_BEATS + 1, MAX_DMA_BEATS + 12));
  endfunction

  // Mixed traffic with single-cycle and long stalls on both outputs, gaps on
  // both inputs and DMA batches overlapping the other half's views. Output
  // beats must neither be lost nor repeated behind a registered tready. One
  // batch ends on a long string while data_tready is held low: its half must
  // stay owned until the reads are done, although the DMA batch two later waits
  // with new bytes for the same addresses. A burst of two-chunk strings over all
  // four banks makes the banks return lines of one slot parity together.
  task automatic test_random();
    batch_plan    p;
    logic [127:0] views [$];
    startup();
    data_mode = 2;
    offs_mode = 2;
    view_gap = 10;
    dma_gap = 10;
    live_reads_stop = 0;
    fork
      live_register_reads();
    join_none
    for (int b = 0; b < 44; b++) begin
      if (b == 16) begin
        // Batch ends on a long string with data_tready held low
        drain();
        data_hold = 1;
        p = new_plan();
        plan_dma(p, MAX_DMA_BEATS);
        views.delete();
        views.push_back(inline_view(5));
        views.push_back(long_at(REGION_BYTES + 'h345, 6000));
        plan_views(p, views, 0);
        submit(p);
        p = new_plan();
        plan_dma(p, 1);
        plan_mixed(p, 2, 0);
        submit(p);
        p = new_plan();
        plan_dma(p, MAX_DMA_BEATS);
        views.delete();
        views.push_back(long_at(REGION_BYTES + 'h345, 6000));
        plan_views(p, views, 0);
        submit(p);
        idle(3000);
        data_hold = 0;
        continue;
      end
      p = new_plan();
      if (chance(40))
        plan_random_tables(p, random_range(1, 8));
      if (rev_b && chance(20))
        plan_count(p, random_range(8, 64));
      if (b == 30) begin
        // Two-chunk strings over all four banks, even slots together
        plan_dma(p, MAX_DMA_BEATS);
        views.delete();
        for (int n = 0; n < 64; n++)
          views.push_back(long_at((n % 4) * REGION_BYTES + 16 * random_below(400), 32));
        plan_views(p, views, 0);
        submit(p);
        continue;
      end
      plan_random_dma(p);
      plan_mixed(p, random_range(1, 40), 50);
      submit(p);
    end
    drain();
    live_reads_stop = 1;
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // halves
  // --------------------------------------------------------------------------
  // Half ownership. The first long view after reset reads line 0 of each bank,
  // where stale held lines would match. STATUS walks FREE, FILLING, FULL,
  // IN_USE and back, and writes to the tables of a FULL or IN_USE half are
  // refused and leave no trace. A batch with a long tail is followed by short
  // batches, so a half that admitted a later batch or was freed early would
  // return wrong bytes. Batches without long views sit between long batches
  // and must still free their half. One address is read over three batches of
  // its half with new data each time. Every batch loads its own base table
  // while the other half is decoding.
  task automatic test_halves();
    batch_plan    p;
    logic [127:0] views [$];
    startup();
    data_mode = 0;
    offs_mode = 0;

    // First views after reset, on line 0 of every bank, with the walk of STATUS
    p = new_plan();
    plan_random_tables(p, 8);
    plan_dma(p, MAX_DMA_BEATS);
    views.delete();
    for (int bank = 0; bank < 4; bank++)
      views.push_back(long_at(bank * REGION_BYTES, 20));
    views.push_back(inline_view(7));
    views.push_back(long_at(3 * REGION_BYTES + 5, 40));
    plan_views(p, views, 0);
    view_hold = 1;
    dma_pause_after_first = 1;
    submit(p);
    while (dma_transfers == 0)
      @(posedge clk);
    idle(REGISTER_LAG_CYCLES + 4);
    read_expect(REG_STATUS, 32'h0000_0001);
    write_expect(base_address(0, 40), 32'h0000_1111, 0);
    dma_pause_after_first = 0;
    dma_resume = 1;
    while (phase[0] != PH_BUSY)
      @(posedge clk);
    idle(REGISTER_LAG_CYCLES + 4);
    read_expect(REG_STATUS, 32'h0002_0002);
    write_expect(base_address(0, 41), 32'h0000_2222, 1);
    write_expect(count_address(0), 32'h0000_0011, 1);
    read_expect(base_address(0, 41), {17'd0, sb.base[0][41]});
    read_expect(count_address(0), 32'd64);
    write_expect(base_address(1, 41), 32'h0000_3333, 0);
    view_hold = 0;
    view_allow = 1;
    while (!phase_viewed[0])
      @(posedge clk);
    idle(REGISTER_LAG_CYCLES + 4);
    read_expect(REG_STATUS, 32'h0002_0003);
    write_expect(base_address(0, 42), 32'h0000_4444, 1);
    write_expect(count_address(0), 32'h0000_0022, 1);
    view_allow = -1;
    drain();
    idle(300);
    read_expect(REG_STATUS, 32'h0003_0000);
    set_phase(0, PH_FREE);

    run_case("reuse_three");

    // Long tail, then short batches; the half of the tail's batch comes back
    // only after its last read
    data_mode = 2;
    offs_mode = 1;
    for (int round = 0; round < 3; round++) begin
      p = new_plan();
      plan_random_tables(p, 4);
      plan_dma(p, MAX_DMA_BEATS);
      views.delete();
      for (int n = 0; n < 5; n++)
        views.push_back(inline_view(random_inline_length()));
      views.push_back(long_at(2 * REGION_BYTES + 'h11, 8000));
      plan_views(p, views, 0);
      submit(p);
      p = new_plan();
      plan_dma(p, 1);
      views.delete();
      views.push_back(inline_view(3));
      plan_views(p, views, 0);
      submit(p);
      p = new_plan();
      plan_random_tables(p, 4);
      plan_dma(p, MAX_DMA_BEATS);
      views.delete();
      views.push_back(long_at(2 * REGION_BYTES + 'h11, 300));
      views.push_back(long_at(2 * REGION_BYTES + 'h1F00, 100));
      plan_views(p, views, 0);
      submit(p);
      // Inline-only batch between long batches
      p = new_plan();
      plan_dma(p, 2);
      views.delete();
      for (int n = 0; n < 9; n++)
        views.push_back(inline_view(random_inline_length()));
      plan_views(p, views, 30);
      submit(p);
    end
    drain();

    // Tables rewritten for every batch while the other half is decoding
    data_mode = 1;
    for (int b = 0; b < 10; b++) begin
      p = new_plan();
      plan_random_tables(p, random_range(8, 24));
      plan_dma(p, MAX_DMA_BEATS);
      views.delete();
      for (int n = 0; n < 24; n++)
        views.push_back(chance(20) ? inline_view(random_inline_length()) : long_random(random_range(13, 700)));
      plan_views(p, views, 10);
      submit(p);
    end
    check_quiet();

    // Core reset at idle, then the first view of half 0 reads a line pair that
    // the last batch before reset read with other data
    if (plan_half() == 1) begin
      p = new_plan();
      plan_dma(p, 1);
      plan_mixed(p, 3, 0);
      submit(p);
    end
    p = new_plan();
    plan_dma(p, MAX_DMA_BEATS);
    views.delete();
    views.push_back(long_at(REGION_BYTES + 'h240, 24));
    plan_views(p, views, 0);
    submit(p);
    drain();
    idle(50);
    core_reset_pulse(RESET_MIN_NS);
    wait_dma_ready();
    p = new_plan();
    plan_dma(p, MAX_DMA_BEATS);
    views.delete();
    views.push_back(long_at(REGION_BYTES + 'h240, 24));
    views.push_back(long_at('h0, 16));
    plan_views(p, views, 0);
    submit(p);
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // merges
  // --------------------------------------------------------------------------
  // Many requests for one line pair of one bank, from both views of a beat and
  // from neighbouring beats, mixed with strings elsewhere in the same bank and
  // in other banks. A bank that serves them from its held lines must still
  // return every view's own bytes, also when the pair is read again in a later
  // batch of the same half with new data.
  task automatic test_merges();
    batch_plan    p;
    logic [127:0] views [$];
    int unsigned  pair;
    int unsigned  address;
    int unsigned  bank;
    int unsigned  last_pair [2];
    startup();
    data_mode = 1;
    offs_mode = 1;
    view_gap = 5;
    for (int b = 0; b < 14; b++) begin
      p = new_plan();
      plan_random_tables(p, 8);
      plan_dma(p, MAX_DMA_BEATS);
      if (b >= 2 && chance(50))
        pair = last_pair[plan_half()];
      else
        pair = 16 * random_below(HALF_BYTES / 16 - 1);
      last_pair[plan_half()] = pair;
      bank = pair / REGION_BYTES;
      views.delete();
      for (int n = 0; n < 60; n++) begin
        case (random_below(10))
          0, 1, 2, 3, 4, 5: begin
            address = pair + random_below(16);
            views.push_back(long_at(address, random_range(13, pair + 32 - address)));
          end
          6:
            views.push_back(long_at(bank * REGION_BYTES + random_below(REGION_BYTES - 600), random_range(13, 600)));
          7, 8:
            views.push_back(long_at(((bank + random_range(1, 3)) % 4) * REGION_BYTES + random_below(REGION_BYTES - 600),
                                    random_range(13, 600)));
          default:
            views.push_back(inline_view(random_inline_length()));
        endcase
      end
      plan_views(p, views, 10);
      submit(p);
    end
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // apb
  // --------------------------------------------------------------------------
  // Registers: reset values, every base-table entry of both halves, unused
  // bits, byte-address bits 1:0, read-only registers, pslverr and zero data on
  // unmapped addresses, DMA_OVERFLOW set by a long DMA batch and cleared by
  // W1C, and the counters after traffic.
  task automatic test_apb();
    logic [11:0] unmapped [$];
    logic [31:0] value;
    bit          err;
    batch_plan   p;
    logic [127:0] views [$];
    startup();
    data_mode = 1;
    offs_mode = 1;

    // Reset values
    read_expect(REG_ID, id_value());
    read_expect(REG_STATUS, 32'h0000_0000);
    read_expect(REG_BUF_COUNT0, 32'd64);
    read_expect(REG_BUF_COUNT1, 32'd64);
    for (logic [11:0] addr = REG_VIEW_COUNT; addr <= REG_DATA_COUNT; addr += 4)
      read_expect(addr, 32'd0);
    for (int h = 0; h < 2; h++)
      for (int index = 0; index < BASE_ENTRIES; index++)
        read_expect(base_address(h, index), 32'd0);

    // Unmapped addresses
    unmapped = '{12'h024, 12'h028, 12'h040, 12'h0FC, 12'h300, 12'h304, 12'h3FC, 12'h400, 12'h800,
                 12'hFFC, 12'h0A0};
    foreach (unmapped[n]) begin
      reg_read(unmapped[n], value, err);
      reg_write(unmapped[n], 32'hFFFF_FFFF, err);
      reg_read(unmapped[n] | 12'h3, value, err);
    end

    // Read-write registers, with unused bits
    write_expect(REG_BUF_COUNT0, 32'hFFFF_FFFF, 0);
    read_expect(REG_BUF_COUNT0, 32'h0000_007F);
    write_expect(REG_BUF_COUNT1, 32'h0000_0000, 0);
    read_expect(REG_BUF_COUNT1, 32'h0000_0000);
    write_expect(REG_BUF_COUNT1 | 12'h3, 32'hFFFF_FF64, 0);
    read_expect(REG_BUF_COUNT1 | 12'h1, 32'h0000_0064);
    write_expect(REG_BUF_COUNT0 | 12'h2, 32'd100, 0);
    read_expect(REG_BUF_COUNT0, 32'd100);
    for (int h = 0; h < 2; h++)
      for (int index = 0; index < BASE_ENTRIES; index++)
        write_expect(base_address(h, index), {random32()} ^ 32'(index * 32'h0123 + h * 32'h4A5A), 0);
    for (int h = 0; h < 2; h++)
      for (int index = 0; index < BASE_ENTRIES; index++)
        read_expect(base_address(h, index) | 12'(random_below(4)), {17'd0, sb.base[h][index]});
    write_expect(base_address(1, 63), 32'hFFFF_FFFF, 0);
    read_expect(base_address(1, 63), 32'h0000_7FFF);

    // Read-only registers
    write_expect(REG_ID, 32'h0000_0000, 0);
    read_expect(REG_ID, id_value());
    for (logic [11:0] addr = REG_VIEW_COUNT; addr <= REG_DATA_COUNT; addr += 4)
      write_expect(addr, 32'hFFFF_FFFF, 0);
    write_expect(REG_STATUS, 32'hFFFF_FCFF, 0);
    check_quiet();

    // Unmapped writes left no trace in the tables
    for (int n = 0; n < 8; n++) begin
      int index;
      index = random_below(BASE_ENTRIES);
      read_expect(base_address(n % 2, index), {17'd0, sb.base[n % 2][index]});
    end
    write_expect(REG_BUF_COUNT0, 32'd64, 0);
    write_expect(REG_BUF_COUNT1, 32'd64, 0);

    // DMA_OVERFLOW and W1C
    run_case("dma_overflow");
    p = new_plan();
    plan_dma(p, MAX_DMA_BEATS + 3);
    views.delete();
    views.push_back(long_random(100));
    plan_views(p, views, 0);
    submit(p);
    drain();
    idle(100);
    read_expect(REG_STATUS, sb.status_sticky() | {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
    write_expect(REG_STATUS, 32'h0000_0000, 0);
    read_expect(REG_STATUS, 32'h0000_0100 | {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
    write_expect(REG_STATUS, 32'h0000_0100, 0);
    read_expect(REG_STATUS, {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});

    // Counters after mixed traffic
    for (int b = 0; b < 6; b++) begin
      p = new_plan();
      plan_dma(p, MAX_DMA_BEATS);
      plan_mixed(p, random_range(5, 30), 40);
      submit(p);
    end
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // Mixed background traffic for the reset tests
  // --------------------------------------------------------------------------
  task automatic submit_background(int unsigned batches, bit tables);
    batch_plan p;
    for (int b = 0; b < int'(batches); b++) begin
      p = new_plan();
      if (tables && chance(40))
        plan_random_tables(p, 4);
      plan_dma(p, MAX_DMA_BEATS);
      plan_mixed(p, random_range(10, 40), 60);
      submit(p);
    end
  endtask

  // Waits until views, DMA beats and output beats are all moving
  task automatic wait_busy(int unsigned limit);
    longint unsigned start;
    longint unsigned data_seen;
    start = cycle;
    data_seen = 0;
    while (cycle < start + limit) begin
      @(posedge clk);
      if (data_tvalid && data_tready)
        data_seen = cycle;
      if (sb.view_beat > 0 && sb.dma_beat > 0 && data_seen + 3 > cycle && cycle > start + 200)
        return;
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------------
  // rst_n alone at its minimum length in mid-traffic: the streams stop and
  // restart at a batch boundary, dma_tready rises within 8 cycles, the first
  // beats offered are taken in the first cycle that tready is 1, and an APB
  // write in the first apb_clk cycle after release completes normally and
  // reaches the batch that follows. The first view after reset reads a line
  // pair that was read before the reset with other data. APB keeps working
  // during a long core reset: ID reads normally, every other access ends in
  // pslverr and leaves nothing behind, also once the reset is over. With
  // scan_mode at 1 and scan_en at 0 the reset acts from the pin.
  task automatic test_reset_core();
    batch_plan    p;
    logic [127:0] views [$];
    logic [31:0]  value;
    bit           err;
    int unsigned  index;
    logic [14:0]  base_value;
    realtime      fall_time;
    apb_result_t  r;
    startup();
    data_mode = 1;
    offs_mode = 1;
    view_gap = 5;

    for (int round = 0; round < 3; round++) begin
      submit_background(10, 0);
      p = new_plan();
      plan_dma(p, MAX_DMA_BEATS);
      views.delete();
      views.push_back(long_at(2 * REGION_BYTES + 'h3A0, 30));
      plan_views(p, views, 0);
      submit(p);
      wait_busy(20000);
      if (round == 2)
        data_hold = 1;
      idle(random_below(40));
      #(0.01 * real'(random_below(100)));

      // Reset in mid-traffic; ID reads normally meanwhile
      fall_time = $realtime;
      core_reset_assert();
      fork
        reg_read(REG_ID, value, err);
      join_none
      idle(20);
      data_hold = 0;

      // First batch after reset, offered before release; its last DMA beat
      // waits for the APB write in the first apb_clk cycle after release
      index = random_below(BASE_ENTRIES);
      base_value = 15'(random32());
      p = new_plan();
      plan_dma(p, MAX_DMA_BEATS);
      gen_base[0][index] = base_value;
      views.delete();
      views.push_back(long_at(2 * REGION_BYTES + 'h3A0, 30));
      views.push_back(long_view(77, index, (2 * REGION_BYTES + 'h1000 - int'(base_value)) % HALF_BYTES));
      plan_views(p, views, 0);
      dma_hold_last = 1;
      submit(p);
      #(fall_time + RESET_MIN_NS - $realtime);
      core_reset_release();
      apb_access(base_address(0, index), 1, {17'd0, base_value}, r);
      if (r.abandoned || r.err)
        fail("APB write in the first apb_clk cycle after rst_n release did not complete normally");
      else
        sb.base[0][index] = base_value;
      if (r.start_time - APB_SKEW_NS > core_rise_time + 2.0 * APB_HALF_NS)
        fail("bench: the APB write after release did not start in the first apb_clk cycle");
      dma_hold_last = 0;
      while (first_dma_ready_cycle == 0 || first_dma_transfer_cycle == 0)
        @(posedge clk);
      if (first_dma_transfer_cycle != first_dma_ready_cycle)
        fail($sformatf("first DMA beat after reset taken in cycle %0d, dma_tready rose in cycle %0d",
                       first_dma_transfer_cycle, first_dma_ready_cycle));
      drain();
      if (first_view_transfer_cycle != first_view_ready_cycle)
        fail($sformatf("first view beat after reset taken in cycle %0d, view_tready rose in cycle %0d",
                       first_view_transfer_cycle, first_view_ready_cycle));
      check_quiet();
    end

    // Long core reset with APB accesses inside it
    submit_background(3, 0);
    wait_busy(20000);
    core_reset_assert();
    idle(30);
    reg_read(REG_ID, value, err);
    reg_read(REG_STATUS, value, err);
    reg_write(base_address(0, 5), 32'h0000_1234, err);
    reg_write(REG_BUF_COUNT1, 32'h0000_0010, err);
    reg_read(REG_BUF_COUNT0, value, err);
    reg_write(REG_STATUS, 32'h0000_0300, err);
    reg_read(REG_DATA_COUNT, value, err);
    idle(20);
    core_reset_release();
    wait_dma_ready();
    read_expect(base_address(0, 5), 32'd0);
    read_expect(REG_BUF_COUNT1, 32'd64);
    read_expect(REG_STATUS, 32'd0);

    // Core reset in scan capture mode, taken from the pin
    write_expect(REG_BUF_COUNT1, 32'd40, 0);
    scan_mode = 1;
    idle(4);
    #(0.3 * period_ns);
    core_reset_pulse(RESET_MIN_NS);
    wait_dma_ready();
    read_expect(REG_BUF_COUNT1, 32'd64);
    write_expect(REG_BUF_COUNT1, 32'd64, 0);
    scan_mode = 0;
    idle(4);

    submit_background(4, 1);
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // reset_apb
  // --------------------------------------------------------------------------
  // apb_rst_n alone, asserted at every point of an APB transfer to a clk
  // register while decoding runs unharmed. An abandoned write takes effect at
  // most once and never again after the reset, an abandoned read has no
  // effect, no reset makes the core take a write that was not sent, and an
  // access in the first apb_clk cycle after release completes normally. A
  // sticky bit set again after its W1C must survive later APB resets.
  task automatic test_reset_apb();
    batch_plan    p;
    logic [127:0] views [$];
    logic [31:0]  value;
    logic [31:0]  previous;
    logic [31:0]  written;
    logic [31:0]  again;
    int unsigned  index;
    apb_result_t  r;
    startup();
    data_mode = 1;
    offs_mode = 1;

    // Long batch on half 0 keeps the core busy; half 1 stays FREE
    p = new_plan();
    plan_random_tables(p, 8);
    plan_dma(p, MAX_DMA_BEATS);
    views.delete();
    for (int n = 0; n < 700; n++)
      views.push_back(chance(30) ? inline_view(random_inline_length()) : long_random(random_range(13, 400)));
    plan_views(p, views, 20);
    submit(p);

    for (int step = 0; step < 18; step++) begin
      index = random_below(BASE_ENTRIES);
      previous = {17'd0, sb.base[1][index]};
      written = {17'd0, 15'(random32())};
      fork
        begin
          if (step % 3 == 2)
            apb_access(REG_STATUS, 0, '0, r);
          else
            apb_access(base_address(1, index), 1, written, r);
        end
        begin
          @(posedge apb_clk);
          #(5.0 * real'(step) + 0.01 * real'(random_below(480)));
          apb_reset_pulse(RESET_MIN_NS);
        end
      join

      // First access after release: completes normally, write taken at most once
      apb_access(base_address(1, index), 0, '0, r);
      if (r.abandoned || r.err)
        fail("APB read in the first apb_clk cycle after apb_rst_n release did not complete normally");
      else if (step % 3 == 2 && r.rdata != previous)
        fail($sformatf("BASE1[%0d] reads %08h after an abandoned read, expected %08h", index, r.rdata, previous));
      else if (step % 3 != 2 && r.rdata != previous && r.rdata != written)
        fail($sformatf("BASE1[%0d] reads %08h after an abandoned write of %08h over %08h", index, r.rdata,
                       written, previous));
      value = r.rdata;
      sb.base[1][index] = value[14:0];
      idle(300);
      read_expect(base_address(1, index), value);
      again = {17'd0, 15'(random32())};
      write_expect(base_address(1, index), again, 0);
      idle(200);
      read_expect(base_address(1, index), again);
      read_expect(REG_BUF_COUNT1, {25'd0, sb.buf_count[1]});
    end

    // ID read in the first apb_clk cycle after release
    for (int n = 0; n < 2; n++) begin
      #(0.01 * real'(random_below(1000)));
      apb_reset_pulse(RESET_MIN_NS);
      apb_access(REG_ID, 0, '0, r);
      if (r.abandoned || r.err || r.rdata != id_value())
        fail($sformatf("ID read in the first apb_clk cycle after apb_rst_n release returned %08h, pslverr %0b",
                       r.rdata, r.err));
      else if (r.waits > 3)
        fail($sformatf("ID read in the first apb_clk cycle after apb_rst_n release took %0d wait states",
                       r.waits));
    end

    // The views of half 1 see the table that survived
    p = new_plan();
    plan_dma(p, MAX_DMA_BEATS + 4);
    for (int n = 0; n < BASE_ENTRIES; n++)
      gen_base[1][n] = sb.base[1][n];
    views.delete();
    for (int n = 0; n < 40; n++)
      views.push_back(long_random(random_range(13, 300)));
    plan_views(p, views, 0);
    submit(p);
    drain();
    idle(100);
    read_expect(REG_STATUS, 32'h0000_0100 | {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});

    // DMA_OVERFLOW cleared by the last APB access, set again by the next
    // batch, then APB resets with no access in flight: a replayed W1C would
    // clear it
    write_expect(REG_STATUS, 32'h0000_0100, 0);
    p = new_plan();
    plan_dma(p, MAX_DMA_BEATS + 2);
    views.delete();
    views.push_back(long_random(50));
    plan_views(p, views, 0);
    submit(p);
    drain();
    for (int n = 0; n < 3; n++) begin
      idle(random_range(5, 50));
      #(0.01 * real'(random_below(100)));
      apb_reset_pulse(RESET_MIN_NS);
      read_expect(REG_STATUS, 32'h0000_0100 | {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
    end
    submit_background(3, 1);
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // reset_both
  // --------------------------------------------------------------------------
  // Both resets together at their minimum length from a random point of mixed
  // traffic: every register returns to its reset value and decoding starts
  // again cleanly. Then rst_n alone at every point of an APB transfer: the
  // access completes, a write answered with pslverr has no effect once the
  // reset ends, and a normal completion leaves either the written value or the
  // reset value, never a replay.
  task automatic test_reset_both();
    logic [31:0] value;
    logic [31:0] written;
    apb_result_t r;
    apb_result_t check;
    startup();
    data_mode = 2;
    offs_mode = 1;

    for (int round = 0; round < 3; round++) begin
      submit_background(8, 1);
      idle(random_range(300, 4000));
      #(0.01 * real'(random_below(100)));
      fork
        core_reset_pulse(RESET_MIN_NS);
        apb_reset_pulse(RESET_MIN_NS);
      join
      wait_dma_ready();
      idle(20);
      read_expect(REG_STATUS, 32'd0);
      read_expect(REG_BUF_COUNT0, 32'd64);
      read_expect(REG_BUF_COUNT1, 32'd64);
      for (logic [11:0] addr = REG_VIEW_COUNT; addr <= REG_DATA_COUNT; addr += 4)
        read_expect(addr, 32'd0);
      read_expect(base_address(round % 2, random_below(BASE_ENTRIES)), 32'd0);
      read_expect(REG_ID, id_value());
      submit_background(3, 1);
      check_quiet();
    end

    // rst_n at each point of an APB transfer
    for (int step = 0; step < 18; step++) begin
      written = 32'(random_range(1, 63));
      fork
        begin
          if (step % 3 == 2)
            apb_access(REG_BUF_COUNT0, 0, '0, r);
          else
            apb_access(REG_BUF_COUNT0, 1, written, r);
        end
        begin
          @(posedge apb_clk);
          #(5.0 * real'(step) + 0.01 * real'(random_below(480)));
          core_reset_pulse(RESET_MIN_NS);
        end
      join
      if (r.abandoned)
        fail("APB access abandoned during a core reset");
      else if (step % 3 == 2 && !r.err && r.rdata != 32'd64)
        fail($sformatf("BUF_COUNT0 read around a core reset returned %0d, expected 64", r.rdata));
      wait_dma_ready();
      idle(10);
      apb_access(REG_BUF_COUNT0, 0, '0, check);
      value = check.rdata;
      if (check.err)
        fail("BUF_COUNT0 read after core reset completed with pslverr");
      else if (step % 3 != 2 && r.err && value != 32'd64)
        fail($sformatf("write answered with pslverr during core reset took effect: BUF_COUNT0 %0d", value));
      else if (step % 3 != 2 && !r.err && value != 32'd64 && value != written)
        fail($sformatf("BUF_COUNT0 reads %0d after a core reset, expected 64 or %0d", value, written));
      sb.buf_count[0] = value[6:0];
      idle(100);
      read_expect(REG_BUF_COUNT0, value);
      write_expect(REG_BUF_COUNT0, 32'd64, 0);
    end
    submit_background(3, 1);
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // latency
  // --------------------------------------------------------------------------
  // A long view into an idle block whose half is FULL: the first data beat must
  // follow the view beat within 40 cycles. Around it, STATUS shows the half
  // FILLING after the first DMA beat, FULL with DMA_HALF moved on after
  // dma_tlast, and FREE with VIEW_HALF moved on after the batch.
  task automatic test_latency();
    batch_plan       p;
    logic [127:0]    views [$];
    int              h;
    longint unsigned worst;
    longint unsigned admit;
    startup();
    data_mode = 0;
    offs_mode = 0;
    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      h = plan_half();
      p = new_plan();
      plan_dma(p, MAX_DMA_BEATS);
      views.delete();
      views.push_back(long_in_region(trial % 4, random_range(32, 256)));
      if (trial >= 4)
        views.push_back(long_in_region((trial + 1) % 4, random_range(32, 256)));
      plan_views(p, views, 0);
      view_hold = 1;
      dma_pause_after_first = 1;
      submit(p);
      while (phase[h] != PH_FILLING)
        @(posedge clk);
      idle(REGISTER_LAG_CYCLES + 4);
      read_expect(REG_STATUS, {14'd0, 1'(h), sb.view_batches[0], 16'd0} | (32'(STATE_FILLING) << (2 * h)));
      dma_pause_after_first = 0;
      dma_resume = 1;
      while (phase[h] != PH_BUSY)
        @(posedge clk);
      idle(REGISTER_LAG_CYCLES + 4);
      read_expect(REG_STATUS, {14'd0, 1'(!h), sb.view_batches[0], 16'd0} | (32'(STATE_FULL) << (2 * h)));
      idle(50);
      latency_done = 0;
      latency_watch = 1;
      view_hold = 0;
      drain();
      latency_watch = 0;
      if (!latency_done)
        fail("no data beat after the view");
      else begin
        if (latency_cycles > worst)
          worst = latency_cycles;
        if (latency_cycles > LATENCY_LIMIT)
          fail($sformatf("first data beat %0d cycles after the view beat, limit %0d", latency_cycles,
                         LATENCY_LIMIT));
      end
      idle(300);
      read_expect(REG_STATUS, {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
      set_phase(h, PH_FREE);
    end
    $display("FIGURE first_data_latency_cycles %0d", worst);

    // A view waiting for its half: cycles from dma_tlast to the view's acceptance
    p = new_plan();
    plan_dma(p, 64);
    views.delete();
    views.push_back(long_at('h100, 40));
    plan_views(p, views, 0);
    submit(p);
    drain();
    admit = last_view_transfer_cycle - last_dma_last_cycle;
    $display("FIGURE view_admit_cycles %0d", admit);

    // Conflict-free lines: one string of one chunk in each batch, into an
    // idle block, over every bank and half. They are timed by the latency
    // check, which adds a monitor bound to decode_pack.
    for (int trial = 0; trial < 16; trial++) begin
      p = new_plan();
      plan_dma(p, MAX_DMA_BEATS);
      views.delete();
      views.push_back(long_in_region((trial / 2) % 4, random_range(13, 16)));
      plan_views(p, views, 0);
      submit(p);
      drain();
      idle(40);
    end
    check_quiet();
  endtask

endmodule
