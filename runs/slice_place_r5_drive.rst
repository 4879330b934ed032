Slice placement: timing drive kept
==================================

Global placement with timing drive takes most of the slice's placement time (14 of about 25 minutes
with 8 threads), so a placement without it was tried on the power-grid database of run r4
(``GPL_TIMING_DRIVEN = 0``, in build/ only).

::

    with timing drive:     TIMING 3_1_global wns_ps -335.9 tns_ps -445145.5 hold_ps -14.7
    without timing drive:  TIMING 3_1_global wns_ps -603.5 tns_ps -1415828.8 hold_ps -13.8
    [repair_timing, without]  -605.705 | -1441104.5 | 6830 violating endpoints

The plain placement was ready in about 2 minutes, but it left twice as many failing endpoints
(6,830 against 3,558) and a slack 268 ps worse, and ``repair_timing`` had not finished its first
pass after six minutes, where the timed-driven placement's whole repair took about 20 minutes.
The flow therefore keeps ``GPL_TIMING_DRIVEN = 1``.

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Placement time
   * - with timing drive (r4)
     - -335.9
     - -445,145
     - 3,558
     - 14 min
   * - without timing drive
     - -603.5
     - -1,415,829
     - 6,830
     - 2 min

Not run to the end: the repair of the plain placement, which was stopped.
