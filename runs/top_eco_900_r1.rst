Top 900 MHz round 1: first runs, on run top-route-21's final database
=====================================================================

The top's 900 MHz round (``eco/rfe_top_900_round1.tcl``) had never run. It
ran here for the first time, on a copy of run top-route-21's final database
and parasitics after its ECO stage (commit 42776e8; SIGNOFF OPEN at
870 MHz, setup -236.1 ps), with the slice revision's views of run
slice_eco_900_r2. That base is not closed, so this run tries the round's
script and reads what the round can do; its result is not a 900 MHz
revision. The round ran in a folder of its own, started by hand with the
settings of ``eco/rfe_top_900.mk`` (``CLK_PERIOD_PS=1111``,
``ECO_ROUTE=changed``), on 4 threads, beside run top-route-23.

Three starts
------------

1. The first buffering move of the setup repair stopped the round:
   ``RSZ-0074`` (the buffer tree of net ``_07138_`` from its global route
   reached one of its two pins). Once the incremental global route is open,
   the resizer builds its buffer trees from the global routes, and those of
   a final database no longer fit every net. The round's setup repair now
   sizes and swaps Vt only; hold repair still adds buffers.
2. Hold repair stopped at its first endpoint,
   ``u_release_merge.pin_data[163]/SI``: ``RSZ-3009``, ``insert_buffer``
   with no loads, on the hold buffer ``hold70255`` from the base's ECO
   stage. The round keeps each resized cell that no longer fits where it
   stands at its start master and marks it don't-touch, and that flip-flop
   was one of them. The round now frees those cells before each hold repair
   and puts back any that it resizes after.
3. The third start ran to the round's change count and stopped there, as
   written, before routing.

Figures of the third start
--------------------------

Functional mode, constraints at 1,111 ps, timed on the base's extraction
for kept nets and on placement estimates for changed ones (ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow
     - TNS, slow
     - Hold, fast
   * - Base, before the round
     - -274.1
     - -51,110.6
     - -6.0
   * - SLVT swaps (2,853 cells)
     - -184.2
     - -8,188.6
     - -8.2
   * - Sizing and swaps, 1,249 cells; 242 that no longer fit put back
     - (-131.2 before the put-back)
     - 
     - 
   * - Two more passes (822 and 349 cells; 108 and 0 put back)
     - -213.8
     - -10,754.1
     - -8.7
   * - Hold repaired (22 buffers), both modes
     - -213.8
     - -10,750.0
     - +10.0

The put-back of cells that grew over a neighbour or past their row cost
more than the sizing gained: the round ended 29.6 ps below its SLVT swaps
alone. The count: 227 added, 2,510 resized (2,253 of them Vt swaps), none
moved or removed, 2,737 of 81,538 start cells changed, 3.36% against the
3% that the round allows itself ([frozen] goal); SLVT 9.58% of the logic
cells (6.63% before). The round stopped on its own check ("changes 3.36%
of the top's instances, over 3%"), so nothing was routed, filled or
signed off.

What this shows
---------------

At 1,111 ps the base's own misses, -236.1 ps at 1,149 ps, come back 38 ps
larger, and a round that may only swap Vt and size in place gets to about
-184 ps with SLVT alone. The round needs a base that closes at 870 MHz with
margin, as the slice's did. Not run: the round's routing, fill, extraction,
its closing reports and sign-off.
