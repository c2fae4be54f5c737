// Shared sizes of the cluster-size shower veto.
package csv_pkg;

  // SIZING
  localparam int MAX_CLUSTERS = 3;   // kept clusters per layer per crossing
  localparam int STRIPS = 64;        // strip pairs per layer
  localparam int LANES = 3;          // layers per half
  localparam int SECTORS = 4;
  localparam int STUBS = 4;
  localparam int LAYERS = 6;

  // SCAN
  localparam int SECTOR_CHAINS = 2;
  localparam int TOP_CHAINS = 4 * SECTOR_CHAINS + 5;

  // LATENCY
  localparam int LATENCY = 10;       // west input register to east output register

endpackage
