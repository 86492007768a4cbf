// ============================================================================
// weevil_csre.sv : channel-sounding ranging engine, top level
// ============================================================================

module weevil_csre
  import weevil_pkg::*;
(
  // ---- clocks and resets (north) ----
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  // ---- IQ input from the radio (west) ----
  input  logic        iq_valid,
  input  logic [11:0] iq_i,
  input  logic [11:0] iq_q,
  input  logic [1:0]  iq_ant,
  input  logic [6:0]  iq_step,
  input  logic [6:0]  iq_chan,
  input  logic        iq_tone,
  input  logic        iq_sync,

  // ---- results and timestamp to the link layer (east) ----
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_ready,
  output logic        ts_strobe,

  // ---- AXI4-Lite slave (north) ----
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,

  // ---- scan (south) ----
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,

  // ---- SRAM BIST (south) ----
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout
);

endmodule
