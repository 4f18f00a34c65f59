# Slice power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, ending on M6 straps that are the slice's supply pins
# M5 and M6 straps both at a pitch of 5.4 um. With M6 at 10.8 um the drop
# over the full-load window of the workload run was 0.53% (VDD) and 0.56%
# (VSS) against the 0.5% share, worst at the clock buffers above the upper
# tuple banks, which then reached M6 through up to 5.4 um of M5 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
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

