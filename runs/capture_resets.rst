Reset pulses in slow capture
============================

Release 1.3 held both resets at 1 in capture (doc/design_review.rst, T7),
because with scan_mode at 1 the reset ports reach the input FIFO's
pointer-clear logic straight, and the first timing of capture mode missed the
12.5 ns bound of an asynchronous input there by 0.35 ns at ss
(runs/test_modes.rst). That bound is right for func, where the resets pass
their synchronizers. In slow capture the tester changes a reset in a 50 ns
cycle of its own with both clocks stopped, so every reset path runs from the
tester's change to the next clock pulse and is a tester-cycle path.

The constraints now time capture that way. Two virtual clocks of the 50 ns
tester cycle, core_tester and in_tester, launch core_rst_n and in_rst_n. The
tester changes a reset 20 ns (40% of the cycle) after the clock edge at the
registers, as it drives the scan inputs. The virtual clocks count from the
pins, so the input delay spans 20 to 25 ns (40% to 50%), which holds the
clock's insertion delay of 1.2 to 3.9 ns at every corner. The 12.5 ns bound
and the dropped hold check on the resets stay in func, shift and atspeed and
are left out of capture, so setup, hold, recovery and removal at the reset
pins are timed against the 50 ns clocks. The virtual clocks carry no
exception to either clock, so a reset path into the other domain is not
bounded as a crossing between core_clk and in_clk. atspeed and shift still
hold both resets at 1 by case analysis. func, shift, atspeed and layout write
the same constraints as before (write_sdc of each mode, old and new file
compared).

A -min of 0 at the pins would let a reset change with a clock edge that the
protocol never pulses. In a session of the timer on the release run's
parasitics it gave removal slacks of −4.171 ns at ss and −1.544 ns at ff (the
clock tree's 3.8 ns against a 0.36 ns reset path to u_core_reset_sync.stage[1])
and hold of −0.570 ns at ss. With the -min at 20 ns the checks are against the
edge that opens the reset's own cycle, a full cycle before any clock pulse.

Two earlier versions failed. With a single virtual clock for both resets:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed, 88 s
           fail unlisted/capture: 17 crossings with no [[crossing]] entry: core_rst_n (core_clk) to u_fifo.u_core_reset_to_in.capture (in_clk), in_rst_n (core_clk) to u_in_reset_sync.stage[1] (in_clk).
   FAIL  sdc          42 of 43 items passed, 634 s
           fail input_delay/capture: core_rst_n, in_rst_n: no [[timing.port]] gives input_ns (the SDC has [16.7, 16.7] ns against the mean clock arrival at ss_100C_1v60)

The crossing check places a port in the domain of the real clock that most
of its ports meet, so one tester clock put both resets in core_clk, and the
in_clk registers of in_rst_n showed as crossings. With one virtual clock for
each domain, declared related to its own clock, each reset is in its own
domain as in func, and its only paths into the other domain end on the first
stage of the synchronizer that takes its level there. Both configurations
list those two paths as a reset scheme in capture, which the check verifies.
The second version had a delay of 20 ns for -min and -max and a port budget
counted from the pins (against = "pin"). It passed timing and crossings, but
an early run failed the lock check, because only the locked specification
may set that basis:

.. code-block:: text

   FAIL  lock         3 of 4 items passed, 0 s
           fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/egret_cet.toml

The budget is therefore counted from the mean clock arrival, as every port
budget of the block: input_ns = [20.0, 20.0] in capture, which the span of 20
to 25 ns at the pins covers at every corner.

Runs
----

``signoff run CONFIG --only timing,crossings -j 4`` on commit bdcec3b with
this change, which landed as d8e5bb5, on the release 1.3 build's layouts (final DEFs equal to those of
the release 1.3 record and release runs), one configuration after the other:
signoff/egret_cet_eco.toml into the out folder eco_timing and
signoff/egret_cet.toml into rel11_timing. An early run of release 1.1's
configuration on its placed layout (``--early``, out folder early) passed
lock 3 of 3, exceptions, constrained and sdc.

.. code-block:: text

   egret_cet_eco
   PASS  crossings    14 of 14 items passed, 126 s
   PASS  slack        84 of 84 items passed, 480 s
   PASS  constrained  33 of 33 items passed, 698 s
   PASS  exceptions   3 of 3 items passed, 698 s
   PASS  clocks       32 of 32 items passed, 698 s
   PASS  sdc          43 of 43 items passed, 698 s
   figures: period_ns=12.5 setup_slack_ns=0.88618 hold_slack_ns=0.095003 timed_endpoints=1.1037e+05 exceptions=12 excepted_endpoints=448 max_delays_ns=12.5
   SIGNOFF PARTIAL egret_cet_eco (not signed off): 9 passed

   egret_cet
   PASS  crossings    14 of 14 items passed, 92 s
   PASS  slack        84 of 84 items passed, 396 s
   PASS  sdc          43 of 43 items passed, 619 s
   figures: period_ns=12.5 setup_slack_ns=0.88618 hold_slack_ns=0.095155 timed_endpoints=1.1031e+05 exceptions=12 excepted_endpoints=448 max_delays_ns=12.5
   SIGNOFF PARTIAL egret_cet (not signed off): 9 passed

   recovery/capture/ss_100C_1v60: 21.254 ns (at least 0), core_rst_n to u_core.u_predictor.lattice_valid[1]$_DFFE_PN0P_/RESET_B
   removal/capture/ss_100C_1v60: 15.829 ns (at least 0), core_rst_n to u_core_reset_sync.stage[1]$_DFF_PN0_/RESET_B
   capture  core_rst_n  core_clk  u_fifo.u_core_reset_to_in.capture  in_clk    reset/core_rst_n#2
   capture  in_rst_n    in_clk    u_fifo.u_in_reset_to_core.capture  core_clk  reset/core_rst_n#2

The slowest reset path is the recovery of u_core.u_predictor.lattice_valid[1]
at ss: core_rst_n arrives at 32.337 ns, 7.3 ns through the bypass mux and 23
buffers after the 25 ns input delay, against 53.591 ns. The path that missed
in release 1.3's first capture timing, core_rst_n to u_fifo.read_gray[4]/D,
now has +19.429 ns of setup, and the reset ports' hold paths at least
+19.430 ns. The capture figures of setup and hold stay those of the shift
paths, since every reset path has at least 15.8 ns in hand.

Before and after
----------------

Before is release 1.1's configuration in the release 1.3 release run and the
ECO configuration in the release 1.3 record run, both with the resets held at
1 in capture. Slacks in ns; "held" means no reset path is timed.

.. list-table::
   :header-rows: 1

   * - Capture, corner
     - Recovery, ECO
     - Removal, ECO
     - Recovery, 1.1
     - Removal, 1.1
   * - ss_100C_1v60
     - held, +21.254
     - held, +15.829
     - held, +21.263
     - held, +15.830
   * - tt_025C_1v80
     - held, +22.852
     - held, +17.702
     - held, +22.856
     - held, +17.702
   * - ff_n40C_1v95
     - held, +23.485
     - held, +18.456
     - held, +23.487
     - held, +18.456

Every other figure is the same before and after in both configurations:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, ECO and 1.1
     - Hold, ECO and 1.1
     - Recovery and removal, ECO and 1.1
   * - func, ss_100C_1v60
     - +0.886, +0.886
     - +0.415, +0.416
     - +4.788 and +1.553, +4.798 and +1.551
   * - func, tt_025C_1v80
     - +3.821, +3.822
     - +0.195, +0.195
     - +8.187 and +0.818, +8.192 and +0.817
   * - func, ff_n40C_1v95
     - +4.555, +4.555
     - +0.095, +0.095
     - +9.542 and +0.532, +9.545 and +0.532
   * - shift and capture, ss_100C_1v60
     - +8.558, +8.558
     - +0.415, +0.416
     - shift held
   * - shift and capture, tt_025C_1v80
     - +10.560, +10.560
     - +0.195, +0.195
     - shift held
   * - shift and capture, ff_n40C_1v95
     - +11.425, +11.425
     - +0.095, +0.095
     - shift held
   * - atspeed, every corner
     - as func
     - as func
     - held

Capture times 1,950 more endpoints on the ECO layout (110,366 against
108,416) and 1,947 on release 1.1 (110,312 against 108,365): the reset and
set pins (1,946 and 1,943) and the first stages of the four synchronizers
that take the reset levels, which the held resets had left constant.
Exceptions stay 12 over 448 endpoints.

Not run
-------

No whole sign-off run and no make target were run, so the record check
(timed endpoints now 1.8% above the record), the rebuilt check of the capture
models and the views and hand-off checks were not made on this change. The
capture models carry no reset arc either way, since the views' constraints
take the resets out, but they were not rebuilt. A reset pulse in capture is
timed only: the scan simulations cover shifting alone, and no ATPG was run, so
the gain in fault coverage is not measured.
