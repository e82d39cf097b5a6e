Release 1.4 record run
======================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on an empty build/ of
commit f07e759 and took 62 minutes. It rebuilt release 1.1 and the release
1.2 ECO layout from the committed files, found the rebuilt release 1.2 final
DEF equal to the digest in spare/release_1_2_final_def.sha256, built the base
revision and its hand-off views, and judged it under
signoff/egret_cet_spare.toml:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  frozen       10 of 10 items passed, 390 s
           note: clock_tree: frozen.except allows 287 changes
           note: logic: frozen.except allows 287 changes
   PASS  slack        84 of 84 items passed, 503 s
   PASS  lvs          11 of 11 items passed, 1077 s
   PASS  drc          3 of 3 items passed, 1964 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF PASS egret_cet_spare: 31 passed; not applicable: levels, faults, record

Every project check of make signoff passed (make signoff: 0 failed), and the
run wrote the configuration's rows into runs/signoff.csv.

Figures
-------

The exceptions of the frozen check are the 287 spare flip-flops, which are new
registers and clock-tree sinks; every other spare, tie and decap cell drives
nothing and changes neither the logic nor the tree. Sign-off counts 2,493
cells added, none moved or removed, and 662 nets rerouted, which are the new
tie nets: make standing-nets found all 94,670 standing nets with their pins
and wiring unchanged.

=================================  ===================  ====================
Figure                             release 1.3 record   release 1.4 record
                                   (4445a6a)            (f07e759)
=================================  ===================  ====================
setup slack at ss, func/atspeed    +0.886 ns            +0.886 ns
setup slack at ss, shift/capture   +8.558 ns            +8.558 ns
hold slack at ff, every mode       +0.095 ns            +0.095 ns
reset recovery, capture, ss        held at 1            +21.251 ns
reset removal, capture, ss         held at 1            +15.828 ns
port skew, clock slew              0.2246 ns, 141.9 ps  0.2267 ns, 141.9 ps
cell_area_um2                      904,668              925,794
power_mw, cell power, clock power  74.991, 32.01, 11.18 75.000, 32.02, 11.19
leakage_power_mw                   0.1517               0.1527
timed endpoints                    108,416              110,366
placed cells                       88,797               91,290
=================================  ===================  ====================

The cell area counts the 2,083 spares and 410 tie cells (21,127 um2), and
sign-off takes the decap cells as fill. The base revision draws 0.009 mW more
at tt than release 1.3, 0.001 mW of it leakage; the rest was not traced. Setup and hold moved by under 0.4 ps. The
timed endpoints grew by the reset pins that capture now times. The recovery
path runs from core_rst_n to u_core.u_predictor.lattice_valid[1] and the
removal path to u_core_reset_sync.stage[1], both in capture at ss.

Project checks
--------------

=====================  ====================================================
Check                  Result
=====================  ====================================================
base-check             rebuilt release 1.2 final DEF equals its digest
standing-nets          0 of 94,670 standing nets with other pins or wiring
floorplan              0 faults; 287 spare flip-flops in no chain, by name
chains-unchanged       the 8 chains equal release 1.3's flip-flop by flip-flop
scan-shift, order      8 of 8 chains; 12,964 flip-flops at their positions
dft-check              5 of 5 rules, 287 spares tied low with RESET_B high
scan-enable            10.017 ns to 13,277 SCE pins at ss against 25 ns
test-power             157.2 and 501.9 mW on the grid; drop 0.097% of 1.80 V
views-check            20 passed; handoff-check passed
spare-report           every standard cell within 115.1 um of a group centre
metal tests            mapping case and two refusals; edit stage case passed
=====================  ====================================================

Not run or not judged: no ATPG; the capture modes, reset pulses included, are
timed and not simulated; the metal-only stages were run on their test change
only; the SRAM views are typical only, so paths through them, power and drop
are estimates.
