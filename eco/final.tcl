source $::env(DFA_ROOT)/flow/tcl/load.tcl
source $::env(DFA_ROOT)/flow/tcl/backend.tcl

set ::clock_tree_built 1
load_stage [stage_file 2_route.odb]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the antenna rounds name their diodes as release 1.0's were named, so they take the change's prefix
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START)
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![string match "eco_antenna_*" $name] &&
      [[[$start getChip] getBlock] findInst $name] eq "NULL"} {
    $inst rename "eco_antenna_round_[incr count]"
  }
}
odb::dbDatabase_destroy $start
puts "diodes of the antenna rounds renamed: $count"

# the routed antenna rounds must have left nothing
set violations [check_antennas -report_file [stage_file reports/9_final_antennas.rpt]]
if {$violations > 0} {
  error "$violations antenna nets left after the routing of the change"
}
global_connect

write_db [stage_file 9_final.odb]
write_def [stage_file 9_final.def]
write_verilog [stage_file 9_final.v] -remove_cells [physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file 9_final.spef]
write_corner_spefs [stage_file 9_final.spef]
read_corner_spefs [stage_file 9_final.spef] {slow fast}
report_stage_timing "release 1.1, routed, extracted"
report_clock_figures [stage_file reports/9_final_clocks.rpt]
report_design_area
