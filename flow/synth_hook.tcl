# Clock gates are instantiated cells, and no pass may merge or drop them.
setattr -set keep 1 t:sky130_fd_sc_hd__sdlclkp_*
