// Crossing sums, overflow and the partition output register.
module csv_accumulator
  import csv_pkg::*;
(
  input  logic                              clk,

  // LANES
  input  logic [LANES*MAX_CLUSTERS-1:0]     cluster_valid,    // E3
  input  logic [6*LANES*MAX_CLUSTERS-1:0]   cluster_centre,   // E3 to E4
  input  logic [6*LANES-1:0]                run_count,        // E1 to E2
  input  logic [7*LANES-1:0]                set_count,        // E1 to E2
  input  logic [LANES-1:0]                  overflow,         // E1 to E2

  // LARGE CLUSTERS
  output logic [LANES*MAX_CLUSTERS-1:0]     lc_valid,
  output logic [6*LANES*MAX_CLUSTERS-1:0]   lc_centre,
  output logic [5:0]                        lc_overflow,
  output logic [7:0]                        lc_count,
  output logic [8:0]                        lc_size
);

  logic [6:0]        half_runs;
  logic [7:0]        half_sets;
  logic [6:0]        half_runs_q;
  logic [7:0]        half_sets_q;
  logic [LANES-1:0]  half_overflow_q;
  logic [6:0]        late_runs_q;
  logic [7:0]        late_sets_q;
  logic [LANES-1:0]  late_overflow_q;
  logic [6:0]        early_runs_q;
  logic [7:0]        early_sets_q;
  logic [LANES-1:0]  early_overflow_q;

  // LANE SUMS
  always_comb begin
    half_runs = '0;
    half_sets = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      half_runs = half_runs + 7'(run_count[6*lane +: 6]);
      half_sets = half_sets + 8'(set_count[7*lane +: 7]);
    end
  end

  // HALF PIPELINE
  always_ff @(posedge clk) begin
    half_runs_q <= half_runs;
    half_sets_q <= half_sets;
    half_overflow_q <= overflow;
    late_runs_q <= half_runs_q;
    late_sets_q <= half_sets_q;
    late_overflow_q <= half_overflow_q;
    early_runs_q <= late_runs_q;
    early_sets_q <= late_sets_q;
    early_overflow_q <= late_overflow_q;
  end

  // E4 OUTPUT REGISTER
  // Half 1 is in the late registers and half 0 one step behind, so the sums are right in cycle c+6 only.
  always_ff @(posedge clk) begin
    lc_valid <= cluster_valid;
    lc_centre <= cluster_centre;
    lc_overflow <= {late_overflow_q, early_overflow_q};
    lc_count <= 8'(late_runs_q) + 8'(early_runs_q);
    lc_size <= 9'(late_sets_q) + 9'(early_sets_q);
  end

endmodule
