# The kit's extra DRC rules on a finished layout: the sign-off's drc check alone
# (signoff run signoff/dfa_drc_extra.toml --only drc --out build/signoff/drc_extra),
# with the extra rule decks that a release leaves out for a block of over 10,000 cells.
# Run by make drc-extra; the run, each deck's time and each marker are kept in runs/.
include = ["signoff/dfa.limits.toml", "signoff/dfa.common.toml"]
design = "design.json"
name = "dfa_drc_extra"
# On r14's layout the NWell/Activ and latch-up decks had not ended after 3.7 hours;
# the main decks take about an hour at patience 3.
patience = 12

[vars]
layout = "build/dfa"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/9_final.odb"
gds = "$layout/9_final.gds"

[decks]
extra_rules = true

