// Alignment map pairs, their read schedule and the window bounds of every stub.
module csv_map
  import csv_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [5:0]                    slot_stage,      // bit k high in cycle c+k

  // CORE REGISTERS
  input  logic                          active_pair,
  input  logic                          map_valid,

  // STUB PATH
  input  logic [6*STUBS-1:0]            address_key,     // E1
  input  logic [3*STUBS-1:0]            address_bend,    // E1
  input  logic [3:0]                    window,          // E3

  // SHADOW PAIR ACCESS
  input  logic                          access_enable,
  input  logic                          access_write,
  input  logic [8:0]                    access_address,
  input  logic [31:0]                   access_wdata,
  input  logic [3:0]                    access_wmask,
  output logic [31:0]                   access_rdata,

  // CROSSBAR, CYCLES C+5 AND C+6
  output logic [STUBS-1:0]              neighbour_enable,
  output logic [STUBS-1:0]              neighbour_select,

  // CHECKERS, CYCLES C+6 AND C+7
  output logic [7*LAYERS*STUBS-1:0]     window_lower,
  output logic [7*LAYERS*STUBS-1:0]     window_upper,
  output logic                          slot_map_valid
);

  logic               clock_e0;
  logic               clock_e1;
  logic               clock_e3;
  logic               clock_e4;
  logic               clock_e5;

  logic               pair_e0;
  logic               valid_e0;
  logic               pair_e1;
  logic               valid_e1;
  logic               pair_e3;
  logic               valid_e3;

  logic               read_cycle;
  logic [1:0][8:0]    read_address;        // per copy

  logic [1:0]         functional;          // per pair
  logic [1:0]         shadow_access;       // per pair
  logic               access_pair;

  logic [31:0]        dout_a0;
  logic [31:0]        dout_a1;
  logic [31:0]        dout_b0;
  logic [31:0]        dout_b1;

  logic [31:0]        word_early [2];      // stubs 0 and 1
  logic [31:0]        word_late [2];       // stubs 2 and 3
  logic [31:0]        word [STUBS];
  logic [1:0]         neighbour_hold [2];  // bits 31:30 of stubs 0 and 1

  logic [7*LAYERS*STUBS-1:0]  lower_next;
  logic [7*LAYERS*STUBS-1:0]  upper_next;

  // E0 SNAPSHOT
  csv_clock_gate u_gate_e0 (
    .clk     (clk),
    .enable  (slot_stage[0]),
    .scan_en (scan_en),
    .gclk    (clock_e0)
  );

  always_ff @(posedge clock_e0) begin
    pair_e0  <= active_pair;
    valid_e0 <= map_valid;
  end

  // E1 STAGE
  csv_clock_gate u_gate_e1 (
    .clk     (clk),
    .enable  (slot_stage[1]),
    .scan_en (scan_en),
    .gclk    (clock_e1)
  );

  always_ff @(posedge clock_e1) begin
    pair_e1  <= pair_e0;
    valid_e1 <= valid_e0;
  end

  // READ SCHEDULE
  // Stubs 0 and 1 are read in cycle c+2 and stubs 2 and 3 in cycle c+3.
  assign read_cycle = slot_stage[2] || slot_stage[3];

  for (genvar copy = 0; copy < 2; copy++) begin : g_address
    logic [1:0] stub;

    assign stub = slot_stage[2] ? 2'(copy) : 2'(copy + 2);
    assign read_address[copy] = {address_key[6*stub +: 6], address_bend[3*stub +: 3]};
  end

  // PORT SHARING
  // Slots read their own pair while register accesses go to the current
  // shadow. The swap answer waits for the old pair's last read, so the two
  // never meet on one macro.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign functional[pair]    = read_cycle && (pair_e1 == 1'(pair));
    assign shadow_access[pair] = access_enable && (active_pair != 1'(pair));
  end

  // MACROS
  csv_sram_512x32 u_map_a0 (
    .clk   (clk),
    .csb   (!(functional[0] || shadow_access[0])),
    .web   (!(shadow_access[0] && access_write)),
    .wmask (access_wmask),
    .addr  (functional[0] ? read_address[0] : access_address),
    .din   (access_wdata),
    .dout  (dout_a0)
  );

  csv_sram_512x32 u_map_a1 (
    .clk   (clk),
    .csb   (!(functional[0] || shadow_access[0])),
    .web   (!(shadow_access[0] && access_write)),
    .wmask (access_wmask),
    .addr  (functional[0] ? read_address[1] : access_address),
    .din   (access_wdata),
    .dout  (dout_a1)
  );

  csv_sram_512x32 u_map_b0 (
    .clk   (clk),
    .csb   (!(functional[1] || shadow_access[1])),
    .web   (!(shadow_access[1] && access_write)),
    .wmask (access_wmask),
    .addr  (functional[1] ? read_address[0] : access_address),
    .din   (access_wdata),
    .dout  (dout_b0)
  );

  csv_sram_512x32 u_map_b1 (
    .clk   (clk),
    .csb   (!(functional[1] || shadow_access[1])),
    .web   (!(shadow_access[1] && access_write)),
    .wmask (access_wmask),
    .addr  (functional[1] ? read_address[1] : access_address),
    .din   (access_wdata),
    .dout  (dout_b1)
  );

  // SHADOW READ DATA
  // The word is selected by the pair as it stood in the access cycle. This
  // copy has no reset, so that a read acknowledged just before rst_n falls
  // still takes copy 0 of the pair it read.
  always_ff @(posedge clk) begin
    access_pair <= active_pair;
  end

  assign access_rdata = access_pair ? dout_a0 : dout_b0;

  // MAP REGISTERS, STUBS 0 AND 1
  // dout is valid only after the falling edge of the read cycle, so each word
  // is taken at the next rising edge and nothing else sits on the path.
  csv_clock_gate u_gate_e3 (
    .clk     (clk),
    .enable  (slot_stage[3]),
    .scan_en (scan_en),
    .gclk    (clock_e3)
  );

  always_ff @(posedge clock_e3) begin
    word_early[0] <= pair_e1 ? dout_b0 : dout_a0;
    word_early[1] <= pair_e1 ? dout_b1 : dout_a1;
    pair_e3       <= pair_e1;
    valid_e3      <= valid_e1;
  end

  // MAP REGISTERS, STUBS 2 AND 3
  csv_clock_gate u_gate_e4 (
    .clk     (clk),
    .enable  (slot_stage[4]),
    .scan_en (scan_en),
    .gclk    (clock_e4)
  );

  always_ff @(posedge clock_e4) begin
    word_late[0]      <= pair_e3 ? dout_b0 : dout_a0;
    word_late[1]      <= pair_e3 ? dout_b1 : dout_a1;
    neighbour_hold[0] <= word_early[0][31:30];
    neighbour_hold[1] <= word_early[1][31:30];
  end

  assign word[0] = word_early[0];
  assign word[1] = word_early[1];
  assign word[2] = word_late[0];
  assign word[3] = word_late[1];

  // NEIGHBOUR FIELDS
  // Stubs 0 and 1 take them from a second register, because their map
  // registers reload at E5 while half 1 still passes the crossbar.
  assign neighbour_enable[0] = neighbour_hold[0][0];
  assign neighbour_enable[1] = neighbour_hold[1][0];
  assign neighbour_enable[2] = word[2][30];
  assign neighbour_enable[3] = word[3][30];

  assign neighbour_select[0] = neighbour_hold[0][1];
  assign neighbour_select[1] = neighbour_hold[1][1];
  assign neighbour_select[2] = word[2][31];
  assign neighbour_select[3] = word[3][31];

  // WINDOW BOUNDS
  // A cluster centre x is in the window when lower <= x < upper. Both bounds
  // are clamped at 0, which keeps them to 7 bits.
  csv_clock_gate u_gate_e5 (
    .clk     (clk),
    .enable  (slot_stage[5]),
    .scan_en (scan_en),
    .gclk    (clock_e5)
  );

  for (genvar stub = 0; stub < STUBS; stub++) begin : g_stub
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      logic [3:0] offset;
      logic [7:0] centre;
      logic [7:0] lower;
      logic [7:0] upper;

      // Signed, from -23 to 86
      assign offset = word[stub][4*layer +: 4];
      assign centre = {2'b00, word[stub][29:24]} + {{4{offset[3]}}, offset};
      assign lower  = centre - {4'b0000, window};
      assign upper  = centre + {4'b0000, window} + 8'd1;

      assign lower_next[7*(LAYERS*stub + layer) +: 7] = lower[7] ? 7'd0 : lower[6:0];
      assign upper_next[7*(LAYERS*stub + layer) +: 7] = upper[7] ? 7'd0 : upper[6:0];
    end
  end

  always_ff @(posedge clock_e5) begin
    window_lower   <= lower_next;
    window_upper   <= upper_next;
    slot_map_valid <= valid_e3;
  end

endmodule
