Slice placement r1: scan_en left unbuffered
===========================================

The first global placement of the synthesized slice (52,568 cells) ended with a setup slack of
-1566 ps at the slow corner, on two paths only, both into a memory's ``ce_in``:

::

    Fanout    Cap   Slew  Delay   Time   Description
         1   11.2 21266.1   63.9  421.9 v _90850_/Y (NOR2x1_ASAP7_75t_L)
         1    6.1  702.9 2207.6 2629.5 v place3654/Y (BUFx3_ASAP7_75t_L)
                 527.2    1.4 2630.9 v u_window_low.u_ram/ce_in (fakeram_256x128)
                              -1566.4   slack (VIOLATED)

The NOR gate is the wrapper's ``ce & ~scan_en``. The constraints hold ``scan_en`` at 0 by case
analysis, and ``repair_design`` skips a net under case analysis, so the scan_en net kept all
of its 11,445 loads (every SDFH ``SE`` and every clock gate's ``SE``) on the input pin's driver. Its
slew of about 20 ns still reached the NOR gate's output. The other failing endpoints came from
``rst_n``, which the RTL uses straight from the port (-52 ps, reported to the RTL's author).

Fix: the flow lifts the case analysis on ``scan_en`` for ``repair_design`` only, with a fanout limit
of 24, and sets it again before any timing is read (``repair_slice_design`` in
``flow/slice/setup.tcl``). A first attempt that left ``scan_en`` free for the whole flow (run r2)
timed it at the functional period: ``repair_design`` then built a chain of 40 ``BUFx16f`` along
the net, 12,399 endpoints failed (WNS -1296 ps, TNS -6.9 us) and ``repair_timing`` did not finish.
``scan_en`` has no timing requirement in either mode, only the electrical limits.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - r1, scan_en held at 0
     - global placement
     - -1566
     - -3605
     - 22
   * - r2, scan_en free in the flow
     - global placement
     - -1296
     - -6,903,742
     - 12,399
   * - plain placement, scan_en tree with fanout 24
     - global placement, before timing repair
     - -377
     - -272,028
     - RTL paths only

The last row is a trial on a placement without timing drive, in build/ only. Not checked in these
runs: hold after the clock tree, routing.
