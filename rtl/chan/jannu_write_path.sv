// Controller-to-PHY pipeline: north capture, middle stage, test mux and south launch.
// Every bit takes exactly three ck_dfi cycles from the mc_* pins to the phy_* pins. The
// middle stage turns blocked controller commands into NOPs and removes controller enables
// that no accepted command owns, or all of them once the engines own the bus. Dropped
// commands and write-data cycles are counted.
module jannu_write_path
  import jannu_pkg::*;
(
  input  logic ck_dfi,
  input  logic rst_n,

  // controller side
  input  logic [2*CMD_BITS-1:0] mc_dfi_row,
  input  logic [2*CMD_BITS-1:0] mc_dfi_col,
  input  logic [DFI_BITS-1:0] mc_dfi_wrdata,
  input  logic [1:0] mc_dfi_wrdata_en,
  input  logic [1:0] mc_dfi_rddata_en,

  // engine traffic, already in pin order
  input  logic [2*CMD_BITS-1:0] test_row,
  input  logic [2*CMD_BITS-1:0] test_col,
  input  logic [DFI_BITS-1:0] test_wrdata,
  input  logic [1:0] test_wrdata_en,
  input  logic [1:0] test_rddata_en,

  // mode and latencies, from ck_qtr registers
  input  logic block_commands,
  input  logic pass_data,
  input  logic engine_select,
  input  logic clear_counters,
  input  logic [7:0] write_latency,
  input  logic [7:0] read_latency,

  // PHY side
  output logic [2*CMD_BITS-1:0] phy_dfi_row,
  output logic [2*CMD_BITS-1:0] phy_dfi_col,
  output logic [DFI_BITS-1:0] phy_dfi_wrdata,
  output logic [1:0] phy_dfi_wrdata_en,
  output logic [1:0] phy_dfi_rddata_en,
  output logic [1:0] rddata_en_launched,
  output logic rddata_en_engine,

  // accepted controller traffic and drop counts
  output logic command_accepted,
  output logic [1:0] read_accepted,
  output logic [31:0] drop_command_count,
  output logic [31:0] drop_write_count
);

  localparam int OP_HI = CMD_BITS - 1;
  localparam int OP_LO = CMD_BITS - 3;

  // mode controls, registered in ck_dfi first
  logic block_q;
  logic pass_q;
  logic select_q;
  logic clear_q;

  always_ff @(posedge ck_dfi) begin
    if (!rst_n) begin
      block_q <= 1'b0;
      pass_q <= 1'b1;
      select_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      block_q <= block_commands;
      pass_q <= pass_data;
      select_q <= engine_select;
      clear_q <= clear_counters;
    end
  end

  // north capture
  logic [2*CMD_BITS-1:0] north_row;
  logic [2*CMD_BITS-1:0] north_col;
  logic [DFI_BITS-1:0] north_wrdata;
  logic [1:0] north_wrdata_en;
  logic [1:0] north_rddata_en;

  always_ff @(posedge ck_dfi)
    north_wrdata <= mc_dfi_wrdata;

  always_ff @(posedge ck_dfi) begin
    if (!rst_n) begin
      north_wrdata_en <= '0;
      north_rddata_en <= '0;
    end else begin
      north_wrdata_en <= mc_dfi_wrdata_en;
      north_rddata_en <= mc_dfi_rddata_en;
    end
  end

  // a command word is reset to NOP by its op field alone
  for (genvar pc = 0; pc < 2; pc++) begin : g_north
    always_ff @(posedge ck_dfi) begin
      north_row[pc*CMD_BITS +: OP_LO] <= mc_dfi_row[pc*CMD_BITS +: OP_LO];
      north_col[pc*CMD_BITS +: OP_LO] <= mc_dfi_col[pc*CMD_BITS +: OP_LO];
    end

    always_ff @(posedge ck_dfi) begin
      if (!rst_n) begin
        north_row[pc*CMD_BITS+OP_HI -: 3] <= '0;
        north_col[pc*CMD_BITS+OP_HI -: 3] <= '0;
      end else begin
        north_row[pc*CMD_BITS+OP_HI -: 3] <= mc_dfi_row[pc*CMD_BITS+OP_HI -: 3];
        north_col[pc*CMD_BITS+OP_HI -: 3] <= mc_dfi_col[pc*CMD_BITS+OP_HI -: 3];
      end
    end
  end

  // command decode
  logic [1:0] row_valid;
  logic [1:0] col_valid;
  logic [1:0] col_read;
  logic [1:0] col_write;

  for (genvar pc = 0; pc < 2; pc++) begin : g_decode
    assign row_valid[pc] = |north_row[pc*CMD_BITS+OP_HI -: 3];
    assign col_valid[pc] = |north_col[pc*CMD_BITS+OP_HI -: 3];
    assign col_read[pc] = north_col[pc*CMD_BITS+OP_HI -: 3] == COL_RD;
    assign col_write[pc] = north_col[pc*CMD_BITS+OP_HI -: 3] == COL_WR;
  end

  // Data phases owed to accepted commands, two enable cycles per RD or WR. While commands
  // are blocked but data still passes, only owed enables go on. A count is cleared once
  // WL + 2 (RL + 2) cycles have passed since the last accepted WR (RD), so traffic that
  // does not pair enables with commands cannot leave a stale count behind.
  logic [7:0] write_latency_q;
  logic [7:0] read_latency_q;
  logic [7:0] write_tap;
  logic [7:0] read_tap;
  logic write_now;
  logic read_now;
  logic [7:0] since_write;
  logic [7:0] since_read;
  logic write_expired;
  logic read_expired;
  logic [7:0] writes_owed [2];
  logic [7:0] reads_owed [2];
  logic [1:0] pass_write;
  logic [1:0] pass_read;

  always_ff @(posedge ck_dfi) begin
    write_latency_q <= write_latency;
    read_latency_q <= read_latency;
    write_tap <= write_latency - 8'd1;
    read_tap <= read_latency - 8'd1;
    write_now <= write_latency == '0;
    read_now <= read_latency == '0;
  end

  // window counters, expired flags registered from the count before its step
  always_ff @(posedge ck_dfi) begin
    if (!rst_n) begin
      since_write <= '1;
      since_read <= '1;
      write_expired <= 1'b1;
      read_expired <= 1'b1;
    end else begin
      if (|(col_write & {2{!block_q}}))
        since_write <= '0;
      else if (since_write != '1)
        since_write <= since_write + 1'b1;
      if (|(col_read & {2{!block_q}}))
        since_read <= '0;
      else if (since_read != '1)
        since_read <= since_read + 1'b1;
      write_expired <= !(|(col_write & {2{!block_q}})) && since_write >= write_latency_q;
      read_expired <= !(|(col_read & {2{!block_q}})) && since_read >= read_latency_q;
    end
  end

  // Block history. A command is dropped exactly when block_q is high in its north capture
  // cycle, so block_q of WL (RL) cycles ago tells whether the burst starting now belongs to
  // a dropped command. We keep one bit per cycle rather than a count of dropped commands,
  // because a change can be abandoned and started again while data is still due. With WL
  // (RL) 0 the burst comes with its command, whose block state is the one block_q takes now.
  logic [253:0] block_history;
  logic [255:0] block_seen;
  logic write_blocked;
  logic write_blocked_last;
  logic read_blocked;
  logic read_blocked_last;

  assign block_seen = {1'b0, block_history, block_q};

  always_ff @(posedge ck_dfi) begin
    if (!rst_n) begin
      block_history <= '0;
      write_blocked <= 1'b0;
      write_blocked_last <= 1'b0;
      read_blocked <= 1'b0;
      read_blocked_last <= 1'b0;
    end else begin
      block_history <= {block_history[252:0], block_q};
      write_blocked <= write_now ? block_commands : block_seen[write_tap];
      write_blocked_last <= write_blocked;
      read_blocked <= read_now ? block_commands : block_seen[read_tap];
      read_blocked_last <= read_blocked;
    end
  end

  // Enables come in pairs, so an enable right after a first one is the second phase of
  // the same burst and takes the block state of one cycle further back.
  logic [1:0] write_first;
  logic [1:0] write_first_q;
  logic [1:0] read_first;
  logic [1:0] read_first_q;
  logic [1:0] write_dropped;
  logic [1:0] read_dropped;

  assign write_first = north_wrdata_en & ~write_first_q;
  assign read_first = north_rddata_en & ~read_first_q;

  always_ff @(posedge ck_dfi) begin
    if (!rst_n) begin
      write_first_q <= '0;
      read_first_q <= '0;
    end else begin
      write_first_q <= write_first;
      read_first_q <= read_first;
    end
  end

  for (genvar pc = 0; pc < 2; pc++) begin : g_owed
    logic write_taken;
    logic read_taken;

    assign write_dropped[pc] = write_first[pc] ? write_blocked : write_blocked_last;
    assign read_dropped[pc] = read_first[pc] ? read_blocked : read_blocked_last;
    assign pass_write[pc] = pass_q && !write_dropped[pc] && (!block_q || writes_owed[pc] != '0);
    assign pass_read[pc] = pass_q && !read_dropped[pc] && (!block_q || reads_owed[pc] != '0);
    assign write_taken = north_wrdata_en[pc] && !write_dropped[pc];
    assign read_taken = north_rddata_en[pc] && !read_dropped[pc];

    always_ff @(posedge ck_dfi) begin
      if (!rst_n) begin
        writes_owed[pc] <= '0;
        reads_owed[pc] <= '0;
      end else begin
        if (col_write[pc] && !block_q && writes_owed[pc] < 8'd254)
          writes_owed[pc] <= writes_owed[pc] + 8'd2 - 8'(write_taken);
        else if (write_expired)
          writes_owed[pc] <= '0;
        else if (write_taken && writes_owed[pc] != '0)
          writes_owed[pc] <= writes_owed[pc] - 8'd1;
        if (col_read[pc] && !block_q && reads_owed[pc] < 8'd254)
          reads_owed[pc] <= reads_owed[pc] + 8'd2 - 8'(read_taken);
        else if (read_expired)
          reads_owed[pc] <= '0;
        else if (read_taken && reads_owed[pc] != '0)
          reads_owed[pc] <= reads_owed[pc] - 8'd1;
      end
    end
  end

  // middle stage
  logic [2*CMD_BITS-1:0] middle_row;
  logic [2*CMD_BITS-1:0] middle_col;
  logic [DFI_BITS-1:0] middle_wrdata;
  logic [1:0] middle_wrdata_en;
  logic [1:0] middle_rddata_en;

  always_ff @(posedge ck_dfi)
    middle_wrdata <= north_wrdata;

  always_ff @(posedge ck_dfi) begin
    if (!rst_n) begin
      middle_wrdata_en <= '0;
      middle_rddata_en <= '0;
      command_accepted <= 1'b0;
      read_accepted <= '0;
    end else begin
      middle_wrdata_en <= north_wrdata_en & pass_write;
      middle_rddata_en <= north_rddata_en & pass_read;
      command_accepted <= !block_q && (|{row_valid, col_valid});
      read_accepted <= col_read & {2{!block_q}};
    end
  end

  for (genvar pc = 0; pc < 2; pc++) begin : g_middle
    always_ff @(posedge ck_dfi) begin
      middle_row[pc*CMD_BITS +: OP_LO] <= north_row[pc*CMD_BITS +: OP_LO];
      middle_col[pc*CMD_BITS +: OP_LO] <= north_col[pc*CMD_BITS +: OP_LO];
    end

    always_ff @(posedge ck_dfi) begin
      if (!rst_n) begin
        middle_row[pc*CMD_BITS+OP_HI -: 3] <= '0;
        middle_col[pc*CMD_BITS+OP_HI -: 3] <= '0;
      end else begin
        middle_row[pc*CMD_BITS+OP_HI -: 3] <= north_row[pc*CMD_BITS+OP_HI -: 3] & {3{!block_q}};
        middle_col[pc*CMD_BITS+OP_HI -: 3] <= north_col[pc*CMD_BITS+OP_HI -: 3] & {3{!block_q}};
      end
    end
  end

  // Test mux and south launch. The owner queues take a copy of the rddata_en launch
  // register, so that the port register drives its pin alone.
  always_ff @(posedge ck_dfi)
    phy_dfi_wrdata <= select_q ? test_wrdata : middle_wrdata;

  always_ff @(posedge ck_dfi) begin
    if (!rst_n) begin
      phy_dfi_wrdata_en <= '0;
      phy_dfi_rddata_en <= '0;
      rddata_en_launched <= '0;
      rddata_en_engine <= 1'b0;
    end else begin
      phy_dfi_wrdata_en <= select_q ? test_wrdata_en : middle_wrdata_en;
      phy_dfi_rddata_en <= select_q ? test_rddata_en : middle_rddata_en;
      rddata_en_launched <= select_q ? test_rddata_en : middle_rddata_en;
      rddata_en_engine <= select_q;
    end
  end

  for (genvar pc = 0; pc < 2; pc++) begin : g_south
    always_ff @(posedge ck_dfi) begin
      phy_dfi_row[pc*CMD_BITS +: OP_LO] <= select_q ? test_row[pc*CMD_BITS +: OP_LO] : middle_row[pc*CMD_BITS +: OP_LO];
      phy_dfi_col[pc*CMD_BITS +: OP_LO] <= select_q ? test_col[pc*CMD_BITS +: OP_LO] : middle_col[pc*CMD_BITS +: OP_LO];
    end

    always_ff @(posedge ck_dfi) begin
      if (!rst_n) begin
        phy_dfi_row[pc*CMD_BITS+OP_HI -: 3] <= '0;
        phy_dfi_col[pc*CMD_BITS+OP_HI -: 3] <= '0;
      end else begin
        phy_dfi_row[pc*CMD_BITS+OP_HI -: 3] <= select_q ? test_row[pc*CMD_BITS+OP_HI -: 3] : middle_row[pc*CMD_BITS+OP_HI -: 3];
        phy_dfi_col[pc*CMD_BITS+OP_HI -: 3] <= select_q ? test_col[pc*CMD_BITS+OP_HI -: 3] : middle_col[pc*CMD_BITS+OP_HI -: 3];
      end
    end
  end

  // drop amounts, added one cycle later to keep the adders off the decode
  logic [2:0] drop_commands;
  logic [1:0] drop_writes;

  always_ff @(posedge ck_dfi) begin
    if (!rst_n) begin
      drop_commands <= '0;
      drop_writes <= '0;
    end else begin
      drop_commands <= block_q ? 3'(row_valid[0]) + 3'(row_valid[1]) + 3'(col_valid[0]) + 3'(col_valid[1]) : 3'd0;
      drop_writes <= 2'(north_wrdata_en[0] && !pass_write[0]) + 2'(north_wrdata_en[1] && !pass_write[1]);
    end
  end

  // drop counters
  always_ff @(posedge ck_dfi) begin
    if (!rst_n || clear_q) begin
      drop_command_count <= '0;
      drop_write_count <= '0;
    end else begin
      drop_command_count <= drop_command_count + 32'(drop_commands);
      drop_write_count <= drop_write_count + 32'(drop_writes);
    end
  end

endmodule
