# one mode's constraints as plain SDC for the hand-off views: the mode's SDC is read on the final
# database with its typical parasitics and written out again, so that no procedure of the sign-off
# machine is needed. Port delays refer to a register at the clock's mean arrival; the sign-off picks
# one at each corner, and at the typical corner the same one as here (seen on r28's final database)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

set mode $::env(VIEW_MODE)
set views [stage_file views]
file mkdir $views
load_libraries typ
read_db [stage_file 9_final.odb]
read_spef [stage_file 9_final.spef]
set ::clock_tree_built 1
read_sdc [file join $::env(DFA_ROOT) flow sdc dfa_$mode.sdc]
write_sdc -no_timestamp [file join $views dfa_$mode.sdc]
