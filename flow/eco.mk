# ECO ON THE ROUTED LAYOUT
# With the kit's via resistance and the clock network left alone, the repair's extraction reads setup within
# about 0.05 ns of sign-off (run outline-lean), so the margins only cover that and the fill still to come.

export ECO_ROUNDS = 3

# Slow edges on long nets make delay grow fastest with capacitance, so the ECO holds every net to 1 ns
export ECO_MAX_SLEW = 1.0
export ECO_SETUP_MARGIN = 0.15
# Sign-off reads hold at the fast corner about 0.1 ns worse than the repair does
export ECO_HOLD_MARGIN = 0.15
export ECO_AREA_PER_PERIOD = 20
export ECO_DONT_USE = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export ECO_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
