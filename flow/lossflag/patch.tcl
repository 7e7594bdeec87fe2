# SIGNALS OF RELEASE 1.1
# Each is the net on a pin of release 1.1's top, read before any edit. The core flop takes
# the free leaf of the status sender's handshake rather than the one of the estimator's
# valid pipeline, whose launch into the F0 to F1 sum would come 1.7 ps later once the leaf is
# routed again.
set release_signals {
  locked              {u_status_sender.held_locked$_DFF_P_ D}
  capture             {u_status_sender.u_held_gate.u_icg ENA}
  core_leaf           {u_status_sender.status_request$_SDFFE_PP0P_ CLK}
  core_scan_enable    {u_freq_estimator.f0_re\[48\]$_DFF_P_ SE}
  core_scan_link      {u_freq_estimator.f0_valid\[5\]$_SDFF_PP0_ SI}
  status_landing      {u_status_receiver.u_status_gate.u_icg ENA}
  status_locked       {u_status_receiver.eco__0470_ Y}
  snapshot_locked     {u_status_receiver.status_locked$_SDFF_PP0_ D}
  fabric_reset_n      {u_status_receiver.eco__0873_ A}
  word_low_clear      {u_ahb_slave._0441_ Y}
  status_word_read    {u_ahb_slave._0507_ Y}
  id_word_read        {u_ahb_slave.eco__0649_ Y}
  read_data_0         {output7800 A}
  read_data_4         {output7826 A}
  hclk_leaf           {u_ahb_slave.data_word\[0\]$_SDFFE_PP0P_ CLK}
  hclk_scan_enable    {g_bank\[3\].u_input_bank.bank_data\[87\]$_DFF_P_ SE}
  hclk_scan_link      {u_ahb_slave.gain_hi\[23\]$_SDFFE_PP0P_ SI}
}

# SPARE GATES
# Name of the new signal, spare cell, input pins and the signals on them. A gate's output
# pin drives its new signal. Flops keep their data in Q, so QN gives the complement of D.
# The buffer in group 10 repeats the keep term on its way from group 11 to group 9, which a
# NAND2x1 cannot drive over 100 um within the slew limit.
set spare_gates {
  locked_run            spare_4_SDFHx1_0   {CLK core_leaf D run_next_n SE core_scan_enable SI core_scan_link}
  locked_run_n          spare_4_NAND2x1_0  {A locked_run B locked}
  locked_over_period    spare_4_INVx2_0    {A locked_run_n}
  run_next_n            spare_4_NOR2x1_0   {A capture B locked_over_period}

  lock_lost             spare_10_SDFHx1_0  {CLK hclk_leaf D lost_next_n SE hclk_scan_enable SI hclk_scan_link}
  status_read_n         spare_10_NAND2x1_1 {A word_low_clear B status_word_read}
  lost_read             spare_10_NOR2x1_0  {A lock_lost_n B status_read_n}
  lost_set              spare_10_NOR2x1_1  {A landing_locked_n B snapshot_locked}
  lock_lost_n           spare_10_INVx2_0   {A lock_lost}
  lost_set_n            spare_10_INVx2_1   {A lost_set}
  lost_keep_n           spare_11_NAND2x1_0 {A lock_lost B status_read_n}
  landing_locked_n      spare_11_NAND2x1_1 {A status_landing B status_locked}
  lost_keep_far         spare_10_BUFx2_0   {A lost_keep_n}
  lost_set_or_keep      spare_9_NAND2x1_0  {A lost_set_n B lost_keep_far}
  lost_next_n           spare_9_NAND2x1_1  {A fabric_reset_n B lost_set_or_keep}
  read_data_4_n         spare_9_NOR2x1_0   {A read_data_4 B lost_read}
  read_data_4_new       spare_9_INVx2_0    {A read_data_4_n}
  read_data_0_n         spare_9_NOR2x1_1   {A read_data_0 B id_word_read}
  read_data_0_new       spare_9_INVx2_1    {A read_data_0_n}
}

# RECONNECTED PINS
# Pins of release 1.1 that move to a new signal: the snapshot's LOCKED bit, two scan links
# that now pass through the new flops, and the output buffers of read data bits 0 and 4.
set moved_pins {
  {u_status_sender.held_locked$_DFF_P_ D}            locked_over_period
  {u_freq_estimator.f0_valid\[5\]$_SDFF_PP0_ SI}      locked_run
  {u_ahb_slave.gain_hi\[23\]$_SDFFE_PP0P_ SI}         lock_lost
  {output7826 A}                                     read_data_4_new
  {output7800 A}                                     read_data_0_new
}
