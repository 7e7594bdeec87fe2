RTL freeze
==========

The RTL is frozen at commit a61daa0, the commit that set ``TEST_PHASES`` to 6. No file under ``rtl/`` has changed since. Any later RTL change needs a reason from a report, a review finding or a failing test, and is made as an ECO patch on the frozen design.

The runs that the freeze rests on, all on that RTL:

* The partition's whole sign-off passes (``runs/partition_signoff.rst``), with gate-level simulation, equivalence and the RTL comparison of the final netlist.
* The top's whole sign-off passes every check but its run record (run C of ``runs/top_first_route.rst``).
* Coverage by the testbench is 99.9% of lines and 99.8% of branches (``signoff run ... --only coverage`` on the top, which CI repeats at every landing).
* The mutant checks catch 29 of 30 and 15 of 20 at the partition, 28 of 30 and 17 of 20 at the top. The survivors are listed in the run records with the reason no output can show them.
* Flat timing across both levels passes in both modes at SS and FF (``runs/flat_timing.rst``).

None of these runs called for an RTL change. The rebudget of the partition's ports changes constraints only.
