# The router's tree builder spends skew on timing unless its skew is bounded
lappend cts_options -max_skew $cts_max_skew
