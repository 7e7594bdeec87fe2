Idle ratio and latency of the assembled subsystem
=================================================

The idle target counts the standard cells of the whole subsystem, the top's own and those
of all eight partitions. Until this run we measured it on one partition only, with ``u_sc0``
as its netlist inside the RTL top, and the two latency bounds on RTL only. This run takes
both to the final netlists of both levels. The idle ratio is 1.7% against a limit of 15%,
and the netlists keep the RTL's latencies, 21 cycles on the data path and 16 on the
frequency loop.

What ran
--------

* ``make idle-ratio``. The top-level bench is built in the simulator's compiled two-state
  mode with ``build/marfa_cpr/final.v``, ``build/cpr_subcarrier/final.v`` on all eight
  instances and the zero-delay cell models (``build/checks/cells.v`` and ``sim/``). It runs
  ``+test=idle`` and ``+test=workload`` and dumps the whole ``dut``. Both runs end with
  ``BENCH PASS``, so every output of the netlists matched the reference model, and the
  workload gives ``FIGURE latency_cycles 21`` and ``FIGURE port_gbaud 34.006``.
* Each dump is cut to its window as before, and into ``dut.vcd`` for the top's own cells,
  with the partitions left out, and ``u_sc0.vcd`` to ``u_sc7.vcd``. The top's power comes
  from ``build/marfa_cpr/final.odb`` with ``views/marfa_cpr_typical.spef``, and each
  partition's from ``build/cpr_subcarrier/final.odb`` with
  ``views/cpr_subcarrier_typical.spef`` and the file of its own instance. The sum of the
  nine parts is judged against 15%.
* ``make idle-ratio-bad``, ``make latency-netlist`` and ``make latency-netlist-bad``, each
  once, and ``make own-tests`` on RTL with the extended latency test.

The scripts were written and their broken inputs run on copies of the layouts of
``runs/rebudget_signoff.rst``. The figures below come from ``make idle-ratio
latency-netlist`` on the final layouts of ``runs/ahb_move.rst``; on the earlier layouts the
ratio was 1.8% (idle 3.020 mW, workload 171.258 mW).

Logs are in ``build/checks/power`` (``idle.log``, ``workload.log``, ``power_<run>_<part>.log``,
``idle_ratio.txt``) and ``build/checks/latency``.

A whole gate-level run was cheap enough, so no part of the activity comes from RTL. We
timed the same commands by hand before the make target took them over, and the power step
in ``make idle-ratio`` itself:

=======================  ===========  ==========
step                     time         dump
=======================  ===========  ==========
build, 4 jobs            16 s
idle run                 78 s         116 MB
workload run             5 min 22 s   5.9 GB
cut of the workload      51 s
power, 18 sessions       6 min 31 s
=======================  ===========  ==========

The compiled bench runs on one thread, and the whole target takes about 15 minutes from an
empty folder. The window cut was a Python script, which took 25 minutes over the workload's
dump, so it is now compiled (``scripts/vcd_window.cpp``, built by make). On the idle run both
versions wrote the same changes into all nine files, and on the workload the same number of
changes for each part.

Each part and run has a session of its own, because in one session the timer kept the
activity of an earlier file on every pin that a later file left out.

Results
-------

From ``build/checks/power/idle_ratio.txt``::

  part        idle mW  workload mW   ratio
  dut           1.000       23.491    4.3%
  u_sc0         0.231       18.516    1.2%
  u_sc1         0.231       18.563    1.2%
  u_sc2         0.231       18.585    1.2%
  u_sc3         0.231       18.564    1.2%
  u_sc4         0.231       18.446    1.3%
  u_sc5         0.231       18.430    1.3%
  u_sc6         0.231       18.479    1.3%
  u_sc7         0.231       18.578    1.2%
  total         2.851      171.652
  PASS idle ratio: 1.7% (idle 2.851 mW, workload 171.652 mW of standard cells, top and 8 partitions at typical), limit 15%

=========================  =====================  ===================
figure                     before (``u_sc0``)     after (subsystem)
=========================  =====================  ===================
idle                       0.232 mW               2.851 mW
workload                   18.525 mW              171.652 mW
ratio                      1.3%                   1.7%
=========================  =====================  ===================

``u_sc0`` alone gives 1.2%, and its workload power is within 0.1% of the earlier figure,
which had the RTL top driving its pins. The top's own ratio is 4.3%, since
its trunk runs at full rate whatever the traffic, and it raises the subsystem's ratio above
that of any partition.

What switches at idle
---------------------

Standard-cell power by group, in mW. Each group holds its leakage. The partition rows are
the sum over the eight instances.

==========  ==============================  ======  =======  ========
level       group                           idle    leakage  workload
==========  ==============================  ======  =======  ========
top         ``core_clk`` trunk and taps     0.654   0.001    0.654
top         ``hclk`` tree and flops         0.180   0.000    0.180
top         other free ``core_clk`` flops   0.038   0.000    0.038
top         bank valid flops                0.022   0.000    0.022
top         clock gates                     0.008   0.000    0.050
top         the rest                        0.097   0.051    22.547
partitions  free branch buffers             1.011   0.000    1.011
partitions  free branch flops               0.293   0.002    0.293
partitions  root and input gates            0.006   0.000    0.040
partitions  the rest                        0.540   0.540    146.817
==========  ==============================  ======  =======  ========

All groups but one are found from the clock nets of the routed databases. From each clock
port (``core_clk``, and ``hclk`` at the top) the script walks the clock nets through buffers
and inverters only. The cells met on the way are the free tree, and what they clock is a
free flop or a clock gate, where the walk stops, as it does at a partition's clock pin. The
bank valid flops are the free flops named ``g_bank*.bank_valid*`` and
``g_bank*.sym_out_valid*``. The rest is the total less the groups, so the groups add up to
the totals above.

* The partitions' free branches take 1.31 mW, 0.164 mW in each: the 14 buffers of the free
  tree, the 26 flops on it and the root and input gates.
* The top's trunk takes 0.654 mW, two thirds of the top's idle power. It drives the clock
  pins of all eight partitions and the taps of both banks at full rate.
* The ``hclk`` side takes 0.180 mW, because the slave's tree and flops run on the free
  fabric clock while the bus is idle.
* The bank valid flops and the top's other free flops take 0.06 mW together.
* Behind the closed gates only leakage is left: 0.068 mW in each partition and 0.051 mW at
  the top, beside 0.046 mW of switching in the rest of the top.

Latency on the netlists
-----------------------

``tests/loop_latency_tb.sv`` now drives zero symbols on all eight subcarriers and puts one
marked group on each subcarrier in turn. Each time it notes when every derotator's
accumulator changes its step, so the loop is measured from each partition's phasor report
to all eight derotators. A probes module names the observed registers. On RTL it is
``tests/loop_probes.sv``. For the netlists ``scripts/netlist_probes.py`` rewrites it to the
flops, which keep their RTL names (``\fw_q[15]$_DFF_P_`` and so on, read inverted from
``QN``), and a bit that is not found stops the test. ``make latency-netlist`` runs it with
zero-delay cells, in 2 s::

  marked group into P1 of u_sc0 at edge 242: phasor report +9, broadcast word +14, every partition word +15, accumulators +16 to +16
  marked group into P1 of u_sc7 at edge 1222: phasor report +9, broadcast word +14, every partition word +15, accumulators +16 to +16
  subcarrier 7: data path 21 cycles
  PASS data-path latency: 21 cycles, bound 26
  PASS frequency-loop latency: 16 cycles, bound 18

All 64 pairs of report and derotator take 16 cycles, and every subcarrier's data path takes
21, as on RTL (``make own-tests``).

Broken inputs
-------------

Each check was run once on inputs that must fail, on the earlier layouts, and failed for
the expected reason::

  FAIL idle ratio: idle u_sc3: build/checks/power/bad/cut/activity/u_sc3.vcd was not read (STA-0800)
  FAIL idle ratio: idle u_sc3: only 45.2% of the pins have activity from build/checks/power/bad/half/activity/u_sc3.vcd
  FAIL idle ratio: idle u_sc3: build/checks/power/bad/short/activity/u_sc3.vcd covers 237.6 ns of a 413.7 ns window
  FAIL idle ratio: idle u_sc3: nothing toggles at the end of build/checks/power/bad/still/activity/u_sc3.vcd
  FAIL idle ratio: 100.0% (idle 171.258 mW, workload 171.258 mW of standard cells, top and 8 partitions at typical), limit 15%
  FAIL frequency-loop latency: 16 cycles, bound 15
  FAIL data-path latency: 21 cycles, bound 20
  FAIL netlist probes: no flop for bit 15 of fw_q in cpr_subcarrier

The first four lines come from changed idle files of ``u_sc3``:

* cut after half its lines, inside its header
* with the second half of its signals left out (``scripts/drop_signals.awk``)
* without its last 6,000 lines
* without any change after its initial values, which matters because the timer takes clock
  pins from the clocks and would still give clock power for such a file

The fifth passes the workload's activity as idle, the next two set bounds below the measured
latencies, and the last renames one flop of the partition netlist. The half file, read behind
three complete ones in a single session, had passed as fully annotated before each part got
a session of its own.

Not run and estimated
---------------------

* The figures are at the typical corner only, from the final databases and typical
  parasitics of both levels.
* SRAM power is left out, as the target counts standard cells. The SRAM view carries no
  power groups at run time, so its Macro row is zero anyway.
* The top's Liberty view of the partition carries no power, so the top counts the partition
  pins only as loads on its own nets, and each partition is counted from its own database.
  A net that crosses the boundary is charged to the level of its driver. We did not check
  that no boundary net is counted at both levels.
* Activity is zero-delay, so glitches are not counted. The full load is the bench workload,
  all eight subcarriers at 34.0 GBd.
* The latency runs count cycles on zero-delay netlists. That the paths close in one cycle is
  left to flat timing, which this run did not repeat.
