Partition sign-off
==================

The whole sign-off of ``cpr_subcarrier`` passes on commit 7490eb4. The layout is the one that ``make partition`` rebuilt after the tree builder's option moved into a hook, with the same final figures as the first route. The run was ``signoff run signoff/cpr_subcarrier.toml -j 5``, about 16 minutes, after a first run with ``--record`` wrote ``runs/signoff.csv``.

The first whole run failed on two checks. The mutant score was 22 of 30 over all modules, because the cases used clean DP-QPSK near the lattice points and a scoring error seldom moved the minimum. The ``scoring`` case (random and near-tie symbols at a different gain per subcarrier, then directed phase steps) raised it to 29 of 30, and the control draw stands at 15 of 20. The second failure was the missing record, which a run with ``--record`` supplied.

The survivors left are five clock-gate enables that only open a gate more often than needed, and the value of ``phasor_im`` while ``phasor_valid`` is 0, which the estimator masks so that no top-level output shows it.

Figures, from the report: setup slack +3.5 ps at SS, hold slack +4.5 ps at FF, port skew 33.2 ps (limit 47 ps), clock slew 31.7 ps at TT (limit 60 ps), IR drop 0.461% (limit 0.5%), power 16.5 mW on the workload with 2.46 mW of it in the two SRAMs. Timing on the SRAM paths rests on the typical-only SRAM view and is an estimate.

Verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 30 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    6 of 6 items passed, 34 s
  PASS  design       14 of 14 items passed, 40 s
  PASS  lvs          7 of 7 items passed, 89 s
  PASS  grid         7 of 7 items passed, 155 s
  PASS  parasitics   3 of 3 items passed, 187 s
  PASS  electrical   13 of 13 items passed, 187 s
  PASS  slack        36 of 36 items passed, 187 s
  PASS  corners      11 of 11 items passed, 187 s
  PASS  equiv        6 of 6 items passed, 267 s
  PASS  crossings    2 of 2 items passed, 348 s
  PASS  exceptions   3 of 3 items passed, 447 s
  PASS  constrained  19 of 19 items passed, 447 s
  PASS  clocks       10 of 10 items passed, 447 s
  PASS  sdc          22 of 22 items passed, 448 s
  PASS  routing      6 of 6 items passed, 555 s
  PASS  coverage     3 of 3 items passed, 654 s
  PASS  macros       7 of 7 items passed, 654 s
  PASS  bench        15 of 15 items passed, 681 s
  PASS  power        3 of 3 items passed, 717 s
  PASS  ir           2 of 2 items passed, 821 s
  PASS  gatesim      24 of 24 items passed, 823 s
  PASS  drc          3 of 3 items passed, 834 s
  PASS  mutants      2 of 2 items passed, 898 s
  PASS  rtl          7 of 7 items passed, 968 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cpr_subcarrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
