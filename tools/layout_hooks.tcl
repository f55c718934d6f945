# The tree builder spends skew on timing unless -max_skew bounds it. Its slew aim at the registers is
# taken at the slow corner, so it lies below sign-off's 60 ps at the typical one.
set clock_tree_options {-max_skew 25 -max_slew 45}

# Repair on a routed database by the router's own command, which extracts, repairs setup, hold and limits,
# routes the changed nets again and takes back rounds that lose (arguments: setup and hold aim, ps).
# The die is fixed and its rows keep room to spare, so the repair may spend area more freely than the
# router's default price of period in area allows.
proc repair_routed {setup_aim hold_aim} {
  set_opt_config -area_per_period 20
  repair_routed_timing -setup_margin $setup_aim -hold_margin $hold_aim -all_gains \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
      -droute_end_iter $::route_iterations]
}

# The grid builder feeds the ends of rails that run on over half a strap pitch past their last stack, as
# beside the SRAMs at the south edge, with short straps of their own.
set grid_options {-feed_rail_ends}
