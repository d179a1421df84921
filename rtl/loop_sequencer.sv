// Microcoded loop datapath that serves the dumps, TICs and commands of all channels.
module loop_sequencer
  import chorus_pkg::upd_msg_t, chorus_pkg::MSG_UPDATE, chorus_pkg::MSG_START, chorus_pkg::MSG_STOP,
         chorus_pkg::MSG_ADVANCE,
         chorus_pkg::REC_DUMP, chorus_pkg::REC_TIC, chorus_pkg::REC_MARKER, chorus_pkg::REC_RELEASE,
         chorus_pkg::NUM_CHANNELS, chorus_pkg::TIC_WORDS;
(
    input  logic        clk,
    input  logic        rst,

    // STATE RAM PORT A
    output logic        state_enable,
    output logic        state_write,
    output logic [9:0]  state_address,
    output logic [35:0] state_wdata,
    input  logic [35:0] state_q,

    // CONFIGURATION RAM PORT B
    output logic        config_enable,
    output logic [9:0]  config_address,
    input  logic [31:0] config_q,

    // FRAME SLOTS
    input  logic        frame_ready,
    input  logic [1:0]  frame_slot,
    input  logic        frame_loading,
    input  logic        dbuf_valid,
    output logic        frame_release,

    // COMMANDS
    input  logic        command_pending,
    input  logic [4:0]  command_channel,
    input  logic        command_stop,
    output logic        command_take,
    output logic        sweeping,          // context words being cleared after reset
    input  logic        bus_reading_state,  // the bus reads the state RAM's other port
    input  logic        bus_writing_config, // the bus writes the configuration RAM's other port

    // OUTPUTS
    output upd_msg_t    upd_msg,
    output logic        upd_valid,
    input  logic        upd_ready,
    output logic [31:0] q_data,
    output logic        q_valid,
    output logic        q_last,
    input  logic        q_ready,
    output logic [15:0] overruns,
    output logic        busy_backlog,

    // CARRIED OSCILLATOR STATE
    output logic [4:0]  carry_channel,
    output logic        carry_load,
    output logic [3:0]  carry_field,
    output logic [31:0] carry_data,
    output logic        carry_start,
    output logic [2:0]  carry_operation,
    output logic        carry_applied,
    output logic        carry_half,
    input  logic        carry_busy,
    output logic [2:0]  carry_select,
    input  logic [31:0] carry_result,
    output logic [31:0] carry_frozen,
    output logic [31:0] carry_jump
);

  // STATE WORDS OF A CHANNEL
  localparam logic [4:0] W_CONTEXT = 5'd0;
  localparam logic [4:0] W_CODE_LI = 5'd1;
  localparam logic [4:0] W_SUB_LI  = 5'd2;
  localparam logic [4:0] W_CARR_LI = 5'd3;
  localparam logic [4:0] W_F_LOW   = 5'd4;
  localparam logic [4:0] W_AUX     = 5'd5;    // [11:0] F[47:36], [27:12] channel overruns
  localparam logic [4:0] W_CARR    = 5'd6;
  localparam logic [4:0] W_CODE    = 5'd7;
  localparam logic [4:0] W_SUB     = 5'd8;
  localparam logic [4:0] W_R_PREV  = 5'd9;
  localparam logic [4:0] W_A_PREV  = 5'd10;
  localparam logic [4:0] W_B_PREV  = 5'd11;
  localparam logic [4:0] W_MASK_A  = 5'd12;
  localparam logic [4:0] W_MASK_B  = 5'd16;
  localparam logic [4:0] W_SETUP   = 5'd20;   // CODE_CFG at the start
  localparam logic [4:0] W_CBASE   = 5'd21;
  localparam logic [4:0] W_KBASE   = 5'd22;
  localparam logic [4:0] W_SBASE   = 5'd23;
  localparam logic [4:0] W_CHIPS_A = 5'd24;   // SEC_A0..3, then SEC_B0..3

  // STATE RAM REGIONS
  // Rows 0-767 hold 32 words per channel, 768-895 four frame slots,
  // 896-991 four extension words per channel and 992-1015 the resume word.
  // The delay check word of channel c lies in word 24 + c % 8 of frame slot
  // c / 8, rows no frame reaches, because the frame writer drops words past 23.
  localparam logic [2:0] REGION_CHANNEL = 3'd0, REGION_FRAME = 3'd1, REGION_EXTENSION = 3'd2,
                         REGION_RESUME = 3'd3, REGION_DELAY = 3'd4;

  // RESUME WORD OF A CHANNEL
  // [33:32] resume state, [31:0] count of the advance while discarding
  localparam logic [1:0] RESUME_NONE = 2'd0, RESUME_WAIT = 2'd1, RESUME_DISCARD = 2'd2, RESUME_SKIP = 2'd3;
  localparam logic [31:0] RESUME_ARM = 32'd65536;
  // The cancelling stop leaves R by more than the longest wait of a release
  // frame in the dump buffer (1.46 ms), or the channel finds it passed.
  localparam logic [31:0] STOP_ARM   = 32'd262144;

  // EXTENSION WORDS OF A CHANNEL
  localparam logic [4:0] E_AID_CODE = 5'd0;
  localparam logic [4:0] E_AID_SUB  = 5'd1;
  localparam logic [4:0] E_ARMED    = 5'd2;   // [33:32] pending start or stop, [31:0] its count
  localparam logic [4:0] E_SEC_CFG  = 5'd3;

  // DELAY CHECK WORD: [35:27] dumps of disagreement, [26:0] d in 2^-27 cycle
  localparam logic [8:0] CHECK_PATIENCE = 9'd256;

  // FRAME SLOT WORDS PAST THE FRAME, USED AS TEMPORARIES
  localparam logic [4:0] T_Z_RE    = 5'd20;   // z.re for the subcarrier lock indicator

  // CHANNEL REGISTERS
  localparam logic [4:0] C_ARM_LO     = 5'h01;
  localparam logic [4:0] C_ARM_HI     = 5'h02;
  localparam logic [4:0] C_CODE_CFG   = 5'h03;
  localparam logic [4:0] C_CARR_BASE  = 5'h04;
  localparam logic [4:0] C_CODE_BASE  = 5'h05;
  localparam logic [4:0] C_SUB_BASE   = 5'h06;
  localparam logic [4:0] C_START_CHIP = 5'h07;
  localparam logic [4:0] C_START_FRAC = 5'h08;
  localparam logic [4:0] C_START_SUB  = 5'h09;
  localparam logic [4:0] C_START_CARR = 5'h0A;
  localparam logic [4:0] C_GAIN_PLL_P = 5'h0B;
  localparam logic [4:0] C_GAIN_PLL_I = 5'h0C;
  localparam logic [4:0] C_GAIN_FLL   = 5'h0D;
  localparam logic [4:0] C_GAIN_DLL   = 5'h0E;
  localparam logic [4:0] C_GAIN_SLL   = 5'h0F;
  localparam logic [4:0] C_AID_CODE   = 5'h10;
  localparam logic [4:0] C_AID_SUB    = 5'h11;
  localparam logic [4:0] C_T_LOSS     = 5'h12;
  localparam logic [4:0] C_T_SUB      = 5'h13;
  localparam logic [4:0] C_T_CARR     = 5'h14;
  localparam logic [4:0] C_SEC_CFG    = 5'h15;
  localparam logic [4:0] C_SEC_A      = 5'h16;
  localparam logic [4:0] C_SUB_CHECK  = 5'h1E;

  // WORKING REGISTERS
  // Slots 2..15 hold the scaled accumulators at their own index.
  localparam logic [4:0] R_RR  = 5'd0;     // reference prompt R
  localparam logic [4:0] R_RI  = 5'd1;
  localparam logic [4:0] R_PAR = 5'd2;     // lower pilot prompt
  localparam logic [4:0] R_PAI = 5'd3;
  localparam logic [4:0] R_RPR = 5'd4;     // previous R
  localparam logic [4:0] R_RPI = 5'd5;
  localparam logic [4:0] R_PBR = 5'd6;     // upper pilot prompt
  localparam logic [4:0] R_PBI = 5'd7;
  // 8..15 early and late prompts Ea, La, Eb, Lb
  localparam logic [4:0] R_QAR = 5'd16;    // previous lower pilot prompt
  localparam logic [4:0] R_QAI = 5'd17;
  localparam logic [4:0] R_QBR = 5'd18;    // previous upper pilot prompt
  localparam logic [4:0] R_QBI = 5'd19;
  localparam logic [4:0] R_EPH = 5'd20;    // e_phase
  localparam logic [4:0] R_EFR = 5'd21;    // e_freq
  localparam logic [4:0] R_ESB = 5'd22;    // e_sub
  localparam logic [4:0] R_ECD = 5'd23;    // e_code
  localparam logic [4:0] R_DL  = 5'd24;    // dc[16:0]
  localparam logic [4:0] R_DH  = 5'd25;    // dc[31:17]
  localparam logic [4:0] R_CCD = 5'd26;    // corr_code
  localparam logic [4:0] R_CSB = 5'd27;    // subcarrier correction
  localparam logic [4:0] R_DRIFT = 5'd28;  // 2*W_s - 3*W_k, low 18 bits

  // MICROINSTRUCTION FIELDS
  localparam logic [4:0] B_ALWAYS = 5'd1, B_MARKER = 5'd2, B_BAD = 5'd3,
                         B_TIC = 5'd4, B_IDLE_TIC = 5'd5, B_UNLOCKED = 5'd6, B_IX_NE = 5'd7,
                         B_NO_SEARCH = 5'd8, B_SYNC_P = 5'd9, B_FIRST = 5'd10, B_UNSYNC_P = 5'd11,
                         B_UNSYNCED = 5'd12, B_LOST = 5'd13, B_DISPATCH = 5'd14, B_MORE_WORDS = 5'd15,
                         B_MORE_CHANNELS = 5'd16, B_NO_COMMAND = 5'd17, B_NOT_YET = 5'd18,
                         B_ARMED_STOP = 5'd19, B_MORE_FIELDS = 5'd20, B_SKIPPED = 5'd21,
                         B_MARKED = 5'd22, B_NOT_MARKABLE = 5'd23, B_ADVANCE_BUSY = 5'd24,
                         B_DISCARDING = 5'd25, B_BEFORE_LOSS = 5'd26, B_NOT_FIRED = 5'd27,
                         B_SLEWED = 5'd28, B_RELEASE_FRAME = 5'd29, B_FIRED_START = 5'd30,
                         B_NOT_RELEASING = 5'd31;

  localparam logic [1:0] REP_SHIFT = 2'd1, REP_COUNT = 2'd2;
  localparam logic [1:0] WAIT_CORDIC = 2'd1, WAIT_DIVIDER = 2'd2, WAIT_MESSAGE = 2'd3;
  localparam logic [1:0] OFF_CONST = 2'd0, OFF_INDEX = 2'd1, OFF_LAST = 2'd2, OFF_CHIP = 2'd3;
  localparam logic [3:0] SW_ACC = 4'd0, SW_PAIR = 4'd1, SW_CONTEXT = 4'd2, SW_AUX = 4'd3,
                         SW_MASK = 4'd4, SW_CONFIG = 4'd5, SW_ARMED = 4'd6, SW_WORD = 4'd7, SW_DELAY = 4'd8;
  localparam logic [2:0] RW_SAT = 3'd0, RW_ACC = 3'd1, RW_DL = 3'd2, RW_DH = 3'd3, RW_ANGLE = 3'd4,
                         RW_DIV = 3'd5, RW_HIGH = 3'd6, RW_LOW = 3'd7;
  localparam logic [3:0] MB_REG = 4'd0, MB_GAIN = 4'd1, MB_AID = 4'd2, MB_ONE = 4'd3,
                         MB_SIGN_A = 4'd4, MB_SIGN_B = 4'd5, MB_COSTAS = 4'd6, MB_AID_TOP = 4'd7,
                         MB_AID_TOP16 = 4'd8, MB_CHECK = 4'd9;
  localparam logic [1:0] MAC_NONE = 2'd0, MAC_CLEAR = 2'd1, MAC_ADD = 2'd2;
  localparam logic [2:0] NF_NONE = 3'd0, NF_DOT = 3'd1, NF_DIFF = 3'd2, NF_PAIR = 3'd3, NF_PAIR_HALF = 3'd4;
  localparam logic [3:0] A_NONE = 4'd0, A_CLEAR = 4'd1, A_LOAD = 4'd2, A_LOAD_U = 4'd3,
                         A_ADD = 4'd4, A_ADD_HIGH = 4'd5, A_ADD_CONFIG = 4'd6, A_SHIFT = 4'd7,
                         A_ROUND = 4'd8, A_INPUT = 4'd9, A_ADD_CONFIG_U = 4'd10, A_ADD_SLEW = 4'd11,
                         A_ADD_PARITY = 4'd12;
  localparam logic [1:0] S_PLUS = 2'd0, S_MINUS = 2'd1, S_MINUS_ONE = 2'd2, S_ARMED = 2'd3;
  localparam logic [3:0] F_TRANSITION = 4'd1, F_DOT = 4'd2, F_DIFF = 4'd3, F_REF = 4'd4,
                         F_LOST = 4'd5, F_SUB = 4'd6, F_CARR = 4'd7, F_FLIP = 4'd8, F_HALF = 4'd9,
                         F_ARMED = 4'd10;
  localparam logic [1:0] IX_SET = 2'd1, IX_INC = 2'd2, IX_SCALE = 2'd3;
  localparam logic [1:0] CD_Y = 2'd1, CD_X = 2'd2;
  localparam logic [1:0] DV_DIFF = 2'd1, DV_SUM = 2'd2;
  localparam logic [3:0] SC_NONE = 4'd0, SC_LAST_CHIP = 4'd1, SC_LAST_MASK = 4'd2, SC_CODE = 4'd3,
                         SC_MASK = 4'd4, SC_STEP = 4'd5, SC_CHIP = 4'd6, SC_RESULT = 4'd7,
                         SC_ADVANCE = 4'd8;
  localparam logic [5:0] X_HEADER = 6'd1, X_CONTEXT = 6'd2, X_AUX = 6'd3, X_SETUP = 6'd4,
                         X_LENGTHS = 6'd5, X_INIT = 6'd7, X_COMMIT = 6'd8,
                         X_DUMP_END = 6'd9, X_F_HIGH = 6'd10, X_AGREE = 6'd11, X_STOPPED = 6'd12,
                         X_FIRST_CHANNEL = 6'd13, X_NEXT_CHANNEL = 6'd14, X_SWEPT = 6'd15,
                         X_DUMP_INDEX = 6'd16, X_ARMED = 6'd17, X_RELEASE = 6'd18, X_SKIPPED = 6'd19,
                         X_CANCEL = 6'd20, X_CANCEL_ARMED = 6'd21, X_GIVE_UP = 6'd22, X_MARK = 6'd23,
                         X_RESUME_WORD = 6'd24, X_FRAME_COUNT = 6'd25, X_INTERRUPT = 6'd26,
                         X_DISCARD = 6'd27, X_MULTIPLY = 6'd28, X_MULTIPLY_SIGNED = 6'd29,
                         X_REDUCE = 6'd30, X_RELEASED = 6'd31, X_DELAY = 6'd32, X_DELAY_CLEAR = 6'd33,
                         X_LOSS_FROZEN = 6'd34, X_LOSS_ADVANCE = 6'd35;
  localparam logic [3:0] M_ARM_LO = 4'd1, M_ARM_HI = 4'd2, M_CFG = 4'd3, M_CARR = 4'd4,
                         M_CODE = 4'd5, M_SUB = 4'd6, M_CHIP = 4'd7, M_FRAC = 4'd8, M_SUB_PHASE = 4'd9,
                         M_CARR_PHASE = 4'd10, M_ADV_CODE = 4'd11, M_ADV_CHIP = 4'd12, M_ADV_SUB = 4'd13,
                         M_ADV_CARR = 4'd14,
                         M_INDEXED = 4'd15;   // the field numbered as the register at the index
  localparam logic [1:0] SEND_NONE = 2'd0, SEND_UPDATE = 2'd1, SEND_COMMAND = 2'd2, SEND_RESUME = 2'd3;
  localparam logic [1:0] Q_STATE = 2'd0, Q_HEADER = 2'd1, Q_SECOND = 2'd2, Q_CARRY = 2'd3;
  localparam logic [2:0] K_START = 3'd1, K_BOUNDARY = 3'd2, K_TIC = 3'd3, K_RELEASE = 3'd4, K_ADVANCE = 3'd5;
  localparam logic [3:0] K_COUNT = 4'd1, K_NEW_CARR = 4'd11, K_NEW_CODE = 4'd12, K_NEW_SUB = 4'd13;
  localparam logic [1:0] QL_NONE = 2'd0, QL_ALWAYS = 2'd1, QL_INDEX = 2'd2;

  typedef struct packed {
    logic [4:0] branch;
    logic [8:0] target;
    logic [1:0] repeat_mode;
    logic [4:0] count;         // repeat count, or index value
    logic       state_read;
    logic       state_write;
    logic [2:0] region;        // channel words, frame slot, channel extension, resume or delay word
    logic [1:0] offset_mode;
    logic [4:0] offset;
    logic [3:0] state_source;
    logic       config_read;
    logic       config_indexed;
    logic [4:0] config_offset;
    logic [4:0] read_a;
    logic [4:0] read_b;
    logic       reg_write;
    logic       reg_indexed;
    logic [4:0] reg_address;
    logic [2:0] reg_source;
    logic [1:0] mac;
    logic [3:0] mb_source;
    logic       mac_negate;
    logic       square;        // both factors from the register at the index
    logic       negate_late;   // negate when the index is a late slot
    logic [2:0] negate_flag;
    logic [3:0] acc_op;
    logic [1:0] acc_sign;
    logic [1:0] index_op;
    logic       pilot;         // 0 lower (a), 1 upper (b)
    logic [1:0] wait_for;
    logic [3:0] flag;
    logic [1:0] cordic;
    logic [1:0] divider;
    logic [3:0] secondary;
    logic [5:0] context_op;
    logic [3:0] message_load;
    logic       message_state; // W fields from the state RAM, else from the configuration
    logic [1:0] send;
    logic       push;
    logic [1:0] push_source;
    logic [1:0] push_last;
    logic       release_frame;
    logic [3:0] carry_field;   // load into the carried state, numbered as the channel registers
    logic       carry_indexed; // the field numbered as the index
    logic       carry_state;   // from the state RAM, else from the configuration
    logic [2:0] carry_op;
    logic       carry_wait;
  } uop_t;

  // INSTRUCTION BUILDERS
  function automatic uop_t op();
    uop_t u;
    u = '0;
    return u;
  endfunction

  function automatic uop_t go(input logic [4:0] condition, input logic [8:0] where);
    uop_t u;
    u = '0;
    u.branch = condition;
    u.target = where;
    return u;
  endfunction

  function automatic uop_t done();
    return go(B_ALWAYS, 9'd0);
  endfunction

  function automatic uop_t sread(input logic [4:0] word);
    uop_t u;
    u = '0;
    u.state_read = 1'b1;
    u.offset     = word;
    return u;
  endfunction

  function automatic uop_t sread_mode(input logic [4:0] word, input logic [1:0] mode);
    uop_t u;
    u = sread(word);
    u.offset_mode = mode;
    return u;
  endfunction

  function automatic uop_t fread(input logic [4:0] word, input logic [1:0] mode);
    uop_t u;
    u = sread_mode(word, mode);
    u.region = REGION_FRAME;
    return u;
  endfunction

  function automatic uop_t eread(input logic [4:0] word);
    uop_t u;
    u = sread(word);
    u.region = REGION_EXTENSION;
    return u;
  endfunction

  function automatic uop_t dread();
    uop_t u;
    u = sread(5'd0);
    u.region = REGION_DELAY;
    return u;
  endfunction

  function automatic uop_t dwrite();
    uop_t u;
    u = swrite(5'd0, SW_DELAY);
    u.region = REGION_DELAY;
    return u;
  endfunction

  function automatic uop_t ewrite(input logic [4:0] word, input logic [3:0] source);
    uop_t u;
    u = swrite(word, source);
    u.region = REGION_EXTENSION;
    return u;
  endfunction

  function automatic uop_t resume_read();
    uop_t u;
    u = sread(5'd0);
    u.region = REGION_RESUME;
    return u;
  endfunction

  function automatic uop_t resume_write(input logic [3:0] source);
    uop_t u;
    u = swrite(5'd0, source);
    u.region = REGION_RESUME;
    return u;
  endfunction

  function automatic uop_t swrite(input logic [4:0] word, input logic [3:0] source);
    uop_t u;
    u = '0;
    u.state_write  = 1'b1;
    u.offset       = word;
    u.state_source = source;
    return u;
  endfunction

  function automatic uop_t swrite_mode(input logic [4:0] word, input logic [3:0] source,
                                       input logic [1:0] mode);
    uop_t u;
    u = swrite(word, source);
    u.offset_mode = mode;
    return u;
  endfunction

  function automatic uop_t fwrite(input logic [4:0] word, input logic [3:0] source);
    uop_t u;
    u = swrite(word, source);
    u.region = REGION_FRAME;
    return u;
  endfunction

  function automatic uop_t pair(input logic [4:0] word, input logic [4:0] high, input logic [4:0] low);
    uop_t u;
    u = swrite(word, SW_PAIR);
    u.read_a = high;
    u.read_b = low;
    return u;
  endfunction

  function automatic uop_t cread(input logic [4:0] word);
    uop_t u;
    u = '0;
    u.config_read   = 1'b1;
    u.config_offset = word;
    return u;
  endfunction

  function automatic uop_t cread_index(input logic [4:0] word);
    uop_t u;
    u = cread(word);
    u.config_indexed = 1'b1;
    return u;
  endfunction

  function automatic uop_t rwrite(input logic [4:0] address, input logic [2:0] source);
    uop_t u;
    u = '0;
    u.reg_write   = 1'b1;
    u.reg_address = address;
    u.reg_source  = source;
    return u;
  endfunction

  // Product of two working registers, or of register a and another source.
  function automatic uop_t mul(input logic [4:0] a, input logic [4:0] b, input logic [1:0] mode,
                               input logic negate, input logic [2:0] flag_negate);
    uop_t u;
    u = '0;
    u.read_a      = a;
    u.read_b      = b;
    u.mac         = mode;
    u.mb_source   = MB_REG;
    u.mac_negate  = negate;
    u.negate_flag = flag_negate;
    return u;
  endfunction

  // Squares of the registers at the index, one per execution.
  function automatic uop_t squares(input logic late_negative, input logic [2:0] flag_negate,
                                   input logic [1:0] stepping, input logic [4:0] times);
    uop_t u;
    u = '0;
    u.mac         = MAC_ADD;
    u.mb_source   = MB_REG;
    u.square      = 1'b1;
    u.negate_late = late_negative;
    u.negate_flag = flag_negate;
    u.index_op    = stepping;
    u.repeat_mode = REP_COUNT;
    u.count       = times;
    return u;
  endfunction

  // Two cycles for products in flight to reach the accumulator.
  function automatic uop_t settle();
    return repeated(REP_COUNT, 5'd2);
  endfunction

  function automatic uop_t mulk(input logic [4:0] a, input logic [3:0] source, input logic [1:0] mode);
    uop_t u;
    u = '0;
    u.read_a    = a;
    u.mac       = mode;
    u.mb_source = source;
    return u;
  endfunction

  function automatic uop_t acc(input logic [3:0] operation, input logic [1:0] sign);
    uop_t u;
    u = '0;
    u.acc_op   = operation;
    u.acc_sign = sign;
    return u;
  endfunction

  function automatic uop_t shift(input logic [4:0] bits);
    uop_t u;
    u = acc(A_SHIFT, S_PLUS);
    u.repeat_mode = REP_COUNT;
    u.count       = bits;
    return u;
  endfunction

  function automatic uop_t flag(input logic [3:0] which);
    uop_t u;
    u = '0;
    u.flag = which;
    return u;
  endfunction

  function automatic uop_t ixop(input logic [1:0] operation, input logic [4:0] value);
    uop_t u;
    u = '0;
    u.index_op = operation;
    u.count    = value;
    return u;
  endfunction

  function automatic uop_t ctxop(input logic [5:0] operation);
    uop_t u;
    u = '0;
    u.context_op = operation;
    return u;
  endfunction

  function automatic uop_t sec(input logic [3:0] operation, input logic pilot);
    uop_t u;
    u = '0;
    u.secondary = operation;
    u.pilot     = pilot;
    return u;
  endfunction

  function automatic uop_t load(input logic [3:0] field, input logic from_state);
    uop_t u;
    u = '0;
    u.message_load  = field;
    u.message_state = from_state;
    return u;
  endfunction

  // The subcarrier word completes the update, so it is loaded as it is sent.
  function automatic uop_t load_and_send();
    uop_t u;
    u = '0;
    u.message_load  = M_SUB;
    u.message_state = 1'b1;
    u.send          = SEND_UPDATE;
    return u;
  endfunction

  function automatic uop_t push(input logic [1:0] source, input logic [1:0] last);
    uop_t u;
    u = '0;
    u.push        = 1'b1;
    u.push_source = source;
    u.push_last   = last;
    return u;
  endfunction

  function automatic uop_t waiting(input logic [1:0] unit);
    uop_t u;
    u = '0;
    u.wait_for = unit;
    return u;
  endfunction

  function automatic uop_t cordic_load(input logic [1:0] which);
    uop_t u;
    u = '0;
    u.cordic = which;
    return u;
  endfunction

  function automatic uop_t divide(input logic [1:0] which);
    uop_t u;
    u = '0;
    u.divider = which;
    return u;
  endfunction

  function automatic uop_t negate_by(input logic [2:0] which);
    uop_t u;
    u = '0;
    u.negate_flag = which;
    return u;
  endfunction

  // A CORDIC input is a floor shift, or a ceiling shift when the inputs are
  // negated for the half-turn fold, because -(v >> n) = ceil(-v / 2^n).
  function automatic uop_t input_shift(input logic [4:0] bits);
    uop_t u;
    u = acc(A_INPUT, S_PLUS);
    u.repeat_mode = REP_COUNT;
    u.count       = bits;
    return u;
  endfunction

  // rnd(x, 1): one more shift with the shifted-out bit added back
  function automatic uop_t round();
    return acc(A_ROUND, S_PLUS);
  endfunction

  function automatic uop_t finish_frame();
    uop_t u;
    u = done();
    u.release_frame = 1'b1;
    return u;
  endfunction

  function automatic uop_t send(input logic [1:0] kind);
    uop_t u;
    u = '0;
    u.send = kind;
    return u;
  endfunction

  function automatic uop_t anchor_load(input logic [3:0] field);
    uop_t u;
    u = '0;
    u.carry_field = field;
    u.carry_state = 1'b1;
    return u;
  endfunction

  // the start registers, numbered as they are, from the configuration
  function automatic uop_t anchor_load_index();
    uop_t u;
    u = '0;
    u.carry_indexed = 1'b1;
    return u;
  endfunction

  function automatic uop_t anchor(input logic [2:0] operation);
    uop_t u;
    u = '0;
    u.carry_op = operation;
    return u;
  endfunction

  function automatic uop_t anchor_wait();
    uop_t u;
    u = '0;
    u.carry_wait = 1'b1;
    return u;
  endfunction

  function automatic uop_t repeated(input logic [1:0] mode, input logic [4:0] times);
    uop_t u;
    u = '0;
    u.repeat_mode = mode;
    u.count       = times;
    return u;
  endfunction

  // PROGRAM ENTRY POINTS
  // Programs follow one another so that most steps fall through.
  localparam logic [8:0] P_DISPATCH  = 9'd0;
  localparam logic [8:0] P_FRAME     = 9'd1;
  localparam logic [8:0] P_ARMED     = P_FRAME + 9'd11;
  localparam logic [8:0] P_DUMP      = P_ARMED + 9'd10;
  localparam logic [8:0] P_SCALE     = P_DUMP + 9'd3;
  localparam logic [8:0] P_PREVIOUS  = P_SCALE + 9'd4;
  localparam logic [8:0] P_SEC_A     = P_PREVIOUS + 9'd10;
  localparam logic [8:0] P_SEC_B     = P_SEC_A + 9'd17;
  localparam logic [8:0] P_AGREE     = P_SEC_B + 9'd17;
  localparam logic [8:0] P_REFERENCE = P_AGREE + 9'd1;
  localparam logic [8:0] P_PLL       = P_REFERENCE + 9'd7;
  localparam logic [8:0] P_FLL       = P_PLL + 9'd7;
  localparam logic [8:0] P_SLL       = P_FLL + 9'd19;
  localparam logic [8:0] P_DLL       = P_SLL + 9'd21;
  localparam logic [8:0] P_CODE_LI   = P_DLL + 9'd14;
  localparam logic [8:0] P_SUB_LI    = P_CODE_LI + 9'd12;
  localparam logic [8:0] P_SUB_CMP   = P_SUB_LI + 9'd7;
  localparam logic [8:0] P_CARR_LI   = P_SUB_CMP + 9'd4;
  localparam logic [8:0] P_CARRIER   = P_CARR_LI + 9'd13;
  localparam logic [8:0] P_CODE      = P_CARRIER + 9'd13;
  localparam logic [8:0] P_SUB       = P_CODE + 9'd19;
  localparam logic [8:0] P_SUB_AID   = P_SUB + 9'd12;
  localparam logic [8:0] P_FINISH    = P_SUB_AID + 9'd15;
  localparam logic [8:0] P_UPDATE    = P_FINISH + 9'd4;
  localparam logic [8:0] P_RECORD    = P_UPDATE + 9'd4;
  localparam logic [8:0] P_IDLE_DUMP = P_RECORD + 9'd5;
  localparam logic [8:0] P_TIC       = P_IDLE_DUMP + 9'd3;
  localparam logic [8:0] P_IDLE_TIC  = P_TIC + 9'd5;
  localparam logic [8:0] P_MARKER    = P_IDLE_TIC + 9'd1;
  localparam logic [8:0] P_DROP      = P_MARKER + 9'd5;
  localparam logic [8:0] P_COMMAND   = P_DROP + 9'd1;
  localparam logic [8:0] P_BEGIN     = P_COMMAND + 9'd4;
  localparam logic [8:0] P_END       = P_BEGIN + 9'd26;
  localparam logic [8:0] P_SWEEP     = P_END + 9'd6;
  localparam logic [8:0] P_RESUME    = P_SWEEP + 9'd6;
  localparam logic [8:0] P_DELAY     = P_RESUME + 9'd51;
  localparam logic [8:0] P_DELAY_START = P_DELAY + 9'd11;
  localparam logic [8:0] P_CARRY_START = P_DELAY_START + 9'd10;

  // Offsets in the resume block: the release, then the dump of a marked channel.
  localparam logic [8:0] RS_CHANNEL = 9'd4, RS_REMARK = 9'd13, RS_GIVE_UP = 9'd16, RS_CANCEL = 9'd19,
                         RS_NEXT = 9'd25, RS_FRAME = 9'd27, RS_DISCARD = 9'd47, RS_SLEWED = 9'd49;

  // Secondary code search of one pilot.
  function automatic uop_t secondary_step(input logic pilot, input logic [4:0] step);
    logic [8:0] base, after;
    logic [4:0] mask, chips;
    base  = pilot ? P_SEC_B : P_SEC_A;
    after = base + 9'd17;
    mask  = pilot ? W_MASK_B : W_MASK_A;
    chips = pilot ? W_CHIPS_A + 5'd4 : W_CHIPS_A;
    case (step)
      5'd0:  secondary_step = go(B_NO_SEARCH, after) | sec(SC_NONE, pilot);
      5'd1:  secondary_step = go(B_SYNC_P, base + 9'd14) | sec(SC_NONE, pilot);
      5'd2:  secondary_step = go(B_FIRST, after);
      5'd3:  secondary_step = sread_mode(chips, OFF_LAST) | sec(SC_NONE, pilot);
      5'd4:  secondary_step = sread_mode(mask, OFF_LAST) | sec(SC_LAST_CHIP, pilot);
      5'd5:  secondary_step = sec(SC_LAST_MASK, pilot) | ixop(IX_SET, 5'd0);
      5'd6:  secondary_step = sread_mode(chips, OFF_INDEX);
      5'd7:  secondary_step = sread_mode(mask, OFF_INDEX) | sec(SC_CODE, pilot);
      5'd8:  secondary_step = sec(SC_MASK, pilot);
      5'd9:  secondary_step = sec(SC_STEP, pilot) | repeated(REP_COUNT, 5'd8);
      5'd10: secondary_step = swrite_mode(mask, SW_MASK, OFF_INDEX) | ixop(IX_INC, 5'd0) | sec(SC_NONE, pilot)
                    | go(B_MORE_WORDS, base + 9'd6);
      5'd11: secondary_step = sec(SC_RESULT, pilot);
      5'd12: secondary_step = go(B_UNSYNC_P, after) | sec(SC_NONE, pilot);
      5'd13: secondary_step = go(B_ALWAYS, base + 9'd15);
      5'd14: secondary_step = sec(SC_ADVANCE, pilot);
      5'd15: secondary_step = sread_mode(chips, OFF_CHIP) | sec(SC_NONE, pilot);
      default: secondary_step = sec(SC_CHIP, pilot);
    endcase
  endfunction

  // Products land in the accumulator two instructions after they are issued,
  // and RAM data is used in the instruction after its read.
  function automatic uop_t microcode(input logic [8:0] pc);
    case (pc)
      // DISPATCH AND FRAME HEADER
      P_DISPATCH:      microcode = go(B_DISPATCH, P_FRAME) | fread(5'd0, OFF_CONST);
      P_FRAME + 0:     microcode = ctxop(X_HEADER);
      P_FRAME + 1:     microcode = go(B_MARKER, P_MARKER);
      P_FRAME + 2:     microcode = go(B_BAD, P_DROP) | eread(E_ARMED);
      P_FRAME + 3:     microcode = ctxop(X_ARMED) | fread(5'd1, OFF_CONST);
      P_FRAME + 4:     microcode = go(B_NO_COMMAND, P_ARMED) | acc(A_LOAD_U, S_PLUS);
      P_FRAME + 5:     microcode = eread(E_ARMED);
      P_FRAME + 6:     microcode = acc(A_ADD, S_ARMED);
      P_FRAME + 7:     microcode = flag(F_ARMED);
      P_FRAME + 8:     microcode = go(B_NOT_YET, P_ARMED);
      P_FRAME + 9:     microcode = go(B_ARMED_STOP, P_END);
      P_FRAME + 10:    microcode = go(B_ALWAYS, P_BEGIN);

      // CHANNEL STATE OF THE FRAME
      P_ARMED + 0:     microcode = sread(W_CONTEXT);
      P_ARMED + 1:     microcode = ctxop(X_CONTEXT) | sread(W_AUX);
      P_ARMED + 2:     microcode = ctxop(X_AUX) | resume_read();
      P_ARMED + 3:     microcode = ctxop(X_RESUME_WORD) | fread(5'd1, OFF_CONST) | go(B_IDLE_TIC, P_IDLE_TIC);

      // CARRIED STATE AT THE BOUNDARY
      // The update due at this boundary is the last one sent, whose words are
      // still in the state words until this dump's filters replace them.
      P_ARMED + 4:     microcode = anchor_load(K_COUNT) | go(B_TIC, P_TIC);
      P_ARMED + 5:     microcode = sread(W_CARR);
      P_ARMED + 6:     microcode = anchor_load(K_NEW_CARR) | sread(W_CODE);
      P_ARMED + 7:     microcode = anchor_load(K_NEW_CODE) | sread(W_SUB);
      P_ARMED + 8:     microcode = anchor_load(K_NEW_SUB) | anchor(K_BOUNDARY);
      P_ARMED + 9:     microcode = go(B_MARKED, P_RESUME + RS_FRAME);

      // DUMP SETUP
      P_DUMP + 0:      microcode = go(B_UNLOCKED, P_IDLE_DUMP) | sread(W_SETUP);
      P_DUMP + 1:      microcode = ctxop(X_SETUP) | eread(E_SEC_CFG) | ixop(IX_SET, 5'd2);
      P_DUMP + 2:      microcode = ctxop(X_LENGTHS);

      // SCALING, ONE ACCUMULATOR PER PASS
      P_SCALE + 0:     microcode = fread(5'd3, OFF_INDEX);
      P_SCALE + 1:     microcode = acc(A_LOAD, S_PLUS);
      P_SCALE + 2:     microcode = acc(A_SHIFT, S_PLUS) | repeated(REP_SHIFT, 5'd0);
      P_SCALE + 3:     begin
                         uop_t u;
                         u = rwrite(5'd0, RW_SAT) | ixop(IX_SCALE, 5'd15) | go(B_IX_NE, P_SCALE);
                         u.reg_indexed = 1'b1;
                         microcode = u;
                       end

      // PREVIOUS PROMPTS AND TRANSITIONS
      P_PREVIOUS + 0:  microcode = sread(W_A_PREV);
      P_PREVIOUS + 1:  microcode = rwrite(R_QAR, RW_HIGH);
      P_PREVIOUS + 2:  microcode = rwrite(R_QAI, RW_LOW) | sread(W_B_PREV);
      P_PREVIOUS + 3:  microcode = rwrite(R_QBR, RW_HIGH) | mul(R_PAR, R_QAR, MAC_CLEAR, 1'b0, NF_NONE);
      P_PREVIOUS + 4:  microcode = rwrite(R_QBI, RW_LOW) | mul(R_PAI, R_QAI, MAC_ADD, 1'b0, NF_NONE)
                              | sread(W_R_PREV);
      P_PREVIOUS + 5:  microcode = rwrite(R_RPR, RW_HIGH) | mul(R_PBR, R_QBR, MAC_CLEAR, 1'b0, NF_NONE);
      P_PREVIOUS + 6:  microcode = rwrite(R_RPI, RW_LOW) | mul(R_PBI, R_QBI, MAC_ADD, 1'b0, NF_NONE);
      P_PREVIOUS + 7:  microcode = flag(F_TRANSITION) | sec(SC_NONE, 1'b0);
      P_PREVIOUS + 8:  microcode = pair(W_A_PREV, R_PAR, R_PAI);
      P_PREVIOUS + 9:  microcode = flag(F_TRANSITION) | sec(SC_NONE, 1'b1);

      // SECONDARY CODES
      P_SEC_A + 0:    microcode = secondary_step(1'b0, 5'd0);
      P_SEC_A + 1:    microcode = secondary_step(1'b0, 5'd1);
      P_SEC_A + 2:    microcode = secondary_step(1'b0, 5'd2);
      P_SEC_A + 3:    microcode = secondary_step(1'b0, 5'd3);
      P_SEC_A + 4:    microcode = secondary_step(1'b0, 5'd4);
      P_SEC_A + 5:    microcode = secondary_step(1'b0, 5'd5);
      P_SEC_A + 6:    microcode = secondary_step(1'b0, 5'd6);
      P_SEC_A + 7:    microcode = secondary_step(1'b0, 5'd7);
      P_SEC_A + 8:    microcode = secondary_step(1'b0, 5'd8);
      P_SEC_A + 9:    microcode = secondary_step(1'b0, 5'd9);
      P_SEC_A + 10:   microcode = secondary_step(1'b0, 5'd10);
      P_SEC_A + 11:   microcode = secondary_step(1'b0, 5'd11);
      P_SEC_A + 12:   microcode = secondary_step(1'b0, 5'd12);
      P_SEC_A + 13:   microcode = secondary_step(1'b0, 5'd13);
      P_SEC_A + 14:   microcode = secondary_step(1'b0, 5'd14);
      P_SEC_A + 15:   microcode = secondary_step(1'b0, 5'd15);
      P_SEC_A + 16:   microcode = secondary_step(1'b0, 5'd16);
      P_SEC_B + 0:    microcode = secondary_step(1'b1, 5'd0);
      P_SEC_B + 1:    microcode = secondary_step(1'b1, 5'd1);
      P_SEC_B + 2:    microcode = secondary_step(1'b1, 5'd2);
      P_SEC_B + 3:    microcode = secondary_step(1'b1, 5'd3);
      P_SEC_B + 4:    microcode = secondary_step(1'b1, 5'd4);
      P_SEC_B + 5:    microcode = secondary_step(1'b1, 5'd5);
      P_SEC_B + 6:    microcode = secondary_step(1'b1, 5'd6);
      P_SEC_B + 7:    microcode = secondary_step(1'b1, 5'd7);
      P_SEC_B + 8:    microcode = secondary_step(1'b1, 5'd8);
      P_SEC_B + 9:    microcode = secondary_step(1'b1, 5'd9);
      P_SEC_B + 10:   microcode = secondary_step(1'b1, 5'd10);
      P_SEC_B + 11:   microcode = secondary_step(1'b1, 5'd11);
      P_SEC_B + 12:   microcode = secondary_step(1'b1, 5'd12);
      P_SEC_B + 13:   microcode = secondary_step(1'b1, 5'd13);
      P_SEC_B + 14:   microcode = secondary_step(1'b1, 5'd14);
      P_SEC_B + 15:   microcode = secondary_step(1'b1, 5'd15);
      P_SEC_B + 16:   microcode = secondary_step(1'b1, 5'd16);

      // PILOT AGREEMENT
      P_AGREE:         microcode = ctxop(X_AGREE);

      // REFERENCE PROMPT R
      P_REFERENCE + 0: microcode = mulk(R_PAR, MB_SIGN_A, MAC_CLEAR);
      P_REFERENCE + 1: microcode = mulk(R_PBR, MB_SIGN_B, MAC_ADD);
      P_REFERENCE + 2: microcode = mulk(R_PAI, MB_SIGN_A, MAC_CLEAR);
      P_REFERENCE + 3: microcode = mulk(R_PBI, MB_SIGN_B, MAC_ADD);
      P_REFERENCE + 4: microcode = rwrite(R_RR, RW_ACC) | flag(F_REF);
      P_REFERENCE + 5: microcode = flag(F_FLIP) | pair(W_B_PREV, R_PBR, R_PBI);
      P_REFERENCE + 6: microcode = rwrite(R_RI, RW_ACC);

      // PLL DISCRIMINATOR
      P_PLL + 0:       microcode = mulk(R_RI, MB_COSTAS, MAC_CLEAR);
      P_PLL + 1:       microcode = mulk(R_RR, MB_COSTAS, MAC_CLEAR);
      P_PLL + 2:       microcode = op();
      P_PLL + 3:       microcode = cordic_load(CD_Y);
      P_PLL + 4:       microcode = cordic_load(CD_X);
      P_PLL + 5:       microcode = waiting(WAIT_CORDIC);
      P_PLL + 6:       microcode = rwrite(R_EPH, RW_ANGLE);

      // FLL DISCRIMINATOR
      P_FLL + 0:       microcode = go(B_FIRST, P_FLL + 9'd17);
      P_FLL + 1:       microcode = mul(R_RPR, R_RR, MAC_CLEAR, 1'b0, NF_NONE);
      P_FLL + 2:       microcode = mul(R_RPI, R_RI, MAC_ADD, 1'b0, NF_NONE);
      P_FLL + 3:       microcode = settle();
      P_FLL + 4:       microcode = flag(F_DOT);
      P_FLL + 5:       microcode = mul(R_RPR, R_RI, MAC_CLEAR, 1'b0, NF_DOT);
      P_FLL + 6:       microcode = mul(R_RPI, R_RR, MAC_ADD, 1'b1, NF_DOT);
      P_FLL + 7:       microcode = settle();
      P_FLL + 8:       microcode = input_shift(5'd11);
      P_FLL + 9:       microcode = cordic_load(CD_Y);
      P_FLL + 10:      microcode = mul(R_RPR, R_RR, MAC_CLEAR, 1'b0, NF_DOT);
      P_FLL + 11:      microcode = mul(R_RPI, R_RI, MAC_ADD, 1'b0, NF_DOT);
      P_FLL + 12:      microcode = settle();
      P_FLL + 13:      microcode = input_shift(5'd11);
      P_FLL + 14:      microcode = cordic_load(CD_X);
      P_FLL + 15:      microcode = waiting(WAIT_CORDIC);
      P_FLL + 16:      microcode = rwrite(R_EFR, RW_ANGLE) | go(B_ALWAYS, P_SLL);
      P_FLL + 17:      microcode = acc(A_CLEAR, S_PLUS);
      P_FLL + 18:      microcode = rwrite(R_EFR, RW_ACC);

      // SLL DISCRIMINATOR
      P_SLL + 0:       microcode = go(B_UNSYNCED, P_DLL);
      P_SLL + 1:       microcode = mul(R_PBR, R_PAR, MAC_CLEAR, 1'b0, NF_PAIR);
      P_SLL + 2:       microcode = mul(R_PBI, R_PAI, MAC_ADD, 1'b0, NF_PAIR);
      P_SLL + 3:       microcode = settle();
      P_SLL + 4:       microcode = flag(F_HALF) | fwrite(T_Z_RE, SW_ACC);
      P_SLL + 5:       microcode = mul(R_PBI, R_PAR, MAC_CLEAR, 1'b0, NF_PAIR_HALF);
      P_SLL + 6:       microcode = mul(R_PBR, R_PAI, MAC_ADD, 1'b1, NF_PAIR_HALF);
      P_SLL + 7:       microcode = settle();
      P_SLL + 8:       microcode = input_shift(5'd9);
      P_SLL + 9:       microcode = cordic_load(CD_Y);
      P_SLL + 10:      microcode = mul(R_PBR, R_PAR, MAC_CLEAR, 1'b0, NF_PAIR_HALF);
      P_SLL + 11:      microcode = mul(R_PBI, R_PAI, MAC_ADD, 1'b0, NF_PAIR_HALF);
      P_SLL + 12:      microcode = settle();
      P_SLL + 13:      microcode = input_shift(5'd9);
      P_SLL + 14:      microcode = cordic_load(CD_X);
      P_SLL + 15:      microcode = waiting(WAIT_CORDIC);
      P_SLL + 16:      microcode = rwrite(R_ESB, RW_ANGLE);
      P_SLL + 17:      microcode = mulk(R_ESB, MB_ONE, MAC_CLEAR);
      P_SLL + 18:      microcode = settle();
      P_SLL + 19:      microcode = shift(5'd1);
      P_SLL + 20:      microcode = rwrite(R_ESB, RW_ACC);

      // DLL DISCRIMINATOR
      // Early slots 8, 9, 12, 13 and late slots 10, 11, 14, 15 differ in index bit 1.
      P_DLL + 0:       microcode = ixop(IX_SET, 5'd8) | acc(A_CLEAR, S_PLUS);
      P_DLL + 1:       microcode = squares(1'b1, NF_NONE, IX_INC, 5'd8);
      P_DLL + 2:       microcode = settle();
      P_DLL + 3:       microcode = flag(F_DIFF);
      P_DLL + 4:       microcode = ixop(IX_SET, 5'd8) | acc(A_CLEAR, S_PLUS);
      P_DLL + 5:       microcode = squares(1'b1, NF_DIFF, IX_INC, 5'd8);
      P_DLL + 6:       microcode = settle();
      P_DLL + 7:       microcode = divide(DV_DIFF);
      P_DLL + 8:       microcode = ixop(IX_SET, 5'd8) | acc(A_CLEAR, S_PLUS);
      P_DLL + 9:       microcode = squares(1'b0, NF_NONE, IX_INC, 5'd8);
      P_DLL + 10:      microcode = settle();
      P_DLL + 11:      microcode = divide(DV_SUM);
      P_DLL + 12:      microcode = waiting(WAIT_DIVIDER);
      P_DLL + 13:      microcode = rwrite(R_ECD, RW_DIV) | go(B_UNLOCKED, P_FINISH);

      // CODE LOCK INDICATOR
      // The indicators wrap at 36 bits, so each compare reloads the stored word.
      P_CODE_LI + 0:   microcode = ixop(IX_SET, 5'd2) | acc(A_CLEAR, S_PLUS);
      P_CODE_LI + 1:   microcode = squares(1'b0, NF_NONE, IX_SCALE, 5'd4) | sread(W_CODE_LI);
      P_CODE_LI + 2:   microcode = settle();
      P_CODE_LI + 3:   microcode = acc(A_ADD, S_MINUS);
      P_CODE_LI + 4:   microcode = shift(5'd4);
      P_CODE_LI + 5:   microcode = acc(A_ADD, S_PLUS);
      P_CODE_LI + 6:   microcode = swrite(W_CODE_LI, SW_ACC) | cread(C_T_LOSS);
      P_CODE_LI + 7:   microcode = sread(W_CODE_LI);
      P_CODE_LI + 8:   microcode = acc(A_LOAD, S_PLUS);
      P_CODE_LI + 9:   microcode = shift(5'd4);
      P_CODE_LI + 10:  microcode = acc(A_ADD_CONFIG, S_MINUS);
      P_CODE_LI + 11:  microcode = flag(F_LOST) | go(B_UNSYNCED, P_SUB_CMP);

      // SUBCARRIER LOCK INDICATOR
      P_SUB_LI + 0:    microcode = fread(T_Z_RE, OFF_CONST) | acc(A_CLEAR, S_PLUS);
      P_SUB_LI + 1:    microcode = acc(A_ADD, S_PLUS) | repeated(REP_COUNT, 5'd4);
      P_SUB_LI + 2:    microcode = sread(W_SUB_LI);
      P_SUB_LI + 3:    microcode = acc(A_ADD, S_MINUS);
      P_SUB_LI + 4:    microcode = shift(5'd4);
      P_SUB_LI + 5:    microcode = acc(A_ADD, S_PLUS);
      P_SUB_LI + 6:    microcode = swrite(W_SUB_LI, SW_ACC);
      P_SUB_CMP + 0:   microcode = sread(W_SUB_LI);
      P_SUB_CMP + 1:   microcode = acc(A_LOAD, S_PLUS);
      P_SUB_CMP + 2:   microcode = shift(5'd4) | cread(C_T_SUB);
      P_SUB_CMP + 3:   microcode = acc(A_ADD_CONFIG, S_MINUS_ONE);

      // CARRIER LOCK INDICATOR AND LOCK STATE
      P_CARR_LI + 0:   microcode = mul(R_RR, R_RR, MAC_CLEAR, 1'b0, NF_NONE) | flag(F_SUB);
      P_CARR_LI + 1:   microcode = mul(R_RI, R_RI, MAC_ADD, 1'b1, NF_NONE) | sread(W_CARR_LI);
      P_CARR_LI + 2:   microcode = settle();
      P_CARR_LI + 3:   microcode = acc(A_ADD, S_MINUS);
      P_CARR_LI + 4:   microcode = shift(5'd4);
      P_CARR_LI + 5:   microcode = acc(A_ADD, S_PLUS);
      P_CARR_LI + 6:   microcode = swrite(W_CARR_LI, SW_ACC) | cread(C_T_CARR);
      P_CARR_LI + 7:   microcode = sread(W_CARR_LI);
      P_CARR_LI + 8:   microcode = acc(A_LOAD, S_PLUS);
      P_CARR_LI + 9:   microcode = shift(5'd4) | dread();
      P_CARR_LI + 10:  microcode = acc(A_ADD_CONFIG, S_MINUS_ONE) | cread(C_SUB_CHECK);
      P_CARR_LI + 11:  microcode = flag(F_CARR) | ctxop(X_DELAY);
      P_CARR_LI + 12:  microcode = ctxop(X_COMMIT) | go(B_LOST, P_FINISH);

      // CARRIER FILTER
      P_CARRIER + 0:   microcode = sread(W_F_LOW) | cread(C_GAIN_PLL_I);
      P_CARRIER + 1:   microcode = acc(A_LOAD_U, S_PLUS) | mulk(R_EPH, MB_GAIN, MAC_ADD) | cread(C_GAIN_FLL);
      P_CARRIER + 2:   microcode = acc(A_ADD_HIGH, S_PLUS) | mulk(R_EFR, MB_GAIN, MAC_ADD) | cread(C_GAIN_PLL_P);
      P_CARRIER + 3:   microcode = mulk(R_EPH, MB_GAIN, MAC_ADD);
      P_CARRIER + 4:   microcode = op();
      P_CARRIER + 5:   microcode = swrite(W_F_LOW, SW_ACC) | ctxop(X_F_HIGH);
      P_CARRIER + 6:   microcode = shift(5'd16);
      P_CARRIER + 7:   microcode = rwrite(R_DL, RW_DL) | sread(W_CBASE);
      P_CARRIER + 8:   microcode = acc(A_ADD, S_PLUS);
      P_CARRIER + 9:   microcode = swrite(W_CARR, SW_ACC);
      P_CARRIER + 10:  microcode = acc(A_ADD, S_MINUS);
      P_CARRIER + 11:  microcode = shift(5'd17);
      P_CARRIER + 12:  microcode = rwrite(R_DH, RW_DH);

      // CODE FILTER
      // With dc = dh*2^17 + dl and AID = a17*2^17 + a, rnd(dc*AID, 24) is
      // rnd(dh*a + floor(dl*a / 2^17) + a17*dc, 7), and a17*dc is added as
      // dh*a17*2^16 twice plus dl*a17 so that every factor fits 18 bits.
      P_CODE + 0:      microcode = cread(C_GAIN_DLL) | eread(E_AID_CODE);
      P_CODE + 1:      microcode = mulk(R_ECD, MB_GAIN, MAC_CLEAR) | negate_by(NF_DIFF);
      P_CODE + 2:      microcode = settle();
      P_CODE + 3:      microcode = shift(5'd15);
      P_CODE + 4:      microcode = round();
      P_CODE + 5:      microcode = rwrite(R_CCD, RW_ACC) | mulk(R_DL, MB_AID, MAC_CLEAR);
      P_CODE + 6:      microcode = settle();
      P_CODE + 7:      microcode = shift(5'd17);
      P_CODE + 8:      microcode = mulk(R_DH, MB_AID, MAC_ADD);
      P_CODE + 9:      microcode = mulk(R_DH, MB_AID_TOP16, MAC_ADD);
      P_CODE + 10:     microcode = mulk(R_DH, MB_AID_TOP16, MAC_ADD);
      P_CODE + 11:     microcode = mulk(R_DL, MB_AID_TOP, MAC_ADD);
      P_CODE + 12:     microcode = settle() | sread(W_KBASE);
      P_CODE + 13:     microcode = shift(5'd6);
      P_CODE + 14:     microcode = round();
      P_CODE + 15:     microcode = acc(A_ADD, S_PLUS);
      P_CODE + 16:     microcode = mulk(R_CCD, MB_ONE, MAC_ADD);
      P_CODE + 17:     microcode = settle();
      P_CODE + 18:     microcode = swrite(W_CODE, SW_ACC) | go(B_UNSYNCED, P_SUB + 9'd6);

      // SUBCARRIER FILTER
      P_SUB + 0:       microcode = cread(C_GAIN_SLL);
      P_SUB + 1:       microcode = mulk(R_ESB, MB_GAIN, MAC_CLEAR);
      P_SUB + 2:       microcode = settle();
      P_SUB + 3:       microcode = shift(5'd15);
      P_SUB + 4:       microcode = round();
      P_SUB + 5:       microcode = rwrite(R_CSB, RW_ACC) | go(B_ALWAYS, P_SUB_AID);
      P_SUB + 6:       microcode = mulk(R_CCD, MB_ONE, MAC_CLEAR);
      P_SUB + 7:       microcode = settle();
      P_SUB + 8:       microcode = shift(5'd1);
      P_SUB + 9:       microcode = mulk(R_CCD, MB_ONE, MAC_ADD);
      P_SUB + 10:      microcode = settle();
      P_SUB + 11:      microcode = rwrite(R_CSB, RW_ACC);
      P_SUB_AID + 0:   microcode = eread(E_AID_SUB);
      P_SUB_AID + 1:   microcode = mulk(R_DL, MB_AID, MAC_CLEAR);
      P_SUB_AID + 2:   microcode = settle();
      P_SUB_AID + 3:   microcode = shift(5'd17);
      P_SUB_AID + 4:   microcode = mulk(R_DH, MB_AID, MAC_ADD);
      P_SUB_AID + 5:   microcode = mulk(R_DH, MB_AID_TOP16, MAC_ADD);
      P_SUB_AID + 6:   microcode = mulk(R_DH, MB_AID_TOP16, MAC_ADD);
      P_SUB_AID + 7:   microcode = mulk(R_DL, MB_AID_TOP, MAC_ADD);
      P_SUB_AID + 8:   microcode = settle() | sread(W_SBASE);
      P_SUB_AID + 9:   microcode = shift(5'd6);
      P_SUB_AID + 10:  microcode = round();
      P_SUB_AID + 11:  microcode = acc(A_ADD, S_PLUS);
      P_SUB_AID + 12:  microcode = mulk(R_CSB, MB_ONE, MAC_ADD);
      P_SUB_AID + 13:  microcode = settle();
      P_SUB_AID + 14:  microcode = swrite(W_SUB, SW_ACC) | go(B_ALWAYS, P_DELAY);

      // CHANNEL STATE WRITE-BACK
      P_FINISH + 0:    microcode = ctxop(X_DUMP_END);
      P_FINISH + 1:    microcode = swrite(W_CONTEXT, SW_CONTEXT);
      P_FINISH + 2:    microcode = swrite(W_AUX, SW_AUX);
      P_FINISH + 3:    microcode = pair(W_R_PREV, R_RR, R_RI) | go(B_UNLOCKED, P_RECORD);

      // UPDATE MESSAGE
      P_UPDATE + 0:    microcode = waiting(WAIT_MESSAGE) | sread(W_CARR);
      P_UPDATE + 1:    microcode = load(M_CARR, 1'b1) | sread(W_CODE);
      P_UPDATE + 2:    microcode = load(M_CODE, 1'b1) | sread(W_SUB);
      P_UPDATE + 3:    microcode = load_and_send();

      // DUMP RECORD
      P_RECORD + 0:    microcode = push(Q_HEADER, QL_NONE) | fread(5'd1, OFF_CONST);
      P_RECORD + 1:    microcode = push(Q_STATE, QL_NONE) | fread(5'd2, OFF_CONST);
      P_RECORD + 2:    microcode = push(Q_SECOND, QL_NONE) | fread(5'd3, OFF_CONST) | ixop(IX_SET, 5'd0);
      P_RECORD + 3:    microcode = push(Q_STATE, QL_INDEX) | fread(5'd4, OFF_INDEX) | ixop(IX_INC, 5'd7)
                              | go(B_IX_NE, P_RECORD + 9'd3);
      P_RECORD + 4:    microcode = finish_frame();

      // DUMP OF A CHANNEL THAT IS NOT RUNNING
      P_IDLE_DUMP + 0: microcode = ctxop(X_DUMP_INDEX);
      P_IDLE_DUMP + 1: microcode = swrite(W_CONTEXT, SW_CONTEXT);
      P_IDLE_DUMP + 2: microcode = swrite(W_AUX, SW_AUX) | go(B_ALWAYS, P_RECORD);

      // TIC RECORD
      // The phases and cycle counts come from the carried state at the TIC
      // count, words 2 to 7 of the record.
      P_TIC + 0:       microcode = swrite(W_AUX, SW_AUX) | anchor(K_TIC);
      P_TIC + 1:       microcode = push(Q_HEADER, QL_NONE) | fread(5'd1, OFF_CONST) | anchor_wait();
      P_TIC + 2:       microcode = push(Q_STATE, QL_NONE) | fread(5'd2, OFF_CONST) | ixop(IX_SET, 5'd2);
      P_TIC + 3:       microcode = push(Q_CARRY, QL_INDEX) | ixop(IX_INC, 5'd7) | go(B_IX_NE, P_TIC + 9'd3);
      P_TIC + 4:       microcode = finish_frame();

      // TIC OF A CHANNEL THAT IS NOT RUNNING
      // A channel that the engine counts as stopped can still run in the
      // sample domain, where its carried state no longer follows it, so no
      // record is written and only the overrun counts.
      P_IDLE_TIC:      microcode = swrite(W_AUX, SW_AUX) | finish_frame();

      // MARKER
      // A release frame shares the marker's branch, because neither names a channel.
      P_MARKER + 0:    microcode = fread(5'd0, OFF_CONST) | go(B_RELEASE_FRAME, P_RESUME);
      P_MARKER + 1:    microcode = push(Q_STATE, QL_NONE) | fread(5'd1, OFF_CONST);
      P_MARKER + 2:    microcode = push(Q_STATE, QL_NONE) | fread(5'd2, OFF_CONST);
      P_MARKER + 3:    microcode = push(Q_STATE, QL_ALWAYS);
      P_MARKER + 4:    microcode = finish_frame();

      P_DROP:          microcode = finish_frame();

      // START AND STOP COMMANDS
      // The message fields are numbered as their registers: ARM_LO to
      // START_CARR for a start, ARM_LO and ARM_HI for a stop. The message
      // leaves at once, and the loop state changes at the channel's first
      // frame past the armed count, where the old run ends.
      P_COMMAND + 0:   microcode = waiting(WAIT_MESSAGE) | cread(C_ARM_LO) | ixop(IX_SET, 5'd1);
      P_COMMAND + 1:   microcode = load(M_INDEXED, 1'b0) | cread_index(5'd1) | ixop(IX_INC, 5'd0)
                              | go(B_MORE_FIELDS, P_COMMAND + 9'd1);
      P_COMMAND + 2:   microcode = cread(C_ARM_LO);
      P_COMMAND + 3:   microcode = ewrite(E_ARMED, SW_ARMED) | send(SEND_COMMAND) | done();

      // NEW RUN
      // The start registers are read here, when the run begins.
      P_BEGIN + 0:     microcode = cread(C_CODE_CFG);
      P_BEGIN + 1:     microcode = swrite(W_SETUP, SW_CONFIG) | cread(C_SEC_CFG);
      P_BEGIN + 2:     microcode = ewrite(E_SEC_CFG, SW_CONFIG) | cread(C_CARR_BASE);
      P_BEGIN + 3:     microcode = swrite(W_CBASE, SW_CONFIG);
      P_BEGIN + 4:     microcode = swrite(W_CARR, SW_CONFIG) | cread(C_CODE_BASE);
      P_BEGIN + 5:     microcode = swrite(W_KBASE, SW_CONFIG);
      P_BEGIN + 6:     microcode = swrite(W_CODE, SW_CONFIG) | cread(C_SUB_BASE);
      P_BEGIN + 7:     microcode = swrite(W_SBASE, SW_CONFIG);
      P_BEGIN + 8:     microcode = swrite(W_SUB, SW_CONFIG) | cread(C_SEC_A) | ixop(IX_SET, 5'd0);
      P_BEGIN + 9:     microcode = swrite_mode(W_CHIPS_A, SW_CONFIG, OFF_INDEX) | cread_index(C_SEC_A + 5'd1)
                              | ixop(IX_INC, 5'd7) | go(B_IX_NE, P_BEGIN + 9'd9);
      P_BEGIN + 10:    microcode = cread(C_AID_CODE);
      P_BEGIN + 11:    microcode = ewrite(E_AID_CODE, SW_CONFIG) | cread(C_AID_SUB);
      P_BEGIN + 12:    microcode = ewrite(E_AID_SUB, SW_CONFIG);
      P_BEGIN + 13:    microcode = sread(W_SETUP) | cread(C_T_LOSS);
      P_BEGIN + 14:    microcode = ctxop(X_SETUP) | eread(E_SEC_CFG);
      P_BEGIN + 15:    microcode = ctxop(X_LENGTHS) | acc(A_CLEAR, S_PLUS);
      P_BEGIN + 16:    microcode = acc(A_ADD_CONFIG, S_PLUS) | repeated(REP_COUNT, 5'd16);
      P_BEGIN + 17:    microcode = acc(A_ADD_CONFIG, S_PLUS) | repeated(REP_COUNT, 5'd16);
      P_BEGIN + 18:    microcode = swrite(W_CODE_LI, SW_ACC) | acc(A_CLEAR, S_PLUS);
      P_BEGIN + 19:    microcode = swrite(W_SUB_LI, SW_ACC) | ctxop(X_INIT);
      P_BEGIN + 20:    microcode = swrite(W_CARR_LI, SW_ACC);
      P_BEGIN + 21:    microcode = swrite(W_F_LOW, SW_ACC);
      P_BEGIN + 22:    microcode = swrite(W_CONTEXT, SW_CONTEXT);
      P_BEGIN + 23:    microcode = swrite(W_AUX, SW_ACC);
      P_BEGIN + 24:    microcode = ewrite(E_ARMED, SW_ACC);
      P_BEGIN + 25:    microcode = resume_write(SW_ACC) | go(B_ALWAYS, P_DELAY_START);

      // RUN ENDED BY A STOP
      P_END + 0:       microcode = sread(W_CONTEXT) | acc(A_CLEAR, S_PLUS);
      P_END + 1:       microcode = ctxop(X_CONTEXT);
      P_END + 2:       microcode = ctxop(X_STOPPED);
      P_END + 3:       microcode = swrite(W_CONTEXT, SW_CONTEXT);
      P_END + 4:       microcode = ewrite(E_ARMED, SW_ACC);
      P_END + 5:       microcode = resume_write(SW_ACC) | go(B_ALWAYS, P_ARMED);

      // CHANNEL STATE CLEAR AFTER RESET
      // Context, indicators, integrator, overruns and words of every channel.
      P_SWEEP + 0:     microcode = acc(A_CLEAR, S_PLUS) | ctxop(X_FIRST_CHANNEL);
      P_SWEEP + 1:     microcode = ixop(IX_SET, 5'd0);
      P_SWEEP + 2:     microcode = swrite_mode(W_CONTEXT, SW_ACC, OFF_INDEX) | ixop(IX_INC, W_SUB)
                              | go(B_IX_NE, P_SWEEP + 9'd2);
      P_SWEEP + 3:     microcode = resume_write(SW_ACC);
      P_SWEEP + 4:     microcode = ewrite(E_ARMED, SW_ACC) | ctxop(X_NEXT_CHANNEL) | go(B_MORE_CHANNELS, P_SWEEP + 9'd1);
      P_SWEEP + 5:     microcode = ctxop(X_SWEPT) | done();

      // CLOCK-LOSS RELEASE
      // V and ADVANCE come in the release frame. Each channel in turn: a
      // command whose count was skipped is cancelled by a stop, a start that
      // has fired by V begins its run and the channel is taken again, a
      // channel whose advance has fired waits for its next interrupted dump,
      // one still waiting loses code lock, and a tracking channel is marked
      // for its interrupted dump.
      P_RESUME + 0:    microcode = fread(5'd1, OFF_CONST);
      P_RESUME + 1:    microcode = ctxop(X_LOSS_FROZEN) | fread(5'd2, OFF_CONST);
      P_RESUME + 2:    microcode = ctxop(X_LOSS_ADVANCE);
      P_RESUME + 3:    microcode = ctxop(X_RELEASE);
      P_RESUME + 4:    microcode = eread(E_ARMED);
      P_RESUME + 5:    microcode = ctxop(X_SKIPPED) | sread(W_CONTEXT);
      P_RESUME + 6:    microcode = ctxop(X_CONTEXT) | resume_read();
      P_RESUME + 7:    microcode = ctxop(X_RESUME_WORD) | go(B_SKIPPED, P_RESUME + RS_CANCEL);
      P_RESUME + 8:    microcode = go(B_FIRED_START, P_BEGIN);
      P_RESUME + 9:    microcode = go(B_MARKED, P_RESUME + RS_REMARK);
      P_RESUME + 10:   microcode = go(B_NOT_MARKABLE, P_RESUME + RS_NEXT);
      P_RESUME + 11:   microcode = ctxop(X_MARK);
      P_RESUME + 12:   microcode = resume_write(SW_WORD) | go(B_ALWAYS, P_RESUME + RS_NEXT);
      P_RESUME + 13:   microcode = go(B_NOT_FIRED, P_RESUME + RS_GIVE_UP);
      P_RESUME + 14:   microcode = ctxop(X_MARK);
      P_RESUME + 15:   microcode = resume_write(SW_WORD) | go(B_ALWAYS, P_RESUME + RS_NEXT);
      P_RESUME + 16:   microcode = ctxop(X_GIVE_UP);
      P_RESUME + 17:   microcode = swrite(W_CONTEXT, SW_CONTEXT);
      P_RESUME + 18:   microcode = resume_write(SW_WORD) | go(B_ALWAYS, P_RESUME + RS_NEXT);
      P_RESUME + 19:   microcode = waiting(WAIT_MESSAGE) | sread(W_AUX);
      P_RESUME + 20:   microcode = ctxop(X_CANCEL) | send(SEND_RESUME);
      P_RESUME + 21:   microcode = swrite(W_AUX, SW_AUX);
      P_RESUME + 22:   microcode = swrite(W_CONTEXT, SW_CONTEXT);
      P_RESUME + 23:   microcode = resume_write(SW_WORD) | ctxop(X_CANCEL_ARMED);
      P_RESUME + 24:   microcode = ewrite(E_ARMED, SW_WORD);
      P_RESUME + 25:   microcode = ctxop(X_NEXT_CHANNEL) | anchor(K_RELEASE)
                              | go(B_MORE_CHANNELS, P_RESUME + RS_CHANNEL);
      P_RESUME + 26:   microcode = ctxop(X_RELEASED) | finish_frame();

      // DUMP OF A MARKED CHANNEL
      // The first dump past V + 1 sends the advance and restarts the locks,
      // and dumps are discarded until the first one at or after its count.
      P_RESUME + 27:   microcode = fread(5'd1, OFF_CONST);
      P_RESUME + 28:   microcode = ctxop(X_FRAME_COUNT);
      P_RESUME + 29:   microcode = go(B_DISCARDING, P_RESUME + RS_DISCARD);
      P_RESUME + 30:   microcode = go(B_BEFORE_LOSS, P_DUMP) | sread(W_SETUP);
      P_RESUME + 31:   microcode = ctxop(X_SETUP) | eread(E_SEC_CFG) | go(B_SLEWED, P_RESUME + RS_SLEWED);
      P_RESUME + 32:   microcode = ctxop(X_LENGTHS) | acc(A_CLEAR, S_PLUS);
      P_RESUME + 33:   microcode = ctxop(X_INTERRUPT) | swrite(W_SUB_LI, SW_ACC);
      P_RESUME + 34:   microcode = swrite(W_CARR_LI, SW_ACC);
      P_RESUME + 35:   microcode = resume_write(SW_WORD);
      P_RESUME + 36:   microcode = waiting(WAIT_MESSAGE) | sread(W_CODE);
      P_RESUME + 37:   microcode = ctxop(X_MULTIPLY);
      P_RESUME + 38:   microcode = go(B_ADVANCE_BUSY, P_RESUME + 9'd38);
      P_RESUME + 39:   microcode = load(M_ADV_CODE, 1'b0) | ctxop(X_REDUCE);
      P_RESUME + 40:   microcode = go(B_ADVANCE_BUSY, P_RESUME + 9'd40) | sread(W_SUB);
      P_RESUME + 41:   microcode = load(M_ADV_CHIP, 1'b0) | ctxop(X_MULTIPLY_SIGNED);
      P_RESUME + 42:   microcode = go(B_ADVANCE_BUSY, P_RESUME + 9'd42) | sread(W_CARR);
      P_RESUME + 43:   microcode = load(M_ADV_SUB, 1'b0) | ctxop(X_MULTIPLY_SIGNED);
      P_RESUME + 44:   microcode = go(B_ADVANCE_BUSY, P_RESUME + 9'd44);
      P_RESUME + 45:   microcode = load(M_ADV_CARR, 1'b0) | send(SEND_RESUME);
      P_RESUME + 46:   microcode = anchor(K_ADVANCE) | go(B_ALWAYS, P_IDLE_DUMP);
      P_RESUME + 47:   microcode = ctxop(X_DISCARD);
      P_RESUME + 48:   microcode = resume_write(SW_WORD) | go(B_ALWAYS, P_IDLE_DUMP);

      // The slewed subcarrier word would stay in force over the whole advance
      // and the discarded dumps, so the channel loses code lock instead.
      P_RESUME + 49:   microcode = ctxop(X_GIVE_UP);
      P_RESUME + 50:   microcode = resume_write(SW_WORD) | go(B_ALWAYS, P_IDLE_DUMP);

      // CODE AND SUBCARRIER DELAY CHECK
      // The slew lands in the subcarrier word before d takes the dump's drift.
      P_DELAY + 0:     microcode = cread(C_SUB_CHECK);
      P_DELAY + 1:     microcode = acc(A_ADD_SLEW, S_PLUS);
      P_DELAY + 2:     microcode = swrite(W_SUB, SW_ACC);
      P_DELAY + 3:     microcode = sread(W_SUB);
      P_DELAY + 4:     microcode = acc(A_ADD, S_PLUS) | sread(W_CODE);
      P_DELAY + 5:     microcode = acc(A_ADD, S_MINUS) | repeated(REP_COUNT, 5'd3);
      P_DELAY + 6:     microcode = rwrite(R_DRIFT, RW_ACC) | dread();
      P_DELAY + 7:     microcode = acc(A_LOAD_U, S_PLUS);
      P_DELAY + 8:     microcode = mulk(R_DRIFT, MB_CHECK, MAC_ADD);
      P_DELAY + 9:     microcode = settle();
      P_DELAY + 10:    microcode = dwrite() | go(B_ALWAYS, P_FINISH);

      // d AT START
      // 2d = 2*START_SUB - 3*(START_CHIP*2^32 + START_CFRAC) + 12*CODE_BASE, taken mod 2^33.
      P_DELAY_START + 0: microcode = cread(C_START_SUB) | acc(A_CLEAR, S_PLUS) | ctxop(X_DELAY_CLEAR);
      P_DELAY_START + 1: microcode = acc(A_ADD_CONFIG_U, S_PLUS) | repeated(REP_COUNT, 5'd2);
      P_DELAY_START + 2: microcode = cread(C_START_FRAC);
      P_DELAY_START + 3: microcode = acc(A_ADD_CONFIG_U, S_MINUS) | repeated(REP_COUNT, 5'd3);
      P_DELAY_START + 4: microcode = cread(C_START_CHIP);
      P_DELAY_START + 5: microcode = acc(A_ADD_PARITY, S_MINUS);
      P_DELAY_START + 6: microcode = cread(C_CODE_BASE);
      P_DELAY_START + 7: microcode = acc(A_ADD_CONFIG_U, S_PLUS) | repeated(REP_COUNT, 5'd12);
      P_DELAY_START + 8: microcode = shift(5'd6);
      P_DELAY_START + 9: microcode = dwrite() | go(B_ALWAYS, P_CARRY_START);

      // CARRIED STATE AT A START
      // The start registers ARM_LO to START_CARR, as the start message took them.
      // A start begun at a release goes back to its channel in the release.
      P_CARRY_START + 0: microcode = cread(C_ARM_LO) | ixop(IX_SET, 5'd1);
      P_CARRY_START + 1: microcode = anchor_load_index() | cread_index(5'd1) | ixop(IX_INC, 5'd10)
                                | go(B_IX_NE, P_CARRY_START + 9'd1);
      P_CARRY_START + 2: microcode = anchor(K_START) | go(B_NOT_RELEASING, P_ARMED);
      P_CARRY_START + 3: microcode = go(B_ALWAYS, P_RESUME + RS_CHANNEL);

      default:         microcode = done();
    endcase
  endfunction

  // SEQUENCING
  // The instruction at fetch is read from a registered address, so the ROM
  // is the whole path into u. A taken branch leaves one empty cycle.
  uop_t       u;                   // executing instruction
  uop_t       fetched;
  logic [8:0] pc;                  // address of u
  logic [8:0] fetch;               // address being fetched
  logic       filled;              // u holds an instruction, not a bubble
  logic       final_execution;     // u completes in this cycle
  logic       skip;                // u executes zero times
  logic [4:0] left;                // executions of u still to come
  logic       run, exec, advance, taken;
  logic       condition;
  logic [8:0] target;
  logic       stall;

  // CHANNEL CONTEXT
  typedef struct packed {
    logic       running;
    logic       slewed;        // the last update sent carries the slew of the delay check
    logic       index_b_known;
    logic       index_a_known;
    logic [7:0] dump_index;
    logic [6:0] index_b;
    logic [6:0] index_a;
    logic       was_synced;
    logic       mask_b_valid;
    logic       mask_a_valid;
    logic       first;
    logic       half_pending;
    logic       sync_b;
    logic       sync_a;
    logic       carr_lock;
    logic       sub_lock;
    logic       code_lock;
  } context_t;

  context_t    ctx;
  logic [31:0] header;
  logic [4:0]  channel;
  logic [27:0] aux;                  // [27:12] channel overruns, [11:0] F[47:36]
  logic [3:0]  scale;                // dump shift S_d
  logic [3:0]  epochs_minus_one;
  logic [6:0]  length_a, length_b;
  logic [4:0]  index;

  // FLAGS
  logic negate_now, transition_a, transition_b, dot_negative, difference_negative;
  logic reference_negative, lost, sub_above, carr_above, flip;
  logic agree, slew;                 // code and subcarrier delays agree, slew this dump
  logic [8:0] disagreements;
  logic slew_due;
  assign slew_due = !lost && sub_above && !agree && disagreements == CHECK_PATIENCE - 9'd1;
  logic half_turn;                   // CORDIC inputs negated, angle starts at 32768
  logic [1:0] armed_kind;            // command waiting for its count: 1 start, 2 stop
  logic [1:0] command_kind;          // command being served
  logic armed_reached;
  logic chip_a, chip_b;

  // CLOCK-LOSS RESUME
  logic [31:0] report_frozen;        // V
  logic [31:0] report_advance;       // ADVANCE
  logic [31:0] frozen_next;          // V + 1
  logic [31:0] skip_end;             // V + ADVANCE + 3, wrapped
  logic        skip_wraps, skip_all;
  logic        skip_in_range;
  logic [32:0] advance_steps;        // ADVANCE + 1
  logic [31:0] stop_arm;             // R + 262144
  logic        releasing;
  logic        skipped, fired_start, after_frozen, reached;
  logic [1:0]  resume_state;
  logic [31:0] resume_arm;
  logic [1:0]  word_kind;            // word written by SW_WORD
  logic [31:0] word_count;
  logic        discarded;            // record flag [6]
  logic [14:0] code_len;
  logic [31:0] loss_distance, arm_distance, fired_distance;
  logic        advance_busy;
  logic [31:0] advance_low, advance_high;
  logic [13:0] advance_remainder;

  assign loss_distance   = state_q[31:0] - frozen_next;

  // A count C is skipped when C - V - 1 is at most ADVANCE + 2, wrapping. The
  // range test compares C with both ends in parallel, because a subtraction
  // followed by a comparison is too long a path from the block RAM's output.
  assign skip_in_range = skip_all ||
                         (skip_wraps ? (state_q[31:0] >= frozen_next || state_q[31:0] <= skip_end)
                                     : (state_q[31:0] >= frozen_next && state_q[31:0] <= skip_end));
  assign arm_distance    = state_q[31:0] - resume_arm;
  assign fired_distance  = resume_arm - report_frozen - 32'd4;   // negative once A - 3 is at or before V

  logic synced, search_a, search_b;
  assign synced   = ctx.sync_a && ctx.sync_b;
  assign search_a = length_a > 7'd1 && epochs_minus_one == 4'd0;
  assign search_b = length_b > 7'd1 && epochs_minus_one == 4'd0;

  logic [6:0] length_p;
  logic [1:0] last_word, chip_word;
  assign length_p  = u.pilot ? length_b : length_a;
  assign last_word = 2'((length_p - 7'd1) >> 5);
  assign chip_word = u.pilot ? ctx.index_b[6:5] : ctx.index_a[6:5];

  // CONDITIONS
  logic tracking, channel_running;
  logic [3:0] frame_type;
  assign frame_type      = header[31:28];
  assign channel_running = ctx.running;
  assign tracking        = channel_running && ctx.code_lock;

  always_comb begin
    case (u.branch)
      B_ALWAYS:    condition = 1'b1;
      B_MARKER:    condition = frame_type == REC_MARKER || frame_type == REC_RELEASE;
      B_RELEASE_FRAME: condition = frame_type == REC_RELEASE;
      B_BAD:       condition = channel >= 5'(NUM_CHANNELS) || (frame_type != REC_DUMP && frame_type != REC_TIC);
      B_TIC:       condition = frame_type == REC_TIC;
      B_IDLE_TIC:  condition = frame_type == REC_TIC && !channel_running;
      B_UNLOCKED:  condition = !tracking;
      B_IX_NE:     condition = index != u.count;
      B_NO_SEARCH: condition = u.pilot ? !search_b : !search_a;
      B_SYNC_P:    condition = u.pilot ? ctx.sync_b : ctx.sync_a;
      B_FIRST:     condition = ctx.first;
      B_UNSYNC_P:  condition = u.pilot ? !ctx.sync_b : !ctx.sync_a;
      B_UNSYNCED:  condition = !synced;
      B_LOST:      condition = lost;
      B_MORE_WORDS: condition = index[1:0] != last_word;
      B_MORE_CHANNELS: condition = channel != 5'(NUM_CHANNELS - 1);
      B_NO_COMMAND: condition = armed_kind == 2'd0;
      B_NOT_YET:   condition = !armed_reached;
      B_ARMED_STOP: condition = armed_kind == 2'd2;
      B_MORE_FIELDS: condition = index != ((command_kind == 2'd2) ? 5'(C_ARM_HI) : 5'(C_START_CARR));
      B_SKIPPED:   condition = skipped;
      B_MARKED:    condition = resume_state != RESUME_NONE;
      B_NOT_MARKABLE: condition = !(ctx.running && ctx.code_lock && armed_kind != 2'd1);
      B_ADVANCE_BUSY: condition = advance_busy;
      B_DISCARDING: condition = resume_state == RESUME_DISCARD || (resume_state == RESUME_SKIP && !after_frozen);
      B_BEFORE_LOSS: condition = !after_frozen;
      B_NOT_FIRED: condition = resume_state != RESUME_DISCARD || !fired_distance[31];
      B_SLEWED:    condition = ctx.slewed;
      B_FIRED_START: condition = fired_start;
      B_NOT_RELEASING: condition = !releasing;
      default:     condition = 1'b0;
    endcase
  end

  // Dispatch serves commands ahead of frames. A clock-loss release is a frame.
  logic dispatch, dispatch_command;
  assign dispatch         = filled && (u.branch == B_DISPATCH);
  assign dispatch_command = dispatch && command_pending;

  always_comb begin
    if (dispatch_command) target = P_COMMAND;
    else                  target = u.target;
  end

  logic queue_full;
  logic cordic_busy, divider_busy;
  logic carry_use;
  assign carry_use = u.carry_field != '0 || u.carry_indexed || u.carry_op != '0 || u.carry_wait;
  assign queue_full = q_valid && !q_ready;

  // A bus access of the other RAM port holds a write or read of the sequencer
  // for one cycle, because the block RAM does not define a read of a word
  // that the other port writes in the same cycle.
  logic bus_conflict;
  assign bus_conflict = (bus_reading_state && u.state_write) || (bus_writing_config && u.config_read);

  always_comb begin
    stall = bus_conflict;
    if (dispatch && !command_pending && !frame_ready)        stall = 1'b1;
    if (u.push && queue_full)                              stall = 1'b1;
    if (carry_use && carry_busy)                           stall = 1'b1;
    case (u.wait_for)
      WAIT_CORDIC:  if (cordic_busy)  stall = 1'b1;
      WAIT_DIVIDER: if (divider_busy) stall = 1'b1;
      WAIT_MESSAGE: if (upd_valid)    stall = 1'b1;
      default: ;
    endcase
  end

  assign run     = !stall;
  assign exec    = run && filled && !skip;
  assign advance = run && (!filled || final_execution);
  assign taken   = filled && (dispatch || condition);

  // Execution count of the next instruction: once, S_d times or a constant.
  logic scale_zero, scale_one;
  assign fetched    = microcode(fetch);
  assign scale_zero = (scale == 4'd0);
  assign scale_one  = (scale == 4'd1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fetch           <= P_SWEEP;
      pc              <= P_SWEEP;
      u               <= '0;
      filled          <= 1'b0;
      final_execution <= 1'b1;
      skip            <= 1'b0;
      left            <= '0;
    end else if (advance) begin
      if (taken) begin
        fetch  <= target;
        filled <= 1'b0;
        final_execution <= 1'b1;
      end else begin
        fetch  <= fetch + 9'd1;
        pc     <= fetch;
        u      <= fetched;
        filled <= 1'b1;
        case (fetched.repeat_mode)
          REP_SHIFT: begin
            final_execution <= scale_zero || scale_one;
            skip            <= scale_zero;
            left            <= {1'b0, scale} - 5'd1;
          end
          REP_COUNT: begin
            final_execution <= (fetched.count <= 5'd1);
            skip            <= (fetched.count == 5'd0);
            left            <= fetched.count - 5'd1;
          end
          default: begin
            final_execution <= 1'b1;
            skip            <= 1'b0;
          end
        endcase
      end
    end else if (run && filled) begin
      left            <= left - 5'd1;
      final_execution <= (left == 5'd1);
    end
  end

  // INDEX REGISTER
  always_ff @(posedge clk) begin
    if (exec) begin
      case (u.index_op)
        IX_SET:   index <= u.count;
        IX_INC:   index <= index + 5'd1;
        IX_SCALE: index <= (index == 5'd3) ? 5'd6 : index + 5'd1;
        default: ;
      endcase
    end
  end

  // RAM ADDRESSES
  logic [4:0] offset;
  always_comb begin
    case (u.offset_mode)
      OFF_INDEX: offset = u.offset + index;
      OFF_LAST:  offset = u.offset + {3'd0, last_word};
      OFF_CHIP:  offset = u.offset + {3'd0, chip_word};
      default:   offset = u.offset;
    endcase
  end

  assign state_enable   = exec && (u.state_read || u.state_write);
  assign state_write    = u.state_write;
  always_comb begin
    case (u.region)
      REGION_FRAME:     state_address = {3'b110, frame_slot, offset};
      REGION_EXTENSION: state_address = {3'b111, channel, offset[1:0]};
      REGION_RESUME:    state_address = {5'b11111, channel};
      REGION_DELAY:     state_address = {3'b110, channel[4:3], 2'b11, channel[2:0]};
      REGION_CHANNEL:   state_address = {channel, offset};
      default:          state_address = {channel, offset};
    endcase
  end
  assign config_enable  = exec && u.config_read;
  assign config_address = {channel, u.config_offset + (u.config_indexed ? index : 5'd0)};

  // WORKING REGISTERS
  logic [17:0] registers [32];
  logic [17:0] reg_a, reg_b, reg_wdata;
  logic [4:0]  reg_address;
  assign reg_a       = registers[u.square ? index : u.read_a];
  assign reg_b       = registers[u.square ? index : u.read_b];
  assign reg_address = u.reg_indexed ? index : u.reg_address;

  always_ff @(posedge clk) begin
    if (exec && u.reg_write) registers[reg_address] <= reg_wdata;
  end

  // ACCUMULATOR
  // 48 bits hold the carrier integrator F, which wraps there.
  logic signed [47:0] accumulator;
  logic        [15:0] saturated;
  logic        [17:0] scaled;
  logic               high_zero, low_ones, above, below, at_minimum;

  // sat16(x), or sat16(-x) for a pending half-cycle step, of x = A >> S_d
  assign high_zero  = (accumulator[47:15] == '0);
  assign low_ones   = (accumulator[47:15] == '1);
  assign above      = !accumulator[47] && !high_zero;
  assign below      = accumulator[47] && !low_ones;
  assign at_minimum = low_ones && (accumulator[14:0] == '0);

  always_comb begin
    if (!negate_now) saturated = above ? 16'h7FFF : below ? 16'h8000 : accumulator[15:0];
    else             saturated = above ? 16'h8000 : (below || at_minimum) ? 16'h7FFF : -accumulator[15:0];
  end

  assign scaled = {{2{saturated[15]}}, saturated};

  logic [15:0] cordic_angle;
  logic [17:0] divider_error;

  // dl is dc[16:0] and dh is dc[31:17], taken after shifts of 16 and 33.
  always_comb begin
    case (u.reg_source)
      RW_SAT:   reg_wdata = scaled;
      RW_ACC:   reg_wdata = accumulator[17:0];
      RW_DL:    reg_wdata = {1'b0, accumulator[16:0]};
      RW_DH:    reg_wdata = {{3{accumulator[14]}}, accumulator[14:0]};
      RW_ANGLE: reg_wdata = {{2{cordic_angle[15]}}, cordic_angle};
      RW_DIV:   reg_wdata = divider_error;
      RW_HIGH:  reg_wdata = state_q[35:18];
      default:  reg_wdata = state_q[17:0];
    endcase
  end

  // MULTIPLIER
  logic signed [17:0] multiplicand;
  logic signed [17:0] multiplier;
  logic signed [35:0] product;
  logic        [17:0] mb_value;
  logic        [1:0]  mac_stage1, mac_stage2;
  logic               negate_stage1, negate_stage2;
  logic               negate_select;

  always_comb begin
    case (u.mb_source)
      MB_REG:       mb_value = reg_b;
      MB_GAIN:      mb_value = {{2{config_q[15]}}, config_q[15:0]};
      MB_AID:       mb_value = {1'b0, state_q[16:0]};
      MB_ONE:       mb_value = 18'd1;
      MB_SIGN_A:    mb_value = (synced && chip_a) ? -18'sd1 : 18'sd1;
      MB_SIGN_B:    mb_value = !synced ? 18'sd0 : chip_b ? -18'sd1 : 18'sd1;
      MB_COSTAS:    mb_value = reference_negative ? -18'sd128 : 18'sd128;
      MB_AID_TOP:   mb_value = {17'd0, state_q[17]};
      MB_AID_TOP16: mb_value = {1'b0, state_q[17], 16'd0};
      MB_CHECK:     mb_value = {2'd0, config_q[15:0]};
      default:      mb_value = '0;
    endcase
    case (u.negate_flag)
      NF_DOT:  negate_select = dot_negative;
      NF_DIFF: negate_select = difference_negative;
      NF_PAIR: negate_select = chip_a ^ chip_b;
      NF_PAIR_HALF: negate_select = chip_a ^ chip_b ^ half_turn;
      default: negate_select = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mac_stage1 <= MAC_NONE;
      mac_stage2 <= MAC_NONE;
    end else if (run) begin
      mac_stage1 <= exec ? u.mac : MAC_NONE;
      mac_stage2 <= mac_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (exec && u.mac != MAC_NONE) begin
        multiplicand  <= reg_a;
        multiplier    <= mb_value;
        negate_stage1 <= u.mac_negate ^ negate_select ^ (u.negate_late && index[1]);
      end
      product       <= multiplicand * multiplier;
      negate_stage2 <= negate_stage1;
    end
  end

  // ADDER
  logic [47:0] operand_a, operand_b, acc_sum;
  logic        invert, carry_in;

  always_comb begin
    operand_a = accumulator;
    operand_b = '0;
    invert    = 1'b0;
    carry_in  = 1'b0;
    if (mac_stage2 != MAC_NONE) begin
      if (mac_stage2 == MAC_CLEAR) operand_a = '0;
      operand_b = {{12{product[35]}}, product};
      invert    = negate_stage2;
      carry_in  = negate_stage2;
    end else begin
      case (u.acc_op)
        A_CLEAR:      operand_a = '0;
        A_LOAD:       begin operand_a = '0; operand_b = {{12{state_q[35]}}, state_q}; end
        A_LOAD_U:     begin operand_a = '0; operand_b = {12'd0, state_q}; end
        A_ADD:        operand_b = {{12{state_q[35]}}, state_q};
        A_ADD_HIGH:   operand_b = {aux[11:0], 36'd0};
        A_ADD_CONFIG: operand_b = {{16{config_q[31]}}, config_q};
        A_ADD_CONFIG_U: operand_b = {16'd0, config_q};
        A_ADD_SLEW:   operand_b = slew ? {33'd0, config_q[28:16], 2'b00} : 48'd0;
        A_ADD_PARITY: operand_b = {15'd0, config_q[0], 32'd0};
        A_SHIFT,
        A_ROUND,
        A_INPUT:      operand_a = accumulator >>> 1;
        default: ;
      endcase
      // A start is due at its count, a stop after it.
      invert = (u.acc_sign != S_PLUS);
      case (u.acc_op)
        A_ROUND: carry_in = accumulator[0];
        A_INPUT: carry_in = accumulator[0] && half_turn;
        default: carry_in = (u.acc_sign == S_MINUS) || (u.acc_sign == S_ARMED && armed_kind == 2'd1);
      endcase
    end
  end

  assign acc_sum = operand_a + (invert ? ~operand_b : operand_b) + {47'd0, carry_in};

  always_ff @(posedge clk) begin
    if (run && (mac_stage2 != MAC_NONE || (exec && u.acc_op != A_NONE))) accumulator <= acc_sum;
  end

  // CORDIC AND DIVIDER
  loop_cordic cordic (
      .clk    (clk),
      .rst    (rst),
      .load_y (exec && u.cordic == CD_Y),
      .load_x (exec && u.cordic == CD_X),
      .half_turn (half_turn),
      .value  (accumulator[25:0]),
      .busy   (cordic_busy),
      .angle  (cordic_angle)
  );

  loop_divider divider (
      .clk             (clk),
      .rst             (rst),
      .load_difference (exec && u.divider == DV_DIFF),
      .load_sum        (exec && u.divider == DV_SUM),
      .value           (accumulator[33:0]),
      .busy            (divider_busy),
      .magnitude       (divider_error)
  );

  loop_advance advance_unit (
      .clk         (clk),
      .rst         (rst),
      .multiply    (exec && (u.context_op == X_MULTIPLY || u.context_op == X_MULTIPLY_SIGNED)),
      .word_signed (u.context_op == X_MULTIPLY_SIGNED),
      .reduce      (exec && u.context_op == X_REDUCE),
      .word        (state_q[31:0]),
      .steps       (advance_steps),
      .divisor     (code_len),
      .busy        (advance_busy),
      .low         (advance_low),
      .high        (advance_high),
      .remainder   (advance_remainder)
  );

  // SECONDARY CODE SEARCH
  logic [31:0] mask_word;
  logic        none_left, one_left, sec_chip;
  logic [6:0]  found;
  logic [2:0]  sec_operation;

  always_comb begin
    sec_operation = 3'd0;
    if (exec) begin
      case (u.secondary)
        SC_LAST_CHIP: sec_operation = 3'd1;
        SC_LAST_MASK: sec_operation = 3'd2;
        SC_CODE:      sec_operation = 3'd3;
        SC_MASK:      sec_operation = 3'd4;
        SC_STEP:      sec_operation = 3'd5;
        default: ;
      endcase
    end
  end

  loop_secondary secondary (
      .clk         (clk),
      .operation   (sec_operation),
      .data        (state_q[31:0]),
      .length      (length_p),
      .index       (u.pilot ? ctx.index_b : ctx.index_a),
      .transition  (u.pilot ? transition_b : transition_a),
      .mask_valid  (u.pilot ? ctx.mask_b_valid : ctx.mask_a_valid),
      .mask_word   (mask_word),
      .none_left   (none_left),
      .one_left    (one_left),
      .found       (found),
      .chip        (sec_chip)
  );

  // CONTEXT REGISTERS
  context_t ctx_loaded;
  assign ctx_loaded = context_t'(state_q);

  function automatic logic [6:0] next_index(input logic [6:0] value, input logic [6:0] length);
    return (value + 7'd1 == length) ? 7'd0 : value + 7'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (exec && dispatch_command) begin
      channel      <= command_channel;
      command_kind <= command_stop ? 2'd2 : 2'd1;
    end
    if (exec) begin
      case (u.context_op)
        X_HEADER:  begin
          header    <= state_q[31:0];
          channel   <= state_q[27:23];
          discarded <= 1'b0;
        end
        X_CONTEXT: begin
          ctx        <= ctx_loaded;
          negate_now <= ctx_loaded.half_pending;
          chip_a     <= 1'b0;
          chip_b     <= 1'b0;
        end
        X_AUX:     aux <= {state_q[27:12] + {15'd0, header[5] && state_q[27:12] != 16'hFFFF}, state_q[11:0]};
        X_SETUP:   begin
          scale            <= state_q[27:24];
          epochs_minus_one <= state_q[19:16];
          code_len         <= state_q[14:0];
        end
        X_LENGTHS: begin
          length_a <= state_q[6:0];
          length_b <= state_q[14:8];
        end
        // A pilot without a search counts as synchronized at index 0.
        X_INIT:    begin
          ctx               <= '0;
          ctx.running       <= 1'b1;
          ctx.code_lock     <= 1'b1;
          ctx.first         <= 1'b1;
          ctx.sync_a        <= !search_a;
          ctx.sync_b        <= !search_b;
          ctx.index_a_known <= !search_a;
          ctx.index_b_known <= !search_b;
          ctx.was_synced    <= !search_a && !search_b;
        end
        X_DUMP_INDEX: ctx.dump_index <= header[15:8];
        X_ARMED:   armed_kind <= state_q[33:32];
        X_COMMIT:  begin
          ctx.code_lock <= !lost;
          ctx.sub_lock  <= !lost && sub_above;
          ctx.carr_lock <= !lost && sub_above && carr_above && agree;
          slew          <= slew_due;
          ctx.slewed    <= slew_due;
          if (agree || slew_due)                  disagreements <= '0;
          else if (!lost && sub_above)            disagreements <= disagreements + 9'd1;
        end
        // With SUB_CHECK samples at 0 the delays always agree.
        X_DELAY:   begin
          disagreements <= state_q[35:27];
          agree         <= config_q[15:0] == 16'd0 || state_q[26] == state_q[25];
        end
        X_DELAY_CLEAR: disagreements <= '0;
        X_DUMP_END: begin
          ctx.dump_index   <= header[15:8];
          ctx.first        <= 1'b0;
          ctx.half_pending <= flip;
          ctx.was_synced   <= synced;
        end
        X_F_HIGH:  aux[11:0] <= accumulator[47:36];
        X_STOPPED: ctx.running <= 1'b0;
        X_FIRST_CHANNEL: channel <= '0;
        X_NEXT_CHANNEL:  channel <= channel + 5'd1;

        // Clock-loss release and the dumps of a marked channel. A command
        // count is skipped from V + 1 to R + 2, which is ADVANCE + 2 past V + 1.
        X_LOSS_FROZEN:  report_frozen  <= state_q[31:0];
        X_LOSS_ADVANCE: report_advance <= state_q[31:0];
        X_RELEASE: begin
          channel        <= '0;
          frozen_next    <= report_frozen + 32'd1;
          skip_all       <= report_advance >= 32'hFFFF_FFFE;
          {skip_wraps, skip_end} <= {1'b0, report_frozen + 32'd1} + {1'b0, report_advance + 32'd2};
          advance_steps  <= {1'b0, report_advance} + 33'd1;
          stop_arm       <= report_frozen + report_advance + 32'd1 + STOP_ARM;
        end
        // A start armed at or before V has fired in the channel.
        X_SKIPPED: begin
          armed_kind  <= state_q[33:32];
          skipped     <= state_q[33:32] != 2'd0 && skip_in_range;
          fired_start <= state_q[33:32] == 2'd1 && !skip_in_range && loss_distance[31];
        end
        X_RESUME_WORD: begin
          resume_state <= state_q[33:32];
          resume_arm   <= state_q[31:0];
        end
        // A channel whose advance has fired skips to its next interrupted dump.
        X_MARK: begin
          word_kind  <= (resume_state == RESUME_DISCARD) ? RESUME_SKIP : RESUME_WAIT;
          word_count <= '0;
        end
        X_GIVE_UP: begin
          discarded     <= 1'b1;
          ctx.code_lock <= 1'b0;
          ctx.sub_lock  <= 1'b0;
          ctx.carr_lock <= 1'b0;
          word_kind     <= RESUME_NONE;
          word_count    <= '0;
        end
        X_CANCEL: begin
          aux        <= {state_q[27:12] + {15'd0, state_q[27:12] != 16'hFFFF}, state_q[11:0]};
          word_kind  <= RESUME_NONE;
          word_count <= '0;
          if (armed_kind == 2'd1) ctx.running <= 1'b0;
        end
        X_CANCEL_ARMED: begin
          word_kind  <= (armed_kind == 2'd2) ? 2'd2 : 2'd0;
          word_count <= (armed_kind == 2'd2) ? stop_arm : 32'd0;
        end
        X_FRAME_COUNT: begin
          after_frozen <= loss_distance != 32'd0 && !loss_distance[31];
          reached      <= !arm_distance[31];
          word_count   <= state_q[31:0] + RESUME_ARM;
        end
        // A pilot without a search stays synchronized at index 0.
        X_INTERRUPT: begin
          discarded      <= 1'b1;
          word_kind      <= RESUME_DISCARD;
          ctx.sub_lock   <= 1'b0;
          ctx.carr_lock  <= 1'b0;
          ctx.first      <= 1'b1;
          ctx.was_synced <= !search_a && !search_b;
          if (search_a) begin
            ctx.sync_a        <= 1'b0;
            ctx.index_a_known <= 1'b0;
            ctx.mask_a_valid  <= 1'b0;
          end
          if (search_b) begin
            ctx.sync_b        <= 1'b0;
            ctx.index_b_known <= 1'b0;
            ctx.mask_b_valid  <= 1'b0;
          end
        end
        X_DISCARD: begin
          discarded  <= 1'b1;
          word_kind  <= (resume_state == RESUME_SKIP) ? RESUME_SKIP : reached ? RESUME_NONE : RESUME_DISCARD;
          word_count <= resume_arm;
        end
        // Both pilots resolved on different indices, so one followed a wrong transition.
        X_AGREE:   if (!ctx.was_synced && search_a && search_b && ctx.sync_a && ctx.sync_b &&
                       ctx.index_a != ctx.index_b) begin
          ctx.sync_a        <= 1'b0;
          ctx.sync_b        <= 1'b0;
          ctx.index_a_known <= 1'b0;
          ctx.index_b_known <= 1'b0;
          ctx.mask_a_valid  <= 1'b0;
          ctx.mask_b_valid  <= 1'b0;
        end
        default: ;
      endcase

      case (u.secondary)
        SC_RESULT: begin
          if (u.pilot) begin
            ctx.mask_b_valid <= !none_left;
            if (one_left) begin
              ctx.sync_b        <= 1'b1;
              ctx.index_b_known <= 1'b1;
              ctx.index_b       <= found;
            end
          end else begin
            ctx.mask_a_valid <= !none_left;
            if (one_left) begin
              ctx.sync_a        <= 1'b1;
              ctx.index_a_known <= 1'b1;
              ctx.index_a       <= found;
            end
          end
        end
        SC_ADVANCE: begin
          if (u.pilot) ctx.index_b <= next_index(ctx.index_b, length_b);
          else         ctx.index_a <= next_index(ctx.index_a, length_a);
        end
        SC_CHIP: begin
          if (u.pilot) chip_b <= sec_chip;
          else         chip_a <= sec_chip;
        end
        default: ;
      endcase

      case (u.flag)
        F_TRANSITION: if (u.pilot) transition_b <= accumulator[47]; else transition_a <= accumulator[47];
        F_DOT:        begin
          dot_negative <= accumulator[47];
          half_turn    <= accumulator[47] && synced;
        end
        F_HALF:       half_turn           <= accumulator[47];
        // Counts compare modulo 2^32, since a command is armed less than 2^31 ahead.
        F_ARMED:      armed_reached       <= !accumulator[31];
        F_DIFF:       difference_negative <= accumulator[47];
        F_REF:        begin
          reference_negative <= accumulator[47];
          half_turn          <= accumulator[47] && synced;
        end
        F_LOST:       lost                <= accumulator[47];
        F_SUB:        sub_above           <= !accumulator[47];
        F_CARR:       carr_above          <= !accumulator[47];
        F_FLIP:       flip                <= synced && !ctx.was_synced && reference_negative;
        default: ;
      endcase
    end
  end

  // STATE RAM WRITE DATA
  always_comb begin
    case (u.state_source)
      SW_ACC:     state_wdata = accumulator[35:0];
      SW_PAIR:    state_wdata = {reg_a, reg_b};
      SW_CONTEXT: state_wdata = ctx;
      SW_AUX:     state_wdata = {8'd0, aux};
      SW_MASK:    state_wdata = {4'd0, mask_word};
      SW_CONFIG:  state_wdata = {4'd0, config_q};
      SW_ARMED:   state_wdata = {2'd0, command_kind, config_q};
      SW_WORD:    state_wdata = {2'd0, word_kind, word_count};
      SW_DELAY:   state_wdata = {disagreements, accumulator[26:0]};
      default:    state_wdata = '0;
    endcase
  end

  // UPDATE MESSAGES
  logic [31:0] message_word;
  assign message_word = u.message_state ? state_q[31:0] : config_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      upd_msg   <= '0;
      upd_valid <= 1'b0;
    end else begin
      if (upd_valid && upd_ready) upd_valid <= 1'b0;
      if (exec) begin
        case ((u.message_load == M_INDEXED) ? index[3:0] : u.message_load)
          M_ARM_LO:     upd_msg.arm[31:0]  <= config_q;
          M_ARM_HI:     upd_msg.arm[47:32] <= config_q[15:0];
          M_CFG:        begin
                          upd_msg.code_len <= config_q[14:0];
                          upd_msg.epochs   <= config_q[19:16];
                        end
          M_CARR:       upd_msg.w_carr     <= message_word;
          M_CODE:       upd_msg.w_code     <= message_word;
          M_SUB:        upd_msg.w_sub      <= message_word;
          M_CHIP:       upd_msg.chip       <= config_q[13:0];
          M_FRAC:       upd_msg.cfrac      <= config_q;
          M_SUB_PHASE:  upd_msg.sub_phase  <= config_q;
          M_CARR_PHASE: upd_msg.carr_phase <= config_q;
          M_ADV_CODE:   upd_msg.cfrac      <= advance_low;
          M_ADV_CHIP:   begin
                          upd_msg.chip     <= advance_remainder;
                          upd_msg.code_len <= code_len;
                        end
          M_ADV_SUB:    begin
                          upd_msg.sub_phase  <= advance_low;
                          upd_msg.sub_cycles <= advance_high;
                        end
          M_ADV_CARR:   begin
                          upd_msg.carr_phase  <= advance_low;
                          upd_msg.carr_cycles <= advance_high;
                        end
          default: ;
        endcase
        if (u.send != SEND_NONE) begin
          upd_valid       <= 1'b1;
          upd_msg.channel <= channel;
          upd_msg.kind    <= (u.send == SEND_UPDATE) ? MSG_UPDATE :
                             (u.send == SEND_RESUME) ? (releasing ? MSG_STOP : MSG_ADVANCE) :
                             (command_kind == 2'd1) ? MSG_START : MSG_STOP;
          upd_msg.target  <= (u.send == SEND_UPDATE) ? header[15:8] + 8'd2 : 8'd0;
          upd_msg.dtheta  <= (u.send == SEND_UPDATE && (flip || slew)) ? 32'h8000_0000 : 32'd0;
          if (u.send == SEND_RESUME) upd_msg.arm <= {16'd0, releasing ? stop_arm : word_count};
        end
      end
    end
  end

  // MEASUREMENT QUEUE
  logic [4:0]  lock_flags;
  logic [6:0]  record_length;
  logic [7:0]  sec_index_a, sec_index_b;
  logic [31:0] push_word;

  assign lock_flags    = tracking ? {ctx.sync_b, ctx.sync_a, ctx.carr_lock, ctx.sub_lock, ctx.code_lock} : 5'd0;
  assign record_length = (frame_type == REC_DUMP) ? 7'd11 : 7'(TIC_WORDS);
  assign sec_index_a   = (tracking && ctx.index_a_known) ? {1'b0, ctx.index_a} : 8'hFF;
  assign sec_index_b   = (tracking && ctx.index_b_known) ? {1'b0, ctx.index_b} : 8'hFF;

  always_comb begin
    case (u.push_source)
      Q_HEADER: push_word = {header[31:23], record_length, header[15:8], header[7], discarded, header[5], lock_flags};
      Q_SECOND: push_word = {sec_index_b, sec_index_a, state_q[15:0]};
      Q_CARRY:  push_word = carry_result | ((index == 5'd2) ? {16'd0, state_q[15:0]} : 32'd0);
      default:  push_word = state_q[31:0];
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      q_valid <= 1'b0;
      q_last  <= 1'b0;
      q_data  <= '0;
    end else if (exec && u.push) begin
      q_valid <= 1'b1;
      q_data  <= push_word;
      q_last  <= (u.push_last == QL_ALWAYS) || (u.push_last == QL_INDEX && index == u.count);
    end else if (q_ready) begin
      q_valid <= 1'b0;
    end
  end

  // RELEASE BEING SERVED
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                           releasing <= 1'b0;
    else if (exec && u.context_op == X_RELEASE)        releasing <= 1'b1;
    else if (exec && u.context_op == X_RELEASED)       releasing <= 1'b0;
  end

  // CONTEXT CLEAR
  always_ff @(posedge clk or posedge rst) begin
    if (rst) sweeping <= 1'b1;
    else if (exec && u.context_op == X_SWEPT) sweeping <= 1'b0;
  end

  // OVERRUNS AND BACKLOG
  logic [5:0] run_length;     // dumps handled since the input last ran dry

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      overruns     <= '0;
      run_length   <= '0;
      busy_backlog <= 1'b0;
    end else begin
      if (exec && ((u.context_op == X_AUX && header[5]) || u.context_op == X_CANCEL) && overruns != 16'hFFFF)
        overruns <= overruns + 16'd1;
      if (dispatch && !command_pending && !frame_ready && !frame_loading && !dbuf_valid)
        run_length <= '0;
      else if (exec && pc == P_DUMP && run_length != 6'd63)
        run_length <= run_length + 6'd1;
      busy_backlog <= (run_length > 6'd24);
    end
  end

  // COMMAND AND FRAME HANDSHAKES
  assign command_take  = exec && dispatch_command;
  assign frame_release = exec && u.release_frame;

  // CARRIED STATE
  assign carry_channel   = channel;
  assign carry_load      = exec && (u.carry_field != '0 || u.carry_indexed);
  assign carry_field     = u.carry_indexed ? index[3:0] : u.carry_field;
  assign carry_data      = u.carry_state ? state_q[31:0] : config_q;
  // Only a channel still running has its carried state moved at the release.
  assign carry_start     = exec && u.carry_op != '0 && (u.carry_op != K_RELEASE || ctx.running);
  assign carry_frozen    = report_frozen;
  assign carry_jump      = report_advance;
  assign carry_operation = u.carry_op;
  assign carry_applied   = header[6];
  assign carry_half      = ctx.half_pending || ctx.slewed;
  assign carry_select    = index[2:0];

  logic unused_header;
  assign unused_header = ^{header[4:0], header[22:16], u.repeat_mode, arm_distance[30:0], fired_distance[30:0]};

endmodule
