// Fail log: 256 records per channel in three SRAMs written side by side
// Every channel can deliver one record per ck_qtr cycle, so the write port never waits and a
// read of that channel's log is held off in any cycle its link offers a record. Records past the
// 256th are dropped and counted. A read gives all 192 bits in the cycle after its grant.
module jannu_fail_logger
  import jannu_pkg::*;
(
  input  logic ck_qtr,
  input  logic rst_n,
  input  logic clear,

  input  logic [CHANNELS-1:0] fr_valid,
  input  logic [CHANNELS-1:0][RECORD_BITS-1:0] fr_data,
  output logic [CHANNELS-1:0] fr_ready,

  output logic [CHANNELS-1:0][8:0] stored,
  output logic [CHANNELS-1:0][15:0] discarded,

  input  logic lane_req,
  input  logic [1:0] lane_channel,
  input  logic [7:0] lane_record,
  output logic lane_grant,

  input  logic host_req,
  input  logic [1:0] host_channel,
  input  logic [7:0] host_record,
  output logic host_grant,

  output logic [RECORD_BITS-1:0] read_data
);

  localparam int LOG_RECORDS = 256;
  localparam int BANKS_PER_CHANNEL = RECORD_BITS / 64;

  // read arbitration
  logic [1:0] read_channel;
  logic [7:0] read_record;
  logic lane_blocked;
  logic host_blocked;
  logic [1:0] granted_channel;

  assign lane_blocked = fr_valid[lane_channel];
  assign host_blocked = fr_valid[host_channel];
  assign lane_grant = lane_req && !lane_blocked;
  assign host_grant = host_req && !host_blocked && !lane_req;
  assign read_channel = lane_req ? lane_channel : host_channel;
  assign read_record = lane_req ? lane_record : host_record;

  always_ff @(posedge ck_qtr) begin
    if (lane_grant || host_grant)
      granted_channel <= read_channel;
  end

  assign fr_ready = {CHANNELS{rst_n}};

  logic [CHANNELS-1:0][RECORD_BITS-1:0] bank_read_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic accept;
    logic full;
    logic write;
    logic read;
    logic enable;
    logic [7:0] write_address;
    logic [7:0] address;

    // counts
    assign full = (stored[c] == 9'(LOG_RECORDS));
    assign accept = fr_valid[c] && rst_n;
    assign write = accept && (clear || !full);
    assign write_address = clear ? 8'd0 : stored[c][7:0];

    always_ff @(posedge ck_qtr) begin
      if (!rst_n) begin
        stored[c] <= '0;
        discarded[c] <= '0;
      end else if (clear) begin
        stored[c] <= {8'd0, accept};
        discarded[c] <= '0;
      end else if (accept && !full) begin
        stored[c] <= stored[c] + 1'b1;
      end else if (accept && discarded[c] != '1) begin
        discarded[c] <= discarded[c] + 1'b1;
      end
    end

    // SRAM port
    assign read = (lane_grant || host_grant) && (read_channel == 2'(c));
    assign enable = write || read;
    assign address = write ? write_address : read_record;

    for (genvar b = 0; b < BANKS_PER_CHANNEL; b++) begin : g_bank
      jannu_sram u_log (
        .clk(ck_qtr),
        .enable(enable),
        .write(write),
        .address(address),
        .write_data(fr_data[c][64 * b +: 64]),
        .read_data(bank_read_data[c][64 * b +: 64])
      );
    end
  end

  assign read_data = bank_read_data[granted_channel];

endmodule
