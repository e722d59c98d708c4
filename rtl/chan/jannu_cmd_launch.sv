// The ck_half command registers hold a command for two ck_dfi cycles. This stage passes it on in the first
// of them only, found from the ck_half toggle register, so each command is valid for exactly one ck_dfi
// cycle. Commands leave one ck_half cycle late, through a launch delay, while the events go to the data half
// at once, so the write data has three ck_dfi cycles more than WL to be made and WL may be 0. Each RD also
// enters a shift line of its pseudo-channel that raises rddata_en RL cycles after the RD.
module jannu_cmd_launch
  import jannu_pkg::*;
#(
  parameter int PCS = 1,
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic clk_half,
  input  logic rst_n,
  input  logic rst_half_n,

  input  logic half_toggle,
  input  row_op_e row_op,
  input  logic [SID_BITS-1:0] row_sid,
  input  logic [BANK_BITS-1:0] row_bank,
  input  logic [ROW_BITS-1:0] row_row,
  input  logic [PCS-1:0] row_pc_mask,
  input  col_op_e col_op,
  input  logic col_pc,
  input  mem_addr_t cmd_addr,
  input  logic cmd_value,
  input  logic [1:0] cmd_op_index,
  input  logic cmd_first_op,
  input  logic cmd_last_op,
  input  logic cmd_first_read,
  input  logic cmd_last_read,
  input  logic mark_start,
  input  logic mark_end,
  input  logic [7:0] element_index,
  input  background_e background,
  input  logic descending,
  input  prbs_from_e prbs_from,
  input  logic prbs_save,
  input  logic pass_pc,
  input  logic [15:0] read_insert_low,
  input  logic [15:0] read_insert_high,

  output row_cmd_t [PCS-1:0] row_cmd,
  output col_cmd_t [PCS-1:0] col_cmd,
  output logic [PCS-1:0] rddata_en,

  output logic elem_start,
  output background_e elem_background,
  output logic elem_descending,
  output prbs_from_e elem_prbs_from,
  output logic elem_prbs_save,
  output logic ev_valid,
  output logic ev_write,
  output logic ev_pc,
  output mem_addr_t ev_addr,
  output logic ev_value,
  output logic [1:0] ev_op_index,
  output logic [7:0] ev_element_index,
  output logic ev_first_read,
  output logic ev_last_read,

  output logic event_valid,
  output logic event_write,
  output logic event_pc,
  output logic event_value,
  output logic event_row0,
  output logic event_col0,
  output logic event_first_op,
  output logic event_last_op,
  output logic event_start,
  output logic event_end
);

  localparam int LINE = 256;

  // phase within ck_half
  logic half_seen;
  logic half_first;

  assign half_first = half_toggle ^ half_seen;

  // launch delay
  typedef struct packed {
    logic [SID_BITS-1:0] row_sid;
    logic [BANK_BITS-1:0] row_bank;
    logic [ROW_BITS-1:0] row_row;
    logic [PCS-1:0] row_pc_mask;
    logic col_pc;
    logic [SID_BITS-1:0] col_sid;
    logic [BANK_BITS-1:0] col_bank;
    logic [COL_BITS-1:0] col_col;
  } late_t;

  row_op_e late_row_op;
  col_op_e late_col_op;
  late_t late;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      late_row_op <= ROW_NOP;
      late_col_op <= COL_NOP;
    end else begin
      late_row_op <= row_op;
      late_col_op <= col_op;
    end
  end

  always_ff @(posedge clk_half) begin
    late.row_sid <= row_sid;
    late.row_bank <= row_bank;
    late.row_row <= row_row;
    late.row_pc_mask <= row_pc_mask;
    late.col_pc <= col_pc;
    late.col_sid <= cmd_addr.sid;
    late.col_bank <= cmd_addr.bank;
    late.col_col <= cmd_addr.col;
  end

  // command words
  row_cmd_t row_word;
  col_cmd_t col_word;

  assign row_word.op = late_row_op;
  assign row_word.sid = (late_row_op == ROW_PREA || late_row_op == ROW_REF) ? '0 : late.row_sid;
  assign row_word.bank = (late_row_op == ROW_PREA || late_row_op == ROW_REF) ? '0 : late.row_bank;
  assign row_word.row = (late_row_op == ROW_ACT) ? late.row_row : '0;
  assign col_word.op = late_col_op;
  assign col_word.sid = late.col_sid;
  assign col_word.bank = late.col_bank;
  assign col_word.reserved = '0;
  assign col_word.col = late.col_col;

  logic [PCS-1:0] read_launched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_seen <= 1'b0;
      row_cmd <= '0;
      col_cmd <= '0;
      read_launched <= '0;
      ev_valid <= 1'b0;
      elem_start <= 1'b0;
    end else begin
      half_seen <= half_toggle;
      for (int p = 0; p < PCS; p++) begin
        logic col_here;
        col_here = half_first && late_col_op != COL_NOP && (PCS == 1 || late.col_pc == 1'(p));
        row_cmd[p] <= (half_first && late_row_op != ROW_NOP && late.row_pc_mask[p]) ? row_word : '0;
        col_cmd[p] <= col_here ? col_word : '0;
        read_launched[p] <= half_first && col_op == COL_RD && (PCS == 1 || col_pc == 1'(p));
      end
      ev_valid <= half_first && col_op != COL_NOP;
      elem_start <= half_first && mark_start;
    end
  end

  // The write data queue takes each event straight from the command registers, a cycle ahead of the
  // registered event fields.
  assign event_valid = half_first && col_op != COL_NOP;
  assign event_write = col_op == COL_WR;
  assign event_pc = (PCS == 1) ? 1'(INDEX) : (mark_start || mark_end) ? pass_pc : col_pc;
  assign event_value = cmd_value;
  assign event_row0 = cmd_addr.row[0];
  assign event_col0 = cmd_addr.col[0];
  assign event_first_op = cmd_first_op;
  assign event_last_op = cmd_last_op;
  assign event_start = half_first && mark_start;
  assign event_end = half_first && mark_end;

  // event fields and element constants
  always_ff @(posedge clk) begin
    ev_write <= col_op == COL_WR;
    ev_pc <= (PCS == 1) ? 1'(INDEX) : col_pc;
    ev_addr <= cmd_addr;
    ev_value <= cmd_value;
    ev_op_index <= cmd_op_index;
    ev_element_index <= element_index;
    ev_first_read <= cmd_first_read;
    ev_last_read <= cmd_last_read;
    elem_background <= background;
    elem_descending <= descending;
    elem_prbs_from <= prbs_from;
    elem_prbs_save <= prbs_save;
  end

  // rddata_en delay line
  // A read is taken as its RD enters the launch delay, two cycles before the RD reaches the output register
  // in cycle t, and written into stage RL, so it reaches the output register in cycle t+RL. The stage select
  // is predecoded in ck_half so this crossing stays two gates deep.
  logic [LINE-1:0] line [PCS];
  logic [PCS-1:0] line_out_seen;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PCS; p++) begin
      if (!rst_n) begin
        line[p] <= '0;
        line_out_seen[p] <= 1'b0;
        rddata_en[p] <= 1'b0;
      end else begin
        for (int i = 0; i < LINE; i++) begin
          logic insert;
          insert = read_launched[p] && read_insert_high[i / 16] && read_insert_low[i % 16];
          if (i == LINE - 1)
            line[p][i] <= insert;
          else
            line[p][i] <= line[p][i + 1] || insert;
        end
        line_out_seen[p] <= line[p][0];
        rddata_en[p] <= line[p][0] || line_out_seen[p];
      end
    end
  end

endmodule
