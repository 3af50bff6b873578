# CLOCK TREE
# Without a bound the tree builder spends skew on timing, which the gate balance of the clock tree stage then has to
# take back.
dict set extra_options clock_tree_synthesis {-max_skew 0.15}
