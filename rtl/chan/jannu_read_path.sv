// PHY-to-controller pipeline: south capture, middle stage and north launch.
// The capture flops take the pins directly and also feed the engines' compare in the next
// cycle. Each returning cycle goes to the owner at the head of its pseudo-channel's queue,
// so engine-owned data reaches the controller with rddata_valid low.
module jannu_read_path
  import jannu_pkg::*;
(
  input  logic ck_dfi,
  input  logic rst_n,

  // PHY side
  input  logic [DFI_BITS-1:0] phy_dfi_rddata,
  input  logic [1:0] phy_dfi_rddata_valid,

  // owner at the head of each queue (1 = engine)
  input  logic [1:0] head_engine,

  // controller side
  output logic [DFI_BITS-1:0] mc_dfi_rddata,
  output logic [1:0] mc_dfi_rddata_valid,

  // capture outputs for the compare and the owner queues
  output logic [DFI_BITS-1:0] capture_data,
  output logic [1:0] capture_valid,
  output logic [1:0] engine_valid
);

  // south capture
  always_ff @(posedge ck_dfi)
    capture_data <= phy_dfi_rddata;

  always_ff @(posedge ck_dfi) begin
    if (!rst_n)
      capture_valid <= '0;
    else
      capture_valid <= phy_dfi_rddata_valid;
  end

  assign engine_valid = capture_valid & head_engine;

  // middle stage
  logic [DFI_BITS-1:0] middle_data;
  logic [1:0] middle_valid;

  always_ff @(posedge ck_dfi)
    middle_data <= capture_data;

  always_ff @(posedge ck_dfi) begin
    if (!rst_n)
      middle_valid <= '0;
    else
      middle_valid <= capture_valid & ~head_engine;
  end

  // north launch
  always_ff @(posedge ck_dfi)
    mc_dfi_rddata <= middle_data;

  always_ff @(posedge ck_dfi) begin
    if (!rst_n)
      mc_dfi_rddata_valid <= '0;
    else
      mc_dfi_rddata_valid <= middle_valid;
  end

endmodule
