// Controller traffic source, bypass checker and figures shared by the testbenches
package jannu_bench_pkg;

  import jannu_pkg::*;
  import jannu_ref_pkg::*;
  import jannu_mem_pkg::*;

  function automatic logic [CMD_BITS-1:0] row_word(input row_op_e op, input int sid, input int bank, input int row);
    row_cmd_t command;
    command.op = op;
    command.sid = SID_BITS'(sid);
    command.bank = BANK_BITS'(bank);
    command.row = ROW_BITS'(row);
    return command;
  endfunction

  function automatic logic [CMD_BITS-1:0] col_word(input col_op_e op, input int sid, input int bank, input int col);
    col_cmd_t command;
    command = '0;
    command.op = op;
    command.sid = SID_BITS'(sid);
    command.bank = BANK_BITS'(bank);
    command.col = COL_BITS'(col);
    return command;
  endfunction

  function automatic burst_t random_burst();
    burst_t value;
    for (int i = 0; i < PC_LANES*BEATS; i += 32)
      value[i +: 32] = $urandom;
    return value;
  endfunction

  typedef struct {
    longint issued;
    longint written;
    bit unknown;
    burst_t data;
  } expected_read_t;

  typedef enum int {
    TRAFFIC_MIXED = 0,
    TRAFFIC_WRITES = 1,
    TRAFFIC_READS = 2,
    TRAFFIC_ACTIVATES = 3
  } traffic_e;

  // Memory controller of one pseudo-channel in bypass. The mixed traffic works one bank at a time, four writes
  // then four reads. The other kinds stream one command kind as fast as the bank rules let them.
  class controller_source;
    string name;
    int pc;
    engine_cfg_t cfg;
    bit enabled;
    bit need_prea;
    longint next_start;
    int bank_next;
    int transactions;
    int errors;
    logic [CMD_BITS-1:0] row_at[longint];
    logic [CMD_BITS-1:0] col_at[longint];
    logic write_en_at[longint];
    logic read_en_at[longint];
    logic [PC_BITS-1:0] write_data_at[longint];
    expected_read_t reads[$];
    logic [PC_LANES-1:0] lane_mask;
    burst_t read_burst;
    bit read_half;
    int reads_checked;

    // streaming traffic and the bank history that paces it
    traffic_e traffic;
    int stream_bank;
    int stream_row;
    int stream_writes;
    int stream_reads;
    int activate_banks;
    int activate_round;
    bit activate_refresh;
    int activates;
    burst_t stream_data[64];
    longint stream_written[64];
    bit stream_known[64];
    bit bank_open[BANKS];
    longint bank_act[BANKS];
    longint bank_read[BANKS];
    longint bank_write_end[BANKS];
    longint act_history[$];
    longint last_act;
    longint last_prea;
    longint last_ref;
    longint last_column;
    longint last_column_group[4];
    longint last_read;
    longint last_write_end;
    longint last_write_end_group[4];
    longint last_write;

    function new(string name, int pc);
      this.name = name;
      this.pc = pc;
      cfg = default_cfg();
      enabled = 0;
      need_prea = 0;
      next_start = 0;
      bank_next = 0;
      transactions = 0;
      errors = 0;
      lane_mask = '1;
      read_half = 0;
      reads_checked = 0;
      traffic = TRAFFIC_MIXED;
      stream_bank = 0;
      stream_row = 0;
      activate_banks = 4;
      activate_round = 4;
      activate_refresh = 0;
      forget_banks();
    endfunction

    function void fail(string message, longint now);
      errors++;
      $error("%s cycle %0d: %s", name, now, message);
    endfunction

    function int cycles(int half_cycles);
      return 2 * half_cycles;
    endfunction

    function bit busy(longint now);
      return row_at.num() != 0 || col_at.num() != 0 || write_en_at.num() != 0 || read_en_at.num() != 0
             || reads.size() != 0 || read_half;
    endfunction

    function void start(longint now);
      enabled = 1;
      if (next_start < now)
        next_start = now;
    endfunction

    function void stop();
      enabled = 0;
    endfunction

    // After a reset the banks are in an unknown state, so the controller closes them all first.
    function void after_reset();
      need_prea = 1;
      row_at.delete();
      col_at.delete();
      write_en_at.delete();
      read_en_at.delete();
      write_data_at.delete();
      reads.delete();
      read_half = 0;
    endfunction

    function void schedule(longint t);
      int bank;
      int row;
      int cols[4];
      longint write_at[4];
      longint read_at[4];
      longint data_end;
      longint pre_at;
      int spacing;
      if (need_prea) begin
        row_at[t] = row_word(ROW_PREA, 0, 0, 0);
        next_start = t + cycles(cfg.t_rp) + 2;
        need_prea = 0;
        return;
      end
      if (traffic != TRAFFIC_MIXED) begin
        stream_step(t);
        return;
      end
      bank = bank_next % BANKS;
      bank_next++;
      row = $urandom_range(ROW_BITS'('1), 0);
      for (int i = 0; i < 4; i++)
        cols[i] = (4 * transactions + i) % 64;
      spacing = cycles(cfg.t_ccd_l) + 2;
      row_at[t] = row_word(ROW_ACT, 0, bank, row);
      for (int i = 0; i < 4; i++) begin
        burst_t data;
        write_at[i] = t + cycles(cfg.t_rcd) + i * spacing;
        col_at[write_at[i]] = col_word(COL_WR, 0, bank, cols[i]);
        data = random_burst();
        write_en_at[write_at[i] + cfg.write_latency] = 1'b1;
        write_en_at[write_at[i] + cfg.write_latency + 1] = 1'b1;
        write_data_at[write_at[i] + cfg.write_latency] = pc_bits(data, 0);
        write_data_at[write_at[i] + cfg.write_latency + 1] = pc_bits(data, 4);
        reads.push_back('{issued: -1, written: write_at[i], unknown: 0, data: data});
      end
      data_end = write_at[3] + cfg.write_latency + 1;
      for (int i = 0; i < 4; i++) begin
        read_at[i] = data_end + cycles(cfg.t_wtr_l) + 2 + i * spacing;
        col_at[read_at[i]] = col_word(COL_RD, 0, bank, cols[i]);
        read_en_at[read_at[i] + cfg.read_latency] = 1'b1;
        read_en_at[read_at[i] + cfg.read_latency + 1] = 1'b1;
        reads[reads.size() - 4 + i].issued = read_at[i];
      end
      pre_at = read_at[3] + cycles(cfg.t_rtp);
      if (pre_at < t + cycles(cfg.t_ras))
        pre_at = t + cycles(cfg.t_ras);
      if (pre_at < data_end + cycles(cfg.t_wr))
        pre_at = data_end + cycles(cfg.t_wr);
      pre_at += 2;
      row_at[pre_at] = row_word(ROW_PRE, 0, bank, row);
      next_start = pre_at + cycles(cfg.t_rp) + 2;
      if (next_start < t + cycles(cfg.t_rc) + 2)
        next_start = t + cycles(cfg.t_rc) + 2;
      transactions++;
    endfunction

    // Bank history of the streaming traffic. The engines close every bank when they hand the bus back, and tests
    // let every timing value run out before the next stream, so the history starts again empty.
    function void forget_banks();
      for (int b = 0; b < BANKS; b++) begin
        bank_open[b] = 0;
        bank_act[b] = NEVER;
        bank_read[b] = NEVER;
        bank_write_end[b] = NEVER;
      end
      act_history.delete();
      last_act = NEVER;
      last_prea = NEVER;
      last_ref = NEVER;
      last_column = NEVER;
      last_read = NEVER;
      last_write_end = NEVER;
      last_write = NEVER;
      for (int g = 0; g < 4; g++) begin
        last_column_group[g] = NEVER;
        last_write_end_group[g] = NEVER;
      end
      activates = 0;
    endfunction

    function void stream_reset();
      forget_banks();
      stream_writes = 0;
      stream_reads = 0;
      for (int c = 0; c < 64; c++)
        stream_known[c] = 0;
    endfunction

    function longint later(longint a, longint b);
      return a > b ? a : b;
    endfunction

    function longint earliest_act(int bank);
      longint at;
      at = later(last_prea + cycles(cfg.t_rp), bank_act[bank] + cycles(cfg.t_rc));
      at = later(at, last_act + cycles(cfg.t_rrd));
      at = later(at, last_ref + cycles(cfg.t_rfc));
      if (act_history.size() >= 4)
        at = later(at, act_history[act_history.size() - 4] + cycles(cfg.t_faw));
      return at;
    endfunction

    function longint earliest_column(int bank, bit write);
      longint at;
      int group;
      group = int'(bank_group(BANK_BITS'(bank)));
      at = later(bank_act[bank] + cycles(cfg.t_rcd), last_column + 2);
      at = later(at, last_column + cycles(cfg.t_ccd_s));
      at = later(at, last_column_group[group] + cycles(cfg.t_ccd_l));
      if (write)
        at = later(at, last_read + cycles(cfg.t_rtw));
      else begin
        at = later(at, last_write_end + cycles(cfg.t_wtr_s));
        at = later(at, last_write_end_group[group] + cycles(cfg.t_wtr_l));
        at = later(at, last_write_end + 1);
      end
      return at;
    endfunction

    function longint earliest_prea();
      longint at;
      at = NEVER;
      for (int b = 0; b < BANKS; b++)
        if (bank_open[b]) begin
          at = later(at, bank_act[b] + cycles(cfg.t_ras));
          at = later(at, bank_read[b] + cycles(cfg.t_rtp));
          at = later(at, bank_write_end[b] + cycles(cfg.t_wr));
        end
      return at;
    endfunction

    function longint earliest_ref();
      return later(last_prea + cycles(cfg.t_rp), last_ref + cycles(cfg.t_rfc));
    endfunction

    function void issue_row(longint t, row_op_e op, int bank, int row);
      row_at[t] = row_word(op, 0, bank, row);
      case (op)
        ROW_ACT: begin
          bank_open[bank] = 1;
          bank_act[bank] = t;
          last_act = t;
          act_history.push_back(t);
          if (act_history.size() > 4)
            void'(act_history.pop_front());
          activates++;
        end
        ROW_PREA: begin
          for (int b = 0; b < BANKS; b++)
            bank_open[b] = 0;
          last_prea = t;
        end
        ROW_REF: last_ref = t;
        default: ;
      endcase
    endfunction

    function void issue_write(longint t, int bank, int col);
      burst_t data;
      int group;
      group = int'(bank_group(BANK_BITS'(bank)));
      data = random_burst();
      col_at[t] = col_word(COL_WR, 0, bank, col);
      write_en_at[t + cfg.write_latency] = 1'b1;
      write_en_at[t + cfg.write_latency + 1] = 1'b1;
      write_data_at[t + cfg.write_latency] = pc_bits(data, 0);
      write_data_at[t + cfg.write_latency + 1] = pc_bits(data, 4);
      stream_data[col] = data;
      stream_written[col] = t;
      stream_known[col] = 1;
      bank_write_end[bank] = t + cfg.write_latency + 1;
      last_write_end = t + cfg.write_latency + 1;
      last_write_end_group[group] = last_write_end;
      last_column = t;
      last_column_group[group] = t;
      last_write = t;
    endfunction

    function void issue_read(longint t, int bank, int col);
      int group;
      group = int'(bank_group(BANK_BITS'(bank)));
      col_at[t] = col_word(COL_RD, 0, bank, col);
      read_en_at[t + cfg.read_latency] = 1'b1;
      read_en_at[t + cfg.read_latency + 1] = 1'b1;
      reads.push_back('{issued: t, written: stream_known[col] ? stream_written[col] : -1, unknown: !stream_known[col],
                        data: stream_data[col]});
      bank_read[bank] = t;
      last_read = t;
      last_column = t;
      last_column_group[group] = t;
    endfunction

    // One command of the stream at t if the bank rules allow it, else a retry at the earliest cycle that they do
    function void stream_step(longint t);
      longint at;
      next_start = t + 1;
      if (traffic == TRAFFIC_ACTIVATES) begin
        int bank;
        if (activates != 0 && activates % activate_round == 0 && bank_open[(activates - 1) % activate_banks]) begin
          at = earliest_prea();
          if (at <= t)
            issue_row(t, ROW_PREA, 0, 0);
          else
            next_start = at;
          return;
        end
        if (activate_refresh && activates != 0 && activates % activate_round == 0 && last_ref < last_prea) begin
          at = earliest_ref();
          if (at <= t)
            issue_row(t, ROW_REF, 0, 0);
          else
            next_start = at;
          return;
        end
        bank = activates % activate_banks;
        at = earliest_act(bank);
        if (at <= t)
          issue_row(t, ROW_ACT, bank, stream_row);
        else
          next_start = at;
        return;
      end

      if (!bank_open[stream_bank]) begin
        at = earliest_act(stream_bank);
        if (at <= t)
          issue_row(t, ROW_ACT, stream_bank, stream_row);
        else
          next_start = at;
        return;
      end
      at = earliest_column(stream_bank, traffic == TRAFFIC_WRITES);
      if (at > t) begin
        next_start = at;
        return;
      end
      if (traffic == TRAFFIC_WRITES) begin
        issue_write(t, stream_bank, stream_writes % 64);
        stream_writes++;
      end else begin
        issue_read(t, stream_bank, stream_reads % (stream_writes > 64 ? 64 : stream_writes == 0 ? 64 : stream_writes));
        stream_reads++;
      end
    endfunction

    // the four UI of one half of a burst, in this pseudo-channel's lane order (bit 36p + k)
    function logic [PC_BITS-1:0] pc_bits(burst_t data, int first_beat);
      logic [PC_BITS-1:0] bits;
      for (int k = 0; k < PC_LANES; k++)
        for (int p = 0; p < PHASES; p++)
          bits[PC_LANES*p + k] = data[8*k + first_beat + p];
      return bits;
    endfunction

    function void drive(longint now, inout logic [2*CMD_BITS-1:0] row, inout logic [2*CMD_BITS-1:0] col,
                        inout logic [1:0] write_en, inout logic [1:0] read_en, inout logic [DFI_BITS-1:0] wrdata);
      if (enabled && now >= next_start)
        schedule(now);
      row[CMD_BITS*pc +: CMD_BITS] = row_at.exists(now) ? row_at[now] : '0;
      col[CMD_BITS*pc +: CMD_BITS] = col_at.exists(now) ? col_at[now] : '0;
      write_en[pc] = write_en_at.exists(now);
      read_en[pc] = read_en_at.exists(now);
      if (write_data_at.exists(now)) begin
        for (int k = 0; k < PC_LANES; k++)
          for (int p = 0; p < PHASES; p++)
            wrdata[dfi_bit(pc, k, p)] = write_data_at[now][PC_LANES*p + k];
      end else begin
        for (int k = 0; k < PC_LANES; k++)
          for (int p = 0; p < PHASES; p++)
            wrdata[dfi_bit(pc, k, p)] = 1'($urandom);
      end
      row_at.delete(now);
      col_at.delete(now);
      write_en_at.delete(now);
      read_en_at.delete(now);
      write_data_at.delete(now);
    endfunction

    // A WR that the partition dropped never reaches the memory, so its read-back may return any data.
    function void discard_write(longint issued);
      foreach (reads[i])
        if (reads[i].written == issued)
          reads[i].unknown = 1;
      foreach (stream_written[c])
        if (stream_known[c] && stream_written[c] == issued)
          stream_known[c] = 0;
    endfunction

    // a read that the partition dropped never returns
    function void discard_read(longint issued);
      foreach (reads[i])
        if (reads[i].issued == issued) begin
          reads.delete(i);
          return;
        end
    endfunction

    function void receive(longint now, logic valid, logic [DFI_BITS-1:0] rddata);
      if (!valid) begin
        if (read_half)
          fail("second half of a read burst missing", now);
        read_half = 0;
        return;
      end
      for (int k = 0; k < PC_LANES; k++)
        for (int p = 0; p < PHASES; p++)
          read_burst[8*k + p + (read_half ? 4 : 0)] = rddata[dfi_bit(pc, k, p)];
      if (!read_half) begin
        read_half = 1;
        return;
      end
      read_half = 0;
      if (reads.size() == 0) begin
        fail("read data returned to the controller with no read outstanding", now);
        return;
      end
      begin
        logic [PC_LANES-1:0] bad;
        for (int k = 0; k < PC_LANES; k++)
          bad[k] = lane_mask[k] && !reads[0].unknown && (read_burst[8*k +: 8] !== reads[0].data[8*k +: 8]);
        if (bad != '0)
          fail($sformatf("read of cycle %0d returned wrong data on lanes %09h", reads[0].issued, bad), now);
      end
      reads_checked++;
      void'(reads.pop_front());
    endfunction
  endclass

  // Longest gap between consecutive same-direction column commands with no row command between them
  function automatic int column_gap(ref column_event_t events[$], ref longint row_commands[$], input longint from,
                                    input longint upto);
    int pairs;
    return column_gap_pairs(events, row_commands, from, upto, pairs);
  endfunction

  // The same, with the number of pairs that it measured
  function automatic int column_gap_pairs(ref column_event_t events[$], ref longint row_commands[$],
                                          input longint from, input longint upto, output int pairs);
    int gap;
    int r;
    gap = 0;
    r = 0;
    pairs = 0;
    for (int i = 1; i < events.size(); i++) begin
      bit row_between;
      if (events[i-1].at < from || events[i].at > upto)
        continue;
      if (events[i].write != events[i-1].write)
        continue;
      row_between = 0;
      while (r < row_commands.size() && row_commands[r] <= events[i-1].at)
        r++;
      if (r < row_commands.size() && row_commands[r] <= events[i].at)
        row_between = 1;
      if (row_between)
        continue;
      pairs++;
      if (events[i].at - events[i-1].at > gap)
        gap = int'(events[i].at - events[i-1].at);
    end
    return gap;
  endfunction

endpackage
