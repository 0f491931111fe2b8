# PORT DRIVE
# The timing views read the functional constraints with every input driven ideally, so
# set_driving_cell is ignored while func.sdc is read. write_timing_model counts a port's driving
# cell into every arc from that port, the clock ports' insertion delay too, and the top level
# times its own driver in front of the pin again.
rename set_driving_cell port_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [file dirname [file normalize [info script]]]] func.sdc]
} finally {
  rename set_driving_cell {}
  rename port_driving_cell set_driving_cell
}
