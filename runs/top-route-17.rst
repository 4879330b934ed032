Top route 17: wires estimated on the router's layers, and the ECO stage made to finish
=======================================================================================

The top was built again from its floorplan against the final views of slice
run slice_route_r12, on 12 threads: ``make -C flow/top NUM_CORES=12
5_1_groute.odb`` (placement at commit 2fc595f, the chains and later stages
at d081dcf), then ``make -C flow/top NUM_CORES=12 DROUTE_END_ITER=20
final``. The ECO stage's script is that of commit 29f2d73, which was
committed while detailed routing ran (the stage reads its script when it
starts).

Changes from run top-route-16
-----------------------------

**Wire estimates.** On run top-route-16's global routes, the guides of the
8,823 nets longer than 100 um lay 12% on M2, 21% on M3 and 67% on M4 to M7,
about 25 ohm/um over their length, against the 16 ohm/um of the M4 to M7
estimate that placement and the tree stages repaired on. The guides of the
2,487 clock nets on M4 to M7 lay 62% on M6 and M7, about 15 ohm/um, against
19 for the M5 estimate. Signals are now estimated on M2 to M7 averaged
(24 ohm/um) and the clock on M4 to M7 (``set_layers``,
``flow/top/tech.tcl``)::

    CLK M4 14671 um   CLK M5 12867 um   CLK M6 28262 um   CLK M7 17535 um
    SIG M2 206360 um  SIG M3 352535 um  SIG M4 465393 um  SIG M5 313672 um
    SIG M6 195817 um  SIG M7 111361 um

**Global route.** Every net is resistance-aware (``-critical_nets_percentage
100``); on run top-route-16's tree database this alone read -320.4 ps in
place of -410.0 ps.

**Clock net names.** The tree's own buffers drove nets of the same name
(``clk_south_3`` the instance and the net). A SPEF reader takes such a net's
internal nodes (``clk_south_3:16``) for pins of the instance and drops them,
with the trunks' and taps' wires: the ECO stage of run top-route-16 logged
1,001 ``STA-1652`` warnings (``pin clk_south_3:16 not found``). The nets are
now named ``<buffer>_net``.

**Slice 3.** M7 over slice 3's east 28 um is closed to the global router, up
to the release lane (25 um in run top-route-16, where one net still came down
just west of the band and left 38 of the 60 routing violations).

**Shift mode.** The shift stage and the ECO stage repair setup in the shift
mode, for the chains' last links to ``scan_out``.

**ECO stage.** Before its incremental global route, the stage sets every
layer's adjustment to 0. With detailed wires on a net, the global router
counts those wires as obstructions, and the stage's own 0.25 adjustment came
on top, so the changed nets met overflow everywhere and the router's maze
stage (``FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes``) had not
ended after 38 minutes in run top-route-16. Vt swaps keep their wires. The
stage also balances the ``clk`` branches again on the extracted wires with
pad buffers (``flow/top/clock_balance.tcl``).

Placement, tree and repairs
---------------------------

With the pessimistic estimate, placement closed all but two endpoints, the
distributor's row bus (``u_distributor.steer_data[278]`` to
``row_data[278]``, one repeater stage of 383 ps over the slice row). The
chains stage's repair of the long links then took it to -24.9 ps. One of its
repeaters was placed over a slice and found no site within 100 rows
(``DPL-0036``, ``wire61463``), so the stage now legalizes with a 500-row
limit. The tree balanced its branches to 775.8 ps (807.6 ps in run
top-route-16)::

    Slice clock pin to registers: 288.3 ps
    Branch latency 224.1 to 775.8 ps, balanced to 775.8 ps
    Flip-flops of east_1         744.6 to   838.1 ps

After the tree and repair, functional setup was -0.02 ps and hold +9.99 ps
(3,495 hold buffers). In shift mode, setup at ``scan_out`` went from -208.1
to -163.1 ps on 8 endpoints, by sizing only. The chains of this run still end
in the north row; commit 4c05b6c (not yet run) ends every chain in the south
row.

Global route
------------

.. list-table:: Global route against run top-route-16 (slow corner, estimates from the global routes)
   :header-rows: 1

   * - Figure
     - top-route-16
     - top-route-17
   * - Overflow (tracks)
     - 398
     - 451 (M2 191, M6 190)
   * - Setup WNS (ps)
     - -410.0
     - -478.7
   * - Setup TNS (ps)
     - -197,035.6
     - -144,837.9
   * - Hold WNS (ps)
     - -56.5
     - -44.4
   * - M6 and M7 usage
     - 14.0% and 5.8%
     - 13.0% and 5.0%

The estimate no longer hides the lanes' wires, and TNS fell by a quarter, but
the worst paths moved to the clock. The worst path is the core reset's
distribution (``u_core_reset.reset_n`` to ``dispatch_rst_n``), whose launch
clock arrives at 802.3 ps and its capture clock at 686.7 ps, and the next is
``u_apb_regs.dsp_credits[0]`` to ``u_dispatch_merge.engine_ok[0]`` (848.0
against 687.2 ps)::

               802.3  802.3   clock network delay (propagated)
               686.7 1835.7   clock network delay (propagated)
                     -478.7   slack (VIOLATED)

The tree balanced every branch to within a few ps on estimates, so the
routed clock wires still differ from the estimate branch by branch, by up
to about 160 ps. The ECO stage's balancing on extracted wires is the fix in
this run. Balancing at global route, before detailed routing, is the next
step.

Probes at global route
----------------------

**Long nets on the clock's layers.** The global router gives non-leaf clock
nets their own layer range. A probe gave every signal net longer than 100 um
(9,119 nets) the clock's type, and so M4 to M7, on this run's tree database
(``build/probe17/gr_promote.tcl``, not part of the flow). Setup improved from
-478.7 to -232.9 ps (TNS -115,700.0 ps), but the overflow rose to 86,929
tracks, 77,587 of them on M5, where the vertical lanes have no other layer
outside the slices. The remaining worst paths again have early capture
clocks (613.5 and 702.8 ps against 801.3 ps). A narrower set of nets, or M3
to M7 for them, is not yet tried.

**Clock balancing on routed wires.** ``balance_clock_branches`` on run
top-route-16's routed database and its extraction found the 122 branches at
549.9 to 897.2 ps (the south-east branches earliest), and took them to 887.5
to 907.3 ps with 1,347 pad buffers. Setup went from -459.7 to -359.5 ps on
those wires, TNS from -330,728.4 to -342,558.7 ps. That database's SPEF misses
part of the trunks' wires (the net names above), so its branch figures are
not exact.

Detailed route (stopped by the kernel)
--------------------------------------

The detailed route ran three passes in 78 minutes::

    [INFO DRT-0199]   Number of violations = 30171.
    [INFO DRT-0199]   Number of violations = 5491.
    [INFO DRT-0199]   Number of violations = 4565.

Run top-route-16 had 31,791, 5,919 and 4,835 after the same passes. At the
start of the fourth pass the kernel stopped the router for memory (27.4 GB
resident), while the project's CI checks (``.ci/run`` on a clean clone, for
the local test of commit 29f2d73) ran beside it::

    Out of memory: Killed process 4794 (openroad.bin) total-vm:28098080kB, anon-rss:27416516kB

The router writes its database after every pass, so the routing after the
third pass (``droute_snapshots/drt_iter2.odb``) is kept. It has every net
routed and 4,565 violations. The detailed route was not run again: from the
start it takes about 95 minutes on this floorplan, more than was left of the
session. The run has no final database, GDS or sign-off run.

ECO stage on the routing after three passes
-------------------------------------------

The ECO stage (script of commit fc377f5) was run by hand on a copy of that
routing, in a folder of its own (``build/probe17/eco_test``, with
``PNR_DIR`` pointing there, 12 threads, ``DROUTE_END_ITER=4``). Its figures
before and after the clock balancing rest on the extraction of wires that
still have 4,565 violations, shorts among them. It ran twice. The first start
stopped in a shift-mode setup repair (``GRT-0703`` in the incremental global
route, after the repair removed a buffer); commit fc377f5 takes that repair
out (see below). Both starts gave the same figures up to that point.

.. list-table:: ECO stage, functional mode, slow corner (ps)
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Extracted routing after three passes
     - -603.6
     - -286,701.1
     - -106.9
   * - Clock branches balanced (439 pad buffers)
     - -541.6
     - -182,295.3
     - -40.8
   * - Slew and capacitance repaired (1,194 buffers)
     - -327.7
     - -115,561.5
     -
   * - Setup repaired on the worst 30% of endpoints
     - -45.7
     - -95,786.3
     -
   * - Hold repaired (101 buffers)
     -
     -
     - +10.0

On the extracted wires the 123 ``clk`` branches spread from 676.2 to
824.3 ps (the east strip's and the column's gates earliest), and the pads
took them to 812.1 to 834.5 ps, which cut TNS by 36% and the hold miss from
-106.9 to -40.8 ps::

    ECO clock: 123 branches, 676.2 to 824.3 ps on the routed wires
    ECO clock: 439 pad buffers, branches 812.1 to 834.5 ps
    ECO: 683 Vt swaps keep their wires
    ECO: 2663 new, 262 moved or resized, 7 removed instances; wires taken off 2825 nets

The repairs judge changed nets on placement estimates, so the figures after
them are not routed figures. **The incremental global route of the 2,825
changed nets ended**, with the layer adjustments at 0, where it had not ended
after 38 minutes in run top-route-16. The stage reached its detailed route
15 minutes after it started (21:16 to 21:31), with the separate extraction,
the repairs, the legalization and the incremental global route in those 15
minutes (the log has no time stamps of its own)::

    [WARNING GRT-0704] Try reduce the layer adjustment from 100% to 90%
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The shift-mode figures of the stage (-1,420.5 ps at
``u_apb_regs.apb_prdata[18]``) are not sign-off's. The shift constraints are
read over the functional ones in the same session, and the functional port
delays stay. The stage repairs only hold in shift mode now.

The stage's detailed route over the kept wires (``DROUTE_END_ITER=4``) did
not route only the changed nets. Its first pass took 32.6 minutes and 31.1 GB
at its peak, and ended with more violations than the first pass of a route
from nothing (30,171 in this run's own detailed route)::

    [INFO DRT-0199]   Number of violations = 57132.
    [INFO DRT-0267] cpu time = 05:49:41, elapsed time = 00:32:38, memory = 28087.59 (MB), peak = 31133.41 (MB)

It was stopped at the start of its second pass, with no database written.
The routing it started from still had this run's 4,565 violations, so the
test does not show how the stage routes over clean wires. It does show that
the stage's own route, not its global route, now bounds its time: with the
15 minutes before it, the stage takes more than 47 minutes, against a target
of about 40 (unmet).

What was not run
----------------

* Detailed routing to its 21 passes, the ECO stage on a clean route, fill,
  GDS, parasitics, and every sign-off check of the top. No figure of this
  run is a sign-off figure.
* The shift-mode figures of the ECO stage are not sign-off's (see above).
  The shift stage's -163.1 ps at ``scan_out[10]`` is the run's last clean
  shift figure.
* The chains that end in the south row (commit 4c05b6c) have not run.
* The long-net layer probe and the clock-balancing probe on run
  top-route-16 are probes, outside the flow.
