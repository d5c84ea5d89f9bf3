# ECO REPAIR
# The frozen cells stay where they stand, so setup repair may only add buffers and swap a cell's
# threshold voltage, which keeps its width. -match_cell_footprint alone did not hold it: the kit's
# libraries give no footprints, and the repair widened 29 cells (INVx2 to INVx8 and the like),
# which legalization then moved. New cells are placed in free sites. The layout tool's hold
# repair also pads endpoints that meet the margin narrowly, so it pads only those that miss it.
set setup_repair_tool_options {-sequence buffer,vt_swap -skip_remap}
set hold_repair_tool_options {-hold_missed_only -skip_cell_moves -match_cell_footprint}
set design_repair_tool_options {-match_cell_footprint}

# The layout tool's setup repair weighs area against period, and at its default it left three
# endpoints 9 ps under the ECO's setup margin with 270% of the cells' area free. The ECO's few
# cells cost no area that matters, so period is priced higher.
proc eco_repair_tool_settings {} {
    set_opt_config -area_per_period 20
}
