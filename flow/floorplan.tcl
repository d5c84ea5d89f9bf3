source flow/setup.tcl
source flow/scan.tcl

read_technology
read_libraries
read_verilog $build/dcu.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * $::dbu)} }

# OUTLINE
# Two rows of twenty upright coefficient memories take the full width with ten channels and the
# notch, and the band between the rows holds the logic. The margin is a multiple of both the
# row height (0.27) and the M4 pitch (0.048), so rows and memory pins land on their grids. The
# core is 10,186 sites wide. Its height comes from 63% utilization of the memories and the
# synthesized cells at RTL freeze (137,352 + 6,888 um2 over 0.63, 228,952 um2, so 416.2 um at
# this width), rounded to 1,540 rows, the nearest count that also puts the pins of the flipped
# north memories on M4 tracks (a multiple of 8 rows plus 4).
set margin   2.16
set ram_w    20.33
set ram_h    166.6
set channel  12.0
set core_w   550.044
set core_h   415.8
set notch    [expr {$core_w - 20 * $ram_w - 10 * $channel}]
set core_x0  $margin
set core_y0  $margin
set core_x1  [expr {$margin + $core_w}]
set core_y1  [expr {$margin + $core_h}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
apply_settings

# COEFFICIENT MEMORIES
# Slot 0 is the west end of a row. Slots pair up pin side to pin side across a channel, and
# pairs stand back to back. The notch opens between slots 9 and 10 of both rows.
proc slot_x {slot} {
    set pair [expr {$slot / 2}]
    set x [expr {$::core_x0 + $pair * (2 * $::ram_w + $::channel) + ($slot % 2) * ($::ram_w + $::channel)}]
    if {$slot >= 10} { set x [expr {$x + $::notch}] }
    return $x
}

# North row: lanes 0 to 3 west to east, banks in order. South row: lanes 7, 6, 5, 4 west to
# east, so that lane 7 stands below lane 0 and each lane's banks run the other way. The pins of
# the even slot face east and those of the odd slot west, and the clock, enable and address end
# faces the band in both rows.
proc coefficient_slot {lane bank} {
    if {$lane < 4} { return [expr {5 * $lane + $bank}] }
    return [expr {5 * (7 - $lane) + 4 - $bank}]
}

set placed {}
set rams 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master ne "fakeram7_2048x39"} continue
    if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane.*g_bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
        error "coefficient memory $name does not name its lane and bank"
    }
    set slot [coefficient_slot $lane $bank]
    if {$lane < 4} {
        set orient [expr {$slot % 2 ? "MX" : "R180"}]
        set y [expr {$core_y1 - $ram_h}]
    } else {
        set orient [expr {$slot % 2 ? "R0" : "MY"}]
        set y $core_y0
    }
    place_macro -macro_name $name -location [list [slot_x $slot] $y] -orientation $orient -exact
    dict set placed $lane $bank $slot
    incr rams
}
if {$rams != 40 || [dict size $placed] != 8} {
    error "expected 40 coefficient memories in 8 lanes, found $rams in [dict size $placed] lanes"
}

# COLUMN TABLES
# Each table stands in the band against its own macro row, centred on the lane's middle bank.
# Its pins face west in both rows. It stands 0.104 um off the memory's edge: that is the least
# gap that clears the spacing of the two blockages and keeps the table's pins on M4 tracks.
set table_w 8.36
set table_h 28.0
set m4_pitch 0.048
set m4_offset 0.012
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane.*g_table} $name -> lane]} {
        error "column table $name does not name its lane"
    }
    set slot [dict get $placed $lane 2]
    set x [expr {[slot_x $slot] + ($ram_w - $table_w) / 2}]
    if {$lane < 4} {
        # MX: the first pin centre lies 0.108 below the top edge.
        set top [expr {$core_y1 - $ram_h}]
        set pin [expr {$top - 0.108 - 0.072}]
        set pin [expr {$m4_offset + floor(($pin - $m4_offset) / $m4_pitch) * $m4_pitch}]
        set y [expr {$pin + 0.108 - $table_h}]
        set orient MX
    } else {
        set bottom [expr {$core_y0 + $ram_h}]
        set pin [expr {$bottom + 0.108 + 0.072}]
        set pin [expr {$m4_offset + ceil(($pin - $m4_offset) / $m4_pitch) * $m4_pitch}]
        set y [expr {$pin - 0.108}]
        set orient R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# ROWS
# Rows stay in the band and in the notch. The channels and the gap in the middle of the north row
# get none, and a hard blockage over each keeps the placer out as well: cells there would only be
# drawn toward the far ends of the memories, where the read data pins lie. The rows beside each
# column table end 4 um short of it, because the global router ran short of horizontal tracks in
# the gcells at the table's sides, where its blockage and the power straps leave few. No rows
# stand beside the memories.
set halo 2.0
set side_halo 4.0
cut_rows -halo_width_x $side_halo -halo_width_y $halo -row_min_width 14
set south_top [expr {$core_y0 + $ram_h}]
set north_bottom [expr {$core_y1 - $ram_h}]
set notch_x0 [expr {[slot_x 10] - $notch}]
set notch_x1 [slot_x 10]
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y1 > $north_bottom || ($y0 < $south_top && ($x0 < $notch_x0 || $x1 > $notch_x1))} {
        odb::dbRow_destroy $row
    }
}

foreach slot {0 2 4 6 8 10 12 14 16 18} {
    set x0 [expr {[slot_x $slot] + $ram_w}]
    set x1 [slot_x [expr {$slot + 1}]]
    create_blockage -region [list $x0 $core_y0 $x1 $south_top]
    create_blockage -region [list $x0 $north_bottom $x1 $core_y1]
}
create_blockage -region [list $notch_x0 $north_bottom $notch_x1 $core_y1]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $side_halo -halo_width_y $halo -row_min_width 14

# PINS
# Pixel input on the west edge and pixel output on the east edge, spread over the band on M4 and
# M6 in turn. The pixels of the north lanes take the upper half and those of the south lanes the
# lower half, with the handshake between them. Everything else enters at the notch on the south
# edge, on M5 and M7.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

proc bus_bits {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}

proc spread_pins {names x y_top y_bottom} {
    set step [expr {($y_top - $y_bottom) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [expr {$index % 2 ? "M6" : "M4"}]
        set y [expr {$y_top - ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

set band_y0 [expr {$south_top + $halo}]
set band_y1 [expr {$north_bottom - $halo}]
set die_x1 [expr {$core_x1 + $margin}]
spread_pins [concat [bus_bits s_axis_tdata 0 63] [port_names {s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready}] \
                 [bus_bits s_axis_tdata 64 127]] 0 $band_y1 $band_y0
spread_pins [concat [bus_bits m_axis_tdata 0 63] [port_names {m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready}] \
                 [bus_bits m_axis_tdata 64 127]] $die_x1 $band_y1 $band_y0

# The south pins keep the places and layers of release 2.1's abstract, since the pin placer's
# choice follows the netlist and the grade must be a drop-in for that release.
set reference [open $::env(PIN_REFERENCE)]
set abstract [read $reference]
close $reference
set south [port_names {tel_* sb_* scan_* test_mode clk_* rst_*}]
foreach name $south {
    set start [string first "PIN $name\n" $abstract]
    set end [string first "END $name\n" $abstract $start]
    if {$start < 0 || $end < 0} { error "no pin $name in $::env(PIN_REFERENCE)" }
    set body [string range $abstract $start $end]
    if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x1 y1 x2 y2]} {
        error "cannot read pin $name in $::env(PIN_REFERENCE)"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# SCAN FLOPS
swap_scan_flops

# PORT BUFFERS
# Timing repair takes out buffers that it finds of no use, a port's own among them, and sign-off
# wants a buffer between every port and its logic. The net between each port and its buffer is
# held, so the buffer stays on its port and can still be resized.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set clock_ports [lmap clock [all_clocks] { get_name $clock }]
set held_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    $net setDoNotTouch 1
    incr held_ports
}
puts "port buffers held: $held_ports"

# NOTCH
# The notch holds the telemetry receiver, the clk_tel reset synchronizer and the buffers of the
# south pins, and nothing else: lane logic would otherwise follow the read data pins down into it.
# This fence and the lane fences serve global placement, and are released before repair.
set notch_region [odb::dbRegion_create $block notch]
$notch_region setRegionType EXCLUSIVE
odb::dbBox_create $notch_region [dbu [expr {$notch_x0 + $halo}]] [dbu $core_y0] \
    [dbu [expr {$notch_x1 - $halo}]] [dbu $south_top]
set notch_group [odb::dbGroup_create $notch_region notch]
foreach inst [$block getInsts] {
    if {[regexp {^(u_telemetry|u_reset_tel)\.} [$inst getName]]} { $notch_group addInst $inst }
}
foreach name $south {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            $notch_group addInst $inst
        }
    }
}

# LANES
# Each lane's logic is fenced into the half band that faces its own five memories, so that the
# read data run up the channels and straight into their lane. The fences leave a strip along the
# middle of the band for the distribution and gathering pipes, and room at both ends and at the
# centre for the input, output and central units.
set strip 28.0
set trim_end 24.0
set trim_centre 30.0
set band_mid [expr {($south_top + $north_bottom) / 2}]
for {set lane 0} {$lane < 8} {incr lane} {
    set slots [dict values [dict get $placed $lane]]
    set x0 [slot_x [tcl::mathfunc::min {*}$slots]]
    set x1 [expr {[slot_x [tcl::mathfunc::max {*}$slots]] + $ram_w}]
    if {abs($x0 - $core_x0) < 1} { set x0 [expr {$x0 + $trim_end}] }
    if {abs($x1 - $core_x1) < 1} { set x1 [expr {$x1 - $trim_end}] }
    if {abs($x1 - $notch_x0) < 1} { set x1 [expr {$x1 - $trim_centre}] }
    if {abs($x0 - $notch_x1) < 1} { set x0 [expr {$x0 + $trim_centre}] }
    if {$lane < 4} {
        set y0 [expr {$band_mid + $strip / 2}]
        set y1 $north_bottom
    } else {
        set y0 $south_top
        set y1 [expr {$band_mid - $strip / 2}]
    }
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "g_lane\[$lane\].u_lane." $name] == 0} { $group addInst $inst }
    }
}

# STREAM ENDS
# The input stage sits at the west end of the strip and the output stage, with its queue, at the
# east end, each next to its own pins. Left to global placement, the output queue settled in the
# strip beside lanes 2 and 5, where the global router found the band's horizontal tracks short.
set end_length 110.0
set strip_y0 [expr {$band_mid - $strip / 2}]
set strip_y1 [expr {$band_mid + $strip / 2}]
foreach {unit x0 x1} [list u_ingress $core_x0 [expr {$core_x0 + $end_length}] \
                           u_egress [expr {$core_x1 - $end_length}] $core_x1] {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $strip_y0] [dbu $x1] [dbu $strip_y1]
    set group [odb::dbGroup_create $region $unit]
    foreach inst [$block getInsts] {
        if {[string first "$unit." [$inst getName]] == 0} { $group addInst $inst }
    }
}

write_stage floorplan
