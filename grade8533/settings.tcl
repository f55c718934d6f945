# Layout settings of speed grade 8533, sourced after flow/settings.tcl. The die, core, pins, bump sites and
# scan chains are the base grade's; what differs is set here, each with its reason.

# placement and repair
# The allocators' scale division fills the grade's period: after the tree it lost 26 ps of the slack that
# placement gave it (launch 18 ps late, capture 18 ps early), so each repair keeps a margin above that.
set setup_margin 40
set cts_setup_margin 30
set route_setup_margin 20
