First synthesis
===============

The first synthesis of the full RTL set TAPS. The unit count keeps the
hierarchy, and the flat netlist is the one the layout uses.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - u_fifo
     - 1,331
     - 728
   * - u_front
     - 1,615
     - 488
   * - u_config
     - 4,349
     - 1,849
   * - u_core.u_equalizer
     - 11,778
     - 1,187
   * - u_core.u_interpolator
     - 31,646
     - 4,041
   * - u_core.u_former
     - 4,446
     - 312
   * - u_core.u_predictor
     - 6,737
     - 1,218
   * - u_core.u_estimator
     - 5,442
     - 734
   * - u_output
     - 2,389
     - 861
   * - total
     - 70,532
     - 12,027

At TAPS = 12 the block is 70,532 cells, far above the 38,000 that the plan
expected and still within the specification's planned size for sign-off. The
interpolator is about 2,600 cells a tap, plus a fixed part for the window,
the next symbol's predictions and the coefficient buffers. TAPS = 12 is the
least the specification allows, so it comes nearest, and the size table of
Egret-CET design specification is corrected to these figures. Nothing was
padded or cut.

The flat netlist has 66,206 cells and 3,128,491 um² of instances with the
macros. No withdrawn cell is in it (scripts/check_withdrawn.py).
