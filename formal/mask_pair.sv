// Hot-strip mask and its mutant side by side.
module mask_pair
  import csv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       phase_first,
  input  logic [LANES*STRIPS-1:0]    hit_q,
  input  logic                       cfg_mask_we,
  input  logic [3:0]                 cfg_mask_addr,
  input  logic [31:0]                cfg_mask_wdata,
  input  logic [6:0]                 cfg_large_min
);

  logic                      first;
  logic                      clk_before;
  logic [3:0]                age;
  logic [LANES*STRIPS-1:0]   masked [2];
  logic [32+7*LANES-1:0]     always_same [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [31:0]         cfg_mask_rdata;
    logic [7*LANES-1:0]  large_min;

    if (copy == 0) begin : g_mask
      csv_mask u_mask (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .phase_first    (phase_first),
        .hit_q          (hit_q),
        .masked         (masked[copy]),
        .cfg_mask_we    (cfg_mask_we),
        .cfg_mask_addr  (cfg_mask_addr),
        .cfg_mask_wdata (cfg_mask_wdata),
        .cfg_mask_rdata (cfg_mask_rdata),
        .cfg_large_min  (cfg_large_min),
        .large_min      (large_min)
      );
    end else begin : g_mask
      csv_mask_mutant u_mask (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .phase_first    (phase_first),
        .hit_q          (hit_q),
        .masked         (masked[copy]),
        .cfg_mask_we    (cfg_mask_we),
        .cfg_mask_addr  (cfg_mask_addr),
        .cfg_mask_wdata (cfg_mask_wdata),
        .cfg_mask_rdata (cfg_mask_rdata),
        .cfg_large_min  (cfg_large_min),
        .large_min      (large_min)
      );
    end

    assign always_same[copy] = {cfg_mask_rdata, large_min};
  end

  // ENVIRONMENT
  // clk toggles at every step, and rst_n is low at power-up.
  formal_first_step u_first (.first(first));
  formal_past u_past (.d(clk), .q(clk_before));

  always_comb begin
    if (first)
      assume (!rst_n);
    else
      assume (clk != clk_before);
  end

  mask_age u_age (.clk(clk), .rst_n(rst_n), .load(phase_first || scan_en), .age(age));

  // EQUAL START
  `define SAME(name) (g_copy[0].g_mask.u_mask.name == g_copy[1].g_mask.u_mask.name)
  `define LANE(lane) `SAME(g_lane[lane].large_min_q) && `SAME(g_lane[lane].half_first_q)
  `define WORD(word) `SAME(g_staged[word].word_q) && `SAME(g_staged[word].u_gate.u_gate.enable)
  `define HELD `WORD(0) && `WORD(1) && `WORD(2) && `WORD(3) && `WORD(4) && `WORD(5) && \
    `WORD(6) && `WORD(7) && `WORD(8) && `WORD(9) && `WORD(10) && `WORD(11) && \
    `SAME(read_address) && `SAME(cfg_mask_rdata) && `SAME(active_upper) && \
    `SAME(u_active_gate.u_gate.enable) && `LANE(0) && `LANE(1) && `LANE(2)

  always_comb begin
    if (first)
      assume (`HELD && `SAME(active_lower));
  end

  // OUTPUTS AGREE
  // Every register but the active lower mask stays equal, and that one from
  // its first load after rst_n. The lower mask is used only in the cycle
  // after phase_first, which loads it, so the masked hits always agree. The
  // bad input is judged at the outputs alone.
  always_comb begin
    assert (always_same[0] == always_same[1]);
    assert (masked[0] == masked[1]);
`ifndef BAD_INPUT
    assert (`HELD);
    if (age != 4'd0)
      assert (`SAME(active_lower));
    if (g_copy[0].g_mask.u_mask.g_lane[0].half_first_q || g_copy[0].g_mask.u_mask.g_lane[1].half_first_q ||
        g_copy[0].g_mask.u_mask.g_lane[2].half_first_q)
      assert (age != 4'd0);
`endif
  end

endmodule
