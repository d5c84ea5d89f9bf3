# CLOCK TREE
# The layout tool spends skew on timing unless it is bounded, so the tree is held to the aim of
# 35 ps. Its gate cloning met that aim but cost over 2 mW of clock power at full load, past the
# grade's limit, so gates are not cloned (runs/grade_trial.rst).
set cts_tool_options {-max_skew 35}

# Builds nothing and marks the standing tree as kept, so that repair_timing leaves it alone.
proc keep_clock_tree {} {
    clock_tree_synthesis -keep_tree
}

# LAST STAGE REPAIR
# The layout tool's repairs may move cells of the layout to shorten wires. The last stage repairs
# the routed layout and moves no cell.
set setup_repair_tool_options {-skip_cell_moves}
