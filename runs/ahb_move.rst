AHB-Lite move and budget views
==============================

The routed top of ``runs/rebudget_signoff.rst`` failed ``electrical`` because the mouth of
the west middle channel by the spine had to pass more wires than it has tracks, and it
exceeded the partition budgets on six port groups that the partition's own slack covered.
The plan was revised and reviewed (design review, A1 to A4), and both levels were rebuilt.

What changed
------------

* Pins. ``hclk`` and ``ahb_*`` moved to the west edge beside the north band.
  ``core_clk``, ``core_rst_n``, ``scan_en`` and ``scan_in[34:0]`` enter at the middle
  channel, ``scan_in[69:35]`` at the upper one and ``scan_out`` at the lower one.
* Units. Synthesis keeps the slave, both crossings' halves, the estimator and the reset
  controller as modules, and ``scripts/flatten_units.tcl`` flattens them with their
  instance names as cell prefixes. The floorplan holds the slave with the ``hclk`` side of
  the crossings in a region of 28.9 x 14.0 um at the north end of the spine beside row 0,
  and the estimator with the core side and the reset controller in two boxes of
  9.9 x 31.3 um either side of the clock corridor at the middle channel. Both are sized
  from their cells' area by query. Keeping the modules cost 482 cells at synthesis (7,595
  against 7,113), nearly all of them inverters at the module boundaries.
* Partition loads. ``set_load -max 30`` and ``set_load -min 1.7`` on every output, the
  heaviest and lightest of the 1,280 partition output nets of the routed top (28.96 and
  1.74 fF, pin and wire). The partition was rebuilt on it.
* Budget views. The top's flow times the partitions by views with every pin moved onto its
  budget (``scripts/budget_liberty.py``, ``doc/budgets.rst``), and flat timing reports the
  budget slack of every group and fails on an overrun.
* ECO. The scan enable tree is repaired for slew with its constant lifted (below).

What ran
--------

* ``make partition THREADS=6`` and ``make build/cpr_subcarrier/budget_views.stamp``, then
  ``signoff run signoff/cpr_subcarrier.toml -j 4``, whole.
* ``make top THREADS=6`` from synthesis, twice: the second time after the ECO change, from
  the ``eco`` stage.
* ``make picture-top-congestion``, ``make check-floorplan-top`` and
  ``make check-floorplan-top-bad``, ``make top-paths``, ``make flat-timing`` and
  ``make flat-timing-bad``.
* ``signoff run signoff/marfa_cpr.toml --only slack,electrical`` after each top build, and
  the whole top sign-off after the second.

Global route
------------

Global routing of the first build ended 40 tracks over the adjusted capacity, on 28
gcell edges with 1 to 3 tracks over each, all in the last two gcell columns west of the
spine: 17 at the upper west mouth and 11 at the north band's corner. The router reported
free tracks on all of them::

  [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 40 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (37.6, 482.2) (39.9, 484.5) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

The route of ``runs/rebudget_signoff.rst`` had ended 1,715 tracks over, 1,378 of them in
the west middle channel (129% at its tightest). The middle mouth now has no overflow. The
wires at each west mouth, counted from the router's guides against the tracks of M2, M4
and M6 less the 25% held back (``build/marfa_cpr/congestion.txt``):

================  =====  ======  =====  =====================
place             wires  tracks  share  plan's long wires
================  =====  ======  =====  =====================
north band        446    536     83%    about 327 of 400
upper mouth       380    416     91%    about 293 of 340
middle mouth      328    416     79%    about 296 of 340
lower mouth       338    416     81%    about 328 of 340
================  =====  ======  =====  =====================

The guide counts include the short local wires of the cells that stand at each cut, and our
track count keeps the power straps, so the shares read a few points off the plan's.
``doc/images/top_congestion.png`` is the map of the same guides. The upper mouth is the
fullest place, as the plan expected, and it routed. We started detailed routing with
these 40 tracks over, since the router counted free tracks under every one.

Detailed routing ended with 0 violations. No net is routed longer than 2.5 times its
half-perimeter plus 30 um, where the route before had 20 such nets of 245 to 300 um.

Slew
----

The first build's ``electrical`` failed on one net: ``rebuffer4760``, an ``INVx1`` in the
scan enable tree of the south band, drives 18 pins (the scan enables of output bank 5 and
three buffers) with 18.3 um of wire for 12.9 um of half-perimeter, and its slew reached
331.7 ps against 320 ps::

  fail slew/func/SS: 19 pins over; worst rebuffer4772/A 0.3317 ns (at most 0.32)

The route is direct, so the driver is at fault. ``scan_en`` is a constant in both modes, so
the flow's timer gives its tree no slew and every repair passes it over, while sign-off
holds it to the limit. The ECO's slew round now repairs the tree once more with the
constant lifted, which resized that inverter, and ``electrical`` passes.

Timing
------

========================  =====================  ===================
figure                    before (rebudget)      after (this run)
========================  =====================  ===================
top setup, SS, sign-off   +4.0 ps                +18.0 ps
top hold, FF, sign-off    +6.3 ps                +7.3 ps
top flow final, setup     +8.7 ps                +11.0 ps
top flow final, hold      +6.6 ps                +7.6 ps
partition setup, SS       +29.9 ps               +30.5 ps
partition hold, FF        +8.2 ps                +8.2 ps
flat setup WNS, SS        +8.7 ps                +11.0 ps
flat hold WNS, FF         +6.6 ps                +7.6 ps
slew pins over            64 (worst 737 ps)      0
top cells (routed)        17,586                 18,935
========================  =====================  ===================

The top's figures after the move come from ``signoff run --only slack,electrical`` on the
final build and agree with the whole run below. The top's cell count is without fill and
taps (``make slvt-check``). It grew by 1,349 cells: 482 at synthesis from the kept
modules, and 528 delay cells that hold repair put on the top's side of the paths into the
partitions to meet their minimum budgets.

The worst setup path of the top is inside the estimator, from
``u_freq_estimator.phasor_sum_im`` to ``integral_product``, at +11.0 ps in the flow. The path
from the configuration receiver to the estimator, the worst before the move, no longer
binds. ``make top-paths`` gives the groups that the
move touched, the worst over ``func`` and ``shift``:

=====================  ================  ===============  =====================
group                  setup, SS         hold, FF         binding endpoint
=====================  ================  ===============  =====================
AHB-Lite inputs        +440.5 ps         +18.5 ps         slave registers
AHB-Lite outputs       +307.8 ps         +99.5 ps         ``ahb_hrdata``
configuration words    +438.5 ps         (no hold check)  ``u_config_receiver``
status words           +436.2 ps         (no hold check)  ``u_status_receiver``
hclk registers         +436.2 ps         +10.8 ps         ``u_ahb_slave`` scan input
whole top              +11.0 ps          +7.6 ps          estimator, output bank
=====================  ================  ===============  =====================

The AHB-Lite budgets are 1.0 ns each way on ``hclk`` (2.0 ns) and the crossing words'
bound is 941 ps. The held words take about 480 ps of it over the 220 um between the two
ends of the spine. In ``shift``, chain 5 (the ``hclk`` flops) has +10.8 ps of hold at FF.

Budgets
-------

Flat timing now meets every partition budget in all eight placements, at both corners and
in both modes. The smallest budget slack is +23.6 ps on the early side (``scan_in`` of
``u_sc2`` at FF) and +41.1 ps on the late side (``sym_out_valid`` of ``u_sc0`` at SS), where
the layout before overran six groups by up to 78.2 ps. The table of every group and its
binding placement, and how the input bank's early tap bears on the symbol inputs' minimum,
are in ``doc/budgets.rst``.

``make flat-timing-bad`` failed all three broken inputs, the last one a ``sym_in_data``
budget of 300 ps::

  FAIL flat timing func slow: setup WNS 10.97 ps, hold WNS 23.30 ps, top wires extracted from the final layout; 5 partition budget overruns, such as late u_sc1/sym_in_data[56] -15.0 ps, late u_sc2/sym_in_data[42] -203.5 ps, late u_sc3/sym_in_data[45] -239.5 ps

Floorplan check
---------------

The top floorplan check now holds the four west pin groups and both unit regions. It
passes on the build, and fails on a register of the configuration receiver moved into the
slave's region (``tests/cases/floorplan_top_bad.tcl``)::

  PASS region_north_units     1 boxes in the spine, top 481.4 um, row 0 from 371.7 to 481.6 um
  PASS region_middle_units    2 boxes in the spine, at most 15.7 um from the middle channel (60)
  FAIL unit_u_config_receiver 342 cells, 1 outside middle_units u_config_receiver.u_copy_gate.u_icg

Sign-off
--------

The partition's whole run gives SIGNOFF PASS (setup +30.5 ps at SS, hold +8.2 ps at FF).
The top's whole run passes all 29 checks that apply but ``record``, which compares the
run's main figures with ``runs/signoff.csv`` and failed on the three that the move shifted
by more than 2% (cells 7,611 against 7,113 at synthesis, cell area 2,443.9 against
2,340.4 um2, wire length 754 against 685 mm)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  design       14 of 14 items passed, 26 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 94 s
  PASS  grid         7 of 7 items passed, 177 s
  PASS  placement    4 of 4 items passed, 183 s
  PASS  crossings    9 of 9 items passed, 184 s
  PASS  parasitics   3 of 3 items passed, 257 s
  PASS  slack        42 of 42 items passed, 258 s
  PASS  electrical   13 of 13 items passed, 259 s
  PASS  corners      11 of 11 items passed, 264 s
  PASS  rtl          7 of 7 items passed, 271 s
  PASS  lvs          7 of 7 items passed, 377 s
  PASS  power        4 of 4 items passed, 435 s
  PASS  clocks       16 of 16 items passed, 457 s
  PASS  exceptions   3 of 3 items passed, 457 s
  PASS  macros       7 of 7 items passed, 457 s
  PASS  constrained  19 of 19 items passed, 457 s
  PASS  sdc          23 of 23 items passed, 459 s
  PASS  routing      6 of 6 items passed, 474 s
  PASS  bench        16 of 16 items passed, 475 s
  PASS  coverage     3 of 3 items passed, 532 s
  PASS  ir           2 of 2 items passed, 596 s
  PASS  gatesim      24 of 24 items passed, 616 s
  PASS  mutants      2 of 2 items passed, 1852 s
  PASS  drc          3 of 3 items passed, 1998 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       19 of 22 items passed, 0 s
  SIGNOFF FAIL marfa_cpr (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The figures were then renewed by ``signoff run signoff/marfa_cpr.toml --only
size,design,routing,slack,power,exceptions --record`` and ``--only placement --record`` on
the same layout, and ``runs/signoff.csv`` holds them. Both pending rows
(``marfa_cpr:electrical`` and ``partition_budget_overrun``) were removed.

Not checked
-----------

* The congestion shares use our own track count from the DEF, which keeps the power
  straps and every blockage but the partitions', so they are a few points below what the
  router counts.
* The whole top sign-off ran on the layout of the second build only. The first build was
  judged by ``--only slack,electrical``.
* The mutant survivors of this run are those of the run before (``u_sc1`` test-phase sum
  bit, ``u_sc7`` input gate, two bank gate enables and a delay-line gate of ``u_sc5``); the
  testbench was not changed here.
