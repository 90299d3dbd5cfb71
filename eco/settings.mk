# an input's diode stays only within this distance of its gate, in um between their pins
export ECO_DIODE_REACH = 20.0
# Spare clusters, about SPARE_SHARE of the standard-cell area, outside the corridor and the
# memories with a margin, where at least SPARE_FREE of the rows within the margin is free. Each has
# one cell of each master, three tie-low cells and a tie-high cell. The lattice nearest 1% gives
# SPARE_CLUSTERS on release 1.0's layout, which the checks hold the change to.
export SPARE_SHARE = 0.01
export SPARE_CLUSTERS = 84
export SPARE_MASTERS = sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_mux2_2 sg13g2_buf_4 sg13g2_buf_16 sg13g2_sdfrbpq_1
export SPARE_CORRIDOR = 162.0
export SPARE_MARGIN = 20.0
export SPARE_FREE = 0.15
# the detailed router's result follows its thread count, so the change routes on a fixed one
export ECO_ROUTE_THREADS = 6
