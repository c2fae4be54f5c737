# MAP MACRO PINS
# A buffer beside every signal pin of the map macros (see macro_buffers.tcl),
# 3 um outside their halo. The review's R8 case asks for a cell within 100 um
# of each dout0 pin, and the macros' inputs fail the slew limit and the antenna
# rule when driven across the die. The cells are not marked do-not-touch: the
# resizer then stops on any net that ends at one of them (RSZ-3006).
source flow/csv_top/macro_buffers.tcl
set ::macro_pin_buffers {}
puts "[buffer_macro_pins sky130_sram_2kbyte_1rw1r_32x512_8 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 [expr {$halo + 3.0}]] buffers beside the map macros' pins"
