// The top's AXI reset synchronizers with the slave and its mutant side by side.
module axi_pending
(
  input  logic          aclk,
  input  logic          aresetn,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          s_axi_awvalid,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_bready,
  input  logic          s_axi_arvalid,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_rready,
  input  logic          acknowledge_toggle,
  input  logic          response_error,
  input  logic [31:0]   response_rdata
);

  localparam int OUTPUTS = 3 * 1 + 2 + 1 + 1 + 32 + 2 + 1 + 1 + 12 + 32 + 4;

  logic                test_mode;
  logic                axi_rst_n;
  logic                reset_seen_axi;
  logic                first;
  logic                aresetn_before;
  logic [2:0]          low_edges = 3'd0;
  logic [OUTPUTS-1:0]  result [2];

  // RESETS AS AT THE TOP
  // test_mode is a strap, so it is held at its start value.
  always_ff @(posedge aclk) begin
    test_mode <= test_mode;
  end

  csv_reset_sync u_reset_axi (
    .clk       (aclk),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  csv_sync u_sync_axi (
    .clk (aclk),
    .d   (!(rst_n && aresetn)),
    .q   (reset_seen_axi)
  );

  // SLAVES
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic          awready;
    logic          wready;
    logic          bvalid;
    logic [1:0]    bresp;
    logic          arready;
    logic          rvalid;
    logic [31:0]   rdata;
    logic [1:0]    rresp;
    logic          request_toggle;
    logic          request_write;
    logic [11:0]   request_address;
    logic [31:0]   request_wdata;
    logic [3:0]    request_wstrb;

    if (copy == 0) begin : g_slave
      csv_axi_slave u_slave (
        .aclk               (aclk),
        .aresetn            (axi_rst_n),
        .scan_en            (scan_en),
        .core_reset         (reset_seen_axi),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (awready),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (wready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (bresp),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (arready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (rvalid),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (rdata),
        .s_axi_rresp        (rresp),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .request_wstrb      (request_wstrb),
        .acknowledge_toggle (acknowledge_toggle),
        .response_error     (response_error),
        .response_rdata     (response_rdata)
      );
    end else begin : g_slave
      csv_axi_slave_mutant u_slave (
        .aclk               (aclk),
        .aresetn            (axi_rst_n),
        .scan_en            (scan_en),
        .core_reset         (reset_seen_axi),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (awready),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (wready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (bresp),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (arready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (rvalid),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (rdata),
        .s_axi_rresp        (rresp),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .request_wstrb      (request_wstrb),
        .acknowledge_toggle (acknowledge_toggle),
        .response_error     (response_error),
        .response_rdata     (response_rdata)
      );
    end

    assign result[copy] = {awready, wready, arready, bvalid, bresp, rvalid, rdata, rresp, request_toggle,
                           request_write, request_address, request_wdata, request_wstrb};
  end

  // ENVIRONMENT
  // aresetn is low at power-up and stays low for at least four aclk edges each
  // time, as the interface note requires.
  formal_first_step u_first (.first(first));
  formal_past u_past (.d(aresetn), .q(aresetn_before));

  always_ff @(posedge aclk) begin
    low_edges <= aresetn ? 3'd0 : (low_edges == 3'd4 ? 3'd4 : low_edges + 3'd1);
  end

  always_comb begin
    if (first)
      assume (!aresetn);
    else if (aresetn && !aresetn_before)
      assume (low_edges == 3'd4);
  end

  // EQUAL START
  `define SAME(name) (g_copy[0].g_slave.u_slave.name == g_copy[1].g_slave.u_slave.name)
  always_comb begin
    if (first)
      assume (`SAME(alive) && `SAME(address_held) && `SAME(data_held) && `SAME(read_held) && `SAME(pending) &&
              `SAME(s_axi_bvalid) && `SAME(s_axi_rvalid) && `SAME(write_error) && `SAME(read_error) &&
              `SAME(request_toggle) && `SAME(write_address) && `SAME(request_wdata) && `SAME(request_wstrb) &&
              `SAME(read_address) && `SAME(request_write) && `SAME(s_axi_rdata) &&
              `SAME(u_gate_address.u_gate.enable) && `SAME(u_gate_data.u_gate.enable) &&
              `SAME(u_gate_read.u_gate.enable) && `SAME(u_gate_issue.u_gate.enable) &&
              `SAME(u_gate_rdata.u_gate.enable));
  end

  // PORTS AGREE
  always_comb begin
    assert (result[0] == result[1]);
  end

  // REACHED
  always_comb begin
    cover (g_copy[0].bvalid && g_copy[0].bresp == 2'b00);
    cover (g_copy[0].rvalid && g_copy[0].rresp == 2'b00 && g_copy[0].rdata != 32'd0);
  end

endmodule
