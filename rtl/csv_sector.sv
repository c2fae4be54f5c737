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

  logic [LANES*STRIPS-1:0]           hit_q;
  logic [LANES*STRIPS-1:0]           masked;
  logic [7*LANES-1:0]                large_min;
  logic [LANES*MAX_CLUSTERS-1:0]     cluster_valid;
  logic [6*LANES*MAX_CLUSTERS-1:0]   cluster_centre;
  logic [6*LANES-1:0]                run_count;
  logic [7*LANES-1:0]                set_count;
  logic [LANES-1:0]                  overflow;

  // SCAN
  assign scan_out = '0;

  // INPUT REGISTER
  csv_sector_input u_input (
    .clk      (clk),
    .hit_data (hit_data),
    .hit_q    (hit_q)
  );

  // HOT-STRIP MASK
  csv_mask u_mask (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phase_first    (phase_first),
    .hit_q          (hit_q),
    .masked         (masked),
    .cfg_mask_we    (cfg_mask_we),
    .cfg_mask_addr  (cfg_mask_addr),
    .cfg_mask_wdata (cfg_mask_wdata),
    .cfg_mask_rdata (cfg_mask_rdata),
    .cfg_large_min  (cfg_large_min),
    .large_min      (large_min)
  );

  // CLUSTER FORMERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    csv_cluster_former u_former (
      .clk            (clk),
      .strips         (masked[STRIPS*lane +: STRIPS]),
      .large_min      (large_min[7*lane +: 7]),
      .cluster_valid  (cluster_valid[MAX_CLUSTERS*lane +: MAX_CLUSTERS]),
      .cluster_centre (cluster_centre[6*MAX_CLUSTERS*lane +: 6*MAX_CLUSTERS]),
      .run_count      (run_count[6*lane +: 6]),
      .set_count      (set_count[7*lane +: 7]),
      .overflow       (overflow[lane])
    );
  end

  // SUMS AND OUTPUT REGISTER
  csv_accumulator u_accumulator (
    .clk            (clk),
    .cluster_valid  (cluster_valid),
    .cluster_centre (cluster_centre),
    .run_count      (run_count),
    .set_count      (set_count),
    .overflow       (overflow),
    .lc_valid       (lc_valid),
    .lc_centre      (lc_centre),
    .lc_overflow    (lc_overflow),
    .lc_count       (lc_count),
    .lc_size        (lc_size)
  );

endmodule
