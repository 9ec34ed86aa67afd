// ============================================================================
// svd_tb_pkg.sv : testbench types, stimulus helpers and scoreboard
// ============================================================================

`timescale 1ns/1ps

package svd_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------
  localparam int HALF_BYTES    = 32768;
  localparam int REGION_BYTES  = 8192;
  localparam int BEAT_BYTES    = 32;
  localparam int MAX_DMA_BEATS = 1024;
  localparam int BASE_ENTRIES  = 64;
  localparam int MAX_LONG      = 32768;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_BUF_COUNT0  = 12'h008;
  localparam logic [11:0] REG_BUF_COUNT1  = 12'h00C;
  localparam logic [11:0] REG_VIEW_COUNT  = 12'h010;
  localparam logic [11:0] REG_LONG_COUNT  = 12'h014;
  localparam logic [11:0] REG_BATCH_COUNT = 12'h018;
  localparam logic [11:0] REG_DMA_COUNT   = 12'h01C;
  localparam logic [11:0] REG_DATA_COUNT  = 12'h020;
  localparam logic [11:0] REG_BASE0       = 12'h100;
  localparam logic [11:0] REG_BASE1       = 12'h200;

  localparam logic [31:0] ID_REVISION_A   = 32'h5356_0001;
  localparam logic [31:0] ID_REVISION_B   = 32'h5356_0002;

  localparam int STATE_FREE    = 0;
  localparam int STATE_FILLING = 1;
  localparam int STATE_FULL    = 2;
  localparam int STATE_IN_USE  = 3;

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------
  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic [31:0]  known;
    bit           last;
  } data_beat_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    bit          last;
  } offs_beat_t;

  typedef struct {
    logic [255:0] data;
    bit           two;
    bit           last;
  } view_beat_t;

  typedef struct {
    logic [255:0] data;
    bit           last;
  } dma_beat_t;

  // --------------------------------------------------------------------------
  // Failures and the end of a run
  // --------------------------------------------------------------------------
  class report;
    static int    errors = 0;
    static string test = "";

    static function void fail(string message);
      errors++;
      if (errors <= 25)
        $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
      if (errors == 25) begin
        $display("BENCH FAIL: too many errors, run stopped");
        $finish;
      end
    endfunction

    static function void finish(longint unsigned cycles);
      $display("FIGURE cycles %0d", cycles);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", errors, test);
      $finish;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Random numbers, pattern data and views
  // --------------------------------------------------------------------------
  // Static class methods, because Verilator inlines every package function
  // at each call and this code is called from hundreds of places.
  class stimulus;
    // Own generator, so that a run repeats exactly from its +seed
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(longint unsigned value);
      state = value * 64'hD129_0A6B_4F3C_8E57 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    static function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    static function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    static function logic [255:0] wide();
      logic [255:0] value;
      for (int k = 0; k < 8; k++)
        value[32*k +: 32] = next();
      return value;
    endfunction

    // Pattern DMA data, shared with the reference model
    static function byte unsigned pattern_byte(int unsigned seed, int unsigned address);
      int unsigned x;
      x = address * 32'h9E37_79B1 + seed * 32'h85EB_CA77;
      x = x ^ (x >> 15);
      x = x * 32'h2C1B_3C6D;
      x = x ^ (x >> 12);
      return x[7:0];
    endfunction

    static function logic [255:0] pattern_beat(int unsigned seed, int unsigned beat);
      logic [255:0] value;
      for (int k = 0; k < BEAT_BYTES; k++)
        value[8*k +: 8] = pattern_byte(seed, BEAT_BYTES * beat + k);
      return value;
    endfunction
  endclass

  function automatic void random_seed(longint unsigned seed);
    stimulus::seed(seed);
  endfunction

  function automatic int unsigned random32();
    return stimulus::next();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return stimulus::below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(stimulus::below(int'(high - low + 1)));
  endfunction

  function automatic bit chance(int unsigned percent);
    return stimulus::below(100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    return stimulus::wide();
  endfunction

  function automatic logic [255:0] pattern_beat(int unsigned seed, int unsigned beat);
    return stimulus::pattern_beat(seed, beat);
  endfunction

  // --------------------------------------------------------------------------
  // Views
  // --------------------------------------------------------------------------
  function automatic logic [127:0] inline_view(int unsigned length);
    logic [127:0] view;
    view = {stimulus::next(), stimulus::next(), stimulus::next(), length};
    return view;
  endfunction

  function automatic logic [127:0] long_view(int unsigned length, int unsigned index,
                                             int unsigned offset);
    return {offset, index, stimulus::next(), length};
  endfunction

  // --------------------------------------------------------------------------
  // Batch plan: table writes, one DMA batch and one view batch
  // --------------------------------------------------------------------------
  class batch_plan;
    int unsigned  table_index[$];
    logic [31:0]  table_value[$];
    bit           table_count[$];
    bit           filling_path;
    int unsigned  pattern_seed;
    int unsigned  pattern_beats;
    logic [255:0] dma_extra[$];
    view_beat_t   views[$];

    function int unsigned dma_beats();
      return pattern_beats + dma_extra.size();
    endfunction

    function logic [255:0] dma_data(int unsigned beat);
      if (beat < pattern_beats)
        return pattern_beat(pattern_seed, beat);
      return dma_extra[beat - pattern_beats];
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard: the decoder as seen at the ports
  // --------------------------------------------------------------------------
  class svd_scoreboard;
    bit               revision_b;
    byte unsigned     stage [2][HALF_BYTES];
    bit               known [2][HALF_BYTES];
    logic [14:0]      base [2][BASE_ENTRIES];
    logic [6:0]       buf_count [2];

    int unsigned      dma_batches;
    int unsigned      dma_beat;
    int unsigned      view_batches;
    int unsigned      view_beat;
    logic [31:0]      running;

    byte unsigned     pending [$];
    bit               pending_known [$];
    data_beat_t       expect_data [$];
    bit               expect_open [$];
    bit               batch_open;
    offs_beat_t       expect_offs [$];

    longint unsigned  view_count;
    longint unsigned  long_count;
    longint unsigned  malformed_count;
    longint unsigned  batch_count;
    longint unsigned  dma_count;
    longint unsigned  data_count;
    bit               dma_overflow;
    bit               malformed;
    string            fault;

    function new();
      revision_b = 0;
      for (int h = 0; h < 2; h++)
        for (int a = 0; a < HALF_BYTES; a++) begin
          stage[h][a] = 0;
          known[h][a] = 0;
        end
      reset();
    endfunction

    // Staging contents are undefined after reset, so every byte becomes unknown
    function void reset();
      for (int h = 0; h < 2; h++) begin
        for (int a = 0; a < HALF_BYTES; a++)
          known[h][a] = 0;
        for (int i = 0; i < BASE_ENTRIES; i++)
          base[h][i] = 0;
        buf_count[h] = 7'd64;
      end
      dma_batches = 0;
      dma_beat = 0;
      view_batches = 0;
      view_beat = 0;
      running = 0;
      pending.delete();
      pending_known.delete();
      expect_data.delete();
      expect_open.delete();
      batch_open = 0;
      expect_offs.delete();
      view_count = 0;
      long_count = 0;
      malformed_count = 0;
      batch_count = 0;
      dma_count = 0;
      data_count = 0;
      dma_overflow = 0;
      malformed = 0;
      fault = "";
    endfunction

    function void dma_transfer(logic [255:0] data, bit last);
      int h;
      h = dma_batches % 2;
      if (dma_beat < MAX_DMA_BEATS) begin
        for (int k = 0; k < BEAT_BYTES; k++) begin
          stage[h][BEAT_BYTES * dma_beat + k] = data[8*k +: 8];
          known[h][BEAT_BYTES * dma_beat + k] = 1;
        end
        dma_count++;
      end else begin
        dma_overflow = 1;
      end
      dma_beat++;
      if (last) begin
        dma_batches++;
        dma_beat = 0;
      end
    endfunction

    function bit view_malformed(int h, logic [127:0] view);
      logic [31:0] length;
      logic [31:0] index;
      length = view[31:0];
      index = view[95:64];
      if (!revision_b || length <= 12)
        return 0;
      return index >= 32'(buf_count[h]) || length > MAX_LONG;
    endfunction

    // Effective length of one view; its bytes go to the pending queue
    function logic [31:0] decode_view(int h, logic [127:0] view);
      logic [31:0] length;
      logic [31:0] index;
      logic [31:0] offset;
      int unsigned address;
      int unsigned byte_address;
      length = view[31:0];
      if (length <= 12) begin
        for (int k = 0; k < int'(length); k++) begin
          pending.push_back(view[32 + 8*k +: 8]);
          pending_known.push_back(1);
        end
        return length;
      end
      long_count++;
      if (view_malformed(h, view)) begin
        malformed_count++;
        malformed = 1;
        return 0;
      end
      // Revision A leaves the bytes of the rest of the batch undefined
      if (length > MAX_LONG) begin
        batch_open = 1;
        return length;
      end
      index = view[95:64];
      offset = view[127:96];
      address = (int'(base[h][index[5:0]]) + int'(offset[14:0])) % HALF_BYTES;
      for (int k = 0; k < int'(length); k++) begin
        byte_address = (address + k) % HALF_BYTES;
        pending.push_back(stage[h][byte_address]);
        pending_known.push_back(known[h][byte_address]);
      end
      return length;
    endfunction

    function void push_data_beat(int count, bit last);
      data_beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      beat.known = '0;
      beat.last = last;
      for (int k = 0; k < count; k++) begin
        beat.data[8*k +: 8] = pending.pop_front();
        beat.known[k] = pending_known.pop_front();
        beat.keep[k] = 1;
      end
      expect_data.push_back(beat);
      expect_open.push_back(batch_open);
    endfunction

    function void view_transfer(logic [255:0] data, bit two, bit last);
      int h;
      offs_beat_t offs;
      h = view_batches % 2;
      running = running + decode_view(h, data[127:0]);
      offs.data = {32'd0, running};
      offs.keep = 8'h0F;
      view_count++;
      if (two) begin
        running = running + decode_view(h, data[255:128]);
        offs.data[63:32] = running;
        offs.keep = 8'hFF;
        view_count++;
      end
      offs.last = last;
      expect_offs.push_back(offs);
      if (batch_open) begin
        pending.delete();
        pending_known.delete();
      end
      while (pending.size() >= BEAT_BYTES)
        push_data_beat(BEAT_BYTES, 0);
      view_beat++;
      if (last) begin
        push_data_beat(pending.size(), 1);
        batch_open = 0;
        running = 0;
        view_beat = 0;
        view_batches++;
        batch_count++;
      end
    endfunction

    function logic [31:0] status_sticky();
      logic [31:0] value;
      value = '0;
      value[8] = dma_overflow;
      value[9] = malformed && revision_b;
      return value;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Directed case files written by the reference model
  // --------------------------------------------------------------------------
  localparam int          CASE_WORDS     = 4096;
  localparam logic [7:0]  OP_END         = 8'h00;
  localparam logic [7:0]  OP_HEADER      = 8'h01;
  localparam logic [7:0]  OP_BATCH       = 8'h10;
  localparam logic [7:0]  OP_TABLE       = 8'h11;
  localparam logic [7:0]  OP_DMA_BEAT    = 8'h12;
  localparam logic [7:0]  OP_DMA_PATTERN = 8'h13;
  localparam logic [7:0]  OP_VIEW        = 8'h14;
  localparam logic [7:0]  OP_OFFSET      = 8'h15;
  localparam logic [7:0]  OP_DATA        = 8'h16;
  localparam logic [7:0]  OP_COUNTER     = 8'h17;
  localparam logic [7:0]  OP_STICKY      = 8'h18;

  class case_reader;
    logic [271:0]    words [CASE_WORDS];
    logic [1:0]      revisions;
    batch_plan       plans [$];
    data_beat_t      data [$];
    offs_beat_t      offs [$];
    logic [11:0]     counter_addr [$];
    longint unsigned counter_step [$];
    logic [31:0]     sticky;
    string           error;

    function bit load(string path);
      logic [7:0]   op;
      logic [7:0]   aux;
      logic [255:0] payload;
      batch_plan    plan;
      data_beat_t   data_beat;
      offs_beat_t   offs_beat;
      view_beat_t   view_beat;
      int           count;
      for (int n = 0; n < CASE_WORDS; n++)
        words[n] = '0;
      $readmemh(path, words);
      if (words[0][271:264] != OP_HEADER) begin
        error = $sformatf("directed case %s could not be read", path);
        return 0;
      end
      revisions = words[0][257:256];
      plan = null;
      sticky = '0;
      for (int n = 1; n < CASE_WORDS; n++) begin
        op = words[n][271:264];
        aux = words[n][263:256];
        payload = words[n][255:0];
        if (op == OP_END)
          break;
        if (op != OP_BATCH && op != OP_OFFSET && op != OP_DATA && op != OP_COUNTER && op != OP_STICKY
            && plan == null) begin
          error = $sformatf("directed case %s: record %0d comes before any batch", path, n);
          return 0;
        end
        case (op)
          OP_BATCH: begin
            if (plan != null)
              plans.push_back(plan);
            plan = new();
            plan.pattern_seed = 0;
            plan.pattern_beats = 0;
          end
          OP_TABLE: begin
            plan.table_index.push_back(int'(payload[37:32]));
            plan.table_value.push_back(payload[31:0]);
            plan.table_count.push_back(aux[0]);
          end
          OP_DMA_PATTERN: begin
            plan.pattern_seed = payload[31:0];
            plan.pattern_beats = payload[47:32];
          end
          OP_DMA_BEAT:
            plan.dma_extra.push_back(payload);
          OP_VIEW: begin
            view_beat.data = payload;
            view_beat.last = aux[0];
            view_beat.two = aux[1];
            plan.views.push_back(view_beat);
          end
          OP_OFFSET: begin
            offs_beat.data = payload[63:0];
            offs_beat.keep = payload[71:64];
            offs_beat.last = aux[0];
            offs.push_back(offs_beat);
          end
          OP_DATA: begin
            count = int'(aux[6:1]);
            data_beat.data = payload;
            data_beat.keep = count >= 32 ? 32'hFFFF_FFFF : (32'd1 << count) - 1;
            data_beat.known = '1;
            data_beat.last = aux[0];
            data.push_back(data_beat);
          end
          OP_COUNTER: begin
            counter_addr.push_back(payload[43:32]);
            counter_step.push_back(longint'(payload[31:0]));
          end
          OP_STICKY:
            sticky = payload[31:0];
          default: begin
            error = $sformatf("directed case %s has an unknown record %02h", path, op);
            return 0;
          end
        endcase
      end
      if (plan != null)
        plans.push_back(plan);
      return 1;
    endfunction
  endclass

endpackage
