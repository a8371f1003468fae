// Shared widths and record formats of the event digitizer.
package ferrite_pkg;

  // SIZES
  localparam int N_CHAN = 16;
  localparam int N_SLOT = 8;
  localparam int OFFSET_W = 13;                // codes from the event's open time
  localparam int TS_W = 40;
  localparam int EVNUM_W = 16;
  localparam int T0_W = 18;                    // signed, 1/16 code
  localparam int AMP_W = 16;
  localparam int REC_FIFO_DEPTH = 8;
  localparam int OUT_FIFO_DEPTH = 4;
  localparam int FRAME_W = 96;

  // RECORD FIFO ENTRY
  typedef struct packed {
    logic                               marker;
    logic                               cut;
    logic [EVNUM_W-1:0]                 event_num;
    logic [15:0]                        count;
    logic [3:0]                         rec_index;
    logic [3:0]                         chan;
    logic [N_SLOT-1:0]                  mask;
    logic [N_SLOT-1:0][OFFSET_W-1:0]    offset;
    logic [TS_W-1:0]                    timestamp;
    logic                               stale;
  } rec_t;

  // DISPATCHER TO COMBINER
  typedef enum logic [1:0] {
    MSG_HEADER = 2'd0,                         // first record of an event was handed out
    MSG_MARKER = 2'd1,                         // overflow marker from the record FIFO
    MSG_CLOSE  = 2'd2                          // event truncated: count is the records handed out
  } msg_kind_t;

  typedef struct packed {
    msg_kind_t          kind;
    logic               cut;
    logic               stale;
    logic [EVNUM_W-1:0] event_num;
    logic [15:0]        count;
    logic [TS_W-1:0]    timestamp;
  } evt_msg_t;

  // LANE RESULT
  typedef struct packed {
    logic [EVNUM_W-1:0]     event_num;
    logic [3:0]             chan;
    logic                   cut;
    logic signed [T0_W-1:0] t0;
    logic [AMP_W-1:0]       amp;
  } fit_t;

  // EVENT RECORD FLAGS, byte 0
  localparam int FLAG_CUT = 7;
  localparam int FLAG_OVERFLOW = 6;
  localparam int FLAG_MARKER = 5;

  // TABLE SELECT CODES
  localparam logic [2:0] TAB_GAIN = 3'd6;
  localparam logic [2:0] TAB_WALK = 3'd7;

endpackage
