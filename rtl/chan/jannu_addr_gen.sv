// The address generator walks the element's address box in its order and, at each address, steps through
// the op slots: ops 0 to op_count_m1, or for a butterfly op0 at the base, op1 at each neighbour inside the
// box, then op2 and op3 at the base. Accesses go into a two-entry queue (a head register and a spare) that
// the command generator pops, so one access per ck_half cycle is sustained.
module jannu_addr_gen
  import jannu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic pass_start,
  input  order_e order,
  input  logic descending,
  input  logic complement,
  input  logic butterfly,
  input  logic [1:0] op_count_m1,
  input  elem_op_t [3:0] ops,
  input  logic [ROW_BITS-1:0] row_lo,
  input  logic [ROW_BITS-1:0] row_hi,
  input  logic [COL_BITS-1:0] col_lo,
  input  logic [COL_BITS-1:0] col_hi,
  input  logic [BANK_BITS-1:0] bank_lo,
  input  logic [BANK_BITS-1:0] bank_hi,
  input  logic [SID_BITS-1:0] sid_lo,
  input  logic [SID_BITS-1:0] sid_hi,
  input  logic [ROW_BITS-1:0] row_mask,
  input  logic [COL_BITS-1:0] col_mask,

  output logic head_valid,
  output mem_addr_t head_addr,
  output logic head_write,
  output logic head_value,
  output logic [1:0] head_op_index,
  output logic head_first_op,
  output logic head_last_op,
  output logic head_first_read,
  output logic head_last_read,
  input  logic pop,

  output logic pass_done
);

  localparam int SLOTS = 7;
  localparam int ENTRY_BITS = $bits(mem_addr_t) + 8;

  // base address and slot
  logic active;
  logic [ROW_BITS-1:0] row;
  logic [COL_BITS-1:0] col;
  logic [BANK_BITS-1:0] bank;
  logic [SID_BITS-1:0] sid;
  logic [2:0] slot;

  // box corners for the direction, settled a cycle after the element is captured
  logic [ROW_BITS-1:0] row_first;
  logic [ROW_BITS-1:0] row_final;
  logic [COL_BITS-1:0] col_first;
  logic [COL_BITS-1:0] col_final;
  logic [BANK_BITS-1:0] bank_first;
  logic [BANK_BITS-1:0] bank_final;
  logic [SID_BITS-1:0] sid_first;
  logic [SID_BITS-1:0] sid_final;

  always_ff @(posedge clk) begin
    row_first <= descending ? row_hi : row_lo;
    row_final <= descending ? row_lo : row_hi;
    col_first <= descending ? col_hi : col_lo;
    col_final <= descending ? col_lo : col_hi;
    bank_first <= descending ? bank_hi : bank_lo;
    bank_final <= descending ? bank_lo : bank_hi;
    sid_first <= descending ? sid_hi : sid_lo;
    sid_final <= descending ? sid_lo : sid_hi;
  end

  // digit carries by order
  logic row_at_final;
  logic col_at_final;
  logic bank_at_final;
  logic sid_at_final;
  logic row_step;
  logic col_step;
  logic bank_step;
  logic sid_step;
  logic last_address;

  assign row_at_final = row == row_final;
  assign col_at_final = col == col_final;
  assign bank_at_final = bank == bank_final;
  assign sid_at_final = sid == sid_final;
  assign last_address = row_at_final && col_at_final && bank_at_final && sid_at_final;
  assign sid_step = row_at_final && col_at_final && bank_at_final;

  always_comb begin
    case (order)
      ORDER_COL_FAST: begin
        col_step = 1'b1;
        row_step = col_at_final;
        bank_step = col_at_final && row_at_final;
      end
      ORDER_BANK_FAST: begin
        bank_step = 1'b1;
        col_step = bank_at_final;
        row_step = bank_at_final && col_at_final;
      end
      default: begin
        row_step = 1'b1;
        col_step = row_at_final;
        bank_step = row_at_final && col_at_final;
      end
    endcase
  end

  logic [ROW_BITS-1:0] row_next;
  logic [COL_BITS-1:0] col_next;
  logic [BANK_BITS-1:0] bank_next;
  logic [SID_BITS-1:0] sid_next;

  always_comb begin
    row_next = row;
    col_next = col;
    bank_next = bank;
    sid_next = sid;
    if (row_step)
      row_next = row_at_final ? row_first : (descending ? row - 1'b1 : row + 1'b1);
    if (col_step)
      col_next = col_at_final ? col_first : (descending ? col - 1'b1 : col + 1'b1);
    if (bank_step)
      bank_next = bank_at_final ? bank_first : (descending ? bank - 1'b1 : bank + 1'b1);
    if (sid_step)
      sid_next = sid_at_final ? sid_first : (descending ? sid - 1'b1 : sid + 1'b1);
  end

  // slots valid at this base
  logic [3:0] neighbour_inside;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] base_slots;
  logic [SLOTS-1:0] read_slots;

  assign neighbour_inside[0] = row != row_lo;
  assign neighbour_inside[1] = row != row_hi;
  assign neighbour_inside[2] = col != col_lo;
  assign neighbour_inside[3] = col != col_hi;

  function automatic logic [1:0] slot_op(input logic [2:0] s, input logic is_butterfly);
    if (!is_butterfly)
      return s[1:0];
    if (s == 3'd0)
      return 2'd0;
    if (s <= 3'd4)
      return 2'd1;
    return (s == 3'd5) ? 2'd2 : 2'd3;
  endfunction

  always_comb begin
    slot_valid = '0;
    if (butterfly) begin
      slot_valid[0] = 1'b1;
      slot_valid[4:1] = (op_count_m1 != 2'd0) ? neighbour_inside : 4'b0000;
      slot_valid[5] = op_count_m1 >= 2'd2;
      slot_valid[6] = op_count_m1 == 2'd3;
      base_slots = slot_valid & 7'b110_0001;
    end else begin
      for (int s = 0; s < 4; s++)
        slot_valid[s] = 2'(s) <= op_count_m1;
      base_slots = slot_valid;
    end
    for (int s = 0; s < SLOTS; s++)
      read_slots[s] = slot_valid[s] && !ops[slot_op(3'(s), butterfly)].write;
  end

  // position of the current slot
  logic [SLOTS-1:0] below;
  logic [SLOTS-1:0] above;
  logic [SLOTS-1:0] group;
  logic [SLOTS-1:0] later;
  logic is_neighbour;
  logic last_slot;
  logic [2:0] slot_next;
  logic [1:0] op_index;
  logic is_read;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      below[s] = 3'(s) < slot;
      above[s] = 3'(s) > slot;
    end
    is_neighbour = butterfly && slot != 3'd0 && slot <= 3'd4;
    group = is_neighbour ? (7'd1 << slot) : base_slots;
    later = slot_valid & above;
    last_slot = later == '0;
    slot_next = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (later[s])
        slot_next = 3'(s);
    op_index = slot_op(slot, butterfly);
    is_read = !ops[op_index].write;
  end

  // issued address of the slot
  logic [ROW_BITS-1:0] row_slot;
  logic [COL_BITS-1:0] col_slot;
  mem_addr_t access_addr;

  always_comb begin
    row_slot = row;
    col_slot = col;
    if (is_neighbour) begin
      case (slot)
        3'd1: row_slot = row - 1'b1;
        3'd2: row_slot = row + 1'b1;
        3'd3: col_slot = col - 1'b1;
        default: col_slot = col + 1'b1;
      endcase
    end
    access_addr.sid = sid;
    access_addr.bank = bank;
    access_addr.row = complement ? row_slot ^ row_mask : row_slot;
    access_addr.col = complement ? col_slot ^ col_mask : col_slot;
  end

  logic [ENTRY_BITS-1:0] access;

  assign access = {
    access_addr,
    ops[op_index].write,
    ops[op_index].value,
    op_index,
    (group & below) == '0,
    (group & above) == '0,
    is_read && (group & read_slots & below) == '0,
    is_read && (group & read_slots & above) == '0
  };

  // output queue
  // The head is a register of its own rather than a pointer into the queue, because the command
  // generator's lookup starts from it and has no time for a read mux.
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] spare;
  logic spare_valid;
  logic push;
  logic head_free;

  assign push = active && !spare_valid;
  assign head_free = pop || !head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 3'd0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pass_start) begin
      active <= 1'b1;
      slot <= 3'd0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (push) begin
        slot <= last_slot ? 3'd0 : slot_next;
        if (last_slot && last_address)
          active <= 1'b0;
      end
      if (head_free) begin
        head_valid <= spare_valid || push;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      row <= row_first;
      col <= col_first;
      bank <= bank_first;
      sid <= sid_first;
    end else if (push && last_slot) begin
      row <= row_next;
      col <= col_next;
      bank <= bank_next;
      sid <= sid_next;
    end
    if (head_free)
      head <= spare_valid ? spare : access;
    if (push && !head_free)
      spare <= access;
  end

  assign {
    head_addr,
    head_write,
    head_value,
    head_op_index,
    head_first_op,
    head_last_op,
    head_first_read,
    head_last_read
  } = head;
  assign pass_done = !active && !head_valid && !spare_valid;

endmodule
