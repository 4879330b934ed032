Top routes 4 and 5: the release merge by column, and the dispatch merge's hotspot
================================================================================

Both runs start from the top's synthesis on a new machine (48,750 cells), with
the release merge placed by column (commit 32a1984). Run top-route-4 used trial
slice views written from the slice's placed database (ideal clock); run
top-route-5 views written from the slice's global-route database of run
slice_route_r6 with the propagated clock (``make -C flow/top slice-abstract
SLICE_CLOCK_BUILT=1``, commit ddb9fc7; the LEF abstract is the same file
byte for byte, the slow view's clock tree paths are 367 to 393 ps). All top
stages ran on three threads beside the slice's detailed routing.

The release merge by column
---------------------------

In run top-route-3 the whole release merge was packed in the middle of the
north strip, where the eight slices' 80-bit release words met at one spot;
global routing overflowed there by about 14,000 tracks while the cells filled
a quarter of the area. ``place.tcl`` now packs, for each column, the buffers
of its south and north slice and the column's lane above the north slice's
release pins, and only the port arbiter and port buffers in the middle::

    Packed 492 flip-flops into 140.40 526.23 173.61 537.03
    Packed 492 flip-flops into 295.60 526.23 328.81 537.03
    Packed 492 flip-flops into 450.85 526.23 484.06 537.03
    Packed 492 flip-flops into 606.04 526.23 639.25 537.03
    Packed 370 flip-flops into 377.30 526.23 402.30 537.03

Placement closed at +12.11 ps (top-route-4; +16.51 in top-route-3) and
+15.06 ps (top-route-5), hold +20.78 and +20.63 ps.

A global-route probe of top-route-4's placement (``scripts/top/groute_probe.tcl``:
one extra iteration, congestion allowed, the tree's rules off; binned in 25 um
tiles by ``scripts/congestion_bins.py``) no longer shows the merge's hotspot.
What is left, 8,688 horizontal and 352 vertical, lies next to the slices' pin
edges between x = 450 and 550 um in both strips::

    Horizontal   x   500.0-  525.0  y   475.0-  500.0  1070
    Horizontal   x   450.0-  475.0  y    25.0-   50.0  807
    Horizontal   x   500.0-  525.0  y    50.0-   75.0  772
    Horizontal   x   475.0-  500.0  y    25.0-   50.0  664

The cells there fill a tenth to a quarter of the area (482 of 5,000 um2 in
the south strip, 598 of 2,500 um2 in the north): 464 and 634 flip-flops of
``u_dispatch_merge`` (the row merges, which draw four slices' 144-bit
dispatch beats together), about 2,600 unnamed gates and 1,200 wire and
placement buffers. Again the overflow is wires, not cells.

After the tree and repair (top-route-5)
---------------------------------------

::

    worst slack max -44.48        (3_3_chains)
    worst slack max -58.13        (4_2_repair, after repair; -209.15 before)
    tns max -14562.04
    worst slack min 1.69          (4_2_repair; -132.35 before)
    worst slack min 10.04         (4_3_shift_hold, shift mode)

The worst paths run from a south-row slice buffer of the dispatch merge
(``g_slice[1].u_buffer.valid``) through the row arbiter's selection into a
lane register (``g_lane[1].u_lane.tail``): 470 ps of logic and about 500 ps
of buffered wire, against -11.27 ps in run top-route-3. The row merges need
their own placement, as the release merge got.

The same probe on the ``4_3_shift_hold`` database gave 27,722 tracks of
overflow (18,296 horizontal in the markers, 1,102 vertical), 57,520 in run
top-route-3, with the same hotspots. The strips are 60 um high, as planned
for about 1,050 horizontal wires each; the architecture asks that their
height follow the final lane widths.

The stage's own global routing (30 extra iterations, three threads) then
came down to 68 tracks of overflow, and stopped the stage::

    Total         29961097       4769487           15.92%             5 /  5 / 68
    [ERROR GRT-0116] Global routing finished with congestion.

Run top-route-6: strips of 80 um
--------------------------------

In a build folder of its own, both row strips 80 um high (die 838.512 x
577.260 um in place of 537.300), from the same synthesis: placed at
+17.92 ps (hold +20.76). The probe of its placement gave 8,746 tracks of
overflow against 11,588 for top-route-5's placement, with the same hotspots:
a quarter less for 7% more die area. The hotspot is local, next to the
slices' pin edges where the row merges stand, not the strip's height, so the
strips stay at 60 um (the change was not committed).

Decision
--------

``5_1_groute.tcl`` gives global routing 50 extra iterations and lets what
overflow is left go on to detailed routing (``-allow_congestion``); the
overflow stands in the stage's log and in ``runs/runs.csv``, and sign-off's
routing check judges the wires. Run top-route-5's stage was restarted from
its ``4_3_shift_hold`` database with this on six threads. The row merges of
the dispatch merge need a placement of their own, as the release merge got;
that also bears on the setup miss above.

Gate-level simulation of the top
--------------------------------

``signoff run signoff/rfe_top.toml --only gatesim`` on run top-route-5's
``4_3_shift_hold`` database (the nets that share a clock buffer's name
renamed as ``5_3_fill.tcl`` renames them, in a scratch copy) with the trial
views, after the slice's assertion change of commit 2d1740b: the slice's
assertions no longer fired, and every run then failed in the bench::

    fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL, after:
      ERROR [cycle 1] release 0: unknown handle 2694816
    fail final/test=workload: ... ERROR [cycle 0] dispatch 1: unknown handle 3029565

From a random start the merges' port registers show a beat before the core
reset has reached them, and the bench judged beats during power-up. The bench
now leaves the ports' beats unjudged from power-up until the first sweep has
ended (commit 69f50c0; it still requires the ports to be quiet from the
eighth cycle of the reset on). Rerun on the same database::

    FAIL  gatesim      22 of 23 items passed, 324 s
            fail pending/*: nothing fails under the pending row rfe_top:gatesim: remove the row

All 22 runs pass, on the synthesized netlist and on this database's netlist
(not yet a final one); the pending row is removed.

The rerun with 50 extra iterations (six threads, commit 2625e41's
``5_1_groute.tcl``) ended its global routing with more overflow than the
30 iterations had left::

    M2    26   M3    10   M4    30   M5    14   M6    25   M7     6
    Total         29961097       4771042           15.92%            10 /  6 / 111

so further iterations do not take the last tracks out; the placement of the
dispatch merge's row merges has to. The stage's repair after global routing
was still running when the session's runs had to stop, so no global-route
database of the top exists yet.
