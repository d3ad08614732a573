# Timing view constraints

# Leave out the drivers
# A driving cell counts into every arc that write_timing_model writes, and the level above adds its
# own driver. The top's SDC sets its drivers whatever timing_view says, and OpenSTA cannot unset a
# driving cell, so the call is dropped while the SDC is read.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {
    incr ::view_drivers_left_out
}
set view_drivers_left_out 0

# Read the level's flow SDC
source $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
puts "views: read $::env(VIEW_SDC), $view_drivers_left_out set_driving_cell left out"
