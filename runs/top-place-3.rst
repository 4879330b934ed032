top-place-3: placed, setup far from closed
==========================================

The first complete placement of ``rfe_top`` (top-synth-3 netlist, throw-away
118 x 165 um slice views with 230 ps clock-to-output) passed the floorplan
check and ended with::

    worst slack max -1399.15
    tns max -1351927.25
    worst slack min 14.64
    [WARNING RSZ-0062] Unable to repair all setup violations.

Global placement left 250 cells over the slices even at an overflow of 0.05,
and legalizing moved them by up to 178 um. Timing repair, limited to the
worst fifth of the 4,548 failing endpoints, took the worst slack only from
-1,666 to -1,411 ps.

The failing endpoints fall into three groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst slack (ps)
     - Cause
   * - ``u_apb_regs.response``, ``counter``, ``event_sum``
     - 233
     - -1,399
     - an 11:1 mux and 32-bit counters whose inputs come from all eight slices
   * - ``u_dispatch_merge``, ``u_completion_return``
     - 3,800
     - -529
     - the synchronized core reset, one flip-flop driving 12,000 synchronous
       resets across the die in one cycle (1.6 ns through 14 buffers)
   * - ``u_release_merge.g_slice``
     - 252
     - -801
     - a buffer's valid flip-flop enabling 80 data flip-flops 400 um away

The wire estimate also used the platform's average resistance (32 ohm/um,
which averages in M2 and M3), so a repeated 370 um segment cost 390 ps.
The RTL causes are written up for the RTL author. The next run estimates
wires on M4 to M7 and limits repair_design to 150 um segments (top-place-4).

Not checked: global routing and congestion, hold with a real clock tree, the
real slice abstract.
