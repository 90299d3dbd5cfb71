source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# guides and detailed routing of the nets that the routed repair changed in func and the test
# modes; the other nets keep their wires
set tag $::env(ECO_TAG)
set ::clock_tree_built 1
load_stage [stage_file ${tag}_shift.odb]
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

global_route_settings
global_route -allow_congestion
remove_strap_blockages

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc [stage_file reports/${tag}_drc.rpt] \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
antenna_rounds $tag 3 [stage_file reports/${tag}_drc.rpt]

# fill has only the supply rails, so it goes in after routing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db [stage_file ${tag}.odb]
