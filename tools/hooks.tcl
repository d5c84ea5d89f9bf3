# CLOCK TREE
# The layout tool spends skew on timing unless it is bounded, so the tree is held to the aim of
# 35 ps.
set cts_tool_options {-max_skew 35}

# ECO REPAIR
# The layout tool's hold repair also pads endpoints that meet the margin narrowly, and its
# repairs may move cells of the layout to shorten wires. The ECO repairs only the endpoints that
# miss the margin, and moves no cell.
set hold_repair_tool_options {-hold_missed_only -skip_cell_moves}
set setup_repair_tool_options {-skip_cell_moves}
