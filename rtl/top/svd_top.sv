// ============================================================================
// svd_top.sv : string-view array decoder top level
// ============================================================================

module svd_top
  import svd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  view_tvalid,
  output logic                  view_tready,
  input  logic [255:0]          view_tdata,
  input  logic [31:0]           view_tkeep,
  input  logic                  view_tlast,
  input  logic                  dma_tvalid,
  output logic                  dma_tready,
  input  logic [255:0]          dma_tdata,
  input  logic                  dma_tlast,
  output logic                  data_tvalid,
  input  logic                  data_tready,
  output logic [255:0]          data_tdata,
  output logic [31:0]           data_tkeep,
  output logic                  data_tlast,
  output logic                  offs_tvalid,
  input  logic                  offs_tready,
  output logic [63:0]           offs_tdata,
  output logic [7:0]            offs_tkeep,
  output logic                  offs_tlast,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Resets
  logic                                core_rst_n;
  logic                                apb_core_rst_n;

  // Half control
  logic [3:0]                          half_state;
  logic [1:0]                          half_free;
  logic [1:0]                          half_full;
  logic [1:0]                          half_in_use;
  logic [1:0]                          half_locked;

  // View ingress
  logic                                view_valid;
  logic [255:0]                        view_data;
  logic                                view_two;
  logic                                view_last;
  logic                                view_half;
  logic [BASE_BITS-1:0]                view_base_a;
  logic [BASE_BITS-1:0]                view_base_b;
  logic                                view_credit;
  logic                                view_batch_start;
  logic                                view_batch_end;
  logic                                view_event_half;
  logic                                view_pointer;
  logic [1:0]                          view_increment;
  logic [1:0]                          long_increment;
  logic                                batch_increment;
  logic [5:0]                          lookup_index_a;
  logic [5:0]                          lookup_index_b;
  logic [BASE_BITS-1:0]                half0_base_a;
  logic [BASE_BITS-1:0]                half0_base_b;
  logic [BASE_BITS-1:0]                half1_base_a;
  logic [BASE_BITS-1:0]                half1_base_b;

  // DMA ingress
  logic [BANKS-1:0]                    dma_valid;
  logic                                dma_half;
  logic [7:0]                          dma_row;
  logic [255:0]                        dma_data;
  logic                                dma_batch_start;
  logic                                dma_batch_end;
  logic                                dma_overflow;
  logic                                dma_pointer;
  logic                                dma_written;

  // Requests and returns
  logic [LANES-1:0]                    lane_valid;
  logic [LANES*STAGE_ADDR_BITS-1:0]    lane_addr;
  logic [LANES*SLOT_BITS-1:0]          lane_slot;
  logic [LANES-1:0]                    lane_half;
  logic                                end_valid;
  logic                                end_half;
  logic [BANKS*2-1:0]                  req_valid;
  logic [BANKS*2-1:0]                  req_half;
  logic [BANKS*2*BANK_ADDR_BITS-1:0]   req_addr;
  logic [BANKS*2*SLOT_BITS-1:0]        req_slot;
  logic                                req_end_valid;
  logic                                req_end_half;
  logic [BANKS-1:0]                    bank_credit;
  logic [7:0]                          pack_offs_tkeep;
  logic                                unused_pack_keep;
  logic [BANKS-1:0]                    ret_valid;
  logic [BANKS*SLOT_BITS-1:0]          ret_slot;
  logic [BANKS*128-1:0]                ret_data;
  logic [BANKS-1:0]                    ret_credit_even;
  logic [BANKS-1:0]                    ret_credit_odd;
  logic [BANKS-1:0]                    end_done;
  logic [BANKS-1:0]                    end_done_half;

  // Registers
  logic                                request_toggle;
  logic [9:0]                          held_address;
  logic [14:0]                         held_wdata;
  logic                                held_write;
  logic                                ack_toggle;
  logic [31:0]                         ack_rdata;
  logic                                ack_error;
  logic [1:0]                          base_write;
  logic [1:0]                          count_write;
  logic [5:0]                          table_index;
  logic [BASE_BITS-1:0]                base_data;
  logic [6:0]                          count_data;
  logic [BASE_BITS-1:0]                half0_read_base;
  logic [BASE_BITS-1:0]                half1_read_base;
  logic [6:0]                          half0_buf_count;
  logic [6:0]                          half1_buf_count;
  logic [31:0]                         view_count;
  logic [31:0]                         long_count;
  logic [31:0]                         batch_count;
  logic [31:0]                         dma_count;
  logic [31:0]                         data_count;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  svd_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  svd_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_pin_n  (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_core_rst_n)
  );

  // Own scan chains are stitched in the back end
  assign scan_out[OWN_CHAINS-1:0] = '0;

  // ---------------------------------------------------------------------------
  // View ingress and base tables
  // ---------------------------------------------------------------------------

  svd_view_ingress u_view_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .view_tvalid     (view_tvalid),
    .view_tready     (view_tready),
    .view_tdata      (view_tdata),
    .view_tkeep      (view_tkeep),
    .view_tlast      (view_tlast),
    .half_full       (half_full),
    .half_in_use     (half_in_use),
    .lookup_index_a  (lookup_index_a),
    .lookup_index_b  (lookup_index_b),
    .half0_base_a    (half0_base_a),
    .half0_base_b    (half0_base_b),
    .half1_base_a    (half1_base_a),
    .half1_base_b    (half1_base_b),
    .view_valid      (view_valid),
    .view_data       (view_data),
    .view_two        (view_two),
    .view_last       (view_last),
    .view_half       (view_half),
    .view_base_a     (view_base_a),
    .view_base_b     (view_base_b),
    .view_credit     (view_credit),
    .batch_start     (view_batch_start),
    .batch_end       (view_batch_end),
    .event_half      (view_event_half),
    .pointer         (view_pointer),
    .view_increment  (view_increment),
    .long_increment  (long_increment),
    .batch_increment (batch_increment)
  );

  svd_base_table u_base_table0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write          (base_write[0]),
    .write_index    (table_index),
    .write_data     (base_data),
    .count_write    (count_write[0]),
    .count_data     (count_data),
    .lookup_index_a (lookup_index_a),
    .lookup_index_b (lookup_index_b),
    .lookup_base_a  (half0_base_a),
    .lookup_base_b  (half0_base_b),
    .read_index     (table_index),
    .read_base      (half0_read_base),
    .buf_count      (half0_buf_count)
  );

  svd_base_table u_base_table1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write          (base_write[1]),
    .write_index    (table_index),
    .write_data     (base_data),
    .count_write    (count_write[1]),
    .count_data     (count_data),
    .lookup_index_a (lookup_index_a),
    .lookup_index_b (lookup_index_b),
    .lookup_base_a  (half1_base_a),
    .lookup_base_b  (half1_base_b),
    .read_index     (table_index),
    .read_base      (half1_read_base),
    .buf_count      (half1_buf_count)
  );

  // ---------------------------------------------------------------------------
  // DMA ingress and half control
  // ---------------------------------------------------------------------------

  svd_dma_ingress u_dma_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .dma_tvalid  (dma_tvalid),
    .dma_tready  (dma_tready),
    .dma_tdata   (dma_tdata),
    .dma_tlast   (dma_tlast),
    .half_free   (half_free),
    .bank_valid  (dma_valid),
    .bank_half   (dma_half),
    .bank_row    (dma_row),
    .bank_data   (dma_data),
    .batch_start (dma_batch_start),
    .batch_end   (dma_batch_end),
    .overflow    (dma_overflow),
    .pointer     (dma_pointer)
  );

  assign dma_written = |dma_valid;

  svd_half_control u_half_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .dma_start     (dma_batch_start),
    .dma_end       (dma_batch_end),
    .dma_half      (dma_half),
    .view_start    (view_batch_start),
    .view_end      (view_batch_end),
    .view_half     (view_event_half),
    .end_done      (end_done),
    .end_done_half (end_done_half),
    .half_state    (half_state),
    .half_free     (half_free),
    .half_full     (half_full),
    .half_in_use   (half_in_use),
    .half_locked   (half_locked)
  );

  // ---------------------------------------------------------------------------
  // Request crossbar
  // ---------------------------------------------------------------------------

  svd_req_crossbar u_req_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_valid    (lane_valid),
    .lane_addr     (lane_addr),
    .lane_slot     (lane_slot),
    .lane_half     (lane_half),
    .end_valid     (end_valid),
    .end_half      (end_half),
    .req_valid     (req_valid),
    .req_half      (req_half),
    .req_addr      (req_addr),
    .req_slot      (req_slot),
    .req_end_valid (req_end_valid),
    .req_end_half  (req_end_half)
  );

  // ---------------------------------------------------------------------------
  // Gather banks
  // ---------------------------------------------------------------------------

  gather_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3]),
    .scan_out        (scan_out[3]),
    .dma_valid       (dma_valid[0]),
    .dma_half        (dma_half),
    .dma_row         (dma_row),
    .dma_data        (dma_data),
    .req_valid       (req_valid[1:0]),
    .req_half        (req_half[1:0]),
    .req_addr        (req_addr[25:0]),
    .req_slot        (req_slot[15:0]),
    .req_end_valid   (req_end_valid),
    .req_end_half    (req_end_half),
    .req_credit      (bank_credit[0]),
    .ret_valid       (ret_valid[0]),
    .ret_slot        (ret_slot[7:0]),
    .ret_data        (ret_data[127:0]),
    .ret_credit_even (ret_credit_even[0]),
    .ret_credit_odd  (ret_credit_odd[0]),
    .end_done        (end_done[0]),
    .end_done_half   (end_done_half[0])
  );

  gather_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[4]),
    .scan_out        (scan_out[4]),
    .dma_valid       (dma_valid[1]),
    .dma_half        (dma_half),
    .dma_row         (dma_row),
    .dma_data        (dma_data),
    .req_valid       (req_valid[3:2]),
    .req_half        (req_half[3:2]),
    .req_addr        (req_addr[51:26]),
    .req_slot        (req_slot[31:16]),
    .req_end_valid   (req_end_valid),
    .req_end_half    (req_end_half),
    .req_credit      (bank_credit[1]),
    .ret_valid       (ret_valid[1]),
    .ret_slot        (ret_slot[15:8]),
    .ret_data        (ret_data[255:128]),
    .ret_credit_even (ret_credit_even[1]),
    .ret_credit_odd  (ret_credit_odd[1]),
    .end_done        (end_done[1]),
    .end_done_half   (end_done_half[1])
  );

  gather_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5]),
    .scan_out        (scan_out[5]),
    .dma_valid       (dma_valid[2]),
    .dma_half        (dma_half),
    .dma_row         (dma_row),
    .dma_data        (dma_data),
    .req_valid       (req_valid[5:4]),
    .req_half        (req_half[5:4]),
    .req_addr        (req_addr[77:52]),
    .req_slot        (req_slot[47:32]),
    .req_end_valid   (req_end_valid),
    .req_end_half    (req_end_half),
    .req_credit      (bank_credit[2]),
    .ret_valid       (ret_valid[2]),
    .ret_slot        (ret_slot[23:16]),
    .ret_data        (ret_data[383:256]),
    .ret_credit_even (ret_credit_even[2]),
    .ret_credit_odd  (ret_credit_odd[2]),
    .end_done        (end_done[2]),
    .end_done_half   (end_done_half[2])
  );

  gather_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[6]),
    .scan_out        (scan_out[6]),
    .dma_valid       (dma_valid[3]),
    .dma_half        (dma_half),
    .dma_row         (dma_row),
    .dma_data        (dma_data),
    .req_valid       (req_valid[7:6]),
    .req_half        (req_half[7:6]),
    .req_addr        (req_addr[103:78]),
    .req_slot        (req_slot[63:48]),
    .req_end_valid   (req_end_valid),
    .req_end_half    (req_end_half),
    .req_credit      (bank_credit[3]),
    .ret_valid       (ret_valid[3]),
    .ret_slot        (ret_slot[31:24]),
    .ret_data        (ret_data[511:384]),
    .ret_credit_even (ret_credit_even[3]),
    .ret_credit_odd  (ret_credit_odd[3]),
    .end_done        (end_done[3]),
    .end_done_half   (end_done_half[3])
  );

  // ---------------------------------------------------------------------------
  // Decode and pack
  // ---------------------------------------------------------------------------

  decode_pack u_decode_pack (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[14:7]),
    .scan_out        (scan_out[14:7]),
    .view_valid      (view_valid),
    .view_data       (view_data),
    .view_two        (view_two),
    .view_last       (view_last),
    .view_half       (view_half),
    .view_base_a     (view_base_a),
    .view_base_b     (view_base_b),
    .view_credit     (view_credit),
    .lane_valid      (lane_valid),
    .lane_addr       (lane_addr),
    .lane_slot       (lane_slot),
    .lane_half       (lane_half),
    .end_valid       (end_valid),
    .end_half        (end_half),
    .bank_credit     (bank_credit),
    .ret_valid       (ret_valid),
    .ret_slot        (ret_slot),
    .ret_data        (ret_data),
    .ret_credit_even (ret_credit_even),
    .ret_credit_odd  (ret_credit_odd),
    .data_tvalid     (data_tvalid),
    .data_tready     (data_tready),
    .data_tdata      (data_tdata),
    .data_tkeep      (data_tkeep),
    .data_tlast      (data_tlast),
    .offs_tvalid     (offs_tvalid),
    .offs_tready     (offs_tready),
    .offs_tdata      (offs_tdata),
    .offs_tkeep      (pack_offs_tkeep),
    .offs_tlast      (offs_tlast)
  );

  // The low half of every offset beat is present. It is driven here, since
  // the partition's timing view has no arc for a constant output.
  assign offs_tkeep       = {pack_offs_tkeep[7:4], 4'hF};
  assign unused_pack_keep = ^pack_offs_tkeep[3:0];

  // ---------------------------------------------------------------------------
  // Registers and counters
  // ---------------------------------------------------------------------------

  svd_apb_port u_apb_port (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_core_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request_toggle (request_toggle),
    .held_address   (held_address),
    .held_wdata     (held_wdata),
    .held_write     (held_write),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error)
  );

  svd_reg_block u_reg_block (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_rst_n       (apb_core_rst_n),
    .request_toggle  (request_toggle),
    .held_address    (held_address),
    .held_wdata      (held_wdata),
    .held_write      (held_write),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .half_state      (half_state),
    .half_locked     (half_locked),
    .view_pointer    (view_pointer),
    .dma_pointer     (dma_pointer),
    .dma_overflow    (dma_overflow),
    .view_count      (view_count),
    .long_count      (long_count),
    .batch_count     (batch_count),
    .dma_count       (dma_count),
    .data_count      (data_count),
    .base_write      (base_write),
    .count_write     (count_write),
    .table_index     (table_index),
    .base_data       (base_data),
    .count_data      (count_data),
    .half0_read_base (half0_read_base),
    .half1_read_base (half1_read_base),
    .half0_buf_count (half0_buf_count),
    .half1_buf_count (half1_buf_count)
  );

  svd_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .view_increment  (view_increment),
    .long_increment  (long_increment),
    .batch_increment (batch_increment),
    .dma_increment   (dma_written),
    .data_tvalid     (data_tvalid),
    .data_tready     (data_tready),
    .view_count      (view_count),
    .long_count      (long_count),
    .batch_count     (batch_count),
    .dma_count       (dma_count),
    .data_count      (data_count)
  );

endmodule
