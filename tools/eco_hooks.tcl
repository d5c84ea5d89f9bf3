# ECO REPAIR
# The frozen cells stay where they stand, so a repair may resize a cell only to one of the same
# footprint (another threshold voltage), and may neither remove a buffer nor rebuild a cone of
# logic. New cells are placed in free sites. The layout tool's hold repair also pads endpoints that
# meet the margin narrowly, so it pads only those that miss it.
set setup_repair_tool_options {-skip_cell_moves -match_cell_footprint -skip_remap -skip_buffer_removal}
set hold_repair_tool_options {-hold_missed_only -skip_cell_moves -match_cell_footprint}
set design_repair_tool_options {-match_cell_footprint}

# The layout tool's setup repair weighs area against period, and at its default it left three
# endpoints 9 ps under the ECO's setup margin with 270% of the cells' area free. The ECO's few
# cells cost no area that matters, so period is priced higher.
proc eco_repair_tool_settings {} {
    set_opt_config -area_per_period 20
}
