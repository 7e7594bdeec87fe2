Release 1.1
===========

Release 1.1 is commit b8c2941: release 1.0 with the loop lock indication, made as an
ECO on release 1.0's routed top (``runs/eco_lock.rst``). It was checked out into an empty
folder beside the repository, with ``build/`` a link to an empty cache folder, and built
and checked there by the command::

  make signoff SIGNOFF_FLAGS=--release

That rebuilt the partition and release 1.0's top from the RTL to GDS, applied the ECO
(patched copy of the sources, synthesis of the patched RTL, cone comparison, edit, repair
and final stages, GDS and views), ran the whole sign-off of the partition and then of the
1.1 top (``signoff/marfa_cpr_lock.toml``) with the release bars, and then the checks that
the partition's hand-off is release 1.0's and that the ``[frozen]`` exceptions list what
the ECO removed, and the own checks on the 1.1 layouts.

The first invocation built every level and the ECO in 12 minutes and stopped at the partition's sign-off,
because its output folder held files that an interrupted earlier run had written there.
The folder ``build/signoff`` was emptied and the command run again in the same checkout:
every stage found its inputs unchanged, and the run took 47 minutes 30 seconds.

The partition gave SIGNOFF PASS. The ECO's top passed 30 checks and failed the record
check alone, on one figure: ``runs/signoff.csv`` of b8c2941 has no ``power_mw`` row for
``marfa_cpr_lock``. The run that wrote the top's record had errored on the power check,
whose workload then named the bench run without the patched copy's cases, and the power
was not recorded after the fix. The make stopped there, as it does on a failed sign-off,
so the checks that follow it were run right after by their own targets on the same build
(``make partition-unchanged lock-frozen-check own-checks-lock``). The power figure of this
build, 151.8 mW, was then recorded with ``signoff run ... --only power --record`` and
committed (d56fd24, which changes no file that the build reads). The same checkout was
then moved to d56fd24 and the top's whole sign-off run again with the release bars
(``signoff run signoff/marfa_cpr_lock.toml -j 8 --release``, 28 minutes): SIGNOFF PASS.
So every check passed on one clean build, but not in a single invocation of
``make signoff``; one more such run is the step left.

Verdict lines
-------------

Partition::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    6 of 6 items passed, 29 s
  PASS  grid         7 of 7 items passed, 36 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  macros       7 of 7 items passed, 77 s
  PASS  parasitics   3 of 3 items passed, 81 s
  PASS  electrical   13 of 13 items passed, 83 s
  PASS  slack        36 of 36 items passed, 85 s
  PASS  crossings    2 of 2 items passed, 87 s
  PASS  corners      11 of 11 items passed, 94 s
  PASS  equiv        6 of 6 items passed, 103 s
  PASS  lvs          7 of 7 items passed, 115 s
  PASS  routing      6 of 6 items passed, 134 s
  PASS  exceptions   3 of 3 items passed, 340 s
  PASS  clocks       10 of 10 items passed, 340 s
  PASS  constrained  19 of 19 items passed, 340 s
  PASS  sdc          22 of 22 items passed, 341 s
  PASS  bench        15 of 15 items passed, 551 s
  PASS  coverage     3 of 3 items passed, 614 s
  PASS  power        3 of 3 items passed, 617 s
  PASS  gatesim      24 of 24 items passed, 636 s
  PASS  drc          3 of 3 items passed, 642 s
  PASS  ir           2 of 2 items passed, 660 s
  PASS  mutants      2 of 2 items passed, 694 s
  PASS  rtl          7 of 7 items passed, 998 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top of release 1.1 (``signoff/marfa_cpr_lock.toml``)::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  crossings    9 of 9 items passed, 53 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 66 s
  PASS  placement    4 of 4 items passed, 79 s
  PASS  design       14 of 14 items passed, 91 s
  PASS  parasitics   3 of 3 items passed, 99 s
  PASS  electrical   13 of 13 items passed, 100 s
  PASS  slack        42 of 42 items passed, 101 s
  PASS  corners      11 of 11 items passed, 108 s
  PASS  frozen       5 of 5 items passed, 119 s
  PASS  grid         7 of 7 items passed, 164 s
  PASS  clocks       16 of 16 items passed, 324 s
  PASS  exceptions   3 of 3 items passed, 324 s
  PASS  constrained  19 of 19 items passed, 325 s
  PASS  sdc          23 of 23 items passed, 337 s
  PASS  lvs          7 of 7 items passed, 465 s
  PASS  macros       7 of 7 items passed, 524 s
  PASS  rtl          7 of 7 items passed, 574 s
  PASS  bench        16 of 16 items passed, 701 s
  PASS  coverage     3 of 3 items passed, 727 s
  PASS  power        4 of 4 items passed, 763 s
  PASS  routing      6 of 6 items passed, 777 s
  PASS  gatesim      24 of 24 items passed, 858 s
  PASS  ir           2 of 2 items passed, 931 s
  PASS  mutants      2 of 2 items passed, 1787 s
  PASS  drc          3 of 3 items passed, 1810 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       20 of 21 items passed, 0 s
  SIGNOFF FAIL marfa_cpr_lock (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Own checks on the 1.1 layouts
-----------------------------

Run by ``make partition-unchanged lock-frozen-check own-checks-lock`` on the same build
right after the sign-off (exit 0). The floorplan check reads the ECO's final database and
passes every item; a few of its items are shown::

  PASS partition GDS and 9 views equal the record of release 1.0
  PASS signoff/marfa_cpr_lock.frozen.toml lists the 122 removed cells
  PASS channels               widest channel 9.97 um (at most 10.0), 0 partitions out of their column
  PASS keep_out               0 cells over partitions or their halos 
  PASS chain_length           lengths 528 532 565 553 520 478 
  PASS chain_cover            3176 of 3176 scan flops on the chains
  PASS scan shift partition: 8 chains, 3182 flops, longest 398, at least 64 bits checked on each
  PASS scan shift top: 70 chains, 28632 flops, longest 565, at least 64 bits checked on each
  PASS idle ratio: 1.7% (idle 2.875 mW, workload 171.689 mW of standard cells, top and 8 partitions at typical), limit 15%
  PASS slvt partition: 13.5% of 27259 cells are SLVT (3686), limit 35% (RVT 16152, LVT 7421)
  PASS slvt top: 13.4% of 19682 cells are SLVT (2635), limit 35% (RVT 15336, LVT 1711)
  PASS partition timing func slow: setup WNS 20.89 ps, hold WNS 24.50 ps, ports written
  PASS flat timing func slow: setup WNS 2.40 ps, hold WNS 23.30 ps, top wires extracted from the final layout
  PASS partition timing func fast: setup WNS 71.60 ps, hold WNS 8.27 ps, ports written
  PASS flat timing func fast: setup WNS 314.56 ps, hold WNS 7.66 ps, top wires extracted from the final layout
  PASS partition timing shift slow: setup WNS 6194.40 ps, hold WNS 24.50 ps, ports written
  PASS flat timing shift slow: setup WNS 264.24 ps, hold WNS 23.30 ps, top wires extracted from the final layout
  PASS partition timing shift fast: setup WNS 6302.90 ps, hold WNS 8.27 ps, ports written
  PASS flat timing shift fast: setup WNS 615.46 ps, hold WNS 7.66 ps, top wires extracted from the final layout
  PASS top paths func slow: 16 worst paths
  PASS top paths func fast: 16 worst paths
  PASS top paths shift slow: 16 worst paths
  PASS top paths shift fast: 16 worst paths
  PASS data-path latency: 21 cycles, bound 26
  PASS frequency-loop latency: 16 cycles, bound 18
  PASS clock skew slow: partitions 14.9 ps on the mean at their registers (u_sc7 to u_sc1), 14.7 ps at their clock pins, limit 25.0 ps; spread input bank 15.7 ps, output bank 18.1 ps, AHB slave 4.4 ps
  PASS clock skew fast: partitions 13.3 ps on the mean at their registers (u_sc6 to u_sc0), 13.2 ps at their clock pins, limit 25.0 ps; spread input bank 11.1 ps, output bank 12.8 ps, AHB slave 4.1 ps

Top of release 1.1 again on d56fd24, the same build::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 41 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 74 s
  PASS  parasitics   3 of 3 items passed, 78 s
  PASS  electrical   13 of 13 items passed, 79 s
  PASS  slack        42 of 42 items passed, 80 s
  PASS  placement    4 of 4 items passed, 82 s
  PASS  corners      11 of 11 items passed, 82 s
  PASS  design       14 of 14 items passed, 83 s
  PASS  crossings    9 of 9 items passed, 95 s
  PASS  frozen       5 of 5 items passed, 105 s
  PASS  grid         7 of 7 items passed, 255 s
  PASS  rtl          7 of 7 items passed, 302 s
  PASS  coverage     3 of 3 items passed, 347 s
  PASS  clocks       16 of 16 items passed, 400 s
  PASS  exceptions   3 of 3 items passed, 401 s
  PASS  constrained  19 of 19 items passed, 401 s
  PASS  macros       7 of 7 items passed, 402 s
  PASS  sdc          23 of 23 items passed, 402 s
  PASS  lvs          7 of 7 items passed, 427 s
  PASS  routing      6 of 6 items passed, 530 s
  PASS  bench        16 of 16 items passed, 531 s
  PASS  power        4 of 4 items passed, 577 s
  PASS  ir           2 of 2 items passed, 775 s
  PASS  gatesim      24 of 24 items passed, 811 s
  PASS  drc          3 of 3 items passed, 1686 s
  PASS  mutants      2 of 2 items passed, 1688 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS marfa_cpr_lock: 31 passed; not applicable: antenna, rebuilt, faults

What was not run
----------------

Release 1.0's top was rebuilt by this run, since the ECO starts from it, but not signed
off again; its record is ``runs/release_1.0.rst``. ``make signoff-1.0`` does that. The
``-bad`` runs of the own checks were run on release 1.0's layouts while the checks were
written, not by this run. The spare cells were not exercised by a change in metal only.
