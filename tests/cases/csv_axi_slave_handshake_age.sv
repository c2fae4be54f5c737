// AXI4-Lite slave on aclk and the request toggle towards the core.
module csv_axi_slave (
  input  logic          aclk,
  input  logic          aresetn,         // asynchronous assertion, synchronized release
  input  logic          core_rst_n,      // rst_n in aclk, the same
  input  logic          slave_reset,     // aresetn, synchronized on both edges
  input  logic          core_reset,      // rst_n, synchronized on both edges
  input  logic          scan_en,

  // AXI4-LITE
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // REQUEST
  output logic          request_toggle,
  output logic          request_write,
  output logic [11:0]   request_address,
  output logic [31:0]   request_wdata,
  output logic [3:0]    request_wstrb,
  input  logic          acknowledge_toggle,
  input  logic          response_error,
  input  logic [31:0]   response_rdata
);

  logic          alive;
  logic          open;
  logic          idle;

  logic          address_held;
  logic          data_held;
  logic          read_held;
  logic          pending;
  logic          write_valid;
  logic          read_valid;
  logic          write_error;
  logic          read_error;
  logic [1:0]    taken;
  logic          settled;

  logic          write_open;
  logic          read_alone;
  logic          address_ready;
  logic          data_ready;
  logic          read_ready;
  logic          address_handshake;
  logic          data_handshake;
  logic          read_handshake;

  logic          issue_write;
  logic          issue_read;
  logic          send;
  logic          refuse_write;
  logic          refuse_read;
  logic          done;
  logic          abort;
  logic          write_response;
  logic          read_response;
  logic          write_fail;
  logic          read_fail;

  logic          clock_address;
  logic          clock_data;
  logic          clock_read;
  logic          clock_issue;
  logic          clock_rdata;
  logic [11:0]   write_address;
  logic [11:0]   read_address;

  // PORT GATE
  // Either reset closes the port at once. Everything behind the port sees a
  // reset only through its synchronizer, so that no register below updates
  // from an asynchronous assertion and sign-off times every path into them.
  always_ff @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  assign open = alive && core_rst_n;

  // READY
  // A read held with a part of a write keeps the other write channel open.
  assign idle          = !pending && !write_valid && !read_valid && !core_reset && !slave_reset;
  assign write_open    = address_held || data_held;
  assign read_alone    = read_held && !write_open;
  assign address_ready = idle && !address_held && !read_alone;
  assign data_ready    = idle && !data_held && !read_alone;
  assign read_ready    = idle && !write_open && !read_held;

  assign s_axi_awready = open && address_ready;
  assign s_axi_wready  = open && data_ready;
  assign s_axi_arready = open && read_ready;

  assign address_handshake = s_axi_awvalid && s_axi_awready;
  assign data_handshake    = s_axi_wvalid && s_axi_wready;
  assign read_handshake    = s_axi_arvalid && s_axi_arready;

  // ISSUE
  // A transfer leaves from the held flags three aclk cycles after its last
  // handshake, so that the toggle, the write flag and the payload follow
  // registered state only, and so that slave_reset stops it whenever aresetn
  // fell before the next edge. A master reset by aresetn may drop its valids
  // and change its payload together within an edge's setup window; a held flag
  // and its payload copy can then disagree, and the wait drops such a part.
  // taken records a handshake at each of the last two edges. A read waits for
  // a write held with it.
  assign settled      = !taken[0] && !taken[1];
  assign issue_write  = !pending && address_held && data_held && settled;
  assign issue_read   = !pending && read_alone && settled;
  assign send         = (issue_write || issue_read) && !core_reset && !slave_reset;
  assign refuse_write = issue_write && core_reset && !slave_reset;
  assign refuse_read  = read_held && core_reset && !slave_reset;

  // COMPLETION
  assign done  = pending && (acknowledge_toggle == request_toggle) && !core_reset && !slave_reset;
  assign abort = pending && core_reset && !slave_reset;

  assign write_response = ((done || abort) && request_write) || refuse_write;
  assign read_response  = ((done || abort) && !request_write) || refuse_read;
  assign write_fail     = abort || refuse_write || (done && response_error);
  assign read_fail      = abort || refuse_read || (done && response_error);

  // STATE
  always_ff @(posedge aclk) begin
    if (slave_reset) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      read_held    <= 1'b0;
      pending      <= 1'b0;
      write_valid  <= 1'b0;
      read_valid   <= 1'b0;
      write_error  <= 1'b0;
      read_error   <= 1'b0;
      taken        <= 2'b00;
    end else begin
      taken        <= {taken[0], address_handshake || data_handshake || read_handshake};
      address_held <= (address_held || address_handshake) && !issue_write;
      data_held    <= (data_held || data_handshake) && !issue_write;
      read_held    <= (read_held || read_handshake) && !issue_read && !refuse_read;
      pending      <= pending ? !(done || abort) : send;
      write_valid  <= write_response || (write_valid && !s_axi_bready);
      read_valid   <= read_response || (read_valid && !s_axi_rready);
      write_error  <= write_response ? write_fail : write_error;
      read_error   <= read_response ? read_fail : read_error;
    end
  end

  // REQUEST TOGGLE
  // The toggle and the payload have no reset, so that a transfer sent before
  // aresetn fell stays sent and is executed once. rst_n clears the toggle one
  // aclk cycle after core_reset rises, when the core has already stopped
  // looking for requests.
  always_ff @(posedge aclk) begin
    if (core_reset) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= !request_toggle;
    end
  end

  // PAYLOAD
  // Each part is copied whenever the slave would take it, whether or not the
  // port is open, so that the copy never depends on a reset's assertion. A
  // copy without a handshake is overwritten before it is sent.
  csv_clock_gate u_gate_address (
    .clk     (aclk),
    .enable  (s_axi_awvalid && address_ready),
    .scan_en (scan_en),
    .gclk    (clock_address)
  );

  always_ff @(posedge clock_address) begin
    write_address <= s_axi_awaddr;
  end

  csv_clock_gate u_gate_data (
    .clk     (aclk),
    .enable  (s_axi_wvalid && data_ready),
    .scan_en (scan_en),
    .gclk    (clock_data)
  );

  always_ff @(posedge clock_data) begin
    request_wdata <= s_axi_wdata;
    request_wstrb <= s_axi_wstrb;
  end

  csv_clock_gate u_gate_read (
    .clk     (aclk),
    .enable  (s_axi_arvalid && read_ready),
    .scan_en (scan_en),
    .gclk    (clock_read)
  );

  always_ff @(posedge clock_read) begin
    read_address <= s_axi_araddr;
  end

  csv_clock_gate u_gate_issue (
    .clk     (aclk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (clock_issue)
  );

  always_ff @(posedge clock_issue) begin
    request_write <= issue_write;
  end

  assign request_address = request_write ? write_address : read_address;

  // RESPONSES
  assign s_axi_bvalid = alive && write_valid;
  assign s_axi_rvalid = alive && read_valid;
  assign s_axi_bresp  = {write_error, 1'b0};
  assign s_axi_rresp  = {read_error, 1'b0};

  // READ DATA
  // The core's word is copied when the response is raised and cleared at the
  // handshake, so that no clk register drives the port. A failed read returns 0.
  csv_clock_gate u_gate_rdata (
    .clk     (aclk),
    .enable  (read_response || (read_valid && s_axi_rready) || slave_reset),
    .scan_en (scan_en),
    .gclk    (clock_rdata)
  );

  always_ff @(posedge clock_rdata) begin
    if (read_response && !read_fail) begin
      s_axi_rdata <= response_rdata;
    end else begin
      s_axi_rdata <= 32'd0;
    end
  end

endmodule
