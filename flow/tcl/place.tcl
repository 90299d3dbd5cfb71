source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_stage [stage_file 4_grid.odb]
set block [ord::get_db_block]

# pass-through stages near their edges, each flop in the row of its bit's pins
proc place_stage {flops edge} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set step [expr {[ord::microns_to_dbu 28.8] / $site_width * $site_width}]
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y $row
  }
  set next {}
  foreach flop $flops {
    if {$edge eq "west"} {
      set pin [[lindex [[[$flop findITerm D] getNet] getBTerms] 0] getBBox]
    } else {
      set pin [[lindex [[[$flop findITerm Q] getNet] getBTerms] 0] getBBox]
    }
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach row_y [dict keys $rows] {
      if {$best eq "" || abs($row_y - $pin_y) < abs($best - $pin_y)} {
        set best $row_y
      }
    }
    set row [dict get $rows $best]
    set slot [expr {[dict exists $next $best] ? [dict get $next $best] : 0}]
    dict set next $best [expr {$slot + 1}]
    set width [[$flop getMaster] getWidth]
    if {$edge eq "west"} {
      set x [expr {[$core xMin] + [ord::microns_to_dbu 19.2] + $slot * $step}]
    } else {
      set x [expr {[$core xMax] - [ord::microns_to_dbu 19.2] - $slot * $step - $width}]
      set x [expr {$x / $site_width * $site_width}]
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $best
    $flop setPlacementStatus FIRM
  }
}

lassign [passthrough_flops] first_stage second_stage
place_stage $first_stage west
place_stage $second_stage east

# timing-driven placement does not run with scan flops on IHP
set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$options

# scan chains stitched by placement, each running north in one strip and back south in the next
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set chains $::env(SCAN_CHAINS)
set count [llength $flops]

# scan_out is timed on clk, so a chain ends on a flop of the core clock that is no synchronizer's
# first stage; such a stage may feed only its second, so no chain ends on a flop that feeds one flop alone
proc chain_end {inst} {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    return 0
  }
  set loads [lsearch -all -inline -not [$q getITerms] [$inst findITerm Q]]
  if {[llength $loads] == 1 && [llength [$q getBTerms]] == 0 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match sg13g2_mux* [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# Each chain's ends pass an AND gate with test_mode, so that outside test mode scan_out is 0 as the
# RTL ties it and no scan_in reaches a flop. The chain's end flops, which can sit deep in a gated
# branch of the tree, are then no port registers of the functional mode.
proc test_mode_gate {net gate_name net_name beside} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $gate_name]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  set gated [odb::dbNet_create $block $net_name]
  [$gate findITerm X] connect $gated
  lassign [$beside getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gated
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set half [expr {$length / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $north $south] {
    lappend order [lindex $entry 0]
  }
  for {set last [expr {[llength $order] - 1}]} {![chain_end [lindex $order $last]]} {incr last -1} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set previous [test_mode_gate $previous "scan_in_gate_$chain" "scan_in_gated_$chain" [lindex $order 0]]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] "scan_q_[$inst getId]"]
  }

  # the port was tied low until the chain existed
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set gated [test_mode_gate $previous "scan_out_gate_$chain" "scan_out_gated_$chain" [lindex $order end]]

  # buffer_ports leaves out outputs that are constant in func, so the port gets its buffer here
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm X] connect $buffered
  $scan_out connect $buffered
  set box [$scan_out getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: $length flops, ends on [[lindex $order end] getName]"
}

# buffering and legal placement; scan_en stays free in the flow so that its net is buffered and shift
# paths are repaired, while the sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

# buffer_ports leaves out an input under case analysis
insert_buffer -net test_mode -buffer_cell sg13g2_buf_2 -buffer_name test_mode_buffer -net_name test_mode_buffered

buffer_macro_outputs 20 sg13g2_buf_4

estimate_parasitics -placement
repair_design
detailed_placement

# setup repair before the tree, so that the placed figure is the one the tree starts from
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 10
remove_buffer_chains
repair_timing -setup -setup_margin 0 -max_passes 10
detailed_placement

# repair buffers arrive without supply connections
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_file 5_place.odb]
write_def [stage_file 5_place.def]
write_verilog [stage_file 5_place.v]

report_design_area
