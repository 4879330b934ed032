Top route 23: the power grid of commit 3328396, and global routing that keeps the channel between the rows open
===============================================================================================================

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

Detailed route and ECO stage
----------------------------

::

    make -C flow/top final NUM_CORES=12 DROUTE_END_ITER=10 DROUTE_BASE_END_ITER=0

The ECO stage takes the wires off every net and routes the whole top again
from its global routes, and reads only the parasitics of the route before
it. That route now ends after its first pass (``DROUTE_BASE_END_ITER=0``,
commit 4f8e80f): 30,665 violations after 35.5 minutes (peak 28.6 GB), about
the count of run top-route-21's first pass (30,646), whose later ten passes
took another 54 minutes.

.. list-table:: ECO stage, functional mode, slow corner (ps)
   :header-rows: 1

   * - Step
     - This run
     - Run top-route-21
   * - Extracted routing: setup, TNS, hold
     - -308.72, -73,087.4, -37.13
     - -237.62, -77,293.7, -54.26
   * - Clock branches balanced
     - 757.9 to 859.6 ps taken to 849.8 to 869.4 ps, 321 pads; -277.41, -55,466.8, -8.74
     - 743.5 to 850.0 ps taken to 840.4 to 860.4 ps, 267 pads; -240.25, -44,629.3, -13.12
   * - Slew and capacitance on the extracted wires
     - 1,136 violations, 513 buffers
     - 1,317 and 3, 543 buffers
   * - Setup on the worst 30% of the failing endpoints, on estimates for the changed nets
     - 1,161 failing; 600 resized, 4 buffers; -16.25
     - 958 failing; 525 resized, 2 buffers; -24.09
   * - Hold, both modes
     - 434 buffers, +10.00
     - 215 buffers, +10.01

After the incremental global route, the three nets that still reached
inside a slice were found again; ``net69230`` was split (a BUFx12f at
695.4, 53.1 um), and ``net58853`` and ``net58855`` were left, as before.
The whole top was then routed again on 12 threads:

.. list-table:: ECO stage's detailed routing
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 32,108
     - 6,156
     - 5,365
     - 456
     - 161
     - 81
     - 62
     - 61
     - 56
     - 56
     - 49
   * - Minutes
     - 37.6
     - 44.6
     - 10.6
     - 6.1
     - 3.3
     - 2.6
     - 0.6
     - 0.3
     - 0.4
     - 0.4
     - 0.3

The route took 1 h 47 min, with a peak of 34.5 GB. Of the 49 violations,
40 touch VSS or VDD (18 M3 shorts and 15 M3 spacings, most with the supply
rails), spread over the die, 7 touch ``u_slice_6`` or ``u_slice_7`` at the
north row's top edge, and none lies on one net more than three times: the
cluster of run top-route-21 inside ``u_slice_3`` is gone.

The stage's closing figures now come from a session of each mode
(``flow/top/5_2_eco_report.tcl``, first run inside the stage here):

.. list-table:: ECO stage's closing figures on its extraction (ps)
   :header-rows: 1

   * - Mode
     - Setup
     - TNS
     - Hold
   * - Functional
     - -209.16
     - -22,340.7
     - -5.71
   * - Shift
     - +140.24
     - 0
     - +7.13

The worst functional paths: ``u_distributor.steer_data[92]`` to
``row_data[92]`` (-209.2 ps), slice 0's dispatch pin register
``u_dispatch_merge.pin_valid[0]`` to two clock gates' enables in the east
strip (-196.5 and -188.5 ps), and slice 0's dispatch pin data to its buffer
(``pin_data[57]``, -182.5 ps). The same report session run on run
top-route-21's ECO database read -236.08 ps and TNS -20,757 ps, as its
sign-off did.

Sign-off
--------

::

    signoff run signoff/rfe_top.toml -j 8 --record

It ran on the final database (fill, extraction and GDS after the ECO stage)
and gave **SIGNOFF FAIL**, 22 checks passed, in 1 h 56 min (15:49 to 17:45 on 8 jobs):

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - Run top-route-21
   * - Setup, slow corner
     - -209.2 ps on 439 of 33,012 endpoints, TNS -22.34 ns
     - -236.1 ps on 496, TNS -20.75 ns
   * - Setup, typical corner
     - passes
     - -24.3 ps on 1 endpoint
   * - Hold, slow, typical and fast corners
     - -2.4, -2.5 and -3.3 ps, 1 endpoint each (scan links)
     - -2.4, -3.0 and -5.4 ps on 1, 2 and 4
   * - Slew and capacitance
     - 0.531 ns on 522 pins; 25.57 fF on 1 pin
     - 0.825 ns on 519 pins; 23.94 fF on 1 pin
   * - Clock-pin slew, typical corner
     - passes: 53.3 ps
     - 90.8 ps on 12 pins
   * - IR drop, static
     - 1.84% VDD (12.9 mV), 1.79% VSS (12.5 mV): passes
     - 2.81% and 2.66%
   * - Routing
     - 19 shorts, 7 failing rule items (49 router violations)
     - 17 shorts, 12 failing rule items
   * - DRC
     - 2 M5.S.1 markers at 229.05, 477.09 um (north edge of ``u_slice_5``)
     - 1 V6.S.1-2-3 marker
   * - LVS
     - 4 shorts (two signal pairs, one each with VDD and VSS)
     - 1 short
   * - Power
     - 340.85 mW (clock 7.29 mW)
     - 340.80 mW

The ``ir`` and ``clocks`` checks failed only because the pending list still
held their rows from run top-route-21 ("nothing fails under the pending
row"): the drop and the clock-pin slew passed. Both rows were taken out.
``signoff run signoff/rfe_top.toml --only ir --out build/signoff/rfe_top.ir``
on the same database then gave ``PASS ir``, 2 of 2 items (SIGNOFF PARTIAL,
as ``--only`` gives). The same for ``clocks`` was started and had not ended
when these records were written. The open checks (routing, DRC, LVS, slack,
electrical) all have their rows.

The slew misses are no longer on the slices' edge strips: the worst,
``wire57834/A`` (0.531 ns), is fed by a long-wire buffer in the west strip
whose net runs 102 um on M2 and M3 to the south strip, and the others are
of the same kind in the strips. The ECO stage repaired 1,136 slew
violations on the extracted wires, and then routed every net again: its
incremental global route gives the changed nets their layers without the
first route's resistance-aware assignment. That was read, not changed.

The mutation check passed with the survivors of earlier runs; its
equivalence tries were again stopped (``yosys exited with -9``), this time
with nothing of the project's running beside sign-off's start.

Own checks on the same database
-------------------------------

* ``make scan-sim-top SCAN_TOP_NETLIST=build/rfe_top/final/rfe_top.v``:
  SCAN PASS, 17 chains, 116,782 flops, 7,584 shift cycles.
* ``make clock-top``: skew 118.9 ps, insertion 776.1 to 895.0 ps (139.0 ps
  with the slices' registers; offsets of the slices' port registers up to
  14.5 ps); pclk 27.0 ps.
* ``make flat-timing``: setup -209.2 ps (TNS -22,435.3 ps; top to slice
  -143.2, slice to top -89.6) and hold -3.3 ps (top to slice +13.9, slice to
  top +5.8), as sign-off read.
* The bump file from the new power grid equals the committed
  ``signoff/rfe_top.bumps.toml``.

Not run: the 900 MHz round on this database.
