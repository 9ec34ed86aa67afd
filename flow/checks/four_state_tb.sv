// ============================================================================
// four_state_tb.sv : unknown-value check of the control outputs
// ============================================================================

`timescale 1ns/1ps

// Runs on svd_top as Yosys writes it from the RTL (processes, flattened), with
// Yosys's cell library, the macro models and the kit's clock gate, so that
// every register left without reset starts as X.
module four_state_tb;

  localparam int IDLE_CYCLES    = 300;
  localparam int TRAFFIC_CYCLES = 500;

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
    .scan_in     ('0),
    .scan_out    ()
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #0.5 clk = ~clk;

  // 10.014 ns lets the phase of apb_clk drift against clk
  always #5.007 apb_clk = ~apb_clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Every output but the data buses (data_tdata, offs_tdata, apb_prdata)
  logic        checking      = 0;
  logic        apb_checking  = 0;
  int unsigned core_cycles   = 0;
  int unsigned apb_cycles    = 0;
  int unsigned unknown_count = 0;
  int unsigned data_beats    = 0;
  int unsigned data_lasts    = 0;
  int unsigned offs_beats    = 0;
  int unsigned offs_lasts    = 0;

  wire [45:0] core_controls = {view_tready, dma_tready, data_tvalid, data_tlast, data_tkeep,
                               offs_tvalid, offs_tlast, offs_tkeep};
  wire [1:0]  apb_controls  = {apb_pready, apb_pslverr};

  // Icarus 13 can find a concatenation of known nets unknown in $isunknown, so
  // the reduction XOR, which is X for any X or Z bit, is used instead
  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      if ((^core_controls) === 1'bx) begin
        unknown_count++;
        if (unknown_count <= 20)
          $display("UNKNOWN at %0t: view_tready=%b dma_tready=%b data_tvalid=%b data_tlast=%b data_tkeep=%h offs_tvalid=%b offs_tlast=%b offs_tkeep=%h",
                   $realtime, view_tready, dma_tready, data_tvalid, data_tlast, data_tkeep,
                   offs_tvalid, offs_tlast, offs_tkeep);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      apb_cycles++;
      if ((^apb_controls) === 1'bx) begin
        unknown_count++;
        if (unknown_count <= 20)
          $display("UNKNOWN at %0t: apb_pready=%b apb_pslverr=%b", $realtime, apb_pready,
                   apb_pslverr);
      end
    end
  end

  // Beats that leave, to show the traffic went through
  always @(posedge clk) begin
    if (checking && data_tvalid === 1'b1 && data_tready) begin
      data_beats++;
      if (data_tlast === 1'b1)
        data_lasts++;
    end
    if (checking && offs_tvalid === 1'b1 && offs_tready) begin
      offs_beats++;
      if (offs_tlast === 1'b1)
        offs_lasts++;
    end
  end

  // Sinks stall now and then
  always @(posedge clk) begin
    data_tready <= #0.1 ($urandom % 4) != 0;
    offs_tready <= #0.1 ($urandom % 3) != 0;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] wdata);
    int guard;
    @(posedge apb_clk);
    #1;
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    guard = 0;
    do begin
      @(posedge apb_clk);
      guard++;
    end while (apb_pready !== 1'b1 && guard < 100);
    if (guard >= 100)
      $display("FAIL: APB access to 0x%h never completed", address);
    #1;
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  task automatic dma_beat(input logic [255:0] data, input logic last);
    @(posedge clk);
    #0.1;
    dma_tvalid = 1;
    dma_tdata  = data;
    dma_tlast  = last;
    do @(posedge clk); while (dma_tready !== 1'b1);
    #0.1;
    dma_tvalid = 0;
    dma_tlast  = 0;
  endtask

  task automatic view_beat(input logic [255:0] data, input logic two, input logic last);
    @(posedge clk);
    #0.1;
    view_tvalid = 1;
    view_tdata  = data;
    view_tkeep  = two ? 32'hFFFF_FFFF : 32'h0000_FFFF;
    view_tlast  = last;
    do @(posedge clk); while (view_tready !== 1'b1);
    #0.1;
    view_tvalid = 0;
    view_tlast  = 0;
  endtask

  function automatic logic [127:0] inline_view(input int length, input logic [7:0] fill);
    inline_view = {{12{fill}}, 32'(length)};
  endfunction

  function automatic logic [127:0] long_view(input int length, input int index, input int offset);
    long_view = {32'(offset), 32'(index), 32'h6162_6364, 32'(length)};
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #100;
    apb_rst_n = 1;
    #3.3;
    rst_n = 1;
    @(negedge clk);
    checking = 1;
    @(negedge apb_clk);
    apb_checking = 1;

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // Registers
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h104, 32'd16);
    apb_access(1'b0, 12'h004, 32'h0);

    // DMA batch into half 0
    for (int beat = 0; beat < 4; beat++)
      dma_beat({8{32'(beat * 8 + 32'h4000_0000)}}, beat == 3);

    // View batch: two inline views, then one long view alone
    repeat (20) @(posedge clk);
    view_beat({inline_view(12, 8'h42), inline_view(5, 8'h41)}, 1'b1, 1'b0);
    view_beat({128'h0, long_view(40, 1, 8)}, 1'b0, 1'b1);

    repeat (TRAFFIC_CYCLES) @(posedge clk);
    apb_access(1'b0, 12'h020, 32'h0);

    $display("four_state: %0d clk and %0d apb_clk cycles checked, %0d data beats (%0d last), %0d offset beats (%0d last)",
             core_cycles, apb_cycles, data_beats, data_lasts, offs_beats, offs_lasts);
    if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown_count);
      $fatal(1);
    end
    if (data_lasts == 0 || offs_lasts == 0) begin
      $display("FOUR-STATE FAIL: the traffic did not come out");
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
