# CASES
# The test patch changes the generator of these cases, so the copy's generator writes them again.
ECO_CASES := bins rate400

# UNIT BENCHES
# The unit benches that read the changed module.
ECO_UNIT_BENCHES := cluster_mask_tb hitmap_wrap_tb
