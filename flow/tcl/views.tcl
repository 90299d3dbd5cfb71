source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

set corner $::env(VIEW_CORNER)
set views [stage_file views]
file mkdir $views
load_libraries $corner
read_db [stage_file 9_final.odb]

# the timing model would count the port's driving cell into every arc, so the views read the constraints
# without it; write_timing_model leaves the 5% derate out of the arcs, so the session drops it too and the
# port timing below is that of the arcs, with the chip's own derate still to come
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set view_sdc [file join $views dfa_view.sdc]
set sink [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" $line] && ![string match "set_timing_derate *" $line]} {
    puts $sink $line
  }
}
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef [corner_spef [stage_file 9_final.spef] $corner]
write_timing_model -library_name dfa_$corner -cell_name dfa [file join $views dfa_$corner.lib]
# the corner's parasitics as the sign-off reads them: the typical extraction, scaled for slow and fast
file copy -force [corner_spef [stage_file 9_final.spef] $corner] [file join $views dfa_$corner.spef]

# corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views dfa.lef]
  write_verilog [file join $views dfa.v] -remove_cells [physical_only_masters]
  write_sdc -no_timestamp [file join $views dfa.sdc]
  file copy -force [stage_file 9_final.spef] [file join $views dfa.spef]
}

# the timing of each port bit in this session, which check_views holds the Liberty view and the
# sign-off's port timing to; it resets the external delays, so it comes after every other view
write_port_timing [file join $views dfa_${corner}_ports.tsv]
