# usage: openroad -exit scripts/layout_boxes.tcl with ODB and BOXES in the environment
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# units by the instance names that synthesis keeps on registers and memories
set units {
  u_covariance covariance u_eigen eigen u_beam beam u_correlator correlator u_capture capture
  u_window capture u_result result u_regs control u_apb control u_sequencer control
  u_passthrough passthrough
}
proc unit_of_name {name} {
  if {[regexp {^(u_[a-z]+)} $name -> top] && [dict exists $::units $top]} {
    return [dict get $::units $top]
  }
  return ""
}

# Gates of the flat netlist carry no unit in their names, so each takes the unit that most of
# its neighbours through signal nets have, in a few passes outward from the registers.
set unit [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set found [unit_of_name [$inst getName]]
  if {$found ne ""} {
    dict set unit [$inst getName] $found
  } else {
    lappend open $inst
  }
}
for {set pass 0} {$pass < 6 && [llength $open]} {incr pass} {
  set still {}
  set found_now [dict create]
  foreach inst $open {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $unit $name]} {
          dict incr votes [dict get $unit $name]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set found_now [$inst getName] $best
  }
  set unit [dict merge $unit $found_now]
  set open $still
}

# instances by kind: memories, clock tree, release 1.1's spares and diodes, then units
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(clkbuf|clkload|clkinv|delaybuf|macro_clock|test_clock)} $name]} {
    set kind clock
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match eco_antenna_* $name]} {
    set kind diode
  } elseif {[dict exists $unit $name]} {
    set kind [dict get $unit $name]
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
