Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV and 28 ps setup uncertainty, and hold at FF unless the row says otherwise. Area is the placed standard cells without taps and SRAMs, or the netlist area at synthesis (SRAMs included). Overflow is the global router's at the end of its rounds, DRC the detailed router's violation count.

==============================  =========  =========  ========  ========  ==========  ========  ===  ==========  =========================
run                             level      stage      WNS (ps)  TNS (ps)  hold (ps)   overflow  DRC  area (um2)  record
==============================  =========  =========  ========  ========  ==========  ========  ===  ==========  =========================
first synthesis, N = 8          partition  synthesis                                                 4,408       test_phases.rst
placement, N = 8                partition  repair     +14.3     0         not run                    4,311       test_phases.rst
synthesis, N = 6                partition  synthesis                                                 3,855       test_phases.rst
placement, N = 6                partition  repair     +16.1     0         not run                    3,722       test_phases.rst
first route, N = 6              partition  final      +1.3      0         +5.0        0         0    3,896       partition_first_route.rst
first sign-off                  partition  sign-off   +3.5      0         +4.5        0         0    3,896       partition_first_route.rst
sign-off pass                   partition  sign-off   +3.5      0         +4.5        0         0    3,896       partition_signoff.rst
first placement                 top        repair     +15.0     0         +22.3 (SS)                 2,381       top_first_place.rst
first route                     top        final      +18.5     0         +7.1        1,339     0    2,494       top routed (c5229b7)
flat timing before rebudget     both       flat       +0.6      0         +9.6                                   flat_timing.rst
rebudget, route                 partition  final      +26.2     0         +8.3        1         0    3,799       rebudget_signoff.rst
rebudget, sign-off              partition  sign-off   +29.9     0         +8.2        1         0    3,799       rebudget_signoff.rst
rebudget, route                 top        final      +8.7      0         +6.6        1,715     0    2,341       rebudget_signoff.rst
rebudget, sign-off              top        sign-off   +4.0      0         +6.3        1,715     0    2,341       rebudget_signoff.rst
flat timing after rebudget      both       flat       +8.7      0         +6.6                                   rebudget_signoff.rst
loads 1.7 to 30 fF, route       partition  final      +20.9     0         +8.3        0         0    3,797       ahb_move.rst
loads 1.7 to 30 fF, sign-off    partition  sign-off   +30.5     0         +8.2        0         0    3,797       ahb_move.rst
AHB move, route                 top        final      +11.0     0         +7.6        40        0    2,444       ahb_move.rst
AHB move, sign-off              top        sign-off   +18.0     0         +7.3        40        0    2,444       ahb_move.rst
flat timing, final layouts      both       flat       +11.0     0         +7.6                                   ahb_move.rst
release 1.0, make signoff       both       sign-off   +18.0     0         +7.3        40        0    2,444       release_1.0.rst
gate bench, mutants             both       sign-off                                                              testbench_gates.rst
clock skew, final layouts       both       flat                                                                  clock_skew.rst
ECO lock, edit and repair       top        final      +2.4      0         +7.4        3         0    2,551       eco_lock.rst
ECO lock, sign-off              top        sign-off   +11.1     0         +7.3        3         0    2,551       eco_lock.rst
release 1.1, make signoff       both       sign-off   +11.1     0         +7.3        3         0    2,551       release_1.1.rst
metal change, leaf of F0 flops  top        final      -0.2      -0.2      +7.4                  0    2,551       eco_lossflag.rst
metal change, one route round   top        sign-off   +8.3      0         +7.3                  4    2,551       eco_lossflag.rst
metal change, checked rounds    top        final      +2.4      0         +7.4                  0    2,551       eco_lossflag.rst
metal change, sign-off          top        sign-off   +11.2     0         +7.3                  0    2,551       eco_lossflag.rst
release 1.2, make signoff       both       sign-off   +11.2     0         +7.3                  0    2,551       release_1.2.rst
low power, ring alone           partition  hold       -5.4      -5.4      +6.1                       3,810       lowpower.rst
low power, ring, tree 40 ps     partition  hold       +22.6     0         +7.0                       3,810       lowpower.rst
low power, set of 2 changes     partition  sign-off   +16.3     0         +8.2                  0    3,835       lowpower.rst
low power, release build        partition  final      +11.4     0         +7.3                  0    3,848       lowpower.rst
low power, sign-off             partition  sign-off   +15.8     0         +7.1                  0    3,848       lowpower.rst
==============================  =========  =========  ========  ========  ==========  ========  ===  ==========  =========================
