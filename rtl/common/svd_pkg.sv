// ============================================================================
// svd_pkg.sv : shared sizes of the string-view decoder
// ============================================================================

package svd_pkg;

  // Gather bank
  localparam int BANK_QUEUE_DEPTH  = 24;
  localparam int BANK_RETURN_DEPTH = 6;
  localparam int BANKS             = 4;

  // Decode and pack
  localparam int VIEW_BUFFER_DEPTH = 8;
  localparam int LANES             = 3;
  localparam int SEQ_BITS          = 13;
  localparam int SLOT_BITS         = 8;

  // Staging memory
  localparam int STAGE_ADDR_BITS   = 15;
  localparam int BANK_ADDR_BITS    = 13;
  localparam int MAX_DMA_BEATS     = 1024;

  // Registers
  localparam int BASE_ENTRIES      = 64;
  localparam int BASE_BITS         = 15;

  // Scan chains per level
  localparam int BANK_CHAINS       = 1;
  localparam int PACK_CHAINS       = 8;
  localparam int OWN_CHAINS        = 3;
  localparam int TOP_CHAINS        = OWN_CHAINS + 4 * BANK_CHAINS + PACK_CHAINS;

  // Order queue entry, parser to packer, one per view
  typedef struct packed {
    logic        is_long;
    logic        batch_last;
    logic [15:0] length;
    logic [14:0] addr;
    logic [95:0] text;
  } order_entry_t;

endpackage
