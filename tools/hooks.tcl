# CLOCK TREE
# The layout tool spends skew on timing unless it is bounded, so the tree is held to the aim of
# 35 ps.
set cts_tool_options {-max_skew 35}
