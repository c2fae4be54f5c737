# FLOORPLAN
set core_margin {10.12 10.88}   ;# x, y between die and core
set edge_margin 40.0            ;# north and south of the macro columns
set partition_inset 30.0        ;# west die edge to the partitions
set channel 40.0                ;# between partitions
set logic_column 390.0          ;# least width between partitions and SRAMs
set band 80.0                   ;# between the SRAMs of one copy
set gap 60.0                    ;# between the two copies
set east_strip 60.0             ;# SRAMs to the east die edge
set halo 5.0                    ;# keep-out around every macro
set sram_orient {a0 MX b0 R0 a1 MX b1 R0}
set max_aspect 1.2
set min_aspect 1.0

# PINS
set pin_layer met3
set north_layer met2

# POWER GRID
set strap_width 1.6
set met4_pitch 40.48
set met5_pitch 40.8
set tap_distance 14

# PLACEMENT
set place_density 0.55
# Signal nets are buffered at placement so that no wire between two buffers
# runs longer than this (um): such a wire into one gate needs at most a diode
# beside its sink, where longer ones took piles of diodes after routing that
# broke the slew limit.
set max_wire_length 400

# ROUTING
set min_layer met1
set clock_min_layer met3
set max_layer met5
set route_adjustment {met1 0.2 met2 0.2 met3 0.2 met4 0.2 met5 0.2}   ;# share of each layer kept free in global routing

# SCAN CHAINS
# Bits 0 to 7 pass through the partitions' own chains.
set scan_chains {{clk 8} {clk 9} {clk 10} {clk 11} {aclk 12}}   ;# clock and port bit of each chain

# CLOCK TREE
set clock_target 3.5   ;# ns at the slow corner, top registers and map macros
set max_insertion 6.0  ;# ns, the specification's limit at every corner
set max_skew 0.8       ;# ns, across both levels

# ECO
# Hold at tt_025C_1v80 came 0.011 ns short where ff kept 0.012 ns after a
# 0.02 ns margin, so the top repairs hold with a wider margin.
set eco_hold_margin 0.05
