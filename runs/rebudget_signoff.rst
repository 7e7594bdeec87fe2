Rebudget, rebuild and sign-off of both levels
=============================================

The partition budgets derived from the first flat run (``doc/budgets.rst``) were put into
the partition's constraints and its sign-off configuration. Both levels were rebuilt on
them, timed flat again, and signed off. The same round added the top's own hand-off
views, moved the top's clock balancing off delay cells on whole leaves, and folded the
common stages of both flows into ``flow/common.tcl``.

What changed
------------

* ``constraints/cpr_subcarrier.*.sdc``: the new maximum delays of every port group, and
  30 fF on every output where it was 4 fF. ``signoff/cpr_subcarrier.toml``: the
  ``[[timing.port]]`` entries of the new set, ``"*"`` at the loosest group's 295 ps and one
  tighter entry for each other group.
* ``flow/top/views.tcl`` and ``make views-top``: LEF, Liberty at three corners (one corner
  a session, constraints without port drivers), netlist, parasitics and SDC of the top.
* ``flow/top/cts.tcl``: a group of early pins on one leaf gets a clock buffer, never a
  delay cell. The drive ECO now finds no delay cell to swap, where it swapped 3 before.
* ``flow/common.tcl``: the common stages. A rebuild of both levels at 8 threads gave the
  same final DEF, netlist and stage timing as the scripts before it, hash for hash.

What ran
--------

* ``make partition THREADS=8``, then ``make top THREADS=8``, each from synthesis, about
  2 and 7 minutes.
* ``make flat-timing THREADS=2`` on both final layouts, the top's parasitics from its
  views.
* ``signoff run signoff/cpr_subcarrier.toml -j 8 --record``, whole, which wrote the
  partition's rows of ``runs/signoff.csv``, and two more whole partition runs without
  ``--record`` on the rebuilt layout, which compared with them.
* Three whole runs of ``signoff run signoff/marfa_cpr.toml``, the first and the last with
  ``--record``. The first failed ``levels``, since the partition's passing run on the
  rebuilt GDS stood in a folder of another name, and recorded the power of the top alone.
  The second, after a partition run in ``build/signoff/cpr_subcarrier``, passed
  ``levels`` and failed ``record`` on that power figure (151.5 against 17.7 mW). The
  third recorded again.
* ``make scan-check slvt-check idle-ratio``, now at both levels for scan and SLVT.

Results
-------

=========================  ======================  ======================
figure                     before (first budgets)  after (this run)
=========================  ======================  ======================
partition setup, SS        +3.5 ps                 +29.9 ps
partition hold, FF         +4.5 ps                 +8.2 ps
partition IR drop          0.461%                  0.411%
partition port skew        33.2 ps                 26.4 ps
top setup, SS              +23.8 ps                +4.0 ps
top hold, FF               +5.2 ps                 +6.3 ps
top flow final, setup SS   +18.5 ps                +8.7 ps
top output budget (S4)     +31.0 ps                +25.5 ps
flat setup WNS, SS         +0.6 ps                 +8.7 ps
flat hold WNS, FF          +9.6 ps                 +6.6 ps
=========================  ======================  ======================

Partition and top slack are sign-off's. The top's flow figures come from its final
report on extracted wires, and flat timing from ``build/flat``. The top's worst setup path
is inside the spine, from ``u_config_receiver.active_loop_gain`` to the estimator's
``integral_product``, with 45 ps of clock skew against it. The worst flat hold is the
top's own as well.

The partition's whole sign-off gives SIGNOFF PASS. The top's fails one check,
``electrical``, which ``signoff/pending`` lists: 64 pins on 21 nets break the slew limit
(worst 737 ps against 320 ps at SS) and one pin the capacitance limit (52.5 fF against
46.1 fF). Twenty of the nets lie in the west middle channel, and detailed routing led each
of them round 245 to 300 um for 18 to 43 um between its pins. One is a 119 um net in the
south band. One on the way to an AHB read-data output, for example, climbs the spine's edge on M3 to the upper channel
and comes back down over ``u_sc1`` on M7. Global routing ends 1,715 tracks over capacity,
1,378 of them in the west part of that channel and most at its mouth by the spine, where the AHB, clock and reset
wires from the west edge meet the turning ends of two symbol buses and the repeaters of
the two buses that pass through.

Flat timing meets in all eight placements at both corners and in both modes. The tables
by placement are in ``doc/budgets.rst``. Against the new budgets, the top stays within
every late budget except that of the scan inputs of ``u_sc3`` (48 ps over in ``func``, 49
in ``shift``), and five groups fall below the 0 ps minimum (status -78.2 ps, phasor
-39.5 ps, symbol inputs -18.0 ps, scan inputs -10.5 ps). The partition's own slack covers
each, and ``signoff/pending`` keeps them open as ``partition_budget_overrun``.

Own checks::

  PASS scan shift partition: 8 chains, 3182 flops, longest 398, at least 64 bits checked on each
  PASS scan shift top: 70 chains, 28508 flops, longest 528, at least 64 bits checked on each
  PASS slvt partition: 13.7% of 27267 cells are SLVT (3742), limit 35% (RVT 16122, LVT 7403)
  PASS slvt top: 11.7% of 17586 cells are SLVT (2060), limit 35% (RVT 13942, LVT 1584)
  PASS idle ratio: 1.3% (idle 0.232 mW, workload 18.525 mW of standard cells at typical), limit 15%

Verdict lines
-------------

Partition, the last whole run::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 35 s
  PASS  structure    6 of 6 items passed, 36 s
  PASS  design       14 of 14 items passed, 44 s
  PASS  lvs          7 of 7 items passed, 98 s
  PASS  grid         7 of 7 items passed, 104 s
  PASS  placement    4 of 4 items passed, 107 s
  PASS  electrical   13 of 13 items passed, 158 s
  PASS  parasitics   3 of 3 items passed, 158 s
  PASS  slack        36 of 36 items passed, 159 s
  PASS  corners      11 of 11 items passed, 159 s
  PASS  equiv        6 of 6 items passed, 242 s
  PASS  macros       7 of 7 items passed, 294 s
  PASS  crossings    2 of 2 items passed, 347 s
  PASS  routing      6 of 6 items passed, 419 s
  PASS  constrained  19 of 19 items passed, 587 s
  PASS  exceptions   3 of 3 items passed, 587 s
  PASS  clocks       10 of 10 items passed, 587 s
  PASS  sdc          22 of 22 items passed, 587 s
  PASS  coverage     3 of 3 items passed, 618 s
  PASS  bench        15 of 15 items passed, 736 s
  PASS  power        3 of 3 items passed, 803 s
  PASS  ir           2 of 2 items passed, 847 s
  PASS  gatesim      24 of 24 items passed, 847 s
  PASS  drc          3 of 3 items passed, 859 s
  PASS  mutants      2 of 2 items passed, 914 s
  PASS  rtl          7 of 7 items passed, 1085 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cpr_subcarrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, the recording run, and its electrical items at SS::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 35 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  equiv        6 of 6 items passed, 51 s
  PASS  design       14 of 14 items passed, 52 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    9 of 9 items passed, 75 s
  PASS  parasitics   3 of 3 items passed, 128 s
  OPEN  electrical   1 of 13 items passed, 130 s
  PASS  slack        42 of 42 items passed, 130 s
  PASS  corners      11 of 11 items passed, 133 s
  PASS  grid         7 of 7 items passed, 224 s
  PASS  placement    4 of 4 items passed, 280 s
  PASS  bench        16 of 16 items passed, 280 s
  PASS  macros       7 of 7 items passed, 322 s
  PASS  coverage     3 of 3 items passed, 346 s
  PASS  gatesim      24 of 24 items passed, 355 s
  PASS  exceptions   3 of 3 items passed, 373 s
  PASS  clocks       16 of 16 items passed, 373 s
  PASS  constrained  19 of 19 items passed, 375 s
  PASS  sdc          23 of 23 items passed, 390 s
  PASS  rtl          7 of 7 items passed, 413 s
  PASS  power        4 of 4 items passed, 428 s
  PASS  routing      6 of 6 items passed, 444 s
  PASS  lvs          7 of 7 items passed, 584 s
  PASS  ir           2 of 2 items passed, 657 s
  PASS  mutants      2 of 2 items passed, 844 s
  PASS  drc          3 of 3 items passed, 1465 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN marfa_cpr (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
  fail slew/func/SS: 64 pins over; worst load_slew10959/A 0.7374 ns (at most 0.32), load_slew10957/A 0.7163 ns (at most 0.32)
  fail capacitance/func/SS: 1 pins over; worst remap8277/Y 52.47 fF (at most 46.08)

Trials not kept
---------------

* New budgets with 4 fF on the outputs. The partition closed at +25.8 ps alone and the top
  at +23.6 ps, but flat timing counted 36 ps beyond the ``sym_out_data`` budget in
  ``u_sc0``: the partition's ``BUFx2`` on the pin drove 23 fF of the top's wire with a
  156 ps edge. The load went to 30 fF, the heaviest the routed top hangs on an output.
* 2 fF for hold and 30 fF for setup, the real range. The rebuilt top's AHB input nets,
  80 to 100 um apart at their ends, took 300 to 340 um at detailed routing in the middle
  channel. The ECO then put 58 slew buffers into that channel, after which two outputs of
  ``u_sc1`` took 340 to 357 um for 90 um, and setup ended at -95 ps. A setup round at the
  end of the ECO mended those two and made a third worse (-117 ps). The constraint went
  back to 30 fF at both corners, and the ECO script back to its two rounds.
* Rerouting the detoured nets of the kept layout, with every other wire in place, left
  19 nets round, 13 of them bus ends of ``u_sc1``, and the worst slew rose to 794 ps.
* West column lanes in the order of rows 0, 3, 2, 1 (row 1's bus next to the spine):
  the middle channel fell to 638 tracks over, the north band rose to 1,858, and 17 AHB
  nets still went round.
* Rows 0, 1, 3, 2 (row 2's bus next to the spine): 1,117 tracks over in all, 763 in the
  middle channel, 12 nets still round (most of them AHB), and setup -4.1 ps after the
  ECO.
* No repeater in the middle channel for the buses that pass through it: no net went
  round, and sign-off slack was +26.2 ps, but the 240 um M7 segments over two partitions
  broke the slew limit at 47 pins (540 ps), and our own floorplan check rejects segments
  over 121.9 um. With only the passing input buses left without that repeater and a
  ``BUFx12f`` driving their long segments, detailed routing did not close (15,789
  violations).

* Lanes kept 10 um clear of the spine, so that no repeater stands at the channel mouths:
  1,936 tracks over, 1,144 in the west middle channel and 722 in the upper one, and
  detailed routing did not close (23,392 violations).

These point at the cause. Every wire that turns into the west middle channel must pass
its mouth by the spine: the ends of ``u_sc1``'s output bus and ``u_sc2``'s input bus (258
wires, whose pins lie on the spine edge above and below the channel), and the 88 AHB and
3 clock and reset wires on their way from the west edge to the slave in the spine. That
is about 349 horizontal wires, where the global router counts some 340 tracks over the
8.9 um between the partitions' halos. The east middle channel, without the AHB wires,
shows almost no overflow. Only fewer wires at that mouth will mend it, for example a different place
for the AHB pins or the slave, both of which the physical plan fixes at that channel.

Not checked
-----------

* With 30 fF on its outputs at both corners, the partition alone is timed for hold with
  a heavier load than the 2 to 28 fF of the top. Hold at those pins rests on the top's
  own sign-off and on flat timing, which see the real wires, and both pass.
* Equivalence, the testbench and mutants ran inside the whole sign-off runs only.
