// Broadcast receiver and register file of the channel, all on ck_qtr.
// The broadcast word is registered at the port and decoded in the next cycle: register
// writes land at the end of that cycle and read answers leave one cycle later. Elements
// start the engines that may run, and every other engine echoes the element's tag at once.
module jannu_chan_regs
  import jannu_pkg::*;
(
  input  logic ck_qtr,
  input  logic rst_n,
  input  logic [1:0] chan_id,

  // broadcast
  input  logic bc_valid,
  input  logic [63:0] bc_op,

  // mode control
  input  logic run,
  input  logic test_active,
  input  logic changing,
  output logic test_request,

  // ck_dfi counters
  input  logic [31:0] drop_command_count,
  input  logic [31:0] drop_write_count,

  // engines
  input  logic [ENGINES-1:0] engine_busy,
  input  logic [ENGINES-1:0] engine_done_tag,
  input  logic [ENGINES-1:0] engine_fail,
  input  logic [ENGINES-1:0][15:0] engine_record_count,
  input  logic [ENGINES-1:0][31:0] engine_map_word,
  output logic [ENGINES-1:0] start,
  output logic [ENGINES-1:0] run_enable,
  output element_t element,
  output logic tag,
  output logic [7:0] element_index,
  output engine_cfg_t cfg,
  output logic idle_refresh,
  output logic clear_map,
  output logic clear_prbs,
  output logic clear_counters,
  output logic [4:0] map_index,

  // status
  output logic [ENGINES-1:0] st_done_tag,
  output logic [ENGINES-1:0] st_busy,
  output logic [ENGINES-1:0] st_fail,
  output logic [31:0] st_rdata,
  output logic st_rvalid
);

  localparam int MAP_INDEXES = MAP_WORDS * PCS_PER_ENGINE;

  // broadcast capture
  logic bc_valid_q;
  logic [63:0] bc_op_q;

  always_ff @(posedge ck_qtr)
    bc_op_q <= bc_op;

  always_ff @(posedge ck_qtr) begin
    if (!rst_n)
      bc_valid_q <= 1'b0;
    else
      bc_valid_q <= bc_valid;
  end

  // decode
  logic [3:0] bc_kind;
  logic [7:0] address;
  logic [31:0] data;
  logic for_channel;
  logic reg_write;
  logic reg_read;
  logic element_in;
  logic refresh_in;

  assign bc_kind = bc_op_q[63:60];
  assign address = bc_op_q[47:40];
  assign data = bc_op_q[31:0];
  assign for_channel = bc_op_q[59:58] == chan_id;
  assign reg_write = bc_valid_q && bc_kind == BC_REG_WRITE && (for_channel || bc_op_q[57]);
  assign reg_read = bc_valid_q && bc_kind == BC_REG_READ && for_channel;
  assign element_in = bc_valid_q && bc_kind == BC_ELEMENT;
  assign refresh_in = bc_valid_q && bc_kind == BC_REFRESH;

  // registers
  logic [2:0] mode;
  logic refused;
  logic [14:0] row_lo;
  logic [14:0] row_hi;
  logic [5:0] col_lo;
  logic [5:0] col_hi;
  logic [3:0] bank_lo;
  logic [3:0] bank_hi;
  logic [1:0] sid_lo;
  logic [1:0] sid_hi;
  logic [31:0] timing0;
  logic [31:0] timing1;
  logic [31:0] timing2;
  logic [23:0] timing3;
  logic [15:0] t_refi;
  logic [9:0] t_rfc;
  logic refresh_enable;
  logic [31:0] seed;
  logic [3:0] row_bits;
  logic [2:0] col_bits;

  // A mode change counts as busy from the start pulse on, because the engine raises busy
  // one cycle after it sees start.
  logic busy_any;

  assign busy_any = |(engine_busy | start);

  always_ff @(posedge ck_qtr) begin
    if (!rst_n) begin
      mode <= 3'b110;
      refused <= 1'b0;
      row_lo <= '0;
      row_hi <= 15'h7fff;
      col_lo <= '0;
      col_hi <= 6'h3f;
      bank_lo <= '0;
      bank_hi <= 4'hf;
      sid_lo <= '0;
      sid_hi <= 2'd3;
      timing0 <= {8'd24, 8'd17, 8'd7, 8'd7};
      timing1 <= {8'd8, 8'd2, 8'd4, 8'd8};
      timing2 <= {8'd5, 8'd3, 8'd2, 8'd1};
      timing3 <= {8'd8, 8'd20, 8'd8};
      t_refi <= 16'd2600;
      t_rfc <= 10'd180;
      refresh_enable <= 1'b1;
      seed <= '0;
      row_bits <= 4'd15;
      col_bits <= 3'd6;
    end else begin
      if (reg_write) begin
        case (address)
          REG_MODE: begin
            if (data[0] != mode[0] && busy_any)
              refused <= 1'b1;
            else
              mode <= data[2:0];
          end
          REG_ROW_RANGE: begin
            row_lo <= data[14:0];
            row_hi <= data[30:16];
          end
          REG_COL_RANGE: begin
            col_lo <= data[5:0];
            col_hi <= data[13:8];
          end
          REG_BANK_RANGE: begin
            bank_lo <= data[3:0];
            bank_hi <= data[7:4];
            sid_lo <= data[9:8];
            sid_hi <= data[11:10];
          end
          REG_TIMING0: timing0 <= data;
          REG_TIMING1: timing1 <= data;
          REG_TIMING2: timing2 <= data;
          REG_TIMING3: timing3 <= data[23:0];
          REG_REFRESH: begin
            t_refi <= data[15:0];
            t_rfc <= data[25:16];
            refresh_enable <= data[31];
          end
          REG_PRBS_SEED: seed <= data;
          REG_GEOMETRY: begin
            row_bits <= data[3:0];
            col_bits <= data[6:4];
          end
          default: ;
        endcase
      end
      if (reg_write && address == REG_CLEAR && data[1])
        refused <= 1'b0;
    end
  end

  assign test_request = mode[0];

  // clear pulses
  logic clear_counters_now;

  assign clear_counters_now = reg_write && address == REG_CLEAR && data[2];

  always_ff @(posedge ck_qtr) begin
    if (!rst_n) begin
      clear_map <= 1'b0;
      clear_prbs <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      clear_map <= reg_write && address == REG_CLEAR && data[0];
      clear_counters <= clear_counters_now;
      clear_prbs <= reg_write && address == REG_CLEAR && data[3];
    end
  end

  // engine configuration
  always_comb begin
    cfg.row_lo = row_lo;
    cfg.row_hi = row_hi;
    cfg.col_lo = col_lo;
    cfg.col_hi = col_hi;
    cfg.bank_lo = bank_lo;
    cfg.bank_hi = bank_hi;
    cfg.sid_lo = sid_lo;
    cfg.sid_hi = sid_hi;
    cfg.row_bits = row_bits;
    cfg.col_bits = col_bits;
    cfg.t_rcd = timing0[7:0];
    cfg.t_rp = timing0[15:8];
    cfg.t_ras = timing0[23:16];
    cfg.t_rc = timing0[31:24];
    cfg.t_wr = timing1[7:0];
    cfg.t_rtp = timing1[15:8];
    cfg.t_rrd = timing1[23:16];
    cfg.t_faw = timing1[31:24];
    cfg.t_ccd_s = timing2[7:0];
    cfg.t_ccd_l = timing2[15:8];
    cfg.t_wtr_s = timing2[23:16];
    cfg.t_wtr_l = timing2[31:24];
    cfg.t_rtw = timing3[7:0];
    cfg.read_latency = timing3[15:8];
    cfg.write_latency = timing3[23:16];
    cfg.t_refi = t_refi;
    cfg.t_rfc = t_rfc;
    cfg.refresh_enable = refresh_enable;
    cfg.prbs_seed = seed;
  end

  // element receiver
  // A running engine's done tag is taken only in the cycle its busy falls. Its own done tag holds the last
  // element that it finished, which after an odd number of copied tags already equals the next tag.
  logic [ENGINES-1:0] engine_finished;

  for (genvar e = 0; e < ENGINES; e++) begin : g_run
    assign run_enable[e] = run && mode[1+e];
    assign engine_finished[e] = st_busy[e] && !engine_busy[e];
  end

  always_ff @(posedge ck_qtr) begin
    if (element_in) begin
      element <= element_t'(bc_op_q[59 -: ELEMENT_BITS]);
      tag <= bc_op_q[15];
      element_index <= bc_op_q[7:0];
    end
  end

  always_ff @(posedge ck_qtr) begin
    if (!rst_n) begin
      start <= '0;
      st_done_tag <= '0;
      idle_refresh <= 1'b0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        start[e] <= element_in && run_enable[e];
        if (element_in && !run_enable[e])
          st_done_tag[e] <= bc_op_q[15];
        else if (engine_finished[e])
          st_done_tag[e] <= engine_done_tag[e];
      end
      if (refresh_in)
        idle_refresh <= bc_op_q[59];
    end
  end

  // engine status
  always_ff @(posedge ck_qtr) begin
    if (!rst_n) begin
      st_busy <= '0;
      st_fail <= '0;
    end else begin
      st_busy <= engine_busy;
      st_fail <= engine_fail;
    end
  end

  // The ck_dfi counters are copied on every ck_qtr edge before they reach the read mux.
  // The copy reads 0 from the cycle after a clear, because the counters themselves only
  // clear two ck_dfi cycles into the clear pulse.
  logic [31:0] drop_command_q;
  logic [31:0] drop_write_q;

  always_ff @(posedge ck_qtr) begin
    if (clear_counters_now || clear_counters) begin
      drop_command_q <= '0;
      drop_write_q <= '0;
    end else begin
      drop_command_q <= drop_command_count;
      drop_write_q <= drop_write_count;
    end
  end

  // fail map select: engine e, word w at REG_FAILMAP + 16e + w
  logic map_space;
  logic [5:0] map_offset;
  logic [31:0] map_word;
  logic map_hit;

  assign map_space = address[7:6] == REG_FAILMAP[7:6];
  assign map_offset = address[5:0];

  if (ENGINES == 1) begin : g_map_one
    assign map_index = map_offset[4:0];
    assign map_word = engine_map_word[0];
  end else begin : g_map_two
    assign map_index = {1'b0, map_offset[3:0]};
    assign map_word = engine_map_word[map_offset[4]];
  end

  assign map_hit = map_space && !map_offset[5] && map_index < 5'(MAP_INDEXES);

  // read answer
  logic [31:0] status_word;
  logic [31:0] records_word;
  logic [31:0] read_word;

  always_comb begin
    status_word = '0;
    status_word[0] = test_active;
    status_word[1] = changing;
    status_word[6] = refused;
    records_word = '0;
    for (int e = 0; e < ENGINES; e++) begin
      status_word[2+e] = st_busy[e];
      status_word[4+e] = st_fail[e];
      status_word[7+e] = st_done_tag[e];
      records_word[16*e +: 16] = engine_record_count[e];
    end
  end

  always_comb begin
    read_word = '0;
    case (address)
      REG_MODE: read_word = {29'd0, mode};
      REG_STATUS: read_word = status_word;
      REG_ROW_RANGE: read_word = {1'b0, row_hi, 1'b0, row_lo};
      REG_COL_RANGE: read_word = {18'd0, col_hi, 2'd0, col_lo};
      REG_BANK_RANGE: read_word = {20'd0, sid_hi, sid_lo, bank_hi, bank_lo};
      REG_TIMING0: read_word = timing0;
      REG_TIMING1: read_word = timing1;
      REG_TIMING2: read_word = timing2;
      REG_TIMING3: read_word = {8'd0, timing3};
      REG_REFRESH: read_word = {refresh_enable, 5'd0, t_rfc, t_refi};
      REG_PRBS_SEED: read_word = seed;
      REG_GEOMETRY: read_word = {25'd0, col_bits, row_bits};
      REG_DROP_CMD: read_word = drop_command_q;
      REG_DROP_WR: read_word = drop_write_q;
      REG_RECORDS: read_word = records_word;
      default: begin
        if (map_hit)
          read_word = map_word;
      end
    endcase
  end

  always_ff @(posedge ck_qtr) begin
    if (!rst_n) begin
      st_rvalid <= 1'b0;
      st_rdata <= '0;
    end else begin
      st_rvalid <= reg_read;
      st_rdata <= reg_read ? read_word : '0;
    end
  end

endmodule
