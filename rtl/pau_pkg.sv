// Shared types and sizes of the pre-analysis unit.
package pau_pkg;

  // SIZES
  localparam int LANES = 20;          // candidates per pass: 12, 16 or 20; set from the trial run
  localparam int RQ_DEPTH = 3;        // row queue: two row slots and one close
  localparam int REC_DEPTH = 8;       // record FIFO entries and credits
  localparam int MAX_WBLK = 40;       // W/64 at 2560 pixels
  localparam int MAX_HROW = 180;      // H/8 at 1440 lines

  // FRAME SNAPSHOT
  // Committed configuration as the core takes it at a start of frame.
  typedef struct packed {
    logic [5:0]   wblk;               // W/64: words per quarter line, 2..40
    logic [7:0]   hrow;               // H/8, 8..180
    logic [13:0]  change_thr;         // best SAD above this marks a change
    logic [13:0]  static_thr;         // zero-motion SAD at or below this is static
    logic [6:0]   static_frames;      // static count needed for the static flag
    logic [11:0]  scene_thr;          // changed blocks for a scene change
    logic [15:0]  var_thr0;
    logic [15:0]  var_thr1;
    logic [15:0]  var_thr2;
    logic [127:0] qtable;             // 32 signed 4-bit quantizer offsets
  } snapshot_t;

  // ROW QUEUE ENTRY
  typedef struct packed {
    logic         close;              // 1: frame close, no block row
    logic         first;              // first entry of its frame
    logic         short_frame;        // close of a cut frame
    logic         has_ref;            // the frame has a reference
    logic [7:0]   tag;                // frame tag as sent on dec_tuser
    logic [5:0]   row;                // block row R
    logic         slot;               // current buffer slot of the row
    logic [3:0]   lines;              // real quarter lines in the row, 2..8
    snapshot_t    snap;
  } row_entry_t;

  // SEARCH RESULT TO DECISION
  typedef struct packed {
    logic         close;              // frame close: emit the frame record
    logic [6:0]   bx;
    logic [5:0]   by;
    logic [13:0]  best_sad;
    logic [6:0]   best_dx;            // dx + 32
    logic [4:0]   best_dy;            // dy + 8
    logic [13:0]  zero_sad;           // SAD of the (0,0) candidate
    logic         no_ref;             // block searched without a reference
    logic         short_frame;        // close: the frame was cut
    logic         ref_lost;           // close: the reference broke during the frame
  } result_t;

  // RECORD TYPES
  localparam logic [1:0] REC_BLOCK = 2'b00;
  localparam logic [1:0] REC_FRAME = 2'b01;

endpackage
