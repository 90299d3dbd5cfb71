set ::dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc report_stage_timing {label} {
  puts "== timing $label"
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    puts [format "%-5s setup %8.3f ns  hold %8.3f ns" $corner $setup $hold]
  }
  puts [format "tns setup %.2f ns  hold %.2f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts "violating endpoints setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]"
}

proc report_clock_figures {file} {
  sta::redirect_file_begin $file
  foreach corner {slow fast} {
    sta::report_line "== corner $corner"
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
    report_clock_latency -scenes $corner
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -scenes slow
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -scenes fast
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}

# setup repair can string rebuffers in series on a side path and then fail on it, so such
# chains are removed and the path is repaired afresh
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)rebuffer\d+$} [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [regexp {(^|/)rebuffer\d+$} [[$iterm getInst] getName]]} {
        lappend chained [$inst getName] [[$iterm getInst] getName]
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "rebuffer chains: [llength $chained] buffers"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}

# The same for the chained rebuffers on the failing setup paths only, so that nets elsewhere keep
# their routes (r23's final database: removing the 33 on its worst path took it from -0.690 to
# -0.390 ns, runs/angle_iteration.rst)
proc remove_path_buffer_chains {} {
  set chained {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {(^|/)rebuffer\d+$} $inst_name]} {
        if {$previous ne "" && $previous ne $inst_name} {
          lappend chained $previous $inst_name
        }
        set previous $inst_name
      } elseif {[get_property $pin direction] eq "output"} {
        set previous ""
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "rebuffer chains on failing paths: [llength $chained] buffers"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}

# the memories sample their data inputs up to a nanosecond after the clock, so their clock pins are
# taken off the tree and later fed ahead of their own read registers by about that much
proc detach_macro_clocks {} {
  set ::macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match {[AB]_CLK} $pin] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend ::macro_clocks [list $inst $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "macro clock pins detached: [llength $::macro_clocks]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# buffered nets below a clock root, down to the registers and gates
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found $out
        lappend queue $out
      }
    }
  }
  return $found
}

# the register that takes the memory's first read bit, through any repair buffers; a write port
# takes the read port's register
proc read_register {inst pin} {
  set port [string index $pin 0]
  foreach side [list $port [expr {$port eq "A" ? "B" : "A"}]] {
    set dout [$inst findITerm "${side}_DOUT\[0\]"]
    if {$dout eq "NULL"} {
      continue
    }
    set net [$dout getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[$load findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
          return $load
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
          set next [[$load findITerm X] getNet]
        }
      }
      set net $next
    }
  }
  error "no read register found for [$inst getName]/$pin"
}

# a net whose loads are all buffers or inverters of the tree, so a tap on it puts no register
# on a branch net
proc drives_only_tree {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# a tap on the tree below root whose arrival, with a buffer and the wire to the pin, comes
# nearest the target; nets with more than seven loads are passed over, so the tap stays within
# the fanout limit of 8
proc tree_tap {root_name target x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  foreach net [tree_nets [$block findNet $root_name]] {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] > 8 || [regexp {^(macro_clock_|test_clock)} [$net getName]]} {
      continue
    }
    if {![drives_only_tree $net]} {
      continue
    }
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [iterm_location $driver] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set estimate [expr {[pin_arrival $driver] + 0.15 + 0.0002 * $distance + 1.5e-7 * $distance * $distance}]
    set cost [expr {abs($estimate - $target)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $estimate $distance]
    }
  }
  if {$best eq ""} {
    error "no tap found below $root_name"
  }
  return [lrange $best 1 end]
}

# a buffer from the tap net to the pin, placed offset from the pin by dy
proc tap_buffer {buffer_name name net iterm buffer_master dy} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  lassign [iterm_location $iterm] x y
  set buffer [odb::dbInst_create $block $master $buffer_name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + $dy}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $iterm connect $output
}

proc attach_macro_clocks {lead buffer_master} {
  estimate_parasitics -placement
  set index 0
  foreach entry $::macro_clocks {
    lassign $entry inst pin root_name
    set register [read_register $inst $pin]
    set target [expr {[pin_arrival [$register findITerm CLK]] - $lead}]
    set iterm [$inst findITerm $pin]
    lassign [iterm_location $iterm] x y
    lassign [tree_tap $root_name $target $x $y] net estimate distance
    set macro_box [$inst getBBox]
    set side [expr {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 1 : -1}]
    tap_buffer "macro_clock_buffer_$index" "macro_clock_$index" $net $iterm $buffer_master [expr {$side * [ord::microns_to_dbu 12]}]
    puts [format "macro clock %s/%s: tap %s, register %s, target %.2f ns, estimate %.2f ns, %.0f um" \
      [$inst getName] $pin [$net getName] [$register getName] $target $estimate $distance]
    incr index
  }
}

# In test mode the clock mux puts the APB registers on clk. Left on the clk net, its test input
# becomes a sink of the clk tree, balanced to the core's latency, and the APB tree then adds its
# own delay after it. So the input is taken off before the tree and fed afterwards from a tap
# that leads the core's mean latency by the mux and the APB tree, as timed on pclk.
proc detach_test_clock {mux_name} {
  set mux [[ord::get_db_block] findInst $mux_name]
  if {$mux eq "NULL"} {
    error "no test clock mux $mux_name"
  }
  set iterm [$mux findITerm A1]
  set ::test_clock [list $mux_name [[$iterm getNet] getName]]
  $iterm disconnect
  puts "test clock input $mux_name/A1 detached from [lindex $::test_clock 1]"
}

proc register_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no timed register clock pin on $clock"
  }
  return [expr {$total / $count}]
}

proc attach_test_clock {buffer_master} {
  estimate_parasitics -placement
  lassign $::test_clock mux_name root_name
  set mux [[ord::get_db_block] findInst $mux_name]
  set core [register_mean_arrival clk]
  set apb [register_mean_arrival pclk]
  set below [expr {$apb - [pin_arrival [$mux findITerm A0]]}]
  set target [expr {$core - $below}]
  set iterm [$mux findITerm A1]
  lassign [iterm_location $iterm] x y
  lassign [tree_tap $root_name $target $x $y] net estimate distance
  tap_buffer "test_clock_buffer" "test_clock" $net $iterm $buffer_master [ord::microns_to_dbu 8]
  puts [format "test clock %s/A1: core mean %.2f ns, mux and APB tree %.2f ns, tap %s, target %.2f ns, estimate %.2f ns, %.0f um" \
    $mux_name $core $below [$net getName] $target $estimate $distance]
}

# the tree's top buffers can drive more sinks than the fanout limit; such a net is split
# among copies of its driver, each taking the loads nearest along x
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set index 0
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [iterm_location $iterm] 0] $iterm]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set master [[$driver getInst] getMaster]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign [iterm_location [lindex $member 1]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $master "clkbuf_split_$index"]
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "clknet_split_$index"]
      $output setSigType CLOCK
      foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      incr index
    }
    puts "clock net [$net getName]: $count loads split over $groups buffers"
  }
}

proc report_macro_clocks {lead} {
  foreach entry $::macro_clocks {
    lassign $entry inst pin root_name
    set register [read_register $inst $pin]
    set clock [pin_arrival [$inst findITerm $pin]]
    set reference [pin_arrival [$register findITerm CLK]]
    puts [format "macro clock %s/%s at %.2f ns, read register at %.2f ns, lead %.2f ns (aim %.2f)" \
      [$inst getName] $pin $clock $reference [expr {$reference - $clock}] $lead]
  }
}

# cells that pass the clock on: buffers and inverters of the tree, clock gates and the clock mux
proc clock_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set pin [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
  } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
    set pin GCLK
  } elseif {[regexp {^sg13g2_mux2_} $master]} {
    set pin X
  } else {
    return "NULL"
  }
  set output [$inst findITerm $pin]
  if {$output eq "NULL"} {
    return "NULL"
  }
  return [$output getNet]
}

# Every clock net from the clock ports down, with each net's clock pins (registers, memories,
# clock gates and the mux) and whether it also drives a buffer or inverter of the tree. The
# tree's dummy loads drive nothing and count as neither.
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk pclk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set nets [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set sinks {}
    set branch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [clock_cell_output $inst]
      set pin [[$iterm getMTerm] getName]
      if {$output ne "NULL"} {
        lappend queue $output
        if {[is_tree_cell $inst]} {
          set branch 1
        } else {
          lappend sinks $iterm
        }
      } elseif {[regexp {^([AB]_)?CLK$} $pin]} {
        lappend sinks $iterm
      }
    }
    dict set nets [$net getName] [list $net $branch $sinks]
  }
  return $nets
}

# a register's or a memory's clock pin, as against a clock gate's or the mux's
proc is_register_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![regexp {lgcp} [$master getName]])}]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [sta::find_scenes $scene] max 0 4]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Register and memory clock pins on a net that also drives the tree are counted, since such a
# net spans a whole branch and its slew at the pin is the branch's. The worst slew over every
# clock pin is given for each corner loaded, and pins over the limit count at the judged corner.
proc report_clock_sinks {slew_limit judged file} {
  set lines {}
  set branch_sinks {}
  set pins {}
  dict for {name entry} [clock_nets] {
    lassign $entry net branch sinks
    foreach iterm $sinks {
      lappend pins [iterm_pin $iterm]
      if {$branch && [is_register_sink $iterm]} {
        lappend branch_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name"
      }
    }
  }
  lappend lines "clock sinks: [llength $pins] clock pins, [llength $branch_sinks] register or memory pins on branch nets"
  foreach sink [lrange $branch_sinks 0 9] {
    lappend lines "  branch sink $sink"
  }
  set failures [llength $branch_sinks]
  foreach corner [sta::scenes] {
    set worst 0.0
    set worst_pin ""
    set over 0
    set over_pins {}
    foreach pin $pins {
      set slew [pin_slew $pin $corner]
      if {$slew > $slew_limit} {
        incr over
        if {$over <= 10} {
          lappend over_pins [format "%s %.1f ps" [get_full_name $pin] [expr {$slew * 1000}]]
        }
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    lappend lines [format "clock pin slew %-5s worst %.1f ps at %s, %d pins over %.0f ps" $corner [expr {$worst * 1000}] $worst_pin $over [expr {$slew_limit * 1000}]]
    if {$corner eq $judged} {
      incr failures $over
      foreach pin $over_pins {
        lappend lines "  over the limit $pin"
      }
    }
  }
  lappend lines [format "clock check: %s, %d pins on branch nets or over %.0f ps at %s" [expr {$failures ? "FAIL" : "pass"}] $failures [expr {$slew_limit * 1000}] $judged]
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set channel [open $file a]
    puts $channel [join $lines "\n"]
    close $channel
  }
  return [list [llength $branch_sinks] $failures]
}

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# nets below a branch net, through buffers and inverters only, that drive no tree cell
proc leaf_nets_below {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set branch 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} {
        continue
      }
      set output [clock_cell_output [$iterm getInst]]
      if {$output ne "NULL"} {
        lappend queue $output
        set branch 1
      }
    }
    if {!$branch && $current ne $net} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The tree builder leaves some registers on the nets of its branching buffers, beside the
# buffers of the next level, so they see the slew of the whole branch. Each such register is
# moved to the nearest leaf net below its branch that has room under the fanout limit, or,
# if none lies within reach, to a leaf buffer of its own fed from the branch.
proc move_branch_sinks {limit reach} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set moved 0
  set buffered 0
  dict for {name entry} [clock_nets] {
    lassign $entry net branch sinks
    if {!$branch} {
      continue
    }
    set leaves [leaf_nets_below $net]
    set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && [clock_cell_output $inst] ne "NULL"} {
        set leaf_master [$inst getMaster]
      }
    }
    foreach iterm $sinks {
      if {![is_register_sink $iterm]} {
        continue
      }
      lassign [iterm_location $iterm] x y
      set best ""
      foreach leaf $leaves {
        if {[input_count $leaf] >= $limit} {
          continue
        }
        lassign [iterm_location [driver_of $leaf]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance <= $reach_dbu && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $leaf]
        }
      }
      $iterm disconnect
      if {$best ne ""} {
        $iterm connect [lindex $best 1]
        incr moved
        continue
      }
      set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sink_$buffered"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "clknet_sink_$buffered"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $iterm connect $output
      lappend leaves $output
      incr buffered
    }
  }
  puts "registers moved off branch nets: $moved to leaf nets, $buffered to buffers of their own"
}

# cells without signal pins, such as fill, are left out of the netlists
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# master and location of every placed cell, to find what a repair changed
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Legalization with every cell that the repair left as it was locked in place, so that only new
# and resized cells move. r24's routed repair let detailed_placement shift unchanged neighbours:
# fanout14816 moved 0.48 um, its net lost a routed wire of 0.227 pF, was routed again at 0.052 pF,
# and its hold path to u_covariance.parked_i[2][25] lost 0.34 ns at fast.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "legalization: [llength $locked] unchanged cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Placement estimates for the signal nets that have no routed wire. A SPEF read after a repair
# still carries the routed parasitics of nets that the repair changed and unrouted; the timer
# would use them until the net is edited again. The session must have run estimate_parasitics
# once before the SPEF was read: the single-net estimate crashes in
# computeAverageCutResistance otherwise.
proc estimate_unwired_nets {} {
  est::set_parasitics_src placement
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "estimate_unwired_nets: the timer has no net [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  # the single-net estimate does not tell the timer, which would keep the delays it has
  sta::delays_invalid
  puts "nets without a wire estimated from placement: $count"
}

# Placement estimates for every data net, the clock tree's nets keeping their extraction: the
# timing that the nets would have if the router laid them again along their Steiner trees. Needs
# estimate_parasitics before the SPEF was read, as estimate_unwired_nets does.
proc estimate_data_nets {} {
  est::set_parasitics_src placement
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "estimate_data_nets: the timer has no net [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  sta::delays_invalid
  puts "data nets estimated from placement: $count"
}

# Hold repair against the estimate of every data net as well as against the extraction. A hold
# path that meets its margin only through a detour of a routed wire fails once the net is routed
# again: in trial r25h the marker clearing laid fanout14816's net again at 0.053 pF instead of
# 0.189 pF, and u_covariance.sign_i[2] to parked_i[2][25] went from +0.116 to -0.126 ns at fast
# (OpenSTA on both final layouts with their extraction; with the data nets estimated, r25h's
# layout read the same -0.126 ns). The delay cells of this pass hold the path either way.
proc repair_hold_as_rerouted {margin} {
  estimate_data_nets
  report_stage_timing "data nets estimated, clock nets extracted"
  repair_timing -hold -hold_margin $margin -max_passes 10
}

proc unroute_changed_nets {before} {
  set nets [dict create]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "changed cells $cells, nets unrouted $unrouted of [dict size $nets]"
}

# layers and capacities of the global router, for the global-route stage and for the guides
# after the routed repair
proc global_route_settings {{top_adjustment 0}} {
  # crowding Metal2 slows detailed routing, so it and Metal3 keep most of their tracks free
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  # The memories' abstracts obstruct all of Metal4, so global routing sees no Metal4 over them;
  # a region adjustment there underflows (GRT-0114) and gives those edges 65535 tracks instead.
  set_global_routing_layer_adjustment Metal4 0.15
  # Metal5 keeps more tracks, since r16 ended global routing one horizontal track short in five
  # cells east of covariance banks 2 and 3, where their data nets leave the stack
  set_global_routing_layer_adjustment Metal5 0.08

  # In the global-route stage TopMetal1 takes no adjustment, since its track pitch already allows
  # for its spacing, but the global router takes from it only the tracks under the supply straps.
  # A wire must keep 1.64 um from a strap, so blockages of that width go beside every strap while
  # global routing runs and are removed before detailed routing (remove_strap_blockages).
  # The routed stage's guides take top_adjustment off TopMetal1 as well. Over covariance bank 3,
  # TopMetal1 is the only upright layer; between the straps at x 200.2 and 222.2 um five of its
  # tracks keep the spacing, and r25's layout had 10 crossing nets in every 50 um from x 0 to
  # 350 um. The routed rounds of r25 and of trial r26p left shorts on TopMetal1 at x 208 um there
  # that the window clearing did not remove. With 0.25, the clearing of trial r26q took the global
  # router's TopMetal1 resource from 95,481 to 61,034 and its TopMetal1 demand from 1,105 to 860,
  # and left no marker.
  if {$top_adjustment > 0} {
    set_global_routing_layer_adjustment TopMetal1 $top_adjustment
  }
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set spacing [ord::microns_to_dbu 1.64]
  set ::strap_blockages {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} {
          continue
        }
        foreach {x0 x1} [list [expr {[$box xMin] - $spacing}] [$box xMin] [$box xMax] [expr {[$box xMax] + $spacing}]] {
          lappend ::strap_blockages [odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]]
        }
      }
    }
  }
}

proc remove_strap_blockages {} {
  foreach blockage $::strap_blockages {
    odb::dbObstruction_destroy $blockage
  }
  set ::strap_blockages {}
}

# The sign-off times the slow corner with the extracted capacitance raised by 12% and the fast
# corner with it lowered by 12%, about the flow's nominal extraction rules. The corner copies of
# a nominal SPEF carry that factor in their capacitance unit; typical reads the nominal file.
set ::corner_cap_scale {slow 1.12 fast 0.88}

proc corner_spef {nominal corner} {
  if {![dict exists $::corner_cap_scale $corner]} {
    return $nominal
  }
  return "[file rootname $nominal]_$corner.spef"
}

proc write_corner_spefs {nominal} {
  dict for {corner scale} $::corner_cap_scale {
    set out [corner_spef $nominal $corner]
    exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $out
    if {[string first "*C_UNIT $scale PF" [exec head -40 $out]] < 0} {
      error "no capacitance unit of 1 PF in the header of $nominal"
    }
  }
}

proc read_corner_spefs {nominal corners} {
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $nominal $corner]
  }
}

proc unroute_all_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "signal nets unrouted: $count"
}

# Detailed routing of the routed stage. The router's pin access, 6 to 11 minutes of each call on
# this layout, is computed by the first call of a session and kept by the router for the later
# calls, which the antenna rounds and marker clearings make after adding only diodes and unwiring
# nets. Trial r27a, the second routed round of trial r27t routed again with it: the same markers
# in every iteration, a DEF equal to the byte, and 10 min 49 s less in its one antenna round.
proc routed_detail {report} {
  set access [expr {[info exists ::pin_access_kept] ? {-no_pin_access} : {}}]
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 {*}$access
  set ::pin_access_kept 1
}

# Diodes on the nets that break an antenna rule as routed, and the router again, until no
# antenna net and no router marker is left or the rounds are spent. The markers of the routing
# before (its report) and of a round's routing are cleared by their windows (clear_route_markers).
proc antenna_rounds {stage rounds report} {
  if {[llength [marker_boxes $report]] > 0} {
    set report [clear_route_markers ${stage}_0 $report 2]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [check_antennas -report_file [stage_file reports/${stage}_antennas_$round.rpt]]
    puts "antenna round $round: $count nets"
    if {$count == 0} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 1
    set report [stage_file reports/${stage}_antennas_drc_$round.rpt]
    routed_detail $report
    if {[llength [marker_boxes $report]] > 0} {
      set report [clear_route_markers ${stage}_$round $report 2]
    }
  }
  if {$round > $rounds} {
    puts "antenna nets after $rounds rounds: [check_antennas -report_file [stage_file reports/${stage}_antennas.rpt]]"
  }
  puts "route markers left: [llength [marker_boxes $report]]"
  return $report
}

# signal nets with two pins or more and no routed wire
proc unwired_signal_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

# the boxes of a detailed-route report's markers, in database units
proc marker_boxes {report} {
  if {![file exists $report]} {
    error "no detailed-route report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap v [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $v}]
  }
  if {[llength $boxes] != [regexp -all {violation type:} $text]} {
    error "$report: [regexp -all {violation type:} $text] markers, [llength $boxes] boxes read"
  }
  return $boxes
}

# Windows round the markers, widened by reach um and merged where they overlap.
proc marker_windows {boxes reach} {
  set d [ord::microns_to_dbu $reach]
  set windows [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $d}] [expr {$y0 - $d}] [expr {$x1 + $d}] [expr {$y1 + $d}]
  }]
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach w $windows {
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] a0 b0 a1 b1
        lassign $w x0 y0 x1 y1
        if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
          lset out $i [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $w
      }
    }
    set windows $out
  }
  return $windows
}

# r24 left one short where the antenna round's routing ended at a marker, and r25's first round
# showed that routing only the marked nets again does not converge: over covariance bank 3 the
# markers rose from 7 to 15, 33 and 42 in three rounds. Instead every signal net with a pin in a
# window 80 um round the markers loses its wire, all get new guides, and the router lays them
# together; on a copy of r25's first-round result (42 markers) that took 1,435 nets and left no
# marker (trial r25h). A round that leaves as many markers as before ends the clearing. Returns
# the last report.
proc clear_route_markers {stage report rounds} {
  set block [ord::get_db_block]
  set previous -1
  for {set round 1} {$round <= $rounds} {incr round} {
    set boxes [marker_boxes $report]
    if {[llength $boxes] == 0} {
      puts "route markers: none"
      return $report
    }
    if {$previous >= 0 && [llength $boxes] >= $previous} {
      puts "route markers: round [expr {$round - 1}] left [llength $boxes] of $previous, clearing stops"
      return $report
    }
    set previous [llength $boxes]
    set windows [marker_windows $boxes 80]
    set taken 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [iterm_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] == 0} {
        continue
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      foreach w $windows {
        lassign $w x0 y0 x1 y1
        if {[lindex $xs end] >= $x0 && [lindex $xs 0] <= $x1 && [lindex $ys end] >= $y0 && [lindex $ys 0] <= $y1} {
          odb::dbWire_destroy [$net getWire]
          incr taken
          break
        }
      }
    }
    puts "route markers round $round: [llength $boxes] markers in [llength $windows] windows, wires taken out $taken"
    global_route_settings $::env(ECO_TOP_ADJUSTMENT)
    global_route -allow_congestion
    remove_strap_blockages
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set report [stage_file reports/${stage}_markers_$round.rpt]
    routed_detail $report
  }
  puts "route markers left: [llength [marker_boxes $report]]"
  return $report
}

# nets with pins in both covariance channels, whose shortest route crosses banks 1 and 2, with
# their total capacitance as the current parasitics give it
proc report_stack_nets {file} {
  set block [ord::get_db_block]
  set lower [[$block findInst {u_covariance.bank\[1\].u_sram.u_macro}] getBBox]
  set upper [[$block findInst {u_covariance.bank\[2\].u_sram.u_macro}] getBBox]
  set channel [open $file w]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      lassign [iterm_location $iterm] x y
      if {$x > [$lower xMax]} {
        continue
      }
      if {$y < [$lower yMin]} {
        set below 1
      } elseif {$y > [$upper yMax]} {
        set above 1
      }
    }
    if {!($below && $above)} {
      continue
    }
    lassign [net_capacitance $net] low high
    set driver [driver_of $net]
    set master [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
    puts $channel [format "%s %s %.4f %.4f" [$net getName] $master $low $high]
    incr count
  }
  close $channel
  puts "nets across covariance banks 1 and 2: $count, in $file"
}

# lowest and highest total capacitance of a net over the loaded corners, in pF
proc net_capacitance {net} {
  set report [sta::redirect_string_begin; report_net -digits 4 [$net getName]; sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $report -> low high]} {
    error "no total capacitance for [$net getName]"
  }
  return [list $low $high]
}

# cell pins over a slew or capacitance limit at any loaded corner by the current parasitics, each
# with its line of the report
proc electrical_violators {} {
  set report [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators -no_line_splits; sta::redirect_string_end]
  set wanted [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)/([^/\s]+)\s.*\(VIOLATED\)$} $line -> inst_name pin]} {
      dict lappend wanted $inst_name [list $pin [string trim $line]]
    }
  }
  set violators {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $wanted $name]} {
      continue
    }
    foreach entry [dict get $wanted $name] {
      lassign $entry pin line
      lappend violators [list [$inst findITerm $pin] $line]
    }
  }
  return $violators
}

# The driver of each such pin's net, since a load over the slew limit is repaired at its driver.
# Clock nets are left to the tree.
proc electrical_drivers {} {
  set drivers [dict create]
  foreach entry [electrical_violators] {
    set iterm [lindex $entry 0]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [expr {[$iterm isOutputSignal] ? $iterm : [driver_of $net]}]
    if {$driver ne ""} {
      dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] $driver
    }
  }
  return [dict values $drivers]
}

# Each such driver gets a strong cell at its pin, so that the routed wire, detour and all, is driven
# by a cell whose limit holds it: a buffer or inverter is resized to its 8x form and any other driver
# gets an 8x buffer beside it. The 8x cells take 2.4 pF at slow, over six times the worst routed
# net of r20 (368 fF), so a new route of the net that is longer still stays within the limit.
proc repair_routed_drivers {} {
  # Capacitance first, since a change drops the parasitics of the nets on the changed cell. A net
  # that the timing repair changed has none until it is estimated again.
  set drivers {}
  foreach driver [electrical_drivers] {
    set capacitance "no parasitics"
    if {![catch {net_capacitance [$driver getNet]} range]} {
      set capacitance [format "%.1f fF" [expr {[lindex $range 1] * 1000}]]
    }
    lappend drivers [list $driver $capacitance]
  }
  foreach entry $drivers {
    lassign $entry driver capacitance
    set inst [$driver getInst]
    set net [$driver getNet]
    set master [[$inst getMaster] getName]
    set pin [$inst getName]/[[$driver getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind drive] && $drive < 8} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
      puts "routed drive: $pin $master resized to sg13g2_${kind}_8, net [$net getName] $capacitance"
      continue
    }
    lassign [iterm_location $driver] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location $location \
      -buffer_name routed_drive_buffer -net_name routed_drive_net]
    puts "routed drive: $pin $master buffered by [get_full_name $buffer], net [$net getName] $capacitance"
  }
}

# Logic gates that drive a routed wire with a slow edge on a path near its setup limit get a buffer
# beside them. Such a gate (sg13g2_xnor2_1 has no stronger form) gives the wire 1 to 2 ns of slew
# at slow, and the register's setup time grows with that slew. The setup repair mends such a path
# upstream instead, on nets that it estimates and that routing then makes slower: in trial r26s,
# u_eigen.u_angle.b_lower[1] to partial_upper_lower[17] met +0.043 ns as estimated after the
# repair and missed by 0.114 ns routed, its last gate _206007_ driving its one register over
# 542 um (134 fF, 1.72 ns of slew, 0.654 ns of setup time). Buffers and inverters are left to the
# repair's sizing, memories to buffer_macro_outputs. Runs before the setup repair, so that the
# repair works on what is left.
proc buffer_slow_stages {slack_limit slew_limit buffer_master} {
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 5000 -endpoint_path_count 1 -scenes slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set net [$iterm getNet]
      if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]
          || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
        continue
      }
      set slew [pin_slew $pin slow]
      set slack [get_property $path slack]
      set name [get_full_name $pin]
      if {$slew > $slew_limit && (![dict exists $drivers $name] || $slack < [lindex [dict get $drivers $name] 2])} {
        dict set drivers $name [list $iterm $slew $slack]
      }
    }
  }
  dict for {name entry} $drivers {
    lassign $entry iterm slew slack
    set net [$iterm getNet]
    lassign [iterm_location $iterm] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_master -location $location \
      -buffer_name slow_stage_buffer -net_name slow_stage_net]
    puts [format "slow stage: %s %s slew %.3f ns, worst path slack %.3f ns, buffered by %s" $name \
      [[[$iterm getInst] getMaster] getName] $slew $slack [get_full_name $buffer]]
  }
  puts "slow stages buffered: [dict size $drivers]"
}

# pins over a limit, split by whether their net keeps its routed wire and so its extracted
# parasitics, or was changed and is estimated from placement until it is routed again
proc report_routed_electrical {label} {
  set routed {}
  set changed {}
  foreach entry [electrical_violators] {
    lassign $entry iterm line
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend routed $line
    } else {
      lappend changed $line
    }
  }
  puts "== electrical $label: [llength $routed] pins over on routed nets, [llength $changed] on changed nets"
  foreach line $routed {
    puts "  routed  $line"
  }
  foreach line $changed {
    puts "  changed $line"
  }
}

proc macro_output_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc macro_read_slack {} {
  set pins {}
  foreach iterm [macro_output_pins] {
    lappend pins [iterm_pin $iterm]
  }
  set path [find_timing_paths -through $pins -path_delay max]
  return [get_property $path slack]
}

# A memory output drives only a short net to one cell beside the memory, since its limit at fast
# (64 fF) is far below a net that leaves the memory's edge. An output with more than one load, or a
# load beyond reach of the pin, gets a buffer at the pin, which legalization then puts beside the
# memory.
proc buffer_macro_outputs {reach buffer_master} {
  set reach_dbu [ord::microns_to_dbu $reach]
  estimate_parasitics -placement
  set slack_before [macro_read_slack]
  set count 0
  foreach iterm [macro_output_pins] {
    set net [$iterm getNet]
    lassign [iterm_location $iterm] x y
    set loads [llength [$net getBTerms]]
    set far $loads
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      incr loads
      lassign [iterm_location $load] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $reach_dbu} {
        set far 1
      }
    }
    if {$loads <= 1 && !$far} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $buffer_master \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name macro_out_buffer -net_name macro_out
    incr count
  }
  estimate_parasitics -placement
  puts [format "memory output buffers: %d, worst read path slack %.3f ns before, %.3f ns after" \
    $count $slack_before [macro_read_slack]]
}
# per-port timing of this session for check_views: the worst slack at each port bit with the view
# constraints, then with every external delay set to 0 at the edge of the port's clock
proc view_port_clock {name} {
  if {[string match p* $name] || $name eq "irq"} {
    return pclk
  }
  return clk
}

proc view_slack {port role} {
  set value [get_property $port slack_$role]
  if {$value eq "INF" || $value eq "-INF" || $value eq ""} {
    return "-"
  }
  return [format %.5f $value]
}

proc write_port_timing {path} {
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk} || [get_property $port direction] ni {input output}} {
      continue
    }
    lappend ports $port
    set sdc($name) [list [view_slack $port max] [view_slack $port min]]
  }
  foreach port $ports {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock [view_port_clock $name] $port
    } else {
      set_output_delay 0 -clock [view_port_clock $name] $port
    }
  }
  set sink [open $path w]
  puts $sink "# port\tdirection\tclock\tslack max\tslack min\tslack max, delays 0\tslack min, delays 0"
  foreach port $ports {
    set name [get_full_name $port]
    puts $sink [join [list $name [get_property $port direction] [view_port_clock $name] {*}$sdc($name) \
      [view_slack $port max] [view_slack $port min]] "\t"]
  }
  close $sink
}
