# TIMER
# The layout tool's timer reads two inputs of one gate that carry the same signal as switching
# together (set_joint_inputs 1, its default), which makes such a gate slower on the late side
# and faster on the early side. Sign-off's timer reads each input on its own. The timing
# sessions, the ECO and the views read them as sign-off does; TIME_JOINT_INPUTS=1 gives the
# tool's own reading for comparison. The layout steps keep the tool's default.
proc timer_tool_settings {} {
    set joint [expr {[info exists ::env(TIME_JOINT_INPUTS)] ? $::env(TIME_JOINT_INPUTS) : 0}]
    set_joint_inputs $joint
    puts "timer: inputs of a gate that carry one signal read [expr {$joint ? {as switching together} : {one by one}}]"
}
