# Repair on the routed level

# Slew, load and timing are read on extracted wires. Each round resizes or
# buffers what misses, routes the touched nets again and is undone if it
# leaves the level worse. Fill comes after this stage, and its share of the
# period is kept in hand.
repair_routed_timing -setup_margin 0 -hold_margin 0 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
