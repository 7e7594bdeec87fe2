Metal change: loss-of-lock flag (release 1.2)
=============================================

Release 1.2 adds the sticky loss-of-lock flag (``STATUS[4]`` ``LOCK_LOST``, ``STATUS[3]`` ``LOCKED`` over the whole snapshot period, ID version 3) in metal only, on release 1.1's final top as make rebuilds it. Every placed cell of the top, fill and spare cells included, stays the same cell in the same place, and the partition is release 1.0's. The RTL, model, bench and case change is ``eco/lossflag.patch``, applied on top of release 1.1's patched copy in ``build/eco12/src``. The figures below come from the layout that the committed scripts build (``make lossflag``), and the sign-off figures from the whole run of ``signoff/marfa_cpr_lossflag.toml`` that wrote its rows of ``runs/signoff.csv`` (29 checks passed; ``levels`` failed on a copied partition report, and the partition's own run and a run of ``power``, ``ir`` and ``levels`` then passed and renewed the power figure).

Cause
-----

Software that polls ``STATUS`` can miss a loss of lock in release 1.1: ``LOCKED`` reaches it only through snapshots, so a drop that recovers between two captures never shows, and nothing records a drop between two reads. The base layers of release 1.1 are committed, so the change is built from the spare groups that release 1.1 placed along the spine and bands.

Start
-----

Before its first edit the edit stage compares the rebuilt start with the committed digest of release 1.1's top (``runs/lock_release_1.1.sha256``: placement without dates, netlist, GDS without the top cell's routing), and stops if they differ::

    PASS top placement, netlist and GDS base layers equal the record of release 1.1

``make lock-unchanged-bad`` shows the check failing on a cell moved by one site in the DEF, an instance moved in the GDS and a changed cell shape, and passing a copy that only adds an M4 wire and two vias to the top cell.

Gate-level patch
----------------

We wrote the patch by hand in the spare cells' terms, from the synthesized netlist of release 1.2's RTL and the released nets that already compute what it needs (``flow/lossflag/patch.tcl``). Two released nets saved most of the decode: ``u_ahb_slave._0441_`` (data word bits 0 and 1 low) with ``u_ahb_slave._0507_`` (read phase, bit 3 high, bits 2 and 4 low) give a read of ``STATUS``, and ``u_ahb_slave.eco__0649_`` is already a read of ``ID``. The flops keep their data in Q and drive QN, so the core flop stores the complement of its next state.

======================  ======================  ====================================================
signal                  spare                   cell           function
======================  ======================  ====================================================
``locked_run``          ``spare_4_SDFHx1_0``    QN: LOCKED on every core edge since the last capture
``locked_run_n``        ``spare_4_NAND2x1_0``   NAND of ``locked_run`` and ``locked``
``locked_over_period``  ``spare_4_INVx2_0``     ``locked_run && locked``, the held snapshot's D
``run_next_n``          ``spare_4_NOR2x1_0``    D of the core flop: NOR of ``capture`` and the above
``lock_lost``           ``spare_10_SDFHx1_0``   QN: ``LOCK_LOST``
``status_read_n``       ``spare_10_NAND2x1_1``  no accepted read of ``STATUS`` in its data phase
``lost_read``           ``spare_10_NOR2x1_0``   ``LOCK_LOST`` into the read data
``lost_set``            ``spare_10_NOR2x1_1``   landing that turns ``STATUS[3]`` from 1 to 0
``lock_lost_n``         ``spare_10_INVx2_0``    complement of the flag
``lost_set_n``          ``spare_10_INVx2_1``    complement of the set
``lost_keep_n``         ``spare_11_NAND2x1_0``  flag held unless a read clears it
``landing_locked_n``    ``spare_11_NAND2x1_1``  landing while ``STATUS[3]`` is 1
``lost_keep_far``       ``spare_10_BUFx2_0``    repeater of the keep term from group 11 to group 9
``lost_set_or_keep``    ``spare_9_NAND2x1_0``   set or keep
``lost_next_n``         ``spare_9_NAND2x1_1``   D of the flag flop, with the fabric reset
``read_data_4_n``       ``spare_9_NOR2x1_0``    bit 4 of the read data, before the output buffer
``read_data_4_new``     ``spare_9_INVx2_0``     drives ``ahb_hrdata[4]``'s buffer
``read_data_0_n``       ``spare_9_NOR2x1_1``    bit 0 of the read data with ``ID``'s version bit
``read_data_0_new``     ``spare_9_INVx2_1``     drives ``ahb_hrdata[0]``'s buffer
======================  ======================  ====================================================

Five released pins move: the held snapshot's ``LOCKED`` D pin, the scan inputs of ``u_freq_estimator.f0_valid[5]`` and ``u_ahb_slave.gain_hi[23]`` (so that each new flop sits in its chain, 521 flops in chain 4 and 479 in chain 5), and the inputs of the output buffers of ``ahb_hrdata[0]`` and ``[4]``. No released cell falls out of use.

Spares within reach
~~~~~~~~~~~~~~~~~~~

The edit stage counts the gates of each end of the change against the free spares within 60 um of it before anything is routed (``build/marfa_cpr_lossflag/edit.summary.txt``)::

    core end: groups within 60.0 um 4 5, groups taken 4
      NAND2x1 needed 1, NOR2x1 1, INVx2 1, SDFHx1 1; 4 of each free
    fabric end: groups within 60.0 um 8 10 11, groups taken 10 11
      NAND2x1 needed 3, NOR2x1 2, INVx2 2, BUFx2 1, SDFHx1 1; 6 of each free
    output end: groups within 60.0 um 9 10, groups taken 9
      NAND2x1 needed 2, NOR2x1 2, INVx2 2; 4 of each free

Group 4 stands below the status sender, about 25 um from the snapshot's ``LOCKED`` flop. The flag flop takes group 10, about 10 um from the registers of the slave's free ``hclk`` leaf. Group 9 stands next to the read data output buffers at the west edge, so the two new gates of each read data bit sit at the end of the wire that the released logic already drove there, and the new terms arrive in parallel. Group 11 takes the non-critical set and keep terms. ``spare_10_NAND2x1_0`` was tried twice and left tied: each time its output and B pin met an end-of-line rule on M2 beside the group's tie cell. The first route drove the keep term over 100 um from group 11 to group 9 with a NAND2x1, which broke the slew limit at sign-off (356 ps against 320), so a spare buffer of group 10 now repeats it.

The plan's groups at the north end cover the change with three of the four groups within reach, and no base layer is needed.

======  =================================  ===================================
group   used                               left
======  =================================  ===================================
4       NAND2, NOR2, INV, SDFH             NAND2, NOR2, INV, 2 BUF, SDFH, ICG
9       2 NAND2, 2 NOR2, 2 INV             2 BUF, 2 SDFH, ICG
10      NAND2, 2 NOR2, 2 INV, BUF, SDFH    NAND2, BUF, SDFH, ICG
11      2 NAND2                            2 NOR2, 2 INV, 2 BUF, 2 SDFH, ICG
others  none                               13 groups of 11 cells
======  =================================  ===================================

19 of the 204 spare cells are used; every tie cell stays.

Clocks and scan
~~~~~~~~~~~~~~~

``LOCK_LOST`` takes ``hclk_free_delay_net9538``, the free ``hclk`` leaf of the slave's data-phase registers, and never a leaf below the status or configuration gate (design review M3). The core flop takes ``spine_free_delay_net9521``, the free ``core_clk`` leaf of the status sender's handshake. The other free leaf at the middle, ``spine_free_delay_net9520``, clocks the estimator's valid pipeline. With the new flop on it, the rerouted leaf launched the F0 to F1 sum 1.7 ps later, the router's timer read -0.23 ps on that path and sign-off +8.3 ps, so that leaf was given up even though it would have left M7 untouched. Both flops take a scan enable net without M6 or M7 wires next to them, and each joins its chain behind a flop of its own clock.

Route
-----

``flow/lossflag/route.tcl`` reads the edited DEF into a scratch session, turns every net that the change leaves alone into special wiring with its shapes as they were (22,106 nets), and routes only the 40 changed nets on M2 to M6. ``scripts/splice_routes.py`` copies their wiring into the edited DEF, and every other line stays. The router does not treat the held shapes' ends as line ends, so ``flow/lossflag/check.tcl`` then checks the spliced DEF with every net as it is, over both ends of the change, and turns each violation of a changed net into a keep-out for the next round. The first round left 10 end-of-line and spacing markers on M4 in three places (``net12661`` against ``net6714`` at 79.0, 483.9 um, ``u_ahb_slave._0173_`` against ``eco_net_6`` at 91.7, 477.8 um, ``lossflag_locked_over_period`` against ``eco_net_295`` at 86.1, 255.3 um), and the second round left none. Places of the same kind, at the same two slave and status sender spots and one more at the north band, had failed sign-off's routing check and its M4 spacing rule (M4.S.2) on an earlier layout routed without the check.

Masks
~~~~~

The 40 changed nets lose their old wires, which reached M6 on six of them and M7, by one via, on the core clock leaf. Their new wires use M1 to M6 (cell pin access on M1, 1,276 um of new wire in all). So the masks M1 to M6 and the via masks V1 to V6 change, and M7's mask changes by that one via's landing. V7, M8, V8 and M9, the power grid above the signals, are held, which sign-off's ``[frozen]`` check confirms for each layer. Holding M6 too would need the changed nets to keep their old wires and gain branches, which the router cannot do on a net that it routes.

Pictures
~~~~~~~~

.. image:: ../doc/images/lossflag_change.png
   :alt: the release 1.2 top, the changed nets red at the north end of the spine and at the status sender, the spare cells in use blue

.. image:: ../doc/images/lossflag_change_north.png
   :alt: north end of the spine, changed nets red from the slave to the read data buffers at the west edge, the used spare cells in groups 9, 10 and 11 blue

.. image:: ../doc/images/lossflag_change_core.png
   :alt: middle of the spine, the core flop and its three gates in group 4 below the status sender, with the snapshot's LOCKED net

Before and after
----------------

Sign-off figures of release 1.1 (``runs/release_1.1.rst``) and of the change, and the worst path of each group by the router's timer on the extracted layouts (``make top-paths`` on both tops), which reads a few ps lower than sign-off.

==========================================  ===============  ===============
figure                                      release 1.1      release 1.2
==========================================  ===============  ===============
setup, func, SS, sign-off                   +11.1 ps         +11.2 ps
setup, func, FF, sign-off                   +319.4 ps        +311.9 ps
hold, func, SS, sign-off                    +22.9 ps         +22.9 ps
hold, func, FF, sign-off                    +7.3 ps          +7.3 ps
F0 to F1 (sum and lock copy), SS, timer     +2.4 ps          +2.4 ps
AHB outputs, SS / FF, timer                 +168.3 / +569.4  +141.6 / +558.4
AHB inputs, SS / FF, timer                  +345.7 / +679.6  +139.2 / +584.3
snapshot words into hclk, SS, timer         +436.3 ps        +244.1 ps
hold on the new scan links, FF, timer       (none)           +20.6 ps
port skew, SS, sign-off                     45.1 ps          45.5 ps
skew between partitions, SS / FF            14.9 / 13.3 ps   14.9 / 13.3 ps
clock spread, input bank / AHB slave, SS    15.7 / 4.4 ps    18.3 / 4.7 ps
cells of the top, without fill              19,682           19,682
cells added, removed, moved, resized        (start)          0, 0, 0, 0
nets rerouted                               (start)          40
routed wire length                          769.4 mm         770.2 mm
==========================================  ===============  ===============

The worst AHB output is now ``ahb_hrdata[4]``, through the status read decode and the two new gates at the west edge: 26.7 ps less than release 1.1's worst output, with 141.6 ps left. The worst AHB input path ends at the flag flop, from ``ahb_hresetn`` through the fabric reset's net to group 9 and back, and the snapshot's ``LOCKED`` bit now also reaches the flag flop across the crossing, with 244.1 ps of its 941 ps bound left. The clock spread of the input bank grew by 2.6 ps at SS, where the changed read data nets now run along the north band beside its clock leaves, and that of the slave by 0.3 ps; neither has a limit of its own, and the skew between partitions, which has one, is unchanged. Every group meets in both modes at both corners (``build/checks/marfa_cpr_lossflag/top``).

The top's worst setup path is still the F0 to F1 sum with the lock copy's load, +11.2 ps at sign-off and +2.4 ps by the router's timer. A change in metal only cannot resize it. A later change on all layers would mend it by upsizing the last cells of the F1 sum that drive both the sum register and the lock copy, or by giving the copy its own buffer off the sum's output, and by moving the copy's flops next to the compare.

Not checked here
----------------

The clock tree is not rebuilt: both flops hang on existing leaves, and the skew is judged by the clock skew report and sign-off. The spare cells left in place are not simulated, and the router's check covers the two ends of the change only; sign-off's routing and DRC checks cover the whole top.
