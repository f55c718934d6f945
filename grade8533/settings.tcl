# Layout settings of speed grade 8533, sourced after flow/settings.tcl. The die, core, pins, bump sites and
# scan chains are the base grade's; what differs is set here, each with its reason.

# placement and repair
# The allocators' scale division fills the grade's period: after the tree it lost 26 ps of the slack that
# placement gave it (launch 18 ps late, capture 18 ps early), so each repair keeps a margin above that.
set setup_margin 40
set cts_setup_margin 30
set route_setup_margin 20

# repair on the routed database
# The allocators' scale division starts at their two phase registers, which the tree clocked up to 42 ps
# after the partial-quotient registers that end it (launch 268 ps, capture 226 ps at SS): at the repair
# stage the four phase registers take their clock from the net ahead of their leaf buffer. Their own inputs
# have over 190 ps of setup slack, and their paths keep over 40 ps of hold slack at FF before the move.
set clock_advance_registers {
  {u_dec.u_allocator.division_phase_q[0]$_SDFFE_PP0P_}
  {u_dec.u_allocator.division_phase_q[1]$_SDFFE_PP0P_}
  {u_enc.u_allocator.division_phase_q[0]$_SDFFE_PP0P_}
  {u_enc.u_allocator.division_phase_q[1]$_SDFFE_PP0P_}
}
