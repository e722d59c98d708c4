// The ck_half command registers hold a command for two ck_dfi cycles. This stage passes it on in the first
// of them only, found from the ck_half toggle register, so each command is valid for exactly one ck_dfi
// cycle. Each RD launched also enters a shift line of its pseudo-channel that raises rddata_en RL cycles on.
module jannu_cmd_launch
  import jannu_pkg::*;
#(
  parameter int PCS = 1,
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,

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
  output logic elem_end,
  output background_e elem_background,
  output logic elem_descending,
  output prbs_from_e elem_prbs_from,
  output logic elem_prbs_save,
  output logic elem_pc,
  output logic ev_valid,
  output logic ev_write,
  output logic ev_pc,
  output mem_addr_t ev_addr,
  output logic ev_value,
  output logic [1:0] ev_op_index,
  output logic [7:0] ev_element_index,
  output logic ev_first_op,
  output logic ev_last_op,
  output logic ev_first_read,
  output logic ev_last_read
);

  localparam int LINE = 254;

  // phase within ck_half
  logic half_seen;
  logic half_first;

  assign half_first = half_toggle ^ half_seen;

  // command words
  row_cmd_t row_word;
  col_cmd_t col_word;

  assign row_word.op = row_op;
  assign row_word.sid = (row_op == ROW_PREA || row_op == ROW_REF) ? '0 : row_sid;
  assign row_word.bank = (row_op == ROW_PREA || row_op == ROW_REF) ? '0 : row_bank;
  assign row_word.row = (row_op == ROW_ACT) ? row_row : '0;
  assign col_word.op = col_op;
  assign col_word.sid = cmd_addr.sid;
  assign col_word.bank = cmd_addr.bank;
  assign col_word.reserved = '0;
  assign col_word.col = cmd_addr.col;

  logic [PCS-1:0] read_launched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_seen <= 1'b0;
      row_cmd <= '0;
      col_cmd <= '0;
      read_launched <= '0;
      ev_valid <= 1'b0;
      elem_start <= 1'b0;
      elem_end <= 1'b0;
    end else begin
      half_seen <= half_toggle;
      for (int p = 0; p < PCS; p++) begin
        logic col_here;
        col_here = half_first && col_op != COL_NOP && (PCS == 1 || col_pc == 1'(p));
        row_cmd[p] <= (half_first && row_op != ROW_NOP && row_pc_mask[p]) ? row_word : '0;
        col_cmd[p] <= col_here ? col_word : '0;
        read_launched[p] <= col_here && col_op == COL_RD;
      end
      ev_valid <= half_first && col_op != COL_NOP;
      elem_start <= half_first && mark_start;
      elem_end <= half_first && mark_end;
    end
  end

  // event fields and element constants
  always_ff @(posedge clk) begin
    ev_write <= col_op == COL_WR;
    ev_pc <= (PCS == 1) ? 1'(INDEX) : col_pc;
    ev_addr <= cmd_addr;
    ev_value <= cmd_value;
    ev_op_index <= cmd_op_index;
    ev_element_index <= element_index;
    ev_first_op <= cmd_first_op;
    ev_last_op <= cmd_last_op;
    ev_first_read <= cmd_first_read;
    ev_last_read <= cmd_last_read;
    elem_background <= background;
    elem_descending <= descending;
    elem_prbs_from <= prbs_from;
    elem_prbs_save <= prbs_save;
    elem_pc <= (PCS == 1) ? 1'(INDEX) : pass_pc;
  end

  // rddata_en delay line
  // A read launched in cycle t is written into stage RL-2 and reaches the output register in cycle t+RL;
  // the stage select is predecoded in ck_half so this crossing stays two gates deep.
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
