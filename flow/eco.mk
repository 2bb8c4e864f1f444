# ECO ON THE ROUTED LAYOUT
# The repair's extraction reads the nominal rules, and sign-off's slow corner about 10% more wire capacitance
# (run outline-lean: 251 fF against 229 fF on one net), which cost up to 0.27 ns on paths through heavily loaded
# nets. The setup margin covers that, and the slew limit keeps such nets from slow edges, where delay grows
# fastest with capacitance.

export ECO_ROUNDS = 3
export ECO_MAX_SLEW = 0.7
export ECO_SETUP_MARGIN = 0.5
# Sign-off reads hold at the fast corner about 0.1 ns worse than the repair does
export ECO_HOLD_MARGIN = 0.15
export ECO_AREA_PER_PERIOD = 60
export ECO_DONT_USE = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export ECO_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
