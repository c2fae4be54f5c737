// Staged and active hot-strip mask, and the AND with the current half.
module csv_mask
  import csv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // HITS
  input  logic                       phase_first,     // cycle before E0
  input  logic [LANES*STRIPS-1:0]    hit_q,
  output logic [LANES*STRIPS-1:0]    masked,

  // CONFIGURATION
  input  logic                       cfg_mask_we,
  input  logic [3:0]                 cfg_mask_addr,
  input  logic [31:0]                cfg_mask_wdata,
  output logic [31:0]                cfg_mask_rdata,
  input  logic [6:0]                 cfg_large_min,
  output logic [7*LANES-1:0]         large_min        // one copy per lane
);

  localparam int WORDS = 2 * LAYERS;

  logic [32*WORDS-1:0]       staged;
  logic [WORDS-1:0]          staged_clk;
  logic [3:0]                read_address;
  logic [31:0]               read_word;
  logic [LANES*STRIPS-1:0]   active_lower;    // layers 0 to 2
  logic [LANES*STRIPS-1:0]   active_upper;    // layers 3 to 5
  logic                      active_clk;

  // STAGED WORDS
  for (genvar word = 0; word < WORDS; word++) begin : g_staged
    logic        write;
    logic [31:0] word_q;

    assign write = cfg_mask_we && (cfg_mask_addr == 4'(word));

    csv_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (staged_clk[word])
    );

    always_ff @(posedge staged_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= cfg_mask_wdata;
      end
    end

    assign staged[32*word +: 32] = word_q;
  end

  // READ BACK
  // The address is registered at the pin, so that the 12-word select starts
  // from a register inside the partition rather than after the top's wire
  // from csv_regs: the word at the address of cycle t leaves in cycle t+2.
  // Neither register has a reset, so that a read committed just before rst_n
  // falls still hands its word to the top.
  always_ff @(posedge clk) begin
    read_address <= cfg_mask_addr;
  end

  always_comb begin
    read_word = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (read_address == 4'(word)) begin
        read_word = staged[32*word +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_mask_rdata <= read_word;
  end

  // CROSSING SNAPSHOT
  csv_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (phase_first),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_lower <= '0;
      active_upper <= '0;
    end else begin
      active_lower <= staged[0 +: LANES*STRIPS];
      active_upper <= staged[LANES*STRIPS +: LANES*STRIPS];
    end
  end

  // LANE COPIES
  // Each lane has its own large_min and its own half select, the latter being
  // phase_first registered at E0. They are kept apart in synthesis, so that no
  // register drives the networks of more than one lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0]           large_min_q;
    logic                 half_first_q;     // E0 to E1
    logic [STRIPS-1:0]    half_mask;

    (* keep *)
    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        large_min_q <= '0;
      end else begin
        large_min_q <= cfg_large_min;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_first_q <= 1'b0;
      end else begin
        half_first_q <= phase_first;
      end
    end

    assign large_min[7*lane +: 7] = large_min_q;

    // MASK THE CURRENT HALF
    assign half_mask = half_first_q ? active_lower[STRIPS*lane +: STRIPS] : active_upper[STRIPS*lane +: STRIPS];
    assign masked[STRIPS*lane +: STRIPS] = hit_q[STRIPS*lane +: STRIPS] & ~half_mask;
  end

endmodule
