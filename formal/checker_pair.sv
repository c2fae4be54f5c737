// Crossbar and checkers of the top twice, fed with centres that differ only where their valid bit is 0.
module checker_pair
  import csv_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic [SECTORS-1:0][3*MAX_CLUSTERS-1:0]        lc_valid,
  input  logic [1:0][SECTORS-1:0][18*MAX_CLUSTERS-1:0]  lc_centre,
  input  logic [2*STUBS-1:0]                            sector,
  input  logic [STUBS-1:0]                              neighbour_enable,
  input  logic [STUBS-1:0]                              neighbour_select,
  input  logic                                          half_first,
  input  logic                                          load,
  input  logic [7*LAYERS*STUBS-1:0]                     window_lower,
  input  logic [7*LAYERS*STUBS-1:0]                     window_upper,
  input  logic                                          map_valid,
  input  logic                                          veto_enable,
  input  logic                                          both_halves,
  input  logic [2:0]                                    min_layers,
  input  logic [STUBS-1:0]                              live
);

  logic              first;
  logic              clk_before;
  logic [4*STUBS-1:0] result [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [STUBS-1:0][3*MAX_CLUSTERS-1:0]     own_valid;
    logic [STUBS-1:0][18*MAX_CLUSTERS-1:0]    own_centre;
    logic [STUBS-1:0][3*MAX_CLUSTERS-1:0]     neighbour_valid;
    logic [STUBS-1:0][18*MAX_CLUSTERS-1:0]    neighbour_centre;
    logic [3*STUBS-1:0]                       layers;
    logic [STUBS-1:0]                         veto;

    csv_crossbar u_crossbar (
      .clk              (clk),
      .lc_valid         (lc_valid),
      .lc_centre        (lc_centre[copy]),
      .sector           (sector),
      .neighbour_enable (neighbour_enable),
      .neighbour_select (neighbour_select),
      .own_valid        (own_valid),
      .own_centre       (own_centre),
      .neighbour_valid  (neighbour_valid),
      .neighbour_centre (neighbour_centre)
    );

    for (genvar stub = 0; stub < STUBS; stub++) begin : g_checker
      csv_checker u_checker (
        .clk              (clk),
        .scan_en          (scan_en),
        .half_first       (half_first),
        .load             (load),
        .own_valid        (own_valid[stub]),
        .own_centre       (own_centre[stub]),
        .neighbour_valid  (neighbour_valid[stub]),
        .neighbour_centre (neighbour_centre[stub]),
        .window_lower     (window_lower[7*LAYERS*stub +: 7*LAYERS]),
        .window_upper     (window_upper[7*LAYERS*stub +: 7*LAYERS]),
        .map_valid        (map_valid),
        .veto_enable      (veto_enable),
        .both_halves      (both_halves),
        .min_layers       (min_layers),
        .live             (live[stub]),
        .layers           (layers[3*stub +: 3]),
        .veto             (veto[stub])
      );
    end

    assign result[copy] = {layers, veto};
  end

  // ENVIRONMENT
  // clk toggles at every step, and a centre may differ only where its valid
  // bit is 0. The bad input lets every centre differ.
  formal_first_step u_first (.first(first));
  formal_past u_past (.d(clk), .q(clk_before));

  always_comb begin
    if (!first)
      assume (clk != clk_before);
    for (int sector = 0; sector < SECTORS; sector++) begin
      for (int cluster = 0; cluster < 3 * MAX_CLUSTERS; cluster++) begin
`ifndef BAD_INPUT
        if (lc_valid[sector][cluster])
          assume (lc_centre[0][sector][6*cluster +: 6] == lc_centre[1][sector][6*cluster +: 6]);
`endif
      end
    end
  end

  // EQUAL START
  `define SAME(name) (g_copy[0].name == g_copy[1].name)
  `define CHECKER(stub) `SAME(g_checker[stub].u_checker.hit_late) && `SAME(g_checker[stub].u_checker.hit_early) && \
    `SAME(g_checker[stub].u_checker.layers) && `SAME(g_checker[stub].u_checker.veto) && \
    `SAME(g_checker[stub].u_checker.u_gate_result.u_gate.enable)
  `define HELD `SAME(u_crossbar.own_valid) && `SAME(u_crossbar.neighbour_valid) && \
    `CHECKER(0) && `CHECKER(1) && `CHECKER(2) && `CHECKER(3)

  always_comb begin
    if (first)
      assume (`HELD && `SAME(u_crossbar.own_centre) && `SAME(u_crossbar.neighbour_centre));
  end

  // OUTPUTS AGREE
  // The registered valid bits, layer hits and valid centres stay equal as
  // well, which the induction needs. The bad input is judged at the outputs alone.
  always_comb begin
    assert (result[0] == result[1]);
`ifndef BAD_INPUT
    assert (`HELD);
    for (int stub = 0; stub < STUBS; stub++) begin
      for (int cluster = 0; cluster < 3 * MAX_CLUSTERS; cluster++) begin
        if (g_copy[0].own_valid[stub][cluster])
          assert (g_copy[0].own_centre[stub][6*cluster +: 6] == g_copy[1].own_centre[stub][6*cluster +: 6]);
        if (g_copy[0].neighbour_valid[stub][cluster])
          assert (g_copy[0].neighbour_centre[stub][6*cluster +: 6] ==
                  g_copy[1].neighbour_centre[stub][6*cluster +: 6]);
      end
    end
`endif
  end

endmodule
