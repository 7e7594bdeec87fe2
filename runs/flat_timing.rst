Flat timing across both levels
==============================

This run times ``marfa_cpr`` flat, with the routed partition on all eight instances, in both modes at both corners. It gives the worst slack of every partition port group in each placement and the outside delays from which the partition budgets were set again once. The budgets themselves, before and after, and the slack tables by placement are in the port budgets document (``doc/budgets.rst``).

What ran
--------

* ``make flat-timing`` with 4 threads, about 45 s in all. For each mode and corner the partition is first timed alone in its own constraints, and then both levels are timed flat in one session with one corner loaded.
* Partition: ``build/cpr_subcarrier/final.v`` with the extracted parasitics of its views at each corner, read on ``u_sc0`` to ``u_sc7`` with ``read_spef -path``.
* Top: its ``final`` stage had stopped on one unconstrained endpoint (``ahb_htrans[0]``), so the top netlist and parasitics were taken from its ``eco`` database, extracted with the same rules. That database holds the same routes that ``final`` only fills.
* Constraints: the top's ``func`` and ``shift`` constraints as they stand, with clocks propagated through both levels.
* ``make flat-timing-bad`` once on the same inputs.

Results
-------

Every run passed. Slack is in ps.

======  ======  =========  =========  =========  =========  =======
mode    corner  setup WNS  setup TNS  hold WNS   hold TNS   verdict
======  ======  =========  =========  =========  =========  =======
func    SS      +0.63      0          +23.77     0          PASS
func    FF      +213.69    0          +9.58      0          PASS
shift   SS      +739.59    0          +23.77     0          PASS
shift   FF      +847.86    0          +9.58      0          PASS
======  ======  =========  =========  =========  =========  =======

The worst setup path is the top's own, from the output bank of ``u_sc5`` to ``sym_out_data_5[48]``, with the same +0.63 ps as the top alone at ``eco``. The worst hold paths lie inside the partitions, on scan links: ``u_sc0/gain_q[2]`` to ``gain_q[4]`` at SS and a ``product_p17`` pair in ``u_sc2`` at FF. Alone, the partition's worst hold at FF is +4.88 ps on ``sym_in_data``, which reads +23.7 ps or more flat in every placement. Of 275,154 drivers, 608 have no parasitics, all of them adder outputs with no load, and none has parasitics in part.

Paths that bind
---------------

The port groups bind in the placements that the floorplan predicts:

* symbol inputs in the far rows, ``u_sc7`` (+172.1 ps) and ``u_sc3`` (+215.3 ps)
* symbol outputs in the north rows, ``u_sc0`` (+25.2 ps on ``sym_out_valid``) and ``u_sc4`` (+56.8 ps)
* frequency, phasor and configuration in rows 0 and 3, the farthest from the estimator (+241.9 to +283.8 ps)
* hold on the symbol inputs and the scan inputs of the near rows, ``u_sc0`` and ``u_sc4``, at FF (+23.7 to +29.1 ps)

The tightest is ``sym_out_valid`` of ``u_sc0``, which enables the data gate of its output bank. The bank's clock comes from the early tap, about 260 ps ahead of the partition's register, and the gate's enable check needs 66 ps of setup::

  447.4 ^ u_sc0/u_activity.valid_stage[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
  520.3 v u_sc0/u_activity.valid_stage[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
  590.8 ^ u_sc0/output1598/Y (BUFx2_ASAP7_75t_SL)
  997.6 ^ bus_repeater4/Y (BUFx4_ASAP7_75t_R)
 1020.5 ^ g_bank[0].u_output_bank.u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
 1127.6 ^ g_bank[0].u_output_bank.u_data_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
        -28.0 clock uncertainty, +12.3 clock reconvergence pessimism, -66.1 library setup time
   25.2   slack (MET)

The far-row input of ``u_sc7`` spends about 590 ps from the bank register's clock pin to the partition's pin (98 ps of clock-to-output and four repeated M7 segments), and another 117 ps on the input buffer and the four hold buffers in front of ``data_p0[40]``.

Rebudget
--------

The outside delay of each pin is the budget at which the partition alone would have the slack that the pin has flat. The new budget of each group is its worst outside delay at SS over the eight placements, plus 30 ps, rounded up to 5 ps.

=================  ==========  ========================  =========
group              before      worst outside at SS       after
=================  ==========  ========================  =========
symbols in valid   706         440.4 (``u_sc3``)         475
symbols in data    706         553.3 (``u_sc7``)         585
symbols out valid  706         734.9 (``u_sc0``)         765
symbols out data   706         646.3 (``u_sc0``)         680
frequency          706         476.5 (``u_sc4``)         510
phasor             706         491.2 (``u_sc7``)         525
configuration      706         448.0 (``u_sc0``)         480
status             706         265.0 (``u_sc5``)         295
reset              706         375.8 (``u_sc4``)         410
scan in, func      706         423.8 (``u_sc3``)         455
scan out, func     706         584.3 (``u_sc0``)         615
scan in, shift     3000        3329.8 (``u_sc3``)        3360
scan out, shift    3000        3490.3 (``u_sc0``)        3525
=================  ==========  ========================  =========

The minimum delays stay at 0 ps, since the smallest early outside delay is +6.5 ps (``scan_in`` of ``u_sc4`` at FF). The flat run after the rebudget, on both levels rebuilt with the new set, is recorded in ``runs/rebudget_signoff.rst``, and its tables are in ``doc/budgets.rst``.

First try
---------

The first flat run failed hold by 59.8 ps (TNS -38,748 ps) on the top's symbol outputs. The top's constraints pick the reference register of their port budgets at the mean clock arrival, and flat timing counted the partitions' 25,472 registers (89% of all) into that mean. The reference moved from the top's own registers into a partition::

  392.15 v sym_out_data_7[45] (out)                      data arrival time
  457.20 ^ u_sc5/u_window_min.history[348]$_DFF_P_/CLK  (reference register)
    0.00   output external delay
  -60.05   slack (VIOLATED)

(These lines are from a trial on the estimated wires of ``route_global``; the ``eco`` run read -59.80 ps.) The top's own timing sees the partitions as macros and leaves them out of the mean. The flat script now narrows ``all_registers`` to the top's registers while it reads the top's constraints, and the same run then passed with +23.77 ps.

Bad inputs
----------

``make flat-timing-bad`` feeds the run two broken inputs, and both fail as they must::

  FAIL flat timing func slow: setup WNS -340.37 ps, hold WNS 23.77 ps, top wires extracted at the eco stage; negative slack
  FAIL flat timing func slow: setup WNS 13.89 ps, hold WNS -55.82 ps, top wires extracted at the eco stage; negative slack; 20875 of 275154 drivers without parasitics and 324 with them in part

The first has the core clock cut to 600 ps, the second a top parasitics file cut after its first 100 nets.

Not checked
-----------

* In this run the top's final netlist and its own parasitics files were not read, because its ``final`` stage had not finished. The run after the rebudget read them.
* One extraction serves both corners at each level, as in the partition's views.
* The partition alone picks its reference register per session, at one corner. Its own flow picked it with both corners loaded (``u_freq_derotator.cosine_p2[11]``), so the two can differ by a register.
* Internal paths through the SRAMs rest on their typical-only view and are estimates. No port path passes through them.
