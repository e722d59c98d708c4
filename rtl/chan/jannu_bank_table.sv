// The bank table holds one entry per bank number with its open row and stack ID, so a bank number is open
// in at most one stack ID at a time. Three saturating down-counters per entry count the ck_half cycles left
// before the next column command (tRCD), precharge (tRAS, tRTP, tWR) and activate (tRP, tRC). An event
// loads the larger of the count left and its own wait, and each counter keeps a registered zero flag.
module jannu_bank_table
  import jannu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [7:0] t_rcd_m1,
  input  logic [7:0] t_rp_m1,
  input  logic [7:0] t_ras_m1,
  input  logic [7:0] t_rc_m1,
  input  logic [7:0] t_rtp_m1,
  input  logic [8:0] t_write_pre_m1,

  input  logic [BANK_BITS-1:0] bank,
  input  logic [SID_BITS-1:0] sid,
  input  logic [ROW_BITS-1:0] row,
  output logic hit,
  output logic conflict,
  output logic act_ready,
  output logic pre_ready,
  output logic column_ready,
  output logic [SID_BITS-1:0] open_sid,
  output logic all_pre_ready,
  output logic any_open,
  output logic timers_zero,

  input  logic do_act,
  input  logic do_pre,
  input  logic do_read,
  input  logic do_write,
  input  logic do_prea
);

  logic open [BANKS];
  logic [SID_BITS-1:0] entry_sid [BANKS];
  logic [ROW_BITS-1:0] entry_row [BANKS];
  logic [7:0] column_wait [BANKS];
  logic [8:0] pre_wait [BANKS];
  logic [7:0] act_wait [BANKS];
  logic [BANKS-1:0] column_zero;
  logic [BANKS-1:0] pre_zero;
  logic [BANKS-1:0] act_zero;

  function automatic logic [7:0] count_down8(input logic [7:0] value);
    return (value == '0) ? value : value - 1'b1;
  endfunction

  function automatic logic [8:0] count_down9(input logic [8:0] value);
    return (value == '0) ? value : value - 1'b1;
  endfunction

  // lookup at the head's bank
  logic [BANKS-1:0] entry_hit;
  logic [BANKS-1:0] entry_open;
  logic [BANKS-1:0] entry_act_ready;
  logic [BANKS-1:0] entry_pre_ready;
  logic [BANKS-1:0] entry_column_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_open[b] = open[b];
      entry_hit[b] = open[b] && entry_sid[b] == sid && entry_row[b] == row;
      entry_act_ready[b] = act_zero[b];
      entry_pre_ready[b] = pre_zero[b];
      entry_column_ready[b] = column_zero[b];
    end
  end

  assign hit = entry_hit[bank];
  assign conflict = entry_open[bank] && !entry_hit[bank];
  assign act_ready = entry_act_ready[bank];
  assign pre_ready = entry_pre_ready[bank];
  assign column_ready = entry_column_ready[bank];
  assign open_sid = entry_sid[bank];
  assign all_pre_ready = (entry_open & ~entry_pre_ready) == '0;
  assign any_open = entry_open != '0;
  assign timers_zero = &{column_zero, pre_zero, act_zero};

  // entry updates
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic selected;
      logic act_here;
      logic pre_here;
      logic read_here;
      logic write_here;
      logic [7:0] column_next;
      logic [8:0] pre_next;
      logic [7:0] act_next;
      selected = bank == BANK_BITS'(b);
      act_here = selected && do_act;
      pre_here = (selected && do_pre) || do_prea;
      read_here = selected && do_read;
      write_here = selected && do_write;
      column_next = count_down8(column_wait[b]);
      pre_next = count_down9(pre_wait[b]);
      act_next = count_down8(act_wait[b]);

      // The zero flags come from the count left before this cycle's event and the event alone, so the
      // late issue signals pass one gate to reach them.
      if (!rst_n) begin
        column_zero[b] <= 1'b1;
        pre_zero[b] <= 1'b1;
        act_zero[b] <= 1'b1;
      end else begin
        column_zero[b] <= act_here ? t_rcd_m1 == '0 : column_next == '0;
        pre_zero[b] <= pre_next == '0 && !(act_here && t_ras_m1 != '0) && !(read_here && t_rtp_m1 != '0)
                       && !(write_here && t_write_pre_m1 != '0);
        act_zero[b] <= act_next == '0 && !(act_here && t_rc_m1 != '0) && !(pre_here && t_rp_m1 != '0);
      end

      // Compare each wait with the count before the event, so that only the final choice waits for the
      // issue signals. The count is larger than the wait exactly when its decrement is at least the wait.
      if (act_here) begin
        column_next = t_rcd_m1;
        pre_next = (pre_wait[b] > {1'b0, t_ras_m1}) ? pre_next : {1'b0, t_ras_m1};
        act_next = (act_wait[b] > t_rc_m1) ? act_next : t_rc_m1;
      end else if (pre_here) begin
        act_next = (act_wait[b] > t_rp_m1) ? act_next : t_rp_m1;
      end else if (read_here) begin
        pre_next = (pre_wait[b] > {1'b0, t_rtp_m1}) ? pre_next : {1'b0, t_rtp_m1};
      end else if (write_here) begin
        pre_next = (pre_wait[b] > t_write_pre_m1) ? pre_next : t_write_pre_m1;
      end

      if (!rst_n) begin
        open[b] <= 1'b0;
        column_wait[b] <= '0;
        pre_wait[b] <= '0;
        act_wait[b] <= '0;
      end else begin
        if (act_here)
          open[b] <= 1'b1;
        else if (pre_here)
          open[b] <= 1'b0;
        column_wait[b] <= column_next;
        pre_wait[b] <= pre_next;
        act_wait[b] <= act_next;
      end

      if (act_here) begin
        entry_sid[b] <= sid;
        entry_row[b] <= row;
      end
    end
  end

endmodule
