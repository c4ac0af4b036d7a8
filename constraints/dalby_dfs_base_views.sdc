# Dalby-DFS block views of release 1.4, in ps and fF

# The layout constraints (scan_en and test_mode free, so the model keeps the
# scan arcs), read with set_driving_cell turned off. A timing model can count
# the driving cell of a clock port into every arc, about 25 ps, and the top
# level times its own drivers.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {}
source [file join [file dirname [info script]] dalby_dfs_base_layout.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
