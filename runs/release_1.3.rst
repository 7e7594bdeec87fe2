Release 1.3
===========

Release 1.3 was run at commit ba94057: release 1.2's top, unchanged, with the lower-power partition in all eight placements (``runs/lowpower.rst``). It was checked out into an empty folder beside the repository, with ``build/`` a link to an empty cache folder, and built and checked there by the command::

  make signoff SIGNOFF_FLAGS=--release

That rebuilt releases 1.0 to 1.2 (the partition and the top from the RTL to GDS, release 1.1's ECO and release 1.2's change in metal only), then release 1.3 (the patched copy, synthesis and layout of the new partition, its GDS and views, release 1.2's top copied after its digest check, and the top's GDS and views with the new partition), ran the whole sign-off of the new partition and then of the 1.3 top with the release bars, and then the hand-off and digest checks and the own checks on the 1.3 layouts. It took 6,467 s on a machine without other runs and ended with exit 2, because the top's verdict is SIGNOFF FAIL.

The partition gave SIGNOFF PASS with the release bars: ``power_mw`` 14.882 mW against its goal of 15.0 mW, setup +15.4 ps at SS, hold +7.8 ps at FF, every other check passed, and its figures equal the recorded rows of ``runs/signoff.csv``. The top passed 29 checks, its power goal among them (137.2 mW against 137.3 mW), and failed on ``frozen`` and on the five goals that ``frozen`` measures: ``frozen`` stops because the 1.3 top keeps release 1.2's DEF byte for byte, and the release bars admit no pending row (below). Every own check passed. The clean run wrote the same partition and top DEF and netlists as the work folder (equal SHA-256), so the layout repeats exactly; the partition's GDS differs in its header only.

How it was reached
------------------

The first release run, at commit df1e591, gave the same verdicts with the partition at 14.997 mW, and one own check failed: the partition's registers were clocked 5.6 ps later on the mean at FF and spread 4.9 ps wider than release 1.0's, 10.6 ps against the insertion window's 8.3 ps. The tree of 1.3 fixes that (``runs/lowpower.rst``, ``doc/physical.rst``): built without looking at the data paths, with leaves of up to 64 registers at a slew aim of 60 ps, and with the input gate's last delay buffer trimmed to a slower cell. It takes 28 fewer clock buffers, 0.115 mW less at sign-off, and raises the top's hold at FF from +2.3 to +7.3 ps. Release 1.0's partition rebuilds equal to its record with the new tree settings at their defaults. The top's power goal was then tightened from 138.2 to 137.3 mW from the new partition's saving before this run. The proof of the output derotator's cut (``make derotator-formal``) and the decided equivalence of the placed netlist (``make equivalence-lowpower``) were added between the two runs.

The top's ``frozen`` check was run again with signoff 1.6d on the rebuilt top before this run, and stopped the same way.

Repeat on a new build machine
-----------------------------

The same command was run again on a clean checkout of commit 07c359f, whose changes to ba94057 are documents, records and the speed grade's limits, which no configuration reads. The build folder was empty, so every release was rebuilt. It took 14,953 s, with the top's sign-off at 88 minutes and the own checks at 66, on a machine without other runs, and ended with exit 2 on the same verdicts: SIGNOFF PASS on the partition and SIGNOFF FAIL on the top on ``frozen`` and its five goals alone, with the same figures as above in both verdict lines. ``frozen`` stopped with "frozen.start is the final layout itself" again under signoff 1.6d. Every own check passed with the figures listed below, and the digest checks of releases 1.0 to 1.2 passed.

Verdict lines
-------------

Partition (``signoff/cpr_subcarrier_lowpower.toml``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 28 s
  PASS  grid         7 of 7 items passed, 32 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    6 of 6 items passed, 37 s
  PASS  frozen       4 of 4 items passed, 61 s
  PASS  equiv        6 of 6 items passed, 70 s
  PASS  macros       7 of 7 items passed, 72 s
  PASS  parasitics   3 of 3 items passed, 72 s
  PASS  electrical   13 of 13 items passed, 73 s
  PASS  slack        36 of 36 items passed, 73 s
  PASS  corners      11 of 11 items passed, 75 s
  PASS  design       14 of 14 items passed, 75 s
  PASS  crossings    2 of 2 items passed, 92 s
  PASS  routing      6 of 6 items passed, 122 s
  PASS  lvs          7 of 7 items passed, 132 s
  PASS  exceptions   3 of 3 items passed, 177 s
  PASS  constrained  19 of 19 items passed, 177 s
  PASS  clocks       10 of 10 items passed, 177 s
  PASS  sdc          22 of 22 items passed, 178 s
  PASS  rtl          7 of 7 items passed, 623 s
  PASS  bench        15 of 15 items passed, 1053 s
  PASS  coverage     3 of 3 items passed, 1140 s
  PASS  drc          3 of 3 items passed, 1150 s
  PASS  power        3 of 3 items passed, 1184 s
  PASS  ir           2 of 2 items passed, 1220 s
  PASS  mutants      2 of 2 items passed, 1235 s
  PASS  gatesim      24 of 24 items passed, 1308 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  figures: bench_port_gbaud=34.006 bench_min_subcarrier_gbaud=4.251 bench_latency_cycles=21 bench_load_start_ns=190.08 bench_load_end_ns=1714.5 bench_idle_start_ns=190.08 bench_idle_end_ns=603.75 synth_cells=24986 die_area_um2=8135.6 core_area_um2=7743 cell_area_um2=3853 wire_length_um=1.3092e+05 power_mw=14.882 period_ns=0.941 setup_slack_ns=0.015425 hold_slack_ns=0.007785 timed_endpoints=11934 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS cpr_subcarrier_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top (``signoff/marfa_cpr_lowpower.toml``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  ERROR frozen       0 of 1 items passed, 20 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 28 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 54 s
  PASS  crossings    9 of 9 items passed, 73 s
  PASS  placement    4 of 4 items passed, 77 s
  PASS  parasitics   3 of 3 items passed, 108 s
  PASS  electrical   13 of 13 items passed, 109 s
  PASS  slack        42 of 42 items passed, 110 s
  PASS  corners      11 of 11 items passed, 111 s
  PASS  grid         7 of 7 items passed, 171 s
  PASS  rtl          7 of 7 items passed, 260 s
  PASS  lvs          7 of 7 items passed, 414 s
  PASS  equiv        6 of 6 items passed, 458 s
  PASS  macros       7 of 7 items passed, 508 s
  PASS  routing      6 of 6 items passed, 620 s
  PASS  clocks       16 of 16 items passed, 645 s
  PASS  constrained  19 of 19 items passed, 645 s
  PASS  exceptions   3 of 3 items passed, 645 s
  PASS  sdc          23 of 23 items passed, 649 s
  PASS  power        4 of 4 items passed, 687 s
  PASS  bench        16 of 16 items passed, 1197 s
  PASS  ir           2 of 2 items passed, 1250 s
  PASS  coverage     3 of 3 items passed, 1294 s
  PASS  gatesim      24 of 24 items passed, 1446 s
  PASS  mutants      2 of 2 items passed, 2318 s
  PASS  drc          3 of 3 items passed, 2382 s
  PASS  levels       1 of 1 items passed, 0 s
  ERROR goals        5 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  figures: bench_port_gbaud=34.006 bench_min_subcarrier_gbaud=4.251 bench_latency_cycles=21 bench_load_start_ns=190.08 bench_load_end_ns=1714.5 bench_idle_start_ns=190.08 bench_idle_end_ns=603.75 synth_cells=8097 die_area_um2=90857 core_area_um2=89398 cell_area_um2=2550.6 wire_length_um=7.7022e+05 power_mw=137.2 period_ns=0.941 setup_slack_ns=0.011152 hold_slack_ns=0.007292 timed_endpoints=17644 exceptions=8 excepted_endpoints=1396 max_delays_ns=0.941
  SIGNOFF FAIL marfa_cpr_lowpower (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The top's one surviving mutant holds bit 5 of a test-phase sum of ``u_sc1`` at 1 before 128 is added and the sum is shifted right by 8. Setting a bit below bit 7 cannot carry into the bits that the shift keeps, so no output can show it (``runs/testbench_gates.rst``).

Own checks
----------

Run by ``make signoff`` after the two sign-off runs, on the same layouts. Every one passed:

* release 1.0's partition and release 1.1's and 1.2's tops equal their records, the 1.3 partition's LEF equals release 1.0's, and the 1.3 top equals release 1.2's record without the partition
* the 1.3 partition's floorplan check (52.8% at placement, chains of at most 353), the top floorplan check, scan shift through every chain (partition 8 chains, top 70 of at most 565)
* the idle ratio (1.7%, idle 2.650 mW against 153.333 mW of standard cells on the workload), SLVT (partition 8.8%, top 13.4%)
* flat timing in both modes at both corners (setup +2.42 ps, hold +7.66 ps), the least budget slack +10.9 ps (``scan_in`` of ``u_sc4`` at FF), the top's paths by group, both latency bounds on the netlists (21 and 16 cycles), the four-state simulation
* clock skew: 14.9 ps between partitions at SS and 13.3 ps at FF; the insertion window passes at SS (mean 209.7 to 209.9 ps against 213.0 ps, spread up to 38.2 ps) and at FF (mean 118.9 to 119.0 ps against 121.4 ps, spread up to 29.2 ps against 30.8 ps)
* the proofs of both rings and of the output derotator

What was not run or is open
---------------------------

* The top's ``frozen`` check cannot judge a top that keeps its start's DEF byte for byte, which is what release 1.3 asks of it, and stops with "frozen.start is the final layout itself". Its five goals on changed cells and rerouted nets then have no figure. These rows stand in ``signoff/pending`` with ``tool:`` reasons, and ``make lowpower-top-unchanged`` (placement, netlist and GDS without the partition against release 1.2's record) stands in and passed. Under ``--release`` nothing may be open, so the top's verdict is not SIGNOFF PASS, and release 1.3 is not signed off as a release.
* The bad cases of the own checks were not part of this run; CI runs those of the proofs, the gating bench and the equivalence.
