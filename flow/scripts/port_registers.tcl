# ===========================================================================
# port_registers.tcl : output registers held at their pins
# ===========================================================================

# An output has 30% of the period from the clock to its pin, so the register
# that drives it must stand at the pin. The global placer would pull it
# towards its input logic instead. Each register found behind an output named
# in LAYOUT_PORT_REGISTERS, through at most three buffers or inverters, is
# placed at the pin and held there for global placement; release_keepouts.tcl
# frees it for legalization. Scan outputs are left out, because a chain can
# end on any register.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]

proc single_input_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  set net [[lindex $inputs 0] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Pins by their registers
set placed 0
set registers [dict create]
set patterns [expr {[info exists ::env(LAYOUT_PORT_REGISTERS)] ? $::env(LAYOUT_PORT_REGISTERS) : ""}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set wanted 0
  foreach pattern $patterns {
    if {[string match $pattern [$bterm getName]]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  for {set depth 0} {$depth < 4 && $driver ne "NULL"} {incr depth} {
    if {[is_register $driver]} {
      break
    }
    set driver [single_input_driver $driver]
  }
  if {$driver eq "NULL" || ![is_register $driver]} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  dict lappend registers [$driver getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each register at the mean of its pins, inside the core
dict for {name points} $registers {
  set inst [$block findInst $name]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  set master [$inst getMaster]
  set x [expr {min(max($x / $count, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
  set y [expr {min(max($y / $count, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus FIRM
  odb::dbBoolProperty_create $inst held_port_register 1
  incr placed
}
utl::info FLW 971 "$placed output registers held at their pins"
