// One eta sector: hot-strip mask, cluster formers and per-crossing sums.
module csv_sector
  import csv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SECTOR_CHAINS-1:0]      scan_in,
  output logic [SECTOR_CHAINS-1:0]      scan_out,

  // HITS
  input  logic [191:0]                  hit_data,
  input  logic                          phase_first,

  // LARGE CLUSTERS
  output logic                          lc_first,
  output logic [3*MAX_CLUSTERS-1:0]     lc_valid,
  output logic [18*MAX_CLUSTERS-1:0]    lc_centre,
  output logic [5:0]                    lc_overflow,
  output logic [7:0]                    lc_count,
  output logic [8:0]                    lc_size,

  // CONFIGURATION
  input  logic                          cfg_mask_we,
  input  logic [3:0]                    cfg_mask_addr,
  input  logic [31:0]                   cfg_mask_wdata,
  output logic [31:0]                   cfg_mask_rdata,
  input  logic [6:0]                    cfg_large_min
);

endmodule
