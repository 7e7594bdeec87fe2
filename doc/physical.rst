=============
Physical plan
=============

MARFA-CPR is built in two levels. The partition ``cpr_subcarrier`` is hardened once and placed eight times, and the top ``marfa_cpr`` places those eight copies in two columns of four either side of a central spine, with the symbol banks in bands along the north and south edges. Everything here is in ASAP7. Figures marked *to be measured* come from the runs recorded in ``runs/``, and figures that rest on the SRAM's typical-only view are marked as estimates.

Partition
=========

Outline
-------

We size the outline from the cell count, the two SRAMs and a fixed utilization, and keep the long side on the spine.

* Cells: 26,000 placed cells at an assumed 0.15 um2 each, counting every flop as its scan twin (``SDFHx1`` is 0.36 um2), gives 3,900 um2.
* SRAMs: two ``fakeregfile_64x64`` at 8.36 x 28 um, 468 um2 together.
* Taps: one 0.108 um tap every 25 um of row, 0.4% of the core.
* Utilization: 52% of the core holds cells, taps and SRAMs, so the core is 4,368 / (0.52 - 0.004) = 8,465 um2.
* Aspect: height over width 1.5, so the core is sqrt(8,465 / 1.5) = 75.1 um wide and 112.7 um tall.
* Margin: 1.08 um on each side, so the outline is about 77 x 115 um.

The floorplan script repeats this arithmetic on the synthesized netlist, snapped to 0.054 um sites and 0.27 um rows, so the real outline follows the measured cell area (*to be measured*). The top die below moves with it.

SRAMs and pins
--------------

Both SRAMs are placed in R0 and stacked across mid-height, with a 2 um halo, so the stack is 28 + 4 + 28 = 60 um tall. Their pins are on their west side on M4, facing the partition's pins. Their west edge is 12 um from the partition's west edge, which leaves about 9 um of rows in front of them for the port registers and for the hold buffers that the SRAM inputs need (about 50 ps at every corner, some five buffers an input). The body east of the stack holds the test-phase array, window accumulators and minimum.

.. note::

   The rows in front of the SRAMs are about 9 um long. Rows shorter than 14 um beside a macro have been seen to get no taps, so every floorplan is checked for taps there, and the SRAMs move to 17 um from the edge if any are missing.

Every pin is on the west edge on M4, in the order that the interface specification gives.

=================  =========================  ======  ============================================
group              ports                      pins    place on the west edge
=================  =========================  ======  ============================================
inputs             ``sym_in_*``               129     north 30 um, about 0.22 um apart
middle             clock, reset, frequency,   66      centred on mid-height, 0.576 um apart
                   phasor, configuration,             (12 tracks), 37.4 um in all
                   status, scan
outputs            ``sym_out_*``              129     south 30 um, about 0.22 um apart
=================  =========================  ======  ============================================

``core_clk`` is the northernmost middle pin, about 19 um north of mid-height. The input register and the frequency derotator sit along the north part of the edge, and the output derotator and output register along the south part.

Layers and power grid
---------------------

Signals use M2 to M6 and the clock M4 to M6. The partition grid has no ring, and its M6 straps are the block's supply pins.

===========  ================================  ===========  ========
layer        role                              width (um)   pitch
===========  ================================  ===========  ========
M1, M2       rails along the rows              0.018        0.54
M5           vertical straps                   0.12         5.4
M6           horizontal straps, block pins     0.288        5.4
M5 on SRAM   straps across the SRAM M4 rails   0.12         2.16
===========  ================================  ===========  ========

Top
===

Die
---

The die is two partition columns and the spine across, and four partition rows, three channels and two bands down.

* Width: 2 x 77 + 30 (spine) = 184 um, plus about 3 um at each side for edge pins, so 190 um.
* Height: 4 x 115 + 3 x 10 (channels) + 2 x 12 (bands) = 514 um, rounded to 518 um.

Channels stay at 10 um or less because they are plain routing space that the die pays for. The outline is redone from the partition's LEF once the partition is measured.

============  ========  ===================  ===========
instance      column    row, north to south  orientation
============  ========  ===================  ===========
``u_sc0-3``   west      0 to 3               MY
``u_sc4-7``   east      0 to 3               R0
============  ========  ===================  ===========

Mirroring the west column puts every partition's pins on the spine. The input bank fills the north band and the output bank the south band. Two regions of the spine hold the top's units:

* The AHB-Lite slave and the ``hclk`` side of both crossings (``u_ahb_slave``, ``u_config_sender``, ``u_status_receiver``) stand at the north end of the spine beside row 0, where the AHB wires arrive through the north band.
* The estimator, the core side of both crossings and the reset controller (``u_freq_estimator``, ``u_config_receiver``, ``u_status_sender``, ``u_reset_ctrl``) stand about the middle channel. The region is split either side of a 9 um corridor that keeps the clock hub and trunk free.

Synthesis keeps these units as modules, and they are then flattened with their instance names as the prefix of every cell, so the floorplan finds each unit by query. Each region is as wide as the spine and as tall as its cells need at half density (14 um north, 31 um at the middle in the built top). The top's worst path runs from the configuration receiver to the estimator, and the region keeps the receiver beside the estimator now that the ``hclk`` side is 220 um away (design review, A3).

Pins and routing
----------------

Symbol pins sit in subcarrier order over the middle of the north and south edges, west subcarriers west of the spine. Each edge takes 8 x 129 = 1,032 pins, which at three M5 tracks (0.144 um) a pin span about 149 um of the 190 um edge. The west edge takes the rest at two M4 tracks (0.096 um) a pin:

======================  ============================================================  ======
place on the west edge  ports                                                         pins
======================  ============================================================  ======
beside the north band   ``hclk``, ``ahb_*``                                           89
upper channel mouth     ``scan_in[69:35]``                                            35
middle channel mouth    ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[34:0]``  38
lower channel mouth     ``scan_out[69:0]``                                            70
======================  ============================================================  ======

Every wire that enters at a channel mouth must pass the cut where the channel meets the spine, beside the 258 turning ends of two symbol buses (the output bus of the row above and the input bus of the row below). The scan pins are shared out so that each mouth takes about the same load, and the AHB wires run east through the whole north band into the spine. The global route of the built top has these wires at each cut (``make picture-top-congestion``, ``runs/ahb_move.rst``), counted from the router's guides against the tracks of M2, M4 and M6 less the 25% held back:

================  =====  ======  =====
place             wires  tracks  share
================  =====  ======  =====
north band        446    536     83%
upper mouth       380    416     91%
middle mouth      328    416     79%
lower mouth       338    416     81%
================  =====  ======  =====

The counts include the short local wires of cells that stand at the cut, so they lie above the plan's count of the long wires alone.

Top signals use M2 to M7, and M8 and M9 carry only power. The spine cannot take the symbol buses, because about 1,200 wires would cross its middle against about 820 usable vertical tracks beside the estimator. Each column's buses therefore run on M7 over their own column and come down into the spine beside their own row. At a column's middle cut they are the inputs of the two southern rows and the outputs of the two northern rows, 4 x 129 = 516 wires on about 1,200 M7 tracks. The spine keeps the frequency, phasor, configuration, status, reset and scan wires. Repeaters can only stand in the bands, channels and spine, so a repeated segment is at most one partition plus a channel, about 125 um.

Power grid
----------

* M7 straps run north to south over each partition and join its M6 pins.
* M8 (horizontal) and M9 (vertical) form a mesh over the whole die.
* In the spine, bands and channels the top's own cells have M1 and M2 rails with M5 and M6 straps, as in the partition.
* Each rail's M9 straps are at most 8 um apart, so every 16 um bump pad covers at least two straps of its own rail.

Via arrays from M6 up to M9 are given an explicit cut pitch, because the default arrays there break the kit's spacing rules.

IR drop
=======

The limit is 3% per rail, split between the levels because their drops add. We give 0.5% to the partition, fed at its M6 pins, and 2.5% to the top, fed from the bumps. At the typical corner's 0.7 V these are 3.5 mV and 17.5 mV.

Bumps are modelled as 16 um pads every 50 um in x and y for each rail, with the VSS array shifted 25 um from the VDD array. Each pad is a set of source points on every M9 strap of its rail under it. Over 190 x 518 um that is about 40 pads a rail.

Every SRAM counts 1.2 mW. The kit's placeholder Liberty for the SRAM charges 1.345 pJ on each edge of both clock pins, about 5.7 mW at 1.0625 GHz, and sign-off would add the 1.2 mW on top. The flow and sign-off therefore read a run-time copy of that Liberty with its power groups removed and its timing unchanged (``scripts/strip_liberty_power.py``), and the 1.2 mW is added per instance. Without it the 16 SRAMs would count about 110 mW instead of 19 mW.

Estimates
---------

We take the top of the power density estimate, 1.8 W/mm2, which at 0.7 V is 2.6 uA/um2. Sheet resistances come from the platform's RC settings (M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7 0.40 ohm per square), with M8 and M9 taken as M7. In the partition:

* rails: M1 and M2 in parallel give 28 ohm/um, and a rail carries 1.4 uA/um, so 5.4 um between M5 straps drops 1.4e-6 x 28 x 5.4^2 / 8 = 0.14 mV
* M2 to M5 vias: 2.9 um2 of rows, 7.6 uA, through V2 to V4 (46 ohm for one cut), 0.35 mV
* M5 straps: 14 uA/um on 3.9 ohm/um over 5.4 um between M6 pins, 0.2 mV
* M5 to M6 vias: 76 uA through V5 (11.8 ohm a cut), about 0.45 mV with two cuts

That is about 1.1 mV, a third of the partition's 3.5 mV, before the SRAMs' own higher density, which is an estimate on the 1.2 mW figure.

At the top, about 280 mA at 0.7 V over 40 pads is 7 mA a pad. For uniform load fed from a disc of radius a inside a cell of radius b, the spreading drop scales with ln(b/a) - 1/2. A 50 um cell is a disc of 28 um and a 16 um pad one of 9 um, so the pad model gives 0.64 against 2.8 for a source of about 1 um on a single strap. If the 2.7% that a single source per bump gave (design review, R10) were all spreading, it would fall to about 0.6%, which leaves the rest of the 2.5% for the M7 straps and the V6 to V8 stacks into the partitions. Sign-off measured 0.411% in the partition and 1.73% at the top with this bump model (``runs/rebudget_signoff.rst``).

Clock tree and gating
=====================

``core_clk`` enters at the middle west channel. The top trunk runs along the spine from its middle, north and south, with a tap for each row that feeds the two partition clock pins facing each other across the spine, and taps for the estimator and the core side of the crossings at the middle. The ``hclk`` tree is local to the slave's region at the north end of the spine.

Inside the partition the clock pin feeds a free branch and one root gate (``cpr_clock_gate``) placed next to the pin. The input valid register, the frequency word register, the gain register, the registered reset and the P0 data gate are on the free branch. Stage gates below the root gate serve P1 to P6 and P14 to P18. The top tree is balanced to the partitions' clock latency as their timing views state. The routed partition's slow view gives 226 ps, the mean of its earliest and latest arrival (``runs/rebudget_signoff.rst``).

The banks are the exception. If the output bank were balanced with the partitions, the 420 ps output budget would leave 941 - 420 - 28 = 493 ps from the ``core_clk`` port, of which 455 ps is clock. The output bank is therefore clocked from an early tap outside the partition balancing, and the skew is charged to the partition-to-bank paths.

* Port side: tap latency plus clock-to-output and the port buffer (about 90 ps), all with 5% OCV, must fit 493 ps, so the tap is at most about 380 ps.
* Partition side: the far rows' outputs use about 410 ps of wire (430 um, with OCV) and about 25 ps of setup out of their 706 ps, so the bank may be at most about 270 ps earlier than the partitions, which puts the tap at 185 ps or later.

We aim the tap at about 300 ps at SS (estimate). The input bank shares it, because sign-off holds every register on a port path to within 5% of the period of their mean arrival. The near rows' input buses are then short wires into a clock about 150 ps later, and get hold buffers.

The root gates move insertion delay between the partitions and the spine, and the frequency and phasor paths cross it. Hold there is judged in flat timing at FF.

Skew between partitions
-----------------------

Five groups of words cross the spine in one cycle. The frequency word, configuration and reset leave registers at its middle (``u_freq_estimator``, ``u_config_receiver``, ``u_reset_ctrl``) for the port registers beside each partition's pins, and the phasor and status reports come back to ``u_freq_estimator`` and ``u_status_sender``. Their hold margin bounds how far apart the partitions' clocks may be.

The partition's constraints give each of these ports a minimum budget of 0 ps from its mean clock arrival, and its own hold checks carry the 8 ps hold uncertainty. A word going in must therefore reach the pin no earlier than the partition's mean arrival. A word coming out leaves at least 8 ps after that arrival, so the top only has to keep its wire longer than the hold time of the spine register. Flat timing gives what the top has beyond this as the early outside delay of each pin. We move that figure to a partition clocked exactly with its spine unit, adding the partition's lag behind the unit for words going in and subtracting it for words coming out. The figures are at FF on the release 1.0 layouts, from ``make flat-timing`` and ``make clock-skew``, with the mean arrival of each partition's and unit's registers (ps):

==============  =======  =============  ============================  ===============
words           binding  early outside  partition lag behind unit     margin at zero
==============  =======  =============  ============================  ===============
configuration   u_sc1    37.4           243.0 - 222.1 = 20.9          58.3
frequency word  u_sc2    55.1           235.0 - 231.2 = 3.8           58.9
reset           u_sc2    69.7           235.0 - 229.5 = 5.5           75.2
phasor          u_sc5    40.7           242.7 - 231.2 = 11.5          29.2
status          u_sc0    54.0           248.0 - 224.8 = 23.2          30.8
==============  =======  =============  ============================  ===============

A partition that lags the spine spends the margin of the words going in, and one that leads it spends that of the words coming out. While the spine's registers sit within the partitions' spread, two partitions may therefore differ by the smaller margin, 29.2 ps. If each unit's least favourable register is taken in place of its mean, the words going in keep 48.6 ps and the words coming out 26.3 ps (the phasor of ``u_sc5`` against the estimator's earliest register at 228.3 ps), so we set the limit at 25 ps. ``make clock-skew`` fails where the mean register arrival or the clock pin arrival of two partitions differ by more, at SS or FF (``SKEW_LIMIT_PS`` in the Makefile).

In the release 1.0 layouts the spine's units are 3.5 to 12.6 ps earlier than the earliest partition at FF, just outside the spread. The words going in cover that, since the latest partition lags ``u_config_receiver`` by 25.9 ps against at least 58.3 ps of margin. At SS the estimator is 7.8 ps later than the latest partition, where the words coming out have at least 48 ps. The check does not judge the spine's own offset, which flat timing covers. The layouts give 14.8 ps between partitions at SS and 13.3 ps at FF (``runs/clock_skew.rst``).

Partition port budgets
======================

One set of budgets holds for all eight placements, mirrored or not, near the top's ports or far from them. Every partition input and output is registered next to its pin.

=====================================  ========  =======  =====================================================
ports                                  outside   inside   worst wire outside
=====================================  ========  =======  =====================================================
``sym_in_*``                           706 ps    235 ps   north bank to row 3, about 450 um, 405 ps
``sym_out_*``                          706 ps    235 ps   row 0 to the south bank, about 430 um, plus bank skew
``freq_word``, ``core_srst_n``,        706 ps    235 ps   estimator to row 0 or 3, about 250 um, 225 ps
``cfg_*``
``phasor_*``, ``status_*``             706 ps    235 ps   row 0 or 3 to the estimator, about 250 um, 225 ps
``scan_*`` (shift)                     3.0 ns    7.0 ns   chain ends in the spine
=====================================  ========  =======  =====================================================

The outside share starts at 75% of the period. Wires are estimated at about 90 ps per 100 um with repeaters at SS. A far symbol input spends 405 ps of its 706 ps on wire, which leaves about 300 ps for the bank's clock-to-output, OCV and skew. Inside, 235 ps covers a short wire, the setup of the port register and the uncertainty.

``sym_in_valid`` also enables the P0 data gate, which is the only path from a port to a clock gate. That gate is placed beside the input pins, and its gating check falls inside the input group's 235 ps. The root gate's enable comes from registers only.

We rebudget once, from flat timing with extracted parasitics in all eight placements at both corners. The new split takes the worst outside delay of each group over the eight placements and gives the rest to the inside. The worst slack per port group in each placement, before and after, is in ``doc/budgets.rst``, from the runs of ``runs/flat_timing.rst`` and ``runs/rebudget_signoff.rst``.

Scan
====

Chains hold at most 700 flops and never mix clocks. Synchronizer flops (``cpr_sync``, ``cpr_reset_sync``) are left out. Flops are swapped for their scan twins after the floorplan and chains are stitched by location after the first global placement, so chain order follows the layout. ``scan_en`` gets its own buffer tree in each partition and at the top.

==============  ======  ====================================  ==============
level           chains  flops (estimate)                      flops a chain
==============  ======  ====================================  ==============
partition       8       3,500 to 4,500                        at most 563
top, core_clk   5       2,064 in the banks, about 600 more    about 530
top, hclk       1       about 450                             about 450
==============  ======  ====================================  ==============

==========================  ===========================  =================================
top port                    chain                        clock
==========================  ===========================  =================================
``scan_in[4:0]``            top chains 0 to 4            ``core_clk``
``scan_in[5]``              top chain 5                  ``hclk``
``scan_in[6+8k+j]``         chain j of ``u_sc<k>``       ``core_clk``
==========================  ===========================  =================================

``scan_out`` follows the same numbering. Flop counts are *to be measured* at every synthesis.

Leakage and idle power
======================

SLVT cells are at most 35% of the cells at each level, because of the module's leakage budget. Synthesis mixes RVT, LVT and SLVT, with RVT named first so that flops and clock buffers are RVT. The share is counted from every netlist. The routed netlists have 13.7% in the partition and 11.7% at the top (``make slvt-check``).

Idle standard-cell power, with every input invalid and the registers programmed, must be at most 15% of full load. With the root gates closed, what still switches is the top trunk up to each root gate, each partition's free branch, the banks' valid flops, the status snapshots crossing to ``hclk``, and the AHB slave. Leakage counts in full, so SLVT use bears on this target too. The ratio comes from the idle run's activity against the workload's on the final netlists of both levels, the top's cells and all eight partitions' together. It is 1.7% on the final layouts (``make idle-ratio``, ``runs/idle_ratio_subsystem.rst``), and the partitions' free branches and the top's trunk take most of the idle power.
