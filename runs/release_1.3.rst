Release 1.3
===========

Release 1.3 was run at commit df1e591: release 1.2's top, unchanged, with the lower-power partition in all eight placements (``runs/lowpower.rst``). It was checked out into an empty folder beside the repository, with ``build/`` a link to an empty cache folder, and built and checked there by the command::

  make signoff SIGNOFF_FLAGS=--release

That rebuilt releases 1.0 to 1.2 (the partition and the top from the RTL to GDS, release 1.1's ECO and release 1.2's change in metal only), then release 1.3 (the patched copy, synthesis and layout of the new partition, its GDS and views, release 1.2's top copied after its digest check, and the top's GDS and views with the new partition), ran the whole sign-off of the new partition and then of the 1.3 top with the release bars, and then the hand-off and digest checks and the own checks on the 1.3 layouts.

The partition gave SIGNOFF PASS with the release bars: ``power_mw`` 14.997 mW against its goal of 15.0 mW, setup +15.8 ps at SS, hold +7.1 ps at FF and every other check passed, with the figures recorded in ``runs/signoff.csv``. The top passed 29 checks, its power goal among them (138.1 mW against 138.2 mW), and its verdict is SIGNOFF FAIL on ``frozen`` and on the five goals that ``frozen`` measures: ``frozen`` stops because the 1.3 top keeps release 1.2's DEF byte for byte, and the release bars admit no pending row (below). The clean run wrote the same partition and top DEF and netlists as the work folder (equal SHA-256), so the build repeats exactly. The builds of all four releases took about 31 minutes, the partition's sign-off 25 and the top's 42, with CI sharing the machine for the first 37 minutes.

Verdict lines
-------------

Partition::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 32 s
  PASS  grid         7 of 7 items passed, 40 s
  PASS  size         2 of 2 items passed, 55 s
  PASS  structure    6 of 6 items passed, 59 s
  PASS  frozen       4 of 4 items passed, 74 s
  PASS  macros       7 of 7 items passed, 90 s
  PASS  parasitics   3 of 3 items passed, 91 s
  PASS  electrical   13 of 13 items passed, 92 s
  PASS  slack        36 of 36 items passed, 93 s
  PASS  corners      11 of 11 items passed, 94 s
  PASS  design       14 of 14 items passed, 94 s
  PASS  crossings    2 of 2 items passed, 117 s
  PASS  equiv        6 of 6 items passed, 122 s
  PASS  routing      6 of 6 items passed, 136 s
  PASS  lvs          7 of 7 items passed, 170 s
  PASS  exceptions   3 of 3 items passed, 239 s
  PASS  constrained  19 of 19 items passed, 239 s
  PASS  clocks       10 of 10 items passed, 239 s
  PASS  sdc          22 of 22 items passed, 239 s
  PASS  coverage     3 of 3 items passed, 1021 s
  PASS  bench        15 of 15 items passed, 1226 s
  PASS  rtl          7 of 7 items passed, 1254 s
  PASS  gatesim      24 of 24 items passed, 1377 s
  PASS  drc          3 of 3 items passed, 1386 s
  PASS  power        3 of 3 items passed, 1393 s
  PASS  ir           2 of 2 items passed, 1437 s
  PASS  mutants      2 of 2 items passed, 1474 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  figures: bench_port_gbaud=34.006 bench_min_subcarrier_gbaud=4.251 bench_latency_cycles=21 bench_load_start_ns=190.08 bench_load_end_ns=1714.5 bench_idle_start_ns=190.08 bench_idle_end_ns=603.75 synth_cells=24986 die_area_um2=8135.6 core_area_um2=7743 cell_area_um2=3848.1 wire_length_um=1.3141e+05 power_mw=14.997 period_ns=0.941 setup_slack_ns=0.015811 hold_slack_ns=0.007144 timed_endpoints=11934 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS cpr_subcarrier_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  ERROR frozen       0 of 1 items passed, 22 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 34 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 68 s
  PASS  equiv        6 of 6 items passed, 100 s
  PASS  parasitics   3 of 3 items passed, 104 s
  PASS  electrical   13 of 13 items passed, 105 s
  PASS  slack        42 of 42 items passed, 106 s
  PASS  corners      11 of 11 items passed, 111 s
  PASS  crossings    9 of 9 items passed, 118 s
  PASS  placement    4 of 4 items passed, 262 s
  PASS  grid         7 of 7 items passed, 270 s
  PASS  rtl          7 of 7 items passed, 315 s
  PASS  clocks       16 of 16 items passed, 365 s
  PASS  exceptions   3 of 3 items passed, 365 s
  PASS  constrained  19 of 19 items passed, 365 s
  PASS  sdc          23 of 23 items passed, 372 s
  PASS  lvs          7 of 7 items passed, 489 s
  PASS  macros       7 of 7 items passed, 722 s
  PASS  routing      6 of 6 items passed, 781 s
  PASS  bench        16 of 16 items passed, 1415 s
  PASS  coverage     3 of 3 items passed, 1456 s
  PASS  power        4 of 4 items passed, 1476 s
  PASS  gatesim      24 of 24 items passed, 1562 s
  PASS  ir           2 of 2 items passed, 1666 s
  PASS  mutants      2 of 2 items passed, 2400 s
  PASS  drc          3 of 3 items passed, 2489 s
  PASS  levels       1 of 1 items passed, 0 s
  ERROR goals        5 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL marfa_cpr_lowpower (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults


Own checks
----------

The run stopped after the top's verdict, before the checks that ``make signoff`` runs next (commit 8d63033 lets them run after a failing level). They were run by hand in the same folder on the same layouts, with the targets of ``make signoff``: every one passed but the insertion window at FF.

* release 1.0's partition, release 1.1's and 1.2's tops equal their records; the 1.3 partition's LEF equals release 1.0's; the 1.3 top equals release 1.2's record
* the 1.3 partition's floorplan check (52.8%), the top floorplan check, scan shift through every chain (partition 8 chains of at most 353, top 70 of at most 565)
* both ring proofs, the idle ratio (1.8%), SLVT (partition 9.3%, top 13.4%), flat timing in both modes at both corners (setup +2.4 ps, hold +7.7 ps), the top's paths, both latency bounds (21 and 16 cycles), the four-state simulation
* clock skew: 14.9 ps between partitions at SS and 13.3 ps at FF; insertion window passes at SS and fails at FF (10.6 ps against 8.3 ps)

What was not run or is open
---------------------------

* The top's ``frozen`` check cannot judge a top that keeps its start's DEF byte for byte, which is what release 1.3 asks of it, and stops with "frozen.start is the final layout itself". Its five goals on changed cells and rerouted nets then have no figure. These rows stand in ``signoff/pending`` with ``tool:`` reasons, and ``make lowpower-top-unchanged`` (placement, netlist and GDS without the partition against release 1.2's record) stands in. Under ``--release`` nothing may be open, so the top's verdict is not SIGNOFF PASS.
* The insertion window fails at FF: the partition's mean register arrival is 5.6 ps later and its spread 4.9 ps wider than release 1.0's, 10.6 ps against the 8.3 ps that the window allows by its rule, which charges the whole widening to the port registers. Flat timing leaves the binding group (``scan_in`` of ``u_sc4``) +2.8 ps of early budget slack, and the top's sign-off reads +2.3 ps of hold on that port.
* CI does not prove the 1.3 partition's placed netlist equal to its RTL, since that proof ends undecided (``signoff/pending``). Sign-off's ``equiv`` and ``rtl`` checks pass on the final netlist.
