# Slice power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, ending on M6 straps that are the slice's supply pins
# M5 straps at a pitch of 5.4 um, M6 strap pairs at 10.8 um, and three pairs
# between them where the full-load drop needs them. At the workload run's
# full-load window (23.6 mW), OpenROAD's solver on the routed slice of run E18
# read, fed at the top's M7 landings:
#   M6 at 5.4 um everywhere                                  0.39% VDD  0.43% VSS
#   M6 at 10.8 um                                            0.53%      0.56%
#   10.8 um, pairs added at 29.7 um full length and at
#   8.1 and 40.5 um from the west edge to x 105 um           0.44%      0.44%
# With M6 at 10.8 um alone the drop passed 0.5% in the client and tuple rows
# (x 0 to 100 um) and at the east end's result registers (y 27 um). Each
# added pair is a pin of the slice as the others are. The shortened pairs
# end at ::slice_pdn_added_east, where slice_pdn_trim.tcl (POST_PDN_TCL)
# cuts them after pdngen; the east part keeps those M6 tracks and M5 to M6
# vias for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
foreach offset {5.913 27.513 38.313} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $offset \
    -number_of_straps 1
}
# Centres of the pairs at 8.1 and 40.5 um (VSS first, as pdngen lays them
# from the core's lower edge at 2.16 um) and their east end
set ::slice_pdn_added_y(VSS) {8.073 40.473}
set ::slice_pdn_added_y(VDD) {8.457 40.857}
set ::slice_pdn_added_east 105
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid: M5 straps over each macro reach its M4 supply rails and rise to M6
# At a pitch of 5.4 um the drop peaked at a tuple bank's own supply pins
# (0.57% VDD, 0.60% VSS in run V9, against 0.5%), so the straps over the macros,
# where no signal is routed on M5, stand at half the core's pitch.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_masters [$master getName]
  }
}
# The core grid stops at each macro's halo, which is 2 um at a macro's sides,
# where its M4 pins need access, and none above and below:
# - With 2 um above, the core M5 straps over the committed array were trimmed
#   back to the first VSS rail they met, 0.5 um past the first row's VSS rail
#   at y 37.8 um, which then reached M5 only through 5 to 7 um of M1 and M2
#   rail (run V11: VSS 0.551% at clkbuf_leaf_22_clk_regs; VDD, whose rail
#   they crossed, 0.472%).
# - With 0.5 um above (run R6), the M6 strap at y 45.73 um, 0.08 um above
#   the upper tuple banks, still lay inside their halo and was cut over each
#   of them, so the rows above those banks reached M6 only 8.5 um higher up:
#   VSS 0.603% at clkbuf_1_0_0_clk_regs (106.27, 48.06 um) over tuple bank 3.
# With no halo above and below, that M6 strap runs over the banks and the
# core M5 straps start at the macro's edge, where they cross it.
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -halo {2.0 0.0 2.0 0.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

