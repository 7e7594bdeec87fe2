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

Insertion window of a new partition
-----------------------------------

Release 1.3 places a new ``cpr_subcarrier`` in all eight places of release 1.2's top, which does not change. The top's clock tree ends at each partition's clock pin, so the new partition can only move the arrival of its own registers behind that pin. If their mean arrival from the pin is later than release 1.0's partition by some amount, every port path shifts by that amount against the top: the inputs gain it in setup and lose it in hold, and the outputs lose it in setup and gain it in hold. An earlier mean does the reverse.

The partition budgets count from the partition's mean arrival, so flat timing's budget slack (the budget less the outside delay on the late side, the outside delay less the minimum on the early side) is what the top leaves a partition that meets its budgets alone. A shift of the mean moves that slack one for one, and the window is where no group's budget slack falls below zero in any placement:

* later: the inputs' early budget slack and the outputs' late budget slack must each cover the shift
* earlier: the inputs' late budget slack and the outputs' early budget slack must each cover the shift

None of the partition's own slack is counted, because the respin trades it for power down to +10 ps of setup at SS and +5 ps of hold at FF.

Release 1.1 rebuilt the spine units that drive the frequency, configuration and reset ports and capture the phasor and status words, and its repair touched other top wires, so the window is taken from release 1.2's layouts. The smallest budget slack of each group over the eight placements and both modes is below, in ps, with the placement that gives it. Only the late side of the scan and reset groups differs between the modes, by 4 ps at most, and the smaller figure is given.

=================  =========  ==============  ==============  ==============  ==============
group              direction  late, SS        early, SS       late, FF        early, FF
=================  =========  ==============  ==============  ==============  ==============
symbols in valid   in         64.2 (u_sc3)    112.8 (u_sc4)   254.5 (u_sc3)   32.8 (u_sc4)
symbols in data    in         41.1 (u_sc3)    90.3 (u_sc4)    286.7 (u_sc3)   24.1 (u_sc4)
frequency          in         108.1 (u_sc4)   136.3 (u_sc2)   312.5 (u_sc4)   59.8 (u_sc2)
configuration      in         145.6 (u_sc3)   124.2 (u_sc5)   326.1 (u_sc3)   39.2 (u_sc5)
reset              in         124.1 (u_sc4)   142.3 (u_sc1)   264.0 (u_sc4)   67.6 (u_sc1)
scan in            in         89.8 (u_sc7)    36.8 (u_sc4)    211.5 (u_sc3)   8.3 (u_sc4)
symbols out valid  out        46.4 (u_sc4)    112.9 (u_sc3)   369.0 (u_sc0)   66.4 (u_sc3)
symbols out data   out        52.4 (u_sc0)    72.2 (u_sc3)    319.9 (u_sc4)   42.3 (u_sc3)
phasor             out        83.0 (u_sc0)    37.7 (u_sc5)    271.2 (u_sc0)   39.0 (u_sc5)
status             out        120.2 (u_sc1)   30.5 (u_sc7)    171.7 (u_sc4)   45.0 (u_sc3)
scan out           out        140.1 (u_sc4)   170.3 (u_sc2)   286.2 (u_sc4)   93.3 (u_sc2)
=================  =========  ==============  ==============  ==============  ==============

The phasor's late slack at SS is the same in ``u_sc4``. The figures come from ``make flat-timing`` and ``make clock-skew`` with ``CHECK_TOP_DIR=build/marfa_cpr_lossflag``, the own checks of the release 1.2 record (section "Own checks on the 1.2 layouts"). Flat timing was run again on the released files, because its tables were older than the top's final files, and gave the same tables.

The rebuilt units lost up to 100 ps of late slack (the phasor at SS, from 183.8 to 83.0 ps), but none of them binds. What binds at FF is new. The scan input of ``u_sc4`` kept 26.6 ps of early slack on release 1.0's layouts and keeps 8.3 ps on release 1.2's, because release 1.1's repair put a slew buffer (``load_slew12724``) on its wire from ``scan_in[44]``, and the reference register of the top's input budgets stayed where it was. The window at each corner is the smallest slack on each side:

======  ==========================================  ==========================================
corner  later by at most                            earlier by at most
======  ==========================================  ==========================================
SS      36.8 ps (scan in, ``u_sc4``, early side)    30.5 ps (status, ``u_sc7``, early side)
FF      8.3 ps (scan in, ``u_sc4``, early side)     39.0 ps (phasor, ``u_sc5``, early side)
======  ==========================================  ==========================================

Every limit is a hold limit. Setup would bind only past 41.1 ps (symbol data of ``u_sc3``, earlier at SS) and 46.4 ps (symbol output valid of ``u_sc4``, later at SS).

Release 1.0's partition, as the 1.2 top drives its clock pin, has its mean register arrival 213.0 ps behind the pin at SS and 121.4 ps at FF, the same in all eight placements within 0.1 ps. Sign-off gives 235.3 and 132.5 ps (``clock_arrival``), because it counts from the partition's clock port behind the ``BUFx4`` driving cell of its own constraints, which adds about 22 and 11 ps. A shift reads the same either way. The new partition's mean from the pin must therefore stay within 182.5 to 249.8 ps at SS and 82.4 to 129.7 ps at FF.

The spread of release 1.0's partition, latest less earliest register from the pin, is 34.3 ps at SS and 30.8 ps at FF. A wider spread puts the extreme registers further from the mean, and we count the whole widening on both sides, since all of it may fall on the port registers of the group that binds. The shift plus the widening must stay within the later limit, and the widening less the shift within the earlier limit. At zero shift the spread may grow to 64.8 ps at SS and 39.1 ps at FF. This is pessimistic, since a port register that moves away from the mean is also seen by the partition's own timing against the same budgets, but it keeps the window independent of where the new tree puts the port registers.

The plan's first estimate, a mean within 10 ps of release 1.0's and no wider spread, fits at SS on both sides and at FF on the early side. It does not fit a later mean at FF, where the scan inputs of ``u_sc4`` allow 8.3 ps in both modes (the next group, symbol data of ``u_sc4``, allows 24.1 ps). Fewer buffer levels in the partition's tree move the mean earlier, which the window allows by 30.5 ps at SS and 39.0 ps at FF. If the new tree falls outside at FF, it must be changed in the partition, since the top and the budgets stay as they are.

``make clock-skew`` reports each partition's mean from its clock pin, its shift and its widening against these figures, and prints a PASS or FAIL line for the window at each corner (``SKEW_INSERTION_PS``, ``SKEW_SPREAD_PS``, ``SKEW_LATER_PS`` and ``SKEW_EARLIER_PS`` in the Makefile). On the 1.2 layouts every shift is within 0.1 ps. ``make clock-skew-window-bad`` must fail at both corners while the skew between partitions still passes, on the partition's parasitics with the net from its clock pin ten times as long (48.8 ps later at SS, 15.4 ps at FF) and with one clock leaf of 49 registers ten times as long (spread 88.0 ps at SS, 85.6 ps at FF).

The first 1.3 build, with only the tree's skew bound raised to 40 ps, clocked its registers 5.6 ps later on the mean at FF and 4.9 ps wider than release 1.0's, 10.6 ps against the 8.3 ps of the scan input of ``u_sc4``, and failed the window at FF. The 1.3 tree is therefore built without looking at the data paths, with leaves of up to 64 registers at a slew aim of 60 ps, and the input gate's last delay buffer is trimmed to a slower cell (``runs/lowpower.rst``). On the 1.3 layouts the mean is then 209.7 to 209.9 ps from the pin at SS and 118.9 to 119.0 ps at FF, with spreads up to 38.2 and 29.2 ps, and ``make clock-skew`` passes the window at both corners (later by +0.8 ps against 36.8 ps at SS, and by -2.4 ps against 8.3 ps at FF).

The window starts at the clock pin. A heavier clock input would also slow the top's row buffer and move the pin itself, which the check shows as the arrival at the pins but does not bound. Flat timing on the 1.3 layouts covers it.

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
