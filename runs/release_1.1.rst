Release 1.1
===========

Release 1.1 is commit 74ad18d: release 1.0 with the loop lock indication, made as an ECO
on release 1.0's routed top (``runs/eco_lock.rst``). It was checked out into an empty
folder beside the repository, with ``build/`` a link to an empty cache folder, and built
and checked there by the command::

  make signoff SIGNOFF_FLAGS=--release

That rebuilt the partition and release 1.0's top from the RTL to GDS, applied the ECO
(patched copy of the sources, synthesis of the patched RTL, cone comparison, edit, repair
and final stages, GDS and views), ran the whole sign-off of the partition and then of the
1.1 top (``signoff/marfa_cpr_lock.toml``) with the release bars, and then the checks that
the partition's hand-off is release 1.0's and that the ``[frozen]`` exceptions list what
the ECO removed, and the own checks on the 1.1 layouts. The run exited 0 after 74 minutes
(4,438 s). Both levels gave SIGNOFF PASS and every own check passed.

How it was reached
------------------

We ran the same command from clean checkouts of three commits.

===========  ==========  ====================================================================
commit       time        outcome
===========  ==========  ====================================================================
b8c2941      47.5 min    partition PASS; top FAIL on the record check alone (no ``power_mw``
                         row for ``marfa_cpr_lock`` in ``runs/signoff.csv``)
742f8f4      69 min      partition PASS, top PASS (31 checks), every own check passed
74ad18d      74 min      partition PASS, top PASS (31 checks), every own check passed,
                         four-state simulation of the patched RTL among them
===========  ==========  ====================================================================

The first run's figure was recorded from its build and committed (d56fd24), and the first
run's record and how it was mended stay in the history of this file. The second run
passed in full, but ``make signoff`` did not yet run the four-state simulation, in which
no control output may be unknown after either reset, and CI ran it on release 1.0's RTL
only. Commit 74ad18d adds it to the own checks of ``make signoff``, on the patched RTL
with a patched test that also writes ``LOCK_CFG`` (``LOCK_LEN`` 1, full-scale threshold,
so that ``LOCKED`` rises during traffic) and reads ``ACTIVE_LOCK``. Its bad run, with one
valid bit driven unknown, fails as it must, on both releases' RTL. No RTL, constraint or
layout script changed between the three commits. The second and third runs wrote the
same partition and top DEF, the same 1.0 top DEF and the same 1.1 netlist (equal SHA-256),
so the build repeats exactly.

Verdict lines
-------------

Partition::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    6 of 6 items passed, 28 s
  PASS  grid         7 of 7 items passed, 32 s
  PASS  design       14 of 14 items passed, 33 s
  PASS  equiv        6 of 6 items passed, 57 s
  PASS  placement    4 of 4 items passed, 62 s
  PASS  parasitics   3 of 3 items passed, 76 s
  PASS  electrical   13 of 13 items passed, 78 s
  PASS  slack        36 of 36 items passed, 80 s
  PASS  corners      11 of 11 items passed, 85 s
  PASS  crossings    2 of 2 items passed, 92 s
  PASS  lvs          7 of 7 items passed, 107 s
  PASS  constrained  19 of 19 items passed, 193 s
  PASS  clocks       10 of 10 items passed, 193 s
  PASS  exceptions   3 of 3 items passed, 193 s
  PASS  sdc          22 of 22 items passed, 194 s
  PASS  routing      6 of 6 items passed, 208 s
  PASS  macros       7 of 7 items passed, 276 s
  PASS  bench        15 of 15 items passed, 434 s
  PASS  coverage     3 of 3 items passed, 545 s
  PASS  gatesim      24 of 24 items passed, 569 s
  PASS  drc          3 of 3 items passed, 581 s
  PASS  power        3 of 3 items passed, 631 s
  PASS  mutants      2 of 2 items passed, 636 s
  PASS  ir           2 of 2 items passed, 670 s
  PASS  rtl          7 of 7 items passed, 935 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top of release 1.1 (``signoff/marfa_cpr_lock.toml``)::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    7 of 7 items passed, 33 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 83 s
  PASS  placement    4 of 4 items passed, 93 s
  PASS  parasitics   3 of 3 items passed, 94 s
  PASS  electrical   13 of 13 items passed, 96 s
  PASS  crossings    9 of 9 items passed, 96 s
  PASS  slack        42 of 42 items passed, 96 s
  PASS  corners      11 of 11 items passed, 100 s
  PASS  frozen       5 of 5 items passed, 127 s
  PASS  design       14 of 14 items passed, 129 s
  PASS  grid         7 of 7 items passed, 152 s
  PASS  clocks       16 of 16 items passed, 368 s
  PASS  exceptions   3 of 3 items passed, 368 s
  PASS  constrained  19 of 19 items passed, 368 s
  PASS  sdc          23 of 23 items passed, 376 s
  PASS  lvs          7 of 7 items passed, 468 s
  PASS  macros       7 of 7 items passed, 559 s
  PASS  rtl          7 of 7 items passed, 572 s
  PASS  bench        16 of 16 items passed, 623 s
  PASS  routing      6 of 6 items passed, 741 s
  PASS  coverage     3 of 3 items passed, 796 s
  PASS  power        4 of 4 items passed, 802 s
  PASS  gatesim      24 of 24 items passed, 843 s
  PASS  ir           2 of 2 items passed, 964 s
  PASS  mutants      2 of 2 items passed, 1842 s
  PASS  drc          3 of 3 items passed, 1869 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS marfa_cpr_lock: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

=============================  =====================================================
figure                         release 1.1, run of 74ad18d
=============================  =====================================================
setup, SS, 5% OCV              partition +30.5 ps, top +11.1 ps (F0 to F1 lock copy)
hold, FF                       partition +8.2 ps, top +7.3 ps
port skew, SS                  partition 26.1 ps, top 45.1 ps, limit 47.05 ps
static IR drop                 partition 0.411%, top 1.91% with the bump model
power, workload, TT            top 151.8 mW, of which 133.7 mW in the eight partitions
                               (16.7 mW each, its two SRAMs at 1.2 mW)
top cells                      19,682 (204 spare), 869 added, 122 removed, 0 moved,
                               0 resized, 1,843 nets rerouted
coverage, top                  lines 99.90%, branches 99.85%
mutants, top                   93.3% of all, 85% of control
=============================  =====================================================

Own checks on the 1.1 layouts
-----------------------------

Run by ``make signoff`` after the sign-off, on the same build. The floorplan check passes
every item; a few of them are shown::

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
  PASS four-state: no unknown control output after reset (build/eco/design.json)

What was not run
----------------

Release 1.0's top was rebuilt by this run, since the ECO starts from it, but not signed
off again; its record is ``runs/release_1.0.rst``. ``make signoff-1.0`` does that. The
``-bad`` runs of the own checks were run while the checks were written (the four-state
one on both releases' RTL at 74ad18d), not by this run. The spare cells were not exercised
by a change in metal only.
