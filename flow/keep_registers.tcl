# arrays without a reset come from the front end as memories. map each one to registers of its rtl
# words here, since the memory pass of synthesis may widen one (power_operand, 8 x 16 bits, became 2 x 64)
# and name its bits after the wide rows, which the rtl comparison then pairs with the wrong words
memory_collect
memory_map

# every flip-flop becomes a single bit that synthesis keeps under its rtl name, so equal
# registers are not merged, sign copies are not dropped, and the rtl comparison pairs each one
simplemap {t:$dff} {t:$aldff} {t:$adff} {t:$dffe} {t:$adffe} {t:$aldffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$dffsr} {t:$dffsre}

# drop bits that nothing reads before they are kept
opt_expr
opt_clean
wreduce
opt_clean

setattr -set keep 1 {t:$_*DFF*}

# Abc maps each module for delay and then recovers area up to that module's longest path. The angle
# unit's iteration stays a module of its own, so that the core's longer paths do not relax it.
setattr -mod -set keep_hierarchy 1 dfa_cordic_step*
