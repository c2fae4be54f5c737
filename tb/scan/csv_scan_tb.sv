module csv_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real PERIOD = 40.0;          // shift clock, 25 MHz
  localparam real SETTLE = 2.0;           // after a falling edge
  localparam int  MARKER_LENGTH = 8;
  localparam int  TAIL_CYCLES = 24;
  localparam int  REPORT_LIMIT = 20;

  // CLOCKS, RESETS, TEST
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

  // Ports, instance, flop and gate probes of the netlist
  `include "scan_chains.svh"

  localparam int SHIFT_CYCLES = MAX_LENGTH + TAIL_CYCLES;
  localparam logic [MARKER_LENGTH-1:0] MARKER = 8'b1110_1101;   // first bit shifted in on the right

  int errors = 0;
  int edges = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FAIL %s", text);
  endfunction

  // Bit shifted in before rising edge number edge (from 1): the marker, then 0011 repeating.
  function automatic logic pattern(int edge_number);
    int step;

    step = edge_number - 1;
    if (step < 0)
      return 1'bx;
    if (step < MARKER_LENGTH)
      return MARKER[step];
    return step % 4 >= 2;
  endfunction

  // CLOCKS
  // Both clocks are driven in phase, as the tester does in shift.
  task automatic pulse();
    #(PERIOD / 2 - SETTLE);
    clk = 1'b1;
    aclk = 1'b1;
    edges++;
    #(PERIOD / 2);
    clk = 1'b0;
    aclk = 1'b0;
    #(SETTLE);
  endtask

  // SHIFT
  // The bit of rising edge e is driven in the low phase before it. After edge
  // e a chain of length n shows the bit of edge e - n + 1 at its scan_out.
  task automatic shift();
    int arrived [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++)
      arrived[chain] = 0;
    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain_bit[chain]] = pattern(cycle);
      pulse();
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic seen;

        if (edges < chain_length[chain])
          continue;
        expected = pattern(edges - chain_length[chain] + 1);
        seen = scan_out[chain_bit[chain]];
        if (seen !== expected)
          fail($sformatf("chain %0d (scan_out[%0d], length %0d): edge %0d shows %b, expected %b", chain,
                         chain_bit[chain], chain_length[chain], edges, seen, expected));
        else
          arrived[chain]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d on scan_in[%0d]: length %0d, %0d of %0d bits arrived intact", chain, chain_bit[chain],
               chain_length[chain], arrived[chain], SHIFT_CYCLES - chain_length[chain] + 1);
  endtask

  // CHAIN ORDER
  // Flop k of a chain, counted from scan_in, holds the bit of edge e - k.
  task automatic check_order();
    int wrong = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        int   flop;
        logic expected;

        flop = chain_start[chain] + position;
        expected = pattern(edges - position);
        if (flop_q[flop] !== expected) begin
          wrong++;
          fail($sformatf("chain %0d position %0d %s holds %b, expected %b", chain, position, flop_name[flop],
                         flop_q[flop], expected));
        end
      end
    end
    $display("chain order: %0d of %0d flops hold their listed bit", FLOPS - wrong, FLOPS);
  endtask

  // CAPTURE
  // A flop whose gate enable is low must keep its value. Every other flop
  // takes its functional D.
  task automatic capture();
    logic [FLOPS-1:0] q_before;
    logic [FLOPS-1:0] d_before;
    logic [FLOPS-1:0] reset_before;
    logic [GATES-1:0] enable_before;
    int               gates_low = 0;
    int               gates_high = 0;
    int               blocked = 0;
    int               captured = 0;
    int               unknown = 0;

    randomize_inputs();
    scan_en = 1'b0;
    #(PERIOD / 2 - 2 * SETTLE);
    q_before = flop_q;
    d_before = flop_d;
    reset_before = flop_reset;
    enable_before = gate_enable;
    #(SETTLE);
    clk = 1'b1;
    aclk = 1'b1;
    edges++;
    #(PERIOD / 4);

    if ($isunknown(enable_before))
      fail($sformatf("gate enables unknown before capture: %b", enable_before));
    for (int gate = 0; gate < GATES; gate++) begin
      if (enable_before[gate] === 1'b0)
        gates_low++;
      else if (enable_before[gate] === 1'b1)
        gates_high++;
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      logic open;
      logic expected;

      open = flop_gate[flop] < 0 ? 1'b1 : enable_before[flop_gate[flop]];
      if (reset_before[flop] === 1'b1)
        fail($sformatf("%s is held in reset in capture", flop_name[flop]));
      expected = open ? d_before[flop] : q_before[flop];
      if ($isunknown(d_before[flop]))
        unknown++;
      if (flop_q[flop] !== expected) begin
        string gate = "none";

        if (flop_gate[flop] >= 0)
          gate = gate_name[flop_gate[flop]];
        fail($sformatf("capture: %s (gate %s, enable %b) went from %b to %b with D %b", flop_name[flop], gate,
                       open, q_before[flop], flop_q[flop], d_before[flop]));
      end else if (open !== 1'b1 && d_before[flop] !== q_before[flop]) begin
        blocked++;
      end else if (open === 1'b1 && d_before[flop] !== q_before[flop]) begin
        captured++;
      end
    end
    $display("capture: %0d gates closed, %0d open; %0d flops held against a different D, %0d took a new D, %0d saw an unknown D",
             gates_low, gates_high, blocked, captured, unknown);
    if (GATES > 1 && (gates_low == 0 || gates_high == 0))
      fail("capture needs a closed and an open gate");
    if (blocked == 0 || captured == 0)
      fail("capture showed no held flop or no captured flop");
  endtask

  // MAIN
  initial begin
    scan_in = '0;
    randomize_inputs();
    #(PERIOD / 2);
    shift();
    check_order();
    capture();
    $display("%0d chains, %0d flops, %0d edges, %0d errors", CHAINS, FLOPS, edges, errors);
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish(0);
    end
    $display("SCAN FAIL");
    $fatal(1);
  end

endmodule
