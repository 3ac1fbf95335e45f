# The place and route tool's tree builder spends skew on timing unless a
# limit bounds it, and copies plain gates of the clock network, the root
# multiplexers among them, unless told not to.
set tree_options [list -max_skew $clock_max_skew -no_gate_clones]
