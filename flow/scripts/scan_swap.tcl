# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its muxed scan twin of the same drive and Vt
# scan_replace crashes on this kit, so the swap is done in the database.
# Each SI takes its own flop's output until the chains are stitched by location
# after global placement, so no constant net spans the block while it is placed.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge variant]} {
    continue
  }
  set twin [$db findMaster SDF$edge$variant]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  set output [dict get $nets QN]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "Scan swap: $swapped flops replaced by muxed scan flops"

# Stop on any register left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 902 "Registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}
