// Configuration packet endpoint between the ck_cfg stream and the ck_qtr core
// Words cross in two asynchronous FIFOs and every packet is parsed on the ck_qtr side, where
// each word address is checked before any access and the response is queued back.
// Either reset clears both FIFOs and all packet state, and each side stays in reset until it
// has seen the other side's raw reset released for a few of its own cycles.
module jannu_cfg_endpoint
  import jannu_pkg::*;
(
  input  logic ck_cfg,
  input  logic ck_qtr,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic cfg_side_rst_n,
  input  logic core_rst_n,

  input  logic [31:0] cfg_in_data,
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,

  output logic seq_start,
  output logic seq_abort,
  output logic analysis_start,
  output logic [7:0] ucode_start,
  output logic [7:0] tsv_rows,
  input  logic seq_busy,
  input  logic seq_done,
  input  logic seq_illegal,
  input  logic [7:0] seq_stop_pc,
  input  logic analysis_busy,
  input  logic analysis_done,
  input  logic [CHANNELS-1:0][8:0] log_stored,
  input  logic [CHANNELS-1:0][15:0] log_discarded,

  output logic [1:0] class_channel,
  output logic [4:0] class_word,
  input  logic [31:0] class_data,

  output logic ucode_req,
  output logic ucode_write,
  output logic [8:0] ucode_address,
  output logic [31:0] ucode_write_data,
  input  logic ucode_done,
  input  logic [31:0] ucode_read_data,

  output logic log_req,
  output logic [1:0] log_channel,
  output logic [7:0] log_record,
  input  logic log_grant,
  input  logic [RECORD_BITS-1:0] log_read_data,

  output logic bc_req,
  output logic [63:0] bc_req_op,
  input  logic bc_grant,
  input  logic bc_answer_valid,
  input  logic [31:0] bc_answer_data
);

  localparam int RELEASE_CYCLES = 4;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;

  localparam logic [3:0] CODE_OK = 4'd0;
  localparam logic [3:0] CODE_BAD_ADDRESS = 4'd1;
  localparam logic [3:0] CODE_BUSY = 4'd2;
  localparam logic [3:0] CODE_BAD_OP = 4'd3;

  typedef enum logic [3:0] {
    TARGET_CTRL,
    TARGET_UCODE_START,
    TARGET_TOP_STATUS,
    TARGET_TSV_ROWS,
    TARGET_LOG_COUNT,
    TARGET_LANE_CLASS,
    TARGET_UCODE,
    TARGET_LOG,
    TARGET_CHANNEL
  } target_e;

  typedef enum logic [3:0] {
    STATE_HEADER,
    STATE_CHECK,
    STATE_DRAIN,
    STATE_STATUS,
    STATE_WRITE_DATA,
    STATE_ACCESS,
    STATE_LOG_WAIT,
    STATE_ANSWER_WAIT,
    STATE_PUSH
  } state_e;

  // side resets
  logic core_seen_n;
  logic cfg_seen_n;
  logic [$clog2(RELEASE_CYCLES):0] cfg_release_count;
  logic [$clog2(RELEASE_CYCLES):0] qtr_release_count;
  logic cfg_active;
  logic qtr_active;

  jannu_sync u_sync_core_rst (
    .clk(ck_cfg),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_seen_n)
  );

  jannu_sync u_sync_cfg_rst (
    .clk(ck_qtr),
    .rst_n(1'b1),
    .d(cfg_rst_n),
    .q(cfg_seen_n)
  );

  always_ff @(posedge ck_cfg) begin
    if (!cfg_side_rst_n || !core_seen_n)
      cfg_release_count <= '0;
    else if (!cfg_active)
      cfg_release_count <= cfg_release_count + 1'b1;
  end

  always_ff @(posedge ck_qtr) begin
    if (!core_rst_n || !cfg_seen_n)
      qtr_release_count <= '0;
    else if (!qtr_active)
      qtr_release_count <= qtr_release_count + 1'b1;
  end

  assign cfg_active = (cfg_release_count == $bits(cfg_release_count)'(RELEASE_CYCLES));
  assign qtr_active = (qtr_release_count == $bits(qtr_release_count)'(RELEASE_CYCLES));

  // stream FIFOs
  logic in_valid;
  logic in_ready;
  logic [31:0] in_word;
  logic out_valid;
  logic out_ready;
  logic [31:0] out_word;
  logic cfg_out_fifo_valid;

  jannu_async_fifo #(.WIDTH(32), .DEPTH_BITS(3)) u_in_fifo (
    .write_clk(ck_cfg),
    .write_rst_n(cfg_active),
    .write_valid(cfg_in_valid),
    .write_ready(cfg_in_ready),
    .write_data(cfg_in_data),
    .read_clk(ck_qtr),
    .read_rst_n(qtr_active),
    .read_valid(in_valid),
    .read_ready(in_ready),
    .read_data(in_word)
  );

  jannu_async_fifo #(.WIDTH(32), .DEPTH_BITS(3)) u_out_fifo (
    .write_clk(ck_qtr),
    .write_rst_n(qtr_active),
    .write_valid(out_valid),
    .write_ready(out_ready),
    .write_data(out_word),
    .read_clk(ck_cfg),
    .read_rst_n(cfg_active),
    .read_valid(cfg_out_fifo_valid),
    .read_ready(cfg_out_ready),
    .read_data(cfg_out_data)
  );

  assign cfg_out_valid = cfg_out_fifo_valid;

  // packet state
  state_e state;
  logic [3:0] packet_op;
  logic [3:0] last_index;
  logic [3:0] index;
  logic [23:0] base_address;
  logic [3:0] code;
  logic [31:0] data_word;
  logic [23:0] address;
  logic is_write;

  assign is_write = (packet_op == OP_WRITE);

  // address decode
  target_e target;
  logic [3:0] decode_code;

  always_comb begin
    target = TARGET_CTRL;
    decode_code = CODE_OK;
    if (address[23:20] == 4'h1) begin
      target = TARGET_CHANNEL;
      if (address[19:10] != '0)
        decode_code = CODE_BAD_ADDRESS;
    end else if (address[23:16] == 8'h01) begin
      target = TARGET_UCODE;
      if (address[15:9] != '0)
        decode_code = CODE_BAD_ADDRESS;
      else if (seq_busy)
        decode_code = CODE_BUSY;
    end else if (address[23:16] == 8'h02) begin
      target = TARGET_LOG;
      if (address[15:14] != '0 || address[11] || address[2:0] > 3'd5 || is_write)
        decode_code = CODE_BAD_ADDRESS;
      else if (seq_busy || analysis_busy)
        decode_code = CODE_BUSY;
    end else if (address[23:8] == 16'h0001) begin
      target = TARGET_LANE_CLASS;
      if (address[7] || address[4:0] > 5'd17 || is_write)
        decode_code = CODE_BAD_ADDRESS;
      else if (analysis_busy)
        decode_code = CODE_BUSY;
    end else if (address[23:3] == '0) begin
      case (address[2:0])
        3'd0: target = TARGET_CTRL;
        3'd1: target = TARGET_UCODE_START;
        3'd2: target = TARGET_TOP_STATUS;
        3'd3: target = TARGET_TSV_ROWS;
        default: target = TARGET_LOG_COUNT;
      endcase
      if (is_write && (address[2:0] == 3'd2 || address[2]))
        decode_code = CODE_BAD_ADDRESS;
    end else begin
      decode_code = CODE_BAD_ADDRESS;
    end
  end

  // register reads
  // The lane class table answers from a register, one cycle after its word is selected.
  logic [31:0] register_read;

  assign class_channel = address[6:5];
  assign class_word = address[4:0];

  always_comb begin
    register_read = '0;
    case (target)
      TARGET_UCODE_START: register_read = {24'd0, ucode_start};
      TARGET_TOP_STATUS: register_read = {19'd0, analysis_done, analysis_busy, seq_stop_pc, seq_illegal, seq_done, seq_busy};
      TARGET_TSV_ROWS: register_read = {24'd0, tsv_rows};
      TARGET_LOG_COUNT: register_read = {log_discarded[address[1:0]], 7'd0, log_stored[address[1:0]]};
      default: register_read = '0;
    endcase
  end

  // log word select
  logic [2:0] log_word;
  logic [7:0][31:0] log_words;
  logic [31:0] log_word_data;

  always_ff @(posedge ck_qtr) begin
    if (state == STATE_ACCESS)
      log_word <= address[2:0];
  end

  assign log_words = 256'(log_read_data);
  assign log_word_data = log_words[log_word];

  // access requests
  assign ucode_req = (state == STATE_ACCESS) && (target == TARGET_UCODE);
  assign ucode_write = is_write;
  assign ucode_address = address[8:0];
  assign ucode_write_data = data_word;

  assign log_req = (state == STATE_ACCESS) && (target == TARGET_LOG);
  assign log_channel = address[13:12];
  assign log_record = address[10:3];

  assign bc_req = (state == STATE_ACCESS) && (target == TARGET_CHANNEL);

  always_comb begin
    bc_req_op = '0;
    bc_req_op[59:58] = address[9:8];
    bc_req_op[47:40] = address[7:0];
    if (is_write) begin
      bc_req_op[63:60] = BC_REG_WRITE;
      bc_req_op[31:0] = data_word;
    end else begin
      bc_req_op[63:60] = BC_REG_READ;
    end
  end

  logic access_done;
  logic [31:0] access_data;

  always_comb begin
    access_done = 1'b0;
    access_data = register_read;
    if (state == STATE_ACCESS) begin
      case (target)
        TARGET_UCODE: begin
          access_done = ucode_done;
          access_data = ucode_read_data;
        end
        TARGET_LOG: access_done = 1'b0;
        TARGET_LANE_CLASS: access_done = 1'b0;
        TARGET_CHANNEL: access_done = bc_grant && is_write;
        default: access_done = 1'b1;
      endcase
    end else if (state == STATE_LOG_WAIT) begin
      access_done = 1'b1;
      access_data = (target == TARGET_LANE_CLASS) ? class_data : log_word_data;
    end else if (state == STATE_ANSWER_WAIT) begin
      access_done = bc_answer_valid;
      access_data = bc_answer_data;
    end
  end

  // top register writes
  logic control_write;

  assign control_write = (state == STATE_ACCESS) && is_write && (target == TARGET_CTRL);

  always_ff @(posedge ck_qtr) begin
    seq_start <= qtr_active && control_write && data_word[0];
    seq_abort <= qtr_active && control_write && data_word[1];
    analysis_start <= qtr_active && control_write && data_word[2];
  end

  always_ff @(posedge ck_qtr) begin
    if (!core_rst_n) begin
      ucode_start <= '0;
      tsv_rows <= 8'd8;
    end else if (state == STATE_ACCESS && is_write) begin
      if (target == TARGET_UCODE_START)
        ucode_start <= data_word[7:0];
      if (target == TARGET_TSV_ROWS)
        tsv_rows <= data_word[7:0];
    end
  end

  // response words
  assign out_valid = (state == STATE_STATUS) || (state == STATE_PUSH);
  assign out_word = (state == STATE_STATUS) ? {4'hA, packet_op, 20'd0, code} : data_word;

  assign in_ready = qtr_active && ((state == STATE_HEADER) || (state == STATE_DRAIN) || (state == STATE_WRITE_DATA));

  // packet sequencing
  always_ff @(posedge ck_qtr) begin
    if (!qtr_active) begin
      state <= STATE_HEADER;
      index <= '0;
      code <= CODE_OK;
    end else begin
      case (state)
        STATE_HEADER: begin
          if (in_valid) begin
            packet_op <= in_word[31:28];
            last_index <= in_word[27:24];
            address <= in_word[23:0];
            base_address <= in_word[23:0];
            index <= '0;
            if (in_word[31:28] == OP_WRITE || in_word[31:28] == OP_READ) begin
              code <= CODE_OK;
              state <= STATE_CHECK;
            end else begin
              code <= CODE_BAD_OP;
              state <= STATE_STATUS;
            end
          end
        end

        STATE_CHECK: begin
          if (decode_code != CODE_OK) begin
            code <= decode_code;
            index <= '0;
            address <= base_address;
            state <= is_write ? STATE_DRAIN : STATE_STATUS;
          end else if (index == last_index) begin
            index <= '0;
            address <= base_address;
            state <= is_write ? STATE_WRITE_DATA : STATE_STATUS;
          end else begin
            index <= index + 1'b1;
            address <= address + 1'b1;
          end
        end

        STATE_DRAIN: begin
          if (in_valid) begin
            index <= index + 1'b1;
            if (index == last_index)
              state <= STATE_STATUS;
          end
        end

        STATE_WRITE_DATA: begin
          if (in_valid) begin
            data_word <= in_word;
            state <= STATE_ACCESS;
          end
        end

        STATE_ACCESS: begin
          if ((target == TARGET_LOG && log_grant) || target == TARGET_LANE_CLASS) begin
            state <= STATE_LOG_WAIT;
          end else if (target == TARGET_CHANNEL && !is_write && bc_grant) begin
            state <= STATE_ANSWER_WAIT;
          end else if (access_done) begin
            data_word <= access_data;
            if (!is_write)
              state <= STATE_PUSH;
            else if (index == last_index)
              state <= STATE_STATUS;
            else begin
              index <= index + 1'b1;
              address <= address + 1'b1;
              state <= STATE_WRITE_DATA;
            end
          end
        end

        STATE_LOG_WAIT, STATE_ANSWER_WAIT: begin
          if (access_done) begin
            data_word <= access_data;
            state <= STATE_PUSH;
          end
        end

        STATE_STATUS: begin
          if (out_ready) begin
            index <= '0;
            address <= base_address;
            if (packet_op == OP_READ && code == CODE_OK)
              state <= STATE_ACCESS;
            else
              state <= STATE_HEADER;
          end
        end

        STATE_PUSH: begin
          if (out_ready) begin
            if (index == last_index)
              state <= STATE_HEADER;
            else begin
              index <= index + 1'b1;
              address <= address + 1'b1;
              state <= STATE_ACCESS;
            end
          end
        end

        default: state <= STATE_HEADER;
      endcase
    end
  end

endmodule
