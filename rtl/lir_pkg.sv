// ============================================================================
// lir_pkg.sv           Sizes, field positions and slot types
// ============================================================================

package lir_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int RANGES_PER_NODE = 6;
  localparam int NODE_LEVELS     = 8;
  localparam int EXACT_WAYS      = 4;
  localparam int PORTS           = 64;

  localparam int PORT_W          = 6;
  localparam int VID_W           = 12;
  localparam int NODE_W          = 8;
  localparam int EXACT_INDEX_W   = 8;
  localparam int PRIO_W          = 3;
  localparam int SUBIF_W         = 11;
  localparam int INDEX_W         = 11;
  localparam int CTX_W           = 64;

  localparam int DESC_IN_W       = 96;
  localparam int DESC_OUT_W      = 92;
  localparam int NODE_BITS       = 256;
  localparam int HALF_BITS       = 128;
  localparam int EXACT_BITS      = 64;
  localparam int RECORD_BITS     = 39;
  localparam int RECORD_ADDR_W   = 11;
  localparam int RECORD_OUT_W    = 15;
  localparam int WORD_BITS       = 64;

  localparam logic [VID_W-1:0] ABSENT_VID = '1;

  // ==========================================================================
  // Descriptor in
  // ==========================================================================

  localparam int IN_PORT_LSB      = 90;
  localparam int IN_OUTER_PRESENT = 89;
  localparam int IN_INNER_PRESENT = 88;
  localparam int IN_OUTER_LSB     = 76;
  localparam int IN_INNER_LSB     = 64;

  // ==========================================================================
  // Node, exact entry and table entries
  // ==========================================================================

  localparam int NODE_SPLIT_LSB    = 244;
  localparam int NODE_LEFT_LSB     = 236;
  localparam int NODE_RIGHT_LSB    = 228;
  localparam int NODE_RANGE_TOP    = 227;
  localparam int RANGE_W           = 38;

  localparam int EXACT_VALID_BIT   = 41;
  localparam int EXACT_KEY_LSB     = 11;
  localparam int EXACT_KEY_W       = PORT_W + 2 * VID_W;
  localparam int EXACT_ENTRY_W     = 42;

  localparam int ROOT_VALID_BIT    = 8;
  localparam int DEFAULT_VALID_BIT = 11;

  // ==========================================================================
  // Result kinds
  // ==========================================================================

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_DEFAULT = 2'd1;
  localparam logic [1:0] KIND_RANGE   = 2'd2;
  localparam logic [1:0] KIND_EXACT   = 2'd3;

  // ==========================================================================
  // Token opcodes and read spaces
  // ==========================================================================

  localparam logic [2:0] OP_NODE_WRITE    = 3'd1;
  localparam logic [2:0] OP_EXACT_WRITE   = 3'd2;
  localparam logic [2:0] OP_RECORD_WRITE  = 3'd3;
  localparam logic [2:0] OP_DEFAULT_WRITE = 3'd4;
  localparam logic [2:0] OP_ROOT_COMMIT   = 3'd5;
  localparam logic [2:0] OP_READ          = 3'd6;
  localparam logic [2:0] OP_EXACT_CLEAR   = 3'd7;

  localparam logic [3:0] SPACE_EXACT      = 4'd8;
  localparam logic [3:0] SPACE_RECORD     = 4'd12;
  localparam logic [3:0] SPACE_DEFAULT    = 4'd13;

  // ==========================================================================
  // Types
  // ==========================================================================

  // Same bit order as the exact entry's key
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [VID_W-1:0]  outer;
    logic [VID_W-1:0]  inner;
  } key_t;

  typedef struct packed {
    logic [2:0]         op;
    logic [3:0]         sel;
    logic [1:0]         word;
    logic [INDEX_W-1:0] index;
  } command_t;

  typedef struct packed {
    logic [VID_W-1:0]   low;
    logic [VID_W-1:0]   high;
    logic [PRIO_W-1:0]  prio;
    logic [SUBIF_W-1:0] result;
  } range_t;

  typedef struct packed {
    logic               found;
    logic [PRIO_W-1:0]  prio;
    logic [SUBIF_W-1:0] result;
  } best_t;

  // Slot data, loaded only while the slot is occupied
  typedef struct packed {
    key_t             key;
    logic             exact_en;
    command_t         command;
    logic [CTX_W-1:0] ctx;
  } slot_t;

  // Between node levels: slot, best range so far and the next level's access
  typedef struct packed {
    logic              lookup;
    logic              token;
    logic              node_ce;
    logic              node_we;
    logic [NODE_W-1:0] node;
    best_t             best;
    slot_t             slot;
  } walk_t;

  // ==========================================================================
  // Token decode
  // ==========================================================================

  function automatic logic node_write(logic [2:0] op, logic [3:0] sel, logic [3:0] level);
    return op == OP_NODE_WRITE && sel == level;
  endfunction

  function automatic logic node_access(logic [2:0] op, logic [3:0] sel, logic [3:0] level);
    return (op == OP_NODE_WRITE || op == OP_READ) && sel == level;
  endfunction

endpackage
