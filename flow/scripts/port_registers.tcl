# Port registers beside their pins

# Move the register behind each output port of PORT_REGISTER_PORTS, with the
# buffers between them, next to its pin. The traffic manager budget leaves
# 359 ps from T3 to the pin, too little for the wire from wherever the placer
# balanced T3 between the slices and the pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match $::env(PORT_REGISTER_PORTS) $name] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }

  # Follow the port's net back through its buffers and inverters to the register
  set net [$bterm getNet]
  set chain {}
  set register ""
  while {$register eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      set register $driver
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$register eq ""} {
    continue
  }

  # Put the register and its buffers at the pin's height, just inside the core
  set pin [$bterm getBBox]
  foreach inst [concat $chain [list $register]] {
    set master [$inst getMaster]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
  incr moved
}
puts "Port registers: $moved moved beside their pins"
