// Reference model of the engines, the fail logger's records and lane analysis
package jannu_ref_pkg;

  import jannu_pkg::*;

  // bit 8k + b is lane k of the pseudo-channel in beat b
  typedef logic [PC_LANES*BEATS-1:0] burst_t;

  typedef struct {
    mem_addr_t addr;
    logic write;
    logic value;
    logic [1:0] op_index;
    int pc;
    int engine;
    logic [7:0] element_index;
    bit refresh;
    burst_t data;
  } access_t;

  typedef prbs_t lane_states_t [PC_LANES];

  function automatic int engine_of_pc(input int pc);
    return (ENGINES == 2) ? pc : 0;
  endfunction

  // index of the pseudo-channel among those its engine serves
  function automatic int served_index(input int pc);
    return (ENGINES == 2) ? 0 : pc;
  endfunction

  function automatic int unsigned address_key(input mem_addr_t a);
    return int'(a);
  endfunction

  function automatic logic [ROW_BITS-1:0] row_mask(input engine_cfg_t cfg);
    return ROW_BITS'((32'd1 << cfg.row_bits) - 1);
  endfunction

  function automatic logic [COL_BITS-1:0] col_mask(input engine_cfg_t cfg);
    return COL_BITS'((32'd1 << cfg.col_bits) - 1);
  endfunction

  // channel registers at their reset values
  function automatic engine_cfg_t default_cfg();
    engine_cfg_t cfg;
    cfg = '0;
    cfg.row_lo = '0;
    cfg.row_hi = 15'h7fff;
    cfg.col_lo = '0;
    cfg.col_hi = 6'h3f;
    cfg.bank_lo = '0;
    cfg.bank_hi = 4'hf;
    cfg.sid_lo = '0;
    cfg.sid_hi = 2'd3;
    cfg.row_bits = 4'd15;
    cfg.col_bits = 3'd6;
    cfg.t_rcd = 8'd7;
    cfg.t_rp = 8'd7;
    cfg.t_ras = 8'd17;
    cfg.t_rc = 8'd24;
    cfg.t_wr = 8'd8;
    cfg.t_rtp = 8'd4;
    cfg.t_rrd = 8'd2;
    cfg.t_faw = 8'd8;
    cfg.t_ccd_s = 8'd1;
    cfg.t_ccd_l = 8'd2;
    cfg.t_wtr_s = 8'd3;
    cfg.t_wtr_l = 8'd5;
    cfg.t_rtw = 8'd8;
    cfg.read_latency = 8'd20;
    cfg.write_latency = 8'd8;
    cfg.t_refi = 16'd2600;
    cfg.t_rfc = 10'd180;
    cfg.refresh_enable = 1'b1;
    cfg.prbs_seed = '0;
    return cfg;
  endfunction

  // register words of a configuration, in the partition's register layout
  function automatic logic [31:0] cfg_register(input engine_cfg_t cfg, input logic [7:0] address);
    case (address)
      REG_ROW_RANGE: return {1'b0, cfg.row_hi, 1'b0, cfg.row_lo};
      REG_COL_RANGE: return {18'd0, cfg.col_hi, 2'd0, cfg.col_lo};
      REG_BANK_RANGE: return {20'd0, cfg.sid_hi, cfg.sid_lo, cfg.bank_hi, cfg.bank_lo};
      REG_TIMING0: return {cfg.t_rc, cfg.t_ras, cfg.t_rp, cfg.t_rcd};
      REG_TIMING1: return {cfg.t_faw, cfg.t_rrd, cfg.t_rtp, cfg.t_wr};
      REG_TIMING2: return {cfg.t_wtr_l, cfg.t_wtr_s, cfg.t_ccd_l, cfg.t_ccd_s};
      REG_TIMING3: return {8'd0, cfg.write_latency, cfg.read_latency, cfg.t_rtw};
      REG_REFRESH: return {cfg.refresh_enable, 5'd0, cfg.t_rfc, cfg.t_refi};
      REG_PRBS_SEED: return cfg.prbs_seed;
      REG_GEOMETRY: return {25'd0, cfg.col_bits, cfg.row_bits};
      default: return '0;
    endcase
  endfunction

  function automatic logic [63:0] element_word(input logic [3:0] kind, input element_t element);
    logic [63:0] word;
    word = '0;
    word[63:60] = kind;
    word[59 -: ELEMENT_BITS] = element;
    return word;
  endfunction

  function automatic element_t make_element(input order_e order, input logic descending, input background_e background,
                                            input int op_count, input elem_op_t op0, input elem_op_t op1 = '0,
                                            input elem_op_t op2 = '0, input elem_op_t op3 = '0);
    element_t element;
    element = '0;
    element.order = order;
    element.descending = descending;
    element.background = background;
    element.op_count_m1 = 2'(op_count - 1);
    element.ops[0] = op0;
    element.ops[1] = op1;
    element.ops[2] = op2;
    element.ops[3] = op3;
    element.refresh = 1'b0;
    return element;
  endfunction

  function automatic elem_op_t op_write(input logic value);
    return '{write: 1'b1, value: value};
  endfunction

  function automatic elem_op_t op_read(input logic value);
    return '{write: 1'b0, value: value};
  endfunction

  // Address generator: the box in its order, ascending, before complement
  class address_box;
    engine_cfg_t cfg;

    function new(engine_cfg_t cfg);
      this.cfg = cfg;
    endfunction

    function int unsigned size();
      return (int'(cfg.row_hi) - int'(cfg.row_lo) + 1) * (int'(cfg.col_hi) - int'(cfg.col_lo) + 1)
             * (int'(cfg.bank_hi) - int'(cfg.bank_lo) + 1) * (int'(cfg.sid_hi) - int'(cfg.sid_lo) + 1);
    endfunction

    function bit inside_box(int row, int col);
      return row >= int'(cfg.row_lo) && row <= int'(cfg.row_hi) && col >= int'(cfg.col_lo) && col <= int'(cfg.col_hi);
    endfunction

    function void sequence_of(order_e order, ref mem_addr_t addresses[$]);
      int rows;
      int cols;
      int banks;
      mem_addr_t a;
      addresses.delete();
      rows = int'(cfg.row_hi) - int'(cfg.row_lo) + 1;
      cols = int'(cfg.col_hi) - int'(cfg.col_lo) + 1;
      banks = int'(cfg.bank_hi) - int'(cfg.bank_lo) + 1;
      for (int s = int'(cfg.sid_lo); s <= int'(cfg.sid_hi); s++) begin
        for (int outer = 0; outer < ((order == ORDER_BANK_FAST) ? rows : banks); outer++) begin
          for (int middle = 0; middle < ((order == ORDER_ROW_FAST) ? cols : (order == ORDER_COL_FAST) ? rows : cols); middle++) begin
            for (int inner = 0; inner < ((order == ORDER_ROW_FAST) ? rows : (order == ORDER_COL_FAST) ? cols : banks); inner++) begin
              a.sid = SID_BITS'(s);
              case (order)
                ORDER_ROW_FAST: begin
                  a.row = ROW_BITS'(int'(cfg.row_lo) + inner);
                  a.col = COL_BITS'(int'(cfg.col_lo) + middle);
                  a.bank = BANK_BITS'(int'(cfg.bank_lo) + outer);
                end
                ORDER_COL_FAST: begin
                  a.col = COL_BITS'(int'(cfg.col_lo) + inner);
                  a.row = ROW_BITS'(int'(cfg.row_lo) + middle);
                  a.bank = BANK_BITS'(int'(cfg.bank_lo) + outer);
                end
                default: begin
                  a.bank = BANK_BITS'(int'(cfg.bank_lo) + inner);
                  a.col = COL_BITS'(int'(cfg.col_lo) + middle);
                  a.row = ROW_BITS'(int'(cfg.row_lo) + outer);
                end
              endcase
              addresses.push_back(a);
            end
          end
        end
      end
    endfunction

    function mem_addr_t issued(mem_addr_t a, logic complement);
      mem_addr_t result;
      result = a;
      if (complement) begin
        result.row = a.row ^ row_mask(cfg);
        result.col = a.col ^ col_mask(cfg);
      end
      return result;
    endfunction
  endclass

  // PRBS rules of the sequencer and the saved LOW and HIGH states of one pseudo-channel
  class prbs_track;
    bit valid;
    order_e last_order;
    logic last_complement;
    bit range_written;
    lane_states_t low;
    lane_states_t high;

    function new();
      clear();
    endfunction

    function void clear();
      valid = 0;
      range_written = 0;
    endfunction

    function void note_range_write();
      range_written = 1;
    endfunction

    function bit illegal(element_t element);
      if (element.background != BG_PRBS)
        return 0;
      if (element.butterfly)
        return 1;
      if (valid && (element.order != last_order || element.complement != last_complement || range_written))
        return 1;
      if (!valid && element.descending)
        return 1;
      return 0;
    endfunction

    function void seed_states(logic [31:0] seed, int pc, ref lane_states_t states);
      for (int k = 0; k < PC_LANES; k++)
        states[k] = prbs_seed(seed, pc_lane(pc, k));
    endfunction
  endclass

  // Expected accesses of one element on one pseudo-channel, in issue order
  class element_model;
    static function void build(element_t element, engine_cfg_t cfg, int pc, logic [7:0] element_index,
                               prbs_track track, ref access_t accesses[$]);
      address_box box;
      mem_addr_t bases[$];
      lane_states_t states;
      lane_states_t start_states;
      int count;
      int ops;
      box = new(cfg);
      box.sequence_of(element.order, bases);
      ops = int'(element.op_count_m1) + 1;
      accesses.delete();

      if (element.background == BG_PRBS) begin
        if (!track.valid)
          track.seed_states(cfg.prbs_seed, pc, start_states);
        else if (element.descending)
          start_states = track.high;
        else
          start_states = track.low;
        states = start_states;
      end

      count = bases.size();
      for (int n = 0; n < count; n++) begin
        mem_addr_t base;
        burst_t prbs_burst_bits;
        base = element.descending ? bases[count - 1 - n] : bases[n];

        // PRBS burst of this address
        prbs_burst_bits = '0;
        if (element.background == BG_PRBS) begin
          if (element.descending)
            for (int k = 0; k < PC_LANES; k++)
              states[k] = prbs_back8(states[k]);
          for (int k = 0; k < PC_LANES; k++) begin
            logic [BEATS-1:0] beats;
            beats = prbs_burst(states[k]);
            for (int b = 0; b < BEATS; b++)
              prbs_burst_bits[8*k+b] = beats[b];
          end
          if (!element.descending)
            for (int k = 0; k < PC_LANES; k++)
              states[k] = prbs_fwd8(states[k]);
        end

        if (element.butterfly) begin
          add(accesses, element, box, base, 0, pc, element_index, prbs_burst_bits);
          if (ops > 1) begin
            if (base.row > cfg.row_lo)
              add_neighbour(accesses, element, box, base, -1, 0, pc, element_index);
            if (base.row < cfg.row_hi)
              add_neighbour(accesses, element, box, base, 1, 0, pc, element_index);
            if (base.col > cfg.col_lo)
              add_neighbour(accesses, element, box, base, 0, -1, pc, element_index);
            if (base.col < cfg.col_hi)
              add_neighbour(accesses, element, box, base, 0, 1, pc, element_index);
          end
          for (int i = 2; i < ops; i++)
            add(accesses, element, box, base, i, pc, element_index, prbs_burst_bits);
        end else begin
          for (int i = 0; i < ops; i++)
            add(accesses, element, box, base, i, pc, element_index, prbs_burst_bits);
        end
      end

      foreach (accesses[i])
        accesses[i].refresh = element.refresh && cfg.refresh_enable;

      // saved states
      if (element.background == BG_PRBS) begin
        if (!track.valid) begin
          track.low = start_states;
          track.high = states;
        end
        track.valid = 1;
        track.last_order = element.order;
        track.last_complement = element.complement;
        track.range_written = 0;
      end else begin
        track.valid = 0;
      end
    endfunction

    static function void add_neighbour(ref access_t accesses[$], input element_t element, input address_box box,
                                       input mem_addr_t base, input int row_step, input int col_step, input int pc,
                                       input logic [7:0] element_index);
      mem_addr_t neighbour;
      neighbour = base;
      neighbour.row = ROW_BITS'(int'(base.row) + row_step);
      neighbour.col = COL_BITS'(int'(base.col) + col_step);
      add(accesses, element, box, neighbour, 1, pc, element_index, '0);
    endfunction

    static function void add(ref access_t accesses[$], input element_t element, input address_box box,
                             input mem_addr_t base, input int op, input int pc, input logic [7:0] element_index,
                             input burst_t prbs_burst_bits);
      access_t access;
      access.addr = box.issued(base, element.complement);
      access.write = element.ops[op].write;
      access.value = element.ops[op].value;
      access.op_index = 2'(op);
      access.pc = pc;
      access.engine = engine_of_pc(pc);
      access.element_index = element_index;
      access.refresh = 0;
      for (int k = 0; k < PC_LANES; k++)
        for (int b = 0; b < BEATS; b++) begin
          logic background_bit;
          if (element.background == BG_PRBS)
            background_bit = prbs_burst_bits[8*k+b];
          else
            background_bit = pattern_bit(element.background, access.addr, pc_lane(pc, k), b);
          access.data[8*k+b] = background_bit ^ access.value;
        end
      accesses.push_back(access);
    endfunction
  endclass

  // Compare, records and fail map of one engine
  class engine_checker;
    int engine;
    int channel;
    logic [7:0] sequence_number;
    record_t expected[$];
    logic [MAP_BITS*PCS_PER_ENGINE-1:0] map;
    int reads_checked;
    int fails_seen;

    function new(int channel, int engine);
      this.channel = channel;
      this.engine = engine;
      sequence_number = '0;
      map = '0;
      reads_checked = 0;
      fails_seen = 0;
    endfunction

    function void clear_map();
      map = '0;
    endfunction

    function void clear_counters();
      sequence_number = '0;
    endfunction

    function void read_returned(access_t access, burst_t got);
      burst_t difference;
      record_t record;
      int base;
      difference = got ^ access.data;
      reads_checked++;
      base = served_index(access.pc) * MAP_BITS;
      for (int k = 0; k < PC_LANES; k++)
        for (int b = 0; b < BEATS; b++) begin
          if (difference[8*k+b])
            map[base + (int'(access.addr.sid) * MAP_KINDS + 0) * PC_LANES + k] = 1'b1;
          else if (access.data[8*k+b] == 1'b0)
            map[base + (int'(access.addr.sid) * MAP_KINDS + 1) * PC_LANES + k] = 1'b1;
          else
            map[base + (int'(access.addr.sid) * MAP_KINDS + 2) * PC_LANES + k] = 1'b1;
        end
      if (difference == '0)
        return;

      record = '0;
      for (int k = 0; k < PC_LANES; k++)
        for (int b = 0; b < BEATS; b++)
          if (difference[8*k+b]) begin
            if (b < 4)
              record.lane_fail_lo[k] = 1'b1;
            else
              record.lane_fail_hi[k] = 1'b1;
            record.beat_fail[b] = 1'b1;
          end
      record.sequence_number = sequence_number;
      record.element_index = access.element_index;
      record.engine = 1'(engine);
      record.value = access.value;
      record.op_index = access.op_index;
      record.pc = 1'(access.pc);
      record.sid = access.addr.sid;
      record.bank = access.addr.bank;
      record.row = access.addr.row;
      record.col = access.addr.col;
      expected.push_back(record);
      sequence_number++;
      fails_seen++;
    endfunction
  endclass

  function automatic string record_text(input record_t r);
    return $sformatf("seq %0d elem %0d eng %0d pc %0d op %0d val %0d sid %0d bank %0d row %0h col %0h lo %09h hi %09h beats %02h",
                     r.sequence_number, r.element_index, r.engine, r.pc, r.op_index, r.value, r.sid, r.bank, r.row,
                     r.col, r.lane_fail_lo, r.lane_fail_hi, r.beat_fail);
  endfunction

  // Lane analysis of one channel: 0 no fail, 1 cell fault, 2 TSV fault, per stack ID and DFI lane
  class lane_classifier;
    static function void classify(logic [MAP_BITS*PCS_PER_ENGINE-1:0] maps [ENGINES], record_t records[$],
                                  int tsv_rows, ref logic [1:0] classes [SIDS][LANES]);
      for (int s = 0; s < SIDS; s++)
        for (int lane = 0; lane < LANES; lane++) begin
          int pc;
          int k;
          int base;
          bit failed;
          bit zero_right;
          bit one_right;
          int rows[int];
          pc = lane_pc(lane);
          k = (lane < 64) ? lane - 32 * pc : 32 + lane - 64 - 4 * pc;
          base = served_index(pc) * MAP_BITS;
          failed = maps[engine_of_pc(pc)][base + (s * MAP_KINDS + 0) * PC_LANES + k];
          zero_right = maps[engine_of_pc(pc)][base + (s * MAP_KINDS + 1) * PC_LANES + k];
          one_right = maps[engine_of_pc(pc)][base + (s * MAP_KINDS + 2) * PC_LANES + k];
          foreach (records[i])
            if (int'(records[i].pc) == pc && int'(records[i].sid) == s
                && (records[i].lane_fail_lo[k] || records[i].lane_fail_hi[k]))
              rows[int'(records[i].row)] = 1;
          if (!failed)
            classes[s][lane] = 2'd0;
          else if (!zero_right || !one_right)
            classes[s][lane] = 2'd2;
          else if (rows.num() >= tsv_rows)
            classes[s][lane] = 2'd2;
          else
            classes[s][lane] = 2'd1;
        end
    endfunction
  endclass

  // Three-stage bypass pipeline
  class bypass_pipe #(int WIDTH = 1);
    logic [WIDTH-1:0] stages[$];

    function new();
      stages.delete();
    endfunction

    function logic [WIDTH-1:0] push(logic [WIDTH-1:0] value, output bit known);
      logic [WIDTH-1:0] result;
      stages.push_back(value);
      known = stages.size() > 3;
      if (stages.size() > 3)
        result = stages.pop_front();
      else
        result = '0;
      return result;
    endfunction

    function void flush();
      stages.delete();
    endfunction
  endclass

endpackage
