Slice ECO 900 r1: first timing round at 1.111 ns
================================================

The slice's 900 MHz revision starts from the signed-off base database of run
slice_route_r12 (870 MHz, 1.149 ns), copied to
``build/rfe_slice_900/start.odb``. The round is
``eco/rfe_slice_900_round1.tcl``, run by ``make slice-eco-900``. The functional constraints are the base file at ``CLK_PERIOD=1111``
and ``eco/rfe_slice_900.func.sdc``. The base file's 3% rule gives 33.5 ps of
setup uncertainty at 1111 ps, so the second file sets it back to 34.5 ps,
which the session reports on every path (``-34.5 clock uncertainty``).

Repair
------

On the extracted wires of the base, at 1.111 ns, 182 endpoints failed setup at
the slow corner. The worst were the reorder and dispatch registers behind
``op_row``, and the window loop: ``u_replay_check.update_number_q`` into the
write data of ``u_window_low`` (-28.0 ps) and the test's bypass into
``u_replay_check.test_half``. SLVT swaps alone took the slow corner from
-31.1 ps to -2.5 ps on 7 endpoints, and five upsizes and four pin swaps
closed it to +5.8 ps against the round's 5 ps margin::

    [INFO RSZ-0051] Resized 187 instances: 0 up, 0 up match, 0 down, 187 VT
    [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 24 hold buffers.
    ECO: 24 added, 190 resized (187 Vt swaps), 1 displaced, 0 removed instances
    ECO: 214 of 64732 start cells changed (0.33%, limit 3%)
    ECO: 64756 logic cells, 7994 SLVT (12.34%, limit 25%)
    ECO: 547 nets to route

The 24 hold buffers sit on the memories' write data (``u_high_water``,
``u_window_high``), where the SLVT swaps took fast-corner hold under the
5 ps margin. Shift mode needed no hold repair. Legalization moved one cell,
by at most 2.0 um. Although a Vt swap keeps the cell's outline and pins, the
resizer took the wires off the swapped cells' nets as well, so 547 nets were
left to route.

.. list-table:: Timing in the round's own session (ps); after is on global-route estimates, not routed
   :header-rows: 1

   * - Mode, corner
     - WNS before
     - TNS before
     - Hold before
     - WNS after repair
     - TNS after repair
     - Hold after repair
   * - func, slow
     - -31.1
     - -1,297.8
     - 19.9
     - +5.8
     - 0.0
     - not reported
   * - func, fast
     - +258.5
     - 0.0
     - +2.5
     - +258.5
     - 0.0
     - +5.0
   * - shift, slow
     - +434.3
     - 0.0
     - +26.9
     - not reported
     - not reported
     - not reported
   * - shift, fast
     - +524.9
     - 0.0
     - +4.5
     - not reported
     - 0.0
     - no violation
   * - func, typical
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured

Detailed route
--------------

The first start of the round, on four threads, was stopped at 10% of the
router's first pass (no violation yet, 14.2 GB), to free memory for another
job on the machine. The round was run again from the start on two threads,
and its repairs were the same to the instance.

The second start routed the 547 nets over the wires of all the others, and
the router's first pass filled with violations, as the base's own ECO stage
did in its first version (run slice_route_r7)::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        Completing 30% with 1100176 violations.
        Completing 80% with 2430325 violations.
        Completing 90% with 2430325 violations.
        elapsed time = 00:25:04, memory = 29718.10 (MB).

It was stopped there, at 29.7 GB resident, because the machine's memory was
needed for the top's ECO stage. The round has no routed database, so the
fill, final database, GDS, parasitics and views of ``make slice-eco-900``
were not built, and the sign-off run (``signoff run
signoff/rfe_slice_900.toml -j 3 --out build/signoff/rfe_slice_900``) was not
started.

The most likely cause is the round's own extraction. It ran
``extract_parasitics`` on the routed database before its edits, and
extraction drops the router's patches (run slice_route_r7 found that loss as
minimum-area and enclosure violations). The router then saw
every kept wire without its patches. The base's ECO stage never routes over
kept wires: it takes the wires off every signal net. The round now reads the
base's final SPEF (``build/rfe_slice/final/rfe_slice.spef``, extracted in a
session of its own from the same wires, copied to ``start.spef``) for the
figures before and for the resizer, and extracts only after it has written
the routed database. This change has not run. Should the router still fail,
the fallback is the base stage's way, a route of the whole slice from its
global routes (21 minutes on about ten threads, 28 GB).

Not checked
-----------

* Timing after the route, at any corner. The figures after repair rest on
  global-route estimates for the 547 changed nets, and on the round's own
  extraction for the rest.
* The round as it now stands, with the base's SPEF in place of its own
  extraction before the edits.
* The typical corner, before and after; the round's session has the slow
  and fast corners only.
* Sign-off of the revision: frozen, equivalence, goals, DRC, LVS and the
  rest. ``signoff validate`` passes on ``signoff/rfe_slice_900.toml``, and
  ``--only lock`` passes.
* The revision's views. ``flow/slice/6_2_views.tcl`` reads the base
  constraints alone, so the views would carry 33.5 ps of setup uncertainty,
  not 34.5 ps.

Second run: the whole slice routed again from its global routes
---------------------------------------------------------------

The round was changed (commit d081dcf) to take the wires off every signal
net after its edits and route the slice again from its global routes, as the
base's ECO stage does. It ran again with ``make -C eco NUM_CORES=3``. Its
repairs were the same to the instance as before (-31.1 to +5.8 ps on
estimates, 214 of 64,732 cells changed, SLVT 12.34%)::

    ECO: 24 added, 190 resized (187 Vt swaps), 1 displaced, 0 removed instances
    ECO: 62 nets changed
    ECO: wires taken off all 64465 routed signal nets
    [INFO DRT-0199]   Number of violations = 16150.

The router's first pass ended with 16,150 violations in 24 minutes at
23.6 GB, close to the base stage's 15,973 in its own first pass, which then
reached zero in six more passes. The run was stopped in the second pass, at
24.7 GB, so that the top's detailed route of run top-route-17 could have the
machine's memory. The round still has no routed database, and nothing after
it (fill, GDS, parasitics, views, sign-off) was built. On this machine it
needs about 25 GB on its own for about an hour at three threads.
