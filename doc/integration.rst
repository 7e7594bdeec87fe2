=================
Integration notes
=================

MARFA-CPR is the carrier recovery subsystem of one 200G coherent port, and the chip holds four of them. It sits between the equalizer, which drives its north edge, and the soft demapper, which takes its south edge. Each of the eight subcarriers brings four dual-polarization symbols per cycle at 1.0625 GHz (4.25 GBd), and leaves derotated 21 cycles later. A common frequency loop runs over all eight, and an AHB-Lite slave on the fabric clock holds the configuration and status registers. The block is delivered hardened as ``marfa_cpr`` in ASAP7, with eight copies of the partition ``cpr_subcarrier`` inside. Ports and registers are specified in the interface specification.

Clocks
======

============  ==========  =====================================================================
clock         period      source and relation
============  ==========  =====================================================================
``core_clk``  941 ps      the DSP core clock, from the same tree as the equalizer and demapper
``hclk``      2.0 ns      the AHB-Lite fabric clock, asynchronous to ``core_clk``
============  ==========  =====================================================================

Symbols cross into and out of the block on ``core_clk`` with no synchronizer, so the equalizer and demapper must be clocked from the same source. In the ``shift`` mode both clock ports are driven by the tester at 10 ns.

The insertion delay from each clock port to the registers, as the block's timing views give it for a 10 ps edge at the port, is:

============  ====================  ====================  ====================
clock         SS (min to max)       TT                    FF
============  ====================  ====================  ====================
``core_clk``  240 to 422 ps         187 to 322 ps         159 to 269 ps
``hclk``      151 to 173 ps         111 to 128 ps         89 to 106 ps
============  ====================  ====================  ====================

The early end of ``core_clk`` is the banks' tap, the late end the partitions' registers behind their own trees. The chip's clock tree must balance the port to these figures (the views carry them as the clock pin's tree path), and the symbol port budgets below count from the mean arrival.

Resets
======

==================  ======================  ============================  ====================================================
reset               assertion               minimum length                release
==================  ======================  ============================  ====================================================
``core_rst_n``      asynchronous, low       8 ``core_clk`` (7.5 ns)       at any time, synchronized inside the block
``ahb_hresetn``     low, sampled on hclk    8 ``hclk`` (16 ns)            synchronously to ``hclk``, as AHB-Lite requires
==================  ======================  ============================  ====================================================

The clock of each domain must run while its reset is low, because the block resets its registers synchronously and the minimum lengths count edges. Outside its own reset either clock may stop, and the crossings then wait and go on where they stopped when it restarts.

* While the core is in reset, ``sym_in_valid_*`` is ignored and ``sym_out_valid_*`` is 0. In-flight symbols are dropped.
* After ``core_rst_n`` rises, the configuration is replayed from the registers, and ``READY`` rises at most 40 ``core_clk`` cycles later, provided ``hclk`` runs and ``ahb_hresetn`` is high. No symbol is accepted before ``READY``.
* While ``ahb_hresetn`` is low the slave accepts no transfer (``ahb_hreadyout`` stays 1). A transfer in the first cycle after release is accepted normally.
* A fabric reset alone returns every register to its reset value, and the replay of ``RUN`` = 0 stops the input. Symbols already accepted drain normally.
* Both resets together behave as a core reset followed by a replay of the reset values.

Bring-up
========

#. Hold both resets for their minimum lengths with both clocks running, then release them.
#. Program ``GAIN_LO`` and ``GAIN_HI`` for the equalizer's output amplitude A (in LSB per coordinate) as ``rnd(4096 / A)``, so 64 for A = 64.
#. Program ``LOOP_GAIN`` with KI from 1 to 32 and KP from 0 to 64, and ``SC_ENABLE`` for the subcarriers in use.
#. Program ``FREQ_INIT`` when the expected offset exceeds about 1/512 turn per symbol, because larger offsets are not acquired from a zero word.
#. Read ``STATUS`` until ``READY`` is 1 and ``CFG_BUSY`` is 0, then read ``ACTIVE_CTRL``, ``ACTIVE_LOOP``, ``ACTIVE_GAIN_LO`` and ``ACTIVE_GAIN_HI`` until they show the values written. They come from the status snapshot, which can land after ``CFG_BUSY`` has fallen (interface specification, registers).
#. Write ``CTRL`` with ``RUN`` and ``LOOP_EN`` set.

A symbol group is accepted when it is sampled with ``sym_in_valid_k``, ``READY``, ``RUN`` and ``SC_ENABLE[k]`` all at 1. There is no backpressure, and gaps in valid are allowed anywhere. A later configuration write applies in the core from the first or second edge after it lands (interface specification, requests that meet).

Outline and pins
================

The block is a rectangle of 184.086 x 493.560 um (90,858 um2). Signal pins stand on three edges, and the east edge has none.

=================================  ============================================================  ======  =====================================
edge and place                     ports                                                         layer   pitch
=================================  ============================================================  ======  =====================================
north, middle 149 um               ``sym_in_valid_k``, ``sym_in_data_k``, k = 0 to 7             M5      0.144 um, subcarrier 0 westmost
south, middle 149 um               ``sym_out_valid_k``, ``sym_out_data_k``, k = 0 to 7           M5      0.144 um, subcarrier 0 westmost
west, beside the north band        ``hclk``, ``ahb_*``                                           M4      0.096 um
west, upper channel mouth          ``scan_in[69:35]``                                            M4      0.096 um
west, middle channel mouth         ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[34:0]``  M4      0.096 um
west, lower channel mouth          ``scan_out[69:0]``                                            M4      0.096 um
=================================  ============================================================  ======  =====================================

The LEF view gives each pin's exact place. The west subcarriers (0 to 3) lie west of the block's vertical centre line and the east ones east of it, each group with its valid bit first and its data from bit 127 down.

Port timing
===========

Every top-level port is budgeted against a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

=====================  =====  ==========  ========================================
ports                  mode   clock       budget outside the block
=====================  =====  ==========  ========================================
``sym_in_*``           func   core_clk    input 380 ps
``sym_out_*``          func   core_clk    output 420 ps
``ahb_*`` inputs       func   hclk        input 1.0 ns
``ahb_*`` outputs      func   hclk        output 1.0 ns
``scan_in``            shift  10 ns       input 3.0 ns
``scan_out``           shift  10 ns       output 3.0 ns
=====================  =====  ==========  ========================================

Minimum input and output delays are 0. The output budget is counted from ``core_clk`` at the block's port, so the block's own clock insertion delay and its on-chip variation are inside the block's share (design review, S4). Each bank's ports are registered in the north or south band, next to their pins.

Modes
=====

=========  ===========  =============================================================================
mode       ``scan_en``  behaviour
=========  ===========  =============================================================================
func       0            normal operation at the clock periods above
shift      1            both clocks at 10 ns from the tester, every clock gate passes its clock
=========  ===========  =============================================================================

Capture is not a timed mode of this block.

Scan
====

The block has 70 chains of at most 700 flops, and no chain mixes clocks.

======================  ===================================  ============
``scan_in`` index       chain                                clock
======================  ===================================  ============
0 to 4                  top chains 0 to 4                    ``core_clk``
5                       top chain 5                          ``hclk``
6 + 8k + j              chain j of ``u_sc<k>`` (j, k 0-7)    ``core_clk``
======================  ===================================  ============

``scan_out`` uses the same numbering. Synchronizer flops are not on any chain. Each partition chain holds 396 to 398 flops (350 to 353 in release 1.3), and the top's own chains 479 to 565 in release 1.2 (478 to 565 in release 1.1, 420 to 528 in release 1.0), so a shift of 565 cycles flushes every chain (``make scan-check``). ``scan_en`` must be 0 in ``func`` and 1 in ``shift``; it reaches every scan flop and every clock gate's test enable through a buffer tree at each level.

Hand-off views
==============

The block that ships is release 1.3: release 1.2's top, cell for cell and wire for wire, with a partition built again for power at the same function, pins and abstract (``runs/lowpower.rst``). Release 1.2 is the loss-of-lock flag made in metal only on release 1.1's top (``runs/eco_lossflag.rst``), which added the loop lock indication as an ECO on release 1.0's routed top (``runs/eco_lock.rst``). ``make`` builds release 1.0's views from a clean checkout, in ``build/marfa_cpr/views`` for the top and ``build/cpr_subcarrier/views`` for the partition, ``make lock`` builds release 1.1's top in ``build/marfa_cpr_lock``, ``make lossflag`` release 1.2's in ``build/marfa_cpr_lossflag`` and ``make lowpower`` release 1.3's in ``build/marfa_cpr_lowpower`` with its partition in ``build/cpr_subcarrier_lowpower``, each with the same files. Releases 1.0 to 1.2 share release 1.0's partition views and GDS (``make partition-unchanged``). Release 1.3's partition keeps release 1.0's LEF (``make lowpower-abstract``) but has its own timing views, netlist, parasitics and GDS, so an integration that took release 1.2 must take the 1.3 partition's Liberty and GDS with the 1.3 top. Each level's views can also be built alone. The list below names release 1.0's files; those of the later releases have the same names under their own folders.

=========  ======================================  ===================================  ======================================================================
view       file                                    make target                          content
=========  ======================================  ===================================  ======================================================================
GDS        ``build/marfa_cpr/final.gds``           ``gds-top`` (``gds``, partition)     the merged layout of the top, with the eight partitions' GDS inside
LEF        ``marfa_cpr.lef``                       ``views-top`` (``views``)            the block abstract with signal pins and the supply pins (VDD, VSS) on the M9 straps
Liberty    ``marfa_cpr_<corner>.lib``              ``views-top`` (``views``)            one for each corner: slow (SS 0.63 V 100 C), typical (TT 0.7 V 25 C), fast (FF 0.77 V 0 C)
netlist    ``marfa_cpr.v``                         ``views-top`` (``views``)            the final gate-level Verilog; the partition's is ``cpr_subcarrier.v``
SPEF       ``marfa_cpr_<corner>.spef``             ``views-top`` (``views``)            extracted parasitics for each corner, and of the partition likewise
SDC        ``marfa_cpr.sdc``                       ``views-top`` (``views``)            the final constraints of the ``func`` mode; ``constraints/`` holds both modes by level
=========  ======================================  ===================================  ======================================================================

The partition's folder also holds ``cpr_subcarrier_slow_budget.lib`` and ``cpr_subcarrier_fast_budget.lib``. These are the budget views that the top's own flow times the partitions by, with every pin moved onto its budget (``doc/budgets.rst``). They are not hand-off views.

Each Liberty view is written in a session with only its own corner loaded, from constraints without port drivers, so that a driver on a clock port is not counted into every arc. The models leave out the path exceptions that end on a clock (the bounds on the crossings between ``hclk`` and ``core_clk``), so they can be a little tighter than the block.

Timing inside each partition rests on the SRAM's typical-only view, derated by 10% at every corner, so slack figures on SRAM paths are estimates.

Spare cells
===========

Release 1.1 holds 17 groups of spare cells for a later change in metal only, about one every 50 um along the middle of the spine and of the north and south bands. Each group has two each of ``NAND2x1``, ``NOR2x1``, ``INVx2``, ``BUFx2`` and ``SDFHx1``, one ``ICGx1`` and a ``TIELOx1`` that ties every input low. Their outputs are open, they are named ``spare_<group>_<cell>_<k>``, and they are not on any scan chain. Release 1.2 uses 19 of them in groups 4, 9, 10 and 11 (``runs/eco_lossflag.rst``). Its two spare flops are on chains 4 and 5, and 185 spare cells are left, among them 32 flops and all 17 clock gates.

Power
=====

The block's supply pins are VDD and VSS, with no power switching. They are the M9 straps of its power mesh: M8 straps run east to west and M9 straps north to south, 1.6 um wide on an 8 um pitch for each pair, joined down through M7 straps to each partition's M6 pins and to the top's own M5 and M6 grid. The chip's bumps land on the M9 straps.

The IR-drop limit of 3% per rail is shared out as 0.5% inside each partition and 2.5% in the top. The top's share assumes a bump pad of 16 um for each rail every 50 um in x and y over the whole block, with the VSS pads 25 um from the VDD pads (physical plan, IR drop), and each SRAM at 1.2 mW. A sparser bump field needs the drop recomputed.

Sign-off status
===============

Sign-off status and the measured results against the targets are in the README. Items that are not signed off yet are listed with their figures in ``signoff/pending``.
