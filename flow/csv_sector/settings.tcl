# FLOORPLAN
set utilization 0.50
set aspect 2.0                  ;# core width over height
set allowance 0.32              ;# taps, port buffers, clock tree, repair, hold and antenna cells over the scan netlist
set core_margin {10.12 10.88}   ;# x, y between die and core

# PINS
set pin_layer met3

# POWER GRID
set strap_layer met4
set strap_width 1.6
set strap_pitch 40.48
set tap_distance 14

# PLACEMENT
set place_density 0.62

# ROUTING
set min_layer met1
set clock_min_layer met3
set max_layer met4
# Share of each layer kept free in global routing. Only met1 and met3 run
# east-west, and the east-west wiring needs most of both, so more than the
# platform's 0.2 on met1 overflows.
set route_adjustment {met1 0.2 met2 0.2 met3 0.2 met4 0.2}

# SCAN CHAINS
set scan_chains {{clk 0} {clk 1}}   ;# clock and port bit of each chain
