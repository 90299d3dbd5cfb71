# macros, crossings, coverage and power are shared with release 1.1's configuration
include = ["signoff/dfa.limits.toml", "signoff/dfa.common.toml"]
design = "design.json"
# the core is 3.7 mm2 with fill, and the rule decks ran past 55 minutes on r10p
patience = 3

[files]
synth = "build/dfa/1_synth.v"
odb = "build/dfa/9_final.odb"
gds = "build/dfa/9_final.gds"

[decks]
# The kit's extra rule decks are left out, as a release leaves them out for a block of over
# 10,000 cells. On r14's layout the NWell/Activ and latch-up decks, which run flat on one thread,
# had not finished after more than 3.7 hours; the other extra decks found no marker there.
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/sdc/dfa_func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/dfa_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dfa_shift.sdc"]
