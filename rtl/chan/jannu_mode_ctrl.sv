// Bypass and test mode of the channel, changed only at quiet points.
// Into test, new controller commands are blocked at once while the data phases of accepted
// ones still pass; the bus goes to the engines once no controller read is outstanding and
// the drain time has passed since the last accepted command. Into bypass, the bus returns
// once every engine is quiet and no engine read is outstanding.
module jannu_mode_ctrl
  import jannu_pkg::*;
(
  input  logic ck_dfi,
  input  logic ck_qtr,
  input  logic rst_dfi_n,
  input  logic rst_qtr_n,

  // ck_dfi events of the controller path
  input  logic command_accepted,
  input  logic [1:0] read_accepted,
  input  logic [1:0] owner_empty,

  // ck_qtr
  input  logic test_request,
  input  logic [ENGINES-1:0] engine_quiet,
  input  logic [7:0] read_latency,
  input  logic [7:0] write_latency,
  input  logic [7:0] t_wr,
  input  logic [7:0] t_ras,
  input  logic [9:0] t_rfc,

  output logic block_commands,
  output logic pass_data,
  output logic engine_select,
  output logic run,
  output logic test_active,
  output logic changing
);

  // drain and read windows in ck_dfi cycles
  logic [9:0] write_half;
  logic [9:0] drain_half;
  logic [10:0] drain_qtr;
  logic [8:0] read_qtr;

  // ceil((WL + 2) / 2) ck_half cycles
  assign write_half = 10'((9'(write_latency) + 9'd3) >> 1);

  always_comb begin
    drain_half = write_half;
    if (10'(t_wr) > drain_half)
      drain_half = 10'(t_wr);
    if (10'(t_ras) > drain_half)
      drain_half = 10'(t_ras);
    if (t_rfc > drain_half)
      drain_half = t_rfc;
  end

  always_ff @(posedge ck_qtr) begin
    drain_qtr <= {drain_half, 1'b0};
    read_qtr <= 9'(read_latency) + 9'd2;
  end

  // controller quiet point, ck_dfi
  logic [10:0] drain_limit;
  logic [10:0] since_command;
  logic [8:0] read_limit;
  logic [8:0] since_read;
  logic drained;
  logic reads_idle;

  always_ff @(posedge ck_dfi) begin
    drain_limit <= drain_qtr;
    read_limit <= read_qtr;
  end

  // A controller read is outstanding from its RD until its rddata_en cycles have reached
  // the owner queues (RL + 2 cycles), and then until the queues have emptied.
  always_ff @(posedge ck_dfi) begin
    if (!rst_dfi_n) begin
      since_command <= '1;
      since_read <= '1;
      drained <= 1'b1;
      reads_idle <= 1'b1;
    end else begin
      if (command_accepted)
        since_command <= '0;
      else if (since_command != '1)
        since_command <= since_command + 1'b1;
      if (|read_accepted)
        since_read <= '0;
      else if (since_read != '1)
        since_read <= since_read + 1'b1;
      drained <= since_command >= drain_limit;
      reads_idle <= since_read >= read_limit && (&owner_empty);
    end
  end

  // quiet flags into ck_qtr
  logic controller_quiet;
  logic queues_empty;

  always_ff @(posedge ck_qtr) begin
    if (!rst_qtr_n) begin
      controller_quiet <= 1'b0;
      queues_empty <= 1'b0;
    end else begin
      controller_quiet <= drained && reads_idle;
      queues_empty <= &owner_empty;
    end
  end

  // mode state
  typedef enum logic [1:0] {
    MODE_BYPASS = 2'd0,
    MODE_TO_TEST = 2'd1,
    MODE_TEST = 2'd2,
    MODE_TO_BYPASS = 2'd3
  } mode_state_e;

  mode_state_e state;
  mode_state_e state_next;
  logic settled;

  // The quiet flags reach ck_qtr one cycle late, so a waiting state decides only from its
  // second cycle on, when the flags already show the last command that got through.
  always_comb begin
    state_next = state;
    case (state)
      MODE_BYPASS: begin
        if (test_request)
          state_next = MODE_TO_TEST;
      end
      MODE_TO_TEST: begin
        if (!test_request)
          state_next = MODE_BYPASS;
        else if (settled && controller_quiet)
          state_next = MODE_TEST;
      end
      MODE_TEST: begin
        if (!test_request)
          state_next = MODE_TO_BYPASS;
      end
      default: begin
        if (test_request)
          state_next = MODE_TEST;
        else if (settled && (&engine_quiet) && queues_empty)
          state_next = MODE_BYPASS;
      end
    endcase
  end

  always_ff @(posedge ck_qtr) begin
    if (!rst_qtr_n) begin
      state <= MODE_BYPASS;
      settled <= 1'b0;
    end else begin
      state <= state_next;
      settled <= state_next == state;
    end
  end

  // outputs
  assign block_commands = test_request || state != MODE_BYPASS;
  assign pass_data = state == MODE_BYPASS || state == MODE_TO_TEST;
  assign engine_select = state == MODE_TEST || state == MODE_TO_BYPASS;
  assign run = state == MODE_TEST;
  assign test_active = engine_select;
  assign changing = state == MODE_TO_TEST || state == MODE_TO_BYPASS
                    || (state == MODE_BYPASS && test_request)
                    || (state == MODE_TEST && !test_request);

endmodule
