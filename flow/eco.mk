# ECO ON THE ROUTED LAYOUT
# The flow's extraction reads setup about 0.2 ns better than sign-off, whose slow corner takes 1.12 times the
# extracted capacitance, so the repair aims above that. Limits get the same kind of margin.

export ECO_ROUNDS = 3

# Slow edges on long nets make delay grow fastest with capacitance, so the ECO holds every net to 1 ns
export ECO_MAX_SLEW = 1.0
export ECO_SETUP_MARGIN = 0.4
# Sign-off read hold 0.15 ns worse than the flow on scan paths to registers whose clocks the repair had moved
export ECO_HOLD_MARGIN = 0.2
export ECO_AREA_PER_PERIOD = 20
export ECO_DONT_USE = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export ECO_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
