# The tree builder spends skew on timing unless -max_skew bounds it. Its slew aim at the registers is
# taken at the slow corner, so it lies below sign-off's 60 ps at the typical one.
set clock_tree_options {-max_skew 25 -max_slew 45}
