# laypnr's tree builder spends skew on timing unless a bound is given
set tree_options [list -max_skew $cts_max_skew]
