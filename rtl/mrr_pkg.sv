// ============================================================================
// mrr_pkg.sv
// Sizes, encodings and pipeline offsets of the registry
// ============================================================================

package mrr_pkg;

  // --------------------------------------------------------------------------
  // Table size
  // --------------------------------------------------------------------------

  parameter int FANOUT      = 8;
  parameter int NODES       = FANOUT * FANOUT;
  parameter int CAPACITY    = 16 * NODES;
  parameter int ROOT_KEYS   = FANOUT - 1;
  parameter int NODE_KEYS   = 15;

  parameter int SLOT_W      = 10;
  parameter int NODE_W      = 6;
  parameter int PAGE_W      = 32;
  parameter int ADDR_W      = 48;
  parameter int TENANT_W    = 10;
  parameter int TAG_W       = 10;
  parameter int ENDPOINT_W  = 12;
  parameter int GEN_W       = 6;

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------

  parameter int REC_LIMIT_LSB    = 0;
  parameter int REC_OWNER_LSB    = 32;
  parameter int REC_TENANT_LSB   = 44;
  parameter int REC_PERM_LSB     = 54;
  parameter int REC_GEN_LSB      = 57;
  parameter int REC_VALID_BIT    = 63;

  // --------------------------------------------------------------------------
  // Operations and response status
  // --------------------------------------------------------------------------

  parameter logic [1:0] OP_READ    = 2'd0;
  parameter logic [1:0] OP_WRITE   = 2'd1;
  parameter logic [1:0] OP_ATOMIC  = 2'd2;
  parameter logic [1:0] OP_DENIED  = 2'd3;

  parameter logic [1:0] ST_GRANTED      = 2'd0;
  parameter logic [1:0] ST_NO_APERTURE  = 2'd1;
  parameter logic [1:0] ST_PERMISSION   = 2'd2;
  parameter logic [1:0] ST_TENANT       = 2'd3;

  parameter int CREDITS     = 16;
  parameter int QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Update bus commands
  // --------------------------------------------------------------------------

  parameter logic [2:0] CMD_RANGE    = 3'd1;
  parameter logic [2:0] CMD_RELEASE  = 3'd2;
  parameter logic [2:0] CMD_RECORD   = 3'd3;
  parameter logic [2:0] CMD_BASE     = 3'd4;
  parameter logic [2:0] CMD_CONTROL  = 3'd5;

  parameter int CTRL_LOOKUP_EN_BIT      = 0;
  parameter int CTRL_ATOMIC_QUIESCE_BIT = 1;

  // --------------------------------------------------------------------------
  // Denial record from a slice
  // --------------------------------------------------------------------------

  parameter int LOG_W = 62;

  // --------------------------------------------------------------------------
  // Slice stage depths, in core cycles
  // --------------------------------------------------------------------------

  // upd_ port cycle to the AD cycle that leaves its reserve bubble
  parameter int STAGE_UPD_TO_AD   = 1;

  // Extra cycle of the range register behind the upd_ boundary register
  parameter int STAGE_RANGE_LOAD  = 1;

  // AD cycle to the node SRAM cycle (K1, K2, address register)
  parameter int STAGE_AD_TO_NODE  = 3;

  // Node SRAM cycle to the record SRAM cycle (N3, bank register)
  parameter int STAGE_NODE_TO_REC = 2;

  // Record SRAM cycle to the response at the port (CK, OUT)
  parameter int STAGE_REC_TO_RSP  = 3;

  parameter int STAGE_AD_TO_REC   = STAGE_AD_TO_NODE + STAGE_NODE_TO_REC;

  // --------------------------------------------------------------------------
  // Pipeline offsets, in core cycles
  // --------------------------------------------------------------------------

  // Cycles between the two reserve cycles of a node read-modify-write.
  // The read word is merged one cycle after the node SRAM read, so the
  // write can follow no sooner than two cycles after it.
  parameter int RMW_GAP      = 2;

  // Cycles from a RANGE command at the slice port until every lookup
  // admitted before it has passed the record read
  parameter int DRAIN_CYCLES = STAGE_UPD_TO_AD + STAGE_RANGE_LOAD + STAGE_AD_TO_REC;

endpackage
