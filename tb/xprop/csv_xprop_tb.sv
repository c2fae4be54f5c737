module csv_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real HALF_PERIOD = 6.25;
  localparam real DRIVE_DELAY = 3.0;       // after a rising clk edge
  localparam int  RESET_CYCLES = 8;        // the specification's minimum
  localparam int  SETTLE_CYCLES = 3;
  localparam int  STREAM_CYCLES = 400;
  localparam int  WATCHDOG_CYCLES = 3 * STREAM_CYCLES;
  localparam int  REPORT_LIMIT = 20;

  // CLOCKS, RESETS, TEST
  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'bx;
  logic         aresetn = 1'bx;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [12:0]  scan_in = 'x;
  logic [12:0]  scan_out;

  // HITS AND STUBS
  logic [191:0] hit_s0 = 'x;
  logic [191:0] hit_s1 = 'x;
  logic [191:0] hit_s2 = 'x;
  logic [191:0] hit_s3 = 'x;
  logic         hit_first = 1'bx;
  logic [3:0]   stub_valid = 'x;
  logic [7:0]   stub_sector = 'x;
  logic [23:0]  stub_key = 'x;
  logic [11:0]  stub_bend = 'x;

  // VETOED STUBS
  logic         vstub_first;
  logic [3:0]   vstub_valid;
  logic [3:0]   vstub_veto;
  logic [7:0]   vstub_sector;
  logic [23:0]  vstub_key;
  logic [11:0]  vstub_bend;
  logic [11:0]  vstub_layers;
  logic [31:0]  vstub_count;
  logic [35:0]  vstub_size;

  // AXI4-LITE
  logic         s_axi_awvalid = 1'bx;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = 'x;
  logic         s_axi_wvalid = 1'bx;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'bx;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'bx;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = 'x;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'bx;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  csv_top dut (.*);

  // MACROS
  // The final netlist keeps the macro names as escaped identifiers, so every
  // use below leaves a space before the pin.
`ifdef NETLIST
  `define MACRO_A0 dut.\u_map.u_map_a0.u_macro
  `define MACRO_A1 dut.\u_map.u_map_a1.u_macro
  `define MACRO_B0 dut.\u_map.u_map_b0.u_macro
  `define MACRO_B1 dut.\u_map.u_map_b1.u_macro
`else
  `define MACRO_A0 dut.u_map.u_map_a0.u_macro
  `define MACRO_A1 dut.u_map.u_map_a1.u_macro
  `define MACRO_B0 dut.u_map.u_map_b0.u_macro
  `define MACRO_B1 dut.u_map.u_map_b1.u_macro
`endif

  // Every map read is printed by the macro model unless it is told otherwise.
  defparam `MACRO_A0 .VERBOSE = 0;
  defparam `MACRO_A1 .VERBOSE = 0;
  defparam `MACRO_B0 .VERBOSE = 0;
  defparam `MACRO_B1 .VERBOSE = 0;

  // RUN STATE
  int cycle = 0;
  int release_cycle = -1;
  int errors = 0;
  int live_before_swap = 0;
  int live_after_swap = 0;
  int unwritten_reads = 0;
  bit swap_sent = 1'b0;
  bit stream_done = 1'b0;
  int seed = 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  // CLOCKS
  // aclk rises with every second clk edge, in the same time step.
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b0;
      #(HALF_PERIOD);
      cycle++;
      clk = 1'b1;
      aclk = cycle % 2 == 0;
    end
  end

  // HITS AND STUBS
  // Stub fields are unknown outside the half-0 cycle, where they must be ignored.
  task automatic drive_crossing(input bit half_first);
    hit_s0 = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    hit_s1 = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    hit_s2 = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    hit_s3 = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    hit_first = half_first;
    if (half_first) begin
      stub_valid = $urandom();
      stub_sector = $urandom();
      stub_key = $urandom();
      stub_bend = $urandom();
    end else begin
      stub_valid = 'x;
      stub_sector = 'x;
      stub_key = 'x;
      stub_bend = 'x;
    end
  endtask

  // AXI MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;

    @(posedge aclk);
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      #(DRIVE_DELAY);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
    end
    do begin
      @(posedge aclk);
    end while (!(s_axi_bvalid && s_axi_bready));
    response = s_axi_bresp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge aclk);
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge aclk);
    end while (!s_axi_arready);
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    do begin
      @(posedge aclk);
    end while (!(s_axi_rvalid && s_axi_rready));
    data = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  // Response readies change at random after the resets.
  always @(posedge aclk) begin
    if (release_cycle >= 0) begin
      #(DRIVE_DELAY);
      s_axi_bready = $urandom_range(0, 3) != 0;
      s_axi_rready = $urandom_range(0, 3) != 0;
    end
  end

  // CHECKS
  // Sampled in the low phase of clk, when every output has settled.
  always @(negedge clk) begin
    if (release_cycle >= 0 && cycle >= release_cycle + SETTLE_CYCLES)
      check_outputs();
    if (release_cycle >= 0 && !swap_sent && `MACRO_A0 .csb0 === 1'b0 && `MACRO_A0 .web0 === 1'b1)
      unwritten_reads++;
  end

  task automatic check_outputs();
    logic [3:0] live;

    if ($isunknown(vstub_first))
      fail("vstub_first unknown");
    if ($isunknown(vstub_valid))
      fail($sformatf("vstub_valid %b", vstub_valid));
    if ($isunknown(vstub_veto))
      fail($sformatf("vstub_veto %b", vstub_veto));
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready}))
      fail($sformatf("ready awready %b wready %b arready %b", s_axi_awready, s_axi_wready, s_axi_arready));
    if ($isunknown({s_axi_bvalid, s_axi_rvalid}))
      fail($sformatf("valid bvalid %b rvalid %b", s_axi_bvalid, s_axi_rvalid));
    if ($isunknown({s_axi_bresp, s_axi_rresp}))
      fail($sformatf("response bresp %b rresp %b", s_axi_bresp, s_axi_rresp));
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata))
      fail($sformatf("rdata %h with rvalid", s_axi_rdata));

    if (vstub_first !== 1'b1) begin
      if ({vstub_valid, vstub_veto, vstub_sector, vstub_key, vstub_bend, vstub_layers, vstub_count, vstub_size} !== '0)
        fail("vstub fields not 0 without vstub_first");
      return;
    end

    live = vstub_valid | vstub_veto;
    // Before the swap the map is not valid, and the swap turns the veto off.
    if (vstub_veto !== 4'd0)
      fail($sformatf("vstub_veto %b, but no slot may be vetoed", vstub_veto));
    for (int slot = 0; slot < 4; slot++) begin
      if (live[slot] !== 1'b1) begin
        if ({vstub_sector[2*slot +: 2], vstub_key[6*slot +: 6], vstub_bend[3*slot +: 3], vstub_layers[3*slot +: 3],
             vstub_count[8*slot +: 8], vstub_size[9*slot +: 9]} !== '0)
          fail($sformatf("slot %0d not live but its fields are not 0", slot));
        continue;
      end
      if ($isunknown({vstub_sector[2*slot +: 2], vstub_key[6*slot +: 6], vstub_bend[3*slot +: 3],
                      vstub_count[8*slot +: 8], vstub_size[9*slot +: 9]}))
        fail($sformatf("slot %0d live with unknown stub fields or sums", slot));
      // The map words were never written, so after the swap the layer count is unknown.
      if (!swap_sent && vstub_layers[3*slot +: 3] !== 3'd0)
        fail($sformatf("slot %0d layer count %b while the map is not valid", slot, vstub_layers[3*slot +: 3]));
      if (swap_sent)
        live_after_swap++;
      else
        live_before_swap++;
    end
  endtask

  // MAIN
  initial begin
    logic [1:0]  response;
    logic [31:0] data;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // A transfer that never completes ends the run.
    fork
      begin
        wait (cycle == WATCHDOG_CYCLES);
        $display("FAIL watchdog at cycle %0d, %0d errors", cycle, errors);
        $display("XPROP FAIL");
        $fatal(1);
      end
    join_none

    // unknown start
    repeat (4)
      @(posedge clk);

    // resets at their minimum length
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (RESET_CYCLES) begin
      drive_crossing($urandom_range(0, 1));
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    release_cycle = cycle;
    rst_n = 1'b1;
    aresetn = 1'b1;

    // stream with the map not valid, veto enabled
    fork
      begin
        for (int step = 0; !stream_done; step++) begin
          drive_crossing(step % 2 == 0);
          @(posedge clk);
          #(DRIVE_DELAY);
        end
      end
      begin
        repeat (20)
          @(posedge aclk);
        axi_write(12'hC04, 32'h0003_0108, response);
        if (response !== 2'b00)
          fail($sformatf("THRESHOLD write answered %b", response));
        axi_write(12'hC00, 32'h1, response);
        if (response !== 2'b00)
          fail($sformatf("CONTROL write answered %b", response));
        axi_read(12'hC08, data, response);
        if (response !== 2'b00 || data[1:0] !== 2'b00)
          fail($sformatf("STATUS before the swap %h, answered %b", data, response));
        repeat (STREAM_CYCLES / 2)
          @(posedge aclk);

        // swap with the veto off
        swap_sent = 1'b1;
        axi_write(12'hC00, 32'h2, response);
        if (response !== 2'b00)
          fail($sformatf("swap answered %b", response));
        axi_read(12'hC08, data, response);
        if (response !== 2'b00 || data[1:0] !== 2'b11)
          fail($sformatf("STATUS after the swap %h, answered %b", data, response));
        repeat (STREAM_CYCLES / 2)
          @(posedge aclk);
        stream_done = 1'b1;
      end
    join

    // RESULTS
    if (live_before_swap == 0 || live_after_swap == 0)
      fail($sformatf("%0d live slots before the swap and %0d after", live_before_swap, live_after_swap));
    if (unwritten_reads == 0)
      fail("no slot read the unwritten map");
    $display("%0d cycles, released at %0d, %0d live slots before the swap, %0d after, %0d reads of the unwritten map, %0d errors",
             cycle, release_cycle, live_before_swap, live_after_swap, unwritten_reads, errors);
    if (errors == 0) begin
      $display("XPROP PASS");
      $finish(0);
    end
    $display("XPROP FAIL");
    $fatal(1);
  end

endmodule
