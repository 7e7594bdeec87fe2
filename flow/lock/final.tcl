# The final stage of the release (fill, checks and outputs) reads the stage before it under
# the release's name for it.
file delete $::env(BUILD_DIR)/eco_drive.odb
file link -symbolic $::env(BUILD_DIR)/eco_drive.odb repair.odb
source flow/top/final.tcl
