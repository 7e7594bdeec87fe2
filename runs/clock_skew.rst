Clock skew between the partitions and at the port registers
===========================================================

The physical plan left hold across the spine to flat timing at FF, and gave no bound on
how far apart the eight partitions' clocks may drift. That bound is now derived in the
physical plan (``doc/physical.rst``, "Skew between partitions") from the hold margin of
the words that cross the spine, and set at 25 ps. ``make clock-skew`` measures the clock
arrival at each partition's clock pin and registers and at the top's port registers on
the routed layouts, and fails where two partitions differ by more than the limit. It is
now one of the own checks of ``make signoff``. The release 1.0 layouts pass with 14.8 ps
at SS and 13.3 ps at FF.

What ran
--------

* ``make clock-skew`` on the release 1.0 layouts of both levels, in about 12 s. Each corner
  is one session of the router's timer, as flat timing reads it: the top's final netlist
  with the parasitics of its views, and the partition's final netlist with its own
  parasitics on ``u_sc0`` to ``u_sc7`` (``read_spef -path``), in the top's ``func``
  constraints with clocks propagated through both levels. 537 of 267,841 drivers have no
  parasitics, as in flat timing, and none has them in part.
* ``make flat-timing FLAT_DIR=build/skew/flat FLAT_MODES=func`` for the early outside
  delays of the derivation, with its tables in ``build/skew/flat``. They hold the same
  figures as those of the release's own run in ``build/flat``.
* ``make clock-skew-bad`` once, and once more with ``SKEW_LIMIT_PS=100``, where the long
  clock net passes and the target stopped as it must.
* ``make clock-skew TOP_DIR=...`` on a folder that holds only links to the release's
  final netlist and the parasitics of its views, to see that the check runs on another top
  build. It gave the same figures.

Every arrival is the rising edge from the ``core_clk`` or ``hclk`` port, midway between
its early and late arrival, which is how sign-off takes a register's latency. A
partition's registers are its 3,182 flops and the read and write clock pins of its two
SRAMs. Tables and logs are in ``build/skew/marfa_cpr``.

Partitions
----------

Arrival in ps. The tree inside the partition is the mean less the pin, the same in every
placement to within 0.2 ps.

==========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
            SS                                      FF
----------  --------------------------------------  --------------------------------------
instance    pin     min     max     mean    inside  pin     min     max     mean    inside
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
``u_sc0``   183.5   389.0   423.3   396.5   213.0   126.6   239.1   269.9   248.0   121.4
``u_sc1``   186.8   392.4   426.7   399.9   213.1   121.6   234.1   264.9   243.0   121.4
``u_sc2``   177.0   382.6   416.9   390.0   213.0   113.6   226.1   256.9   235.0   121.4
``u_sc3``   172.3   377.8   412.1   385.3   213.0   117.1   229.6   260.4   238.5   121.4
``u_sc4``   183.3   388.7   423.0   396.2   212.9   126.4   238.8   269.6   247.7   121.3
``u_sc5``   186.5   392.1   426.4   399.6   213.0   121.3   233.8   264.6   242.7   121.4
``u_sc6``   176.8   382.3   416.6   389.8   212.9   113.4   225.8   256.6   234.7   121.3
``u_sc7``   172.1   377.6   411.9   385.0   212.9   116.9   229.3   260.1   238.2   121.3
==========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

=================================  ==============================  ==============================
skew between partitions            SS                              FF
=================================  ==============================  ==============================
mean arrival at the registers      14.8 (``u_sc7`` to ``u_sc1``)   13.3 (``u_sc6`` to ``u_sc0``)
arrival at the clock pin           14.6 (``u_sc7`` to ``u_sc1``)   13.2 (``u_sc6`` to ``u_sc0``)
limit                              25                              25
=================================  ==============================  ==============================

At SS row 3 is the earliest and row 1 the latest, and at FF row 2 and row 0. The two
partitions of a row share one tap of the trunk and lie within 0.3 ps of each other.
Within a partition the registers span 34.3 ps at SS and 30.8 ps at FF, which is the
partition's own tree and root gate.

Port registers and the spine
----------------------------

Arrival in ps, with the number of registers in brackets. The spread is the greatest less
the least, and "from mean" the largest distance from the group's own mean.

=====================  ======  ======  ======  ======  =========  ======  ======  ======  ======  =========
                       SS                                         FF
---------------------  -----------------------------------------  -----------------------------------------
group                  min     max     mean    spread  from mean  min     max     mean    spread  from mean
=====================  ======  ======  ======  ======  =========  ======  ======  ======  ======  =========
input bank (1,032)     265.1   280.6   274.7   15.5    9.6        170.0   180.9   175.3   10.9    5.6
output bank (1,032)    282.2   300.3   292.2   18.1    10.0       176.7   189.5   184.1   12.8    7.4
AHB slave, hclk (115)  193.3   196.6   195.0   3.3     1.7        112.7   115.4   114.1   2.7     1.4
estimator (257)        395.8   410.2   407.7   14.4    11.9       228.3   233.1   231.2   4.8     2.9
config receiver (115)  395.2   400.6   397.0   5.4     3.6        219.8   231.8   222.1   12.0    9.7
status sender (197)    400.2   403.1   401.6   3.0     1.6        222.9   231.6   224.8   8.7     6.9
reset controller (5)   396.1   400.6   397.1   4.5     3.5        228.9   231.9   229.5   3.0     2.3
=====================  ======  ======  ======  ======  =========  ======  ======  ======  ======  =========

The banks share the early tap, 100 to 120 ps before the partitions at SS and 55 to 65 ps
at FF, as the plan intends. Sign-off's port skew measures each register on a port path
against a mean arrival of its own choosing, not the mean of the register's bank, so it is
a different figure from the spreads above. It gave 42.6 ps at SS against 47.05 ps in the
release run.

At FF the spine's units are 3.5 to 12.6 ps earlier than the earliest partition. At SS the
estimator and the status sender are 7.8 and 1.7 ps later than the latest partition, and
the other two units lie within the partitions' spread. The derivation assumes the spine
within that spread. Both excursions fall well inside the margins that the words have in
that direction (58.3 ps going in at FF, 48.0 ps coming out at SS), and flat timing meets
hold on every path.

Broken inputs
-------------

``make clock-skew-bad`` runs the same check on two broken inputs. The first is the top's
parasitics with the clock net of row 3, which feeds ``u_sc3`` and ``u_sc7``, made ten times
as long by scaling its resistance and capacitance (``scripts/stretch_net.awk``). Row 3 then
comes 63 ps late at FF and 73 ps at SS. The slower edge at its pins adds 8 ps (FF) and 17 ps
(SS) inside the partitions, which is why the mean moves more than the pin. Both corners
fail::

  FAIL clock skew slow: partitions 68.9 ps on the mean at their registers (u_sc6 to u_sc3), 51.8 ps at their clock pins, limit 25.0 ps; spread input bank 15.5 ps, output bank 18.1 ps, AHB slave 3.3 ps; over the limit
  FAIL clock skew fast: partitions 67.1 ps on the mean at their registers (u_sc6 to u_sc3), 59.4 ps at their clock pins, limit 25.0 ps; spread input bank 10.9 ps, output bank 12.8 ps, AHB slave 2.7 ps; over the limit

The second leaves the top's parasitics out, and both corners fail with ``FAIL clock skew
slow: build/skew/bad/missing/marfa_cpr_slow.spef is missing`` and its FF twin. A netlist or
constraint file that is missing, a partition without registers or with a count unlike the
others, a register without a rising-edge arrival, a report that cannot be read and more
than 1% of drivers without parasitics fail the same way, though only the two cases above
were run.

========================  ========  =========  ========  =========
input                     SS        FF         verdict   reason
========================  ========  =========  ========  =========
release 1.0 layouts       14.8 ps   13.3 ps    PASS
row 3 clock net x10       68.9 ps   67.1 ps    FAIL      over 25 ps
top parasitics missing                         FAIL      missing
========================  ========  =========  ========  =========

Not run or not checked
----------------------

* Flat timing was not run on the long clock net. Row 3 is far from the estimator, and its
  words going in have 88.0 ps or more of early outside delay at FF, so hold there would
  probably still meet with row 3 63 ps late. The limit is one bound for every placement,
  taken from the nearest rows, and it fails this case before any path does.
* The offset of the spine's units from the partitions is reported but not judged. The
  limit assumes the spine within the partitions' spread, and flat timing covers the rest.
* Only ``func`` is checked. In ``shift`` the clocks run at 10 ns and scan hold is judged by
  flat timing.
* The margins of the derivation use the mean arrival of each spine unit, not the single
  register of each path. The least favourable register of each unit lowers the binding
  margin from 29.2 to 26.3 ps, which the 25 ps limit keeps.
* Four of a partition's 3,186 register pins are SRAM clock pins, whose load comes from the
  SRAM's typical-only view. They move a partition's mean by less than 0.1 ps, so the
  figures are not marked as estimates.
