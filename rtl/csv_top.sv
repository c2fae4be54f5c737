// Cluster-size shower veto: four sector partitions, map, crossbar and checkers.
module csv_top
  import csv_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic                    clk,
  input  logic                    aclk,
  input  logic                    rst_n,
  input  logic                    aresetn,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out,

  // HITS
  input  logic [191:0]            hit_s0,
  input  logic [191:0]            hit_s1,
  input  logic [191:0]            hit_s2,
  input  logic [191:0]            hit_s3,
  input  logic                    hit_first,

  // STUBS
  input  logic [3:0]              stub_valid,
  input  logic [7:0]              stub_sector,
  input  logic [23:0]             stub_key,
  input  logic [11:0]             stub_bend,

  // VETOED STUBS
  output logic                    vstub_first,
  output logic [3:0]              vstub_valid,
  output logic [3:0]              vstub_veto,
  output logic [7:0]              vstub_sector,
  output logic [23:0]             vstub_key,
  output logic [11:0]             vstub_bend,
  output logic [11:0]             vstub_layers,
  output logic [31:0]             vstub_count,
  output logic [35:0]             vstub_size,

  // AXI4-LITE
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [11:0]             s_axi_araddr,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp
);

endmodule
