// Microcode sequencer: fetches 64-bit instructions from its SRAM and broadcasts the work
// Each instruction is read, latched and executed in turn. An element goes out with a fresh tag
// and the next fetch waits until every engine bit of every channel echoes that tag. While the
// sequencer is idle the configuration endpoint reads and writes the store by 32-bit halves.
module jannu_sequencer
  import jannu_pkg::*;
(
  input  logic ck_qtr,
  input  logic rst_n,

  input  logic start,
  input  logic abort,
  input  logic [7:0] start_pc,
  output logic busy,
  output logic done,
  output logic illegal,
  output logic [7:0] stop_pc,
  output logic log_clear,

  input  logic host_req,
  input  logic host_write,
  input  logic [8:0] host_address,
  input  logic [31:0] host_write_data,
  output logic host_done,
  output logic [31:0] host_read_data,

  output logic bc_req,
  output logic [63:0] bc_req_op,
  input  logic bc_grant,
  input  logic bc_valid,
  input  logic [63:0] bc_op,

  input  logic [CHANNELS*ENGINES-1:0] done_tags
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_LATCH,
    STATE_EXECUTE,
    STATE_ELEMENT,
    STATE_TAG_WAIT,
    STATE_PAUSE_BEGIN,
    STATE_PAUSE_COUNT,
    STATE_PAUSE_END,
    STATE_WRITE
  } state_e;

  state_e state;
  logic [7:0] pc;
  logic [63:0] instruction;
  logic tag;
  logic [7:0] element_index;
  logic loop_active;
  logic [15:0] loop_remaining;
  logic [31:0] pause_remaining;
  logic host_phase;

  // microcode store
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  jannu_sram u_ucode (
    .clk(ck_qtr),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // host access by halves
  // A half write reads the word first and writes it back merged, one cycle later.
  logic host_idle;
  logic host_half;

  assign host_idle = (state == STATE_IDLE) && !start;

  always_ff @(posedge ck_qtr)
    host_half <= host_address[0];

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = host_address[8:1];
    ram_write_data = host_half ? {host_write_data, ram_read_data[31:0]}
                               : {ram_read_data[63:32], host_write_data};
    if (state == STATE_FETCH) begin
      ram_enable = 1'b1;
      ram_address = pc;
    end else if (host_idle && host_req) begin
      ram_enable = !host_phase || host_write;
      ram_write = host_phase && host_write;
    end
  end

  always_ff @(posedge ck_qtr) begin
    if (!rst_n)
      host_phase <= 1'b0;
    else if (host_idle && host_req)
      host_phase <= !host_phase;
    else
      host_phase <= 1'b0;
  end

  assign host_done = host_idle && host_req && host_phase;
  assign host_read_data = host_half ? ram_read_data[63:32] : ram_read_data[31:0];

  // instruction fields
  ins_op_e opcode;
  element_t element;
  logic element_prbs;

  assign opcode = ins_op_e'(instruction[63:60]);
  assign element = element_t'(instruction[59 -: ELEMENT_BITS]);
  assign element_prbs = (element.background == BG_PRBS);

  // PRBS chain tracking
  // A range or CLEAR[3] write is seen on the broadcast output, so writes from the
  // configuration endpoint count as well as WRITE instructions.
  logic prbs_chain;
  logic [1:0] prbs_order;
  logic prbs_complement;
  logic range_written;
  logic observed_write;
  logic observed_range;
  logic observed_prbs_clear;
  logic element_illegal;

  assign observed_write = bc_valid && (bc_op[63:60] == BC_REG_WRITE);
  assign observed_range = observed_write
                        && (bc_op[47:40] == REG_ROW_RANGE || bc_op[47:40] == REG_COL_RANGE || bc_op[47:40] == REG_BANK_RANGE);
  assign observed_prbs_clear = observed_write && (bc_op[47:40] == REG_CLEAR) && bc_op[3];

  always_comb begin
    element_illegal = 1'b0;
    if (element_prbs) begin
      if (element.butterfly)
        element_illegal = 1'b1;
      if (prbs_chain && (element.order != prbs_order || element.complement != prbs_complement || range_written))
        element_illegal = 1'b1;
      if (!prbs_chain && element.descending)
        element_illegal = 1'b1;
    end
  end

  always_ff @(posedge ck_qtr) begin
    if (!rst_n || observed_prbs_clear) begin
      prbs_chain <= 1'b0;
      range_written <= 1'b0;
    end else if (state == STATE_ELEMENT && bc_grant) begin
      prbs_chain <= element_prbs;
      prbs_order <= element.order;
      prbs_complement <= element.complement;
      range_written <= 1'b0;
    end else if (observed_range) begin
      range_written <= 1'b1;
    end
  end

  // broadcast request
  always_comb begin
    bc_req = 1'b0;
    bc_req_op = '0;
    case (state)
      STATE_ELEMENT: begin
        bc_req = 1'b1;
        bc_req_op[63:60] = BC_ELEMENT;
        bc_req_op[59 -: ELEMENT_BITS] = element;
        bc_req_op[15] = !tag;
        bc_req_op[7:0] = element_index;
      end
      STATE_PAUSE_BEGIN: begin
        bc_req = 1'b1;
        bc_req_op[63:60] = BC_REFRESH;
        bc_req_op[59] = instruction[59];
      end
      STATE_PAUSE_END: begin
        bc_req = 1'b1;
        bc_req_op[63:60] = BC_REFRESH;
      end
      STATE_WRITE: begin
        bc_req = 1'b1;
        bc_req_op = {BC_REG_WRITE, instruction[59:0]};
      end
      default: bc_req = 1'b0;
    endcase
  end

  // tag echo
  logic tags_match;

  assign tags_match = (done_tags == {(CHANNELS * ENGINES){tag}});

  // abort request
  // An abort waits for a broadcast element to finish and ends a pause early, so it is held
  // until the sequencer reaches a point where it can stop.
  logic abort_held;
  logic stop_request;

  assign stop_request = abort_held || (abort && busy);

  // instruction flow
  always_ff @(posedge ck_qtr) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      illegal <= 1'b0;
      stop_pc <= '0;
      tag <= 1'b0;
      loop_active <= 1'b0;
      log_clear <= 1'b0;
      abort_held <= 1'b0;
    end else begin
      log_clear <= 1'b0;
      abort_held <= stop_request;
      if (stop_request && (state == STATE_FETCH || state == STATE_LATCH || state == STATE_EXECUTE)) begin
        state <= STATE_IDLE;
        busy <= 1'b0;
        abort_held <= 1'b0;
        stop_pc <= pc;
      end else begin
        case (state)
          STATE_IDLE: begin
            abort_held <= 1'b0;
            if (start) begin
              pc <= start_pc;
              element_index <= '0;
              loop_active <= 1'b0;
              busy <= 1'b1;
              done <= 1'b0;
              illegal <= 1'b0;
              log_clear <= 1'b1;
              state <= STATE_FETCH;
            end
          end

          STATE_FETCH: state <= STATE_LATCH;

          STATE_LATCH: begin
            instruction <= ram_read_data;
            state <= STATE_EXECUTE;
          end

          STATE_EXECUTE: begin
            case (opcode)
              INS_END: begin
                busy <= 1'b0;
                done <= 1'b1;
                stop_pc <= pc;
                state <= STATE_IDLE;
              end
              INS_ELEMENT: begin
                if (element_illegal) begin
                  busy <= 1'b0;
                  illegal <= 1'b1;
                  stop_pc <= pc;
                  state <= STATE_IDLE;
                end else begin
                  state <= STATE_ELEMENT;
                end
              end
              INS_PAUSE: state <= STATE_PAUSE_BEGIN;
              INS_LOOP: begin
                if (loop_active && loop_remaining == '0) begin
                  loop_active <= 1'b0;
                  pc <= pc + 1'b1;
                end else if (loop_active) begin
                  loop_remaining <= loop_remaining - 1'b1;
                  pc <= instruction[59:52];
                end else if (instruction[47:32] == '0) begin
                  pc <= pc + 1'b1;
                end else begin
                  loop_active <= 1'b1;
                  loop_remaining <= instruction[47:32] - 1'b1;
                  pc <= instruction[59:52];
                end
                state <= STATE_FETCH;
              end
              INS_WRITE: state <= STATE_WRITE;
              default: begin
                busy <= 1'b0;
                illegal <= 1'b1;
                stop_pc <= pc;
                state <= STATE_IDLE;
              end
            endcase
          end

          STATE_ELEMENT: begin
            if (bc_grant) begin
              tag <= !tag;
              element_index <= element_index + 1'b1;
              state <= STATE_TAG_WAIT;
            end else if (stop_request) begin
              state <= STATE_IDLE;
              busy <= 1'b0;
              abort_held <= 1'b0;
              stop_pc <= pc;
            end
          end

          STATE_TAG_WAIT: begin
            if (tags_match) begin
              pc <= pc + 1'b1;
              state <= STATE_FETCH;
            end
          end

          STATE_PAUSE_BEGIN: begin
            if (bc_grant) begin
              pause_remaining <= instruction[31:0];
              state <= STATE_PAUSE_COUNT;
            end else if (stop_request) begin
              state <= STATE_IDLE;
              busy <= 1'b0;
              abort_held <= 1'b0;
              stop_pc <= pc;
            end
          end

          STATE_PAUSE_COUNT: begin
            if (pause_remaining == '0 || stop_request)
              state <= STATE_PAUSE_END;
            else
              pause_remaining <= pause_remaining - 1'b1;
          end

          STATE_PAUSE_END: begin
            if (bc_grant) begin
              pc <= pc + 1'b1;
              state <= STATE_FETCH;
            end
          end

          STATE_WRITE: begin
            if (bc_grant) begin
              pc <= pc + 1'b1;
              state <= STATE_FETCH;
            end else if (stop_request) begin
              state <= STATE_IDLE;
              busy <= 1'b0;
              abort_held <= 1'b0;
              stop_pc <= pc;
            end
          end

          default: state <= STATE_IDLE;
        endcase
      end
    end
  end

endmodule
