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

Under the new set, every group gains inside room except the symbol outputs. ``sym_out_valid`` must leave the partition within 176 ps of its mean clock arrival, where the present layout needs 181 ps, so the rebuilt partition has about 5 ps to find on that one path (``u_activity.valid_stage[18]`` to the pin). If it cannot, the path must be mended at the top, where the bank's gate enable is checked.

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

This is the worst slack of each port group in each placement, on paths through the partition's pins of that group from either side, with the first budgets. The figures after the rebudget come from the same run once the partition has been rebuilt on the new set.

Setup at SS, ``func``, in ps:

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

The tables for hold at SS and setup at FF, and for the functional groups in ``shift``, are in the run's table files. No port path passes through the SRAM, so these figures do not rest on its typical-only view.
