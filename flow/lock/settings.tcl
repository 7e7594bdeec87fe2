source flow/top/settings.tcl

# RELEASE
# The change starts from the routed top of release 1.0 as make rebuilds it.
set release_dir [file join [file dirname $build_dir] marfa_cpr]
set patch_file $build_dir/eco_patch.tcl

# NEW CELLS
# Cells of the changed cones go into the region of their unit; cells of the top module
# itself, which hold no unit prefix, are placed beside the cells they connect to.
set tie_low_cell TIELOx1_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_R

# SPARE CELLS
# One group about every 50 um along the spine and the two bands, in their free rows, for
# a later change in metal only. Inputs are tied low by the group's own tie cell and
# outputs stay open.
set spare_pitch 50.0
set spare_group {
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 2
  ICGx1_ASAP7_75t_R 1
}

# LEGALIZE
# Only the new cells move, between locked neighbours that were placed with the flow's
# padding, so no padding is asked of them.
proc legalize_change {} {
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  check_placement -verbose
}

# CLOCK LEAVES
set leaf_reach 12.0           ;# a new register takes a clock leaf of a released register this near, um


# SCAN LINKS
set scan_hold_cell HB1xp67_ASAP7_75t_R
set scan_hold_margin 15       ;# ps at FF in the flow, for about 8 ps at sign-off
set port_buffer_cell BUFx2_ASAP7_75t_R   ;# for an input port that the new logic reads
