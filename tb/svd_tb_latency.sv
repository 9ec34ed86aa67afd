// ============================================================================
// svd_tb_latency.sv : request-to-packer latency of conflict-free lines
// ============================================================================

`timescale 1ns/1ps

// Bound to the partition rather than the bench, because only its ports keep
// their names in the flattened netlists. The bind reaches inside the design,
// which the sign-off's bench rules forbid, so the file is kept out of the
// bench's file lists and compiled by the latency check alone.
module svd_tb_latency
  import svd_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [LANES-1:0]     lane_valid,
  input logic [LANES*15-1:0]  lane_addr,
  input logic [LANES*8-1:0]   lane_slot,
  input logic                 end_valid,
  input logic [BANKS-1:0]     ret_valid,
  input logic [BANKS-1:0]     ret_credit_even,
  input logic [BANKS-1:0]     ret_credit_odd,
  input logic                 data_tvalid,
  input logic                 data_tready,
  input logic                 data_tlast
);

  localparam int LINE_LATENCY_LIMIT = 14;

  // Packer pair and stage registers, beat queue and output register
  localparam int PACKER_TO_PORT_CYCLES = 4;

  function automatic int unsigned ones(logic [7:0] bits);
    ones = 0;
    for (int k = 0; k < 8; k++)
      ones += int'(bits[k]);
  endfunction

  longint unsigned cycle          = 0;
  bit              armed          = 0;
  int unsigned     lines_measured = 0;
  int unsigned     worst_latency  = 0;

  // Totals since reset
  longint unsigned requests;
  longint unsigned returns;
  longint unsigned credits;
  longint unsigned markers;
  longint unsigned batches_out;
  longint unsigned batch_requests;

  // Line under watch
  bit              watching;
  bit              closed;
  longint unsigned request_cycle;
  int unsigned     watch_lane;
  int unsigned     watch_slot;
  int unsigned     watch_bank;

  always @(posedge clk) begin : watch
    int unsigned     issued;
    longint unsigned latency;
    cycle++;
    issued = ones(8'(lane_valid));

    if (!rst_n) begin
      armed          = 1;
      requests       = 0;
      returns        = 0;
      credits        = 0;
      markers        = 0;
      batches_out    = 0;
      batch_requests = 0;
      watching       = 0;
    end else if (armed) begin

      // Arrival, taken from the batch's last beat
      if (watching && data_tvalid && data_tlast) begin
        if (closed) begin
          latency = cycle - PACKER_TO_PORT_CYCLES - request_cycle;
          lines_measured++;
          if (latency > longint'(worst_latency))
            worst_latency = int'(latency);
          if (latency > LINE_LATENCY_LIMIT)
            svd_tb_pkg::report::fail($sformatf(
              "conflict-free line (lane %0d, slot %0d, bank %0d) reached the packer %0d cycles after its request, limit %0d",
              watch_lane, watch_slot, watch_bank, latency, LINE_LATENCY_LIMIT));
        end
        watching = 0;
      end

      // A second chunk in the batch ends the watch
      if (issued != 0 && watching && !closed)
        watching = 0;

      // Conflict-free request
      if (issued == 1 && batch_requests == 0 && returns == requests && credits == returns
          && batches_out == markers && !watching) begin
        watching      = 1;
        closed        = 0;
        request_cycle = cycle;
        for (int n = 0; n < LANES; n++) begin
          if (lane_valid[n]) begin
            watch_lane = n;
            watch_slot = lane_slot[8*n +: 8];
            watch_bank = lane_addr[15*n + 13 +: 2];
          end
        end
      end

      requests       += issued;
      batch_requests += issued;
      returns        += ones(8'(ret_valid));
      credits        += ones(8'(ret_credit_even)) + ones(8'(ret_credit_odd));
      if (data_tvalid && data_tready && data_tlast)
        batches_out++;

      if (end_valid) begin
        markers++;
        batch_requests = 0;
        if (watching)
          closed = 1;
      end
    end
  end

  // Figures for the check script
  final begin
    $display("FIGURE conflict_free_lines_timed %0d", lines_measured);
    $display("FIGURE conflict_free_latency_cycles %0d", worst_latency);
  end

endmodule

bind decode_pack svd_tb_latency u_line_latency (
  .clk             (clk),
  .rst_n           (rst_n),
  .lane_valid      (lane_valid),
  .lane_addr       (lane_addr),
  .lane_slot       (lane_slot),
  .end_valid       (end_valid),
  .ret_valid       (ret_valid),
  .ret_credit_even (ret_credit_even),
  .ret_credit_odd  (ret_credit_odd),
  .data_tvalid     (data_tvalid),
  .data_tready     (data_tready),
  .data_tlast      (data_tlast)
);
