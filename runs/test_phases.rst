Choice of the test-phase count
==============================

The plan fixes the test-phase count by size: ``TEST_PHASES`` takes the value from 6 to 12 whose partition comes nearest 26,000 placed cells. We synthesized the partition at 6, 7 and 8 test phases with the same script and settings (slow corner, RVT, LVT and SLVT, registers kept by name), and took 6 and 8 through placement and repair.

====  ==================  ===========  =========================  =================  ==========
N     synthesized cells   flops        placed cells without taps  taps               WNS placed
====  ==================  ===========  =========================  =================  ==========
6     25,280              3,182        26,598                     1,692              +16.1 ps
7     26,797              3,390        not placed                                    
8     29,472              3,578        30,873                     1,875              +14.3 ps
====  ==================  ===========  =========================  =================  ==========

Placement adds about 5% to the netlist (repair buffers and tie cells), so 7 test phases would place at about 28,100 cells. Six test phases come nearest the planned 26,000, and ``cpr_pkg`` is set to 6. The step of the test-phase grid is then 15 degrees, and the estimate grid holds 24 steps per turn.

The figures come from ``make synth`` and ``make place`` on the commit that set the count (6) and on its parent (8), with 7 synthesized from a copy of that tree. Timing is before the clock tree, at SS with 5% OCV and 28 ps uncertainty. The reference model's own tests run at 6, 8 and 12 test phases, and its cases follow the package.
