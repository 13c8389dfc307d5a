# ============================================================================
# eco_setup_repair.tcl
# Setup repair settings of the place-and-route tool for the functional ECO
# ============================================================================

# The ECO's new cells are a few hundred in a routed top whose own cells are
# about 1% of the block's area, so each picosecond may cost more area than
# the top's own repair allows (setup_repair.tcl), and the tool's higher
# effort runs more rounds. On layout E6 the first call then stopped with
# the limit event's end 178 ps short, which it had set apart from the other
# ends ("A few ends lie far behind all others"); a second call, which
# eco_repair.tcl makes, took it to +6 ps on the global routes.
set_opt_config -area_per_period 60 -effort high
