// Shared types and constants of the tracking engine.
package chorus_pkg;

  localparam int NUM_CHANNELS = 24;
  localparam int ACC_WIDTH    = 28;
  localparam int CODE_DEPTH   = 16384;
  localparam int PROMPT_DELAY = 4;     // early to prompt, samples

  // MESSAGE KINDS
  localparam logic [2:0] MSG_MISSED         = 3'd0;   // start or stop whose count had passed
  localparam logic [2:0] MSG_UPDATE         = 3'd1;
  localparam logic [2:0] MSG_START          = 3'd2;
  localparam logic [2:0] MSG_STOP           = 3'd3;
  localparam logic [2:0] MSG_ADVANCE        = 3'd4;
  localparam logic [2:0] MSG_MISSED_ADVANCE = 3'd5;   // advance whose count had passed

  // RECORD TYPES
  localparam logic [3:0] REC_DUMP   = 4'd1;
  localparam logic [3:0] REC_TIC    = 4'd2;
  localparam logic [3:0] REC_MARKER = 4'd3;
  localparam logic [3:0] REC_RELEASE = 4'd4;   // dump buffer only, never a record

  localparam int DUMP_WORDS      = 19;  // dump buffer frames
  localparam int TIC_FRAME_WORDS = 3;
  localparam int MARKER_WORDS    = 3;
  localparam int RELEASE_WORDS   = 3;
  localparam int TIC_WORDS       = 8;   // TIC record

  // loop engine to channel
  typedef struct packed {
    logic [2:0]  kind;
    logic [4:0]  channel;
    logic [7:0]  target;       // update: dump index it applies to
    logic [47:0] arm;          // start, stop, advance: sample count
    logic [31:0] w_carr;
    logic [31:0] w_code;
    logic [31:0] w_sub;
    logic [31:0] dtheta;       // update: carrier phase step
    logic [13:0] chip;         // start phases, or advance steps
    logic [31:0] cfrac;
    logic [31:0] sub_phase;
    logic [31:0] carr_phase;
    logic [14:0] code_len;     // start, advance: L
    logic [3:0]  epochs;       // start: epochs per dump minus 1
    logic [31:0] sub_cycles;   // advance: signed cycle steps
    logic [31:0] carr_cycles;
  } upd_msg_t;

endpackage
