# RELEASE 1.2 ON RELEASE 1.1'S ROUTED TOP (CONTROL BIT 2, BOTH HALVES OF THE STACK)
# Spare cells that reach their logic, as in the metal-only mapping, and new
# cells for each checker's term beside its veto register. Each line names the
# cell, the nets its pins join and why. Pins left out of a spare keep their
# tie. A flop's Q net takes the name of the register that it becomes.

# CONTROL BIT 2
# On clk, so a write loads it through the mux on the control gate's enable.
# net8144 is a buffered copy of wdata_q[2] that passes the cluster.
spare spare_sector2_sdfrtp_1 {D eco_both_halves_next RESET_B net6324 Q u_regs.both_halves} \
  "register of CONTROL bit 2, reset with bit 0 by the core reset"
# The control gate's enable comes from an o21ai_0 beside the gate, which the
# mux's pin and wire broke (a trial read 48 fF on its 26.6 fF limit and
# 2.6 ns of slew at ss); a new buffer beside that driver feeds the mux.
cell eco_control_enable_buf buf_2 {A u_regs.u_gate_control.enable X eco_control_enable} \
  {driver:u_regs.u_gate_control.enable} "CONTROL's write enable to sector2's mux"
spare spare_sector2_mux2_1 {S eco_control_enable A0 u_regs.both_halves A1 net8144 X eco_both_halves_next} \
  "loads the bit on a write of CONTROL"
spare spare_sector2_buf_1 {A u_regs.both_halves X eco_both_halves_far} \
  "drives the bit to the first pipeline stage"

# READ-BACK
# response_rdata[2] takes select_control & both_halves in addition to its
# present value, when no threshold, status or overflow read and no late
# capture loads the word, as the read value's order of selects gives. The
# gates stand in the cluster beside the select registers' buffers.
spare spare_sector2_o21ai_1 {A1 net5965 A2 net5966 B1 spare_sector2_high Y eco_read_other_n} \
  "no threshold or status read (net5965 and net5966 buffer the two selects)"
spare spare_sector2_nor2_1 {A net5967 B net9735 Y eco_read_free} \
  "no overflow read and no late capture (net5967 and net9735 buffer the two)"
spare spare_sector2_nand2_1 {A eco_read_other_n B eco_read_free Y eco_read_busy} \
  "another source loads bit 2"
spare spare_sector2_nand2_2 {A net5972 B u_regs.both_halves Y eco_read_control_n} \
  "select_control & both_halves, inverted (net5972 buffers select_control)"
spare spare_sector2_nor2_2 {A eco_read_busy B eco_read_control_n Y eco_read_bit} \
  "read value of bit 2 from CONTROL"
# The bit joins the other sources of read data bit 2 (_00368_) in a new OR
# beside the register and their driver, about 180 um from the cluster. Joined
# in the cluster's a21oi and inverter instead, the read path from the SRAM
# went out to the cluster and back and missed setup at ss by 0.140 ns, and by
# 0.161 ns with a buffer on the way out; the cluster's buf_8 carries the bit
# back instead, off that path.
spare spare_sector2_buf_2 {A eco_read_bit X eco_read_bit_far} \
  "drives the read value of bit 2 to the register, about 180 um (buf_8)"
cell eco_read_next_or or2_2 {A eco_read_bit_far B _00368_ X eco_read_next} \
  [list driver:_00368_ {u_regs.response_rdata\[2\]$_DFF_P_}] \
  "next value of response_rdata\[2\]: the bit or the other sources"
reconnect {u_regs.response_rdata\[2\]$_DFF_P_} D eco_read_next \
  "read data bit 2 now includes CONTROL bit 2"

# PIPELINE OF THE BIT
# Each stage loads when its slot token is high, at the edge at which the veto
# enable's stage of the same name loads. A spare buffer beside each stage's
# flop drives the next stage, so that the flop's Q keeps its short load and
# its scan hop.
#
# The tokens of E3, E4 and E6 come from slot_delay registers 86 to 422 um
# from the stage's spare mux; joined to the mux directly, their nets read
# 1.000, 1.026 and 0.930 ns of slew at ss on placement parasitics (a trial
# of this stage on the top's clock-tree database) against the 1.0 ns limit.
# A new buffer beside each token's register drives the wire to the mux
# instead, so that the token's own net gains one input beside its driver.
cell eco_slot_stage3_buf buf_2 {A {slot_stage\[3\]} X eco_slot_stage3} \
  {{u_stub_input.slot_delay\[3\]$_DFF_PN0_}} "E3 token to grid21's mux, 86 um"
cell eco_slot_stage4_buf buf_4 {A {slot_stage\[4\]} X eco_slot_stage4} \
  {{u_stub_input.slot_delay\[4\]$_DFF_PN0_}} "E4 token to grid20's mux, 388 um"
cell eco_slot_stage6_buf buf_4 {A {g_checker\[0\].u_checker.half_first} X eco_slot_stage6} \
  {{u_stub_input.slot_delay\[6\]$_DFF_PN0_}} "E6 token to mapb0's mux, 422 um"
spare spare_grid30_mux2_1 {S net6421 A0 u_stub_input.both_halves_e0 A1 eco_both_halves_far X eco_both_halves_e0_next} \
  "E0 snapshot on slot_stage\[0\]"
spare spare_grid30_sdfxtp_1 {D eco_both_halves_e0_next Q u_stub_input.both_halves_e0} \
  "E0 register of the bit"
spare spare_grid30_buf_1 {A u_stub_input.both_halves_e0 X eco_both_halves_e0_far} \
  "drives E0 to the E1 stage, 314 um away"
spare spare_mapa1_mux2_1 {S {slot_stage\[1\]} A0 u_stub_input.both_halves_e1 A1 eco_both_halves_e0_far X eco_both_halves_e1_next} \
  "E1 stage on slot_stage\[1\]"
spare spare_mapa1_sdfxtp_1 {D eco_both_halves_e1_next Q u_stub_input.both_halves_e1} \
  "E1 register of the bit"
spare spare_mapa1_buf_1 {A u_stub_input.both_halves_e1 X eco_both_halves_e1_far} \
  "drives E1 to the E3 stage, 341 um away"
spare spare_grid21_mux2_1 {S eco_slot_stage3 A0 u_stub_input.both_halves_e3 A1 eco_both_halves_e1_far X eco_both_halves_e3_next} \
  "E3 stage on slot_stage\[3\], through eco_slot_stage3_buf"
spare spare_grid21_sdfxtp_1 {D eco_both_halves_e3_next Q u_stub_input.both_halves_e3} \
  "E3 register of the bit"
spare spare_grid21_buf_1 {A u_stub_input.both_halves_e3 X eco_both_halves_e3_far} \
  "drives E3 to the E4 stage, 323 um away"
spare spare_grid20_mux2_1 {S eco_slot_stage4 A0 u_stub_input.both_halves_e4 A1 eco_both_halves_e3_far X eco_both_halves_e4_next} \
  "E4 stage on slot_stage\[4\], through eco_slot_stage4_buf"
spare spare_grid20_sdfxtp_1 {D eco_both_halves_e4_next Q u_stub_input.both_halves_e4} \
  "E4 register of the bit"
spare spare_grid20_buf_2 {A u_stub_input.both_halves_e4 X eco_both_halves_e4_far} \
  "drives E4 to the E6 stage, 596 um away (buf_8)"
spare spare_mapb0_mux2_1 {S eco_slot_stage6 A0 u_stub_input.both_halves A1 eco_both_halves_e4_far X eco_both_halves_e6_next} \
  "E6 stage on slot_stage\[6\], which checker 0's half_first register holds, through eco_slot_stage6_buf"
spare spare_mapb0_sdfxtp_1 {D eco_both_halves_e6_next Q u_stub_input.both_halves} \
  "E6 register of the bit, read by the four checkers"
spare spare_mapb0_buf_2 {A u_stub_input.both_halves X eco_both_halves_checkers} \
  "drives the bit to the four checkers' veto registers (buf_8)"

# CHECKERS
# veto D = decision & !(both_halves & !(early & late)), where early and late
# are the OR of the three hit registers of each half. Each OR gate stands
# among the pins that its inputs already reach, and the veto register, so
# that the hit registers' nets grow little; the rest stand beside the veto
# register.
proc checker_term {index} {
  set unit [string map [list K $index] {g_checker\[K\].u_checker}]
  set veto "$unit.veto\$_DFF_P_"
  foreach half {early late} {
    set hits [lmap bit {0 1 2} {string map [list U $unit H $half B $bit] {U.hit_H\[B\]}}]
    cell eco_checker${index}_$half or3_2 [list A [lindex $hits 0] B [lindex $hits 1] C [lindex $hits 2] X eco_checker${index}_$half] \
      [concat [lmap hit $hits {expr {"net:$hit"}}] [list $veto]] \
      "checker $index: a hit in the $half half"
  }
  cell eco_checker${index}_halves_n nand2_1 [list A eco_checker${index}_early B eco_checker${index}_late Y eco_checker${index}_halves_n] \
    [list $veto] "checker $index: not hits in both halves"
  cell eco_checker${index}_term nand2_1 [list A eco_both_halves_checkers B eco_checker${index}_halves_n Y eco_checker${index}_term] \
    [list $veto] "checker $index: the bit allows the veto"
  cell eco_checker${index}_veto_next and2_1 [list A $unit.decision B eco_checker${index}_term X eco_checker${index}_veto_next] \
    [list $veto] "checker $index: decision with the new term"
  reconnect $veto D eco_checker${index}_veto_next "checker $index veto register"
}

foreach index {0 1 2 3} {
  checker_term $index
}
