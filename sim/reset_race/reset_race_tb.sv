`timescale 1ns / 1ps

module reset_race_tb;

  localparam real PERIOD = 12.5;

  localparam logic [11:0] CONTROL   = 12'hC00;
  localparam logic [11:0] THRESHOLD = 12'hC04;
  localparam logic [11:0] STATUS    = 12'hC08;
  localparam logic [11:0] OVERFLOW  = 12'hC0C;

  // Programmed values
  localparam logic [31:0] THRESHOLD_WORD = 32'h000F_0771;
  localparam logic [31:0] CONTROL_WORD   = 32'h0000_0003;    // veto on, one swap
  localparam logic [23:0] OVERFLOW_SET   = 24'hB6_D5A3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   sync_core = 2'b11;
  logic         reset_seen;
  logic         request_toggle = 1'b0;
  logic         request_write = 1'b0;
  logic [11:0]  request_address = 12'h000;
  logic [31:0]  request_wdata = 32'h0;
  logic [3:0]   request_wstrb = 4'h0;
  logic         acknowledge_toggle;
  logic         response_error;
  logic [31:0]  response_rdata;
  logic         locked = 1'b1;
  logic         phase_error_set = 1'b0;
  logic         overflow_enable = 1'b0;
  logic [23:0]  lc_overflow = 24'h0;
  logic         veto_enable;
  logic [6:0]   large_min;
  logic [2:0]   min_layers;
  logic [3:0]   window;
  logic         active_pair;
  logic         map_valid;
  logic [3:0]   mask_write;
  logic [3:0]   mask_address;
  logic [31:0]  mask_wdata;
  logic [127:0] mask_rdata = 128'h0;
  logic         map_enable;
  logic         map_write;
  logic [8:0]   map_address;
  logic [31:0]  map_wdata;
  logic [3:0]   map_wmask;
  logic [31:0]  map_rdata = 32'h0;

  csv_regs dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // Core reset synchronizer as in csv_top (u_sync_core), clk-to-Q of a slow flop
  always @(posedge clk) begin
    sync_core <= #0.5 {sync_core[0], !rst_n};
  end
  assign reset_seen = sync_core[1];

  // OBSERVATION
  logic        watching = 1'b0;
  logic        moved;
  logic        seen_x;
  realtime     move_time;
  realtime     commit_time;
  realtime     fall_time;
  logic [31:0] moved_word;
  logic        word_taken;
  logic        late_change;

  always @(acknowledge_toggle) begin
    if (watching) begin
      if (acknowledge_toggle === 1'bx || acknowledge_toggle === 1'bz) begin
        seen_x = 1'b1;
      end else if (!moved && acknowledge_toggle === request_toggle) begin
        moved     = 1'b1;
        move_time = $realtime;
      end
    end
  end

  // The word the slave copies: the one settled before the first clk edge after the move
  always @(posedge clk) begin
    if (watching && moved && !word_taken && $realtime > move_time) begin
      moved_word = response_rdata;
      word_taken = 1'b1;
    end
  end

  always @(response_rdata) begin
    if (watching && word_taken) begin
      late_change = 1'b1;
    end
  end

  // DELAY CHECKS
  realtime last_clk_rise;
  realtime clk_to_toggle = -1.0;
  realtime reset_to_veto = -1.0;
  realtime clk_to_read_clock = -1.0;

  always @(posedge clk) last_clk_rise = $realtime;

  always @(posedge acknowledge_toggle) begin
    if (clk_to_toggle < 0.0 && rst_n) begin
      clk_to_toggle = $realtime - last_clk_rise;
    end
  end

  always @(posedge dut.u_gate_read.GCLK) begin
    if (clk_to_read_clock < 0.0 && rst_n) begin
      clk_to_read_clock = $realtime - last_clk_rise;
    end
  end

  always @(negedge veto_enable) begin
    if (reset_to_veto < 0.0 && watching && $realtime >= fall_time) begin
      reset_to_veto = $realtime - fall_time;
    end
  end

  // HANDSHAKE
  task automatic request(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    int cycles;
    @(negedge clk);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_wstrb   = write ? 4'hF : 4'h0;
    request_toggle  = !request_toggle;
    cycles = 0;
    while (acknowledge_toggle !== request_toggle) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20) begin
        $display("ERROR no answer to %s at 0x%03h", write ? "write" : "read", address);
        $finish;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic check(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      $display("ERROR %s is 0x%08h, expected 0x%08h", what, actual, expected);
      $finish;
    end
  endtask

  function automatic logic [31:0] register_word(input logic [11:0] address);
    case (address)
      CONTROL:   return {31'd0, CONTROL_WORD[0]};
      THRESHOLD: return THRESHOLD_WORD;
      STATUS:    return 32'h0000_000F;                         // phase error, locked, map valid, pair 1
      default:   return {8'd0, OVERFLOW_SET};
    endcase
  endfunction

  // One fall of rst_n at offset ps from the commit edge of a read of address
  task automatic run_case(input logic [11:0] address, input int offset);
    logic [11:0] other;
    realtime     detect_time;

    // RESET
    rst_n = 1'b0;
    request_toggle = 1'b0;
    request_write = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    check("toggle after reset", {31'd0, acknowledge_toggle}, 32'd0);

    // PROGRAMMING
    request(1'b1, THRESHOLD, THRESHOLD_WORD);
    request(1'b1, CONTROL, CONTROL_WORD);
    @(negedge clk);
    phase_error_set = 1'b1;
    overflow_enable = 1'b1;
    lc_overflow = OVERFLOW_SET;
    @(negedge clk);
    phase_error_set = 1'b0;
    overflow_enable = 1'b0;
    lc_overflow = 24'h0;
    check("large_min", {25'd0, large_min}, 32'h71);
    check("min_layers", {29'd0, min_layers}, 32'h7);
    check("window", {28'd0, window}, 32'hF);
    check("veto_enable", {31'd0, veto_enable}, 32'h1);
    check("pair", {30'd0, map_valid, active_pair}, 32'h3);

    // A read of another word first, so that a missed load shows
    other = (address == THRESHOLD) ? OVERFLOW : THRESHOLD;
    request(1'b0, other, 32'h0);
    check("word before", response_rdata, register_word(other));
    // No-op write, so that the read under test answers with a rising toggle
    request(1'b1, STATUS, 32'h0);
    check("toggle before", {31'd0, acknowledge_toggle}, 32'd0);

    // READ UNDER TEST
    @(negedge clk);
    request_write   = 1'b0;
    request_address = address;
    request_wstrb   = 4'h0;
    request_toggle  = 1'b1;
    moved       = 1'b0;
    seen_x      = 1'b0;
    word_taken  = 1'b0;
    late_change = 1'b0;
    moved_word  = 32'hx;
    @(posedge clk);
    detect_time = $realtime;
    commit_time = detect_time + PERIOD;
    fall_time   = commit_time + offset / 1000.0;
    watching    = 1'b1;
    fork
      begin
        #(fall_time - detect_time) rst_n = 1'b0;
      end
    join_none
    #(14 * PERIOD);
    watching = 1'b0;
    if (moved && !word_taken) begin
      moved_word = response_rdata;
    end

    $display("FALL %0d 0x%03h moved=%0d move=%0d word=%08h expected=%08h late=%0d x=%0d",
             offset, address, moved, moved ? $rtoi((move_time - commit_time) * 1000.0) : 0,
             moved_word, register_word(address), late_change, seen_x);
  endtask

  int          first;
  int          step;
  int          count;
  logic [11:0] address;
  string       sdf;

  initial begin
    if (!$value$plusargs("first=%d", first)) first = -12500;
    if (!$value$plusargs("step=%d", step)) step = 20;
    if (!$value$plusargs("count=%d", count)) count = 1;
    if (!$value$plusargs("address=%h", address)) address = THRESHOLD;
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
    end else begin
      $display("ERROR no SDF");
      $finish;
    end
    for (int index = 0; index < count; index++) begin
      run_case(address, first + index * step);
      if (index == 0) begin
        $display("DELAY clk_to_toggle=%0d reset_to_veto=%0d clk_to_read_clock=%0d",
                 $rtoi(clk_to_toggle * 1000.0 + 0.5), $rtoi(reset_to_veto * 1000.0 + 0.5),
                 $rtoi(clk_to_read_clock * 1000.0 + 0.5));
      end
    end
    $display("DONE %0d", count);
    $finish;
  end

endmodule
