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

  // Memory controller of one pseudo-channel in bypass: one bank at a time, four writes then four reads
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
    int gap;
    int r;
    gap = 0;
    r = 0;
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
      if (!row_between && events[i].at - events[i-1].at > gap)
        gap = int'(events[i].at - events[i-1].at);
    end
    return gap;
  endfunction

endpackage
