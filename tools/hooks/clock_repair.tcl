# The router evens out the trees on the global routes, within the tree builder's skew bound
repair_clock_tree -max_skew $cts_max_skew
