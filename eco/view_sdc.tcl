# one mode's constraints as plain SDC for release 1.1's hand-off views, read from the files that its
# sign-off configuration lists for the mode and written out as flow/tcl/view_sdc.tcl does
source [file join $::env(DFA_ROOT) flow tcl load.tcl]
source [file join $::env(DFA_ROOT) flow tcl backend.tcl]

set views [stage_file views]
file mkdir $views
load_libraries typ
read_db [stage_file 9_final.odb]
read_spef [stage_file 9_final.spef]
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc [file join $::env(DFA_ROOT) $sdc]
}
write_sdc -no_timestamp [file join $views dfa_$::env(VIEW_MODE).sdc]
