// Window test, hit-layer count and veto of one stub slot.
module csv_checker
  import csv_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          half_first,      // cycle c+6
  input  logic                          load,            // cycle c+8

  // CHECKER INPUT REGISTER
  input  logic [3*MAX_CLUSTERS-1:0]     own_valid,
  input  logic [18*MAX_CLUSTERS-1:0]    own_centre,
  input  logic [3*MAX_CLUSTERS-1:0]     neighbour_valid,
  input  logic [18*MAX_CLUSTERS-1:0]    neighbour_centre,

  // WINDOW, CYCLES C+6 AND C+7
  input  logic [7*LAYERS-1:0]           window_lower,
  input  logic [7*LAYERS-1:0]           window_upper,
  input  logic                          map_valid,

  // DECISION, CYCLE C+8
  input  logic                          veto_enable,
  input  logic [2:0]                    min_layers,
  input  logic                          live,

  // RESULT, CYCLES C+9 AND C+10
  output logic [2:0]                    layers,
  output logic                          veto
);

  logic [LANES-1:0]  hit_now;
  logic [LANES-1:0]  hit_late;        // layers 3 to 5 in cycle c+8
  logic [LANES-1:0]  hit_early;       // layers 0 to 2 in cycle c+8
  logic [2:0]        count;
  logic              decision;
  logic              clock_result;

  // WINDOW TEST
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0]                  lower;
    logic [6:0]                  upper;
    logic [2*MAX_CLUSTERS-1:0]   in_window;

    assign lower = half_first ? window_lower[7*lane +: 7] : window_lower[7*(lane + LANES) +: 7];
    assign upper = half_first ? window_upper[7*lane +: 7] : window_upper[7*(lane + LANES) +: 7];

    for (genvar cluster = 0; cluster < MAX_CLUSTERS; cluster++) begin : g_cluster
      logic [6:0] own;
      logic [6:0] neighbour;

      assign own       = {1'b0, own_centre[6*(MAX_CLUSTERS*lane + cluster) +: 6]};
      assign neighbour = {1'b0, neighbour_centre[6*(MAX_CLUSTERS*lane + cluster) +: 6]};

      assign in_window[cluster] = own_valid[MAX_CLUSTERS*lane + cluster] && (own >= lower) && (own < upper);
      assign in_window[MAX_CLUSTERS + cluster] = neighbour_valid[MAX_CLUSTERS*lane + cluster] && (neighbour >= lower) && (neighbour < upper);
    end

    // A stub from an invalid map hits no layer
    assign hit_now[lane] = map_valid && (|in_window);
  end

  // LAYER HITS
  always_ff @(posedge clk) begin
    hit_late  <= hit_now;
    hit_early <= hit_late;
  end

  // COUNT AND VETO
  always_comb begin
    count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = count + {2'b00, hit_early[lane]} + {2'b00, hit_late[lane]};
    end
  end

  assign decision = veto_enable && live && (min_layers != 3'd0) && (count >= min_layers);

  csv_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (clock_result)
  );

  always_ff @(posedge clock_result) begin
    layers <= count;
    veto   <= decision;
  end

endmodule
