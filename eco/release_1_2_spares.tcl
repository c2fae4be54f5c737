# SPARE CELLS OF RELEASE 1.2 (CONTROL BIT 2, BOTH HALVES OF THE STACK)
# Each line names a spare of release 1.1's top, the nets its pins join and
# why. Pins left out keep their tie. A flop's Q net takes the name of the
# register that it becomes. The cluster of each group is the nearest one
# that still holds the cells the group needs.

# CONTROL BIT 2
# On clk, so a write loads it through the mux on the control gate's enable.
# net8144 is a buffered copy of wdata_q[2] that passes the cluster.
spare spare_sector2_sdfrtp_1 {D eco_both_halves_next RESET_B net6324 Q u_regs.both_halves} \
  "register of CONTROL bit 2, reset with bit 0 by the core reset"
spare spare_sector2_mux2_1 {S u_regs.u_gate_control.enable A0 u_regs.both_halves A1 net8144 X eco_both_halves_next} \
  "loads the bit on a write of CONTROL"
spare spare_sector2_buf_1 {A u_regs.both_halves X eco_both_halves_far} \
  "drives the bit to the read-back and the first pipeline stage"

# READ-BACK
# response_rdata[2] takes select_control & both_halves & !late_capture in
# addition to its present value, two gates behind its old driver.
spare spare_mapa1_nand2_1 {A net5972 B eco_both_halves_far Y eco_read_control_n} \
  "select_control & both_halves, inverted"
spare spare_mapa1_nor2_1 {A eco_read_control_n B net9735 Y eco_read_bit} \
  "read value of bit 2 unless a late capture loads the word"
spare spare_mapa1_nor2_2 {A _00368_ B eco_read_bit Y eco_read_next_n} \
  "joins the bit to the other sources of read data bit 2"
spare spare_mapa1_inv_1 {A eco_read_next_n Y eco_read_next} \
  "next value of response_rdata[2]"
reconnect {u_regs.response_rdata\[2\]$_DFF_P_} D eco_read_next \
  "read data bit 2 now includes CONTROL bit 2"

# PIPELINE OF THE BIT
# Each stage loads when its slot token is high, at the edge at which the
# veto enable's stage of the same name loads.
spare spare_grid30_mux2_1 {S net6421 A0 u_stub_input.both_halves_e0 A1 eco_both_halves_far X eco_both_halves_e0_next} \
  "E0 snapshot on slot_stage[0]"
spare spare_grid30_sdfxtp_1 {D eco_both_halves_e0_next Q u_stub_input.both_halves_e0} \
  "E0 register of the bit"
spare spare_mapa1_mux2_1 {S {slot_stage\[1\]} A0 u_stub_input.both_halves_e1 A1 u_stub_input.both_halves_e0 X eco_both_halves_e1_next} \
  "E1 stage on slot_stage[1]"
spare spare_mapa1_sdfxtp_1 {D eco_both_halves_e1_next Q u_stub_input.both_halves_e1} \
  "E1 register of the bit"
spare spare_grid21_mux2_1 {S {slot_stage\[3\]} A0 u_stub_input.both_halves_e3 A1 u_stub_input.both_halves_e1 X eco_both_halves_e3_next} \
  "E3 stage on slot_stage[3]"
spare spare_grid21_sdfxtp_1 {D eco_both_halves_e3_next Q u_stub_input.both_halves_e3} \
  "E3 register of the bit"
spare spare_grid20_mux2_1 {S {slot_stage\[4\]} A0 u_stub_input.both_halves_e4 A1 u_stub_input.both_halves_e3 X eco_both_halves_e4_next} \
  "E4 stage on slot_stage[4]"
spare spare_grid20_sdfxtp_1 {D eco_both_halves_e4_next Q u_stub_input.both_halves_e4} \
  "E4 register of the bit"
spare spare_mapb0_mux2_1 {S {g_checker\[0\].u_checker.half_first} A0 u_stub_input.both_halves A1 u_stub_input.both_halves_e4 X eco_both_halves_e6_next} \
  "E6 stage on slot_stage[6], beside the veto enable's checker register"
spare spare_mapb0_sdfxtp_1 {D eco_both_halves_e6_next Q u_stub_input.both_halves} \
  "E6 register of the bit, read by the four checkers"
spare spare_mapb0_buf_2 {A u_stub_input.both_halves X eco_both_halves_checkers} \
  "drives the bit to the four checker clusters"

# CHECKERS
# veto D = decision & (!both_halves | (early & late)), where early is
# !(!e0 & !(e1 | e2)) and late likewise, each half using an inverted hit bit
# that the netlist already holds.
spare spare_grid21_nor2_1 {A {g_checker\[0\].u_checker.hit_early\[1\]} B {g_checker\[0\].u_checker.hit_early\[2\]} Y eco_checker0_early_n} \
  "checker 0: no hit in layers 1 and 2"
spare spare_grid21_nand2_1 {A _07732_ B eco_checker0_early_n Y eco_checker0_early} \
  "checker 0: a hit in layers 0 to 2"
spare spare_grid21_nor2_2 {A {g_checker\[0\].u_checker.hit_late\[0\]} B {g_checker\[0\].u_checker.hit_late\[1\]} Y eco_checker0_late_n} \
  "checker 0: no hit in layers 3 and 4"
spare spare_grid21_nand2_2 {A _07750_ B eco_checker0_late_n Y eco_checker0_late} \
  "checker 0: a hit in layers 3 to 5"
spare spare_grid21_o21ai_1 {A1 eco_checker0_early B1 eco_checker0_late Y eco_checker0_halves_n} \
  "checker 0: not both halves (A2 stays tied low)"
spare spare_grid21_inv_1 {A {g_checker\[0\].u_checker.decision} Y eco_checker0_decision_n} \
  "checker 0: inverted present decision"
spare spare_grid21_a21oi_1 {A1 eco_both_halves_checkers A2 eco_checker0_halves_n B1 eco_checker0_decision_n Y eco_checker0_veto_next} \
  "checker 0: decision with the new term"
reconnect {g_checker\[0\].u_checker.veto$_DFF_P_} D eco_checker0_veto_next "checker 0 veto register"

spare spare_grid20_nor2_1 {A {g_checker\[1\].u_checker.hit_early\[1\]} B {g_checker\[1\].u_checker.hit_early\[2\]} Y eco_checker1_early_n} \
  "checker 1: no hit in layers 1 and 2"
spare spare_grid20_nand2_1 {A _07706_ B eco_checker1_early_n Y eco_checker1_early} \
  "checker 1: a hit in layers 0 to 2"
spare spare_grid20_nor2_2 {A {g_checker\[1\].u_checker.hit_late\[1\]} B {g_checker\[1\].u_checker.hit_late\[2\]} Y eco_checker1_late_n} \
  "checker 1: no hit in layers 4 and 5"
spare spare_grid20_nand2_2 {A _07707_ B eco_checker1_late_n Y eco_checker1_late} \
  "checker 1: a hit in layers 3 to 5"
spare spare_grid20_o21ai_1 {A1 eco_checker1_early B1 eco_checker1_late Y eco_checker1_halves_n} \
  "checker 1: not both halves (A2 stays tied low)"
spare spare_grid20_inv_1 {A {g_checker\[1\].u_checker.decision} Y eco_checker1_decision_n} \
  "checker 1: inverted present decision"
spare spare_grid20_a21oi_1 {A1 eco_both_halves_checkers A2 eco_checker1_halves_n B1 eco_checker1_decision_n Y eco_checker1_veto_next} \
  "checker 1: decision with the new term"
reconnect {g_checker\[1\].u_checker.veto$_DFF_P_} D eco_checker1_veto_next "checker 1 veto register"

spare spare_mapb0_nor2_1 {A {g_checker\[2\].u_checker.hit_early\[1\]} B {g_checker\[2\].u_checker.hit_early\[2\]} Y eco_checker2_early_n} \
  "checker 2: no hit in layers 1 and 2"
spare spare_mapb0_nand2_1 {A _07681_ B eco_checker2_early_n Y eco_checker2_early} \
  "checker 2: a hit in layers 0 to 2"
spare spare_mapb0_nor2_2 {A {g_checker\[2\].u_checker.hit_late\[0\]} B {g_checker\[2\].u_checker.hit_late\[1\]} Y eco_checker2_late_n} \
  "checker 2: no hit in layers 3 and 4"
spare spare_mapb0_nand2_2 {A _07699_ B eco_checker2_late_n Y eco_checker2_late} \
  "checker 2: a hit in layers 3 to 5"
spare spare_mapb0_o21ai_1 {A1 eco_checker2_early B1 eco_checker2_late Y eco_checker2_halves_n} \
  "checker 2: not both halves (A2 stays tied low)"
spare spare_mapb0_inv_1 {A {g_checker\[2\].u_checker.decision} Y eco_checker2_decision_n} \
  "checker 2: inverted present decision"
spare spare_mapb0_a21oi_1 {A1 eco_both_halves_checkers A2 eco_checker2_halves_n B1 eco_checker2_decision_n Y eco_checker2_veto_next} \
  "checker 2: decision with the new term"
reconnect {g_checker\[2\].u_checker.veto$_DFF_P_} D eco_checker2_veto_next "checker 2 veto register"

spare spare_grid11_nor2_1 {A {g_checker\[3\].u_checker.hit_early\[1\]} B {g_checker\[3\].u_checker.hit_early\[2\]} Y eco_checker3_early_n} \
  "checker 3: no hit in layers 1 and 2"
spare spare_grid11_nand2_1 {A _07765_ B eco_checker3_early_n Y eco_checker3_early} \
  "checker 3: a hit in layers 0 to 2"
spare spare_grid11_nor2_2 {A {g_checker\[3\].u_checker.hit_late\[0\]} B {g_checker\[3\].u_checker.hit_late\[1\]} Y eco_checker3_late_n} \
  "checker 3: no hit in layers 3 and 4"
spare spare_grid11_nand2_2 {A _07816_ B eco_checker3_late_n Y eco_checker3_late} \
  "checker 3: a hit in layers 3 to 5"
spare spare_grid11_o21ai_1 {A1 eco_checker3_early B1 eco_checker3_late Y eco_checker3_halves_n} \
  "checker 3: not both halves (A2 stays tied low)"
spare spare_grid11_inv_1 {A {g_checker\[3\].u_checker.decision} Y eco_checker3_decision_n} \
  "checker 3: inverted present decision"
spare spare_grid11_a21oi_1 {A1 eco_both_halves_checkers A2 eco_checker3_halves_n B1 eco_checker3_decision_n Y eco_checker3_veto_next} \
  "checker 3: decision with the new term"
reconnect {g_checker\[3\].u_checker.veto$_DFF_P_} D eco_checker3_veto_next "checker 3 veto register"
