source $::env(DFA_ROOT)/flow/tcl/load.tcl
source $::env(DFA_ROOT)/flow/tcl/backend.tcl

# guides and detailed routing of the diodes' and spares' nets; every other net keeps its wires
set ::clock_tree_built 1
load_stage [stage_file 1_place.odb]
set_propagated_clock [all_clocks]
set_thread_count $::env(ECO_ROUTE_THREADS)
puts "signal nets without a wire: [unwired_signal_nets]"

global_route_settings $::env(ECO_TOP_ADJUSTMENT)
global_route -allow_congestion
remove_strap_blockages

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report [stage_file reports/eco_route_drc.rpt]
routed_detail $report
set report [antenna_rounds eco 3 $report]
if {[llength [marker_boxes $report]] > 0} {
  error "route markers left after the antenna rounds"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db [stage_file 2_route.odb]
