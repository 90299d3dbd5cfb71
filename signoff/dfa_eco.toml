# release 1.1: antenna diodes and spare cells on release 1.0's final database
include = ["signoff/dfa.limits.toml", "signoff/dfa.common.toml"]
name = "dfa_eco"
# the release 1.0 rtl with the assertions of release 1.1, written by make eco-rtl
design = "$layout/design.json"
patience = 3

[vars]
layout = "build/dfa_eco"
start = "build/dfa"

[files]
synth = "$start/1_synth.v"
odb = "$layout/9_final.odb"
gds = "$layout/9_final.gds"

[decks]
# as for release 1.0, the kit's extra rule decks are left out here and run by make drc-extra
extra_rules = false
# the kit's antenna deck with a driver's diffusion counted only where the layers judged join it,
# written by make eco-deck
own = ["$layout/decks/antenna_strict.drc"]

[frozen]
start = "$start/9_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
# The check takes diodes and fill as physical cells and finds no change in them (run r35); the spare
# flops are new registers and new sinks of no clock
except = ["spare_*"]
reason = "the change adds tied spare cells (spare_*) in free sites, whose flops are registers that release 1.0 lacks"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["flow/sdc/dfa_func.sdc"]

# capture with scan_en free, so that its switch between the last shift edge and the capture edge is
# timed on the scan clock
[[mode]]
name = "capture"
sdc = ["flow/sdc/dfa_capture.sdc", "eco/capture_scan_enable.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dfa_shift.sdc"]
