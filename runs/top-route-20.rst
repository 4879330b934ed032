Top route 20: run top-route-19's global route routed in detail, and its sign-off
================================================================================

Run top-route-19 (``runs/top-route-19.rst``, the register block's new RTL of
commit ee35aa3) had stopped after two passes of detailed routing. Its build
folder was still on this machine, with its second global route
(``build/rfe_top/pnr/5_1_groute.odb``, stamps unchanged), so detailed routing
started again from that database, alone on the machine, on 12 threads, at
commit 14960d5::

    make -C flow/top final NUM_CORES=12 DROUTE_END_ITER=20

The placement, tree, repairs and global routes of this run are run
top-route-19's; its figures are not repeated here.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - 0, 1, 2
     - 30,921; 5,903; 4,969
     - 30.4, 34.6, 9.8 min
   * - 3 to 7
     - 580, 270, 159, 112, 84
     - 5.6 to 1.6 min each
   * - 8, 9, 10 (guide tiles)
     - 74, 74, 74
     - about 0.5 min each

Pin access took 4.1 minutes. The router's memory stood at about 23 GB from
pass 0 to pass 10 (peak 28.4 GB in pass 1). In pass 11, its first "stubborn
tiles" pass, it rose from 24.2 GB to 43.8 GB within 3.5 minutes, and the
kernel stopped it for memory at 49.0 GB resident, with 74 violations left::

    [INFO DRT-0195] Start 11th stubborn tiles iteration.
        Completing 40% with 74 violations.
        elapsed time = 00:02:36, memory = 34940.93 (MB).
        Completing 50% with 74 violations.
        elapsed time = 00:03:26, memory = 43831.78 (MB).
    Out of memory: Killed process 15818 (openroad.bin) total-vm:50028444kB, anon-rss:49004284kB

Run top-route-21's chain stage ran beside it on 3 threads. The machine had
about 20 GB free until 01:06:58 (17.6 GB), 6.6 GB at 01:07:58 and 2.9 GB at
01:08:18, when the watchdog stopped that stage. The router alone then grew
past the machine's 47 GB.

The stage writes its database after every pass (``droute_snapshots``). The
snapshot after pass 10 (``drt_iter10.odb``, every net routed:
``design_is_routed`` 1, 82,128 nets with wires) became the stage's database,
and the route settings were brought to ``DROUTE_END_ITER=10 TOP_ECO=skip``
(``make -C flow/top build/rfe_top/stamps/5_2_droute.sha DROUTE_END_ITER=10
TOP_ECO=skip``, then ``touch build/rfe_top/pnr/5_2_droute.odb``). A run with
those settings ends the router after the same pass; that it writes the same
database was not run. ``make -C flow/top final NUM_CORES=12
DROUTE_END_ITER=10 TOP_ECO=skip`` then passed the routed database through the
ECO stage unchanged, to fill, GDS and extraction (3 minutes).

The 74 violations (``5_2_route_drc.rpt-10.rpt``): 47 shorts, 19 metal
spacings, 8 cut spacings (``Lef58CutSpacingTable``). 41 of them are on one
net, ``net67657``, on M6 and V6 inside ``u_slice_3`` (x 600 to 650 um, y 150
to 200 um): it runs from the repeater ``wire67658`` in the south strip (x
603.1, y 59.9 um) to ``wire61456`` (x 670.9, y 168.5 um), one of the
long-wire buffers that repair lines up on the routing column's east edge,
just above the keep-out. That is the pattern of runs top-route-15 and 16.
The others lie scattered, most on M3.

Sign-off
--------

``signoff run signoff/rfe_top.toml -j 8 --record`` on the final database,
from 01:16 to 03:25 (2 h 9 min), beside run top-route-21's stages on 3 and 4
threads and two placement probes on 2::

    SIGNOFF FAIL rfe_top (not signed off): 21 passed; failed: ir, levels; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

* Passed: lock, design, size, bench (16 of 16), structure, equiv, placement,
  coverage, grid, gatesim (24 of 24), mutants, macros, crossings (7 of 7),
  rtl, power, parasitics, corners, exceptions, sdc, constrained, goals. The
  mutation check's tries of its survivors for equivalence did not run
  (``yosys exited with -9``, stopped by the kernel), so its survivors stand
  as survivors.
* **levels failed**: "rfe_slice: no run of its own has judged this GDS". The
  slice's GDS on this machine was built again in the last session (same
  figures), and only its 900 MHz revision was signed off there, so no base
  sign-off run of the slice stands on this GDS.
* With no such run, the top counts each slice's power as "only what Liberty
  and power.macro_mw state", which is nothing here. The run's power figure,
  20.79 mW (339.6 mW in run top-route-15), and its IR drop, 0.83% on VDD and
  0.73% on VSS, leave the slices out. **ir failed** only because its pending
  row no longer matched a failure; neither figure is the design's.
* slack, open: setup -475.3 ps at the slow corner on 1,461 of 33,012
  endpoints (TNS -71.9 ns), worst ``u_core_reset.reset_n`` to
  ``dispatch_rst_n`` (the replica lane), then
  ``u_apb_regs.dsp_credits[5]`` to ``u_dispatch_merge.engine_ok[0]``
  (-277.8 ps, 1,191 ps of data across the die) and slice 0's dispatch pin
  registers into the dispatch merge's buffers (-263.1 and -244.3 ps). At the
  typical corner only the reset lane fails (-196.5 ps, 2 endpoints), at the
  fast one -22.2 ps. Hold: -48.7 ps at the fast corner on 15 endpoints, in
  both modes, ``u_dispatch_merge.g_lane[2].u_lane.tail[161]`` to the scan
  input of ``u_release_merge.g_column[3].u_lane.data[23]``.
* electrical, open: slew up to 1.029 ns against 0.32 on 1,258 pins at the
  slow corner (``wire67316/A``); 16 ``scan_out`` ports meet their AND gate
  with no buffer. The skipped ECO stage takes both.
* clocks, open: clock-pin slew 69.8 ps against 60 at the typical corner on 7
  of 14,597 pins (``u_release_merge.pin_data[239]``). The port-register skew
  items of run top-route-15 pass.
* routing, open: 14 shorts (13 of them with VDD or VSS on M3) and 11 failing
  rule items, 36 M6 shorts of ``net67657`` among them. drc, open: 2
  V6.S.1-2-3 markers on ``net67657``'s vias (642.42 and 646.38, 170.06 um);
  the deck ran on 908 of 4,536 windows. lvs, open: 2 shorts (VDD to
  ``_01435_``, ``_11080_`` and ``_11412_``; VSS to ``_21993_``,
  ``net42263`` and ``net67657``).

``--record`` wrote the run's figures to ``runs/signoff.csv``, the power
figure among them, which left the slices out (above).

The slice's base sign-off was then run on this machine's slice build
(``signoff run signoff/rfe_slice.toml -j 6``, commit be40ac8)::

    SIGNOFF PASS rfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of its earlier run (setup +6.86 ps, hold +3.72 ps, 39.94
mW). The top's three checks were run again on the same final database
(``signoff run signoff/rfe_top.toml --only levels,power,ir -j 8 --record
--out build/signoff/rfe_top.levels``)::

    PASS  power        4 of 4 items passed, 334 s
            note: each rfe_slice counts with the 39.94 mW of its own run
    OPEN  ir           0 of 2 items passed, 1719 s
            fail drop/VDD: 2.8087 % (at most 2), 19.7 mV at u_slice_6 (423.024, 374.943)
            fail drop/VSS: 2.6574 % (at most 2), 18.6 mV at u_slice_5 (267.792, 375.327)
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=340.29

So ``levels`` passes, the power is 340.29 mW, and the IR drop is that of run
top-route-15, still open. ``runs/signoff.csv`` holds the renewed power
figure. The whole run was not repeated, so no single run shows every
check's verdict on this database.

The project's own clock script on the final database (``make clock-top``):
skew 141.7 ps, insertion 719.1 to 860.8 ps (mean 775.5), 141.7 ps with the
slices' registers, offsets of the slices' port registers 0.2 to 43.6 ps;
``pclk`` skew 48.6 ps. Flat timing and the scan simulation were not run on
this run's netlists.

Core reset synchronizer: probes at placement
---------------------------------------------

Run top-route-19's worst path at its second global route was the core reset's
replica lane, ``u_core_reset.reset_n`` to ``completion_rst_n`` and
``dispatch_rst_n`` (-516.0 ps). The synchronizer stood at the west edge,
about 660 um from those replicas. Four probes started from that run's power
grid database (``2_2_pdn.odb``) with an altered copy of
``flow/top/place.tcl``, in a folder of their own. Each ran on 2 threads,
beside the detailed route. The replicas' arrivals were read at the slow corner
on placement estimates, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Placement
     - Synchronizer at (um)
     - Worst replica: arrival, slack
     - Worst slack of the top
   * - Run top-route-19
     - 15.0, 285.1
     - ``dispatch_rst_n`` 932.1 ps, +157.3 ps
     - -111.67 ps
   * - Packed between ``u_slice_1`` and ``u_slice_2`` before global placement
     - 344.6, 59.7 (legalizing moved it from 345, 263 into the south strip)
     - ``slice_rst_n[3]`` and the ``ing*_ready`` outputs near -17 ps
     - -347.84 ps
   * - Packed in the channel before global placement
     - 344.6, 263.5
     - (``check_placement`` failed: "Placed in rows" on ``u_core_reset.meta``)
     -
   * - Moved into the channel after placement, its tree's buffers kept
     - 344.5, 263.8
     - ``dispatch_rst_n`` 1,217.9 ps, -128.6 ps
     - -128.57 ps
   * - Moved, with its tree's 23 buffers removed and its inverter moved beside it, then repaired again
     - 344.5, 263.8
     - ``slice_rst_n[3]`` 495.7 ps, +594.7 ps
     - +13.69 ps

With its buffers kept, the lane ran back west to the inverter that drives
the tree, and lost 286 ps more. Moved with the inverter, and its tree built
again by ``repair_design`` and ``repair_timing``, the worst replica arrives
436 ps earlier than in run top-route-19. The extra repair pass also took the
top's worst path (``u_dispatch_merge.credit_enable[0]``, -111.67 ps) to a
positive slack. The first probe's placement differs from run top-route-19's
in global placement as a whole, since the packed cells stand fixed while
the placer runs; its -347.84 ps is on ``credit_enable[0]`` too, and which of
its changes caused it was not read.

The last form is now a step of ``flow/top/place.tcl`` and was laid out to the
second global route as run top-route-21 (``runs/top-route-21.rst``).
