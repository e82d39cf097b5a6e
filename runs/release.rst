Release 1.0
===========

The release run was ``make signoff SIGNOFF_ARGS=--release`` on a clean build
of commit 929ac8f in a second work tree of the project, with build/ empty. It
rebuilt the layout (273 s) and the hand-off views (670 s), ran the whole
sign-off with the release bars (3,690 s) and then the project's own checks.
The whole target took 5,043 s (84 minutes). A first attempt with ``--record``
as well stopped at once, since a release compares the figures with the record
and the two can't share a run; it was stopped and the build emptied again.

.. code-block:: text

   PASS  layout (273 s)
   PASS  handoff (670 s)
   PASS  sign-off (3690 s)
   SIGNOFF PASS egret_cet: 31 passed; not applicable: frozen, levels, faults
   PASS  clock-report (12 s)
   PASS  withdrawn (3 s)
   PASS  floorplan (28 s)
   PASS  pin-swap (39 s)
   PASS  handoff-check (205 s)
   PASS  views-check (111 s)
   PASS  scan-shift (8 s)
   PASS  xcheck (3 s)
   make signoff: 0 failed

Sign-off's rebuilt check (4 of 4) found the committed abstract and the three
timing models equal to those just built, and the record check (16 of 16) found
every main figure within 2% of runs/signoff.csv. Every figure equals that of
the fifth and sixth whole runs (setup +0.960 ns at ss, hold +0.092 ns at ff,
shift setup +8.526 ns, port skew 0.118 ns, clock slew 126.1 ps, power
132.0 mW, static drop 0.066% and 0.051%, coverage 99.6% and 99.7%, 28 of 30
and 18 of 20 mutants caught, bench runs 42 s), so the layout is repeated
exactly from the committed files. Paths into the SRAMs, their power and the
drop rest on typical-only views or stated power and are estimates.

Hand-off checks
---------------

.. code-block:: text

   handoff-check: egret_cet_func_ss_100C_1v60.sdc read clean, setup WNS 0.960 ns, hold WNS 0.373 ns
   handoff-check: egret_cet_shift_ss_100C_1v60.sdc read clean, setup WNS 8.526 ns, hold WNS 0.373 ns
   handoff-check: egret_cet_func_tt_025C_1v80.sdc read clean, setup WNS 3.870 ns, hold WNS 0.181 ns
   handoff-check: egret_cet_shift_tt_025C_1v80.sdc read clean, setup WNS 10.586 ns, hold WNS 0.181 ns
   handoff-check: egret_cet_func_ff_n40C_1v95.sdc read clean, setup WNS 4.613 ns, hold WNS 0.092 ns
   handoff-check: egret_cet_shift_ff_n40C_1v95.sdc read clean, setup WNS 11.465 ns, hold WNS 0.092 ns
   handoff-check: the bad case handoff_missing_port failed as it must
   handoff-check: the bad case handoff_unread_command failed as it must
   handoff-check: the bad case egret_cet failed as it must
   handoff-check: handoff/egret_cet_pins.txt equals the pin file just built
   views-check: egret_cet.lef read clean
   views-check: the bad case missing_pin.lef failed as it must
   views-check: the bad case renamed_layer.lef failed as it must
   views-check: egret_cet_ss_100C_1v60.lib agrees with flat timing (35 s)
   views-check: egret_cet_tt_025C_1v80.lib agrees with flat timing (33 s)
   views-check: egret_cet_ff_n40C_1v95.lib agrees with flat timing (33 s)
   views-check: the bad case, the clock-tree database's model, failed as it must (4 s)

The pin-swap step ran the floorplan check on the routed DEF with ci_index[3]
and ci_index[4] swapped, and it failed there as it must (``west pins out of
order from ci_index[3]``). The withdrawn-cell check found 0 of 91,357
instances in the final netlist and in both hand-off netlists.

Hand-off views
--------------

build/handoff/ of the release run, in bytes:

.. code-block:: text

   176310584 egret_cet.gds
       65474 egret_cet.lef
    13895360 egret_cet.v
    20290112 egret_cet_power.v
        6853 egret_cet_pins.txt
      279584 egret_cet_ss_100C_1v60.lib
      317791 egret_cet_tt_025C_1v80.lib
      326957 egret_cet_ff_n40C_1v95.lib
   130839361 egret_cet_ss_100C_1v60.spef
   129584646 egret_cet_tt_025C_1v80.spef
   128581233 egret_cet_ff_n40C_1v95.spef
       55299 egret_cet_func_ss_100C_1v60.sdc
       55698 egret_cet_func_tt_025C_1v80.sdc
       52546 egret_cet_func_ff_n40C_1v95.sdc
       55403 egret_cet_shift_ss_100C_1v60.sdc
       55802 egret_cet_shift_tt_025C_1v80.sdc
       52650 egret_cet_shift_ff_n40C_1v95.sdc
       46752 egret_cet_views_ss_100C_1v60.sdc
       47151 egret_cet_views_tt_025C_1v80.sdc
       43999 egret_cet_views_ff_n40C_1v95.sdc

Hold buffers
------------

The final netlist holds 1,187 hold buffers in 1,004 chains. A walk of the
netlist from each chain to the registers it feeds, by a script written for this
record and not part of the flow, found 708 scan inputs and 536 data inputs
among their sinks. The largest group is the interpolator: 241 chains end on the
data inputs of its working coefficient registers (taps), which copy the
standby coefficient words (gen_phase, gen_word) with no logic between, and 235
end on scan inputs there. Both register groups sit behind clock gates of their
own, so their skew exceeds the copy's delay at the fast corner. Nothing was
changed for this.
