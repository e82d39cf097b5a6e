Release 1.4 release run
=======================

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on an empty build/ of
commit c694639 and took 66 minutes. It rebuilt release 1.1 and the release
1.2 ECO layout, whose final DEF equalled its digest again, built the base
revision and its views, and judged it under signoff/egret_cet_spare.toml with
the release bars:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  frozen       10 of 10 items passed, 386 s
   PASS  lvs          11 of 11 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 2098 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS egret_cet_spare: 32 passed; not applicable: levels, faults

Every project check of make signoff passed (make signoff: 0 failed), and
signoff/pending is empty. Every figure of the report equals the record run's
(runs/record_1_4.rst, commit f07e759) but the bench's simulation time, 25.6 s
against 23.3 s. Between the two runs only the run records, the README and the
text of the test power report changed.

Not run or not judged: no ATPG; the capture modes, reset pulses included, are
timed and not simulated; the metal-only stages were run on their test change
only; the SRAM views are typical only, so paths through them, power and drop
are estimates.
