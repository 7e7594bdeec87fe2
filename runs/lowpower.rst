Lower-power partition (release 1.3)
===================================

Release 1.3 builds ``cpr_subcarrier`` again for power at the same function, clock, constraints, budgets and abstract, and places it in all eight placements of release 1.2's top, which does not change. The goal is a sign-off ``power_mw`` of at most 15.0 mW on the locked workload at TT, against 16.71 mW at release 1.0, set in ``signoff/cpr_subcarrier_lowpower.toml`` before the run. The RTL change is ``eco/lowpower.patch`` on release 1.2's patched copy (``build/eco13/src``), and the layout settings that differ are in ``flow/partition/lowpower.tcl``. The whole sign-off run of that configuration gives 14.882 mW and SIGNOFF PASS.

.. image:: ../doc/images/lowpower_routed.png
   :alt: routed release 1.3 partition, the two SRAMs stacked near the west pin edge, power straps across the rows

The routed 1.3 partition above is written by ``make picture-lowpower`` and scaled down for the repository. It keeps release 1.0's outline, SRAM places and pins.

Where the power goes
--------------------

``make power-breakdown`` splits sign-off's per-instance table of release 1.0's routed partition (its whole run, ``build/signoff/cpr_subcarrier/power/instances.tsv``) by unit and by kind. A named cell belongs to its unit, an anonymous one to the unit whose registers its output reaches first, and the cells that ``core_clk`` reaches before a register form the clock tree. Register internal power is that of the flops and SRAMs, clock pins included. Data switching is the switching of every other net, flop outputs included, with the internal power of the logic cells. In mW:

===============================  ==========  =========  =========  =======  =======  =====
unit                             clock tree  registers  switching  leakage  total    flops
===============================  ==========  =========  =========  =======  =======  =====
output derotator                             1.402      2.595      0.015    4.011    956
test-phase array                             0.929      2.344      0.009    3.282    636
frequency derotator                          0.557      1.648      0.015    2.221    348
clock tree                       1.853                                      1.853
window accumulators and minimum              0.791      0.280      0.001    1.072    618
delay line and SRAM wrappers                 0.442      0.308      0.000    0.750    422
input register                               0.200      0.349      0.001    0.550    128
output ports and scan enable                            0.474      0.002    0.476
activity and gating                          0.054      0.006      0.000    0.060    44
unwrap                                       0.031      0.001      0.000    0.032    30
total                            1.853       4.406      8.005      0.044    14.307   3,182
===============================  ==========  =========  =========  =======  =======  =====

With the two SRAMs at 1.2 mW each this is sign-off's 16.707 mW. The breakdown does not follow the plan's order in two places. The output derotator, not the test-phase array, is the largest unit, and its 512 product registers at P17 alone take 0.89 mW, more than the whole pair history (480 flops, 0.67 mW). So we added a cut of the output derotator that the plan did not name, and with the same reasoning a ring for the frequency phase that waits from P1 to P12 (352 flops, 0.37 mW). The clock tree's 146 ``BUFx12f`` buffers take 1.80 mW, and leakage is negligible, so a flavour swap pays only through internal power.

How each change was measured
----------------------------

Each change is built alone on release 1.0's RTL and settings and measured at the ``hold`` stage, the last before routing, behind the clock tree, its repair and the hold buffers (``make stage-power``). The locked workload runs on that stage's own netlist in the top's RTL, the run's activity of ``u_sc0`` is read on the stage's database at TT with wires estimated from placement, and the table goes through the same breakdown. Release 1.0 reads 14.426 mW of standard cells there, against 14.307 mW from sign-off's routed run, and a repeated build and run of the ring gave the same figure to the microwatt. The flavour and size recovery works on a routed database and was measured there, on release 1.0's, with sign-off's per-pin activity of release 1.0 and its extraction. Setup is at SS and hold at FF by the flow's timer at the stage. Insertion is the mean register arrival from the clock port and the spread between the earliest and latest register, in ps.

Changes
-------

Standard-cell power at ``hold`` in mW, without the SRAMs' 2.4 mW.

==================================  ======  =====  =====  =====  ======  =====  ============  ============  =====  =====  =====  =====  ======
change, alone                       cells   flops  gates  util.  setup   hold   SS mean/spr.  FF mean/spr.  tree   regs   data   leak.  total
==================================  ======  =====  =====  =====  ======  =====  ============  ============  =====  =====  =====  =====  ======
release 1.0                         26,843  3,182  25     52.3%  -0.2    +7.2   251.9 / 31.8  141.0 / 28.7  1.942  4.271  8.179  0.034  14.426
pair history ring, tree bound 25    27,297  3,185  33     52.6%  -5.4    +6.1   280.8 / 42.5  157.6 / 36.9  2.278  4.034  8.203  0.045  14.560
tree bound 40                       26,938  3,182  25     52.3%  +23.4   +5.8   260.4 / 41.4  146.6 / 34.2  2.039  4.536  8.171  0.047  14.793
pair history ring, tree bound 40    27,172  3,185  33     52.6%  +22.6   +7.0   255.4 / 28.5  143.2 / 26.7  1.822  4.103  8.226  0.049  14.199
output derotator sums at P17        27,059  2,814  25     51.6%  +31.1   +6.8   257.4 / 40.2  144.6 / 35.5  1.947  3.987  8.274  0.053  14.261
frequency phase ring                27,688  3,186  25     53.4%  +15.0   +6.6   280.0 / 43.6  155.7 / 40.4  1.960  4.117  8.252  0.040  14.370
all RTL changes, tree bound 40      27,557  2,821  33     52.8%  +13.1   +5.7   261.5 / 42.4  146.6 / 34.7  1.646  3.184  8.470  0.058  13.358
all RTL changes, tree of 1.3         27,553  2,821  33     52.8%  +3.5    +6.1   247.2 / 34.4  137.7 / 28.3  1.488  3.213  8.421  0.058  13.180
==================================  ======  =====  =====  =====  ======  =====  ============  ============  =====  =====  =====  =====  ======

The recovery stage after routing, on release 1.0's routed partition (sign-off's method and extraction): internal power 7.958 to 7.624 mW, switching 6.305 to 6.242 mW and leakage 0.045 to 0.019 mW, so 14.307 to 13.885 mW of standard cells (16.707 to 16.285 mW). Setup fell from +30.5 to +15.7 ps at SS and hold from +8.2 to +7.9 ps at FF. It moved 785 flops and 4,891 logic cells to RVT or LVT and downsized 854 cells, and kept the clock network, the SRAMs, the synchronizers and the scan enable tree.

* **Pair history ring.** The window unit falls from 1.075 to 0.636 mW, since one of eight entries is clocked on an edge. With the tree builder's skew bound of 25 ps the partition costs more, not less: the eight entry gates each need five to seven ``BUFx12f`` buffers for their 60 flops, and the builder pads the root gate's own registers up to the deeper gated branches with 24 more buffers (237 buffers below the gates against 132). The tree grows from 146 to 253 buffers and its insertion by about 29 ps.
* **Tree bound of 40 ps.** The builder then balances the ring's tree to 11 ps of skew without padding (157 buffers below the gates), and the insertion returns to release 1.0's. On release 1.0's netlist alone the same bound is no better (14.793 mW): its tree is larger (2.039 mW) and its register power 0.27 mW higher, which we did not trace further.
* **Output derotator.** The 16 rounded sums (9 bits each) are registered at P17 in place of the 32 products (512 flops), and P18 only saturates, which the specification leaves free (the split of work between P16 and P17). 368 flops go, the unit falls from 4.016 to 3.778 mW, and the paths into P17 keep +32.8 ps at the ECO stage.
* **Frequency phase ring.** Eleven gated entries of 32 bits, written at P1 and read at P12, replace eleven stage registers. The delay line falls from 0.746 to 0.429 mW. Its 11-to-1 multiplexer adds 34 um2, which alone takes placement to 53.4%, over the one-point band. Only with the output derotator's cut does the utilization stay inside it.
* **Tree of 1.3.** With all RTL changes and the bound of 40 ps, the registers were clocked 5.6 ps later on the mean at FF and spread 4.9 ps wider than release 1.0's, over the insertion window (``doc/physical.rst``). Built without looking at the data paths, with leaves of up to 64 registers and a slew aim of 60 ps at SS, the tree takes 154 buffers in place of 182 and comes 9 ps earlier at FF with a spread 6 ps narrower. The input gate's P0 registers then lagged the mean by 33 ps behind two delay buffers, which set the spread, so the last delay buffer is trimmed to the first slower cell that still gives 20 ps (``BUFx12f_ASAP7_75t_R``). The tree falls from 1.646 to 1.488 mW, and the setup slack at ``hold`` from +13.1 to +3.5 ps, which routing and the ECO stage recover (+15.4 ps at sign-off). The insertion and slack of this row come from a clock tree report on the stage database with wires estimated from placement.

Sets of changes at sign-off
---------------------------

==========================================================  ========  ==========  =========  =========  ========
set                                                         power_mw  std. cells  setup SS   hold FF    verdict
==========================================================  ========  ==========  =========  =========  ========
release 1.0                                                 16.707    14.307      +30.5      +8.2       PASS
ring, tree bound 40, output derotator cut, recovery         15.374    12.974      +16.3      +8.2       goal missed, 18 scan enable pins over the slew limit
the above, phase ring, scan enable tree repaired            14.997    12.597      +15.8      +7.1       PASS
the above, tree of 1.3                                      14.882    12.482      +15.4      +7.8       PASS
==========================================================  ========  ==========  =========  =========  ========

The second set missed the goal by 0.37 mW and failed ``electrical`` on the scan enable tree: an ``INVx1`` left by the placement repair drove 18 scan enable pins at 374 ps against 320. Both modes hold ``scan_en`` constant, so the flow's timer checks no slew on that tree and sign-off does. The recovery stage now lifts the case analysis while it repairs the tree's slew.

Before and after
----------------

Sign-off figures of the two partitions (release 1.0's whole run, and the run that recorded release 1.3's rows of ``runs/signoff.csv``), the own checks on release 1.2's and release 1.3's layouts, and the breakdown of each sign-off table. Power is in mW, times in ps.

=============================================  ===============  ===============
figure                                         release 1.0      release 1.3
=============================================  ===============  ===============
partition power_mw, workload at TT             16.707           14.882
standard cells                                 14.307           12.482
clock tree                                     1.853            1.401
register internal                              4.406            2.994
data switching                                 8.005            8.062
leakage                                        0.044            0.025
output derotator                               4.011            3.603
test-phase array                               3.282            3.255
frequency derotator                            2.221            2.140
window accumulators and minimum                1.072            0.621
delay line and SRAM wrappers                   0.750            0.419
input register, activity, unwrap, the rest     1.118            1.043
subsystem, standard cells (idle ratio run)     171.7            153.3
subsystem power_mw at sign-off                 151.8 (1.2 top)  137.2
placed cells                                   27,259           28,183
flops                                          3,182            2,821
clock gates                                    25               33
utilization at placement                       52.3%            52.8%
setup SS, hold SS                              +30.5, +24.4     +15.4, +29.5
setup FF, hold FF                              +85.4, +8.2      +88.3, +7.8
mean clock arrival SS, FF (sign-off)           235.3, 132.5     231.2, 129.5
mean from the clock pin SS, FF (flat)          213.0, 121.4     209.8, 119.0
spread from the clock pin SS, FF (flat)        34.3, 30.8       38.2, 29.2
port skew SS                                   26.1             25.5
static IR drop                                 0.411%           0.481%
SLVT share                                     13.5%            8.8%
idle ratio of the subsystem                    1.7%             1.7%
=============================================  ===============  ===============

The least budget slack of each port group over the eight placements, in func mode, on release 1.2's top with release 1.0's partition and with release 1.3's (``make flat-timing``):

=================  ==============  ==============  ==============  ==============
group              late SS         early SS        late FF         early FF
=================  ==============  ==============  ==============  ==============
sym_in_valid       64.2, 56.3      112.8, 124.6    254.5, 251.4    32.8, 35.4
sym_in_data        41.1, 36.5      90.3, 87.6      286.7, 284.2    24.1, 23.3
freq_word          108.1, 97.3     136.3, 133.9    312.5, 313.3    59.8, 60.7
cfg                145.6, 132.1    124.2, 127.3    326.1, 325.6    39.2, 41.7
reset              124.2, 120.0    142.3, 146.3    264.0, 262.6    67.6, 70.2
scan_in            90.8, 69.4      36.8, 39.5      212.5, 209.3    8.3, 10.9
sym_out_valid      46.4, 44.8      112.9, 102.1    369.0, 372.0    66.4, 63.1
sym_out_data       52.4, 49.8      72.2, 67.5      319.9, 316.9    42.3, 38.4
phasor             83.0, 111.6     37.7, 58.4      271.2, 285.3    39.0, 44.8
status             120.2, 131.0    30.5, 39.5      171.7, 184.6    45.0, 52.6
scan_out           140.1, 153.8    170.3, 195.3    286.2, 297.4    93.3, 96.0
=================  ==============  ==============  ==============  ==============

Every group keeps positive slack in every placement. The partition's mean arrival is 3 ps earlier than release 1.0's at SS and 2 ps earlier at FF, and the groups move by up to 21 ps either way (``scan_in`` late at SS) as the port registers sit differently in the new tree. The least is still the scan input of ``u_sc4`` at FF, +10.9 ps against +8.3 ps with release 1.0's partition. The first 1.3 build, with the tree bound alone, was clocked later and left that group +2.8 ps.

What was not run
----------------

* The output derotator's cut is proved equal to release 1.2's in two parts (``make derotator-formal``), since a side-by-side proof in one piece stays undecided after 20 minutes. The stages proof shows both copies of the stage gates and P14 to P16 equal from the reset on, and the outputs proof, on a model with those copies merged and the 32 shared multipliers left free, shows every output bit equal. The products themselves are not checked by it; their code is the same in both releases.
* The breakdown of the changes alone was not repeated after routing. The rows above are at ``hold``, where wires are estimated, and the release 1.0 row reads 0.12 mW above sign-off's routed figure.
* The tree builder's other options (cluster size, slew target, a smaller sink buffer) were first tried on release 1.0's netlist, where none saved more than 0.17 mW. On the 1.3 netlist the tree of 1.3 was chosen from eight settings of the tree stages alone, run on the 1.3 build's placed database and judged by the insertion at both corners, the tree's power and the hold buffers. Only the chosen one was routed and signed off.
