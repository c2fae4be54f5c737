// Cluster former of one lane and its mutant, each with the sector's sums and output register.
module former_pair
  import csv_pkg::*;
(
  input  logic                 clk,
  input  logic [STRIPS-1:0]    strips,
  input  logic [6:0]           large_min,

  // OTHER LANES
  input  logic [2*MAX_CLUSTERS-1:0]    lane_valid,
  input  logic [12*MAX_CLUSTERS-1:0]   lane_centre,
  input  logic [11:0]                  lane_runs,
  input  logic [13:0]                  lane_sets,
  input  logic [1:0]                   lane_overflow
);

  logic        first;
  logic [5:0]  mutant_bit;
  logic [MAX_CLUSTERS-1:0]    cluster_valid [2];
  logic [6*MAX_CLUSTERS-1:0]  cluster_centre [2];
  logic [13:0]                counts [2];
  logic [LANES*MAX_CLUSTERS-1:0]    lc_valid [2];
  logic [6*LANES*MAX_CLUSTERS-1:0]  lc_centre [2];
  logic [22:0]                      sums [2];

  // MUTATED STRIP PAIR
  // Held at its start value. The mutant of the draw sits at one strip pair
  // from 33 up, and the bad input takes one from 0 to 32.
  always_ff @(posedge clk) begin
    mutant_bit <= mutant_bit;
  end

  always_comb begin
`ifdef BAD_INPUT
    assume (mutant_bit <= 6'd32);
`else
    assume (mutant_bit >= 6'd33);
`endif
  end

  // FORMERS
  csv_cluster_former u_former (
    .clk            (clk),
    .strips         (strips),
    .large_min      (large_min),
    .cluster_valid  (cluster_valid[0]),
    .cluster_centre (cluster_centre[0]),
    .run_count      (counts[0][5:0]),
    .set_count      (counts[0][12:6]),
    .overflow       (counts[0][13])
  );

  csv_cluster_former_mutant u_mutant (
    .clk            (clk),
    .strips         (strips),
    .large_min      (large_min),
    .mutant_bit     (mutant_bit),
    .cluster_valid  (cluster_valid[1]),
    .cluster_centre (cluster_centre[1]),
    .run_count      (counts[1][5:0]),
    .set_count      (counts[1][12:6]),
    .overflow       (counts[1][13])
  );

  // SUMS AND OUTPUT REGISTER
  // The mutant sits in lane 1, between the two free lanes.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    csv_accumulator u_accumulator (
      .clk            (clk),
      .cluster_valid  ({lane_valid[MAX_CLUSTERS +: MAX_CLUSTERS], cluster_valid[copy], lane_valid[0 +: MAX_CLUSTERS]}),
      .cluster_centre ({lane_centre[6*MAX_CLUSTERS +: 6*MAX_CLUSTERS], cluster_centre[copy],
                        lane_centre[0 +: 6*MAX_CLUSTERS]}),
      .run_count      ({lane_runs[11:6], counts[copy][5:0], lane_runs[5:0]}),
      .set_count      ({lane_sets[13:7], counts[copy][12:6], lane_sets[6:0]}),
      .overflow       ({lane_overflow[1], counts[copy][13], lane_overflow[0]}),
      .lc_valid       (lc_valid[copy]),
      .lc_centre      (lc_centre[copy]),
      .lc_overflow    (sums[copy][22:17]),
      .lc_count       (sums[copy][16:9]),
      .lc_size        (sums[copy][8:0])
    );
  end

  // EQUAL START
  `define SAME(name) (u_former.name == u_mutant.name)
  `define SUMS(name) (g_copy[0].u_accumulator.name == g_copy[1].u_accumulator.name)
  formal_first_step u_first (.first(first));

  always_comb begin
    if (first)
      assume (`SAME(large_starts_q) && `SAME(large_ends_q) && `SAME(run_part_q) && `SAME(set_part_q) &&
              `SAME(starts_rest_q) && `SAME(ends_rest_q) && `SAME(early_first_q) && `SAME(early_last_q) &&
              `SAME(early_found_q) && `SAME(first_q) && `SAME(last_q) && `SAME(cluster_valid) &&
              `SUMS(half_runs_q) && `SUMS(half_sets_q) && `SUMS(half_overflow_q) && `SUMS(late_runs_q) &&
              `SUMS(late_sets_q) && `SUMS(late_overflow_q) && `SUMS(early_runs_q) && `SUMS(early_sets_q) &&
              `SUMS(early_overflow_q) && `SUMS(lc_valid) && `SUMS(lc_centre) && `SUMS(lc_overflow) &&
              `SUMS(lc_count) && `SUMS(lc_size));
  end

  // OUTPUTS AGREE
  // A centre may differ only where its valid bit is 0.
  always_comb begin
    assert (counts[0] == counts[1]);
    assert (cluster_valid[0] == cluster_valid[1]);
    for (int cluster = 0; cluster < MAX_CLUSTERS; cluster++) begin
      if (cluster_valid[0][cluster])
        assert (cluster_centre[0][6*cluster +: 6] == cluster_centre[1][6*cluster +: 6]);
    end
    assert (sums[0] == sums[1]);
    assert (lc_valid[0] == lc_valid[1]);
    for (int cluster = 0; cluster < LANES * MAX_CLUSTERS; cluster++) begin
      if (lc_valid[0][cluster])
        assert (lc_centre[0][6*cluster +: 6] == lc_centre[1][6*cluster +: 6]);
    end
  end

endmodule
