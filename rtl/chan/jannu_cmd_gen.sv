// Every ck_half cycle the command generator issues at most one command for the head access: its column
// command once the row is open and every column timing has passed, or else the PRE or ACT that gets it
// there. A close unit takes the bus for PREA and REF (refresh every tREFI, pass end, mode entry) and holds
// the head meanwhile. Commands land in ck_half registers that the ck_dfi launch stage reads.
module jannu_cmd_gen
  import jannu_pkg::*;
#(
  parameter int PCS = 1
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [7:0] t_rcd_m1,
  input  logic [7:0] t_rp_m1,
  input  logic [7:0] t_ras_m1,
  input  logic [7:0] t_rc_m1,
  input  logic [7:0] t_rtp_m1,
  input  logic [8:0] t_write_pre_m1,
  input  logic [7:0] t_rrd_m1,
  input  logic [7:0] t_faw_m1,
  input  logic [7:0] t_ccd_s_m1,
  input  logic [7:0] t_ccd_l_m1,
  input  logic [8:0] t_wtr_s_m1,
  input  logic [8:0] t_wtr_l_m1,
  input  logic [7:0] t_rtw_m1,
  input  logic [7:0] write_drain,
  input  logic [15:0] t_refi,
  input  logic [9:0] t_rfc_m1,

  input  logic run,
  input  logic pass_pc,
  input  logic refresh_enable,
  input  logic entry_request,
  input  logic close_request,
  input  logic mark_start_in,
  input  logic mark_end_in,
  input  logic [5:0] retired_count,
  input  logic [5:0] events_taken,

  input  logic head_valid,
  input  mem_addr_t head_addr,
  input  logic head_write,
  input  logic head_value,
  input  logic [1:0] head_op_index,
  input  logic head_first_op,
  input  logic head_last_op,
  input  logic head_first_read,
  input  logic head_last_read,
  output logic pop,

  output logic close_idle,
  output logic state_quiet,
  output logic reads_done,
  output logic writes_done,
  output logic settled,

  output row_op_e row_op,
  output logic [SID_BITS-1:0] row_sid,
  output logic [BANK_BITS-1:0] row_bank,
  output logic [ROW_BITS-1:0] row_row,
  output logic [PCS-1:0] row_pc_mask,
  output col_op_e col_op,
  output logic col_pc,
  output mem_addr_t ev_addr,
  output logic ev_value,
  output logic [1:0] ev_op_index,
  output logic ev_first_op,
  output logic ev_last_op,
  output logic ev_first_read,
  output logic ev_last_read,
  output logic mark_start,
  output logic mark_end
);

  typedef enum logic [2:0] {
    CLOSE_IDLE,
    CLOSE_PREA,
    CLOSE_WAIT_RP,
    CLOSE_REF,
    CLOSE_WAIT_RFC
  } close_state_e;

  function automatic logic [7:0] count_down8(input logic [7:0] value);
    return (value == '0) ? value : value - 1'b1;
  endfunction

  function automatic logic [8:0] count_down9(input logic [8:0] value);
    return (value == '0) ? value : value - 1'b1;
  endfunction

  // close unit state
  close_state_e close_state;
  logic [9:0] close_wait;
  logic close_with_ref;
  logic [PCS-1:0] close_mask;
  logic refresh_due;
  logic entry_pending;
  logic close_pending;
  logic [15:0] refresh_count;
  logic refresh_restart;
  logic close_take;
  logic close_promote;
  logic act_room;
  logic block;

  assign block = close_state != CLOSE_IDLE || refresh_due || entry_pending || close_pending;

  // bank table lookup
  logic hit;
  logic conflict;
  logic act_ready;
  logic pre_ready;
  logic column_ready;
  logic [SID_BITS-1:0] open_sid;
  logic all_pre_ready;
  logic any_open;
  logic bank_timers_zero;
  logic issue_act;
  logic issue_pre;
  logic issue_column;
  logic issue_prea;
  logic issue_ref;

  jannu_bank_table u_bank_table (
    .clk(clk),
    .rst_n(rst_n),
    .t_rcd_m1(t_rcd_m1),
    .t_rp_m1(t_rp_m1),
    .t_ras_m1(t_ras_m1),
    .t_rc_m1(t_rc_m1),
    .t_rtp_m1(t_rtp_m1),
    .t_write_pre_m1(t_write_pre_m1),
    .bank(head_addr.bank),
    .sid(head_addr.sid),
    .row(head_addr.row),
    .hit(hit),
    .conflict(conflict),
    .act_ready(act_ready),
    .pre_ready(pre_ready),
    .column_ready(column_ready),
    .open_sid(open_sid),
    .all_pre_ready(all_pre_ready),
    .any_open(any_open),
    .timers_zero(bank_timers_zero),
    .do_act(issue_act),
    .do_pre(issue_pre),
    .do_read(issue_column && !head_write),
    .do_write(issue_column && head_write),
    .do_prea(issue_prea)
  );

  // pseudo-channel timers
  logic [7:0] rrd_wait;
  logic [7:0] faw_wait [4];
  logic [1:0] faw_pointer;
  logic [7:0] ccd_wait;
  logic [7:0] ccd_group_wait [4];
  logic [7:0] rtw_wait;
  logic [8:0] wtr_wait;
  logic [8:0] wtr_group_wait [4];
  logic [7:0] drain_wait;
  logic [5:0] issued_reads;
  logic read_credit;
  logic [5:0] issued_events;
  logic event_credit;
  logic event_issue;
  logic [1:0] group;

  assign group = bank_group(head_addr.bank);

  // head decision
  logic column_timing;
  logic act_timing;
  logic head_go;

  always_comb begin
    column_timing = column_ready && event_credit && ccd_wait == '0 && ccd_group_wait[group] == '0;
    if (head_write)
      column_timing = column_timing && rtw_wait == '0;
    else
      column_timing = column_timing && wtr_wait == '0 && wtr_group_wait[group] == '0 && read_credit;
    act_timing = act_ready && rrd_wait == '0 && faw_wait[faw_pointer] == '0 && act_room;
    head_go = run && head_valid && !block;
    issue_column = head_go && hit && column_timing;
    issue_pre = head_go && conflict && pre_ready;
    issue_act = head_go && !hit && !conflict && act_timing;
  end

  assign pop = issue_column;
  assign issue_prea = close_state == CLOSE_PREA && all_pre_ready;
  assign issue_ref = close_state == CLOSE_REF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrd_wait <= '0;
      faw_pointer <= '0;
      ccd_wait <= '0;
      rtw_wait <= '0;
      wtr_wait <= '0;
      drain_wait <= '0;
      issued_reads <= '0;
      read_credit <= 1'b1;
      issued_events <= '0;
      event_credit <= 1'b1;
      for (int g = 0; g < 4; g++) begin
        faw_wait[g] <= '0;
        ccd_group_wait[g] <= '0;
        wtr_group_wait[g] <= '0;
      end
    end else begin
      rrd_wait <= issue_act ? t_rrd_m1 : count_down8(rrd_wait);
      if (issue_act)
        faw_pointer <= faw_pointer + 1'b1;
      for (int g = 0; g < 4; g++) begin
        if (issue_act && faw_pointer == 2'(g))
          faw_wait[g] <= t_faw_m1;
        else
          faw_wait[g] <= count_down8(faw_wait[g]);
        if (issue_column && group == 2'(g))
          ccd_group_wait[g] <= t_ccd_l_m1;
        else
          ccd_group_wait[g] <= count_down8(ccd_group_wait[g]);
        if (issue_column && head_write && group == 2'(g))
          wtr_group_wait[g] <= t_wtr_l_m1;
        else
          wtr_group_wait[g] <= count_down9(wtr_group_wait[g]);
      end
      ccd_wait <= issue_column ? t_ccd_s_m1 : count_down8(ccd_wait);
      rtw_wait <= (issue_column && !head_write) ? t_rtw_m1 : count_down8(rtw_wait);
      wtr_wait <= (issue_column && head_write) ? t_wtr_s_m1 : count_down9(wtr_wait);
      drain_wait <= (issue_column && head_write) ? write_drain : count_down8(drain_wait);

      // The read credit is registered for the next cycle, from the count after this cycle's issue, so the
      // subtraction stays off the decision path. A read may take the tag queue's last entry, since the
      // retired count lags and never shows more room than the queue has.
      if (issue_column && !head_write) begin
        issued_reads <= issued_reads + 1'b1;
        read_credit <= (6'(issued_reads + 1'b1 - retired_count) <= 6'd31);
      end else begin
        read_credit <= (6'(issued_reads - retired_count) <= 6'd31);
      end

      // Every column command and pass mark takes an entry of the data half's 32-entry write queue, where a
      // write waits about WL cycles. The two marks are not held back, so two entries stay free for them.
      if (event_issue) begin
        issued_events <= issued_events + 1'b1;
        event_credit <= (6'(issued_events + 1'b1 - events_taken) <= 6'd29);
      end else begin
        event_credit <= (6'(issued_events - events_taken) <= 6'd29);
      end
    end
  end

  assign event_issue = issue_column || mark_start_in || mark_end_in;

  assign reads_done = issued_reads == retired_count;
  assign writes_done = drain_wait == '0;

  // refresh interval
  // The count starts when refresh turns on and again at each REF, then holds at zero until the REF is out.
  // It starts a cycle late because the element's tREFI is captured on the edge that turns refresh on. While
  // off it stays above the quiet margin, so that a refresh that resumes is announced by quiet.
  logic [15:0] refresh_start;
  logic refresh_busy;
  logic refresh_on;

  assign refresh_start = (t_refi > 16'd18) ? t_refi - 1'b1 : 16'd17;
  assign refresh_busy = close_take || close_promote || (close_state != CLOSE_IDLE && close_with_ref);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_restart <= 1'b0;
      refresh_on <= 1'b0;
      refresh_count <= '0;
      refresh_due <= 1'b0;
    end else begin
      refresh_restart <= entry_request;
      refresh_on <= refresh_enable;
      if (refresh_restart || (refresh_enable && !refresh_on))
        refresh_count <= refresh_start;
      else if (!refresh_on)
        refresh_count <= 16'd17;
      else if (issue_ref)
        refresh_count <= t_refi - 1'b1;
      else if (refresh_count != '0)
        refresh_count <= refresh_count - 1'b1;
      if (refresh_enable && refresh_on && refresh_count == '0 && !refresh_restart && !refresh_busy)
        refresh_due <= 1'b1;
      else if (!refresh_enable || close_take || close_promote)
        refresh_due <= 1'b0;
    end
  end

  // An ACT goes only if its column command can follow before the next due point. Otherwise the refresh
  // closes the row unused, and the tRC of that ACT holds the next ACT to the bank past the column's room
  // in the next interval too, so an element at a short tREFI could lose every access. The flag is taken
  // from the count a cycle early, which the count can't undercut by more than one.
  always_ff @(posedge clk) begin
    if (!rst_n)
      act_room <= 1'b1;
    else
      act_room <= !refresh_enable || refresh_count > {8'd0, t_rcd_m1} + 16'd1;
  end

  // close unit
  // A refresh that falls due while a pass-end or entry close is still before its REF joins that close. Taken
  // after it instead, it would wait for a second PREA and tRP and could miss its bound by tRP.
  assign close_take = close_state == CLOSE_IDLE && (refresh_due || entry_pending || close_pending);
  assign close_promote = refresh_due && !close_with_ref
                         && (close_state == CLOSE_PREA || close_state == CLOSE_WAIT_RP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_state <= CLOSE_IDLE;
      close_wait <= '0;
      close_with_ref <= 1'b0;
      close_mask <= '0;
      entry_pending <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (entry_request)
        entry_pending <= 1'b1;
      if (close_request)
        close_pending <= 1'b1;
      if (close_wait != '0)
        close_wait <= close_wait - 1'b1;
      if (close_promote) begin
        close_with_ref <= 1'b1;
        close_mask <= '1;
      end

      case (close_state)
        CLOSE_IDLE: begin
          if (close_take) begin
            close_state <= CLOSE_PREA;
            close_with_ref <= refresh_due;
            if (refresh_due || entry_pending) begin
              close_mask <= '1;
              entry_pending <= entry_request;
              close_pending <= close_request;
            end else begin
              close_mask <= (PCS == 1) ? '1 : PCS'(1) << pass_pc;
              close_pending <= close_request;
            end
          end
        end
        CLOSE_PREA: begin
          if (all_pre_ready) begin
            close_state <= CLOSE_WAIT_RP;
            close_wait <= {2'b00, t_rp_m1};
          end
        end
        CLOSE_WAIT_RP: begin
          if (close_wait == '0)
            close_state <= (close_with_ref || close_promote) ? CLOSE_REF : CLOSE_IDLE;
        end
        CLOSE_REF: begin
          close_state <= CLOSE_WAIT_RFC;
          close_wait <= t_rfc_m1;
        end
        default: begin
          if (close_wait == '0)
            close_state <= CLOSE_IDLE;
        end
      endcase
    end
  end

  assign close_idle = !block;

  // settled state for the clock gate
  logic timers_zero;

  always_comb begin
    timers_zero = rrd_wait == '0 && ccd_wait == '0 && rtw_wait == '0 && wtr_wait == '0;
    for (int g = 0; g < 4; g++)
      timers_zero = timers_zero && faw_wait[g] == '0 && ccd_group_wait[g] == '0 && wtr_group_wait[g] == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      settled <= 1'b0;
    else
      settled <= !block && !refresh_restart && !refresh_enable && refresh_count > 16'd16 && timers_zero
                 && bank_timers_zero && reads_done && writes_done;
  end

  // A refresh that is about to fall due clears the quiet state 16 cycles early. That covers the round trip
  // through the partition's mode control, so the bus is never handed back just as a PREA leaves.
  assign state_quiet = !block && !any_open && refresh_count > 16'd16;

  // command registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_op <= ROW_NOP;
      col_op <= COL_NOP;
      mark_start <= 1'b0;
      mark_end <= 1'b0;
    end else begin
      if (issue_prea)
        row_op <= ROW_PREA;
      else if (issue_ref)
        row_op <= ROW_REF;
      else if (issue_act)
        row_op <= ROW_ACT;
      else if (issue_pre)
        row_op <= ROW_PRE;
      else
        row_op <= ROW_NOP;
      if (issue_column)
        col_op <= head_write ? COL_WR : COL_RD;
      else
        col_op <= COL_NOP;
      mark_start <= mark_start_in;
      mark_end <= mark_end_in;
    end
  end

  always_ff @(posedge clk) begin
    row_sid <= issue_pre ? open_sid : head_addr.sid;
    row_bank <= head_addr.bank;
    row_row <= head_addr.row;
    if (issue_prea || issue_ref)
      row_pc_mask <= close_mask;
    else if (PCS == 1)
      row_pc_mask <= '1;
    else
      row_pc_mask <= PCS'(1) << pass_pc;
    col_pc <= pass_pc;
    ev_addr <= head_addr;
    ev_value <= head_value;
    ev_op_index <= head_op_index;
    ev_first_op <= head_first_op;
    ev_last_op <= head_last_op;
    ev_first_read <= head_first_read;
    ev_last_read <= head_last_read;
  end

endmodule
