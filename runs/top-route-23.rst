Top route 23: the power grid of commit 3328396, and global routing that keeps the channel between the rows open
==============================================================================================================

This run lays out the top with the power grid of commit 3328396 (M8 and M9
straps every 5.4 um, 1.6 um wide; ``runs/top-route-22.rst``) and two changes
to global routing (commit 4f8e80f, ``flow/top/routing.tcl``), read from run
top-route-21's routes:

* **The channel between the rows.** The channels between neighbouring slices
  were closed to global routing from the south row's foot to the north
  row's top, and so closed the channel between the rows where it crosses
  them. In run top-route-21's second global route, 517 of the 739 tracks of
  overflow lay in those three crossings (x 185 to 195, 340 to 350 and 495 to
  505 um, y 263 to 274 um), all in gcells with no capacity, on wires that
  run along the channel. Each channel is now closed beside each row alone.
* **The slices' free edge strips.** The slice's abstract obstructs M1 to M6
  over all but 0.54 um of its east side and 1.08 um of its west side. Beside
  a closed channel, that strip was the only vertical capacity left, and
  long-wire buffers in the south strip drove 205 um up ``u_slice_1``'s east
  edge on M3 (x 339.7 to 340.3 um) to the channel between the rows: those
  were the worst of run top-route-21's 519 slew misses at sign-off (up to
  0.825 ns against 0.32). The closure now takes in that strip (1.2 um), and
  such wires go over the slice on M7.
* **Nets that turn inside a slice.** After the second global route, and
  again after the ECO stage's incremental one, a two-pin net whose guides
  reach more than 2 um inside a slice on M1 to M6 gets a buffer at the
  corner of its L that lies outside every slice. On run top-route-21's
  second global route, a probe found three such nets, ``net68069`` among
  them (40 of that run's 65 routing violations); routed again as they
  stood they took the same gcells, and split they left none.

Placement, chains, tree, repair and shift hold
-----------------------------------------------

The run started from run top-route-21's synthesis and floorplan (stamps
unchanged) at commit 51b6a07, with the new grid::

    make -C flow/top build/rfe_top/pnr/3_place.odb NUM_CORES=3
    make -C flow/top build/rfe_top/pnr/4_3_shift_hold.odb NUM_CORES=4

Placement took 8 minutes and the stages to shift hold 21 more. Their timing
lines equal run top-route-21's line for line: the grid above M6 touches no
placement site. A later start of the global-route stage, with the routing
change then in ``flow/top/tech.tcl``, which every stage from the floorplan
on reads, began the floorplan again and was stopped in the placement stage;
the change moved to a file that only the routing stages read, ``tech.tcl``
went back to its committed content, and the stages' stamps were set back to
that content's hashes. The floorplan and power grid databases were written
again by that start, from the same inputs; the placement stage's log was
overwritten by it, and its database is the first start's.

Global route
------------

::

    make -C flow/top build/rfe_top/pnr/5_1_groute.odb NUM_CORES=4

.. list-table:: Global-route stage (ps; overflow in tracks)
   :header-rows: 1

   * - Step
     - This run
     - Run top-route-21
   * - First global route: setup, TNS, hold, overflow
     - -269.93, -172,724.7, -37.98, 118
     - -278.22, -158,294.1, -28.87, 693
   * - Clock branches balanced on the read-back parasitics
     - 123 branches 719.1 to 838.0 ps; 448 pads, 828.4 to 846.8 ps; -224.48
     - 123 branches 735.9 to 846.0 ps; 440 pads, 836.7 to 854.8 ps; -209.53
   * - Repair on those parasitics
     - 946 buffers; +20.05; 1,957 hold buffers, hold +15.00; 3,363 new, 854 moved or resized
     - 981 buffers; +20.09; 2,447 hold buffers, hold +15.00; 3,880 new, 835 moved or resized
   * - Second global route, after the split: setup, TNS, hold, overflow
     - **-294.86**, -48,299.6, +2.92, 136
     - -217.56, -25,518.9, -3.27, 739

The first route's 118 tracks of overflow lie at the south-east corner of
``u_slice_3`` and in the routing column beside it (x 600 to 700 um, y 50 to
200 um); none is left in the channel between the rows. The second route
found five nets that reach inside a slice, split three (``net52143``,
``net56507`` and ``net68069``, each with a BUFx12f at 670.9 to 672.1, 56.3
to 60.1 um, in the south strip at the column's foot), and left three:
``net58853`` and ``net58855``, which run straight north over ``u_slice_1`` on
M7 from the south strip and step one M7 track inside the slice (through M6),
so that no corner lies outside it, and ``net69230``, which turns on M6 at
the slice's south-east corner, 1.6 to 2.2 um inside.

Setup after the second route is 77 ps lower than run top-route-21's, and
TNS twice as large. The worst path runs from slice 0's dispatch pin
register ``u_dispatch_merge.pin_valid[0]`` through 1,000 ps of repeaters to
a clock gate's enable in the east strip (-282.1 ps).
