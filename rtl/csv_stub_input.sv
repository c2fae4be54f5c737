// Stub and hit_first input registers, crossing phase lock and stub delay line.
module csv_stub_input
  import csv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // PINS
  input  logic                 hit_first,
  input  logic [STUBS-1:0]     stub_valid,
  input  logic [2*STUBS-1:0]   stub_sector,
  input  logic [6*STUBS-1:0]   stub_key,
  input  logic [3*STUBS-1:0]   stub_bend,

  // CONFIGURATION
  input  logic                 cfg_veto_enable,
  input  logic [3:0]           cfg_window,
  input  logic [2:0]           cfg_min_layers,

  // PHASE
  output logic [LATENCY:0]     slot_stage,       // bit k high in cycle c+k
  output logic                 locked,
  output logic                 phase_error_set,
  output logic                 overflow_enable,

  // E1, MAP ADDRESS
  output logic [6*STUBS-1:0]   address_key,
  output logic [3*STUBS-1:0]   address_bend,

  // E3, WINDOW
  output logic [3:0]           window,

  // E4, CROSSBAR
  output logic [2*STUBS-1:0]   crossbar_sector,

  // E6, CHECKERS
  output logic                 veto_enable,
  output logic [2:0]           min_layers,
  output logic [STUBS-1:0]     checker_live,

  // E8, OUTPUT
  output logic [STUBS-1:0]     live,
  output logic [2*STUBS-1:0]   sector,
  output logic [6*STUBS-1:0]   key,
  output logic [3*STUBS-1:0]   bend
);

  localparam int FIELDS = 11 * STUBS;   // sector, key and bend of every slot

  logic [3:0]          first_history;     // bit k holds hit_first of cycle n-k-1
  logic                phase_first;
  logic [LATENCY:1]    slot_delay;
  logic                in_lock;

  logic [STUBS-1:0]    valid_e0;
  logic [FIELDS-1:0]   fields_e0;

  logic                veto_enable_e0;
  logic [3:0]          window_e0;
  logic [2:0]          min_layers_e0;

  logic                clock_e0;
  logic                clock_e1;
  logic                clock_e3;
  logic                clock_e4;
  logic                clock_e6;
  logic                clock_e8;

  logic [STUBS-1:0]    valid_e1;
  logic [FIELDS-1:0]   fields_e1;
  logic                veto_enable_e1;
  logic [3:0]          window_e1;
  logic [2:0]          min_layers_e1;

  logic [STUBS-1:0]    live_e3;
  logic                in_lock_e3;
  logic [FIELDS-1:0]   fields_e3;
  logic                veto_enable_e3;
  logic [2:0]          min_layers_e3;

  logic [STUBS-1:0]    live_e4;
  logic                in_lock_e4;
  logic [FIELDS-1:0]   fields_e4;
  logic                veto_enable_e4;
  logic [2:0]          min_layers_e4;

  logic [FIELDS-1:0]   fields_e6;

  logic [FIELDS-1:0]   fields_e8;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_history <= '0;
    end else begin
      first_history <= {first_history[2:0], hit_first};
    end
  end

  always_ff @(posedge clk) begin
    valid_e0  <= stub_valid;
    fields_e0 <= {stub_bend, stub_key, stub_sector};
  end

  // PHASE LOCK
  // The state is the lock and the phase_first register itself, which is high
  // after a half-0 cycle has been processed, so it also gives the expected value.
  assign phase_error_set = locked && (first_history[0] == phase_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked      <= 1'b0;
      phase_first <= 1'b0;
    end else begin
      locked      <= locked ? !phase_error_set : first_history[0];
      phase_first <= first_history[0] && !(locked && phase_first);
    end
  end

  // SLOT TOKENS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_delay <= '0;
    end else begin
      slot_delay <= slot_stage[LATENCY-1:0];
    end
  end

  assign slot_stage = {slot_delay, phase_first};

  // IN-LOCK BIT
  // In cycle c+3 the history holds hit_first of cycles c+1, c and c-1.
  assign in_lock = !first_history[3] && first_history[2] && !first_history[1];

  // E0 CONFIGURATION SNAPSHOT
  csv_clock_gate u_gate_e0 (
    .clk     (clk),
    .enable  (slot_stage[0]),
    .scan_en (scan_en),
    .gclk    (clock_e0)
  );

  always_ff @(posedge clock_e0) begin
    veto_enable_e0 <= cfg_veto_enable;
    window_e0      <= cfg_window;
    min_layers_e0  <= cfg_min_layers;
  end

  // E1 STAGE
  csv_clock_gate u_gate_e1 (
    .clk     (clk),
    .enable  (slot_stage[1]),
    .scan_en (scan_en),
    .gclk    (clock_e1)
  );

  always_ff @(posedge clock_e1) begin
    valid_e1       <= valid_e0;
    fields_e1      <= fields_e0;
    veto_enable_e1 <= veto_enable_e0;
    window_e1      <= window_e0;
    min_layers_e1  <= min_layers_e0;
  end

  assign address_key  = fields_e1[2*STUBS +: 6*STUBS];
  assign address_bend = fields_e1[8*STUBS +: 3*STUBS];

  // E3 STAGE
  csv_clock_gate u_gate_e3 (
    .clk     (clk),
    .enable  (slot_stage[3]),
    .scan_en (scan_en),
    .gclk    (clock_e3)
  );

  always_ff @(posedge clock_e3) begin
    live_e3        <= valid_e1 & {STUBS{in_lock}};
    in_lock_e3     <= in_lock;
    fields_e3      <= fields_e1;
    veto_enable_e3 <= veto_enable_e1;
    window         <= window_e1;
    min_layers_e3  <= min_layers_e1;
  end

  // E4 STAGE
  csv_clock_gate u_gate_e4 (
    .clk     (clk),
    .enable  (slot_stage[4]),
    .scan_en (scan_en),
    .gclk    (clock_e4)
  );

  always_ff @(posedge clock_e4) begin
    live_e4        <= live_e3;
    in_lock_e4     <= in_lock_e3;
    fields_e4      <= fields_e3;
    veto_enable_e4 <= veto_enable_e3;
    min_layers_e4  <= min_layers_e3;
  end

  assign crossbar_sector = fields_e4[0 +: 2*STUBS];

  // Overflow is valid in cycle c+6, while E4 still holds the slot.
  assign overflow_enable = slot_stage[6] && in_lock_e4;

  // E6 STAGE
  csv_clock_gate u_gate_e6 (
    .clk     (clk),
    .enable  (slot_stage[6]),
    .scan_en (scan_en),
    .gclk    (clock_e6)
  );

  always_ff @(posedge clock_e6) begin
    checker_live <= live_e4;
    fields_e6    <= fields_e4;
    veto_enable  <= veto_enable_e4;
    min_layers   <= min_layers_e4;
  end

  // E8 STAGE
  csv_clock_gate u_gate_e8 (
    .clk     (clk),
    .enable  (slot_stage[8]),
    .scan_en (scan_en),
    .gclk    (clock_e8)
  );

  always_ff @(posedge clock_e8) begin
    live      <= checker_live;
    fields_e8 <= fields_e6;
  end

  assign sector = fields_e8[0 +: 2*STUBS];
  assign key    = fields_e8[2*STUBS +: 6*STUBS];
  assign bend   = fields_e8[8*STUBS +: 3*STUBS];

endmodule
