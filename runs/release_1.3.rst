Release 1.3
===========

Release 1.3 is commit df1e591: release 1.2's top, unchanged, with the lower-power partition in all eight placements (``runs/lowpower.rst``). It was checked out into an empty folder beside the repository, with ``build/`` a link to an empty cache folder, and built and checked there by the command::

  make signoff SIGNOFF_FLAGS=--release

That rebuilt releases 1.0 to 1.2 (the partition and the top from the RTL to GDS, release 1.1's ECO and release 1.2's change in metal only), then release 1.3 (the patched copy, synthesis and layout of the new partition, its GDS and views, release 1.2's top copied after its digest check, and the top's GDS and views with the new partition), ran the whole sign-off of the new partition and then of the 1.3 top with the release bars, and then the hand-off and digest checks and the own checks on the 1.3 layouts.

RESULT

Verdict lines
-------------

VERDICTS

Own checks
----------

OWNCHECKS

What was not run or is open
---------------------------

* The top's ``frozen`` check cannot judge a top that keeps its start's DEF byte for byte, which is what release 1.3 asks of it, and stops with "frozen.start is the final layout itself". Its five goals on changed cells and rerouted nets then have no figure. These rows stand in ``signoff/pending`` with ``tool:`` reasons, and ``make lowpower-top-unchanged`` (placement, netlist and GDS without the partition against release 1.2's record) stands in. Under ``--release`` nothing may be open, so the top's verdict is not SIGNOFF PASS.
* The insertion window fails at FF: the partition's mean register arrival is 5.6 ps later and its spread 4.9 ps wider than release 1.0's, 10.6 ps against the 8.3 ps that the window allows by its rule, which charges the whole widening to the port registers. Flat timing leaves the binding group (``scan_in`` of ``u_sc4``) +2.8 ps of early budget slack, and the top's sign-off reads +2.3 ps of hold on that port.
* CI does not prove the 1.3 partition's placed netlist equal to its RTL, since that proof ends undecided (``signoff/pending``). Sign-off's ``equiv`` and ``rtl`` checks pass on the final netlist.
