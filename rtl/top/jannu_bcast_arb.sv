// Broadcast bus arbiter: sequencer first, then lane analysis, then configuration
// One operation leaves per ck_qtr cycle from a register. A register read holds off further reads
// until the addressed channel has answered, which it does REG_READ_LATENCY cycles after the bus cycle.
module jannu_bcast_arb
  import jannu_pkg::*;
(
  input  logic ck_qtr,
  input  logic rst_n,

  input  logic seq_req,
  input  logic [63:0] seq_op,
  output logic seq_grant,

  input  logic lane_req,
  input  logic [63:0] lane_op,
  output logic lane_grant,
  output logic lane_answer_valid,

  input  logic cfg_req,
  input  logic [63:0] cfg_op,
  output logic cfg_grant,
  output logic cfg_answer_valid,

  output logic [31:0] answer_data,

  output logic bc_valid,
  output logic [63:0] bc_op,

  input  logic [CHANNELS-1:0][31:0] st_rdata,
  input  logic [CHANNELS-1:0] st_rvalid
);

  logic lane_is_read;
  logic cfg_is_read;
  logic read_free;
  logic [REG_READ_LATENCY:0] read_stage;
  logic [1:0] read_channel;
  logic read_for_lane;

  assign lane_is_read = (lane_op[63:60] == BC_REG_READ);
  assign cfg_is_read = (cfg_op[63:60] == BC_REG_READ);
  assign read_free = (read_stage == '0);

  // priority
  assign seq_grant = seq_req;
  assign lane_grant = !seq_req && lane_req && (read_free || !lane_is_read);
  assign cfg_grant = !seq_req && !lane_req && cfg_req && (read_free || !cfg_is_read);

  // bus register
  always_ff @(posedge ck_qtr) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= seq_grant || lane_grant || cfg_grant;
    end
  end

  always_ff @(posedge ck_qtr) begin
    if (seq_grant)
      bc_op <= seq_op;
    else if (lane_grant)
      bc_op <= lane_op;
    else
      bc_op <= cfg_op;
  end

  // read in flight
  // Stage 0 is the bus cycle itself, so the answer is taken as the last stage ends.
  always_ff @(posedge ck_qtr) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[REG_READ_LATENCY-1:0], (lane_grant && lane_is_read) || (cfg_grant && cfg_is_read)};
    end
  end

  always_ff @(posedge ck_qtr) begin
    if (lane_grant && lane_is_read) begin
      read_channel <= lane_op[59:58];
      read_for_lane <= 1'b1;
    end else if (cfg_grant && cfg_is_read) begin
      read_channel <= cfg_op[59:58];
      read_for_lane <= 1'b0;
    end
  end

  always_ff @(posedge ck_qtr) begin
    if (!rst_n) begin
      lane_answer_valid <= 1'b0;
      cfg_answer_valid <= 1'b0;
    end else begin
      lane_answer_valid <= read_stage[REG_READ_LATENCY] && read_for_lane;
      cfg_answer_valid <= read_stage[REG_READ_LATENCY] && !read_for_lane;
    end
  end

  always_ff @(posedge ck_qtr) begin
    if (read_stage[REG_READ_LATENCY])
      answer_data <= st_rdata[read_channel] & {32{st_rvalid[read_channel]}};
  end

endmodule
