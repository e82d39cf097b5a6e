Hand-off views
==============

The layout was rebuilt from the committed scripts by ``make gds THREADS=4``
(8 minutes 23 seconds). It came out as in the second whole sign-off, with the
flow's own figures of ss setup +0.355 ns and ff hold +0.076 ns after routing.
Sign-off's slack, electrical and clocks checks (``--only``, not a whole run)
passed on it:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 810 s
   PASS  slack        42 of 42 items passed, 811 s
   PASS  clocks       16 of 16 items passed, 1134 s
   figures: period_ns=12.5 setup_slack_ns=0.47505 hold_slack_ns=0.079583

Constraints
-----------

The hand-off SDC was a copy of the working SDC. That file sources a procedure
file of the sign-off installation by its absolute path, to count the port
budgets from the mean clock arrival, and takes its mode from SIGNOFF_MODE or
SDC_MODE, so a chip's timer can't read it. Read in a fresh timer session that
may source no file, it stops at once:

.. code-block:: text

   Error: egret_cet.sdc, 89 the SDC sources /opt/signoff/sdc.tcl

The Liberty views had a related fault. Their session read the SDC before
the parasitics, so the reference registers of the port budgets were picked
on a timing without wires.

The working SDC is now read for each mode and corner in a session that has
the routed layout and the corner's parasitics loaded and the tree built, as
sign-off reads it, and written back with every value resolved. Each port delay
keeps its reference pin, now the clock pin of a named register. The six files
were compared with the constraints that sign-off's slack run wrote back from
its own sessions on this layout. They differ only in how set_load is written
(pF here, fF there, the same loads), so the reference registers and every
delay are the ones that sign-off uses.

``make handoff-check`` then read each file in a fresh session with the
hand-off netlist and the corner's Liberty and parasitics. All six read without
a warning, and the worst slacks equal sign-off's:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS, check
     - Setup WNS, sign-off
     - Hold WNS, check
     - Hold WNS, sign-off
   * - func ss_100C_1v60
     - 0.475 ns
     - 0.4750 ns
     - 0.329 ns
     - 0.3292 ns
   * - func tt_025C_1v80
     - 3.941 ns
     - 3.9408 ns
     - 0.153 ns
     - 0.1533 ns
   * - func ff_n40C_1v95
     - 4.544 ns
     - 4.5435 ns
     - 0.080 ns
     - 0.0796 ns
   * - shift ss_100C_1v60
     - 8.295 ns
     - 8.2954 ns
     - 0.329 ns
     - 0.3292 ns
   * - shift tt_025C_1v80
     - 10.494 ns
     - 10.4941 ns
     - 0.153 ns
     - 0.1533 ns
   * - shift ff_n40C_1v95
     - 11.404 ns
     - 11.4036 ns
     - 0.080 ns
     - 0.0796 ns

The check failed, as it must, on the three bad inputs: an SDC naming the
missing port co_acknowledge (a warning that the port is not found), one that
calls at_mean_arrival (an invalid command), and the working SDC (it sources a
file).

Parasitics
----------

All three SPEF files had been extracted with the platform's one set of
extraction rules, so they were equal but for the corner name, while sign-off
times ss with the maximum and ff with the minimum RC rules. Each corner now
takes the kit's rules for its extreme, with the kit's nominal via resistances,
which the platform's technology LEF lacks. Extracted so, the three files are
equal to sign-off's, but for the date line. The core_clk port net and the
clock-to-output of co_valid in the Liberty views (first table entry, rising)
show the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core_clk port net, ss / tt / ff
     - 8.557 / 8.557 / 8.557 fF
     - 8.985 / 8.589 / 8.000 fF
   * - co_valid from core_clk, ss / tt / ff
     - 5.880 / 3.297 / 2.253 ns
     - 6.127 / 3.327 / 2.197 ns
   * - ci_valid setup to in_clk, ss / tt / ff
     - 0.830 / 0.342 / 0.186 ns
     - 0.752 / 0.311 / 0.165 ns

The views' clock-to-output now grows at ss and shrinks at ff, as the RC
extremes do. The setup of ci_valid fell at every corner. The extractor changed
together with the rules (below), so the columns do not separate the two
causes.

The layout tool was tried first for both steps. Its extraction with the
maximum rules and the same via resistances gave a mean core_clk arrival of
5.050 ns at ss against sign-off's 5.093 ns, and 9.81 fF on the core_clk port
net against 8.99 fF. With sign-off's parasitics read, its own version of the
mean-arrival procedures picked other reference registers for both clocks.
Both steps therefore run in sign-off's timer, and the views in the layout tool
(see tools/README.rst).

Inputs switching together (release 1.1)
---------------------------------------

On the layout with delay-cell hold repair, ``make views-check`` failed on the
hold of ci_valid in all six models, pessimistic by 39.3 ps at ss_100C_1v60,
18.7 ps at tt_025C_1v80 and 10.4 ps at ff_n40C_1v95 against allowances of
13.9, 10.0 and 10.0 ps. Both sessions took the same path, from ci_valid
through a fanout-7 inv_2 to u_fifo.write_binary[4], with the same slews, but
report_dcalc in the layout tool gave the last gate an extra term for inputs
that switch together. The a32o_1 has two inputs on that net, and the layout tool's timer, which
writes the models, takes such inputs as switching together by default. Its
early delay of that gate was 0.325 ns where the timer of the flat session
gave 0.362 ns. Sign-off takes the inputs one by one, as flat timing does, so
the hand-off step now sets the layout tool to that too (a hook in tools/).
The same cause had given the hold of co_ready its 30.6 ps on earlier layouts.

.. list-table::
   :header-rows: 1

   * - Input hold, model against flat (ps)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - inputs switching together
     - −0.1 to +39.3
     - −0.4 to +18.7
     - −0.3 to +10.4
   * - inputs one by one
     - −0.1 to +1.1
     - −0.4 to +0.0
     - −0.3 to +0.0

With the change all twelve models agree with flat timing and the bad cases
fail as they must (12 passed, 0 failed). The layout itself still uses the
default in every stage, which makes hold repair see early delays shorter than
sign-off's on such gates and so can only add margin.

Open
----

- The check reads each SDC and reports its worst slacks. It does not compare
  the files with sign-off's constraints. That comparison and the slack table
  above were made by hand for this run only.
- The timing models leave out path exceptions with -through or -to, as the
  layout tool warns while it writes them. A model may so be tighter than the
  block. No view was timed at a chip level.
- The SRAMs have typical views only, so every path through them is an
  estimate at ss and ff.
- ``make handoff`` took 15 minutes 42 seconds and ``make handoff-check`` 4
  minutes 41 seconds at 4 threads, on a machine loaded by other runs.
