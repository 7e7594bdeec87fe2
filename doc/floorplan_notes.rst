Partition floorplan
===================

The partition ``cpr_subcarrier`` is a rectangle with every pin on its west edge, which
faces the spine in both columns of the top. The two SRAMs of the delay line are stacked
across mid-height near that edge, and the logic fills the body east of them. The
floorplan script (``flow/partition/floorplan.tcl``) derives every size below from the
synthesized netlist at each run, so the figures follow the RTL. The figures quoted here
are from the netlist of 29,472 cells.

Outline
-------

The core is sized for 52% utilization, counting the standard cells of the netlist, the
two SRAMs and the taps. Flops are counted at the area of the scan flops that replace
them after the floorplan (SDFHx1 is 0.0729 um2 larger than DFFHQNx1), so the target
still holds once scan is in. Buffers added by placement and repair are not counted.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, flops at scan size
     - 4,201 um2
   * - Two SRAMs (8.36 x 28.0 um each)
     - 468 um2
   * - Taps (0.108 um wide every 25 um of row)
     - 0.43% of the core
   * - Core area at 52%
     - 9,064 um2
   * - Core, height 1.5 times the width
     - 77.71 x 116.64 um
   * - Die, with a margin of 1.08 um
     - 79.87 x 118.80 um

The width is snapped to the site (0.054 um) and the height to the row (0.27 um). The
long side is the west edge, so it is the edge on the spine. The plan's first estimate
was 78 x 116 um.

SRAMs
-----

Both SRAMs are placed in R0, which puts the pins of ``fakeregfile_64x64`` (all on M4 on
its left side) towards the west edge. Their west edge is 12 um from the die edge, and the
stack of 28 + 4 + 28 um is centred on mid-height. Each SRAM has a halo of 2 um on every
side. The halo is a hard placement blockage from the floorplan on, and the tap command
cuts the rows to the same outline.

The strip between the core edge and the halo is 8.9 um wide and 32 um tall in front of
each SRAM (about 285 um2). The SRAM pins need about 50 ps of hold at every corner, which
is about five delay buffers per input. With 78 timed inputs per SRAM (the write mask is
tied) this is under a fifth of the strip, and the rest holds the registers that feed
the SRAM.

Pins
----

All 324 signal pins are on M4 on the west edge, north to south in the order of the
module header:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Place
   * - Symbol inputs
     - ``sym_in_valid``, ``sym_in_data[127:0]``
     - North 30 um, pitch about 0.22 um
   * - Control
     - ``core_clk``, ``core_srst_n``, ``freq_word``, ``phasor_*``, ``cfg_gain``,
       ``status_estimate``, ``scan_en``, ``scan_in``, ``scan_out``
     - Centred on mid-height, pitch 0.576 um (37.4 um in all)
   * - Symbol outputs
     - ``sym_out_valid``, ``sym_out_data[127:0]``
     - South 30 um, pitch about 0.22 um

Bits of a bus run from the most significant bit in the north. Pins are placed on M4
tracks, so the spacing is rounded down to a multiple of 0.048 um.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - Rails along the rows
     - 0.018 um
     - 0.54 um (two rows)
   * - M5
     - Vertical straps down to the rails
     - 0.12 um
     - 5.4 um
   * - M6
     - Horizontal straps, the block's supply pins
     - 0.288 um
     - 5.4 um
   * - M5 over each SRAM
     - Straps across the SRAM's M4 rails
     - 0.12 um
     - 2.16 um

The SRAM straps are at a finer pitch than the core straps, so that every M4 rail of the
SRAM (rails of one net are 1.54 um apart) meets three or four straps of its net. Taps (``TAPCELL_ASAP7_75t_R``) are placed
every 25 um and at both ends of every row, which keeps every cell within the kit's
30 um of a tap, in the short rows beside the SRAMs too.

Scan
----

Every flop outside ``cpr_sync`` and ``cpr_reset_sync`` is swapped for the scan flop of
the same drive and flavour after the floorplan (DFFHQNx1 to SDFHx1 and so on). The
partition has no synchronizer, so all 3,578 flops are scanned. After global placement
they are stitched into 8 chains by location: the flops are sorted into 8 bands from the
north, and each chain snakes east and west through an even number of strips of about
8 um, so both of its ends lie near the west edge. The chains hold 442 to 448 flops,
under the limit of 700. The chain ends of the northern and southern bands are up to
60 um from the scan pins at mid-height, and port buffering takes care of that wire.

Routing
-------

Signals are routed on M2 to M6 and clocks on M4 to M6. Nothing of the partition lies
above M6, so the top's M7 routes cross it freely.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed design and the settings to these
targets: utilization 52% within one point, a height over width of 1.3 to 1.7, SRAMs in
R0 with their pins on the west, 10 to 14 um from the edge and centred on mid-height, no
cell in a halo, every pin on the west edge in its band and in order, no shape above M6,
and 8 chains of at most 700 flops that cover every scan flop and no synchronizer.
``make check-floorplan-bad`` runs it on a copy broken by ``tests/cases/floorplan_bad.tcl``
and passes only if the check fails.
