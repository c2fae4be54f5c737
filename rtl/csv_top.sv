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

  logic                                     core_rst_n;
  logic                                     axi_rst_n;
  logic                                     core_rst_n_axi;
  logic                                     core_reset_clk;
  logic                                     core_reset_axi;
  logic                                     slave_reset;

  logic [LATENCY:0]                         slot_stage;
  logic                                     locked;
  logic                                     phase_error_set;
  logic                                     overflow_enable;
  logic [6*STUBS-1:0]                       address_key;
  logic [3*STUBS-1:0]                       address_bend;
  logic [3:0]                               slot_window;
  logic [2*STUBS-1:0]                       crossbar_sector;
  logic                                     slot_veto_enable;
  logic [2:0]                               slot_min_layers;
  logic [STUBS-1:0]                         checker_live;
  logic [STUBS-1:0]                         output_live;
  logic [2*STUBS-1:0]                       output_sector;
  logic [6*STUBS-1:0]                       output_key;
  logic [3*STUBS-1:0]                       output_bend;

  logic [SECTORS-1:0][3*MAX_CLUSTERS-1:0]   lc_valid;
  logic [SECTORS-1:0][18*MAX_CLUSTERS-1:0]  lc_centre;
  logic [SECTORS-1:0][5:0]                  lc_overflow;
  logic [SECTORS-1:0][7:0]                  lc_count;
  logic [SECTORS-1:0][8:0]                  lc_size;

  logic [STUBS-1:0]                         neighbour_enable;
  logic [STUBS-1:0]                         neighbour_select;
  logic [7*LAYERS*STUBS-1:0]                window_lower;
  logic [7*LAYERS*STUBS-1:0]                window_upper;
  logic                                     slot_map_valid;

  logic [STUBS-1:0][3*MAX_CLUSTERS-1:0]     own_valid;
  logic [STUBS-1:0][18*MAX_CLUSTERS-1:0]    own_centre;
  logic [STUBS-1:0][3*MAX_CLUSTERS-1:0]     neighbour_valid;
  logic [STUBS-1:0][18*MAX_CLUSTERS-1:0]    neighbour_centre;
  logic [3*STUBS-1:0]                       checker_layers;
  logic [STUBS-1:0]                         checker_veto;

  logic                                     veto_enable;
  logic [6:0]                               large_min;
  logic [2:0]                               min_layers;
  logic [3:0]                               window;
  logic                                     active_pair;
  logic                                     map_valid;
  logic [SECTORS-1:0]                       mask_write;
  logic [3:0]                               mask_address;
  logic [31:0]                              mask_wdata;
  logic [SECTORS-1:0][31:0]                 mask_rdata;
  logic                                     map_enable;
  logic                                     map_write;
  logic [8:0]                               map_address;
  logic [31:0]                              map_wdata;
  logic [3:0]                               map_wmask;
  logic [31:0]                              map_rdata;

  logic                                     request_toggle;
  logic                                     request_write;
  logic [11:0]                              request_address;
  logic [31:0]                              request_wdata;
  logic [3:0]                               request_wstrb;
  logic                                     acknowledge_toggle;
  logic                                     response_error;
  logic [31:0]                              response_rdata;

  // RESETS
  // Each reset reaches the ordinary flops of its own clock. The AXI port is
  // closed at once by either reset; the slave's state, the toggles and the
  // core's request logic see each reset through a synchronizer on both edges.
  csv_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  csv_reset_sync u_reset_axi (
    .clk       (aclk),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  csv_reset_sync u_reset_port (
    .clk       (aclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_axi)
  );

  csv_sync u_sync_core (
    .clk (clk),
    .d   (!rst_n),
    .q   (core_reset_clk)
  );

  csv_sync u_sync_axi (
    .clk (aclk),
    .d   (!rst_n),
    .q   (core_reset_axi)
  );

  csv_sync u_sync_slave (
    .clk (aclk),
    .d   (!aresetn),
    .q   (slave_reset)
  );

  // SCAN
  assign scan_out[TOP_CHAINS-1:4*SECTOR_CHAINS] = '0;

  // STUB PATH AND PHASE
  csv_stub_input u_stub_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hit_first       (hit_first),
    .stub_valid      (stub_valid),
    .stub_sector     (stub_sector),
    .stub_key        (stub_key),
    .stub_bend       (stub_bend),
    .cfg_veto_enable (veto_enable),
    .cfg_window      (window),
    .cfg_min_layers  (min_layers),
    .slot_stage      (slot_stage),
    .locked          (locked),
    .phase_error_set (phase_error_set),
    .overflow_enable (overflow_enable),
    .address_key     (address_key),
    .address_bend    (address_bend),
    .window          (slot_window),
    .crossbar_sector (crossbar_sector),
    .veto_enable     (slot_veto_enable),
    .min_layers      (slot_min_layers),
    .checker_live    (checker_live),
    .live            (output_live),
    .sector          (output_sector),
    .key             (output_key),
    .bend            (output_bend)
  );

  // SECTOR PARTITIONS
  csv_sector u_sector0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .hit_data       (hit_s0),
    .phase_first    (slot_stage[0]),
    .lc_valid       (lc_valid[0]),
    .lc_centre      (lc_centre[0]),
    .lc_overflow    (lc_overflow[0]),
    .lc_count       (lc_count[0]),
    .lc_size        (lc_size[0]),
    .cfg_mask_we    (mask_write[0]),
    .cfg_mask_addr  (mask_address),
    .cfg_mask_wdata (mask_wdata),
    .cfg_mask_rdata (mask_rdata[0]),
    .cfg_large_min  (large_min)
  );

  csv_sector u_sector1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .hit_data       (hit_s1),
    .phase_first    (slot_stage[0]),
    .lc_valid       (lc_valid[1]),
    .lc_centre      (lc_centre[1]),
    .lc_overflow    (lc_overflow[1]),
    .lc_count       (lc_count[1]),
    .lc_size        (lc_size[1]),
    .cfg_mask_we    (mask_write[1]),
    .cfg_mask_addr  (mask_address),
    .cfg_mask_wdata (mask_wdata),
    .cfg_mask_rdata (mask_rdata[1]),
    .cfg_large_min  (large_min)
  );

  csv_sector u_sector2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .hit_data       (hit_s2),
    .phase_first    (slot_stage[0]),
    .lc_valid       (lc_valid[2]),
    .lc_centre      (lc_centre[2]),
    .lc_overflow    (lc_overflow[2]),
    .lc_count       (lc_count[2]),
    .lc_size        (lc_size[2]),
    .cfg_mask_we    (mask_write[2]),
    .cfg_mask_addr  (mask_address),
    .cfg_mask_wdata (mask_wdata),
    .cfg_mask_rdata (mask_rdata[2]),
    .cfg_large_min  (large_min)
  );

  csv_sector u_sector3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .hit_data       (hit_s3),
    .phase_first    (slot_stage[0]),
    .lc_valid       (lc_valid[3]),
    .lc_centre      (lc_centre[3]),
    .lc_overflow    (lc_overflow[3]),
    .lc_count       (lc_count[3]),
    .lc_size        (lc_size[3]),
    .cfg_mask_we    (mask_write[3]),
    .cfg_mask_addr  (mask_address),
    .cfg_mask_wdata (mask_wdata),
    .cfg_mask_rdata (mask_rdata[3]),
    .cfg_large_min  (large_min)
  );

  // MAP
  csv_map u_map (
    .clk              (clk),
    .scan_en          (scan_en),
    .slot_stage       (slot_stage[5:0]),
    .active_pair      (active_pair),
    .map_valid        (map_valid),
    .address_key      (address_key),
    .address_bend     (address_bend),
    .window           (slot_window),
    .access_enable    (map_enable),
    .access_write     (map_write),
    .access_address   (map_address),
    .access_wdata     (map_wdata),
    .access_wmask     (map_wmask),
    .access_rdata     (map_rdata),
    .neighbour_enable (neighbour_enable),
    .neighbour_select (neighbour_select),
    .window_lower     (window_lower),
    .window_upper     (window_upper),
    .slot_map_valid   (slot_map_valid)
  );

  // CROSSBAR
  csv_crossbar u_crossbar (
    .clk              (clk),
    .lc_valid         (lc_valid),
    .lc_centre        (lc_centre),
    .sector           (crossbar_sector),
    .neighbour_enable (neighbour_enable),
    .neighbour_select (neighbour_select),
    .own_valid        (own_valid),
    .own_centre       (own_centre),
    .neighbour_valid  (neighbour_valid),
    .neighbour_centre (neighbour_centre)
  );

  // CHECKERS
  for (genvar stub = 0; stub < STUBS; stub++) begin : g_checker
    csv_checker u_checker (
      .clk              (clk),
      .scan_en          (scan_en),
      .half_first       (slot_stage[6]),
      .load             (slot_stage[8]),
      .own_valid        (own_valid[stub]),
      .own_centre       (own_centre[stub]),
      .neighbour_valid  (neighbour_valid[stub]),
      .neighbour_centre (neighbour_centre[stub]),
      .window_lower     (window_lower[7*LAYERS*stub +: 7*LAYERS]),
      .window_upper     (window_upper[7*LAYERS*stub +: 7*LAYERS]),
      .map_valid        (slot_map_valid),
      .veto_enable      (slot_veto_enable),
      .min_layers       (slot_min_layers),
      .live             (checker_live[stub]),
      .layers           (checker_layers[3*stub +: 3]),
      .veto             (checker_veto[stub])
    );
  end

  // OUTPUT
  csv_output u_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sum_load     (slot_stage[6]),
    .hold_load    (slot_stage[8]),
    .output_first (slot_stage[LATENCY]),
    .lc_count     (lc_count),
    .lc_size      (lc_size),
    .sum_sector   (crossbar_sector),
    .live         (output_live),
    .sector       (output_sector),
    .key          (output_key),
    .bend         (output_bend),
    .layers       (checker_layers),
    .veto         (checker_veto),
    .vstub_first  (vstub_first),
    .vstub_valid  (vstub_valid),
    .vstub_veto   (vstub_veto),
    .vstub_sector (vstub_sector),
    .vstub_key    (vstub_key),
    .vstub_bend   (vstub_bend),
    .vstub_layers (vstub_layers),
    .vstub_count  (vstub_count),
    .vstub_size   (vstub_size)
  );

  // CORE REGISTERS
  csv_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reset_seen         (core_reset_clk),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .locked             (locked),
    .phase_error_set    (phase_error_set),
    .overflow_enable    (overflow_enable),
    .lc_overflow        (lc_overflow),
    .veto_enable        (veto_enable),
    .large_min          (large_min),
    .min_layers         (min_layers),
    .window             (window),
    .active_pair        (active_pair),
    .map_valid          (map_valid),
    .mask_write         (mask_write),
    .mask_address       (mask_address),
    .mask_wdata         (mask_wdata),
    .mask_rdata         (mask_rdata),
    .map_enable         (map_enable),
    .map_write          (map_write),
    .map_address        (map_address),
    .map_wdata          (map_wdata),
    .map_wmask          (map_wmask),
    .map_rdata          (map_rdata)
  );

  // AXI SLAVE
  csv_axi_slave u_axi_slave (
    .aclk               (aclk),
    .aresetn            (axi_rst_n),
    .core_rst_n         (core_rst_n_axi),
    .slave_reset        (slave_reset),
    .core_reset         (core_reset_axi),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_rdata     (response_rdata)
  );

endmodule
