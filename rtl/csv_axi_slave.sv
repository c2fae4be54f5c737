// AXI4-Lite slave on aclk and the request toggle towards the core.
module csv_axi_slave (
  input  logic          aclk,
  input  logic          aresetn,
  input  logic          scan_en,
  input  logic          core_reset,      // combined reset, synchronized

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
  logic          accept;

  logic          address_held;
  logic          data_held;
  logic          read_held;
  logic          pending;

  logic          address_handshake;
  logic          data_handshake;
  logic          read_handshake;

  logic          write_open;
  logic          write_complete;
  logic          issue_write;
  logic          issue_read;
  logic          send;
  logic          refuse;
  logic          done;
  logic          abort;
  logic          write_response;
  logic          read_response;
  logic          error;

  logic          write_error;
  logic          read_error;

  logic          clock_address;
  logic          clock_data;
  logic          clock_read;
  logic          clock_issue;
  logic          clock_rdata;
  logic [11:0]   write_address;
  logic [11:0]   read_address;

  // READY
  // Nothing is taken while a transfer is in flight, a response waits or the
  // core is in reset. A held read keeps the write channels open, because it
  // waits for the other part of the write taken with it.
  always_ff @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  assign accept = alive && !core_reset && !pending && !s_axi_bvalid && !s_axi_rvalid;

  assign s_axi_awready = accept && !address_held;
  assign s_axi_wready  = accept && !data_held;
  assign s_axi_arready = accept && !address_held && !data_held;

  assign address_handshake = s_axi_awvalid && s_axi_awready;
  assign data_handshake    = s_axi_wvalid && s_axi_wready;
  assign read_handshake    = s_axi_arvalid && s_axi_arready;

  // ISSUE
  // A read taken with either part of a write is held until that write has
  // been acknowledged, so that it returns the written value.
  assign write_open     = address_held || data_held || address_handshake || data_handshake;
  assign write_complete = (address_held || address_handshake) && (data_held || data_handshake);
  assign issue_write    = !pending && write_complete;
  assign issue_read     = !pending && !write_open && (read_held || read_handshake);
  assign send           = (issue_write || issue_read) && !core_reset;
  assign refuse         = (issue_write || issue_read) && core_reset;

  // COMPLETION
  assign done  = pending && (acknowledge_toggle == request_toggle) && !core_reset;
  assign abort = pending && core_reset;

  assign write_response = ((done || abort) && request_write) || (refuse && issue_write);
  assign read_response  = ((done || abort) && !request_write) || (refuse && issue_read);
  assign error          = abort || refuse || response_error;

  // STATE
  always_ff @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      read_held    <= 1'b0;
      pending      <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      write_error  <= 1'b0;
      read_error   <= 1'b0;
    end else begin
      address_held <= (address_held || address_handshake) && !issue_write;
      data_held    <= (data_held || data_handshake) && !issue_write;
      read_held    <= (read_held || read_handshake) && !issue_read;
      pending      <= pending ? !(done || abort) : send;
      s_axi_bvalid <= write_response || (s_axi_bvalid && !s_axi_bready);
      s_axi_rvalid <= read_response || (s_axi_rvalid && !s_axi_rready);
      write_error  <= write_response ? error : write_error;
      read_error   <= read_response ? error : read_error;
    end
  end

  // REQUEST TOGGLE
  // The toggle and the payload have no asynchronous reset, so that they stay
  // put for a transfer taken just before aresetn fell. The clear comes one
  // aclk cycle after core_reset rises, at clk edge 5 to 8 (edge 1 is the first
  // after the combined reset falls), so the core samples the cleared toggle
  // from edge 6 on. Its reset_seen rises at edge 3 at the latest and blocks
  // detection from edge 4, so the clear never reads as a request.
  always_ff @(posedge aclk) begin
    if (core_reset) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= !request_toggle;
    end
  end

  // PAYLOAD
  csv_clock_gate u_gate_address (
    .clk     (aclk),
    .enable  (address_handshake),
    .scan_en (scan_en),
    .gclk    (clock_address)
  );

  always_ff @(posedge clock_address) begin
    write_address <= s_axi_awaddr;
  end

  csv_clock_gate u_gate_data (
    .clk     (aclk),
    .enable  (data_handshake),
    .scan_en (scan_en),
    .gclk    (clock_data)
  );

  always_ff @(posedge clock_data) begin
    request_wdata <= s_axi_wdata;
    request_wstrb <= s_axi_wstrb;
  end

  csv_clock_gate u_gate_read (
    .clk     (aclk),
    .enable  (read_handshake),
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
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // READ DATA
  // The core's word is copied when the response is raised and cleared at the
  // handshake, so that no clk register drives the port.
  csv_clock_gate u_gate_rdata (
    .clk     (aclk),
    .enable  (read_response || (s_axi_rvalid && s_axi_rready)),
    .scan_en (scan_en),
    .gclk    (clock_rdata)
  );

  always_ff @(posedge clock_rdata or negedge aresetn) begin
    if (!aresetn) begin
      s_axi_rdata <= 32'd0;
    end else if (read_response && !error) begin
      s_axi_rdata <= response_rdata;
    end else begin
      s_axi_rdata <= 32'd0;
    end
  end

endmodule
