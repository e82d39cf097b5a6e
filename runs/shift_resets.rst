Shift-mode reset paths
======================

Both whole sign-off runs missed only in shift mode, on paths from the reset
ports:

.. code-block:: text

   fail recovery/shift/ss_100C_1v60: -2.0556 ns (at least 0), core_rst_n to u_config.gen_class[7].u_b.value[12]$_DFF_PP0_/RESET_B; 226 of 1859 endpoints miss
   fail setup/shift/ss_100C_1v60: -1.8072 ns (at least 0), core_rst_n to u_config.gen_class[15].u_b.u_gate.u_gate/GATE; 60 of 24546 endpoints miss

In shift mode scan_mode takes both reset ports straight to every register, so
each port fans out to about 2,000 flip-flops across the die. The ports are
asynchronous inputs with a 12.5 ns bound, the longest that the specification
allows, counted from the mean clock arrival, which left about 7 ns for a 10 ns
net. A repair of these paths in the clock tree stage met them but rebuilt func
paths for area and left func setup at −5.99 ns, so it was dropped.

A shift pattern never pulses a reset, so the constraints now hold both reset
ports at 1 in shift mode by case analysis, with that reason. In func they stay
bounded through their synchronizers. Sign-off's slack, sdc, constrained and
exceptions checks were run on the routed layout of the second whole run with
the new constraints (``--only``, not a whole run):

.. list-table::
   :header-rows: 1

   * - Figure (shift, ss_100C_1v60)
     - Before
     - After
   * - setup slack
     - −1.807 ns
     - +8.295 ns
   * - recovery slack
     - −2.056 ns
     - no reset path timed
   * - hold slack
     - +0.329 ns
     - +0.329 ns

The sdc, constrained and exceptions checks passed in both modes. Both pending
rows were removed, since sign-off reported that nothing failed under them.
A whole run with these constraints has not been made.
