// Memory and PHY model of one pseudo-channel, with bank timing checks and fault injection
package jannu_mem_pkg;

  import jannu_pkg::*;
  import jannu_ref_pkg::*;

  typedef enum int {
    LANE_GOOD = 0,
    LANE_STUCK0 = 1,
    LANE_STUCK1 = 2,
    LANE_OPEN = 3
  } lane_fault_e;

  typedef struct {
    mem_addr_t addr;
    int lane;
    int beat;
    logic value;
  } stuck_cell_t;

  typedef struct {
    longint issued;
    longint due;
    bit engine;
    access_t access;
    mem_addr_t addr;
    burst_t data;
  } burst_due_t;

  typedef struct {
    longint at;
    burst_t data;
    bit engine;
    access_t access;
    burst_t got;
  } read_return_t;

  typedef struct {
    longint at;
    bit write;
    mem_addr_t addr;
    int element;
  } column_event_t;

  localparam longint NEVER = -64'sd1000000;

  class pc_memory;
    string name;
    int channel;
    int pc;
    engine_cfg_t cfg;
    int errors;

    // bank state, index sid * BANKS + bank
    bit open[SIDS*BANKS];
    int open_row[SIDS*BANKS];
    longint act_at[SIDS*BANKS];
    longint pre_at[SIDS*BANKS];
    longint read_at[SIDS*BANKS];
    longint write_end_at[SIDS*BANKS];

    // pseudo-channel state
    longint act_history[$];
    longint last_act;
    longint last_ref;
    longint last_prea;
    longint last_column;
    longint last_engine_column;
    longint last_column_group[4];
    longint last_read;
    longint last_write_end;
    longint last_write_end_group[4];

    // data phases
    burst_due_t write_due[$];
    burst_due_t read_due[$];
    read_return_t returns[$];
    burst_t write_burst;
    burst_due_t write_current;
    bit write_half;
    bit read_half;
    int return_latency_min;
    int return_latency_max;
    longint last_return_end;

    // storage and faults
    burst_t store[int unsigned];
    stuck_cell_t stuck_cells[$];
    lane_fault_e lane_faults[PC_LANES];

    // engine traffic against the reference sequence
    bit stream_armed;
    access_t expected[$];
    engine_checker results;
    int engine_columns;
    int engine_reads_returned;

    // first command and last data phase of each element, by element index
    longint element_first[int];
    longint element_last[int];

    // refresh interval
    bit refresh_armed;
    bit refresh_first;
    bit in_reset;
    longint refresh_from;
    longint refresh_interval_max;
    int refreshes;
    int refresh_element;

    // other pseudo-channel of the same engine, which refreshes with this one (ENGINES at 1)
    pc_memory refresh_partner;

    // column activity for figures
    column_event_t column_log[$];
    bit keep_column_log;
    longint row_command_log[$];
    longint ref_log[$];

    // counters
    int acts;
    int reads;
    int writes;
    int refs;

    function new(string name, int channel, int pc);
      this.name = name;
      this.channel = channel;
      this.pc = pc;
      cfg = default_cfg();
      errors = 0;
      return_latency_min = 1;
      return_latency_max = 16;
      keep_column_log = 0;
      in_reset = 0;
      refresh_partner = null;
      refresh_element = -1;
      for (int k = 0; k < PC_LANES; k++)
        lane_faults[k] = LANE_GOOD;
      reset_state();
    endfunction

    function void reset_state();
      for (int i = 0; i < SIDS*BANKS; i++) begin
        open[i] = 0;
        open_row[i] = 0;
        act_at[i] = NEVER;
        pre_at[i] = NEVER;
        read_at[i] = NEVER;
        write_end_at[i] = NEVER;
      end
      act_history.delete();
      last_act = NEVER;
      last_ref = NEVER;
      last_prea = NEVER;
      last_column = NEVER;
      last_engine_column = NEVER;
      last_read = NEVER;
      last_write_end = NEVER;
      for (int g = 0; g < 4; g++) begin
        last_column_group[g] = NEVER;
        last_write_end_group[g] = NEVER;
      end
      write_due.delete();
      read_due.delete();
      returns.delete();
      write_half = 0;
      read_half = 0;
      last_return_end = NEVER;
      refresh_armed = 0;
      refresh_interval_max = 0;
    endfunction

    // A reset of the partition may cut data phases in flight, while the banks stay as they are.
    function void partition_reset(bit active);
      in_reset = active;
      if (active) begin
        expected.delete();
        stream_armed = 0;
        refresh_armed = 0;
      end
    endfunction

    function void fail(string message, longint now);
      errors++;
      $error("%s cycle %0d: %s", name, now, message);
    endfunction

    function int cycles(int half_cycles);
      return 2 * half_cycles;
    endfunction

    // A timing value T asks for at least 2T ck_dfi cycles from the earlier event to the later one.
    function void rule(longint now, longint earlier, int value, string name, string later_event, string earlier_event);
      if (now - earlier < cycles(value))
        fail($sformatf("%s: %s %0d cycles after %s, %s %0d asks %0d", name, later_event, now - earlier, earlier_event,
                       name, value, cycles(value)), now);
    endfunction

    function void arm_stream(engine_checker results);
      this.results = results;
      stream_armed = 1;
    endfunction

    function void disarm_stream();
      stream_armed = 0;
    endfunction

    function void expect_accesses(ref access_t accesses[$]);
      foreach (accesses[i])
        expected.push_back(accesses[i]);
    endfunction

    function void arm_refresh(longint now);
      refresh_armed = 1;
      refresh_first = 1;
      refresh_from = now;
    endfunction

    function void disarm_refresh();
      refresh_armed = 0;
    endfunction

    // The engine starts its refresh count with the element, on every pseudo-channel it serves. So the second
    // pass of a one-engine element keeps the count that the first pass started.
    function void start_refresh_window(int element, bit refresh, longint now);
      if (refresh_armed && refresh_element == element)
        return;
      refresh_element = element;
      if (refresh)
        arm_refresh(now);
      else
        disarm_refresh();
    endfunction

    // Refresh stops with the element, so the count is checked up to the engine's last access of it.
    function bit element_pending(logic [7:0] element);
      return expected.size() != 0 && expected[0].element_index == element;
    endfunction

    // latest REF after its due point, in ck_dfi cycles
    function longint refresh_slack();
      int wait_half;
      wait_half = int'(cfg.t_ras);
      if (int'(cfg.t_rtp) > wait_half)
        wait_half = int'(cfg.t_rtp);
      if (int'(cfg.t_wr) + (int'(cfg.write_latency) + 3) / 2 > wait_half)
        wait_half = int'(cfg.t_wr) + (int'(cfg.write_latency) + 3) / 2;
      return cycles(wait_half + int'(cfg.t_rp) + 2);
    endfunction

    // The first REF counts from the bench's arming, a few cycles ahead of the element's start in the partition.
    function longint refresh_limit();
      return cycles(int'(cfg.t_refi)) + refresh_slack() + (refresh_first ? 32 : 0);
    endfunction

    function bit idle();
      return write_due.size() == 0 && read_due.size() == 0 && returns.size() == 0 && !write_half && !read_half;
    endfunction

    function int open_banks();
      int count;
      count = 0;
      foreach (open[i])
        count += open[i];
      return count;
    endfunction

    function void add_stuck_cell(mem_addr_t addr, int lane, int beat, logic value);
      stuck_cell_t entry;
      entry.addr = addr;
      entry.lane = lane;
      entry.beat = beat;
      entry.value = value;
      stuck_cells.push_back(entry);
    endfunction

    function void set_lane_fault(int lane, lane_fault_e kind);
      lane_faults[lane] = kind;
    endfunction

    function void clear_faults();
      stuck_cells.delete();
      for (int k = 0; k < PC_LANES; k++)
        lane_faults[k] = LANE_GOOD;
    endfunction

    // Unwritten cells read as a fixed pattern of the address, so that a read ahead of its write fails.
    function burst_t stored(mem_addr_t addr);
      int unsigned key;
      burst_t value;
      key = address_key(addr);
      if (store.exists(key))
        return store[key];
      for (int i = 0; i < PC_LANES*BEATS; i += 32)
        value[i +: 32] = key * 32'h9e3779b1 + 32'(i) * 32'h85ebca6b;
      return value;
    endfunction

    function burst_t faulty(mem_addr_t addr, burst_t value);
      foreach (stuck_cells[i])
        if (stuck_cells[i].addr == addr)
          value[8*stuck_cells[i].lane + stuck_cells[i].beat] = stuck_cells[i].value;
      for (int k = 0; k < PC_LANES; k++)
        case (lane_faults[k])
          LANE_STUCK0: value[8*k +: 8] = 8'h00;
          LANE_STUCK1: value[8*k +: 8] = 8'hff;
          LANE_OPEN: value[8*k +: 8] = 8'($urandom);
          default: ;
        endcase
      return value;
    endfunction

    // Row commands
    function void row_command(longint now, row_cmd_t command);
      int index;
      index = int'(command.sid) * BANKS + int'(command.bank);
      case (command.op)
        ROW_NOP: ;
        ROW_ACT: begin
          acts++;
          row_command_log.push_back(now);
          if (open[index])
            fail($sformatf("ACT to open bank sid %0d bank %0d", command.sid, command.bank), now);
          rule(now, pre_at[index], cfg.t_rp, "tRP", "ACT", $sformatf("PRE of bank %0d", command.bank));
          rule(now, last_prea, cfg.t_rp, "tRP", "ACT", "PREA");
          rule(now, act_at[index], cfg.t_rc, "tRC", "ACT", $sformatf("ACT of bank %0d", command.bank));
          rule(now, last_act, cfg.t_rrd, "tRRD", "ACT", "the last ACT");
          if (act_history.size() >= 4)
            rule(now, act_history[act_history.size() - 4], cfg.t_faw, "tFAW", "fifth ACT", "the first of four");
          rule(now, last_ref, cfg.t_rfc, "tRFC", "ACT", "REF");
          open[index] = 1;
          open_row[index] = int'(command.row);
          act_at[index] = now;
          last_act = now;
          act_history.push_back(now);
          if (act_history.size() > 4)
            void'(act_history.pop_front());
        end
        ROW_PRE: begin
          row_command_log.push_back(now);
          if (open[index]) begin
            precharge_checks(now, index, "PRE");
            pre_at[index] = now;
          end
          open[index] = 0;
        end
        ROW_PREA: begin
          row_command_log.push_back(now);
          for (int i = 0; i < SIDS*BANKS; i++) begin
            if (open[i])
              precharge_checks(now, i, "PREA");
            open[i] = 0;
          end
          last_prea = now;
        end
        ROW_REF: begin
          refs++;
          row_command_log.push_back(now);
          if (open_banks() != 0)
            fail($sformatf("REF with %0d banks open", open_banks()), now);
          rule(now, last_ref, cfg.t_rfc, "tRFC", "REF", "REF");
          rule(now, last_prea, cfg.t_rp, "tRP", "REF", "PREA");
          for (int i = 0; i < SIDS*BANKS; i++)
            rule(now, pre_at[i], cfg.t_rp, "tRP", "REF", $sformatf("PRE of bank %0d", i % BANKS));
          if (refresh_armed) begin
            if (!refresh_first && now - refresh_from < cycles(cfg.t_refi))
              fail($sformatf("refresh: REF %0d cycles after the last, before tREFI %0d ck_half", now - refresh_from,
                             cfg.t_refi), now);
            if (now - refresh_from > refresh_interval_max)
              refresh_interval_max = now - refresh_from;
            refresh_from = now;
            refresh_first = 0;
          end
          refreshes++;
          ref_log.push_back(now);
          last_ref = now;
        end
        default: fail($sformatf("unknown row command %0d", command.op), now);
      endcase
    endfunction

    function void precharge_checks(longint now, int index, string command);
      rule(now, act_at[index], cfg.t_ras, "tRAS", command, $sformatf("ACT of bank %0d", index % BANKS));
      rule(now, read_at[index], cfg.t_rtp, "tRTP", command, $sformatf("RD of bank %0d", index % BANKS));
      rule(now, write_end_at[index], cfg.t_wr, "tWR", command,
           $sformatf("the last write data cycle of bank %0d", index % BANKS));
      foreach (write_due[i])
        if (int'(write_due[i].addr.sid) * BANKS + int'(write_due[i].addr.bank) == index)
          fail($sformatf("tWR: %s of bank %0d before its write data", command, index % BANKS), now);
    endfunction

    function string name_of(col_op_e op);
      return op == COL_WR ? "WR" : "RD";
    endfunction

    function string half_name(bit second);
      return second ? "second" : "first";
    endfunction

    // Column commands
    function void column_command(longint now, col_cmd_t command);
      int index;
      int group;
      mem_addr_t addr;
      burst_due_t due;
      if (command.op == COL_NOP)
        return;
      if (command.op != COL_RD && command.op != COL_WR) begin
        fail($sformatf("unknown column command %0d", command.op), now);
        return;
      end
      index = int'(command.sid) * BANKS + int'(command.bank);
      group = int'(bank_group(command.bank));
      addr.sid = command.sid;
      addr.bank = command.bank;
      addr.row = ROW_BITS'(open_row[index]);
      addr.col = command.col;
      if (!open[index])
        fail($sformatf("%s to closed bank sid %0d bank %0d", command.op == COL_RD ? "RD" : "WR", command.sid, command.bank), now);
      rule(now, act_at[index], cfg.t_rcd, "tRCD", name_of(command.op), $sformatf("ACT of bank %0d", command.bank));
      rule(now, last_column_group[group], cfg.t_ccd_l, "tCCD_L", name_of(command.op),
           $sformatf("the last column command in bank group %0d", group));
      rule(now, last_column, cfg.t_ccd_s, "tCCD_S", name_of(command.op), "the last column command");

      due.issued = now;
      due.due = (command.op == COL_WR) ? now + int'(cfg.write_latency) : now + int'(cfg.read_latency);
      due.addr = addr;
      due.engine = stream_armed;
      if (stream_armed) begin
        if (now - last_engine_column < 2)
          fail($sformatf("engine column commands %0d cycles apart, one per ck_half cycle", now - last_engine_column),
               now);
        last_engine_column = now;
        if (expected.size() == 0) begin
          fail($sformatf("column command with no access expected: %s sid %0d bank %0d row %0h col %0h",
                         command.op == COL_RD ? "RD" : "WR", addr.sid, addr.bank, addr.row, addr.col), now);
        end else begin
          access_t access;
          access = expected.pop_front();
          if (access.addr != addr || access.write != (command.op == COL_WR))
            fail($sformatf("access %0d: expected %s sid %0d bank %0d row %0h col %0h, got %s sid %0d bank %0d row %0h col %0h",
                           engine_columns, access.write ? "WR" : "RD", access.addr.sid, access.addr.bank,
                           access.addr.row, access.addr.col, command.op == COL_WR ? "WR" : "RD", addr.sid,
                           addr.bank, addr.row, addr.col), now);
          due.access = access;
          if (!element_first.exists(int'(access.element_index))) begin
            element_first[int'(access.element_index)] = now;
            start_refresh_window(int'(access.element_index), access.refresh, now);
            if (refresh_partner != null)
              refresh_partner.start_refresh_window(int'(access.element_index), access.refresh, now);
          end
          element_last[int'(access.element_index)] = now;
          // The partner is tested apart, since the Verilator build evaluates both sides of an OR and a null
          // partner then ends the run.
          if (access.refresh && !element_pending(access.element_index)) begin
            if (refresh_partner == null)
              disarm_refresh();
            else if (!refresh_partner.element_pending(access.element_index)) begin
              disarm_refresh();
              refresh_partner.disarm_refresh();
            end
          end
        end
        engine_columns++;
      end

      if (keep_column_log)
        column_log.push_back('{at: now, write: command.op == COL_WR, addr: addr,
                               element: stream_armed ? int'(due.access.element_index) : -1});

      if (command.op == COL_WR) begin
        writes++;
        rule(now, last_read, cfg.t_rtw, "tRTW", "WR", "the last RD");
        write_due.push_back(due);
      end else begin
        reads++;
        rule(now, last_write_end_group[group], cfg.t_wtr_l, "tWTR_L", "RD",
             $sformatf("the last write data cycle in bank group %0d", group));
        rule(now, last_write_end, cfg.t_wtr_s, "tWTR_S", "RD", "the last write data cycle");
        if (write_due.size() != 0 || write_half)
          fail("tWTR_S: RD while a write burst is still due", now);
        read_at[index] = now;
        last_read = now;

        // The read returns the cell as it is at the RD. With RL above WL + tRTW, a later WR to the same cell
        // stores its data before this read's data cycles.
        due.data = stored(addr);
        read_due.push_back(due);
      end
      last_column = now;
      last_column_group[group] = now;
    endfunction

    // Write and read data phases
    function void write_phase(longint now, logic enable, logic [DFI_BITS-1:0] wrdata);
      bit due_now;
      due_now = write_half || (write_due.size() != 0 && write_due[0].due == now);
      if (in_reset && due_now && enable !== 1'b1) begin
        if (!write_half)
          void'(write_due.pop_front());
        write_half = 0;
        return;
      end
      if (enable !== due_now) begin
        if (enable === 1'b1)
          fail($sformatf("WL %0d: wrdata_en high with no write data due", cfg.write_latency), now);
        else
          fail($sformatf("WL %0d: wrdata_en low in the %s data cycle of the WR in cycle %0d", cfg.write_latency,
                         half_name(write_half), write_half ? write_current.issued : write_due[0].issued),
               now);
      end
      if (!due_now)
        return;
      if (!write_half) begin
        write_current = write_due.pop_front();
        for (int k = 0; k < PC_LANES; k++)
          for (int p = 0; p < PHASES; p++)
            write_burst[8*k+p] = wrdata[dfi_bit(pc, k, p)];
        write_half = 1;
      end else begin
        for (int k = 0; k < PC_LANES; k++)
          for (int p = 0; p < PHASES; p++)
            write_burst[8*k+p+4] = wrdata[dfi_bit(pc, k, p)];
        write_half = 0;
        if ($isunknown(write_burst))
          fail("write data has unknown bits", now);
        store[address_key(write_current.addr)] = write_burst;
        if (write_current.engine)
          element_last[int'(write_current.access.element_index)] = now;
        if (write_current.engine && write_burst !== write_current.access.data)
          fail($sformatf("write data of sid %0d bank %0d row %0h col %0h: lanes %09h differ",
                         write_current.addr.sid, write_current.addr.bank, write_current.addr.row,
                         write_current.addr.col, lanes_of(write_burst ^ write_current.access.data)), now);
        write_end_at[int'(write_current.addr.sid) * BANKS + int'(write_current.addr.bank)] = now;
        last_write_end = now;
        last_write_end_group[int'(bank_group(write_current.addr.bank))] = now;
      end
    endfunction

    function logic [PC_LANES-1:0] lanes_of(burst_t difference);
      logic [PC_LANES-1:0] lanes;
      for (int k = 0; k < PC_LANES; k++)
        lanes[k] = |difference[8*k +: 8];
      return lanes;
    endfunction

    function void read_phase(longint now, logic enable);
      bit due_now;
      due_now = read_half || (read_due.size() != 0 && read_due[0].due == now);
      if (in_reset && due_now && enable !== 1'b1) begin
        void'(read_due.pop_front());
        read_half = 0;
        return;
      end
      if (enable !== due_now) begin
        if (enable === 1'b1)
          fail($sformatf("RL %0d: rddata_en high with no read data due", cfg.read_latency), now);
        else
          fail($sformatf("RL %0d: rddata_en low in the %s data cycle of the RD in cycle %0d", cfg.read_latency,
                         half_name(read_half), read_due[0].issued), now);
      end
      if (!due_now)
        return;
      if (!read_half) begin
        read_half = 1;
      end else begin
        read_return_t entry;
        burst_due_t current;
        longint at;
        read_half = 0;
        current = read_due.pop_front();
        at = now + longint'($urandom_range(return_latency_max, return_latency_min));
        if (at < last_return_end + 1)
          at = last_return_end + 1;
        entry.at = at;
        entry.engine = current.engine;
        entry.access = current.access;
        entry.got = faulty(current.addr, current.data);
        entry.data = entry.got;
        returns.push_back(entry);
        last_return_end = at + 1;
      end
    endfunction

    // Returned read bursts drive this pseudo-channel's lanes of rddata
    function void return_phase(longint now, inout logic [DFI_BITS-1:0] rddata, inout logic valid);
      valid = 1'b0;
      if (returns.size() == 0)
        return;
      if (returns[0].at == now) begin
        for (int k = 0; k < PC_LANES; k++)
          for (int p = 0; p < PHASES; p++)
            rddata[dfi_bit(pc, k, p)] = returns[0].data[8*k+p];
        valid = 1'b1;
      end else if (returns[0].at + 1 == now) begin
        for (int k = 0; k < PC_LANES; k++)
          for (int p = 0; p < PHASES; p++)
            rddata[dfi_bit(pc, k, p)] = returns[0].data[8*k+p+4];
        valid = 1'b1;
        if (returns[0].engine) begin
          engine_reads_returned++;
          element_last[int'(returns[0].access.element_index)] = now;
          if (results != null)
            results.read_returned(returns[0].access, returns[0].got);
        end
        void'(returns.pop_front());
      end
    endfunction

    // One ck_dfi cycle at the PHY pins
    function void cycle(longint now, logic [CMD_BITS-1:0] row_word, logic [CMD_BITS-1:0] col_word, logic wrdata_en,
                        logic rddata_en, logic [DFI_BITS-1:0] wrdata, inout logic [DFI_BITS-1:0] rddata,
                        inout logic rddata_valid);
      if ($isunknown(row_word) || $isunknown(col_word) || $isunknown(wrdata_en) || $isunknown(rddata_en))
        fail($sformatf("unknown command or enable: row %h col %h wren %b rden %b", row_word, col_word, wrdata_en,
                       rddata_en), now);
      else begin
        row_command(now, row_cmd_t'(row_word));
        column_command(now, col_cmd_t'(col_word));
      end
      write_phase(now, wrdata_en, wrdata);
      read_phase(now, rddata_en);
      return_phase(now, rddata, rddata_valid);
      if (refresh_armed && now - refresh_from > refresh_limit()) begin
        fail($sformatf("refresh: no REF for %0d cycles, tREFI %0d ck_half and the REF bound allow %0d",
                       now - refresh_from, cfg.t_refi, refresh_limit()), now);
        refresh_from = now;
      end
    endfunction
  endclass

endpackage
