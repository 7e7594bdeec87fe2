First placement of the top
==========================

The top ``marfa_cpr`` was taken through floorplan, power grid, scan swap, global placement, scan stitching, legalization and repair, with the eight partitions as hardened blocks from their views. Timing is at SS with 5% OCV, 28 ps setup uncertainty, scan flops and the instantiated clock gates, on estimated wires and with ideal clocks. Hold is read at SS on the same ideal clocks, so it is only a first look.

Cause
-----

The first global placement missed by 27 to 60 ps on the input bus of ``u_sc7`` and left output bank registers far from the south pins::

   g_bank[7].u_input_bank.bank_data[1]$_DFF_P_/QN (SDFHx1)   36.8 fF  581.8 ps slew  284.8 ps
   ...
   u_sc7/sym_in_data[1] (cpr_subcarrier)                                 909.5 ps  slack -59.6

The input banks had no place of their own. The placer pulled each bank half way towards its partition, so the bank of ``u_sc7`` stood in the spine at y = 250 to 470 um, 60 to 280 um from its pins, and the output banks of rows 0 spread up the spine to y = 260 um. Both the port paths and the bank-to-partition paths then carried long wires. The repair buffers of these wires were priced on the average signal layer and could only stand in the spine and in the 1.4 um strips of rows between the outer partition edges and the die edge, so every symbol bus ran down the spine, which the plan keeps for the control, frequency and phasor wires.

Fix
---

* Each bank is a placement region in the outer 20 rows of its band, under its own pins. The placer keeps other cells out of these regions, so the inner rows of the bands stay free for repeaters and repair buffers.
* Each partition row has a lane over its column, in the order of the banks. A row's input bus runs in its lane from the north band to the channel above the row, and its output bus from the channel below the row to the south band. The floorplan puts a ``BUFx4`` repeater for every bit where the bus enters a band and in every channel it crosses (4,644 repeaters). The wires between repeaters are at most one partition and a channel long, they are marked so that no later step buffers them, and the repeaters are fixed once legalized.
* The rows in the edge strips beside the partitions are taken out with their taps.
* Partitions are placed on the M4 track grid from the north, each row so that its channel is at most 10 um (9.96 um now, where the row grid had given 10.22 um).

The estimator, the register slave and the crossings are not held by a region. A first try with a region for them at the spine middle held only their registers, because their gates carry generated names, and the placer then kept the gates out of it. Global placement missed by 123 to 135 ps on the estimator's adder paths with that region, and by 10 to 35 ps without it. Placed freely they settle around the middle channel.

Results
-------

The first column is the flow as it stood, on the views of the 8-phase partition. The second is this flow on the views of the routed 6-phase partition (views stamp of 04:18).

=====================================  ===================  ===================
figure                                 before               after
=====================================  ===================  ===================
partition outline                      79.87 x 118.80 um    74.84 x 111.24 um
die                                    195.75 x 529.47 um   185.71 x 498.96 um
global placement WNS / TNS             -59.6 / -128.3 ps    +24.5 / 0 ps
scan stitch WNS / TNS                  -207.7 / -1004.8 ps  -207.9 / -240.8 ps
repair WNS / TNS                       not run              +15.0 / 0 ps
repair worst hold (SS, ideal clocks)   not run              +22.3 ps
=====================================  ===================  ===================

After the stitch the worst paths are bank registers whose QN also drives the scan input of the next flop of their chain, up to 46.5 fF away, and repair buffers these links. Worst slack by group after repair:

====================================  ==========  =========
paths                                 setup (ps)  hold (ps)
====================================  ==========  =========
``sym_in_*`` ports to input banks     +316.9      +22.3
input banks to partitions             +89.6       +232.2
partitions to output banks            +185.5      +86.8
output banks to ``sym_out_*`` ports   +296.7      +114.6
phasor and status to the spine        +333.8      +95.1
spine to ``freq_word``, ``cfg_*``     +233.0      +247.5
AHB-Lite inputs                       +460.8      +77.3
AHB-Lite outputs                      +348.8      +206.8
====================================  ==========  =========

The worst setup path after repair is inside the estimator, from ``active_loop_gain`` through the integral multiplier, at +15.0 ps. The bus wires are priced here on the average signal layer. Priced on M6 and M7, where the plan routes them, the same flow gave +67.4 ps overall and +130.5 ps from the input banks to the partitions. Holding these nets to those layers needs a command of the router's own, which belongs with the tool hooks and is not in the flow yet. Cells after repair, without the 5,183 taps:

=========================  ======
cells                      count
=========================  ======
logic from synthesis       4,058
flops (3,052 scan)         3,064
bus repeaters              4,644
port buffers               2,191
placement and repair       3,676
total                      17,633
=========================  ======

This is 3,600 over the planned 14,000, and the repeaters account for most of it. Of the 3,676 placement and repair buffers, most drive the partition scan inputs from the west edge, ``scan_en``, and the phasor, status and scan outputs of the partitions. SLVT is 2.5% of the cells (438), LVT 5.3%, against the 35% ceiling. Cell area is 2,381 um2 without taps.

The floorplan check (``make check-floorplan-top``) passes every target. Run on a copy broken on purpose (a west partition unmirrored, a row moved 3 um south, a bank register and a repeater moved into the spine), it failed 10 of its 19 items. ``make early`` gives SIGNOFF PARTIAL at both levels, with lock, placement (taps), sdc, constrained and exceptions passing. A run of ``--only crossings`` on the repaired netlist passes all 9 items: the reset, five synchronized levels and the two held words.

Not checked
-----------

* No clock tree: the top tree still has to be balanced to the partitions' clock latency in their views, and hold is to be judged at FF in flat timing.
* No global route, so the M7 track use of the buses over the columns and the crowding at the channel mouths are estimates, and nothing yet holds the bus nets to M6 and M7.
* The bad floorplan case was run from a scratch file and is not part of the repository or of CI.
* No stage writes the top's GDS yet, so ``[files] gds`` of the sign-off configuration names a file that does not exist.
