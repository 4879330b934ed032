Slice route r7: detailed routing without the clock tree's non-default rules
==========================================================================

Run r7 routed the global routes of run r6 again (``make -C flow/slice route``,
commit 3cc2332), with one change: the detailed routing stage takes the clock
tree's non-default rules off before it routes. Everything up to global
routing is run r6's database, so its placement, tree and timing figures hold.

Cause
-----

In run r6 the router's first pass took 56 minutes on 12 threads and eleven
hours of processor time, and each later pass an hour or more, against about
50 minutes for the whole detailed routing of a flat 59,000-cell ASAP7 block on
8 threads. The violations of the first pass lay all over the logic area
(binned from the routing check's reports of run r6: no 20 um tile held more
than 3.5% of them), so no hotspot of the floorplan explained the time.

The tree builder gives the upper half of every branch a rule of double
spacing. The slice has 585 clock gates, each the root of a branch of its own,
so 1,197 of its 3,598 clock nets carried the rule, on M4 to M6. A copy of the
global-route database with the rule taken off every net was routed for one
pass on 11 threads beside the top's placement: it reached 70% of the pass in
12 minutes (run r6: 28.7 minutes) with 5,751 violations at 60% (run r6:
7,660).

Result
------

The stage's own lines, 10 threads (the first start, on 11 threads, was killed
by the kernel for memory at the start of its second pass while two other
jobs held 24 GB; its first pass ended identical)::

    Non-default rule taken off 1197 clock nets
    [INFO DRT-0199]   Number of violations = 15563.
    [INFO DRT-0267] cpu time = 02:56:14, elapsed time = 00:19:20, memory = 21541.84 (MB), peak = 23828.20 (MB)

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    192      0    114      0     10      0
    EOL                  0      0    604      0    142      0     53      0      3      0      0
    Metal Spacing       83      0    317      0   1019      0    114      0      8      0      0
    Recheck             19      0   3093      0   1993      0    610      0    101      0      6
    Short                0      1   1109     47    372     22    199     10     86      1     10
    eolKeepOut           0      0   4368      0    544      0    295      0     18      0      0

.. list-table::
   :header-rows: 1

   * - Pass
     - Run r6 (rules kept, 12 threads)
     - Run r7 (rules off, 10 threads)
   * - 0
     - 19,019 in 56 min
     - 15,563 in 19 min
   * - 1
     - not finished (run r4: 3,082 in 92 min)
     - 1,777 in 22 min
   * - 2
     -
     - 1,044
   * - 3
     -
     - 32
   * - 4 to 6
     -
     - 1, 1, 0
   * - Whole detailed routing
     - not finished in a session
     - 0 violations in 56 min (8.4 processor-hours)

The router ended with no violation after its seventh pass::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:21:14, elapsed time = 00:56:09, memory = 22136.74 (MB), peak = 25923.92 (MB)

The ECO stage
-------------

The stage's first version routed the slice again over its own wires after
changing 28 cells, and the router reported 2,468,862 violations at 80% of its
first pass, so it was stopped. Its timing lines had also read the same
+208.9 ps setup and -60.9 ps hold as on run r6's different wiring:
``extract_parasitics`` writes the parasitics into the database but leaves the
timer on its earlier estimates. The stage now reads the extracted SPEF back,
takes the wires off every signal net after its edits and routes again from
the global routes (commit 725481f). Its edits: port buffers at 15 ports,
repair_design (24 buffers on 13 nets), 2 setup buffers and one resize, 107
hold buffers, and the eight lockup latches moved beside the last flops of
their chains::

    TIMING 5_2_eco_before wns_ps -12.0 tns_ps -12.0 hold_ps -7.1
    ECO: 233 new, 9 moved or resized, 0 removed instances; wires taken off 0 nets
    ECO: wires taken off all 64429 routed signal nets
    [INFO DRT-0199]   Number of violations = 0.
    TIMING 5_2_eco_shift wns_ps 436.5 tns_ps 0.0 hold_ps 3.9
    TIMING 5_2_eco wns_ps 3.5 tns_ps 0.0 hold_ps 1.6

The router took 15,720, 1,879 and 1,104 violations through its first three
passes and ended with none, in 61 minutes on 10 threads. The count of wires
taken off the changed nets reads 0 because the repair commands had already
taken them off; a test on the routed database, with one buffer inserted and
one latch moved, took off 4 nets' wires as expected.

Sign-off
--------

``signoff run signoff/rfe_slice.toml -j 10 --record`` on the final database
(36 minutes)::

    SIGNOFF FAIL rfe_slice (not signed off): 22 passed; failed: slack; open: routing, drc, lvs, clocks, electrical

Slack now passes in both modes at every corner (setup +3.5 ps, hold +1.9 ps,
54,148 endpoints), so its pending row was removed, which is the one failure.
Power 39.9 mW, IR drop, gate-level simulation (22 of 22), coverage, mutants,
equivalence and the rest pass as in run r6.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r6 (first pass only, no ECO)
     - Run r7 (after the ECO stage)
   * - Routing check
     - 11,318 violations
     - 19,447 M2 minimum area, 6,216 corner spacing and more
   * - Deck, 63 of 315 windows
     - 341 markers
     - 17,521 V1 enclosures by M2 and 1,197 more
   * - LVS
     - 1,012 shorts
     - 12 M2 shapes of the database missing from the GDS
   * - Slack
     - setup -12.9 ps, hold -2.2 ps
     - setup +3.5 ps, hold +1.9 ps (pass)
   * - Clock-pin slew (limit 60 ps)
     - 103.7 ps on 9 pins
     - 65.0 ps on 1 pin
   * - Electrical
     - 72 pins over the slew limit, 9 ports without a buffer
     - 29 scan-enable pins over the slew limit (359 ps)

Sign-off's routing check notes that no wire has a patch, since
``extract_parasitics`` drops them. The ECO stage extracted twice for its last
timing report and then wrote its database, so the router's patches were lost,
which matches the minimum-area violations and most likely the enclosures. The
stage now writes its database first (commit 2f47bd2). The 12 shapes missing
from the GDS are 3 nm M2 segments with zero extension, written in the DEF as
``( 84930 * ) ( 84933 * 0 )``; the DEF before the ECO stage has none, and the
same comparison passed on it. A sign-off run on that database (before the
ECO stage, taken to GDS in a folder of its own) passed lock, design, size,
structure, equivalence, placement and crossings, and lvs apart from its
pending row, and was then stopped by the kernel for memory while the ECO
stage routed beside it, so the deck did not judge it.

The scan-enable slew is left because ``repair_design`` skips a net under case
analysis, and the functional constraints hold ``scan_en`` at 0; the stage now
lifts it for that repair (commit 2f47bd2). Neither change has run.

Own scripts on the final database: ``make -C flow/slice measure`` (the ECO
stage's database) 64,654 cells, 12.1% SLVT, cell area 10,441.1 um2,
utilization 58.7%; ``make clock-slice`` (final database and SPEF) skew 67.2
ps, insertion 291.2 to 358.4 ps, port registers 305.7 to 345.4 ps, memories
304.6 to 339.9 ps, 3,012 clock buffers and inverters on 3,598 clock nets.
