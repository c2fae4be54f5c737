// Large-cluster lists of each stub's own and neighbour sector, one half per cycle.
module csv_crossbar
  import csv_pkg::*;
(
  input  logic                                        clk,

  // PARTITIONS
  input  logic [SECTORS-1:0][3*MAX_CLUSTERS-1:0]     lc_valid,
  input  logic [SECTORS-1:0][18*MAX_CLUSTERS-1:0]    lc_centre,

  // SELECTS, CYCLES C+5 AND C+6
  input  logic [2*STUBS-1:0]                          sector,
  input  logic [STUBS-1:0]                            neighbour_enable,
  input  logic [STUBS-1:0]                            neighbour_select,

  // CHECKER INPUT REGISTER
  output logic [STUBS-1:0][3*MAX_CLUSTERS-1:0]       own_valid,
  output logic [STUBS-1:0][18*MAX_CLUSTERS-1:0]      own_centre,
  output logic [STUBS-1:0][3*MAX_CLUSTERS-1:0]       neighbour_valid,
  output logic [STUBS-1:0][18*MAX_CLUSTERS-1:0]      neighbour_centre
);

  logic [STUBS-1:0][3*MAX_CLUSTERS-1:0]    own_valid_next;
  logic [STUBS-1:0][18*MAX_CLUSTERS-1:0]   own_centre_next;
  logic [STUBS-1:0][3*MAX_CLUSTERS-1:0]    neighbour_valid_next;
  logic [STUBS-1:0][18*MAX_CLUSTERS-1:0]   neighbour_centre_next;

  // SECTOR SELECT
  for (genvar stub = 0; stub < STUBS; stub++) begin : g_stub
    logic [1:0] own;
    logic [1:0] neighbour;
    logic       present;

    assign own       = sector[2*stub +: 2];
    assign neighbour = neighbour_select[stub] ? own + 2'd1 : own - 2'd1;

    // No neighbour beyond sectors 0 and 3
    assign present = neighbour_enable[stub] && (neighbour_select[stub] ? (own != 2'd3) : (own != 2'd0));

    assign own_valid_next[stub]        = lc_valid[own];
    assign own_centre_next[stub]       = lc_centre[own];
    assign neighbour_valid_next[stub]  = lc_valid[neighbour] & {3*MAX_CLUSTERS{present}};
    assign neighbour_centre_next[stub] = lc_centre[neighbour];
  end

  // CHECKER INPUT REGISTER
  always_ff @(posedge clk) begin
    own_valid        <= own_valid_next;
    own_centre       <= own_centre_next;
    neighbour_valid  <= neighbour_valid_next;
    neighbour_centre <= neighbour_centre_next;
  end

endmodule
