// Lane analysis: classifies every (stack ID, lane) of each channel as clean, cell fault or TSV fault
// A channel's fail maps are read into a buffer over the broadcast bus, then the lanes are visited
// in index order. A failed lane that read both values right somewhere is a cell fault unless the
// log shows it failing in TSV_ROWS or more distinct rows, which is counted by comparing each
// failing record with every earlier one.
module jannu_lane_analysis
  import jannu_pkg::*;
(
  input  logic ck_qtr,
  input  logic rst_n,
  input  logic start,
  input  logic [7:0] tsv_rows,
  output logic busy,
  output logic done,

  output logic bc_req,
  output logic [63:0] bc_req_op,
  input  logic bc_grant,
  input  logic answer_valid,
  input  logic [31:0] answer_data,

  input  logic [CHANNELS-1:0][8:0] log_stored,
  output logic log_req,
  output logic [1:0] log_channel,
  output logic [7:0] log_record,
  input  logic log_grant,
  input  logic [RECORD_BITS-1:0] log_read_data,

  input  logic [1:0] class_channel,
  input  logic [4:0] class_word,
  output logic [31:0] class_data
);

  localparam int ENGINE_WORDS = MAP_WORDS * PCS_PER_ENGINE;
  localparam int LANE_ENTRIES = SIDS * LANES;
  localparam int CLASS_BITS = 2 * LANE_ENTRIES;

  localparam logic [1:0] CLASS_CLEAN = 2'd0;
  localparam logic [1:0] CLASS_CELL = 2'd1;
  localparam logic [1:0] CLASS_TSV = 2'd2;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_MAP_REQUEST,
    STATE_MAP_WAIT,
    STATE_LANE,
    STATE_OUTER_REQUEST,
    STATE_OUTER_CHECK,
    STATE_INNER_REQUEST,
    STATE_INNER_CHECK,
    STATE_NEXT_LANE
  } state_e;

  state_e state;
  logic [1:0] channel;
  logic [$clog2(ENGINES+1)-1:0] engine;
  logic [4:0] map_word;
  logic [SID_BITS-1:0] sid;
  logic [6:0] lane;
  logic [7:0] row_count;
  logic [8:0] outer;
  logic [8:0] inner;
  logic [ROW_BITS-1:0] outer_row;
  logic [1:0] lane_result;

  logic [ENGINES-1:0][ENGINE_WORDS*32-1:0] map_buffer;
  logic [CHANNELS-1:0][CLASS_BITS-1:0] class_table;

  // lane flags from the map buffer
  logic [511:0] lane_failed;
  logic [511:0] lane_both_right;

  assign lane_failed[511:LANE_ENTRIES] = '0;
  assign lane_both_right[511:LANE_ENTRIES] = '0;

  for (genvar s = 0; s < SIDS; s++) begin : g_sid
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int PC = lane_pc(l);
      localparam int K = (l < 64) ? (l % 32) : (32 + (l - 64) % 4);
      localparam int ENGINE = (ENGINES == 2) ? PC : 0;
      localparam int SERVED = (ENGINES == 2) ? 0 : PC;
      localparam int BASE = SERVED * MAP_BITS + s * MAP_KINDS * PC_LANES + K;

      assign lane_failed[s * LANES + l] = map_buffer[ENGINE][BASE];
      assign lane_both_right[s * LANES + l] = map_buffer[ENGINE][BASE + PC_LANES] & map_buffer[ENGINE][BASE + 2 * PC_LANES];
    end
  end

  // current lane
  logic [8:0] entry;
  logic lane_pc_bit;
  logic [5:0] lane_k;

  assign entry = 9'(sid) * 9'(LANES) + 9'(lane);
  assign lane_pc_bit = (lane < 7'd64) ? lane[5] : lane[2];
  assign lane_k = (lane < 7'd64) ? {1'b0, lane[4:0]} : {4'b1000, lane[1:0]};

  // record match
  record_t record;
  logic record_hit;

  assign record = record_t'(log_read_data);
  assign record_hit = (record.sid == sid) && (record.pc == lane_pc_bit)
                    && (record.lane_fail_lo[lane_k] || record.lane_fail_hi[lane_k]);

  // requests
  assign bc_req = (state == STATE_MAP_REQUEST);

  always_comb begin
    bc_req_op = '0;
    bc_req_op[63:60] = BC_REG_READ;
    bc_req_op[59:58] = channel;
    bc_req_op[47:40] = REG_FAILMAP + 8'(16 * engine) + 8'(map_word);
  end

  assign log_req = (state == STATE_OUTER_REQUEST && outer != log_stored[channel])
                || (state == STATE_INNER_REQUEST && inner != outer);
  assign log_channel = channel;
  assign log_record = (state == STATE_OUTER_REQUEST) ? outer[7:0] : inner[7:0];

  // result table
  logic [31:0][31:0] class_words;

  assign class_words = 1024'(class_table[class_channel]);

  always_ff @(posedge ck_qtr)
    class_data <= class_words[class_word];

  // Both table writes decode their index against constants. A part-select at a variable offset
  // is written back by Yosys as a select at a negative offset, which Verilator then misreads.
  always_ff @(posedge ck_qtr) begin
    if (!rst_n || (start && !busy))
      class_table <= '0;
    else if (state == STATE_NEXT_LANE)
      for (int c = 0; c < CHANNELS; c++)
        for (int e = 0; e < LANE_ENTRIES; e++)
          if (channel == 2'(c) && entry == 9'(e))
            class_table[c][2 * e +: 2] <= lane_result;
  end

  // map buffer
  always_ff @(posedge ck_qtr) begin
    if (state == STATE_MAP_WAIT && answer_valid)
      for (int e = 0; e < ENGINES; e++)
        for (int w = 0; w < ENGINE_WORDS; w++)
          if (engine == ($bits(engine))'(e) && map_word == 5'(w))
            map_buffer[e][32 * w +: 32] <= answer_data;
  end

  // walk
  always_ff @(posedge ck_qtr) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            channel <= '0;
            engine <= '0;
            map_word <= '0;
            state <= STATE_MAP_REQUEST;
          end
        end

        STATE_MAP_REQUEST: begin
          if (bc_grant)
            state <= STATE_MAP_WAIT;
        end

        STATE_MAP_WAIT: begin
          if (answer_valid) begin
            state <= STATE_MAP_REQUEST;
            if (map_word == 5'(ENGINE_WORDS - 1)) begin
              map_word <= '0;
              if (engine == ($bits(engine))'(ENGINES - 1)) begin
                engine <= '0;
                sid <= '0;
                lane <= '0;
                state <= STATE_LANE;
              end else begin
                engine <= engine + 1'b1;
              end
            end else begin
              map_word <= map_word + 1'b1;
            end
          end
        end

        STATE_LANE: begin
          row_count <= '0;
          outer <= '0;
          if (!lane_failed[entry]) begin
            lane_result <= CLASS_CLEAN;
            state <= STATE_NEXT_LANE;
          end else if (!lane_both_right[entry] || tsv_rows == '0) begin
            lane_result <= CLASS_TSV;
            state <= STATE_NEXT_LANE;
          end else begin
            state <= STATE_OUTER_REQUEST;
          end
        end

        STATE_OUTER_REQUEST: begin
          if (outer == log_stored[channel]) begin
            lane_result <= CLASS_CELL;
            state <= STATE_NEXT_LANE;
          end else if (log_grant) begin
            state <= STATE_OUTER_CHECK;
          end
        end

        STATE_OUTER_CHECK: begin
          inner <= '0;
          outer_row <= record.row;
          if (record_hit)
            state <= STATE_INNER_REQUEST;
          else begin
            outer <= outer + 1'b1;
            state <= STATE_OUTER_REQUEST;
          end
        end

        STATE_INNER_REQUEST: begin
          if (inner == outer) begin
            row_count <= row_count + 1'b1;
            outer <= outer + 1'b1;
            if (row_count + 1'b1 == tsv_rows) begin
              lane_result <= CLASS_TSV;
              state <= STATE_NEXT_LANE;
            end else begin
              state <= STATE_OUTER_REQUEST;
            end
          end else if (log_grant) begin
            state <= STATE_INNER_CHECK;
          end
        end

        STATE_INNER_CHECK: begin
          if (record_hit && record.row == outer_row) begin
            outer <= outer + 1'b1;
            state <= STATE_OUTER_REQUEST;
          end else begin
            inner <= inner + 1'b1;
            state <= STATE_INNER_REQUEST;
          end
        end

        STATE_NEXT_LANE: begin
          if (lane != 7'(LANES - 1)) begin
            lane <= lane + 1'b1;
            state <= STATE_LANE;
          end else if (sid != '1) begin
            sid <= sid + 1'b1;
            lane <= '0;
            state <= STATE_LANE;
          end else if (channel != 2'(CHANNELS - 1)) begin
            channel <= channel + 1'b1;
            state <= STATE_MAP_REQUEST;
          end else begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

endmodule
