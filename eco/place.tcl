source $::env(DFA_ROOT)/flow/tcl/load.tcl
source $::env(DFA_ROOT)/flow/tcl/backend.tcl

set ::clock_tree_built 1
load_stage $::env(ECO_START)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set before [instance_states]
remove_fillers

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# every new cell is legalized with all other cells locked, so only new cells move
proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  dict set ::intended $name [list $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

proc pin_distance {first second} {
  lassign [iterm_location $first] x0 y0
  lassign [iterm_location $second] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# diodes
set diode_master [$db findMaster sg13g2_antennanp]
set ::diode_count 0
set ::diodes {}

proc add_diode {net iterm kind reason} {
  lassign [iterm_location $iterm] x y
  set name [format "eco_antenna_%d" [incr ::diode_count]]
  set inst [new_cell $::diode_master $name $x $y]
  connect_pin $inst A $net
  lappend ::diodes [list $name $iterm $kind $reason]
}

proc has_diode_near {net iterm reach} {
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL" && [pin_distance $iterm $other] <= $reach} {
      return 1
    }
  }
  return 0
}

# gates that the strict antenna deck lists on release 1.0's layout, and the memory pins nearest
# a listed gate inside a memory, take the nearest free sites first
set source [open $::env(ECO_ANTENNA_PINS)]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] inst_name pin_name reason
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "listed gate $inst_name not found"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "listed gate $inst_name has no connected pin $pin_name"
  }
  add_diode [$iterm getNet] $iterm listed $reason
}
close $source
puts "listed gates: [llength $::diodes] diodes added"
legalize_changed $before

# The chip's drivers are not in this layout, so nothing protects the gates on the block's inputs
# until the chip's top level is built. A diode far from its gate joins it only on the upper
# layers, where the router reaches it, and its branch then loads the gate below that layer (trial
# r33: 9 input nets over the antenna limit with their diode 42 to 160 um away), so a diode that
# legalizes beyond ECO_DIODE_REACH of its gate is taken out again.
set placed [instance_states]
set port_gates 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" || ![$iterm isInputSignal]} {
      continue
    }
    incr port_gates
    if {![has_diode_near $net $iterm $::env(ECO_DIODE_REACH)]} {
      add_diode $net $iterm port "input [$bterm getName]"
    }
  }
}
legalize_changed $placed

set report [open [stage_file reports/eco_diodes.tsv] w]
puts $report "diode\tnet\tgate\tdistance_um\tplaced\treason"
set counts [dict create]
foreach diode $::diodes {
  lassign $diode name iterm kind reason
  set inst [$block findInst $name]
  set distance [pin_distance $iterm [$inst findITerm A]]
  set kept [expr {$kind eq "listed" || $distance <= $::env(ECO_DIODE_REACH)}]
  set net [$iterm getNet]
  puts $report [format "%s\t%s\t%s/%s\t%.2f\t%s\t%s" $name [$net getName] [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $distance [expr {$kept ? "yes" : "no free site within reach"}] $reason]
  dict incr counts "$kind [expr {$kept ? "kept" : "removed"}]"
  if {!$kept} {
    odb::dbInst_destroy $inst
    dict unset ::intended $name
  }
}
close $report
puts "input ports: $port_gates gates; diodes: $counts"

# spare clusters
set cluster {
  inv sg13g2_inv_2 {A 0}
  nand2 sg13g2_nand2_2 {A 0 B 0}
  nor2 sg13g2_nor2_2 {A 0 B 0}
  a21oi sg13g2_a21oi_2 {A1 0 A2 0 B1 0}
  mux2 sg13g2_mux2_2 {A0 1 A1 1 S 1}
  buf sg13g2_buf_4 {A 1}
  clock sg13g2_buf_16 {A 1}
  flop sg13g2_sdfrbpq_1 {D 2 SCD 2 SCE 2 CLK 2 RESET_B 2}
}
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set cluster_area 0.0
foreach {kind master_name pins} $cluster {
  set master [$db findMaster $master_name]
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match "eco_*" [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set target [expr {round($::env(SPARE_SHARE) * $cell_area / $cluster_area)}]
puts [format "standard cells %.0f um2, cluster %.1f um2, %d clusters wanted" $cell_area $cluster_area $target]

# free row area on a grid of bins, for the sites' surroundings
set bin [um 10]
set core [$block getCoreArea]
set row_area [dict create]
set used_area [dict create]
proc add_area {bins x0 y0 x1 y1 bin} {
  upvar $bins area
  for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
    set left [expr {max($x0, $bx * $bin)}]
    set right [expr {min($x1, ($bx + 1) * $bin)}]
    for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
      set low [expr {max($y0, $by * $bin)}]
      set high [expr {min($y1, ($by + 1) * $bin)}]
      dict set area "$bx $by" [expr {([dict exists $area "$bx $by"] ? [dict get $area "$bx $by"] : 0.0) + \
        double($right - $left) * ($high - $low)}]
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  add_area row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    add_area used_area [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bin
  }
}

proc free_share {x y reach bin rows used} {
  set total 0.0
  set taken 0.0
  for {set bx [expr {($x - $reach) / $bin}]} {$bx <= ($x + $reach) / $bin} {incr bx} {
    for {set by [expr {($y - $reach) / $bin}]} {$by <= ($y + $reach) / $bin} {incr by} {
      if {[dict exists $rows "$bx $by"]} {
        set total [expr {$total + [dict get $rows "$bx $by"]}]
      }
      if {[dict exists $used "$bx $by"]} {
        set taken [expr {$taken + [dict get $used "$bx $by"]}]
      }
    }
  }
  return [expr {$total > 0 ? 1.0 - $taken / $total : 0.0}]
}

# the corridor as the floorplan draws it, and the memories, with a margin
set margin [um $::env(SPARE_MARGIN)]
set corridor_y0 [expr {([$core yMin] + [$core yMax] - [um $::env(SPARE_CORRIDOR)]) / 2 - $margin}]
set corridor_y1 [expr {([$core yMin] + [$core yMax] + [um $::env(SPARE_CORRIDOR)]) / 2 + $margin}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Sites on a square lattice over the rows, outside the corridor and the memories, where the rows
# within SPARE_MARGIN have at least SPARE_FREE of their area free. The full rows of the snapshot
# gap, where the input diodes need the last free sites, are so left out.
proc lattice_sites {pitch} {
  global core corridor_y0 corridor_y1 macro_boxes margin bin row_area used_area
  set sites {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    if {$y >= $corridor_y0 && $y <= $corridor_y1} {
      continue
    }
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      set free 1
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
          break
        }
      }
      set x [expr {round($x)}]
      set y [expr {round($y)}]
      if {$free && [free_share $x $y $margin $bin $row_area $used_area] >= $::env(SPARE_FREE)} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}

# the pitch that gives the site count nearest the wanted one
set rows_total 0.0
dict for {key area} $row_area {
  set rows_total [expr {$rows_total + $area}]
}
set best {}
for {set step -300} {$step <= 300} {incr step 2} {
  set pitch [expr {sqrt($rows_total / $target) * (1.0 + $step / 1000.0)}]
  set sites [lattice_sites $pitch]
  set miss [expr {abs([llength $sites] - $target)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $pitch $sites]
  }
}
lassign $best - pitch sites
puts [format "lattice pitch %.1f um, %d sites, %.2f%% of the standard-cell area" [expr {$pitch / [$block getDbUnitsPerMicron]}] \
  [llength $sites] [expr {100.0 * [llength $sites] * $cluster_area / $cell_area}]]
if {[llength $sites] != $::env(SPARE_CLUSTERS)} {
  error "the lattice gives [llength $sites] clusters, and the checks expect $::env(SPARE_CLUSTERS)"
}

# the unit of a site is the one with the most registers within half a pitch
proc site_unit {x y reach registers} {
  set counts [dict create]
  foreach {unit rx ry} $registers {
    if {abs($rx - $x) <= $reach && abs($ry - $y) <= $reach} {
      dict incr counts $unit
    }
  }
  set best "none"
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_([a-z]+)} [$inst getName] - unit] && [[$inst getMaster] isSequential]} {
    lappend registers $unit {*}[$inst getLocation]
  }
}

set placed [instance_states]
set spares [open [stage_file reports/eco_spares.tsv] w]
puts $spares "cluster\tx_um\ty_um\tunit"
set index 0
foreach site $sites {
  lassign $site x y
  puts $spares [format "%d\t%.2f\t%.2f\t%s" $index [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [site_unit $x $y [expr {round($pitch / 2)}] $registers]]

  set lows {}
  foreach tie {0 1 2} {
    set net [odb::dbNet_create $block "spare_${index}_low$tie"]
    connect_pin [new_cell $low_master "spare_${index}_tie_low$tie" $x $y] L_LO $net
    lappend lows $net
  }
  new_cell $high_master "spare_${index}_tie_high" $x $y
  foreach {kind master_name pins} $cluster {
    set inst [new_cell [$db findMaster $master_name] "spare_${index}_$kind" $x $y]
    foreach {pin tie} $pins {
      connect_pin $inst $pin [lindex $lows $tie]
    }
  }
  incr index
}
close $spares
puts "spare clusters placed: $index"
legalize_changed $placed

set moves [dict create]
dict for {name place} $::intended {
  set inst [$block findInst $name]
  lassign $place x y
  lassign [$inst getLocation] lx ly
  set move [expr {(abs($lx - $x) + abs($ly - $y)) / 1000.0}]
  regsub {_[0-9]+(_[a-z0-9_]+)?$} $name {} kind
  if {![dict exists $moves $kind] || $move > [lindex [dict get $moves $kind] 0]} {
    dict set moves $kind [list $move $name]
  }
  if {[string match "spare_*" $name]} {
    $inst setPlacementStatus FIRM
  }
}
dict for {kind worst} $moves {
  puts "largest legalization move of $kind: [lindex $worst 0] um ([lindex $worst 1])"
}

# a net that gained a diode is routed again whole
unroute_changed_nets $before

# supplies first, since global_connect skips a cell that is marked dont_touch
global_connect
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && ![string match "spare_*_tie_*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
check_placement -verbose
write_db [stage_file 1_place.odb]
