`timescale 1ns / 1ps

module axi_race_tb;

  localparam real PERIOD = 25.0;

  localparam logic [11:0] FIRST_ADDRESS = 12'h100;
  localparam logic [31:0] FIRST_WORD    = 32'h1111_1111;
  localparam logic [11:0] THRESHOLD     = 12'hC04;
  localparam logic [31:0] OFFERED_WORD  = 32'h2222_2222;
  localparam logic [31:0] READ_WORD     = 32'h0002_0308;

  logic         aclk = 1'b0;
  logic         aresetn_pin = 1'b0;
  logic [1:0]   reset_stage = 2'b00;
  logic [1:0]   sync_slave = 2'b11;
  logic         aresetn;
  logic         core_rst_n = 1'b1;
  logic         slave_reset;
  logic         core_reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = 12'h000;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 32'h0;
  logic [3:0]   s_axi_wstrb = 4'h0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = 12'h000;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         request_toggle;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_wdata;
  logic [3:0]   request_wstrb;
  logic         acknowledge_toggle = 1'b0;
  logic         response_error = 1'b0;
  logic [31:0]  response_rdata = 32'h0;

  csv_axi_slave dut (.*);

  always #(PERIOD / 2) aclk = !aclk;

  // RESET PATH
  // As in csv_top: u_reset_axi with its assertion 0.5 ns behind the pin, and
  // u_sync_slave with the clk-to-Q of a slow flop.
  always @(posedge aclk or negedge aresetn_pin) begin
    if (!aresetn_pin) begin
      reset_stage <= #0.5 2'b00;
    end else begin
      reset_stage <= #0.5 {reset_stage[0], 1'b1};
    end
  end
  assign aresetn = reset_stage[1];

  always @(posedge aclk) begin
    sync_slave <= #0.5 {sync_slave[0], !aresetn_pin};
  end
  assign slave_reset = sync_slave[1];

  // CORE
  // Each request is answered three aclk cycles after the toggle moved and its
  // payload recorded then. A payload change after the first aclk edge behind
  // the move could also reach the core, so it counts as late.
  logic [1:0]  answer_stage = 2'b00;
  int          moves = 0;
  int          requests = 0;
  logic        waiting = 1'b0;
  logic        payload_due = 1'b0;
  logic        seen_x = 1'b0;
  logic        late_change = 1'b0;
  logic        record_write [0:7];
  logic [11:0] record_address [0:7];
  logic [31:0] record_wdata [0:7];
  logic [3:0]  record_wstrb [0:7];

  always @(posedge aclk) begin
    answer_stage <= {answer_stage[0], request_toggle};
  end

  always @(request_toggle) begin
    if (!core_reset) begin
      if ($isunknown(request_toggle)) begin
        seen_x = 1'b1;
      end else begin
        moves++;
        waiting     = 1'b1;
        payload_due = 1'b0;
      end
    end
  end

  always @(posedge aclk) begin
    if (waiting) begin
      payload_due = 1'b1;
    end
  end

  always @(request_write or request_address or request_wdata or request_wstrb) begin
    if (waiting && payload_due) begin
      late_change = 1'b1;
    end
  end

  always @(posedge aclk) begin
    if (core_reset) begin
      acknowledge_toggle <= #0.5 1'b0;
    end else if (!$isunknown(answer_stage[1]) && answer_stage[1] !== acknowledge_toggle) begin
      if ((^{request_write, request_address, request_wdata, request_wstrb}) === 1'bx) begin
        seen_x = 1'b1;
      end
      if (requests < 8) begin
        record_write[requests]   = request_write;
        record_address[requests] = request_address;
        record_wdata[requests]   = request_wdata;
        record_wstrb[requests]   = request_wstrb;
      end
      requests++;
      waiting     = 1'b0;
      payload_due = 1'b0;
      response_rdata     <= #0.5 request_write ? 32'h0 : READ_WORD;
      acknowledge_toggle <= #0.5 answer_stage[1];
    end
  end

  // DELAY CHECKS
  realtime last_clk_rise;
  realtime reset_fall = -1.0;
  realtime clk_to_toggle = -1.0;
  realtime reset_to_alive = -1.0;
  realtime clk_to_address_clock = -1.0;
  realtime clk_to_data_clock = -1.0;

  always @(posedge aclk) last_clk_rise = $realtime;

  always @(posedge request_toggle) begin
    if (clk_to_toggle < 0.0 && !core_reset) begin
      clk_to_toggle = $realtime - last_clk_rise;
    end
  end

  always @(posedge dut.u_gate_address.GCLK) begin
    if (clk_to_address_clock < 0.0 && !core_reset) begin
      clk_to_address_clock = $realtime - last_clk_rise;
    end
  end

  always @(posedge dut.u_gate_data.GCLK) begin
    if (clk_to_data_clock < 0.0 && !core_reset) begin
      clk_to_data_clock = $realtime - last_clk_rise;
    end
  end

  always @(negedge aresetn) reset_fall = $realtime;

  always @(negedge dut.alive) begin
    if (reset_to_alive < 0.0 && reset_fall >= 0.0 && !core_reset) begin
      reset_to_alive = $realtime - reset_fall;
    end
  end

  task automatic fail(input string message);
    $display("ERROR %s", message);
    $finish;
  endtask

  // MASTER
  task automatic first_write();
    int cycles = 0;
    @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = FIRST_ADDRESS;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = FIRST_WORD;
    s_axi_wstrb   = 4'hF;
    @(posedge aclk);
    if (!(s_axi_awready && s_axi_wready)) fail("first write not taken at once");
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do begin
      @(posedge aclk);
      cycles++;
      if (cycles > 20) fail("no response to the first write");
    end while (!s_axi_bvalid);
    if (s_axi_bresp !== 2'b00) fail("first write answered with an error");
    repeat (4) @(posedge aclk);
    if (requests != 1 || moves != 1) fail($sformatf("%0d requests for the first write", moves));
    if (record_write[0] !== 1'b1 || record_address[0] !== FIRST_ADDRESS ||
        record_wdata[0] !== FIRST_WORD || record_wstrb[0] !== 4'hF) begin
      fail("first write reached the core changed");
    end
  endtask

  int      offset;
  string   variant;
  string   sdf;
  realtime handshake_edge;

  initial begin
    if (!$value$plusargs("offset=%d", offset)) fail("no offset");
    if (!$value$plusargs("variant=%s", variant)) fail("no variant");
    if (variant != "address" && variant != "payload" && variant != "valids" && variant != "read") begin
      fail({"unknown variant ", variant});
    end
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
    end else begin
      fail("no SDF");
    end

    // POWER-UP
    // rst_n is held low at power-up only: the request toggle has no other reset.
    repeat (6) @(negedge aclk);
    core_reset = 1'b0;
    repeat (2) @(negedge aclk);
    aresetn_pin = 1'b1;
    repeat (6) @(negedge aclk);
    if (slave_reset !== 1'b0 || aresetn !== 1'b1) fail("reset not released");
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1) fail("slave not ready");
    if (request_toggle !== 1'b0) fail("request toggle not cleared");

    first_write();
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1) fail("slave not ready again");

    // OFFERED TRANSFER
    @(posedge aclk);
    handshake_edge = $realtime + PERIOD;
    #1;
    if (variant == "read") begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = THRESHOLD;
    end else begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = THRESHOLD;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = OFFERED_WORD;
      s_axi_wstrb   = 4'hF;
    end
    fork
      // Fall of aresetn and the master's reset together
      begin
        #(handshake_edge + offset / 1000.0 - $realtime);
        aresetn_pin   = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        if (variant == "read") begin
          s_axi_araddr = 12'h000;
        end else if (variant != "valids") begin
          s_axi_awaddr = 12'h000;
        end
        if (variant == "payload") begin
          s_axi_wdata = 32'h0;
          s_axi_wstrb = 4'h0;
        end
      end
      // Handshake taken: valids down 1 ns after the edge
      begin
        #(handshake_edge + 1.0 - $realtime);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    join
    #(handshake_edge + 14 * PERIOD - $realtime);

    for (int index = 1; index < requests && index < 8; index++) begin
      $display("REQUEST %0d write=%b address=%03h wdata=%08h wstrb=%h", offset, record_write[index],
               record_address[index], record_wdata[index], record_wstrb[index]);
    end
    $display("POINT %0d %s moves=%0d requests=%0d x=%0d late=%0d", offset, variant, moves - 1, requests - 1,
             seen_x, late_change);
    $display("DELAY clk_to_toggle=%0d reset_to_alive=%0d clk_to_address_clock=%0d clk_to_data_clock=%0d",
             $rtoi(clk_to_toggle * 1000.0 + 0.5), $rtoi(reset_to_alive * 1000.0 + 0.5),
             $rtoi(clk_to_address_clock * 1000.0 + 0.5), $rtoi(clk_to_data_clock * 1000.0 + 0.5));
    $display("DONE");
    $finish;
  end

endmodule
