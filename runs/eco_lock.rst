ECO: loop lock indication (release 1.1)
=======================================

Release 1.1 adds the loop lock indication (``LOCK_CFG``, ``STATUS[3]`` ``LOCKED``, ``ACTIVE_LOCK``, ID version 2) as an ECO on release 1.0's routed top. The partition, its views and its GDS are those of release 1.0. The RTL, model, bench and case change is ``eco/lock.patch``, which make applies to a copy of the sources in ``build/eco/src``. The figures below come from the layout that the committed scripts build, and the sign-off figures from the recorded run of ``signoff/marfa_cpr_lock.toml`` (``runs/release_1.1.rst``).

Method
------

* Synthesis of the patched RTL, with the units kept and flattened as for release 1.0 (8,017 cells, 3,180 flops, against 7,595 and 3,056).
* ``scripts/cone_compare.py`` compares the two synthesized netlists point by point: 5,267 of 5,519 common points have the same structure, 229 differ in structure and are proved equal by the SMT solver, and 23 changed: ``read_phase``, ``write_phase`` and ``error_first`` of the slave (offsets 0x1C and 0x44 are now mapped), the estimator's gate enable and 19 bits of ``ahb_hrdata``. 124 registers are new.
* ``scripts/eco_cones.py`` copies the cones of the changed and new endpoints from the new netlist. Where a net of those cones computes what a net of the released routed netlist computes, by structure or by values on 4,096 random patterns proved by the solver, the routed net is reused (238 nets, 30 of them by proof and 6 through a new inverter). The lock copy of the F1 ``sum_im`` register has the F1 register's next-state function, so its inputs are the very nets that feed the F1 register. 464 cells are copied.
* ``flow/lock/edit.tcl`` removes the released cells that only the changed cones read (122; port buffers stay), places the new cells in their units' regions with every released cell locked, gives each new register a clock leaf and scan enable of a released register of its clock root nearby, restitches it into the chain of its clock behind the nearest register whose scan link carries scan data alone, adds 17 spare groups, and routes the touched nets incrementally.
* ``flow/lock/repair.tcl`` repairs slew, setup and hold with released and spare cells untouchable and locked, pads the new scan links to 15 ps of hold at FF with the scan enable lifted, and routes again. ``flow/lock/final.tcl`` fills and writes through release 1.0's final stage.

Two earlier versions of the copy failed and were mended before this one. The first read released cells by their names in the released synthesized netlist; the router's repair had rebuilt inverter trees under the same names, so the copy read the opposite polarity and sign-off's equivalence check failed on 131 registers and 29 outputs. Nets are now reused by what the routed netlist computes. The second moved a buffer that carried both a scan link and functional loads onto a new register's output; scan links are now taken only where they carry scan data alone. A version whose lock copy loaded the F1 sum with its own enable tapped the adder's inner nets and missed setup by 185 ps at the flow's estimate; the copy now shares the F1 register's input.

Placement
---------

.. image:: ../doc/images/lock_change.png
   :alt: the release 1.1 top, added cells red in the two units' regions, spare groups blue along the spine and bands

.. image:: ../doc/images/lock_change_middle.png
   :alt: middle of the spine, the estimator's new cells in the two middle boxes either side of the clock trunk corridor

The new cells stand in the north and middle regions of their units, and the spare groups along the middle of the spine and both bands. The legalizer moved 272 new cells by more than 12 rows (at most 16.5 um) inside the full regions. Incremental global routing of 1,019 nets left an overflow of 128 that its reroute resolved to 3 gcell edges 3 tracks over the adjusted capacity, each with free tracks, and detailed routing ended with 0 violations.

Before and after
----------------

Sign-off figures of release 1.0 (``runs/release_1.0.rst``) and of the ECO's layout, and the worst path of each group by the router's timer on the extracted layouts (``make top-paths``, and the same check on the 1.1 top), which reads a few ps lower than sign-off.

==========================================  ===============  ===============
figure                                      release 1.0      release 1.1
==========================================  ===============  ===============
setup, func, SS, sign-off                   +18.0 ps         +11.1 ps
setup, func, FF, sign-off                   +317.0 ps        +319.4 ps
hold, func, SS, sign-off                    +22.9 ps         +22.9 ps
hold, func, FF, sign-off                    +7.3 ps          +7.3 ps
F0 to F1 (sum and lock copy), SS, timer     +38.2 ps         +2.4 ps
F0 to F1, SS, sign-off                      (not the worst)  +11.1 ps
F1 to F2 (products), SS, timer              +11.0 ps         +15.4 ps
F1 to F2, SS, sign-off                      +18.0 ps         +22.3 ps
F2 to F3 (integrator, word, count), timer   +12.5 ps         +8.3 ps
crossing words, SS, timer, of 941 ps        +438.5 ps        +264.2 ps
AHB inputs / outputs, SS, timer             +440.5 / +307.8  +345.7 / +168.3
cells of the top, without fill              18,935           19,682
of them spare cells                         0                204
cells added, removed, moved, resized        (start)          869, 122, 0, 0
nets rerouted                               (start)          1,843
routed wire length                          754.3 mm         769.9 mm
==========================================  ===============  ===============

The F0 to F1 path is now the top's worst, because the lock copy's input pins load the last cells of the F1 sum, as the specification says it would. The crossing word into ``lock_changed`` (the held ``LOCK_CFG`` compared with the core's copy) is the new worst crossing, with 264 ps of its 941 ps bound left. Every group meets in both modes at both corners (``build/checks/marfa_cpr_lock/top``).

Not checked here
----------------

The ECO keeps the clock tree as it was and hangs the new registers on existing leaves, so the tree's skew is judged by the clock skew report (``make clock-skew``) and sign-off, not rebuilt. The spare cells are not simulated.
