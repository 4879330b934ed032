Top route 15: the routing column free of rows, the register block's row registers halfway, a denser mesh, and an ECO stage that keeps the routed wires
===================================================================================================================================================

The top was built again from synthesis against the final views of slice run
slice_route_r12 (``build/rfe_slice/views``), on 12 threads:
``make -C flow/top final NUM_CORES=12 DROUTE_END_ITER=20``. The causes read
from run top-route-14's sign-off (``runs/top-route-14.rst``) and their fixes
went in first; the run's own figures follow. A first start of the run, at
commit a9bb0a1, placed with the same figures and was stopped during its
tree to take the denser mesh (commit 60206f1), from which the run was made
again from the power grid on.

Causes read from run top-route-14, and fixes
---------------------------------------------

**Routing column.** Detailed routing of run top-route-14 left 668 violations
and sign-off 96 shorts where nets from the south strip reached repeaters in
the routing column east of the slice rows (x 650.78 to 670.78 um), turning
over ``u_slice_3``'s east edge, where the top has no horizontal layer; 1,737
cells stood in the column. Fix (``flow/top/floorplan.tcl``): the column has no
rows from the south row's foot to the north row's top::

    Routing column x 650.754 to 670.788 um, y 60.480 to 476.820 um: 1542 rows cut

**The register block's reset copy.** Global routing of run top-route-14 read
its worst path from ``register_rst_n``, beside the APB pins, to the capture
registers at slice 7's pins (-396.5 ps), and sign-off read -318.2 ps on 39
such endpoints. The captures of ``sts_ready``, ``sts_event`` and ``sa_ack``
(``slice_ready``, ``event_in``, ``sa_ack_in``) now have no reset (commit
2a1fdd0, with this reason): they take the slices' outputs in every cycle, and
the slices, reset in the same cycle as the register block, drive them low in
reset. ``signoff run signoff/rfe_top.toml --only lock,design,bench``: 15 of
15 items passed; ``make xsim-top`` on the new synthesized netlist: PASS
(every control output known from cycle 32 to cycle 447).

**The register block's row registers.** Sign-off of run top-route-14 read
-409.1 ps from slice 7's ``sa_rdata_in`` to ``row_rdata``, -375.9 ps from
``event_in`` to ``row_events`` and -265.2 ps from ``row_sa_wdata`` to slice 7:
the placer had left the row registers near the register block's corner. Fix
(``flow/top/place.tcl``): each slice row's 188 row registers (``row_rdata``,
``row_events``, ``row_ack``, ``row_ready``, ``row_sa_write``, ``row_sa_row``,
``row_sa_wdata``, ``row_age_interval``) are packed where the wire from the
corner and the wire to the row's farthest slice are about equally long, 14
rows off the pin edge::

    Row 0 registers of u_apb_regs at x 254.2 um (register block at 20.0 5.7, farthest pins at x 542.9, 54.5 um away)
    Row 1 registers of u_apb_regs at x 45.8 um (register block at 20.0 5.7, farthest pins at x 542.9, 471.4 um away)

**Scan nets left unbuffered.** Sign-off's electrical check read up to 3.41 ns
of slew at the AND gates on the top's ``scan_out`` ports: the functional
constraints hold ``scan_en`` and the slices' ``scan_out`` pins at 0, and
``repair_design`` skips a net under case analysis. ``with_scan_free``
(``flow/top/tech.tcl``) lifts both for the repairs of the chain, global-route
and ECO stages. The chain stage's repair now inserted 2,354 buffers in 1,354
nets.

**V6 spacing.** 140,936 V6.S.1-2-3 markers were the grid's stacks from the
M2 rails to the M7 straps, made without a cut pitch. ``flow/top/pdn.tcl``
gives that connect ``-cut_pitch 0.078``; a probe of the new grid's vias shows
the V6 cuts 46 nm apart (32 nm cuts, 78 nm pitch) in every stack.

**Static IR drop.** Sign-off read 5.27% on VDD: 36.9 mV at slice 2's pins,
and 31 mV at the cells in the channel between the slice rows, far from any
slice's own drop, so most of it lies in the top's M8 and M9 mesh between the
bumps (0.401 ohm a square in sign-off, straps of 1.6 um, one of each net every
43.2 um; the deck allows straps of at most 2 um, M8.W.5 and M9.W.5). The mesh
now has a strap of each net every 10.8 um on both layers. The bumps keep
their 86.4 um pitch; each is given in ``signoff/rfe_top.bumps.toml`` as 11
points 1.6 um apart along its M9 strap, over a pad taken as 16 um across, in
place of a single point (``scripts/top/bumps.tcl``, 60 bumps a net).

**ECO stage.** Run top-route-14 skipped it, because it took the wires off
every net and routed the whole top again. It now extracts in a session of its
own (``flow/top/5_2_eco_extract.tcl``), so that the routed wires keep the
router's patches, and routes only the nets that it changed beside the wires
that stay. A trial of its start on run top-route-14's routed database read::

    TIMING 5_2_eco_before wns_ps -457.08 tns_ps -298502.67 hold_ps -95.65

and went on into repair, where it was stopped (the trial ran beside this
run's detailed routing).

Placement to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Placement (ideal clock)
     - +12.29
     - +21.31
     - 247,871 um2 of cells and slices, 55% of the core
   * - Chains
     - -8.29
     - -9.47
     - 2,354 buffers in 1,354 nets (scan nets free)
   * - Repair after the tree
     - -3.55 (TNS -20.86)
     - +9.54
     - 4,783 hold buffers; shift-mode hold -15.64 to +10.01
   * - Global route
     - -327.04 (TNS -207,705.56)
     - -40.23
     - overflow 438 (M6 212, M2 171, M3 34, M5 11, M4 9, M7 1)

Overflow fell from 1,672 to 438. ``scripts/congestion_bins.py`` on
``5_1_congestion.rpt`` (25 um tiles) puts 392 tracks of it in horizontal
tiles: 100 still at x 625 to 650 um, y 150 to 175 um (over ``u_slice_3``'s
east edge, at the height where the south row's lanes turn east into the
south dispatch box), and the rest in the channel between the slice rows
(x 500 to 525 um 80, x 175 to 200 um 67, x 325 to 350 um 32).

The worst setup path at global routing runs from slice 0's dispatch pin
register to its two-beat buffer in the south dispatch box, about 600 um east
and 115 um up the column, in one cycle::

    953.7  953.7   clock network delay (propagated)
    137.1 1090.8 v u_dispatch_merge.pin_data[92]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...   (six buffers on the wire)
    101.6 2225.3 ^ _52857_/Y (OA21x2_ASAP7_75t_L)
    805.5 1954.5   clock network delay (propagated)   [capture]
    -327.0   slack (VIOLATED)

The launching register's clock arrives 148.2 ps after the capturing one's,
and the ``SDFHx1`` took 137.1 ps to drive the wire: the flow's exclusion of
the scan cells from the resizer (``SDF*``) also kept it from sizing the flip
flops up. The ECO stage now frees ``SDFHx2`` to ``x4`` and the SLVT flavours
for its setup repair.

Detailed routing
----------------

Detailed routing ran alone on the machine on 12 threads with
``DROUTE_END_ITER=20``, all 21 passes, in 1 h 44 min (peak 29.4 GB):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Run top-route-14
   * - 0, 1, 2, 3
     - 32,064; 5,812; 4,941; 543
     - 32,176; 5,907; 4,259; 1,258
   * - 4 to 9
     - 262, 191, 180, 156, 153, 145
     - 987 to 834
   * - 10 to 14
     - 123, 119, 116, 115, 112
     - 776 to 668 (stopped there)
   * - 15 to 20
     - 109, 108, 137, 113, 107, 102
     -

Of the 102 violations left (96 shorts, 5 metal spacings, 1 cut spacing), 96
stand at x 620 to 672 um, y below 300 um, and 73 of them are shorts with
``u_slice_3`` itself: the router's report lists stacks from M2 to M6 at x
649.7 um, just inside slice 3's east edge (650.78 um), and M6 stubs at x 636
to 649 um, on nets from the south strip's repeaters (x 630 to 666 um, y 54 to
60 um) to the long-wire buffers that repair lined up on the column's east
edge (x 670.896 um, y 168 to 203 um, just above the keep-out). The column
now holds no cell, but the wires of the south row's lanes still run up its
20 um and turn east at its top, and the global router's tiles at the slice's
edge count part of the slice as free. Widening the column, or lowering the
number of lanes that turn there, is what this points to; neither is made.

ECO stage
---------

The stage started on the routed database::

    TIMING 5_2_eco_before wns_ps -459.68 tns_ps -330728.43 hold_ps -90.04

and its ``repair_design`` then showed no progress past its first line
(82,278 nets) for 13 minutes, single-threaded, after
``global_route -start_incremental`` and ``estimate_parasitics
-global_routing``, as in runs top-route-8 and top-route-9. The stage was
stopped there, and the database went on without it: the stage's stamp was
brought to ``TOP_ECO=skip`` (``make -C flow/top
$PWD/build/rfe_top/stamps/5_2_droute.sha DROUTE_END_ITER=20 TOP_ECO=skip``,
then ``touch build/rfe_top/pnr/5_2_droute.odb``), and ``make -C flow/top
final NUM_CORES=12 DROUTE_END_ITER=20 TOP_ECO=skip`` passed the routed
database through the stage unchanged, then fill, GDS and extraction (about
3 minutes).

A probe on a copy of the routed database (not part of the flow) read the
stage's SPEF and ran the same ``repair_design`` without incremental global
routing and without the global-route estimates: it ended in 26 seconds
(1,879 slew violations found, 1,083 buffers in 1,875 nets, 11 resized). The
global-route estimates during repair, and not the repair itself, hold the
stage up. A second probe (``global_route -start_incremental``, placement estimates
for the changed nets, the SPEF read back for the rest, then the stage's
repairs) ran after the sign-off run's equivalence step, on 2 threads::

    PROBE start 07:14:44 wns -459.68 hold -90.04
    PROBE repair_design 07:17:04 wns -458.96
    PROBE repair_setup 07:23:12 wns -5.60
    PROBE repair_hold 07:25:03 wns -5.60 hold 10.00
    PROBE legalized 07:25:15
    ECO: 4789 new, 1483 moved or resized, 0 removed instances; wires taken off 7271 nets

The slack figures are on the probe's own estimates for the changed nets,
not on routed wires. Its ``global_route -end_incremental`` on the 7,271
changed nets had not ended after 50 minutes and was stopped. The stage now
takes the placement estimates (commit 418b986); the incremental global
route is the next step that holds it up, and has not been read further.

The project's own scripts on the final database
-----------------------------------------------

Run beside sign-off, on the final netlist, SPEF and database of this run and
slice run slice_route_r12. A first start of these beside a sign-off run at
``-j 10`` took the machine out of memory, and the kernel stopped the
sign-off run's own process; sign-off was started again at ``-j 8`` alone,
and these ran again beside it (the flat timing's fast corner and the clock
script after the sign-off run's equivalence step).

* ``make flat-timing``: setup -345.8 ps at the slow corner (TNS -278,300.8
  ps; top to slice -239.7, slice to top -131.4), hold -26.4 ps at the fast
  corner (TNS -810.2 ps; top to slice +4.9, slice to top -20.8); no loaded
  driver without parasitics at either corner.
* ``make clock-top``: skew 120.2 ps, insertion 812.0 to 932.1 ps (mean
  862.8), 162.7 ps with the slices' registers, offsets of the slices' port
  registers from the top's -33.4 to +47.4 ps; pclk skew 59.6 ps.
* ``make scan-sim-top`` on the final netlists: PASS, 17 chains (7,242 to
  7,314 flip-flops, and 313 on ``pclk``), 116,778 scan flip-flops, 7,594
  shift cycles, 3,229 s.

Sign-off
--------

A first ``signoff run signoff/rfe_top.toml -j 10 --record``, started beside
the project's own scripts and a probe, took the machine out of memory, and
the kernel stopped its own process after its equivalence step; it left no
record. ``signoff run signoff/rfe_top.toml -j 8 --record`` was then run on
the final database again (1 h 49 min), with only the project's own scripts
beside it::

    SIGNOFF OPEN rfe_top (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, faults, record

Every open check has its row in ``signoff/pending``. Per check:

* Passed: lock, design, size, bench (15 of 15), structure, equiv,
  crossings, coverage (top lines 99.727%, branches 99.679%), placement,
  gatesim (22 of 22 on the synthesized and final netlists), mutants (28 of
  30 and 17 of 20), grid, macros, parasitics, corners, power (339.6 mW on
  the workload), rtl, exceptions, constrained, levels, goals. The mutation
  check's tries of its survivors for equivalence did not run: its yosys
  proof was stopped by the kernel for memory (``yosys exited with -9``),
  beside the project's flat timing, so the survivors stand as survivors.
* slack: setup -345.8 ps at the slow corner on 3,401 of 33,003 endpoints,
  worst ``u_release_merge.pin_data[69]`` (slice 0's release pin register) to
  ``u_release_merge.g_slice[0].u_buffer.data[69]``; then the dispatch
  merge's pin registers (-342.7 ps), its lanes into the slice buffers
  (-331.5 ps on 284 endpoints) and the distributor's row bus (-327.9 ps).
  The register block's paths, -409.1 ps before, read -196.0 ps at worst
  (``sa_ack_in`` to ``row_rdata``), and the reset copy is off the list.
  -95.8 ps at the typical corner; hold -31.0 ps (``u_slice_0/sa_rdata[46]``
  to ``u_apb_regs.sa_rdata_in[46]``) on 82 endpoints.
* electrical: 3,320 pins over the slew limit at the slow corner, worst
  0.988 ns at ``wire65043/A`` (3.41 ns before, at the scan gates); 16
  ``scan_out`` ports meet their AND gate with no buffer, which the ECO
  stage's port buffers give.
* clocks: slew 138.4 ps on 26 of 14,591 clock pins at the typical corner
  (``u_dispatch_merge.pin_data[291]``); port-register skew 61.0 ps against
  57.45 on 319 of 1,556 registers at the typical corner, 69.8 ps on 958 at
  the fast corner (``u_ingress_0.u_buffer.data[75]``, 61 ps before the
  mean); 1 register in run top-route-14.
* ir: 2.809% on VDD (19.7 mV at ``u_slice_6``), 2.658% on VSS, against 2%
  (5.27% before). The eight worst nodes of ``VDD.voltage.csv`` are the
  slices' own; the worst cell of the top reads 0.686016 V (1.998%), in the
  channel between the slice rows.
* lvs: 2 shorts, VDD to VSS to ``_38716_`` to ``net40801``, and ``net47144``
  to ``net47146`` (1 before).
* routing: 17 shorts and 10 failing rule items (Short on M2 to M6, 106
  markers; metal and cut spacing, 6), nearly all at x 636 to 650 um, y 89 to
  176 um, just inside slice 3's east edge (96 shorts before).
* drc: M6.AUX.3 7 markers at 649.70, 186.24 um, in the same place; no V6
  spacing marker (140,936 before); the deck ran on 908 of the die's 4,536
  windows.
* sdc: the scan inputs have no port budget in the locked limits, as before.

What this points to for the next run: the ECO stage's incremental global
route (the stage's repairs themselves now take minutes), and the lanes that
turn at the routing column's top, where the routing check's shorts stand.
