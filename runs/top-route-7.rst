Top route 7: the dispatch merge's rows in boxes, spaced ingress pins
====================================================================

Run top-route-7 rebuilt the top from synthesis (``make -C flow/top
.../5_1_groute.odb NUM_CORES=4``) against the slice views that make writes
from the slice's first routed database (run slice_route_r6, folder of its own;
the LEF abstract is unchanged). Two changes of placement came from run
top-route-5's reports.

Causes
------

After the tree and repair, run top-route-5 missed setup by 58.1 ps (TNS
-14.6 ns) on paths from a slice's two-beat buffer through the row arbiter
into a row lane. Each slice's buffer stood along the strip after the slice's
pin register, so the arbitration carried about 500 ps of wire::

    Startpoint: u_dispatch_merge.g_slice[1].u_buffer.valid$_SDFFE_PN0P_
    Endpoint: u_dispatch_merge.g_lane[1].u_lane.tail[263]$_DFFE_PP_
             -58.13   slack (VIOLATED)

Its global routing ended at 111 tracks of overflow after 50 extra
iterations, all of it in 25 um of the west edge at y = 225 to 275 um
(``scripts/congestion_bins.py`` on the stage's report). The 485 ingress pins
stand there, one track apart on M4 and M6, so every track of that span was a
pin.

Fixes
-----

``place.tcl`` packs each row's dispatch merge (the four slices' buffers and
credit returns and the row arbiter, 1,188 flip-flops) into a box at the east
end of the row's strip, beside the routing column where the row's lanes and
the port arbiter stand. The pin registers stay beside the slices' pins and
take the wire along the strip in a cycle of their own::

    Packed 1188 flip-flops into 605.72 0.27 645.84 21.87
    Packed 1188 flip-flops into 605.72 504.09 645.84 525.69

``pins.tcl`` places every pin at least three tracks from its neighbour on
the same layer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner setup, fast corner hold, estimates)
     - top-route-5
     - top-route-7
   * - Placement (ideal clock)
     - +15.06 ps, hold +20.63 ps
     - +13.82 ps, hold +20.96 ps
   * - After the tree and repair
     - -58.13 ps (TNS -14,562 ps), hold +1.69 ps
     - -13.98 ps (TNS -572.7 ps), hold +7.35 ps
   * - Shift-mode hold
     - +10.04 ps
     - +10.01 ps
   * - Repair after the tree
     - 53 min
     - 24 min

What is left after repair is the row arbiter's own depth: from its pointer
through about fifteen gates into the lane's write data (-13.98 ps into
``g_lane[1].u_lane.data[115]``).

Global routing
--------------

The first try of the global-route stage ran 49 extra iterations (about 1.4
minutes each on four threads) without clearing the overflow, then dropped the
non-default rule of one clock net to reduce congestion and started 50 more::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__42743_
    [INFO GRT-0102] Start extra iteration 1/50

It was stopped there. The stage now takes the tree's non-default rules off
all clock nets before global routing, as the slice's detailed routing does
(run slice_route_r7).

The second try, with the rules off, ended its 50 extra iterations with more
overflow than run top-route-5, nearly all of it at the south row's dispatch
box (``scripts/congestion_bins.py``, 25 um tiles)::

    M2             5285400       1178101           22.29%            12 /  2 / 199
    M3             6260282       1159943           18.53%             1 / 14 / 612
    M4             5115580       1028313           20.10%            12 /  1 / 305
    M5             4704961        627534           13.34%             1 / 13 / 658
    M6             3480113        467367           13.43%            12 /  2 / 305
    M7             4883188        123902            2.54%             2 /  8 / 296
    Total         29729524       4585160           15.42%            40 / 40 / 2375

    Vertical     x   600.0-  625.0  y     0.0-   25.0  836
    Vertical     x   625.0-  650.0  y     0.0-   25.0  739
    Horizontal   x   625.0-  650.0  y     0.0-   25.0  412
    Horizontal   x   600.0-  625.0  y     0.0-   25.0  379

The south box stands against the die's south edge, next to the routing
column, so the four slices' 144-bit words, the row's lanes and the wires
turning north all meet in 40 x 22 um with no room on its south side. The
north box, below the release merge's boxes, has no overflow listed. On the
global routes, before repair, the stage read setup -647.6 ps and hold -29.5
ps (top-route-5: -620.9 and -105.1); those paths were not read. The stage was
stopped in its repair at the end of the session. The next placement moves
the south box off the edge and gives it more room.
