==================================
MARFA-CPR interface specification
==================================

This document lists what is seen at the ports of both levels and at the registers. The arithmetic and timing behind them are in the specification (specification.rst).

Top level (``marfa_cpr``)
=========================

Ports
-----

=======================  =====  ======  ==========  =====================================================
port                     dir    width   clock       function
=======================  =====  ======  ==========  =====================================================
``core_clk``             in     1                   core clock, 941 ps
``core_rst_n``           in     1       async       core reset, asserted low asynchronously
``sym_in_valid_<k>``     in     1       core_clk    symbols of subcarrier k valid (k = 0 to 7)
``sym_in_data_<k>``      in     128     core_clk    four symbols, symbol 0 in bits 31:0
``sym_out_valid_<k>``    out    1       core_clk    derotated symbols of subcarrier k valid
``sym_out_data_<k>``     out    128     core_clk    four derotated symbols, same format
``hclk``                 in     1                   AHB-Lite clock, 2.0 ns, asynchronous to core_clk
``ahb_hresetn``          in     1       hclk        AHB-Lite reset, released synchronously
``ahb_hsel``             in     1       hclk        slave select
``ahb_haddr``            in     12      hclk        byte address
``ahb_htrans``           in     2       hclk        transfer type
``ahb_hwrite``           in     1       hclk        1 for a write
``ahb_hsize``            in     3       hclk        transfer size
``ahb_hwdata``           in     32      hclk        write data (data phase)
``ahb_hready``           in     1       hclk        previous transfer complete on the bus
``ahb_hreadyout``        out    1       hclk        slave ready
``ahb_hresp``            out    1       hclk        1 for ERROR
``ahb_hrdata``           out    32      hclk        read data (data phase)
``scan_en``              in     1       shift       scan shift enable, 0 in functional mode
``scan_in``              in     70      shift       chain inputs
``scan_out``             out    70      shift       chain outputs
=======================  =====  ======  ==========  =====================================================

Symbol interface
----------------

The equalizer presents four symbols of subcarrier k with ``sym_in_valid_k`` at 1. There is no backpressure. A symbol group is accepted when it is sampled with ``sym_in_valid_k``, ``READY``, ``RUN`` and ``SC_ENABLE[k]`` all at 1, and ignored otherwise. The accepted group leaves on ``sym_out_*_k`` exactly 21 cycles later: a group sampled at edge n is driven after edge n+20. ``sym_out_valid_k`` is 0 for every other cycle, and ``sym_out_data_k`` then holds the last valid output (undefined before the first valid output after power-up or a core reset). Gaps in valid are allowed anywhere and do not advance the frequency phase.

AHB-Lite slave
--------------

The slave has zero wait states for OKAY responses and the two-cycle ERROR response. A transfer is accepted in the address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 and ``ahb_hresetn`` is 1. IDLE and BUSY transfers get OKAY and do nothing. An accepted transfer gets ERROR, and has no effect, if it is not a 32-bit access (``ahb_hsize`` other than 2), if ``ahb_haddr[1:0]`` is not 0, if the address is not in the register map, or if it writes a read-only register. A read returns the value held at the start of its data phase, which includes every earlier write. A write takes effect at the end of its data phase. Outside the slave's ERROR responses ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, also in cycles that are not its data phases. ``ahb_hrdata`` is 0 except in the data phase of a read that gets OKAY, so it is also 0 in an ERROR response to a read.

Registers
---------

All registers are 32 bits. Unused bits read 0 and ignore writes.

======  ==================  ======  ===========  ===================================================================
offset  name                access  reset        fields
======  ==================  ======  ===========  ===================================================================
0x00    ``ID``              RO      0x4350_0603  [31:16] 0x4350, [15:8] TEST_PHASES, [7:0] version 3
0x04    ``CTRL``            RW      0x0000_0000  [0] RUN: accept symbols, [1] LOOP_EN: close the frequency loop
0x08    ``SC_ENABLE``       RW      0x0000_00FF  [7:0] subcarrier k accepts symbols when bit k is 1
0x0C    ``FREQ_INIT``       RW      0x0000_0000  [15:0] initial frequency word, signed, turns per symbol times 2**16
0x10    ``LOOP_GAIN``       RW      0x0000_0008  [7:0] KI, [15:8] KP, in 2**-8 word LSB per phasor-sum LSB
0x14    ``GAIN_LO``         RW      0x4040_4040  byte k: gain of subcarrier k (k = 0 to 3), 64 is 1.0
0x18    ``GAIN_HI``         RW      0x4040_4040  byte k-4: gain of subcarrier k (k = 4 to 7)
0x1C    ``LOCK_CFG``        RW      0x0040_0042  [10:0] LOCK_THR: largest magnitude of sum_im that counts, in phasor-sum LSB,
                                                 [23:16] LOCK_LEN: valid sums in a row for LOCKED, 0 keeps LOCKED at 0
0x20    ``STATUS``          RO      0x0000_0000  [0] READY, [1] CFG_BUSY, [2] CORE_LOADED, [3] LOCKED, [4] LOCK_LOST
0x24    ``FREQ_WORD``       RO      0x0000_0000  [15:0] broadcast frequency word
0x28    ``PHASOR_SUM``      RO      0x0000_0000  [10:0] sum_re, [26:16] sum_im, of the last sum with a valid report
0x2C    ``EST_LO``          RO      0x0000_0000  byte k: estimate of subcarrier k, [5:4] quadrant, [3:0] index
0x30    ``EST_HI``          RO      0x0000_0000  byte k-4: estimate of subcarrier k (k = 4 to 7)
0x34    ``ACTIVE_CTRL``     RO      0x0000_0000  core copy: [1:0] CTRL, [15:8] SC_ENABLE, [31:16] FREQ_INIT
0x38    ``ACTIVE_LOOP``     RO      0x0000_0000  core copy of LOOP_GAIN [15:0]
0x3C    ``ACTIVE_GAIN_LO``  RO      0x0000_0000  core copy of GAIN_LO
0x40    ``ACTIVE_GAIN_HI``  RO      0x0000_0000  core copy of GAIN_HI
0x44    ``ACTIVE_LOCK``     RO      0x0000_0000  core copy of LOCK_CFG [23:0]
======  ==================  ======  ===========  ===================================================================

``CFG_BUSY`` is live in the hclk domain: it is 1 while the configuration is dirty or a transfer is in flight. ``LOCK_LOST`` is held in the hclk domain too (loss of lock below). Every other status field comes from the latest status snapshot, whose reset value is 0. The ``ACTIVE_*`` registers therefore show a new core copy from the first snapshot captured after its landing edge. At the nominal clocks that snapshot lands within 24 core cycles of the landing (a capture at most 17 cycles after it, and at most 7 cycles from capture to landing, as the specification's status crossing gives), which can be after ``CFG_BUSY`` has fallen, so software reads them until they show the values written. ``KI`` must lie from 1 to 32 and ``KP`` from 0 to 64 for a stable loop (specification, loop gain ranges).

The reset values of ``ID`` and ``LOCK_CFG`` are given at ``TEST_PHASES`` = 6, the built count. ``LOCK_THR`` resets to two estimate steps, ``2*PH_IM[1]`` (66 at 6, 50 at 8 and 34 at 12 test phases), and ``LOCK_LEN`` to 64 (specification, lock indication). In release 1.1 the ID version is 2, ``STATUS[3]`` shows ``LOCKED`` as it was on the capture edge of the snapshot alone, and ``STATUS[4]`` reads 0. In release 1.0 the ID version is 1, offsets 0x1C and 0x44 are not in the register map, and ``STATUS[3]`` and ``STATUS[4]`` read 0.

``LOCKED`` is 1 while each of the last ``LOCK_LEN`` valid phasor sums stayed within ``LOCK_THR``. ``STATUS[3]`` reads 1 only if ``LOCKED`` was 1 on every core edge of the snapshot period, so a drop that recovers between two captures still shows as 0 in the next snapshot. The reset threshold lets the eight estimates move by two steps together in one cycle. At the reset values it tells a tracking loop from one that is pulling in from a large offset or receives noise alone, but it does not resolve a frequency error of a few tens of word LSB. Symbols that score every test phase alike, such as all zeros with valid at 1, keep the estimates still, so ``LOCKED`` can read 1 while they arrive. It keeps its value while no phasor sums arrive. It reads 0:

* while ``LOCK_LEN`` is 0 or ``LOOP_EN`` is 0
* after a core reset, until the count reaches ``LOCK_LEN`` again
* after every frequency load (a write of ``FREQ_INIT``, a fabric reset, or the first replay after a core reset), for at least 16 + ``LOCK_LEN`` core cycles, because the sums of the 16 cycles after a load were scored with the old word and are not counted
* after a landing that changes ``LOCK_CFG`` or ``LOOP_EN``, until ``LOCK_LEN`` new sums have stayed within the threshold.

A short ``LOCK_LEN`` can be met by the first sums after a wrong ``FREQ_INIT``, before the estimates have moved, so software that writes ``FREQ_INIT`` should keep ``LOCK_LEN`` at 64 or more.

Loss of lock
------------

``LOCK_LOST`` is sticky and records that ``STATUS[3]`` fell from 1 to 0, so software that polls ``STATUS`` sees every loss of lock once.

* It is set on the ``hclk`` edge that copies a snapshot whose ``LOCKED`` is 0 while ``STATUS[3]`` holds 1.
* An accepted read of ``STATUS`` clears it at the end of its data phase and returns the value from before the clear. The read after it returns 0 unless a new snapshot has set it again.
* A set and a read's clear on one edge leave it set.
* The fabric reset clears it, with the rest of ``STATUS``. The core reset does not, so a core reset while ``STATUS`` shows ``LOCKED`` sets it when the first snapshot captured after the reset lands.

Some writes drop ``LOCKED`` on purpose: a write of ``FREQ_INIT``, and a write that changes ``LOCK_CFG`` or ``LOOP_EN``. Once ``STATUS`` has shown ``LOCKED``, each of them sets ``LOCK_LOST``, and so does the replay after a fabric reset. The snapshot that carries the drop can land after ``CFG_BUSY`` has fallen, so one read taken then can still show ``LOCKED`` at 1 and leave the flag to be set by the write itself. After such a write, and after a fabric reset, software must:

#. read ``STATUS`` until ``CFG_BUSY`` reads 0,
#. then read ``STATUS`` until ``LOCKED`` reads 0 or ``LOCK_LOST`` reads 1.

The last read clears the flag, and from then on ``LOCK_LOST`` reads 1 only after a later loss.

Requests that meet
------------------

Where two requests can meet on one register, one held word or one memory word, the outcome is fixed as below. The last column names the bench runs (``tb/runs.txt``) that cover each case.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - bench runs
   * - write and then read of one register, back to back
     - The read returns the written value.
     - ``registers``, ``reset_fabric``
   * - read and then write of one register, back to back
     - The read returns the value before the write.
     - ``registers``
   * - two writes of one register, back to back
     - The second value stands.
     - ``registers``
   * - read of ``STATUS`` right behind a configuration write
     - ``CFG_BUSY`` reads 1.
     - ``registers``
   * - status snapshot landing during a read
     - The read returns the snapshot held at the start of its data phase, whole. No read returns an older snapshot than an earlier read did.
     - ``registers``
   * - write in the ``hclk`` cycle that captures the configuration word, the replay after either reset included
     - The captured word has the old value. The write leaves the configuration dirty, so the next transfer carries it, and the core ends on the registers' values.
     - ``registers``, ``reset_sweep``
   * - write during a core reset
     - The write is accepted, and the replay after the reset carries it.
     - ``reset_sweep``
   * - read of a status register during a core reset
     - The read returns the last snapshot taken before the reset, because no snapshot is taken while the core is in reset.
     - ``reset_sweep``
   * - write of ``FREQ_INIT`` while an earlier write of it is crossing or loading
     - Each transfer loads the word that it carries, in the order written. ``FREQ_WORD`` can show the earlier word for a time and ends on the last word written.
     - ``freq_max_gain``
   * - frequency load and a valid phasor sum in the same core cycle
     - The load wins, and the loop continues from the loaded word.
     - ``freq_max_gain``
   * - configuration change in mid-traffic
     - With the landing on core edge L, ``RUN`` and ``SC_ENABLE`` apply to the group sampled on edge L+1 and ``FREQ_INIT`` loads at F3 on edge L+1. A new gain is first used by the cycle that moves into P1 on edge L+2, because the partition registers its gain port (``cfg_gain_q``). No cycle mixes old and new values.
     - ``freq_max_gain``
   * - SRAM read and write of one address
     - Never occurs, because the read trails the write by 14 words of 64.
     - every run with traffic
   * - core reset in mid-traffic
     - In-flight symbols are dropped, and ``sym_out_valid_*`` is 0 until new symbols are accepted after ``READY``.
     - ``reset_core``
   * - fabric reset in mid-traffic
     - Accepted symbols drain, and the input stops when the replay of ``RUN`` = 0 lands.
     - ``reset_fabric``
   * - reset of either domain, or both, during a configuration transfer
     - The core keeps the whole old word or loads the whole new one, and the replay then brings it to the registers' values.
     - ``reset_sweep``
   * - reset of either domain, or both, during a status transfer
     - The status registers only ever hold whole snapshots. While the core runs, the snapshot that waits in it lands on the first ``hclk`` edge after a fabric reset is released, so a read in the first cycle after the release returns that snapshot.
     - ``reset_sweep``, ``registers``
   * - both resets together
     - The outcome is that of a core reset followed by the replay of the reset values.
     - ``reset_sweep``, ``registers``
   * - write of ``LOCK_CFG`` in the ``hclk`` cycle that captures the configuration word, the replay after either reset included
     - As for every register, the captured word has the old value and the next transfer carries the write. ``ACTIVE_LOCK`` ends on the register's value, and the landing that brings the change clears the count.
     - ``lock_config``
   * - loop closed (``LOOP_EN`` written to 1) while the loop is pulling in
     - The landing clears the count, and counting starts with the next valid sum. Sums above ``LOCK_THR`` keep the count at 0, so ``LOCKED`` rises only after ``LOCK_LEN`` sums in a row within the threshold.
     - ``lock_acquire``
   * - frequency load during a count, a valid sum on the load edge included
     - The load wins. The count is 0 from the load edge L, stays 0 for the 16 edges of the hold, and counts again from edge L+17. A second load during the hold restarts the hold.
     - ``lock_freq_init``, ``lock_acquire``
   * - configuration landing that changes ``LOCK_CFG`` or ``LOOP_EN`` and a frequency load on the same edge
     - The load wins, and the hold starts as for any load.
     - ``lock_freq_init``
   * - configuration landing that changes ``LOCK_CFG`` or ``LOOP_EN`` during a count, with or without a valid sum on the clear edge
     - ``LOCKED`` is 0 from the landing edge. The count is cleared on the next edge, whatever sum arrives there, and counts the sums after it against the new values.
     - ``lock_config``
   * - configuration change while the estimator sleeps (traffic stopped, ``LOCKED`` 1)
     - The landing opens the estimator's gate for one edge. If ``LOCK_CFG`` or ``LOOP_EN`` changed, the count is cleared on that edge and ``LOCKED`` reads 0 until ``LOCK_LEN`` new sums have stayed within the threshold. Other changes leave the count and ``LOCKED`` as they were.
     - ``lock_config``
   * - no valid sum during a count (gaps and idles in the traffic)
     - The count holds, and ``LOCKED`` keeps its value through the idle.
     - ``lock_tracking``, ``lock_config``
   * - core reset during a count
     - Count and hold are cleared, and ``LOCKED`` is 0. The replay loads ``FREQ_INIT``, which starts the hold.
     - ``lock_reset``
   * - fabric reset during a count
     - The core keeps counting until the replay of the reset values lands. Its frequency load clears the count and starts the hold, and ``LOOP_EN`` 0 then keeps the count at 0.
     - ``lock_reset``
   * - drop of ``LOCKED`` between two captures, or on a capture edge
     - The snapshot captured next, or on that edge, shows ``LOCKED`` at 0, even when ``LOCKED`` is back at 1 on the capture edge. Its landing sets ``LOCK_LOST`` if ``STATUS[3]`` holds 1.
     - ``lock_lost_drop``
   * - read of ``STATUS`` whose data phase ends on the ``hclk`` edge that copies a snapshot
     - The read returns the older snapshot and ``LOCK_LOST`` as they were before the edge. If the new snapshot's ``LOCKED`` is 0 while ``STATUS[3]`` holds 1, the set wins over the read's clear and the next read returns ``LOCK_LOST`` at 1. Otherwise the read clears ``LOCK_LOST``.
     - ``lock_lost_read``
   * - write of ``FREQ_INIT``, or a write that changes ``LOCK_CFG`` or ``LOOP_EN``, while ``STATUS`` shows ``LOCKED``
     - ``LOCKED`` drops in the core, and the snapshot that carries the drop sets ``LOCK_LOST`` when it lands, which can be after ``CFG_BUSY`` has fallen. The read that ends the procedure above clears it. A single read as soon as ``CFG_BUSY`` reads 0 can leave it to be set by the write.
     - ``lock_lost_procedure``
   * - fabric reset while ``STATUS`` shows ``LOCKED``
     - The reset clears ``STATUS[3]`` and ``LOCK_LOST``. The snapshot that waits in the core lands first and can show ``LOCKED`` at 1 again. The replay's frequency load then drops ``LOCKED``, and the next snapshot to land sets ``LOCK_LOST``, which the procedure above clears.
     - ``lock_lost_procedure``
   * - fabric reset on the edge that would set ``LOCK_LOST``
     - The reset wins, because no snapshot lands while the fabric reset is asserted. The waiting snapshot lands on the first edge after the release, over a ``STATUS[3]`` of 0, so it sets nothing.
     - none (model test only)
   * - core reset while ``STATUS`` shows ``LOCKED``
     - ``STATUS`` keeps the last snapshot taken before the reset, and ``LOCK_LOST`` keeps its value. The first snapshot captured after the reset shows ``LOCKED`` at 0, and its landing sets ``LOCK_LOST``.
     - ``lock_lost_procedure``

Rows that name ``LOCK_LOST`` describe release 1.2. In release 1.1 the same cases leave ``STATUS[4]`` at 0, and a drop of ``LOCKED`` that recovers between two captures does not show in ``STATUS[3]``.

Partition (``cpr_subcarrier``)
==============================

Every port is on the west edge, in this order from north to south, and every input and output is registered next to its pin.

=====================  =====  ======  ================================================================
port                   dir    width   function
=====================  =====  ======  ================================================================
``sym_in_valid``       in     1       symbols valid (from the input bank)
``sym_in_data``        in     128     four symbols
``core_clk``           in     1       core clock
``core_srst_n``        in     1       synchronous core reset, active low
``freq_word``          in     16      broadcast frequency word
``phasor_valid``       out    1       phase-increment phasor valid
``phasor_re``          out    8       phasor, real part, signed
``phasor_im``          out    8       phasor, imaginary part, signed
``cfg_gain``           in     8       scoring gain, 64 is 1.0
``status_estimate``    out    6       estimate: [5:4] quadrant, [3:0] index
``scan_en``            in     1       scan shift enable and clock-gate test enable
``scan_in``            in     8       chain inputs
``scan_out``           out    8       chain outputs
``sym_out_valid``      out    1       derotated symbols valid
``sym_out_data``       out    128     four derotated symbols
=====================  =====  ======  ================================================================

A group with ``sym_in_valid`` at 1 leaves the partition 19 cycles after it is sampled (P0 to P18). ``phasor_re`` and ``phasor_im`` are 0 in every cycle in which ``phasor_valid`` is 0.
