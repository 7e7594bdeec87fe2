Release 1.2
===========

Release 1.2 is commit c162942: release 1.1 with the loss-of-lock flag, made in metal only
on release 1.1's final top (``runs/eco_lossflag.rst``). It was checked out into an empty
folder beside the repository, with ``build/`` a link to an empty cache folder, and built
and checked there by the command::

  make signoff SIGNOFF_FLAGS=--release

That rebuilt the partition and release 1.0's top from the RTL to GDS, applied release
1.1's ECO, then made release 1.2's change (patched copy of the sources, synthesis of the
1.2 RTL, the digest check of release 1.1's top, edit, route in rounds and final stages,
GDS, views and pictures), ran the whole sign-off of the partition and then of the 1.2 top
(``signoff/marfa_cpr_lossflag.toml``) with the release bars, and then the partition's
hand-off check, the digest check of release 1.1's top and the own checks on the 1.2
layouts. The run exited 0 after 85 minutes (5,123 s). Both levels gave SIGNOFF
PASS and every own check passed.

How it was reached
------------------

The same command on a clean checkout of 65b28d6 passed the partition and then failed the
1.2 top at once: its sign-off found neither ``build/eco12/design.json`` nor the synthesized
1.2 netlist, because ``make lossflag`` built the layout, which starts from release 1.1's
top, but not the synthesis of the 1.2 RTL that equivalence compares against. In the work
folder both had been made by hand. Commit c162942 makes ``lossflag`` depend on that
synthesis, and nothing else changed. Before that, the 1.2 top had passed 29 checks in a
whole run with ``--record`` on the work folder; its ``levels`` check failed there on a
partition report copied from release 1.1's clean build, and the partition's own run and a
run of ``power``, ``ir`` and ``levels`` then passed and renewed the power figure. The clean run wrote the same 1.2 DEF and netlist as the work folder (equal SHA-256), so the build repeats exactly.

Verdict lines
-------------

Partition::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  grid         7 of 7 items passed, 20 s
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    6 of 6 items passed, 26 s
  PASS  design       14 of 14 items passed, 36 s
  PASS  lvs          7 of 7 items passed, 68 s
  PASS  parasitics   3 of 3 items passed, 72 s
  PASS  slack        36 of 36 items passed, 72 s
  PASS  electrical   13 of 13 items passed, 72 s
  PASS  corners      11 of 11 items passed, 72 s
  PASS  macros       7 of 7 items passed, 148 s
  PASS  equiv        6 of 6 items passed, 156 s
  PASS  crossings    2 of 2 items passed, 171 s
  PASS  routing      6 of 6 items passed, 196 s
  PASS  bench        15 of 15 items passed, 196 s
  PASS  coverage     3 of 3 items passed, 484 s
  PASS  gatesim      24 of 24 items passed, 572 s
  PASS  drc          3 of 3 items passed, 580 s
  PASS  power        3 of 3 items passed, 622 s
  PASS  exceptions   3 of 3 items passed, 629 s
  PASS  constrained  19 of 19 items passed, 629 s
  PASS  clocks       10 of 10 items passed, 629 s
  PASS  sdc          22 of 22 items passed, 630 s
  PASS  mutants      2 of 2 items passed, 636 s
  PASS  ir           2 of 2 items passed, 655 s
  PASS  rtl          7 of 7 items passed, 881 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top of release 1.2 (``signoff/marfa_cpr_lossflag.toml``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    7 of 7 items passed, 30 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 87 s
  PASS  parasitics   3 of 3 items passed, 94 s
  PASS  placement    4 of 4 items passed, 94 s
  PASS  electrical   13 of 13 items passed, 96 s
  PASS  slack        42 of 42 items passed, 97 s
  PASS  crossings    9 of 9 items passed, 98 s
  PASS  corners      11 of 11 items passed, 98 s
  PASS  design       14 of 14 items passed, 100 s
  PASS  frozen       8 of 8 items passed, 129 s
  PASS  lvs          7 of 7 items passed, 442 s
  PASS  grid         7 of 7 items passed, 559 s
  PASS  clocks       16 of 16 items passed, 566 s
  PASS  exceptions   3 of 3 items passed, 566 s
  PASS  constrained  19 of 19 items passed, 566 s
  PASS  sdc          23 of 23 items passed, 568 s
  PASS  rtl          7 of 7 items passed, 652 s
  PASS  macros       7 of 7 items passed, 944 s
  PASS  routing      6 of 6 items passed, 1030 s
  PASS  coverage     3 of 3 items passed, 1088 s
  PASS  bench        16 of 16 items passed, 1098 s
  PASS  gatesim      24 of 24 items passed, 1328 s
  PASS  power        4 of 4 items passed, 1378 s
  PASS  ir           2 of 2 items passed, 1529 s
  PASS  mutants      2 of 2 items passed, 2323 s
  PASS  drc          3 of 3 items passed, 2342 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS marfa_cpr_lossflag: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

=============================  =====================================================
figure                         release 1.2, run of c162942
=============================  =====================================================
setup, SS, 5% OCV              partition +30.5 ps, top +11.2 ps (F0 to F1 lock copy)
hold, FF                       partition +8.2 ps, top +7.3 ps
port skew, SS                  partition 26.1 ps, top 45.5 ps, limit 47.05 ps
static IR drop                 partition 0.411%, top 1.91% with the bump model
power, workload, TT            top 151.8 mW, of which 133.7 mW in the eight
                               partitions
top cells                      19,682 (204 spare, 19 of them used), 0 added,
                               0 removed, 0 moved, 0 resized, 40 nets rerouted
coverage, top                  lines 99.90%, branches 99.85%
mutants, top                   93.3% of all, 85% of control
=============================  =====================================================

The mutants that survived in this run's draw are of the kinds that survived the draws
before it: a test-phase sum bit of ``u_sc1`` that no output can show (2, argued in
``runs/testbench_gates.rst``), the input gate enable of ``u_sc7`` (18), two input bank
data gate enables (94, 103) and a delay-line gate enable of ``u_sc5`` (96). Each of the
last four only opens a clock gate more often, which the design bench's comparison of
outputs does not see; the gate bench caught their counterparts of earlier draws, and was
not run against this draw. None lies in the logic of release 1.2. A draw of the same
configuration on the work folder caught 96.7% and 100%.

Own checks on the 1.2 layouts
-----------------------------

Run by ``make signoff`` after the sign-off, on the same build. The floorplan check passes
every item; a few of them are shown::

  PASS partition GDS and 9 views equal the record of release 1.0
  PASS top placement, netlist and GDS base layers equal the record of release 1.1
  PASS channels               widest channel 9.97 um (at most 10.0), 0 partitions out of their column
  PASS keep_out               0 cells over partitions or their halos
  PASS chain_length           lengths 528 532 565 553 521 479
  PASS chain_cover            3178 of 3178 scan flops on the chains, 32 tied spares left out, 2 live spares counted spare_10_SDFHx1_0 spare_4_SDFHx1_0
  PASS scan shift partition: 8 chains, 3182 flops, longest 398, at least 64 bits checked on each
  PASS scan shift top: 70 chains, 28634 flops, longest 565, at least 64 bits checked on each
  PASS idle ratio: 1.7% (idle 2.880 mW, workload 171.698 mW of standard cells, top and 8 partitions at typical), limit 15%
  PASS slvt partition: 13.5% of 27259 cells are SLVT (3686), limit 35% (RVT 16152, LVT 7421)
  PASS slvt top: 13.4% of 19682 cells are SLVT (2635), limit 35% (RVT 15336, LVT 1711)
  PASS partition timing func slow: setup WNS 20.89 ps, hold WNS 24.50 ps, ports written
  PASS flat timing func slow: setup WNS 2.42 ps, hold WNS 23.30 ps, top wires extracted from the final layout
  PASS partition timing func fast: setup WNS 71.60 ps, hold WNS 8.27 ps, ports written
  PASS flat timing func fast: setup WNS 307.24 ps, hold WNS 7.66 ps, top wires extracted from the final layout
  PASS partition timing shift slow: setup WNS 6194.40 ps, hold WNS 24.50 ps, ports written
  PASS flat timing shift slow: setup WNS 244.13 ps, hold WNS 23.30 ps, top wires extracted from the final layout
  PASS partition timing shift fast: setup WNS 6302.90 ps, hold WNS 8.27 ps, ports written
  PASS flat timing shift fast: setup WNS 602.47 ps, hold WNS 7.66 ps, top wires extracted from the final layout
  PASS top paths func slow: 16 worst paths
  PASS top paths func fast: 16 worst paths
  PASS top paths shift slow: 16 worst paths
  PASS top paths shift fast: 16 worst paths
  PASS data-path latency: 21 cycles, bound 26
  PASS frequency-loop latency: 16 cycles, bound 18
  PASS clock skew slow: partitions 14.9 ps on the mean at their registers (u_sc7 to u_sc1), 14.7 ps at their clock pins, limit 25.0 ps; spread input bank 18.3 ps, output bank 18.1 ps, AHB slave 4.7 ps
  PASS clock skew fast: partitions 13.3 ps on the mean at their registers (u_sc6 to u_sc0), 13.2 ps at their clock pins, limit 25.0 ps; spread input bank 11.4 ps, output bank 12.8 ps, AHB slave 4.8 ps
  PASS four-state: no unknown control output after reset (build/eco12/design.json)

What was not run
----------------

Releases 1.0 and 1.1 were rebuilt by this run, since each change starts from the one
before, but not signed off again; their records are ``runs/release_1.0.rst`` and
``runs/release_1.1.rst``, and ``make signoff-1.0`` and ``make signoff-1.1`` do that. The
``-bad`` runs of the own checks were run while the checks were written, not by this run:
the digest check's (``make lock-unchanged-bad``) and the floorplan check's spare case
(``make check-floorplan-top-spare-bad``) on release 1.1's clean build, the four-state
check's on the 1.2 RTL. The bench's runs on faulty copies of the 1.2 RTL were made in the
simulator only. The 185 spare cells left in place are not simulated.
