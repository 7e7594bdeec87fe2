Gate checks and the surviving mutants
=====================================

Release 1.0 left eleven mutants alive, six in the partition and five in the top, all with
passing scores (``runs/release_1.0.rst``). Nine of them change a clock gate's enable,
which the testbench's comparison of outputs with the model does not see, since a register
behind a gate that is open too often holds nothing that reaches an output. The
specification says when each gate must be open and when closed, so a check of the gates
against it is a test of specified behaviour.

What changed
------------

* ``tests/gating_tb.sv``, a second bench. It runs ``marfa_cpr`` with a probe on each of
  the 221 clock gates, and a small model built from what the ports show decides at every
  edge whether each gate must be open: the root and stage gates of every partition, the
  bank gates, the estimator's gate, the configuration copy and the two held-word gates. It
  also checks that a partition's ``phasor_re`` and ``phasor_im`` are 0 while
  ``phasor_valid`` is 0. It fails on a gate that is unknown or missing, and on one that
  was never judged both open and closed. Sign-off's rules keep references into the design
  out of the design's own bench, so both sign-off configurations run this one as an extra
  bench, which counts for coverage and mutants but not at a release.
* ``tb/marfa_cpr_tb.sv``: new checks inside the existing runs for the requests that meet
  on one register or resource (back-to-back accesses of one register, writes through the
  configuration replay after each reset, status reads while snapshots land, each reset
  alone and both together in each of 24 core cycles across a status transfer, frequency
  loads against the loop). Each was seen to fail once on a copy of the RTL broken for it,
  in a scratch folder. ``doc/interface.rst`` gives the outcome of each of 17 such cases
  with the runs that cover it.
* ``doc/specification.rst`` now names the stage gates of the waiting frequency phase (P2
  to P13) and the two held-word gates, which a reset does not open.

Survivors
---------

=========  ===============  =====================================================
level      mutant           outcome
=========  ===============  =====================================================
partition  12, 96, 99, 101  caught by the gate checks
partition  110              caught by the check of the phasor while not valid
partition  111              not drawn in the new run; caught by the gate checks
                            against the mutant netlist of the run before
top        17, 93, 95, 101  caught by the gate checks
top        2                equivalent, argument below
=========  ===============  =====================================================

Top mutant 2 holds bit 5 of ``in_phase * TEST_COS + quadrature * TEST_SIN`` at 1 before
128 is added and the sum is shifted right by 8. Adding 128 carries only from bit 7
upward, so bits 0 to 6 of the sum never reach ``(S + 128) >>> 8``. An exhaustive check
over all 2^15 sums, with each of bits 0 to 6 held at 0 and at 1, found no difference,
while holding bit 7 changes the result. Mutant 110 changes a partition output, but only
while ``phasor_valid`` is 0, which the estimator ignores, so nothing at the top's ports
changes; the phasor check catches it at the partition's pins.

The mutant draw is the same as before for every mutant that both runs share, by number
and change. It differs by one at each level, because a mutant that was proved equivalent
before was counted and caught in the new run.

Results
-------

``signoff run signoff/cpr_subcarrier.toml --only bench,gatesim,coverage,mutants -j 4`` and
the same for the top with ``-j 6``, on commit ad79076, both with every check passing:

=====================  ===================  ===================  ===================
level and figure       release 1.0          with the gate bench  design bench alone
=====================  ===================  ===================  ===================
partition, all         96.7% (29 of 30)     100% (30 of 30)      96.7%
partition, control     75% (15 of 20)       100% (20 of 20)      75%
top, all               93.3% (28 of 30)     96.7% (29 of 30)     93.3%
top, control           85% (17 of 20)       100% (20 of 20)      80%
partition lines        100%                 100%                 100%
partition branches     100%                 100%                 100%
top lines              99.89%               99.89%               99.9%
top branches           99.84%               99.84%               99.8%
=====================  ===================  ===================  ===================

The last column is the figure that binds at a release, where extra benches do not count;
it is the design bench's alone, over the new draw. The one top line that no run covers is
``rtl/cpr_ahb_slave.sv:125``, the ``default`` of the write ``case``, which no accepted write
reaches. The bench and the gate-level simulation of both netlists pass with the new
checks at both levels.

Not run
-------

* Both resets together with the fabric released before the core has no run. Every run
  releases the core first, and the interface specification does not claim that order.
* The whole sign-off and ``make signoff`` were not run again after this change, which
  touches the benches, the sign-off configurations and documents only. The layouts and
  every figure of release 1.0 other than bench, coverage and mutants are unchanged.
