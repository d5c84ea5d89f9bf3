# CLOCK TREE
# The layout tool spends skew on timing unless it is bounded, so the tree is held to the aim of
# 35 ps.
set cts_tool_options {-max_skew 35}

# HOLD REPAIR
# The layout tool's hold repair also pads endpoints that meet the margin narrowly. The ECO
# repairs only the endpoints that miss it.
set hold_repair_tool_options {-hold_missed_only}
