============
Port budgets
============

MARFA-CPR is timed at two levels, and each level has its own port budgets. The top ``marfa_cpr`` meets the budgets that the chip gives its ports, which are locked in its sign-off limits. The partition ``cpr_subcarrier`` is hardened once and placed eight times, so one set of partition budgets must hold in every placement: mirrored or not, and near the top's ports or far from them.

Every budget is an input or output delay in ps, counted from the mean clock arrival of the registers of its own level (``at_mean_arrival`` in the constraints). Setup is checked with 28 ps of uncertainty and hold with 8 ps, with 5% OCV on cells and wires and 10% on the arcs of the SRAM, whose only view is typical.

Top ports
=========

These budgets are locked and do not change with the rebudget below. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

=================  ============================================  ========  ========  ==========================================
interface          ports                                         min (ps)  max (ps)  mode and reference
=================  ============================================  ========  ========  ==========================================
symbols in         ``sym_in_valid_<k>``, ``sym_in_data_<k>``     0         380       func, mean arrival of ``core_clk``
symbols out        ``sym_out_valid_<k>``, ``sym_out_data_<k>``   0         420       func, setup from the ``core_clk`` port
AHB-Lite in        every ``ahb_*`` input                         0         1000      func, mean arrival of ``hclk``
AHB-Lite out       ``ahb_hreadyout``, ``ahb_hresp``,             0         1000      func, mean arrival of ``hclk``
                   ``ahb_hrdata``
scan               ``scan_in``, ``scan_out``                     0         3000      shift, mean arrival of the chain's clock
=================  ============================================  ========  ========  ==========================================

Hold on the symbol outputs still counts from the mean arrival. Their setup counts from the clock port because the output bank is clocked from an early tap outside the balancing of the partitions, as the physical plan describes. In ``func`` the scan ports keep a tenth of their clock period (94 ps on ``core_clk``, 200 ps on ``hclk``) so that no endpoint of that mode is left unconstrained. ``core_rst_n`` is bounded by a ``set_max_delay`` of 941 ps to its synchronizer, with hold false, and so are the crossings between ``hclk`` and ``core_clk``.

Partition ports
===============

The partition budgets are the project's own. Every partition input and output is registered next to its pin, so the inside share only has to cover a short wire, the register and the uncertainty. The first set gave 75% of the period (706 ps) to the outside on every functional port, with a minimum of 0 ps, and 3.0 ns to the scan ports in ``shift``.

Outside delay from flat timing
------------------------------

We measure what the top really spends outside each partition pin in flat timing (``make flat-timing``, run record in ``runs/flat_timing.rst``). The partition is first timed alone in its own constraints, on its routed netlist and parasitics. Then both levels are timed flat, with the partition's netlist and parasitics on all eight instances. For every pin, the outside delay is the budget at which the partition alone would show the slack that the pin has in flat timing:

* late side: outside = max delay + slack alone - slack flat
* early side: outside = min delay + slack flat - slack alone

This needs no arrival at the pin itself, which has no timing node in the flat design. It counts the top's wires, its launching and capturing registers, the skew between the two levels and the common clock path exactly as flat timing does.

The new budget of a group is its worst late outside delay over the eight placements at SS, plus a margin of 30 ps, rounded up to 5 ps. The margin is a little more than the setup uncertainty. It covers the shift of the partition's mean clock arrival and of the top's balancing when the partition is rebuilt on the new budgets. Setup binds at SS because the budget is the same at both corners, and every outside delay at FF is about half of that at SS.

Budgets before and after
------------------------

The figures below come from the run of ``runs/flat_timing.rst``, with the top at its ``eco`` stage. The inside share is the period less the new budget. The last two columns are the worst setup slack of the group in the partition alone at SS, in the present layout, with the old budget and with the new one. ``phasor_*`` stands for ``phasor_valid``, ``phasor_re`` and ``phasor_im``.

=================  ===================  ======  ===================  =====  ======  ============  ===========
group              ports                before  worst outside at SS  after  inside  alone before  alone after
=================  ===================  ======  ===================  =====  ======  ============  ===========
symbols in valid   ``sym_in_valid``     706     440.4 (``u_sc3``)    475    466     +14.8         +245.8
symbols in data    ``sym_in_data``      706     553.3 (``u_sc7``)    585    356     +5.0          +126.0
symbols out valid  ``sym_out_valid``    706     734.9 (``u_sc0``)    765    176     +54.1         -4.9
symbols out data   ``sym_out_data``     706     646.3 (``u_sc0``)    680    261     +33.5         +59.5
frequency          ``freq_word``        706     476.5 (``u_sc4``)    510    431     +1.2          +197.2
phasor             ``phasor_*``         706     491.2 (``u_sc7``)    525    416     +56.9         +237.9
configuration      ``cfg_gain``         706     448.0 (``u_sc0``)    480    461     +8.1          +234.1
status             ``status_estimate``  706     265.0 (``u_sc5``)    295    646     +39.5         +450.5
reset              ``core_srst_n``      706     375.8 (``u_sc4``)    410    531     +16.6         +312.6
scan in, func      ``scan_in``          706     423.8 (``u_sc3``)    455    486     +6.7          +257.7
scan out, func     ``scan_out``         706     584.3 (``u_sc0``)    615    326     +16.9         +107.9
scan in, shift     ``scan_in``          3000    3329.8 (``u_sc3``)   3360   6640    +6771.7       +6411.7
scan out, shift    ``scan_out``         3000    3490.3 (``u_sc0``)   3525   6475    +6781.9       +6256.9
=================  ===================  ======  ===================  =====  ======  ============  ===========

Delays are in ps and are maximum input delays for inputs and maximum output delays for outputs. The minimum delays stay at 0 ps (see below).

* The symbol inputs bind in the far rows (``u_sc3`` and ``u_sc7``), at 553 ps. That is 150 ps under the first budget, since the buses run repeated on M7 over their own column.
* ``sym_out_valid`` binds in the north rows (``u_sc0`` and ``u_sc4``) at 735 ps, above the first budget. It enables the output bank's data clock gate, whose check counts from the bank's early tap and needs about 66 ps of setup. The data bits of the same rows need 646 ps.
* Frequency, phasor and configuration bind in the rows farthest from the estimator (rows 0 and 3), at 448 to 491 ps.
* The scan ports need about 3.3 to 3.5 ns in ``shift``, because the top's own 3.0 ns comes before the wire from the west edge to each partition. The inside keeps more than 6 ns.

Under the new set, every group gains inside room except the symbol outputs. ``sym_out_valid`` must leave the partition within 176 ps of its mean clock arrival, where the layout before the rebudget needed 181 ps. The partition rebuilt on the new set meets it alone with +26.6 ps (``runs/rebudget_signoff.rst``).

The rebuilt partition also carries 30 fF on every output, where the first set had 4 fF. The routed top hangs 2 to 28 fF of wire on each partition output (median 14 fF on ``sym_out_data``), and with 4 fF the partition sized its output buffers for no wire. Flat timing then counted the slow edge of a ``BUFx2`` into 23 fF as outside delay, 36 ps over the new ``sym_out_data`` budget in ``u_sc0``. The budgets themselves did not change.

Early side
----------

Every group's early outside delay is positive at both corners, so the minimum of 0 ps is kept for every group. The smallest figures over the eight placements are these:

=================  =================================
group              worst early outside (ps)
=================  =================================
scan in            6.5 (``u_sc4``, FF)
status             8.2 (``u_sc6``, SS)
symbols in data    11.3 (``u_sc4``, FF)
phasor             12.0 (``u_sc1``, SS)
symbols in valid   12.6 (``u_sc0``, FF)
=================  =================================

The other groups have 44 ps or more. Raising their minimum would let the partition drop hold buffers on which the flat hold margins now rest, so no change is proposed there.

Worst slack by placement
========================

This is the worst slack of each port group in each placement, on paths through the partition's pins of that group from either side.

Before the rebudget
-------------------

With the first budgets, from the run of ``runs/flat_timing.rst``. Setup at SS, ``func``, in ps:

=================  =======  =======  =======  =======  =======  =======  =======  =======
group              u_sc0    u_sc1    u_sc2    u_sc3    u_sc4    u_sc5    u_sc6    u_sc7
=================  =======  =======  =======  =======  =======  =======  =======  =======
symbols in valid   626.0    484.0    400.4    280.3    618.3    529.7    404.2    293.0
symbols in data    554.3    393.5    361.7    215.3    569.2    434.7    315.9    172.1
symbols out valid  25.2     70.7     210.3    414.4    56.8     136.7    207.2    353.8
symbols out data   107.2    225.2    348.7    563.6    137.6    238.5    337.6    492.4
frequency          242.9    388.3    401.9    268.9    241.9    388.6    453.9    254.8
phasor             345.7    444.7    436.9    301.2    291.4    430.6    433.2    283.8
configuration      272.4    498.0    352.9    340.8    391.6    521.3    502.3    367.0
status             525.7    516.6    495.3    515.8    548.2    509.8    613.5    511.3
reset              347.2    452.8    535.7    423.6    346.8    452.0    536.9    388.6
scan in            486.6    501.9    356.6    294.6    481.9    484.6    358.1    325.3
scan out           159.6    198.7    351.5    313.7    204.8    217.2    313.2    270.7
=================  =======  =======  =======  =======  =======  =======  =======  =======

Hold at FF, ``func``, in ps:

=================  =======  =======  =======  =======  =======  =======  =======  =======
group              u_sc0    u_sc1    u_sc2    u_sc3    u_sc4    u_sc5    u_sc6    u_sc7
=================  =======  =======  =======  =======  =======  =======  =======  =======
symbols in valid   28.3     103.2    149.5    201.3    29.1     79.5     150.8    195.4
symbols in data    24.7     88.7     118.1    159.7    23.7     59.8     121.7    186.9
symbols out valid  320.4    278.7    206.5    119.1    302.5    249.7    203.4    135.3
symbols out data   272.3    206.2    153.5    81.9     256.7    206.0    159.5    108.3
frequency          155.1    108.1    87.9     139.6    170.7    99.8     72.8     151.7
phasor             91.2     57.1     57.0     90.2     93.8     59.3     53.9     113.9
configuration      112.8    50.8     69.8     125.0    110.3    57.2     69.8     122.9
status             109.5    104.9    62.5     110.8    91.8     103.5    57.1     117.3
reset              161.0    116.2    78.9     124.0    161.4    117.0    77.7     139.2
scan in            24.0     25.9     92.0     121.3    24.9     33.0     91.7     109.4
scan out           213.0    199.7    144.0    166.8    242.4    208.5    155.6    170.6
=================  =======  =======  =======  =======  =======  =======  =======  =======

Scan in ``shift``, in ps:

=====================  ======  ======  ======  ======  ======  ======  ======  ======
group                  u_sc0   u_sc1   u_sc2   u_sc3   u_sc4   u_sc5   u_sc6   u_sc7
=====================  ======  ======  ======  ======  ======  ======  ======  ======
scan in, setup at SS   6639.6  6654.9  6509.6  6447.6  6634.9  6637.6  6511.1  6478.3
scan out, setup at SS  6312.6  6351.7  6504.5  6466.7  6357.8  6370.2  6466.2  6423.7
scan in, hold at FF    24.0    25.9    92.0    121.3   24.9    33.0    91.7    109.4
scan out, hold at FF   213.0   199.7   144.0   166.8   242.4   208.5   155.6   170.6
=====================  ======  ======  ======  ======  ======  ======  ======  ======

The tables for hold at SS and setup at FF, and for the functional groups in ``shift``, are in the run's table files (``build/flat``). No port path passes through the SRAM, so these figures do not rest on its typical-only view.

After the rebudget
------------------

With the new budgets, on the rebuilt partition and top, from ``make flat-timing`` in ``runs/rebudget_signoff.rst``. Every group meets in every placement at both corners and in both modes. Setup at SS, ``func``, in ps:

=================  =======  =======  =======  =======  =======  =======  =======  =======
group              u_sc0    u_sc1    u_sc2    u_sc3    u_sc4    u_sc5    u_sc6    u_sc7
=================  =======  =======  =======  =======  =======  =======  =======  =======
symbols in valid   561.7    392.4    364.3    206.0    620.8    460.9    312.9    201.6
symbols in data    441.2    359.3    200.8    103.4    564.7    394.4    188.1    77.7
symbols out valid  33.8     164.5    301.3    499.7    82.9     219.1    319.7    478.6
symbols out data   67.6     226.6    374.8    612.7    106.6    237.9    365.8    584.8
frequency          234.7    353.7    387.4    292.3    235.6    351.0    387.5    291.8
phasor             428.6    454.6    452.9    365.3    371.4    445.1    452.2    353.3
configuration      262.6    489.9    446.9    225.8    350.1    501.1    483.2    345.3
status             442.0    541.2    572.6    431.9    489.4    547.7    572.7    488.4
reset              285.8    385.7    414.2    317.9    283.5    386.0    414.7    316.7
scan in            389.2    332.5    225.5    138.4    423.9    407.2    292.1    215.3
scan out           110.0    203.9    338.2    305.5    208.2    235.4    323.1    341.7
=================  =======  =======  =======  =======  =======  =======  =======  =======

Hold at FF, ``func``, in ps:

=================  =======  =======  =======  =======  =======  =======  =======  =======
group              u_sc0    u_sc1    u_sc2    u_sc3    u_sc4    u_sc5    u_sc6    u_sc7
=================  =======  =======  =======  =======  =======  =======  =======  =======
symbols in valid   54.6     139.0    158.8    231.6    24.2     107.4    181.5    233.2
symbols in data    41.6     107.7    154.3    189.3    20.4     88.8     145.5    212.8
symbols out valid  315.5    252.1    179.4    87.5     302.6    222.6    171.2    100.6
symbols out data   253.1    198.4    131.2    63.2     240.6    195.9    143.9    72.0
frequency          149.3    109.7    92.3     138.6    149.3    110.2    93.2     138.5
phasor             86.8     51.4     50.8     71.4     90.9     54.2     53.0     86.0
configuration      126.4    62.0     84.3     130.8    107.5    64.8     78.6     121.9
status             100.8    47.1     55.9     113.0    92.9     56.0     53.3     80.8
reset              164.8    127.8    116.2    155.0    166.9    127.6    115.8    156.1
scan in            32.7     43.7     107.8    100.8    29.1     29.5     77.0     116.7
scan out           224.6    168.2    130.2    135.1    205.6    169.3    122.1    137.3
=================  =======  =======  =======  =======  =======  =======  =======  =======

Scan in ``shift``, in ps:

=====================  =======  =======  =======  =======  =======  =======  =======  =======
group                  u_sc0    u_sc1    u_sc2    u_sc3    u_sc4    u_sc5    u_sc6    u_sc7
=====================  =======  =======  =======  =======  =======  =======  =======  =======
scan in, setup at SS   6542.2   6485.5   6378.5   6291.4   6576.9   6560.2   6445.1   6368.3
scan out, setup at SS  6263.0   6356.9   6491.2   6458.5   6361.2   6388.4   6476.1   6494.7
scan in, hold at FF    32.7     43.7     107.8    100.8    29.1     29.5     77.0     116.7
scan out, hold at FF   224.6    168.2    130.2    135.1    205.6    169.3    122.1    137.3
=====================  =======  =======  =======  =======  =======  =======  =======  =======

The worst figures over all placements are +33.8 ps of setup at SS (``sym_out_valid`` of ``u_sc0``) and +20.4 ps of hold at FF (``sym_in_data`` of ``u_sc4``).

Outside delay after the rebudget
--------------------------------

The same run gives the outside delay of every pin again. Against the new set, the top keeps within the late budget of every functional group except the scan inputs, and within the minimum of 0 ps on all but five groups:

=================  ======  ===========================  ======
group              budget  worst late outside           room
=================  ======  ===========================  ======
symbols in valid   475     454.4 (``u_sc7``, SS)        +20.6
symbols in data    585     569.5 (``u_sc7``, SS)        +15.5
symbols out valid  765     757.9 (``u_sc0``, SS)        +7.1
symbols out data   680     646.0 (``u_sc0``, SS)        +34.0
frequency          510     426.7 (``u_sc0``, SS)        +83.3
phasor             525     357.6 (``u_sc7``, SS)        +167.4
configuration      480     441.4 (``u_sc3``, SS)        +38.6
status             295     221.4 (``u_sc3``, SS)        +73.6
reset              410     368.8 (``u_sc4``, SS)        +41.2
scan in, func      455     503.0 (``u_sc3``, SS)        -48.0
scan out, func     615     566.1 (``u_sc0``, SS)        +48.9
scan in, shift     3360    3409.0 (``u_sc3``, SS)       -49.0
scan out, shift    3525    3472.1 (``u_sc0``, SS)       +52.9
=================  ======  ===========================  ======

=================  ======  ===========================
group              budget  worst early outside
=================  ======  ===========================
status             0       -78.2 (``u_sc2``, SS)
phasor             0       -39.5 (``u_sc2``, SS)
symbols in data    0       -18.0 (``u_sc4``, FF)
symbols in valid   0       -13.0 (``u_sc4``, FF)
scan in            0       -10.5 (``u_sc4``, FF)
=================  ======  ===========================

In these cases the partition's own slack covers what the top takes beyond the budget, which is why flat timing still meets. They are open (``signoff/pending``, ``partition_budget_overrun``), since the partition may use its whole budget after a later change:

* The scan inputs of ``u_sc3`` take about 80 ps more than before the rebudget. In both modes the route from the west edge to the far row has hundreds of ps of slack at the top, so nothing in the top's flow keeps it short.
* On the outputs (``phasor_*`` and ``status_estimate``), part of the early shift comes from the load, by reasoning, since it was not measured apart. The partition alone is timed with 30 fF on every output at both corners, where the top hangs 4 to 16 fF on these pins, so alone their edges come later than in flat timing and the early outside delay reads lower than the top's own share. A build with 2 fF for hold and 30 fF for setup was tried and not kept (``runs/rebudget_signoff.rst``).
* On the inputs (``sym_in_*`` and ``scan_in`` of ``u_sc4`` at FF), the input bank launches from the early tap next to the nearest row, and the partition's own clock latency in its slow view moved from 233 to 226 ps in the rebuild. The early side had no margin, since every group was positive before the rebudget (smallest +6.5 ps).

The top's flow timed the partitions through their timing views and not against these budgets, which is what the budget views below change.

Budgets on the final layouts
============================

Two changes followed, neither of them a second rebudget. The partition's outputs are now constrained with the load range that the routed top really hangs on them, 1.7 fF for hold (``set_load -min``) and 30 fF for setup (``set_load -max``), the lightest and heaviest of its 1,280 output nets rounded outwards. And the top's flow times the partitions by budget views: the partition alone, in its own ``func`` constraints, gives the slack of every pin at SS and FF, and ``scripts/budget_liberty.py`` adds that slack to the pin's setup arcs and clock-to-output delays in the slow view, and to its hold arcs (taking it from the clock-to-output delays) in the fast view. At a partition pin the top then sees zero slack exactly where it meets the budget, so its repair keeps every group inside the budgets with no manual step. Sign-off and the hand-off use the real views.

The flat timing script reports the budget slack of every group in every placement, the budget less the outside delay on the late side and the outside delay less the minimum on the early side, and fails on an overrun. On the final layouts of ``runs/ahb_move.rst`` (``make flat-timing``), the worst over both modes and both corners is:

=================  ======================================  ======================================
group              late budget slack (binding placement)   early budget slack (binding placement)
=================  ======================================  ======================================
symbols in valid   +66.0 (``u_sc3``, SS)                   +31.6 (``u_sc4``, FF)
symbols in data    +45.5 (``u_sc3``, SS)                   +23.9 (``u_sc4``, FF)
symbols out valid  +41.1 (``u_sc0``, SS)                   +66.3 (``u_sc3``, FF)
symbols out data   +42.4 (``u_sc0``, SS)                   +42.3 (``u_sc3``, FF)
frequency          +127.8 (``u_sc4``, SS)                  +55.1 (``u_sc2``, FF)
phasor             +183.8 (``u_sc0``, SS)                  +40.7 (``u_sc5``, FF)
configuration      +150.8 (``u_sc0``, SS)                  +37.4 (``u_sc1``, FF)
status             +116.9 (``u_sc1``, SS)                  +31.4 (``u_sc7``, SS)
reset              +127.9 (``u_sc4``, SS)                  +66.4 (``u_sc1``, FF)
scan in            +91.1 (``u_sc7``, SS, shift)            +23.6 (``u_sc2``, FF)
scan out           +140.9 (``u_sc4``, SS)                  +93.3 (``u_sc2``, FF)
=================  ======================================  ======================================

Every group now meets its budgets in all eight placements. The binding placements follow the floorplan:

* The symbol inputs bind late in the far rows (row 3, ``u_sc3`` in the mirrored west column) and early in the near rows (row 0, ``u_sc4`` in R0). The symbol outputs bind the other way round, late in row 0 and early in row 3, because the output bank lies at the south edge.
* Frequency, phasor, configuration and reset bind late in rows 0 and 3, farthest from the estimator at the spine middle, and early in rows 1 and 2, nearest to it.
* Between the columns, the mirrored west one binds the symbol inputs, by 10 to 77 ps of late budget slack over its east twin in the same row. Its wires share the west channels with the scan and (in the north band) AHB-Lite wires from the west edge. On the control groups the two columns lie within 27 ps of each other, and neither binds every group.
* The scan inputs bind late in ``u_sc7`` in ``shift``, the far east row from the west edge, and early in ``u_sc2``, whose chains enter at the middle channel beside it.

The input bank and the symbol inputs' minimum. The input bank is clocked from an early tap, a branch of the hub outside the balancing of the partitions. At FF its registers see the clock about 130 ps before the port registers of ``u_sc4``, which sit behind the partition's own tree and root gate. Data launched by the bank therefore reaches a near row's pin early on the partition's clock, and with the short wire of row 0 the early outside delay fell to -18.0 ps before the change. The fast budget view asks for the 0 ps minimum at the pin, so hold repair now puts delay on the top's side of these paths, in the north band (for example one ``HB3xp67`` of 42 ps on ``sym_in_data[8]`` of ``u_sc4``). The top gained 528 delay cells in all for the five groups that were below their minimum.
