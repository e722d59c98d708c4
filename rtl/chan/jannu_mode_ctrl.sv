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
  input  logic [7:0] t_rc,
  input  logic [7:0] t_rrd,
  input  logic [7:0] t_faw,
  input  logic [7:0] t_rtp,
  input  logic [7:0] t_ccd_s,
  input  logic [7:0] t_ccd_l,
  input  logic [7:0] t_wtr_s,
  input  logic [7:0] t_wtr_l,
  input  logic [7:0] t_rtw,

  output logic block_commands,
  output logic pass_data,
  output logic engine_select,
  output logic run,
  output logic test_active,
  output logic changing
);

  // drain and read windows in ck_dfi cycles
  // The write path tells us only that some command was accepted, so the drain takes every
  // bank rule from that command as if it were a WR, an RD, an ACT and a REF at once. The
  // engines' PREA and every command after it then keep those rules. The WR rules count from
  // its last data cycle, WL + 1 after it.
  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [7:0] write_turn;
  logic [7:0] bank_turn;
  logic [8:0] write_end;
  logic [9:0] bank_wait;
  logic [9:0] write_wait;
  logic [10:0] drain_qtr;
  logic [8:0] read_qtr;

  // Keep this to two ck_qtr stages. A timing write in the cycle before a MODE write must
  // reach controller_quiet by the second cycle of MODE_TO_TEST, and two stages leave two
  // ck_dfi cycles to spare.
  always_ff @(posedge ck_qtr) begin
    write_turn <= larger(t_wr, larger(t_wtr_s, t_wtr_l));
    bank_turn <= larger(larger(larger(t_ras, t_rc), larger(t_rrd, t_faw)),
                        larger(larger(t_rtp, t_rtw), larger(t_ccd_s, t_ccd_l)));
    write_end <= 9'(write_latency) + 9'd1;
  end

  assign bank_wait = (10'(bank_turn) > t_rfc) ? 10'(bank_turn) : t_rfc;
  assign write_wait = 10'(write_end) + {1'b0, write_turn, 1'b0};

  always_ff @(posedge ck_qtr) begin
    drain_qtr <= ({1'b0, write_wait} > {bank_wait, 1'b0}) ? {1'b0, write_wait} : {bank_wait, 1'b0};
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
