// Core registers and execution of register requests on clk.
module csv_regs
  import csv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          reset_seen,      // combined reset, synchronized

  // REQUEST
  input  logic                          request_toggle,
  input  logic                          request_write,
  input  logic [11:0]                   request_address,
  input  logic [31:0]                   request_wdata,
  input  logic [3:0]                    request_wstrb,
  output logic                          acknowledge_toggle,
  output logic                          response_error,
  output logic [31:0]                   response_rdata,

  // PHASE AND OVERFLOW
  input  logic                          locked,
  input  logic                          phase_error_set,
  input  logic                          overflow_enable,
  input  logic [SECTORS-1:0][5:0]       lc_overflow,

  // CONFIGURATION
  output logic                          veto_enable,
  output logic [6:0]                    large_min,
  output logic [2:0]                    min_layers,
  output logic [3:0]                    window,
  output logic                          active_pair,
  output logic                          map_valid,

  // MASK WORDS
  output logic [SECTORS-1:0]            mask_write,
  output logic [3:0]                    mask_address,
  output logic [31:0]                   mask_wdata,
  input  logic [SECTORS-1:0][31:0]      mask_rdata,

  // MAP ACCESS
  output logic                          map_enable,
  output logic                          map_write,
  output logic [8:0]                    map_address,
  output logic [31:0]                   map_wdata,
  output logic [3:0]                    map_wmask,
  input  logic [31:0]                   map_rdata
);

  localparam logic [9:0] CONTROL   = 10'h300;
  localparam logic [9:0] THRESHOLD = 10'h301;
  localparam logic [9:0] STATUS    = 10'h302;
  localparam logic [9:0] OVERFLOW  = 10'h303;

  logic [2:0]              reset_history;
  logic                    idle;
  logic                    detect;
  logic                    execute;
  logic [1:0]              hold_count;
  logic                    finish;

  logic                    aligned;
  logic [5:0]              mask_index;
  logic [1:0]              mask_sector;
  logic [3:0]              mask_word;
  logic                    in_map;
  logic                    in_mask;
  logic                    in_control;
  logic                    in_threshold;
  logic                    in_status;
  logic                    in_overflow;

  logic                    clock_request;
  logic                    write_q;
  logic [3:0]              wstrb_q;
  logic [31:0]             wdata_q;
  logic                    select_map;
  logic                    select_mask;
  logic                    select_control;
  logic                    select_threshold;
  logic                    select_status;
  logic                    select_overflow;
  logic [1:0]              sector_q;

  logic                    write_any;
  logic                    control_write;
  logic                    threshold_write;
  logic                    swap;
  logic                    map_read;
  logic                    mask_read;
  logic                    mask_wait;         // mask read, one edge after its commit
  logic                    late_capture;
  logic                    read_load;
  logic [31:0]             read_value;

  logic                    clock_control;
  logic                    clock_threshold;
  logic                    clock_read;

  logic                    phase_error;
  logic [6*SECTORS-1:0]    overflow;
  logic [6*SECTORS-1:0]    overflow_set;
  logic [6*SECTORS-1:0]    overflow_clear;
  logic                    phase_error_clear;

  // REQUEST DETECTION
  // The toggles cross between synchronous clocks without a synchronizer; a
  // reset blocks detection first and then clears the toggles.
  assign idle   = !execute && (hold_count == 2'd0);
  assign detect = idle && (request_toggle != acknowledge_toggle) && !reset_seen;

  // ADDRESS DECODE
  assign aligned    = request_address[1:0] == 2'b00;
  assign mask_index = request_address[7:2];

  assign in_map       = aligned && !request_address[11];
  assign in_mask      = aligned && (request_address[11:8] == 4'h8) && (mask_index < 6'd48);
  assign in_control   = aligned && (request_address[11:2] == CONTROL);
  assign in_threshold = aligned && (request_address[11:2] == THRESHOLD);
  assign in_status    = aligned && (request_address[11:2] == STATUS);
  assign in_overflow  = aligned && (request_address[11:2] == OVERFLOW);

  // Twelve mask words per sector
  always_comb begin
    if (mask_index >= 6'd36) begin
      mask_sector = 2'd3;
    end else if (mask_index >= 6'd24) begin
      mask_sector = 2'd2;
    end else if (mask_index >= 6'd12) begin
      mask_sector = 2'd1;
    end else begin
      mask_sector = 2'd0;
    end
  end

  assign mask_word = 4'(mask_index - 6'd12 * {4'b0000, mask_sector});

  // REQUEST REGISTERS
  csv_clock_gate u_gate_request (
    .clk     (clk),
    .enable  (detect),
    .scan_en (scan_en),
    .gclk    (clock_request)
  );

  always_ff @(posedge clock_request) begin
    write_q          <= request_write;
    wstrb_q          <= request_wstrb;
    wdata_q          <= request_wdata;
    map_address      <= request_address[10:2];
    mask_address     <= mask_word;
    sector_q         <= mask_sector;
    select_map       <= in_map;
    select_mask      <= in_mask;
    select_control   <= in_control;
    select_threshold <= in_threshold;
    select_status    <= in_status;
    select_overflow  <= in_overflow;
    response_error   <= !(in_map || in_mask || in_control || in_threshold || in_status || in_overflow);
  end

  // Mask words are written by the partitions at the commit edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_write <= '0;
    end else begin
      for (int sector = 0; sector < SECTORS; sector++) begin
        mask_write[sector] <= detect && request_write && in_mask && (|request_wstrb) && (mask_sector == 2'(sector));
      end
    end
  end

  // EXECUTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
    end else begin
      execute <= detect;
    end
  end

  assign write_any       = execute && write_q && (|wstrb_q);
  assign control_write   = write_any && select_control;
  assign threshold_write = write_any && select_threshold;
  assign swap            = control_write && wdata_q[1];
  assign map_read        = execute && !write_q && select_map;
  assign mask_read       = execute && !write_q && select_mask;

  // A swap waits until the slots that took the old pair have done their
  // reads, so that no register access can reach a macro still being read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else if (swap) begin
      hold_count <= 2'd3;
    end else if (mask_read) begin
      hold_count <= 2'd2;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  // A mask read is acknowledged two edges after its commit, at the edge that
  // takes its word into response_rdata (below), so that the slave, which
  // copies the word at an aclk edge after it sees the answer, never takes the
  // word of the read before.
  assign finish = (execute && !swap && !mask_read) || (hold_count == 2'd1);

  // A map word leaves the macro after the falling edge of the commit cycle
  // and is taken one edge later. The partition registers a mask address at
  // the commit edge and its word at the next, so a mask word is taken two
  // edges after the commit. These flops have no reset, so that a read
  // already acknowledged still gets its word when rst_n falls in between.
  always_ff @(posedge clk) begin
    mask_wait    <= mask_read;
    late_capture <= map_read || mask_wait;
  end

  // ACKNOWLEDGE
  // The toggle is cleared at the fourth clk edge after reset_seen rises, so
  // that the slave stops looking for a completion first. Counting edge 1 as
  // the first clk edge after the combined reset falls, reset_seen rises at
  // edge 2 or 3 and the clear lands at edge 6 or 7. The slave's core_reset
  // rises at edge 3 to 6 (first aclk edge 1 or 2, then two aclk edges, one
  // more if its first stage resolves late), and every later aclk edge blocks
  // its completion check. The cleared toggle is first sampled at an aclk edge
  // after edge 6, so never by an open check. At the minimum reset length
  // reset_seen stays set for at least seven cycles, so the clear always
  // happens.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_seen};
  end

  always_ff @(posedge clk) begin
    if (&reset_history) begin
      acknowledge_toggle <= 1'b0;
    end else if (finish) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // MAP ACCESS
  assign map_enable = execute && select_map;
  assign map_write  = write_q;
  assign map_wdata  = wdata_q;
  assign mask_wdata = wdata_q;
  assign map_wmask  = wstrb_q;

  // CONTROL
  // Both configuration gates also open while the core is in reset. A
  // simulation whose reset never shows a falling edge, because the
  // synchronizer starts at 0, then still loads the reset values.
  csv_clock_gate u_gate_control (
    .clk     (clk),
    .enable  (control_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (clock_control)
  );

  always_ff @(posedge clock_control or negedge rst_n) begin
    if (!rst_n) begin
      veto_enable <= 1'b0;
    end else begin
      veto_enable <= wdata_q[0];
    end
  end

  // THRESHOLD
  csv_clock_gate u_gate_threshold (
    .clk     (clk),
    .enable  (threshold_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (clock_threshold)
  );

  always_ff @(posedge clock_threshold or negedge rst_n) begin
    if (!rst_n) begin
      large_min  <= 7'd8;
      min_layers <= 3'd3;
      window     <= 4'd2;
    end else begin
      large_min  <= wdata_q[6:0];
      min_layers <= wdata_q[10:8];
      window     <= wdata_q[19:16];
    end
  end

  // PAIR SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_pair <= 1'b0;
      map_valid   <= 1'b0;
    end else if (swap) begin
      active_pair <= !active_pair;
      map_valid   <= 1'b1;
    end
  end

  // STICKY STATUS
  // A set at the same edge as a write-1-to-clear wins.
  assign phase_error_clear = write_any && select_status && wdata_q[3];

  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_overflow
    assign overflow_set[6*sector +: 6] = lc_overflow[sector] & {6{overflow_enable}};
  end

  assign overflow_clear = (write_any && select_overflow) ? wdata_q[6*SECTORS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= 1'b0;
      overflow    <= '0;
    end else begin
      phase_error <= phase_error_set || (phase_error && !phase_error_clear);
      overflow    <= overflow_set | (overflow & ~overflow_clear);
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (select_control) begin
      read_value[0] = veto_enable;
    end
    if (select_threshold) begin
      read_value[6:0]   = large_min;
      read_value[10:8]  = min_layers;
      read_value[19:16] = window;
    end
    if (select_status) begin
      read_value[3:0] = {phase_error, locked, map_valid, active_pair};
    end
    if (select_overflow) begin
      read_value[6*SECTORS-1:0] = overflow;
    end
  end

  assign read_load = (execute && !write_q && !select_map && !select_mask) || late_capture;

  csv_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (clock_read)
  );

  always_ff @(posedge clock_read) begin
    if (!late_capture) begin
      response_rdata <= read_value;
    end else if (select_mask) begin
      response_rdata <= mask_rdata[sector_q];
    end else begin
      response_rdata <= map_rdata;
    end
  end

endmodule
