// Dual-clock FIFO with Gray-coded pointers
module jannu_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_BITS = 3
) (
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic read_clk,
  input  logic read_rst_n,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH_BITS:0] write_pointer;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] write_gray_next;
  logic [DEPTH_BITS:0] read_pointer;
  logic [DEPTH_BITS:0] read_gray;
  logic [DEPTH_BITS:0] read_gray_next;
  logic [DEPTH_BITS:0] read_gray_synced;
  logic [DEPTH_BITS:0] write_gray_synced;
  logic write_push;
  logic read_pop;

  // write side
  assign write_ready = write_rst_n
                     & (write_gray != {~read_gray_synced[DEPTH_BITS:DEPTH_BITS-1], read_gray_synced[DEPTH_BITS-2:0]});
  assign write_push = write_valid & write_ready;
  assign write_gray_next = (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push)
      storage[write_pointer[DEPTH_BITS-1:0]] <= write_data;
  end

  // The pointer synchronizers run through a reset, so a side that leaves reset a few of
  // its own cycles late already sees the other side's cleared pointer.
  jannu_sync #(.WIDTH(DEPTH_BITS + 1)) u_sync_read_gray (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(read_gray),
    .q(read_gray_synced)
  );

  jannu_sync #(.WIDTH(DEPTH_BITS + 1)) u_sync_write_gray (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(write_gray),
    .q(write_gray_synced)
  );

  // read side
  assign read_valid = read_rst_n & (read_gray != write_gray_synced);
  assign read_pop = read_valid & read_ready;
  assign read_gray_next = (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
  assign read_data = storage[read_pointer[DEPTH_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= read_gray_next;
    end
  end

endmodule
