Release 1.0
===========

Release 1.0 is commit 814bbfc. It was checked out into an empty folder beside the
repository, with ``build/`` a link to an empty cache folder, and built and signed off
there by one command::

  make signoff SIGNOFF_FLAGS=--release

That rebuilt both levels from the RTL to GDS and their hand-off views, ran the whole
sign-off of the partition and then of the top with the release bars, and then the own
checks. It took 63 minutes 47 seconds on this machine and ended with exit 0. Both levels
give SIGNOFF PASS, every own check passes, and ``signoff/pending`` is empty. The design is
signed off.

The top's final DEF from this run is byte for byte the one of the working build that
``runs/ahb_move.rst`` records, so the figures of that record hold for the release. The
commits after 814bbfc that carry this record and the README change no file that the build
or the checks read. Commit ad79076, later, adds checks to the testbench and a second bench
of clock gates, which change the bench, coverage and mutant figures only
(``runs/testbench_gates.rst``); the layouts and every other figure stay those of the
release.

Verdict lines
-------------

Partition::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 18 s
  PASS  grid         7 of 7 items passed, 23 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    6 of 6 items passed, 28 s
  PASS  design       14 of 14 items passed, 37 s
  PASS  crossings    2 of 2 items passed, 71 s
  PASS  macros       7 of 7 items passed, 76 s
  PASS  equiv        6 of 6 items passed, 79 s
  PASS  parasitics   3 of 3 items passed, 87 s
  PASS  electrical   13 of 13 items passed, 88 s
  PASS  slack        36 of 36 items passed, 94 s
  PASS  corners      11 of 11 items passed, 96 s
  PASS  lvs          7 of 7 items passed, 115 s
  PASS  constrained  19 of 19 items passed, 217 s
  PASS  clocks       10 of 10 items passed, 218 s
  PASS  exceptions   3 of 3 items passed, 218 s
  PASS  sdc          22 of 22 items passed, 218 s
  PASS  routing      6 of 6 items passed, 382 s
  PASS  coverage     3 of 3 items passed, 480 s
  PASS  bench        15 of 15 items passed, 481 s
  PASS  gatesim      24 of 24 items passed, 537 s
  PASS  drc          3 of 3 items passed, 551 s
  PASS  mutants      2 of 2 items passed, 582 s
  PASS  power        3 of 3 items passed, 592 s
  PASS  ir           2 of 2 items passed, 625 s
  PASS  rtl          7 of 7 items passed, 935 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 27 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 54 s
  PASS  design       14 of 14 items passed, 57 s
  PASS  parasitics   3 of 3 items passed, 101 s
  PASS  electrical   13 of 13 items passed, 102 s
  PASS  slack        42 of 42 items passed, 104 s
  PASS  corners      11 of 11 items passed, 105 s
  PASS  crossings    9 of 9 items passed, 197 s
  PASS  equiv        6 of 6 items passed, 223 s
  PASS  grid         7 of 7 items passed, 233 s
  PASS  rtl          7 of 7 items passed, 264 s
  PASS  constrained  19 of 19 items passed, 303 s
  PASS  exceptions   3 of 3 items passed, 303 s
  PASS  clocks       16 of 16 items passed, 303 s
  PASS  bench        16 of 16 items passed, 313 s
  PASS  sdc          23 of 23 items passed, 317 s
  PASS  macros       7 of 7 items passed, 319 s
  PASS  power        4 of 4 items passed, 367 s
  PASS  coverage     3 of 3 items passed, 398 s
  PASS  routing      6 of 6 items passed, 425 s
  PASS  gatesim      24 of 24 items passed, 425 s
  PASS  lvs          7 of 7 items passed, 429 s
  PASS  ir           2 of 2 items passed, 556 s
  PASS  mutants      2 of 2 items passed, 1448 s
  PASS  drc          3 of 3 items passed, 1639 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS marfa_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks (``build/signoff/own_checks.log``), with the 26 item lines of the top floorplan
check left out here, all PASS::

  PASS scan shift partition: 8 chains, 3182 flops, longest 398, at least 64 bits checked on each
  PASS scan shift top: 70 chains, 28508 flops, longest 528, at least 64 bits checked on each
  PASS idle ratio: 1.7% (idle 2.851 mW, workload 171.652 mW of standard cells, top and 8 partitions at typical), limit 15%
  PASS slvt partition: 13.5% of 27259 cells are SLVT (3686), limit 35% (RVT 16152, LVT 7421)
  PASS slvt top: 13.5% of 18935 cells are SLVT (2555), limit 35% (RVT 14662, LVT 1718)
  PASS flat timing func slow: setup WNS 10.97 ps, hold WNS 23.30 ps, top wires extracted from the final layout
  PASS flat timing func fast: setup WNS 312.12 ps, hold WNS 7.64 ps, top wires extracted from the final layout
  PASS flat timing shift slow: setup WNS 436.20 ps, hold WNS 23.30 ps, top wires extracted from the final layout
  PASS flat timing shift fast: setup WNS 677.57 ps, hold WNS 7.64 ps, top wires extracted from the final layout
  PASS top paths func slow: 10 worst paths
  PASS top paths func fast: 10 worst paths
  PASS top paths shift slow: 10 worst paths
  PASS top paths shift fast: 10 worst paths
  PASS data-path latency: 21 cycles, bound 26
  PASS frequency-loop latency: 16 cycles, bound 18

Figures against the targets
---------------------------

=============================  =============================  ==============================================
target                         limit                          release 1.0
=============================  =============================  ==============================================
setup, SS, 5% OCV              slack >= 0 at 941 ps           partition +30.5 ps, top +18.0 ps
hold, FF                       slack >= 0                     partition +8.2 ps, top +7.3 ps
port skew, SS                  at most 47.05 ps               partition 26.1 ps, top 42.6 ps
flat timing, 8 placements      slack >= 0, SS and FF          setup +11.0 ps, hold +7.6 ps
partition budgets, flat        met in all 8 placements        least budget slack +23.6 ps early, +41.1 late
throughput                     34 GBd, 4.25 GBd a subcarrier  34.006 GBd, 4.251 GBd
data-path latency              <= 26 cycles                   21 cycles, RTL and final netlists
frequency-loop latency         <= 18 cycles                   16 cycles, RTL and final netlists
idle power ratio               <= 15% of full load            1.7% (2.851 of 171.652 mW, top and partitions)
static IR drop, partition      <= 0.5%                        0.411% (VSS), 0.383% (VDD)
static IR drop, top            <= 2.5%                        1.91% (VSS), 1.22% (VDD), with the bump model
SLVT share                     <= 35% of cells                partition 13.5%, top 13.5%
scan chains                    <= 700 flops                   partition 8 of 396 to 398, top 6 of 420 to 528
partition outline              <= 8,150 um2                   8,135.6 um2
top outline                    <= 91,000 um2                  90,857.5 um2
coverage, lines and branches   >= 90%                         partition 100% and 100%, top 99.89% and 99.84%
mutants, all and control       >= 85% and >= 70%              partition 96.7% and 75%, top 93.3% and 85%
=============================  =============================  ==============================================

Slack, skew, drop, coverage and mutants are sign-off's; the rest come from the own checks
named in the README. Figures that rest on the SRAM's typical-only view are estimates.

Not run or not checked
----------------------

* CI (``.ci/run``) was not run on 814bbfc itself. It ran green on a clean checkout of
  8039530 in 17 minutes; the commits between change the power run, the latency test and
  documents, which CI runs only through ``make own-tests`` on RTL.
* ``make idle-ratio-bad``, ``make latency-netlist-bad``, ``make flat-timing-bad``,
  ``make scan-check-bad``, ``make slvt-check-bad`` and ``make check-floorplan-top-bad`` are
  not part of ``make signoff``. Each was seen to fail as it must once: the first three and
  the last on the layouts named in ``runs/ahb_move.rst`` and
  ``runs/idle_ratio_subsystem.rst``, the scan and SLVT ones on earlier layouts.
* Mutant survivors of the release run, the same as in the runs before it: in the
  partition the root gate's enable held by ``valid_p0`` (12), the reset term of three
  stage gate enables (96, 101, 111), a stage valid held at 1 on an output gate (99), and
  bit 4 of a phasor table constant (110); in the top a test-phase sum bit of ``u_sc1``
  (2), the input gate enable of ``u_sc7`` (17), two input bank data gate enables (93,
  101) and a delay-line gate of ``u_sc5`` (95). Nine of the eleven change a clock gate's
  enable, which the testbench's comparison of outputs with the model does not see in its
  runs. The scores pass their bars, and the survivors still want better tests.
* Power, drop and timing on SRAM paths rest on the kit's typical-only SRAM view and the
  1.2 mW an SRAM, and are estimates.
