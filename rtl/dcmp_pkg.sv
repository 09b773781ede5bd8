// ============================================================================
// dcmp_pkg.sv : shared types and constants of dcmp
// ============================================================================

package dcmp_pkg;

  // ==========================================================================
  // Ingress beat kinds and commands
  // ==========================================================================

  localparam logic [1:0] BEAT_SEQ  = 2'd0;
  localparam logic [1:0] BEAT_LIT  = 2'd1;
  localparam logic [1:0] BEAT_CFG  = 2'd2;
  localparam logic [1:0] BEAT_DICT = 2'd3;

  localparam logic [3:0] OP_LOAD  = 4'd1;
  localparam logic [3:0] OP_OPEN  = 4'd2;
  localparam logic [3:0] OP_CLOSE = 4'd3;

  // ==========================================================================
  // Event codes
  // ==========================================================================

  localparam logic [3:0] EVT_LOAD_OK      = 4'd0;
  localparam logic [3:0] EVT_OPEN_OK      = 4'd1;
  localparam logic [3:0] EVT_CLOSE_OK     = 4'd2;
  localparam logic [3:0] EVT_LOAD_IN_USE  = 4'd3;
  localparam logic [3:0] EVT_OPEN_IS_OPEN = 4'd4;
  localparam logic [3:0] EVT_OPEN_NO_DICT = 4'd5;
  localparam logic [3:0] EVT_CLOSE_IDLE   = 4'd6;
  localparam logic [3:0] EVT_BAD_CMD      = 4'd7;
  localparam logic [3:0] EVT_NOT_OPEN     = 4'd8;
  localparam logic [3:0] EVT_BAD_OFFSET   = 4'd9;
  localparam logic [3:0] EVT_LIT_SHORT    = 4'd10;
  localparam logic [3:0] EVT_LIT_EXCESS   = 4'd11;
  localparam logic [3:0] EVT_LOAD_BAD     = 4'd12;
  localparam logic [3:0] EVT_BAD_BEAT     = 4'd13;

  // ==========================================================================
  // Sequence queue
  // ==========================================================================

  localparam logic [2:0] ENTRY_SEQ   = 3'd0;
  localparam logic [2:0] ENTRY_OPEN  = 3'd1;
  localparam logic [2:0] ENTRY_CLOSE = 3'd2;
  localparam logic [2:0] ENTRY_EVENT = 3'd3;
  localparam logic [2:0] ENTRY_END   = 3'd4;

  // Records are packed to the front of the entry at parse. The reach, offset
  // less litlen, lets the offset check compare the stream position directly.
  typedef struct packed {
    logic [15:0] litlen;
    logic [15:0] matlen;
    logic [16:0] reach;
    logic [16:0] total;
    logic        offset_zero;
    logic        offset_near;
    logic        offset_small;
    logic [4:0]  offset_low;
  } record_t;

  typedef struct packed {
    logic [2:0]         kind;
    logic [2:0]         tid;
    logic [1:0]         slot;
    logic [3:0]         code;
    logic               has_event;
    logic               last;
    logic [3:0]         present;
    record_t [3:0]      records;
  } queue_entry_t;

  // ==========================================================================
  // Production steps
  // ==========================================================================

  localparam logic [1:0] STEP_NONE    = 2'd0;
  localparam logic [1:0] STEP_DATA    = 2'd1;
  localparam logic [1:0] STEP_PRELOAD = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [2:0] tid;
    logic [3:0] start;
    logic [4:0] lead;
    logic [4:0] match;
    logic [4:0] trail;
    logic       short_mode;
    logic [3:0] distance;
    logic [3:0] source_lane;
    logic       low_prev;
    logic       high_prev;
    logic [7:0] read_low;
    logic [7:0] read_high;
    logic [7:0] word_low;
    logic [7:0] word_high;
    logic       complete;
    logic [2:0] write_bank;
    logic [7:0] write_word;
    logic       last;
    logic       credit;
    logic [1:0] lit_entry;
    logic [4:0] lit_byte;
    logic       lit_release;
    logic [2:0] lit_free;
    logic       event_valid;
    logic [3:0] event_code;
    logic [1:0] event_slot;
    logic       close_done;
  } step_t;

  // ==========================================================================
  // Aligned step, input of the context merge
  // ==========================================================================

  typedef struct packed {
    logic            valid;
    logic [1:0]      kind;
    logic [2:0]      tid;
    logic [7:0]      stream;
    logic [15:0]     lead_mask;
    logic [15:0]     match_mask;
    logic [15:0]     trail_mask;
    logic [15:0][4:0] index;
    logic            short_mode;
    logic            low_prev;
    logic            high_prev;
    logic            complete;
    logic [2:0]      write_bank;
    logic [7:0]      write_word;
    logic            last;
    logic            credit;
    logic            close_done;
    logic [127:0]    low_line;
    logic [127:0]    high_line;
    logic [127:0]    lit_line;
  } aligned_t;

endpackage
