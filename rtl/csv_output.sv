// Per-stub sector sums and the east output register.
module csv_output
  import csv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          sum_load,        // cycle c+6
  input  logic                          hold_load,       // cycle c+8
  input  logic                          output_first,    // cycle c+10

  // SECTOR SUMS, CYCLE C+6
  input  logic [SECTORS-1:0][7:0]       lc_count,
  input  logic [SECTORS-1:0][8:0]       lc_size,
  input  logic [2*STUBS-1:0]            sum_sector,

  // SLOT, CYCLES C+9 AND C+10
  input  logic [STUBS-1:0]              live,
  input  logic [2*STUBS-1:0]            sector,
  input  logic [6*STUBS-1:0]            key,
  input  logic [3*STUBS-1:0]            bend,
  input  logic [3*STUBS-1:0]            layers,
  input  logic [STUBS-1:0]              veto,

  // VETOED STUBS
  output logic                          vstub_first,
  output logic [STUBS-1:0]              vstub_valid,
  output logic [STUBS-1:0]              vstub_veto,
  output logic [2*STUBS-1:0]            vstub_sector,
  output logic [6*STUBS-1:0]            vstub_key,
  output logic [3*STUBS-1:0]            vstub_bend,
  output logic [3*STUBS-1:0]            vstub_layers,
  output logic [8*STUBS-1:0]            vstub_count,
  output logic [9*STUBS-1:0]            vstub_size
);

  logic                      clock_e6;
  logic                      clock_e8;

  logic [8*STUBS-1:0]        count_next;
  logic [9*STUBS-1:0]        size_next;
  logic [8*STUBS-1:0]        count_e6;
  logic [9*STUBS-1:0]        size_e6;
  logic [8*STUBS-1:0]        count_e8;
  logic [9*STUBS-1:0]        size_e8;

  logic [STUBS-1:0]          shown;
  logic [2*STUBS-1:0]        sector_mask;
  logic [6*STUBS-1:0]        key_mask;
  logic [3*STUBS-1:0]        bend_mask;
  logic [3*STUBS-1:0]        layers_mask;
  logic [8*STUBS-1:0]        count_mask;
  logic [9*STUBS-1:0]        size_mask;

  // SUM SELECT
  for (genvar stub = 0; stub < STUBS; stub++) begin : g_sum
    assign count_next[8*stub +: 8] = lc_count[sum_sector[2*stub +: 2]];
    assign size_next[9*stub +: 9]  = lc_size[sum_sector[2*stub +: 2]];
  end

  csv_clock_gate u_gate_e6 (
    .clk     (clk),
    .enable  (sum_load),
    .scan_en (scan_en),
    .gclk    (clock_e6)
  );

  always_ff @(posedge clock_e6) begin
    count_e6 <= count_next;
    size_e6  <= size_next;
  end

  csv_clock_gate u_gate_e8 (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (clock_e8)
  );

  always_ff @(posedge clock_e8) begin
    count_e8 <= count_e6;
    size_e8  <= size_e6;
  end

  // MERGE
  // Only a live slot shows its fields, and only in its output cycle. Every
  // other cycle drives zeros.
  assign shown = live & {STUBS{output_first}};

  for (genvar stub = 0; stub < STUBS; stub++) begin : g_mask
    assign sector_mask[2*stub +: 2] = {2{shown[stub]}};
    assign key_mask[6*stub +: 6]    = {6{shown[stub]}};
    assign bend_mask[3*stub +: 3]   = {3{shown[stub]}};
    assign layers_mask[3*stub +: 3] = {3{shown[stub]}};
    assign count_mask[8*stub +: 8]  = {8{shown[stub]}};
    assign size_mask[9*stub +: 9]   = {9{shown[stub]}};
  end

  // EAST OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vstub_first  <= 1'b0;
      vstub_valid  <= '0;
      vstub_veto   <= '0;
      vstub_sector <= '0;
      vstub_key    <= '0;
      vstub_bend   <= '0;
      vstub_layers <= '0;
      vstub_count  <= '0;
      vstub_size   <= '0;
    end else begin
      vstub_first  <= output_first;
      vstub_valid  <= shown & ~veto;
      vstub_veto   <= veto & {STUBS{output_first}};
      vstub_sector <= sector & sector_mask;
      vstub_key    <= key & key_mask;
      vstub_bend   <= bend & bend_mask;
      vstub_layers <= layers & layers_mask;
      vstub_count  <= count_e8 & count_mask;
      vstub_size   <= size_e8 & size_mask;
    end
  end

endmodule
