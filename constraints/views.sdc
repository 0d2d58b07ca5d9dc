# The timing models are written in the func mode, without a driving cell on any input. The model would count
# the clock port's driver into every arc, and no command takes a driving cell off a port, so the command is
# turned into a no-op while func.sdc is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
