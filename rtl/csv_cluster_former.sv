// Runs, large runs and the first kept large clusters of one layer.
module csv_cluster_former
  import csv_pkg::*;
(
  input  logic                       clk,
  input  logic [STRIPS-1:0]          strips,          // masked, E0 to E1
  input  logic [6:0]                 large_min,
  output logic [MAX_CLUSTERS-1:0]    cluster_valid,   // E3
  output logic [6*MAX_CLUSTERS-1:0]  cluster_centre,  // E3 to E4
  output logic [5:0]                 run_count,       // E1 to E2
  output logic [6:0]                 set_count,       // E1 to E2
  output logic                       overflow         // E1 to E2
);

  // The first PICKS large runs are picked in E2, the others from the remainder in E3.
  localparam int PICKS = (MAX_CLUSTERS + 1) / 2;
  localparam int LATE = MAX_CLUSTERS - PICKS;
  localparam int LEVELS = 7;                          // window sizes 1 to 64

  // POPULATION COUNT
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] partial [16];
    for (int i = 0; i < 16; i++) begin
      partial[i] = 5'(bits[i]);
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        partial[i] = partial[2*i] + partial[2*i+1];
      end
    end
    return partial[0];
  endfunction

  // PREFIX COUNT
  // Word r of the result marks the bits that have more than r set bits below them.
  function automatic logic [64*PICKS-1:0] count_below(input logic [63:0] bits);
    logic [63:0]          more_than [PICKS];          // more than r set bits up to here
    logic [64*PICKS-1:0]  result;
    logic                 merged;
    for (int row = 0; row < PICKS; row++) begin
      more_than[row] = '0;
    end
    more_than[0] = bits;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i++) begin
        if ((i & span) != 0) begin
          for (int row = PICKS - 1; row >= 0; row--) begin
            merged = more_than[row][i] | more_than[row][(i & ~(span - 1)) - 1];
            for (int low = 0; low < row; low++) begin
              merged = merged | (more_than[low][(i & ~(span - 1)) - 1] & more_than[row-1-low][i]);
            end
            more_than[row][i] = merged;
          end
        end
      end
    end
    for (int row = 0; row < PICKS; row++) begin
      result[64*row +: 64] = {more_than[row][62:0], 1'b0};
    end
    return result;
  endfunction

  // ONE-HOT TO POSITION
  function automatic logic [5:0] position(input logic [63:0] onehot);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      result = result | ({6{onehot[i]}} & 6'(i));
    end
    return result;
  endfunction

  logic [63:0]        starts;
  logic [63:0]        ends;
  logic [63:0]        window_end [LEVELS];
  logic [63:0]        window_start [LEVELS];
  logic [63:0]        reach_end [LEVELS+1];
  logic [63:0]        reach_start [LEVELS+1];
  logic [LEVELS-1:0]  tail_empty;
  logic [31:0]        start_pairs;

  logic [63:0]        large_starts_q;
  logic [63:0]        large_ends_q;
  logic [4:0]         run_part_q [2];
  logic [4:0]         set_part_q [4];

  // RUN EDGES
  assign starts = strips & ~{strips[62:0], 1'b0};
  assign ends = strips & ~{1'b0, strips[63:1]};

  // ALIGNED WINDOWS
  always_comb begin
    window_end[0] = strips;
    for (int level = 1; level < LEVELS; level++) begin
      window_end[level] = window_end[level-1] & (window_end[level-1] << (1 << (level - 1)));
    end
    for (int level = 0; level < LEVELS; level++) begin
      window_start[level] = window_end[level] >> ((1 << level) - 1);
    end
  end

  // LARGE-RUN REACH
  // Bit i of reach_end is 1 when the large_min strip pairs ending at i are all set, and reach_start mirrors it.
  // Each level adds a window of 2^level when that bit of large_min is set.
  always_comb begin
    reach_end[0] = '1;
    reach_start[0] = '1;
    for (int level = 0; level < LEVELS; level++) begin
      tail_empty[level] = (large_min & 7'((1 << level) - 1)) == 7'd0;
      for (int i = 0; i < 64; i++) begin
        logic lower;
        logic upper;
        lower = (i >= (1 << level)) ? reach_end[level][i-(1<<level)] : tail_empty[level];
        upper = (i + (1 << level) < 64) ? reach_start[level][i+(1<<level)] : tail_empty[level];
        reach_end[level+1][i] = large_min[level] ? (window_end[level][i] & lower) : reach_end[level][i];
        reach_start[level+1][i] = large_min[level] ? (window_start[level][i] & upper) : reach_start[level][i];
      end
    end
  end

  // RUN COUNT INPUT
  // Two adjacent strip pairs never both start a run, so one bit per pair is enough.
  always_comb begin
    for (int pair = 0; pair < 32; pair++) begin
      start_pairs[pair] = starts[2*pair] | starts[2*pair+1];
    end
  end

  // E1 REGISTER
  always_ff @(posedge clk) begin
    large_starts_q <= starts & reach_start[LEVELS];
    large_ends_q <= ends & reach_end[LEVELS];
    for (int part = 0; part < 2; part++) begin
      run_part_q[part] <= count_ones(start_pairs[16*part +: 16]);
    end
    for (int part = 0; part < 4; part++) begin
      set_part_q[part] <= count_ones(strips[16*part +: 16]);
    end
  end

  // LAYER COUNTS
  assign run_count = 6'(run_part_q[0]) + 6'(run_part_q[1]);
  assign set_count = 7'(set_part_q[0]) + 7'(set_part_q[1]) + 7'(set_part_q[2]) + 7'(set_part_q[3]);
  assign overflow = run_count > 6'(MAX_CLUSTERS);

  // SELECTION
  // Large runs are disjoint and ordered, so the n-th large start and the n-th large end belong to the same run.
  logic [63:0]  starts_rest_q;
  logic [63:0]  ends_rest_q;
  logic [5:0]   first [MAX_CLUSTERS];
  logic [5:0]   last [MAX_CLUSTERS];
  logic         found [MAX_CLUSTERS];
  logic [5:0]   early_first_q [PICKS];
  logic [5:0]   early_last_q [PICKS];
  logic         early_found_q [PICKS];
  logic [5:0]   first_q [MAX_CLUSTERS];
  logic [5:0]   last_q [MAX_CLUSTERS];

  for (genvar pass = 0; pass < 2; pass++) begin : g_pass
    logic [63:0]            starts_in;
    logic [63:0]            ends_in;
    logic [64*PICKS-1:0]    starts_below;
    logic [64*PICKS-1:0]    ends_below;

    if (pass == 0) begin : g_early
      assign starts_in = large_starts_q;
      assign ends_in = large_ends_q;
    end else begin : g_late
      assign starts_in = starts_rest_q;
      assign ends_in = ends_rest_q;
    end

    assign starts_below = count_below(starts_in);
    assign ends_below = count_below(ends_in);

    // LOWEST SET BITS
    for (genvar pick = 0; pick < (pass == 0 ? PICKS : LATE); pick++) begin : g_pick
      logic [63:0] start_onehot;
      logic [63:0] end_onehot;

      if (pick == 0) begin : g_lowest
        assign start_onehot = starts_in & ~starts_below[0 +: 64];
        assign end_onehot = ends_in & ~ends_below[0 +: 64];
      end else begin : g_higher
        assign start_onehot = starts_in & starts_below[64*(pick-1) +: 64] & ~starts_below[64*pick +: 64];
        assign end_onehot = ends_in & ends_below[64*(pick-1) +: 64] & ~ends_below[64*pick +: 64];
      end

      assign first[PICKS*pass+pick] = position(start_onehot);
      assign last[PICKS*pass+pick] = position(end_onehot);
      assign found[PICKS*pass+pick] = |end_onehot;
    end
  end

  // E2 REGISTER
  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < PICKS; cluster++) begin
      early_first_q[cluster] <= first[cluster];
      early_last_q[cluster] <= last[cluster];
      early_found_q[cluster] <= found[cluster];
    end
    starts_rest_q <= g_pass[0].starts_in & g_pass[0].starts_below[64*(PICKS-1) +: 64];
    ends_rest_q <= g_pass[0].ends_in & g_pass[0].ends_below[64*(PICKS-1) +: 64];
  end

  // E3 REGISTER
  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < MAX_CLUSTERS; cluster++) begin
      if (cluster < PICKS) begin
        first_q[cluster] <= early_first_q[cluster];
        last_q[cluster] <= early_last_q[cluster];
        cluster_valid[cluster] <= early_found_q[cluster];
      end else begin
        first_q[cluster] <= first[cluster];
        last_q[cluster] <= last[cluster];
        cluster_valid[cluster] <= found[cluster];
      end
    end
  end

  // CENTRES
  always_comb begin
    for (int cluster = 0; cluster < MAX_CLUSTERS; cluster++) begin
      cluster_centre[6*cluster +: 6] = 6'((7'(first_q[cluster]) + 7'(last_q[cluster])) >> 1);
    end
  end

endmodule
