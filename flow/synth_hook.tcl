# Clock gates are instantiated cells, and no pass may merge or drop them.
setattr -set keep 1 t:sky130_fd_sc_hd__sdlclkp_*

# The front end leaves the partition's generate variable on each black-box
# instance as a parameter, which no netlist reader downstream accepts.
setparam -unset lane t:csv_sector
