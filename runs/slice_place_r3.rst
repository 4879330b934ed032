Slice placement r3: first placed slice
======================================

With the scan_en tree built by ``repair_design`` (fanout limit 24, case analysis lifted for that
step only, see the r1 record), the slice placed and repaired to a positive slack at the slow corner.
The netlist was the third synthesis of the RTL (60,253 cells before placement).

::

    TIMING 3_1_global wns_ps -365.9 tns_ps -124170.1 hold_ps -9.8
    [INFO RSZ-0094] Found 1610 endpoints with setup violations.
    [INFO RSZ-0059] Removed 66 buffers.
    [INFO RSZ-0051] Resized 226 instances: 75 up, 0 up match, 0 down, 151 VT
    TIMING 3_2_placed wns_ps 0.1 tns_ps 0.0 hold_ps -9.8

The worst path at global placement ran from the input queue's read pointer through a ladder of
fanout buffers into the 16:1 read multiplexer (``op_frag_id``, ``op_tunnel``); removing those
buffers in ``repair_timing`` recovered it. Hold is read at the fast corner with an ideal clock and
is repaired after the clock tree.

The floorplan check (``make -C flow/slice check``) passed all 47 checks, and
``signoff run signoff/rfe_slice.toml --early build/rfe_slice/runs/r3/3_2_placed.odb`` ended
``SIGNOFF PARTIAL`` with lock, placement (taps), exceptions, constrained and sdc passed
(52,244 timed endpoints).

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - WNS, slow corner (ps)
     - -365.9
     - 0.1
   * - TNS (ps)
     - -124,170
     - 0
   * - Hold, fast corner, ideal clock (ps)
     - -9.8
     - -9.8
   * - Cells
     -
     - 60,714
   * - SLVT
     -
     - 5.4%
   * - Utilization
     -
     - 54.8%

The next RTL (run r4, 55,835 cells) placed at -24.6 ps (TNS -1.3 ns), within the 5% of the period
allowed at placement; its worst path runs from ``u_reassembler.forward`` through about 35 cells to
``u_reorder_buffer.done``. Not checked: global routing overflow, the clock tree, hold repair and the
shift mode's hold.

The whole ``make -C flow/slice ci`` on the RTL of 18:27 (run r6) took 27 minutes with 8 threads:
synthesis 4, floorplan to power grid 3, global placement 15, detailed placement and repair 4. It
placed 54,280 cells at +2.0 ps (TNS 0, SLVT 7.6%, utilization 53.2%), the floorplan check passed
47 of 47, and ``signoff --early`` on it passed again (52,604 timed endpoints).
