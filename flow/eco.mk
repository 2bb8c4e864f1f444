# ECO ON THE ROUTED LAYOUT
# Sign-off extracts with the kit's rules and reads the result in units of 1.12 pF; over all nets of the
# signoff-lean layout that came to 1,796 pF (1,603.5 raw), against 1,652.6 pF from the repair's own
# extraction with the same rules. The repair therefore extracts with a copy of the rules whose
# capacitances are scaled by 1.087 (scripts/scale_rules.py): its worst slow-corner setup slack on that
# layout then read -0.013 ns against sign-off's -0.014 ns, where the nominal rules read +0.009 ns.
# The setup margin covers what remains path by path, and the slew limit keeps heavily loaded nets from
# slow edges, where delay grows fastest with capacitance.

export ECO_CAP_SCALE = 1.087
# Clock edits read OpenROAD's extraction with the capacitance unit that sign-off gives the slow corner
export CLOCK_CAP_UNIT = 1.12
export OPENROAD_OPEN ?= $(shell command -v openroad)
export ECO_RULES = $(LAYOUT_DIR)/eco_rcx.rules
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
