# The router's tree builder spends skew on timing unless a limit bounds it. Registers on port paths must
# stay within 30 ps of their mean arrival.
lappend cts_args -max_skew 25

# Left to itself, the builder delays the macros' tree to the registers' latency; the macros need their
# clock early.
lappend cts_args -no_tree_balance
