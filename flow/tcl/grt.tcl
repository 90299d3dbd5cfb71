source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_stage [stage_file 6_cts.odb]
set_propagated_clock [all_clocks]
set_dont_use $::dont_use_cells

global_route_settings

pin_access
global_route -congestion_iterations 50 -congestion_report_file [stage_file reports/7_grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing "global route, before repair"

# repair on global-route parasitics, then reroute what moved
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
# Chains that the setup repair strings on a failing path are removed and the path sized again
# (r23's worst routed path carried 17 rebuffers in series from this stage). Only sizing follows: a
# buffer removal move after remove_buffers stopped OpenROAD with a segmentation fault on routed
# databases (trials r23s and r24u, runs/angle_iteration.rst).
repair_timing -setup -setup_margin 0 -max_passes 10
remove_path_buffer_chains
repair_timing -setup -setup_margin 0 -max_passes 10 -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_file reports/7_grt_congestion_repair.rpt]

estimate_parasitics -global_routing
report_stage_timing "global route, after repair"
report_stack_nets [stage_file reports/7_grt_stack_nets.txt]

# antenna diodes before the fill, so that both are legal for the detailed router
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas -report_file [stage_file reports/7_grt_antennas.rpt]

# fill without decaps, placed before detailed routing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

remove_strap_blockages
write_db [stage_file 7_grt.odb]
write_guides [stage_file 7_grt.guide]
