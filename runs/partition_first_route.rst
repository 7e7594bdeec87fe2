First routed partition
======================

This is the first run of ``cpr_subcarrier`` from RTL to GDS, at ``TEST_PHASES`` = 6, with
the clock tree, hold repair, routing, an ECO round on extracted wires, fill, GDS and the
hand-off views. ``make partition THREADS=8`` builds it all in about a minute and a half.
The whole sign-off ran once on the result.

What ran
--------

* ``make partition THREADS=8``: synthesis through ``final``, then the GDS merge, the views
  at the slow, typical and fast corners, and ``routed.png``.
* ``signoff run signoff/cpr_subcarrier.toml -j 8 --out build/signoff/cpr_subcarrier``,
  14 minutes.
* Before it, ``signoff run ... --only timing`` on an earlier database. That run found 142
  unconstrained SRAM write pins, which the clock stage had left with ``wclk`` open. The
  cause is described below.

Figures by stage
----------------

Setup is at the slow corner and hold at the fast one, in ps. Up to ``route_global`` the
wires are estimated, and from ``route_detail`` on they are extracted. Cells leave out
taps, fill and the two SRAMs.

==============  =========  ========  ==========  ======  ==========  ==========
stage           WNS        TNS       hold WNS    cells   area um2    DRC
==============  =========  ========  ==========  ======  ==========  ==========
repair          +16.1      0         (ideal)     26,596  3,722.0
cts             -42.4      -575.4    -68.4       26,753  3,763.2
cts_repair      +3.2       0                     26,718  3,769.9
hold            -4.8       -8.9      +6.4        27,864  3,862.5
route_global    +2.1       0         +4.9        28,181  3,886.1
route_detail    +7.0       0         -1.9        28,181  3,886.1     0
eco             +1.3       0         +5.0        28,303  3,896.3     0
final           +1.3       0         +5.0        28,303  3,896.3     0
==============  =========  ========  ==========  ======  ==========  ==========

Global routing had 1,138 tracks of overflow on 624 gcell edges after the first routes
and none after the rip-up rounds. The tightest area, in front of the SRAMs at
(6, 42) um, is 84% full. Detailed routing ends with no violation, in the ``route_detail``
stage and again after the ECO round. Utilization rises from 53.5% after placement repair
to 55.7% at the end. The netlist from synthesis has 25,280 cells.

The clock tree has 154 buffers (``BUFx12f_ASAP7_75t_L``) and a latency of 239 to 256 ps
by the tree builder's own estimate, against 311 to 328 ps with RVT buffers. The hold
repairs added 1,692 buffers in all. Of the chains that they form, 519 end at scan inputs,
122 at the P0 registers and 71 at SRAM inputs.

Sign-off
--------

Every physical and timing check passed. Timing figures rest on the SRAM's typical-only
view and are estimates on its paths.

========================  ==============  =========
figure                    result          limit
========================  ==============  =========
setup slack, func SS      +3.5 ps         0
hold slack, func FF       +4.5 ps         0
port skew, SS             33.2 ps         47.05 ps
clock slew, TT            31.7 ps         60 ps
IR drop, VDD              0.461%          0.5%
DRC, router markers       0, 0
power, TT workload        16.53 mW
macro power               2.46 mW
========================  ==============  =========

Two checks failed::

  FAIL  mutants      1 of 2 items passed, 549 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (4 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for cpr_subcarrier: run once with --record, and commit it

Neither one concerns the layout. The surviving mutants sit in the D4 scoring
(``cpr_d4_score.sv``), in the unwrap's phasor table and in the reset term of the stage
clock gate enables, so the bench needs checks that reach them. The record needs one
whole run with ``--record`` and its row committed.

Clock structure
---------------

* The root gate is moved into the rows in front of ``core_clk`` before the tree is built.
  The gated tree then hangs below it and only the free branch runs from the pin.
* The SRAM clock pins are taken off the root net while the tree is built. Each SRAM then
  gets a buffer of its own, fed from the tree level above the leaves. Hung on the
  nearest leaf, the 25 fF pins made that leaf about 100 ps late.
* After the tree the constraints are read again, so the port budgets count from the mean
  arrival of the tree.
* The tree is held to 25 ps of skew. Without that bound the tree spent skew on setup, and
  the final hold missed by 4.4 ps (TNS -130 ps).
* The clock stage first lost ``wclk`` of both SRAMs while it moved their clock pins, which
  only the sign-off check of unconstrained endpoints showed. The stage now stops if an
  SRAM clock pin is left open, and ``final`` stops on any unconstrained endpoint. That
  check was run once on the faulty database and failed on the 142 pins.

Input gate
----------

``sym_in_valid`` enables the P0 clock gate straight from its pin, and the gate's
enable check counts from its own clock pin. That pin sits one whole gated branch (about
80 ps) ahead of the P0 registers, which are themselves near the mean arrival. The check
missed by 12 ps after the tree::

  sym_in_valid (in)                                  970.21
  u_input_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)        1009.49   data arrival time
  library setup time                                 -61.66
  slack (VIOLATED)                                   -12.12

We added a delay buffer ahead of the gate until its registers lag the mean arrival by
about 20 ps (23.4 ps on average here). At sign-off the latest of them, ``data_p0[51]``,
is 33.2 ps behind the mean. Cutting the branch below the gate to a
single level did not help, since ``ICGx1`` cannot drive the leaves, and one large buffer
for all 128 registers was as slow as two levels.

The lag also squeezes the P0 registers between setup at the slow corner and hold at the
fast one. With the input delays at 0 and 706 ps from the mean arrival, the symbol inputs
need about 60 ps of hold buffers at FF, which cost about twice as much at SS. The worst
hold path at sign-off is ``sym_in_data[42]`` into ``data_p0[42]`` (+4.5 ps). To gain
room on these paths, scan flops may change size and flavour behind the tree. Before,
``SDF*`` was barred from every repair, and ``data_p0[22]`` could not be made fast
enough for its chain end at ``scan_out[1]``.

ECO round
---------

After detailed routing the extracted hold was -1.9 ps. The ``eco`` stage repairs setup
and hold on the extracted wires and then setup again, and routes only what moved. The
first form of the stage, without the second setup repair, left ``data_p0[57]`` at
-0.39 ps.

Open points
-----------

* The margins are thin: +3.5 ps setup, +4.5 ps hold, and the input gate check. The
  hold margin of 5 ps that the block should keep for flat timing is met in the flow
  (+5.0 ps) but not quite at sign-off.
* IR drop uses 92% of the partition's share. The worst point is the SRAM clock buffer
  in the narrow rows in front of the SRAMs.
* The hand-off views are not yet read by the top. The top's synthesis now waits for the
  routed partition's views.
* The views' Liberty models carry the block's own derates. Whether the top derates them
  again is not checked.
