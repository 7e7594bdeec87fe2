source flow/top/settings.tcl

# RELEASE
# The change starts from release 1.1's final top as make rebuilds it, which the digest
# check has compared with the record before this stage runs.
set release_dir [file join [file dirname $build_dir] marfa_cpr_lock]
set patch_file flow/lossflag/patch.tcl

# SPARE CELLS
set spare_reach 60.0          ;# um from an end of the change within which a spare counts
# Ends of the change, each with a cell of release 1.1 that marks it and the spare groups
# that serve it
set change_ends {
  core   {u_status_sender.held_locked$_DFF_P_}   {4}
  fabric {u_ahb_slave.data_word\[0\]$_SDFFE_PP0P_} {10 11}
  output {output7800}                            {9}
}

# ROUTING
# The change keeps to M6 and below, and every other net is held as it was. The changed
# nets lose their old wires, which reached M6 and, on one core clock leaf, M7 by one via.
set eco_bottom_layer M2
set eco_top_layer M6
# Areas that the routing check covers, x1 y1 x2 y2 in um: the north end of the spine with the
# read data ports, and the status sender at the middle
set check_areas {
  {0 428 140 493.56}
  {65 222 120 265}
}
set keepout_margin 0.1        ;# um around a violation that the next round keeps the change out of
