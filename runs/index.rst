Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV and 28 ps setup uncertainty unless the row says otherwise; hold is at FF. Overflow is the global router's, DRC the detailed router's violation count.

=========================  ==========  ============  ========  =========  ========  ========  =====  ==========  ==========================
run                        level       stage         WNS (ps)  TNS (ps)   hold      overflow  DRC    area (um2)  record
=========================  ==========  ============  ========  =========  ========  ========  =====  ==========  ==========================
first synthesis, N = 8     partition   synthesis                                                     4,408       test_phases.rst
placement, N = 8           partition   repair        +14.3     0          not run                    4,311       test_phases.rst
synthesis, N = 6           partition   synthesis                                                     3,855       test_phases.rst
placement, N = 6           partition   repair        +16.1     0          not run                    3,722       test_phases.rst
=========================  ==========  ============  ========  =========  ========  ========  =====  ==========  ==========================
