# clock tree, routing and repair settings, apart from the synthesis inputs
export HOLD_MARGIN = 0.05
export MACRO_CLOCK_LEAD = 0.9
# detailed routing stops here; markers left then stand as routing misses
export ROUTE_ITERATIONS = 20
# the routed repair's routing stops here; the router stops early at no marker
export ECO_ROUTE_ITERATIONS = 20
