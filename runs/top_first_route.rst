First routed top
================

The top ``marfa_cpr`` was taken from its repaired placement through the clock tree,
post-tree repair, hold repair, global and detailed routing, two ECO rounds on extracted
wires, fill and the GDS, merged with the eight routed partitions. ``make top THREADS=8``
builds it in about eight minutes on top of the routed partition, whose own whole
sign-off says PASS on the same GDS. The flow is repeatable: a rebuild from the scan
stitch after a change of comments only gave the same DEF byte for byte.

What ran
--------

* ``make top THREADS=8``: synthesis through ``final``, the GDS merge and ``routed.png``.
* ``signoff run signoff/marfa_cpr.toml -j 8 --out build/signoff/marfa_cpr``, three times
  (runs A, B and C below), about 30 minutes each, with the fixes between them. A fourth
  whole run with ``--record`` followed on the same DEF and GDS, with the bump feed points
  for the drop analysis, and wrote the top's rows into ``runs/signoff.csv``.
* ``--only power,ir`` with the bump feed points, on the layout of run C.
* Between layouts, ``--only timing`` once, and a timing session of OpenROAD on the final
  DEF with the flow's SPEF, to read slews as sign-off computes them.

Clock tree
----------

``core_clk`` enters at the middle west channel. Two buffers take it along the channel to
a hub at the spine middle, and a trunk runs from there north and south with a buffer at
each partition row. Each row has a tap of its own for the clock pins of its two
partitions, which face each other across the spine. The spine tap, the two bank branches
and both trunks are the hub's loads. The trunk and the bank branches are built of SLVT
buffers, the rest of the tree of the LVT clock buffer of the partition. The tree builder
works only below the spine tap, below the clock gates and on ``hclk``. Each bank tap drives
the eight gates and eight valid registers of its band itself, one level less than a tree.

Balancing is done by delay cells and clock buffers in front of the taps that come early,
measured on estimated wires at SS:

==============================  ==============  ============  ======================
branch                          sinks           latency (ps)  padding
==============================  ==============  ============  ======================
partition clock pins, rows 0-3  8 pins          172 to 181    2 cells each, rows 1, 2
spine tap                       574 registers   403           5 cells
input bank                      1,032           279           none
output bank                     1,032           297           1 cell
``hclk``                        426             198 to 200    at the leaves
==============================  ==============  ============  ======================

The spine aims at the mean arrival at the partition pins plus the partition's own clock
latency, which its slow view states as the mean of ``min_clock_tree_path`` and
``max_clock_tree_path`` (233 ps at the 16 ps slew of the row taps). The spine then lies
6 ps short of its aim of 410 ps, within the 12 ps step of the padding.

The banks hang on branches of their own from the hub, outside this balancing, as case S4
of the review requires. The outputs must meet their 420 ps budget counted from the
``core_clk`` port, which leaves 941 - 420 - 28 = 493 ps for the output bank's insertion
delay with the 5% late derate, its clock-to-output, the inverter behind ``QN`` and the
port buffer. The final stage reports this on extracted wires::

  output budget from the core_clk port: worst slack 31.0 at sym_out_data_3[40]

The timer keeps one reference pin for both sides of a port's delay, so the SDC states
every port against the mean arrival, as sign-off reads it, and the flow adds the setup
form from the port when it reads the constraints (``read_constraints`` in
``flow/top/settings.tcl``). Sign-off therefore times ``sym_out_*`` against the mean and
shows some 350 ps of slack there, and the 31 ps above is the figure that S4 asks for.

The output bank stands one clock buffer (16 ps) behind the input bank. Hold at the ports
counts from the mean arrival, and with 5% derates on a 200 ps clock at FF the input
registers need about 25 ps of clock before the mean, the output registers less. Port
skew at sign-off is 36.0 ps against the limit of 47.05 ps (5% of the period), at the
input bank.

Figures by stage
----------------

Setup is at SS and hold at FF, in ps, up to ``cts_repair`` at SS alone. Up to
``route_global`` the wires are estimated, from ``route_detail`` on they are extracted.
Cells leave out taps, fill and the partitions. Overflow is the global router's, in tracks
over the capacity left after the 25% adjustment.

==============  =======  =======  ==========  ========  ===  ======  ==========
stage           WNS      TNS      hold WNS    overflow  DRC  cells   area um2
==============  =======  =======  ==========  ========  ===  ======  ==========
repair          +73.4    0        +22.3 (SS)                 15,014  2,136.6
cts             -53.6    -1,080   -14.6 (SS)                 15,232  2,185.7
cts_repair      +9.9     0        -14.2 (SS)                 15,260  2,184.9
hold            +9.9     0        +7.4                       16,541  2,284.4
route_global    -9.2     -16.7    +6.4        1,339          17,037  2,313.2
route_detail    +18.5    0        +4.8                  0    17,037  2,313.2
eco             +18.5    0        +7.1                  0    17,466  2,335.9
eco_drive       +18.5    0        +7.1                  0    17,572  2,342.3
final           +18.5    0        +7.1                  0    17,572  2,342.3
==============  =======  =======  ==========  ========  ===  ======  ==========

Global routing prices the bus segments over the partitions at 31 to 35 fF, against 20 to
22 fF once they are routed and extracted, which is why ``route_global`` reads worse than
the stages on either side of it. Hold cells number 2,292 in the end, most of them one
delay cell in front of each input bank register. SLVT is 1,921 of the 17,572 cells (11%).
Placement repair now adds about 2,600 fewer buffers than in the first placement of the
top, because the crosstalk cures described below are off.

Global route
------------

After the first routes 132,075 tracks were short on 85,472 gcell edges. After 100
rounds 1,339 tracks on 1,083 edges stay over the adjusted capacity, and all of these have
free tracks in the layer itself. The worst gcell, at (75.2, 254.2) um at the mouth of the
middle channel by the spine's west edge, is at 126% of what detailed routing can fill,
and 0.2% of the die is above 100%. By place, from the congestion report:

========================  ======  ================
place                     gcells  tracks over
========================  ======  ================
middle channel            230     769
upper channel             165     263
spine at middle channel   58      154
lower channel             42      42
elsewhere                 24      29
========================  ======  ================

All but 11 are horizontal. Each channel carries the ends of two rows' buses, which turn
from their lanes over the column to the partition pins on the spine edge, 4 x 129 wires
in the middle and upper channels beside the clock, AHB and scan pins. M7 is 49% used, M6
22%, the lower layers 11 to 18%. We judged the map acceptable, since no edge is over the
real capacity, and detailed routing bore it out: no violation after 81 s, and none after
either ECO round. The channels stay at 10 um.

Sign-off
--------

Run A was on the flow as it first stood, run B on the fixes that A called for, run C on
the ``eco_drive`` stage that B called for. Run C's report folder was emptied by the
recording run that started in the same folder before it ended, so its port skew, clock
slew and drop are those of the recording run on the same layout.

========================  ==============  ==============  ==============
figure                    run A           run B           run C
========================  ==============  ==============  ==============
setup slack, SS           +14.0 ps        +23.8 ps        +23.8 ps
hold slack, FF            +8.7 ps         +5.4 ps         +5.2 ps
port skew, SS             46.7 ps         36.0 ps         39.1 ps
clock slew, TT            28.1 ps         73.6 ps         39.8 ps
slew over the limit       4 pins          17 pins         none
IR drop                   0.898%          0.886%          1.862%
DRC, router markers       0, 0            0, 0            0, 0
failed checks             structure,      clocks,         record
                          electrical,     electrical,
                          record          record
========================  ==============  ==============  ==============

The drop of runs A and B is fed over all 23 M9 pin shapes of each rail. That of run C
comes from the bump model of the physical plan, 16 um pads every 50 um with a source on
each M9 strap under a pad (90 points on VDD, 54 on VSS), and stands at 13.0 mV, 1.86%
against the top's share of 2.5%.

Run A::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 4 pins over; worst load_slew11212/A 0.4029 ns (at most 0.32)

``ahb_htrans[0]`` is unread by design, because the slave treats SEQ as NONSEQ and BUSY as
IDLE, and is now listed under ``[[allow]]`` with that reason. The slew misses were scan
links between the spine and the south band, 270 to 320 um long. The ECO round had cut
them, but the buffers it put in the middle of a link drove a single bank register, so
they joined that bank's placement region and were legalized back beside it, which left
the whole link on one small driver. Only repair buffers within 10 um of a region join it
now. The layout tool's cures against crosstalk were turned off as well: at the top they
added buffers on nets into and over the partitions, which no limit asks for, until the
bank regions ran out of rows. The ECO stage ends with a second round on the extracted
wires that buffers what still breaks a slew limit.

Run A also had the input bank 46.7 ps before the mean arrival, 0.4 ps inside the port
skew limit. Built of SLVT buffers, the trunk brought the spine from 441 ps to 403 ps and
the banks from 294 ps to 279 ps, and the port skew fell to 36.0 ps.
Clock inverters were barred from the repairs after one repair strung a scan input
through ``CKINVDCx20``, which the floorplan check does not follow.

Run B::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 17 pins over; worst g_bank[0].u_input_bank.bank_data[57]$_DFF_P_/SE 0.3437 ns (at most 0.32)
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 73.621 ps (at most 60), u_config_sender.load_pending$_SDFF_PP1_/CLK; 110 of 3064 pins over

The flow's own timer put the ``SE`` pins at 127 ps, and OpenROAD timing the same DEF and
SPEF found 346 ps, as sign-off did. The flow has no check of clock slew, and the ``hclk``
pins stood at 111 ps at SS. The first is an
``INVx2`` of the ``scan_en`` tree that stands 118 um from its 17 loads in bank 0,
placed beyond the bank region. The second is the clock balancing of ``hclk``, which put a
delay cell in front of a whole leaf of 36 registers. The new stage ``eco_drive`` works on
the routed database ahead of the fill. Each delay cell of the balancing that drives more
than one pin takes the clock buffer, and each driver of size 1 to 3 with at least 8 loads
and a load over 60 um away takes size 4. Nine drivers changed (three delay cells and six
small drivers), hold repair then added 106
cells, and only those nets were routed again. The same OpenROAD session then found no slew
over the limit at SS, TT or FF.

Run C::

  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for marfa_cpr: run once with --record, and commit it
  SIGNOFF FAIL marfa_cpr (not signed off): 29 passed; failed: record

The recording run on the same layout says SIGNOFF PASS, with 149.7 mW on the workload,
132 mW of it in the eight partitions at the 16.5 mW of their own run. The mutants that
run A left open were caught in runs B and C by the directed checks that came in
meanwhile.

Not checked, and open
---------------------

* The partitions are timed by their views alone. Flat timing across both levels has not
  been run, and figures on paths through the SRAMs rest on their typical-only view and
  are estimates.
* Sign-off times ``sym_out_*`` against the mean arrival. The 420 ps budget from the
  ``core_clk`` port of case S4 is held by the flow alone (+31.0 ps in ``final``).
* The clock stage still puts a delay cell in front of a leaf, and ``eco_drive`` repairs
  it. A clock stage that pads leaves with the clock buffer was tried, together with a
  wider rule for joining the bank regions. It moved the estimator's multiplier paths to
  -17.6 ps after the ECO round, so it waits for a fix of those paths in the same run.
* The hold margin of 5 ps and the 25% routing adjustment were taken over from the
  partition and not varied.

Recorded run
------------

The run with ``--record`` on the layout of run C (``signoff run signoff/marfa_cpr.toml -j 10 --record``) gives SIGNOFF PASS. Verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    7 of 7 items passed, 25 s
  PASS  design       14 of 14 items passed, 28 s
  PASS  equiv        6 of 6 items passed, 31 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    9 of 9 items passed, 52 s
  PASS  placement    4 of 4 items passed, 80 s
  PASS  parasitics   3 of 3 items passed, 190 s
  PASS  slack        42 of 42 items passed, 208 s
  PASS  electrical   13 of 13 items passed, 209 s
  PASS  bench        16 of 16 items passed, 211 s
  PASS  corners      11 of 11 items passed, 212 s
  PASS  grid         7 of 7 items passed, 247 s
  PASS  rtl          7 of 7 items passed, 271 s
  PASS  macros       7 of 7 items passed, 290 s
  PASS  coverage     3 of 3 items passed, 291 s
  PASS  gatesim      24 of 24 items passed, 293 s
  PASS  power        4 of 4 items passed, 323 s
  PASS  routing      6 of 6 items passed, 347 s
  PASS  clocks       16 of 16 items passed, 350 s
  PASS  constrained  19 of 19 items passed, 350 s
  PASS  exceptions   3 of 3 items passed, 350 s
  PASS  sdc          23 of 23 items passed, 352 s
  PASS  lvs          7 of 7 items passed, 398 s
  PASS  ir           2 of 2 items passed, 461 s
  PASS  mutants      2 of 2 items passed, 1066 s
  PASS  drc          3 of 3 items passed, 1204 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS marfa_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
