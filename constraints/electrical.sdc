# Transition and fan-out limits (ps)

# The clock limit is given with -clock_path so that every corner is held to
# it, not only the typical one that sign-off reads for clock slew.
set_max_transition 75 [current_design]
set_max_transition -clock_path 45 [all_clocks]
set_max_fanout 24 [current_design]
