// Shared sizes, formats and the DFI lane map of Jannu-MBIST
package jannu_pkg;

  // sizing parameter: engines per channel partition
  localparam int ENGINES = 1;
  localparam int PCS_PER_ENGINE = 2 / ENGINES;

  // DFI geometry
  localparam int LANES = 72;
  localparam int PHASES = 4;
  localparam int DFI_BITS = LANES * PHASES;
  localparam int PC_LANES = 36;
  localparam int PC_BITS = PC_LANES * PHASES;
  localparam int BEATS = 8;
  localparam int CMD_BITS = 24;
  localparam int CHANNELS = 4;
  localparam int SCAN_CHAINS = 8;

  // memory address per pseudo-channel
  localparam int SID_BITS = 2;
  localparam int BANK_BITS = 4;
  localparam int ROW_BITS = 15;
  localparam int COL_BITS = 6;
  localparam int SIDS = 1 << SID_BITS;
  localparam int BANKS = 1 << BANK_BITS;

  typedef struct packed {
    logic [SID_BITS-1:0] sid;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [COL_BITS-1:0] col;
  } mem_addr_t;

  // bank group is the low two bits of the bank number, so bank-fast order changes group every step
  function automatic logic [1:0] bank_group(input logic [BANK_BITS-1:0] bank);
    return bank[1:0];
  endfunction

  // row command word
  typedef enum logic [2:0] {
    ROW_NOP = 3'd0,
    ROW_ACT = 3'd1,
    ROW_PRE = 3'd2,
    ROW_PREA = 3'd3,
    ROW_REF = 3'd4
  } row_op_e;

  typedef struct packed {
    row_op_e op;
    logic [SID_BITS-1:0] sid;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
  } row_cmd_t;

  // column command word
  typedef enum logic [2:0] {
    COL_NOP = 3'd0,
    COL_RD = 3'd1,
    COL_WR = 3'd2
  } col_op_e;

  typedef struct packed {
    col_op_e op;
    logic [SID_BITS-1:0] sid;
    logic [BANK_BITS-1:0] bank;
    logic [8:0] reserved;
    logic [COL_BITS-1:0] col;
  } col_cmd_t;

  // lane map: lane k (0 to 35) of pseudo-channel pc to its DFI lane (0 to 71)
  function automatic int pc_lane(input int pc, input int k);
    if (k < 32)
      return pc * 32 + k;
    return 64 + pc * 4 + (k - 32);
  endfunction

  // bit of the 288-bit DFI word that carries lane k of pseudo-channel pc in phase p
  function automatic int dfi_bit(input int pc, input int k, input int p);
    return LANES * p + pc_lane(pc, k);
  endfunction

  // owner of a DFI lane: its pseudo-channel
  function automatic int lane_pc(input int lane);
    if (lane < 64)
      return lane / 32;
    return (lane - 64) / 4;
  endfunction

  // per-lane PRBS15, x^15 + x^14 + 1
  localparam int PRBS_BITS = 15;
  typedef logic [PRBS_BITS-1:0] prbs_t;

  function automatic prbs_t prbs_seed(input logic [31:0] seed, input int lane);
    prbs_t value;
    value = seed[14:0] ^ prbs_t'((lane + 1) * 15'h2f1b) ^ prbs_t'(seed[29:15]);
    if (value == '0)
      value = 15'h0001;
    return value;
  endfunction

  function automatic prbs_t prbs_fwd1(input prbs_t state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  function automatic prbs_t prbs_back1(input prbs_t state);
    return {state[0] ^ state[14], state[14:1]};
  endfunction

  // the eight beats of one burst from state s: beat b is bit 0 of s stepped b + 1 times
  function automatic logic [BEATS-1:0] prbs_burst(input prbs_t state);
    logic [BEATS-1:0] beats;
    prbs_t s;
    s = state;
    for (int b = 0; b < BEATS; b++) begin
      s = prbs_fwd1(s);
      beats[b] = s[0];
    end
    return beats;
  endfunction

  function automatic prbs_t prbs_fwd8(input prbs_t state);
    prbs_t s;
    s = state;
    for (int b = 0; b < BEATS; b++)
      s = prbs_fwd1(s);
    return s;
  endfunction

  function automatic prbs_t prbs_back8(input prbs_t state);
    prbs_t s;
    s = state;
    for (int b = 0; b < BEATS; b++)
      s = prbs_back1(s);
    return s;
  endfunction

  // data backgrounds
  typedef enum logic [2:0] {
    BG_SOLID = 3'd0,
    BG_CHECKER = 3'd1,
    BG_ROW_STRIPE = 3'd2,
    BG_COL_STRIPE = 3'd3,
    BG_PRBS = 3'd4
  } background_e;

  // background bit of DFI lane 'lane' at beat b of the burst at address a (PRBS excluded)
  function automatic logic pattern_bit(input background_e bg, input mem_addr_t a, input int lane, input int b);
    case (bg)
      BG_CHECKER: return a.row[0] ^ a.col[0] ^ logic'(b & 1) ^ logic'(lane & 1);
      BG_ROW_STRIPE: return a.row[0];
      BG_COL_STRIPE: return logic'(b & 1);
      default: return 1'b0;
    endcase
  endfunction

  // address orders
  typedef enum logic [1:0] {
    ORDER_ROW_FAST = 2'd0,
    ORDER_COL_FAST = 2'd1,
    ORDER_BANK_FAST = 2'd2
  } order_e;

  // one operation of an element: write or read, and the data value (0 or 1)
  typedef struct packed {
    logic write;
    logic value;
  } elem_op_t;

  // element, as the instruction and the broadcast carry it
  typedef struct packed {
    order_e order;
    logic descending;
    logic complement;
    background_e background;
    logic butterfly;
    logic [1:0] op_count_m1;
    elem_op_t [3:0] ops;
    logic refresh;
  } element_t;


  // channel configuration that an engine samples at element start
  typedef struct packed {
    logic [ROW_BITS-1:0] row_lo;
    logic [ROW_BITS-1:0] row_hi;
    logic [COL_BITS-1:0] col_lo;
    logic [COL_BITS-1:0] col_hi;
    logic [BANK_BITS-1:0] bank_lo;
    logic [BANK_BITS-1:0] bank_hi;
    logic [SID_BITS-1:0] sid_lo;
    logic [SID_BITS-1:0] sid_hi;
    logic [3:0] row_bits;
    logic [2:0] col_bits;
    logic [7:0] t_rcd;
    logic [7:0] t_rp;
    logic [7:0] t_ras;
    logic [7:0] t_rc;
    logic [7:0] t_wr;
    logic [7:0] t_rtp;
    logic [7:0] t_rrd;
    logic [7:0] t_faw;
    logic [7:0] t_ccd_s;
    logic [7:0] t_ccd_l;
    logic [7:0] t_wtr_s;
    logic [7:0] t_wtr_l;
    logic [7:0] t_rtw;
    logic [7:0] read_latency;
    logic [7:0] write_latency;
    logic [15:0] t_refi;
    logic [9:0] t_rfc;
    logic refresh_enable;
    logic [31:0] prbs_seed;
  } engine_cfg_t;

  // PRBS start state of an element
  typedef enum logic [1:0] {
    PRBS_FROM_SEED = 2'd0,
    PRBS_FROM_LOW = 2'd1,
    PRBS_FROM_HIGH = 2'd2
  } prbs_from_e;

  // microcode instruction, 64 bits
  typedef enum logic [3:0] {
    INS_END = 4'd0,
    INS_ELEMENT = 4'd1,
    INS_PAUSE = 4'd2,
    INS_LOOP = 4'd3,
    INS_WRITE = 4'd4
  } ins_op_e;

  // broadcast operation, 64 bits, one per ck_qtr cycle
  typedef enum logic [3:0] {
    BC_IDLE = 4'd0,
    BC_ELEMENT = 4'd1,
    BC_REG_WRITE = 4'd2,
    BC_REG_READ = 4'd3,
    BC_REFRESH = 4'd4
  } bc_kind_e;

  localparam int ELEMENT_BITS = $bits(element_t);
  localparam int REG_READ_LATENCY = 2;

  // fail record, 192 bits
  localparam int RECORD_BITS = 192;

  typedef struct packed {
    logic [47:0] reserved;
    logic [BEATS-1:0] beat_fail;
    logic [PC_LANES-1:0] lane_fail_hi;
    logic [PC_LANES-1:0] lane_fail_lo;
    logic [15:0] reserved_header;
    logic [7:0] sequence_number;
    logic [7:0] element_index;
    logic engine;
    logic value;
    logic [1:0] op_index;
    logic pc;
    logic [SID_BITS-1:0] sid;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [COL_BITS-1:0] col;
  } record_t;

  // partition register addresses
  localparam logic [7:0] REG_MODE = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CLEAR = 8'h02;
  localparam logic [7:0] REG_ROW_RANGE = 8'h05;
  localparam logic [7:0] REG_COL_RANGE = 8'h06;
  localparam logic [7:0] REG_BANK_RANGE = 8'h07;
  localparam logic [7:0] REG_TIMING0 = 8'h08;
  localparam logic [7:0] REG_TIMING1 = 8'h09;
  localparam logic [7:0] REG_TIMING2 = 8'h0a;
  localparam logic [7:0] REG_TIMING3 = 8'h0b;
  localparam logic [7:0] REG_REFRESH = 8'h0c;
  localparam logic [7:0] REG_PRBS_SEED = 8'h0d;
  localparam logic [7:0] REG_GEOMETRY = 8'h0e;
  localparam logic [7:0] REG_DROP_CMD = 8'h10;
  localparam logic [7:0] REG_DROP_WR = 8'h11;
  localparam logic [7:0] REG_RECORDS = 8'h12;
  localparam logic [7:0] REG_FAILMAP = 8'h40;

  // fail map: per engine and pseudo-channel served, stack ID, kind (fail, read 0 right, read 1 right) and lane
  localparam int MAP_KINDS = 3;
  localparam int MAP_BITS = SIDS * MAP_KINDS * PC_LANES;
  localparam int MAP_WORDS = (MAP_BITS + 31) / 32;

endpackage
