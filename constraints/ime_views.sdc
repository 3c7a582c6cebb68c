# ==============================================================================
# ime_views.sdc: functional constraints for the timing models
# ==============================================================================

# The chip times the driver of every input itself, and a timing model counts
# the driving cell of the clock port into each of its arcs. OpenSTA has no
# command that removes a driving cell, so set_driving_cell is stubbed while
# the functional file is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] ime_func.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
