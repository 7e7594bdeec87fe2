=============
Design review
=============

The implementation plan was reviewed before any design work by reviewers who had no part in writing it. They were given only the statement of work and the plan, and each worked concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across the partition boundary and both corners, the clock and power plans, and the hazards of the design itself. They recomputed the plan's budgets and reported only faults they could show with a failing case. Each finding was checked against the plan before it was fixed, and the fixes are in the specification and the locked limits. A second reading of the corrected plan found four more cases (S1 to S4).

Bench runs are runs of ``tb/marfa_cpr_tb.sv`` with the ``+test=`` name given. The model tests are those of the reference model (``model/tests``). A status of *written* means the covering test or script is in the repository, and its results are in ``runs/`` and the README. *Planned* means the covering run has not been built yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A bank, P0 or the estimator clocked behind a gate that its own valid drives keeps valid at 1 after a burst ends. The partition then sees the last group again in every cycle, the estimator integrates a stale phasor, the outputs repeat and the root gate never closes.
     - high
     - Every valid bit is on a free clock, and only data registers sit behind valid gates. The estimator's gate stays open while any phasor valid is in flight in its stages.
     - * ``+test=gaps`` (single-cycle gaps and long idles, outputs and frequency word against the model)
       * ``+test=idle`` and the idle power run
     - written, idle power run (1.2% of full load)
   * - R2
     - The core reset pulses after traffic has stopped and the root gate has closed. The synchronous reset never reaches the gated registers, so accumulators, window and estimate keep their old values. At power-up the root enable is unknown.
     - high
     - The registered reset is ORed into every gate enable, and the minimum reset length gives every gated register an edge in reset.
     - * ``+test=reset_core`` (after a long idle, with a new initial word)
       * ``+test=reset_sweep`` (minimum length, random start state)
       * ``tests/four_state_tb.sv``
     - written
   * - R3
     - A two-stage synchronizer on the AHB reset holds the slave in reset for two ``hclk`` cycles after release, so a write in the first cycle is answered OKAY and lost.
     - high
     - The system releases ``ahb_hresetn`` synchronously to ``hclk``, as AHB-Lite requires, and the slave uses it directly as a synchronous reset.
     - * ``+test=reset_fabric`` (write and read in the first cycle after release)
     - written
   * - R4
     - ``ahb_hresetn`` falls while the core loads a held configuration word and clears it, so the core takes a mixture of old and zero bits. After a core reset alone nothing resends the configuration, and the core runs on defaults while reads show programmed values.
     - high
     - The held word has no reset, and either reset clears only request and acknowledge. After either reset the ``hclk`` side replays every configuration register.
     - * ``+test=reset_sweep`` (each domain reset in each cycle of a transfer, behaviour checked against the registers read back)
       * ``+test=registers``
     - written
   * - R5
     - With 6 test phases an 8-bit binary estimate spans 256 steps, which is 240 degrees. It wraps to 0, unwraps to 254 and back, and the outputs alternate between two wrong phases. 12 phases fail the same way.
     - medium (high for N other than 8)
     - The estimate is held modulo a full turn as quadrant and index, and a table of 4N angles converts it.
     - * model test, phase ramp over several turns at N = 6, 8 and 12
       * ``+test=workload`` at the built N
     - written
   * - R6
     - Noise-free DP-QPSK at 0.7 or 1.4 lattice units scores its minimum at index 4, 45 degrees off. An equalizer output 3 dB off rotates every output by 45 degrees.
     - high
     - The lattice unit is fixed at 64 LSB after the gain stage, and a gain register for each subcarrier scales the scored symbols.
     - * ``+test=amplitude`` (nominal and plus and minus 20%)
       * model amplitude test
     - written
   * - R7
     - A window of cycles t-4 to t+3 is centred on symbol 4t-1, 2.5 symbols behind cycle t. The plan also put the estimate three cycles after the score where its stage table needs five.
     - medium
     - The window runs from symbol 2 of cycle t-4 to symbol 0 of cycle t+4 (centre 4t+1). The stage table was corrected, which makes the data path 21 cycles.
     - * every bench run, compared bit for bit with the model
       * ``+test=workload`` (``FIGURE latency_cycles``)
       * ``+test=scoring`` (directed phase steps of 15 to 45 degrees, each seen at the cycle the window centre crosses it)
     - written
   * - R8
     - Window stages gated by stage valid take the wrong cycle's valid. After a burst, an idle and a new burst, the first estimates mix the scores of both bursts, can be 45 degrees off, and give the estimator a false frequency error.
     - medium
     - Window, minimum, unwrap and SRAM pointers run on every edge of the root gate, which stays open until the pipeline has drained. Each estimate carries its cycle's valid, and ``phasor_valid`` needs cycles t and t-1 valid.
     - * ``+test=gaps`` (burst, idle, burst at a different phase)
     - written
   * - R9
     - The kit's placeholder SRAM Liberty charges 1.345 pJ on every edge of both clocks, about 5.7 mW, and sign-off adds the 1.2 mW on top. The 16 SRAMs then count about 110 mW.
     - high
     - The flow and sign-off read a run-time copy of the SRAM Liberty with its power groups removed and its timing unchanged.
     - * first partition sign-off (macro power 2.46 mW for the two SRAMs)
     - run, met
   * - R10
     - At an estimated 1.3 to 1.8 W/mm2, one source point per bump on a 50 um pitch gives about 2.7% drop at the top, over a 2% share.
     - high
     - The limit is split 0.5% to the partition and 2.5% to the top, and the limits are locked so. Each bump is a 16 um pad with a source on every M9 strap of its rail under it.
     - * first partition sign-off (IR drop)
       * top sign-off (IR drop)
     - run, met: partition 0.411% of 0.5%, top 1.73% of 2.5% with the bump model (``runs/rebudget_signoff.rst``)
   * - R11
     - With 55% of the period outside the partition, a far-row input (north bank to ``u_sc3``, about 450 um) needs 550 to 600 ps against 518. A root gate enabled straight from ``sym_in_valid`` leaves the tree at most 275 ps.
     - medium
     - Symbol, frequency and phasor ports get 75% of the period outside. The root gate's enable comes from registers only, and the input register is clocked ahead of the root gate.
     - * flat timing in all eight placements at both corners, before and after the rebudget
     - run before and after the rebudget and on the final layouts: every group meets its budgets in all eight placements at both corners, smallest budget slack +23.6 ps early and +41.1 ps late (``runs/ahb_move.rst``)
   * - R12
     - About 1,200 wires cross the spine at its middle, against about 820 usable vertical tracks beside the estimator and the AHB slave.
     - medium
     - Symbol buses run on M7 over their own column, with repeaters in the bands and channels. Channels are 10 um. The spine keeps the control, frequency and phasor wires.
     - * first top global route (overflow and congestion map)
     - run, met: after the AHB move global routing ends 40 tracks over the adjusted capacity (1,715 before), detailed routing has no violation and no detour (``runs/ahb_move.rst``)
   * - R13
     - The locked cell ceilings (52,000 and 28,000) would pass netlists far above the planned size, and the 18-cycle loop bound has no locked goal.
     - high (as reported)
     - No change to the ceilings, because synthesis settings alone move the count by half. The size is held by setting ``TEST_PHASES`` to come nearest 26,000 placed cells and by our own count. The loop latency cannot be resolved at the ports, so no bench goal is locked and it is measured inside.
     - * cell count at every synthesis, recorded in ``runs/``
       * ``tests/loop_latency_tb.sv`` (``FIGURE loop_latency_cycles``)
     - run (``runs/test_phases.rst``, run records), test written
   * - R14
     - Two SRAMs stacked with their pins toward the edge take 56 um, more than the middle third of a 116 um edge.
     - low
     - The SRAMs are stacked across mid-height, and each pin group keeps 30 um of edge.
     - * first partition sign-off (floorplan, pin sides)
     - run, met
   * - R15
     - The loop gain and its format are not defined. With about 19 cycles of effective delay, an integral gain above about 0.2 word LSB per phasor-sum LSB oscillates.
     - medium
     - The integrator carries fraction bits below the 16-bit word, and the specification derives the gain ranges (KI 1 to 32, KP 0 to 64).
     - * ``+test=freq_min_gain`` and ``+test=freq_max_gain``
       * model test, loop tracking at the gain extremes
     - written
   * - S1
     - During a pause in valid the window empties, every test phase scores zero and the minimum falls to index 0. The free-running unwrap moves half a quarter turn towards it, picking a side, and moves again when traffic resumes, which leaves the output 90 degrees off.
     - high
     - The estimate and its step change only when their own cycle is valid, and hold otherwise, also while the partition sleeps.
     - * ``+test=gaps`` (pauses at every index, checked against the transmitted symbols)
       * model test of pauses
     - written
   * - S2
     - After a core reset alone, symbols were accepted before the configuration replay landed. They were processed with reset gains and word, and were still marked valid once the output mask opened.
     - high
     - The input bank accepts nothing until ``READY``, which rises exactly 4 cycles after the first replay lands and at most 40 core cycles after ``core_rst_n`` rises. ``READY`` is readable in ``STATUS``.
     - * ``+test=reset_core``
     - written
   * - S3
     - The initial frequency word could not load, because the estimator's clock was gated off when the replay delivered it and the partitions' word registers were behind closed root gates. Large offsets then never acquire.
     - high
     - The estimator's gate opens for a frequency load, each partition's word register is on its free clock, and ``READY`` waits for the word.
     - * ``+test=freq_init`` (1/64 turn per symbol programmed)
     - written
   * - S4
     - Balancing the output bank's clock with the partitions' clock latency (about 455 ps at SS) leaves under 40 ps of the 493 ps that the 420 ps output budget allows from the ``core_clk`` port.
     - high
     - The output bank is clocked from an early tap outside the partition balancing, and outputs are budgeted from the ``core_clk`` port with insertion delay and OCV. The skew is charged to the partition-to-bank paths.
     - * top clock tree and flat timing, with the first top route
     - built in the top's tree, checked by top sign-off slack and flat timing

   * - A1
     - The mouth of the west middle channel by the spine must pass 258 turning ends of ``u_sc1``'s output and ``u_sc2``'s input buses, 88 AHB wires and 3 clock and reset wires, about 349 against some 340 horizontal tracks. Global routing ended 1,715 tracks over, and about 20 nets were led 250 um round and broke the slew limit.
     - high
     - The AHB-Lite pins (``hclk``, ``ahb_*``) stand on the west edge beside the north band, and the slave with the ``hclk`` side of both crossings at the north end of the spine. Only ``core_clk``, ``core_rst_n``, ``scan_en`` and ``scan_in[34:0]`` enter at the middle channel.
     - * top global route: overflow and congestion map of every west mouth and the north band
       * whole top sign-off (``electrical``)
       * AHB paths, crossing words and the ``hclk`` chain timed in both modes after the move
     - run, met (``runs/ahb_move.rst``)
   * - A2
     - With A1 alone the upper west mouth carries 129 + 129 turning wires and 71 scan inputs, 329 against about 340 tracks over some 38 um of the channel, and becomes the worst place.
     - medium
     - ``scan_en`` and ``scan_in[34:0]`` enter at the middle mouth, ``scan_in[69:35]`` at the upper and ``scan_out`` at the lower, about 296, 293 and 328 wires.
     - * same global route and congestion map
       * top floorplan check (pin sides and groups)
     - run, met (``runs/ahb_move.rst``)
   * - A3
     - The top's worst setup path (+4.0 ps, with 45 ps of skew against it) runs from the configuration receiver to the estimator. Once the ``hclk`` side moves 220 um north, the receiver's registers lie between a net to the north and a net to the estimator, and nothing holds them at the middle, so a drift of about 5 um makes the path fail.
     - medium
     - The configuration receiver, the status sender and the reset controller stay modules through synthesis and are held in one region with the estimator at the spine middle. The crossing words take the 220 um inside their 941 ps bound.
     - * top floorplan check of the unit regions, seen to fail on a receiver register moved north
       * worst path of the top and crossing slack after the move
     - run, met (``runs/ahb_move.rst``)
   * - A4
     - The plan sent the AHB wires along the north band's inner rows, which give about 200 tracks, while the band's west half carries about 327 wires at its worst cut with AHB.
     - low
     - The AHB wires use the whole band, about 400 tracks.
     - * same global route and congestion map
     - run, met (``runs/ahb_move.rst``)

   * - L1
     - At 6 test phases a single partition that moves its estimate by one index puts ``PH_IM[1]`` = 33 into ``sum_im``. When the loop tracks a residual of 0.5 word LSB the estimates keep moving, so a threshold under 33 clears the count at every such step, and at ``LOCK_LEN`` = 64 a tracking loop reads ``LOCKED`` = 0 in a large share of polls.
     - medium
     - ``LOCK_THR`` is set in estimate steps. The specification derives its reset value, ``2*PH_IM[1]``, and its useful minimum, ``PH_IM[1]``, from the step size and the steps that arrive in one sum in steady tracking, and ``LOCKED`` must stay 1 through steady tracking at the reset values. The model shows a step in 11 to 15% of the sums, more often than the review assumed, and a threshold under ``PH_IM[1]`` then keeps ``LOCKED`` at 1 in 5% of the cycles at most.
     - * ``+test=lock_tracking`` (residual of a fraction of a word LSB, long run, reset values)
       * ``+test=lock_acquire``
       * ``model/tests/test_lock_tracking.py`` at N = 6, 8 and 12
     - run, met (bench at the release 1.1 sign-off, ``runs/release_1.1.rst``)
   * - L2
     - A wrong ``FREQ_INIT`` is written while the loop is locked at ``LOCK_LEN`` = 8. The load clears the count at F3, but the sums still in the pipeline were scored with the old word, so ``LOCKED`` comes back 8 cycles later and stays up until the first sum of the new word arrives.
     - medium
     - A load clears the count and holds it at 0 for 16 edges, until the first sum scored with the loaded word reaches F3 on the 17th edge after the load. The estimator's gate stays open while the hold runs.
     - * ``+test=lock_freq_init`` (``LOCK_LEN`` 1, 8 and 255)
       * ``+test=lock_reset``
       * ``model/tests/test_lock_load.py``
     - run, met (bench at the release 1.1 sign-off)
   * - L3
     - With ``LOCKED`` = 1, traffic stops and the estimator's gate closes. A write of ``LOOP_EN`` = 0 or of a smaller ``LOCK_LEN`` then lands behind the closed gate and its clear is lost. If ``LOCKED`` were set only when the count equals ``LOCK_LEN``, a count already past the new length would never set it.
     - medium
     - Every configuration landing opens the estimator's gate for the next edge, and a landing that changes ``LOCK_CFG`` or ``LOOP_EN`` clears the count there. ``LOCKED`` is the count at least ``LOCK_LEN``, with ``LOCK_LEN`` nonzero.
     - * ``+test=lock_config`` (loop opened, length lowered and threshold changed during an idle with ``LOCKED`` = 1, compared with the model when traffic returns)
       * ``model/tests/test_lock_config.py``
     - run, met (bench at the release 1.1 sign-off)
   * - L4
     - The compare adds load to the F1 ``sum_im`` register, which starts the top's worst path, to the F2 products (+18.0 ps). Synthesis merges a second register that has the same input, and a fresh synthesis of the whole estimator leaves the multiplier's placement to legalization.
     - medium
     - The compare reads a duplicate of the F1 ``sum_im`` register that synthesis keeps. The ECO keeps every release 1.0 cell whose cone is unchanged and rebuilds only the cones of new and changed registers. The specification states the F0 to F1 slack that carries the added load.
     - * ECO sign-off: estimator path slack before and after
       * ECO sign-off: ``[frozen]`` figures
     - run, met: F0 to F1 +11.1 ps and F1 to F2 +22.3 ps at sign-off; 0 cells moved, 0 resized, 122 removed, all in changed cones (``runs/eco_lock.rst``)
   * - L5
     - The spare cells, about 200, have no function, against the rule that every cell serves the function, and they lie outside the changed units' regions.
     - low
     - Not adopted. Spare cells are physical resources for a later change in metal only, not logic added to reach a size. They lie outside the regions on purpose, are counted apart from the top's cells, and the ``[frozen]`` table counts them as added cells.
     - * cell count with and without spare cells in the run record
     - run: 19,682 cells with the 204 spare cells, 19,478 without (``runs/eco_lock.rst``); no change in metal only has used them yet

Rows A1 to A4 come from the review of the move of the AHB-Lite pins and slave, which followed the first routed top. One reviewer who had no part in the change read the statement of work, the plan and the top's run records, and each finding was checked against them before it was fixed. The same review found the AHB timing (about 300 ps of the 972 ps inside each way), the crossing bound, the resets, chain 5 in shift mode, the spine's vertical tracks and the channel and layer limits sound after the move.

Rows L1 to L5 come from the review of change 1, the loop lock indication of release 1.1, which worked cases through the plan's section on the change before it was built. Each finding was checked against the plan and the specification before it was fixed.

Review of change 2
==================

Change 2 is the loss-of-lock flag of release 1.2, made in metal only on release 1.1's top. One reviewer who had no part in it read the statement of work, the plan, release 1.1's specification, interface, status and slave RTL, its ECO patch and the spare cell notes. Each finding was checked against the plan and the specification before it was fixed. The same review found the capture logic, a read on a landing edge, the core reset, the unknown states, the spare count and the chain lengths sound.

The model tests named here are in ``model/tests/test_lock_lost.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - M1
     - ``STATUS`` shows ``LOCKED``. Software writes ``FREQ_INIT`` and reads ``STATUS`` once ``CFG_BUSY`` is 0. The snapshot that carries the drop lands a period later, so the read clears nothing and the next poll finds ``LOCK_LOST`` set by the software's own write. After a fabric reset while locked, the waiting snapshot shows ``LOCKED`` again and the replay's load then sets the flag.
     - medium
     - The specification and the interface give the procedure. After a write that drops ``LOCKED`` (``FREQ_INIT``, a change of ``LOCK_CFG`` or ``LOOP_EN``) and after a fabric reset, software waits until ``CFG_BUSY`` reads 0 and then reads ``STATUS`` until ``LOCKED`` reads 0 or ``LOCK_LOST`` reads 1. That read clears the flag. Both cases are in the interface's table of requests that meet.
     - * ``+test=lock_lost_procedure`` (``FREQ_INIT`` write while locked and fabric reset while locked, each followed by the procedure; core reset while locked sets the flag)
       * ``+test=lock_lost_drop`` (a later loss: drop of ``LOCKED`` between captures and on the capture edge, ``LOCK_LEN`` 1)
       * ``+test=lock_tracking`` (steady tracking at the reset values also keeps ``LOCK_LOST`` at 0)
       * model tests ``test_freq_init_write_without_procedure``, ``test_procedure_after_write`` (``FREQ_INIT``, ``LOCK_CFG``, ``LOOP_EN``), ``test_procedure_after_fabric_reset``, ``test_core_reset_sets_at_next_landing``, ``test_drop_between_captures``, ``test_drop_on_capture_edge``, and ``test_no_loss_in_steady_tracking`` at N = 6, 8 and 12
     - written, met: the three bench runs and ``lock_tracking`` pass on the 1.2 RTL and on the 1.2 netlists at sign-off; 14 model tests pass
   * - M2
     - The ECO and its ``[frozen]`` start are both the rebuilt top of release 1.1. A tool or library change that moves one repair buffer or filler in the rebuild would pass ``[frozen]``, yet the metal of release 1.2 would no longer fit the base layers of release 1.1.
     - medium
     - Release 1.1's top gets a committed digest (placement without dates, netlist, GDS base layers), as the partition has. The ECO checks the rebuilt start against it and stops before its first edit if they differ.
     - * the digest check of release 1.1's top in ``make signoff``, seen to fail once on an altered start
     - written, met: ``make lock-unchanged`` passes before the edit, and ``make lock-unchanged-bad`` fails on a moved cell, a moved instance and a changed cell shape (``runs/eco_lossflag.rst``)
   * - M3
     - The plan let ``LOCK_LOST`` take the nearest ``hclk`` leaf. Most flops at the north end sit below the status or configuration gate, so the flag would be clocked only on landings, and the clear of a read between landings would find no edge.
     - low
     - ``LOCK_LOST`` takes a leaf of the free ``hclk`` branch, never one below a gate. The core flop takes a leaf of the ungated ``core_clk``.
     - * equivalence at sign-off
       * ``+test=lock_lost_read`` (a read clears, a read on the copying edge, a read between landings clears)
       * model tests ``test_receiver_rules``, ``test_read_between_landings_clears`` and ``test_set_and_clear_on_one_edge``
     - written, met: equivalence passes at sign-off with the flag flop on ``hclk_free_delay_net9538``; ``lock_lost_read`` passes, and fails on an RTL copy with the flag clocked only on landings
   * - M4
     - The top's floorplan check compares the chain walk with the scan flops not named ``spare_``. The two spare flops keep their names in a change in metal only, so the walk finds two more flops than expected and fails.
     - low
     - The check excludes only the spare flops whose scan input is still tied, and counts a spare flop as a chain member once its scan input is connected.
     - * the top floorplan check on the 1.2 top, and its bad input
     - written, met: the top floorplan check passes on the 1.2 top (3,178 of 3,178 scan flops, 2 live spares counted), and ``make check-floorplan-top-spare-bad`` fails as it must

Review of change 3
==================

Change 3 is the lower-power partition of release 1.3, built again at the same function, clock, budgets and abstract under release 1.2's top. One reviewer who had no part in it read the statement of work, the plan, and release 1.2's window accumulator, gating and partition RTL, physical plan, budgets, clock skew, flat timing and idle ratio records. Each finding was checked against the plan and the records before it was fixed. The same review found the ring equal to the shift register cycle by cycle, scan shift through the gates' test enable, the chain lengths, the idle ratio, the abstract and the top's port skew sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - P1
     - The locked workload runs at 34.006 GBd, so valid is 1 on every edge and every stage gate is open. Gating registers that hold a value saves little (the frequency word and gain, 24 flops, about 0.03 mW). The ring's clock pins alone give about 0.59 mW, a third of the 1.72 mW needed, and no lever for the rest is sized.
     - medium
     - The levers are data switching, the clock tree and downsizing, ordered by a breakdown of release 1.0's power by unit and kind. 15.0 mW is a stretch goal, set in the sign-off configuration before the run, and a miss after three sets of changes stays pending with its best figure and cause.
     - * ``make power-breakdown`` on release 1.0's sign-off table, and its bad inputs
       * the table of changes in ``runs/lowpower.rst``
     - written, met: the breakdown ordered the changes (the output derotator, not the test-phase array, led), and the partition signs off at 14.882 mW against the goal of 15.0 mW (``runs/release_1.3.rst``)
   * - P2
     - ``tests/gating_tb.sv`` knows only the root, input, stage and top gates. The first ring entry gate is a gate that the specification does not describe, so the gating bench fails, and with it every mutant run.
     - medium
     - Every new gate and its enable is in the specification's gating section and in the gating bench: a window entry opens exactly when the ring pointer names it or the registered reset is set, and a phase entry exactly when ``v1`` is 1 and its pointer names it, or in reset.
     - * the gating bench on the 1.3 RTL (extra bench of ``signoff/cpr_subcarrier_lowpower.toml``)
       * ``make ring-gating-bad`` and ``make delay-gating-bad`` (entry gates tied open)
     - written, met: the gating bench passes on the 1.3 RTL (285 gates, 0 errors) in the sign-off's extra bench, and fails on either ring's entry gates tied open
   * - P3
     - Measured at placement against release 1.0's activity, the ring's new nets have none, so the timer clocks its 480 sinks at the full rate and shows no saving, and there is no clock tree to judge the tree lever.
     - medium
     - Each change is measured on a gate-level run of the locked workload on its own netlist behind the clock tree, by sign-off's method (``make stage-power``).
     - * the rows of ``runs/lowpower.rst``, each from its own netlist and activity
       * ``make stage-power-bad``
     - written, met: seven rows, each from its own netlist at ``hold``; the pair history ring alone cost 0.13 mW there until the tree bound was raised
   * - P4
     - The insertion window rested on release 1.0's budget slack, while the top that takes the new partition is release 1.2's, whose lock change rebuilt the units that drive the frequency, configuration and reset ports. The least early slack on the 1.0 layouts was ``scan_in`` at +23.6 ps.
     - low
     - The window is sized from the smallest budget slack per group on release 1.2's layouts (``doc/physical.rst``, insertion window of a new partition): at most 36.8 ps later and 30.5 ps earlier at SS, 8.3 ps later and 39.0 ps earlier at FF.
     - * flat timing with the budget slack per group on the 1.2 layouts and on the 1.3 layouts
       * ``make clock-skew`` against the window, and ``make clock-skew-window-bad``
     - written, met: ``make clock-skew`` passes the window at SS and FF on the 1.3 layouts with the 1.3 clock tree, and the least budget slack in flat timing is +10.9 ps (``runs/release_1.3.rst``)

Architectural changes made later get the same review before they are built, and their cases are added here.
