# Asity-NTO functional constraints for the block's timing views (ps, fF)

# func.sdc without its driving cells
# The level above puts its own drivers on the pins. A driving cell here would be counted into every arc
# of the views, the clock ports' too, and hide hold at the level above. OpenSTA keeps a driving cell
# even after set_drive, so func.sdc's set_driving_cell is made a no-op while the file is read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
