Top route 8: the south dispatch box above the keep-out
=====================================================

Run top-route-8 placed the top again (``make -C flow/top
.../5_1_groute.odb SLICE_VIEWS=build/rfe_slice_cut0/views NUM_CORES=5``, then
7) from the synthesized netlist of run top-route-7, with the same slice views
(those of the slice's first routed database). One change of placement came
from run top-route-7's global routing.

Cause
-----

In run top-route-7 the south row's dispatch box (the four slices' two-beat
buffers, their credit returns and the row arbiter, 1,188 flip-flops) stood at
the east end of the south strip, against the die's south edge, and global
routing overflowed there by 2,375 tracks. The box also stood about 200 um
below the south row's lanes (read on run top-route-7's placed database:
``g_lane[0]`` and ``g_lane[1]`` at x 658 to 683 um, y 198 to 272 um, beside
the port arbiter and the dispatch ports), so the arbiter's pointer reached the
lanes over that distance (-14.0 ps after repair).

Change
------

``place.tcl`` packs the south box just above the keep-out, at the foot of the
lanes, its west edge 10 um into the routing column::

    Packed 1188 flip-flops into 660.74 168.21 700.87 189.81

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner setup, fast corner hold, estimates)
     - top-route-7
     - top-route-8
   * - Placement (ideal clock)
     - +13.82 ps, hold +20.96 ps
     - +26.57 ps, hold +21.06 ps
   * - After the tree, before repair
     - -157.63 ps, hold -121.71 ps
     - -196.64 ps, hold -104.82 ps
   * - After the tree and repair
     - -13.98 ps (TNS -572.7 ps), hold +7.35 ps
     - -6.91 ps (TNS -44.2 ps), hold +4.99 ps
   * - Shift-mode hold
     - +10.01 ps
     - +10.02 ps

Global routing
--------------

With 50 extra iterations the global router took 2 to 3 minutes an iteration
beside the slice's ECO routing and sign-off; after 25 iterations and 75
minutes the stage was stopped. The stage now gives the router 10. With 10
(first placement of this run, 7 threads)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             5285487       1152479           21.80%             7 /  1 / 618
    M3             6260282       1210307           19.33%             1 / 10 / 1631
    M4             5115580       1071975           20.96%             5 /  1 / 242
    M5             4704961        614233           13.06%             0 /  6 / 635
    M6             3480113        457196           13.14%             4 /  1 / 1153
    M7             4883188        171236            3.51%             1 /  3 / 512
    Total         29729611       4677426           15.73%            18 / 22 / 4791
    worst slack max -713.64
    worst slack min -25.20

``scripts/congestion_bins.py`` on the stage's report (25 um tiles)::

    Vertical     x   650.0-  675.0  y   150.0-  175.0  1867
    Horizontal   x   650.0-  675.0  y   150.0-  175.0  671
    Vertical     x   675.0-  700.0  y   150.0-  175.0  470
    Horizontal   x   625.0-  650.0  y   150.0-  175.0  339
    Horizontal   x   625.0-  650.0  y   175.0-  200.0  259
    Vertical     x   675.0-  700.0  y   175.0-  200.0  254

The south box's corner at the top of the routing column now holds the
overflow instead of the die's edge: the four slices' words come up the 20 um
column between slice 3 and the keep-out and must turn east into a box whose
west half stands in the column itself. The column below (y 60 to 150 um) has
little vertical overflow; the horizontal overflow at x 625 to 650 um lies
over slice 3's east edge, where the slice leaves the horizontal layers no
capacity.

After global routing the stage read -713.6 ps setup and -25.2 ps hold on the
global routes (top-route-7: -647.6 and -29.5). Its ``repair_design`` then
had not ended its first pass over 80,641 nets after 30 minutes (no progress
line past iteration 0), and the stage was stopped. No global-route
database exists from this placement, and the paths behind -713.6 ps were not
read: the stage reported only the worst slack. It now writes the global
routes before repair (``5_1_groute_unrepaired.odb``) and reports the five
worst paths.

Second placement
----------------

The box now stands with its west edge 20 um east of the routing column and
its foot 5 um above the keep-out (x 690.7 to 730.9 um, y 172.8 to 194.4 um),
so that the words have room to turn out of the column. Run top-route-9 placed
the top again from this change (7 threads) through global routing::

    Packed 1188 flip-flops into 690.77 172.80 730.89 194.40

.. list-table::
   :header-rows: 1

   * - Stage (slow corner setup, fast corner hold, estimates)
     - top-route-8
     - top-route-9
   * - Placement (ideal clock)
     - +26.57 ps, hold +21.06 ps
     - +15.04 ps, hold +20.73 ps
   * - After the tree and repair
     - -6.91 ps (TNS -44.2 ps), hold +4.99 ps
     - -0.74 ps (TNS -0.74 ps), hold +9.27 ps
   * - Shift-mode hold
     - +10.02 ps
     - +10.03 ps
   * - Global routing, 10 extra iterations
     - 4,791 tracks
     - 1,131 tracks
   * - On the global routes, before repair
     - -713.6 ps, hold -25.2 ps
     - -842.9 ps, hold -49.0 ps

Its global routing::

    M6             3480113        452197           12.99%             3 /  0 / 1066
    Total         29729371       4671355           15.71%             8 /  7 / 1131

    Horizontal   x   625.0-  650.0  y   150.0-  175.0  379
    Horizontal   x   625.0-  650.0  y   125.0-  150.0  258
    Horizontal   x   625.0-  650.0  y   100.0-  125.0  195
    Horizontal   x   625.0-  650.0  y   175.0-  200.0  155

The turn into the box is clear; what is left is horizontal, almost all on M6,
in the gcells over slice 3's east edge beside the routing column, where wires
step between the column and M7 over the slice. The stage wrote its global
routes (``5_1_groute_unrepaired.odb``) and was stopped in its repair at the
end of the session. The five worst paths that the stage reports were all of
the APB clock (pclk) and met; the clk paths behind -842.9 ps were not read.
