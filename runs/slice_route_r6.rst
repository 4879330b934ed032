Slice route r6: from synthesis with named queue registers, to a routed slice
===========================================================================

Run r6 built the slice from synthesis (``make -C flow/slice final views
NUM_CORES=12``) on a new machine whose build folder was empty, with two
changes of commit 2d1740b: synthesis maps the flip-flop arrays word by word
(``memory -nowiden`` before the generic flow), so that the queues' registers
keep their RTL names for the rtl check, and the slice RTL arms its credit
assertions only after its registered reset has been sampled low (the top's
gate-level simulation failed on them, run top-route-3). The placement density
target stays at 0.50 (run r5).

Placement to global routing
---------------------------

55,689 cells synthesized (55,352 in run r5). The stage lines::

    TIMING 3_2_placed wns_ps 0.7 tns_ps 0.0 hold_ps -11.6
    TIMING 3_3_chains wns_ps -129.1 tns_ps -40448.3 hold_ps -11.0
    TIMING 4_2_repair wns_ps -0.1 tns_ps -0.1 hold_ps 4.6
    TIMING 4_3_shift_hold wns_ps 557.9 tns_ps 0.0 hold_ps 5.0
    TIMING 5_1_before wns_ps -49.6 tns_ps -6257.1 hold_ps -18.9
    TIMING 5_1_groute wns_ps 0.0 tns_ps 0.0 hold_ps 3.3

Global routing ended with no overflow (M2 58.6%, M3 67.5%, M4 38.2%, M5 40.3%,
M6 11.6% of their resources). ``make -C flow/slice measure`` on the
global-route database: 64,421 cells, 12.1% SLVT, cell area 10,420.7 um2,
utilization 58.6%. ``make clock-slice`` on the same database (parasitics from
global routing): registers clocked 307.4 to 364.7 ps (skew 57.3 ps, mean
337.0), port registers 318.8 to 358.6 ps, memories 320.4 to 351.4 ps; 3,012
clock buffers and inverters on 3,598 clock nets.

Detailed routing
----------------

The first try routed its first pass in 59 minutes on 12 threads::

    [INFO DRT-0199]   Number of violations = 19019.
    [INFO DRT-0267] cpu time = 10:45:46, elapsed time = 00:58:52, memory = 23158.45 (MB), peak = 25721.53 (MB)

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    311      0    545      0     13      0
    EOL                  0      0    591      0    156      0    132      0     16      0      2
    Metal Spacing       83      0    360      0   1469      0    558      0    457      0      4
    Recheck             18      0   3211      0   2016      0    792      0    175      0      5
    Short                0      1   1112     49    420     21    371     72    362      1     15
    eolKeepOut           0      0   4344      0    577      0    667      0     87      0      6

Run r4 had 21,430 violations after the same pass (64.5 minutes, on a machine
that also ran the top), so the lower density target cut them by a tenth and
left the time about the same: eleven hours of processor time for one pass.
The second pass went no faster than run r4's (10% in more than five
minutes). At that pace the router would not end within the session, and it
writes nothing until it ends, so the run was stopped in its second pass and
started again with a database written after every pass
(``detailed_route_debug -snapshot_dir``, debug level ``DRT snapshot``;
commit ddb9fc7).

The second try (commit ddb9fc7, from the same global-route database) routed
the first pass again to the same 19,019 violations (the router repeats at a
fixed thread count) and wrote ``droute_snapshots/drt_iter0.odb``. Its second
pass had reached 10% after 16 minutes, on a machine that by then also ran
the top's global routing and this database's downstream stages; at that pace
the second pass would have ended at about the time the session's runs had to
stop, so it was stopped at 13:45 and the first pass's database was taken
forward.

The first routed database, taken to GDS
---------------------------------------

The snapshot of the first pass went into a build folder of its own
(``build/rfe_slice_cut0``, stamps and earlier stages from the main folder)
as the detailed-route database, and also as the ECO stage's database: the
ECO stage (extraction, repair, port buffers, routing of the changed nets)
was not run on it. Then ``make -C flow/slice final views
BUILD=build/rfe_slice_cut0 NUM_CORES=2``: fill, extraction, GDS and the three
hand-off views. From committed files, ``make -C flow/slice route
DROUTE_END_ITER=0`` gives the same detailed-route database (the router
stops after its first pass); skipping the ECO stage was done by hand, as
above, and has no make target.

The fill stage stopped at first on the LVT fill cells alone::

    [ERROR DPL-0050] No fillers found for SLVTN.

The placer fills each gap with cells of its neighbours' implant; with the
SLVT decaps and fillers added (commit f84cab3) it placed 96,095 fill cells.
``doc/images/rfe_slice_routed.png`` is this database.

Sign-off on the first routed database
-------------------------------------

``signoff run signoff/rfe_slice.toml -D odb=build/rfe_slice_cut0/final/rfe_slice.odb
-D gds=build/rfe_slice_cut0/final/rfe_slice.gds -j 10 --record`` (about
43 minutes)::

    SIGNOFF FAIL rfe_slice (not signed off): 14 passed; failed: rtl, power, ir, corners,
    parasitics, sdc, constrained, exceptions; open: routing, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The eight that "failed" failed only on their pending rows, which held no
miss any more: rtl now passes (3 of 39,449 compare points rest on random
cycles: u_reassembler.end_mix[15], start_mix[15], start_mix[8]), and power,
IR, corners, parasitics, sdc, constrained and exceptions all judged the
routed, extracted slice for the first time and passed. The rows are removed.
Passed besides: lock, design, size, structure, equiv, placement, grid,
coverage (100% of lines and branches), bench, macros, crossings, gatesim
(22 of 22 on the synthesized and the final netlist) and mutants (27 of 30
and 19 of 20, the same four survivors as in ``runs/mutants.rst``).

Figures: power 39.9 mW on the workload (macros 30.0 mW), static IR drop
0.58% (4.0 mV), wire 654,219 um, 792,413 vias; setup slack -12.9 ps (slow,
one endpoint), hold -2.2 ps (fast, four endpoints into u_high_water's write
data); clock skew 61 ps, port skew 34 ps, clock latency 313 ps at the slow
corner.

The misses, each in ``signoff/pending``:

- routing: 11,318 rule violations (router markers after the first pass).
- drc: 341 markers in the 63 of 315 windows that the deck ran on (M4 bends
  and spacing near the pin edge, V4 spacing and more).
- lvs: 1,012 shorts.
- slack: setup -12.9 ps, hold -2.2 ps (the ECO stage, which repairs on
  extracted wires, did not run).
- clocks: clock-pin slew 103.7 ps (limit 60) on 9 pins, the worst at the
  lockup latch ``scan_lockup_scan_out_5_``.
- electrical: slew on 72 scan-in and scan-enable pins (362 ps against 320),
  and 9 ports without a buffer (rel_credit, scan_out[0] to [7]; the ECO stage
  buffers them).

Next
----

The router's pace is the slice's bottleneck: eleven processor-hours for its
first pass at 64,400 cells on M2 to M6 (the kit's note has a flat 59,000-cell
block through all of detailed routing in about 50 minutes on 8 cores). To be
read next: where the first pass's markers lie (``5_2_route_drc.rpt`` is
written every fifth pass only), how much of the work the 3,598 clock nets with
their non-default rule take, and whether a higher reduction of M2 and M3 in
global routing (M6 carries 11.6% of its capacity) shortens it.

The ECO stage on the first routed database
------------------------------------------

The ECO stage (``5_2_eco.tcl``) ran for the first time on a routed slice, on
the first pass's database, by hand in a folder of its own
(``build/rfe_slice_cut0eco``, four threads, ``ROUTE_ITERATIONS=0``). Its own
extraction read::

    TIMING 5_2_eco_before wns_ps 208.9 tns_ps 0.0 hold_ps -60.9

The hold figure is a scan-in pin in the functional mode
(``u_input_queue.entry[22][43]`` to ``u_slots.age_row[1]/SI``, 107 ps of
clock skew between the two at the slow corner on these wires), which
sign-off's run does not report (its worst hold is -2.2 ps); the difference
is not yet read. The first try then crashed while it buffered the ports::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&)
     3# dpl::Opendp::legalCellPos(odb::dbInst*)
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

The detailed placer's grid is not built in a session that starts from a
database; ``check_placement`` now builds it first (commit 47db1d4). The
second try buffered 16 ports (rel_credit, the eight scan outputs and others),
repaired setup at two endpoints (one cell resized) and hold with four
buffers. It also put a port buffer in front of scan_en's buffer tree, which
cost 6.6 ns of shift-mode setup::

    TIMING 5_2_eco_shift_before wns_ps -6593.6 tns_ps -3059656.1 hold_ps 5.6

A port whose net reaches only buffers is now left alone (same commit). The
stage took no wires off by its own count (``wires taken off 0 nets``),
although 20 cells were new: either the nets that they split had no wires any
more when the count was taken (the resizer or incremental global routing may
take them off), or the count misses them; this is not yet read, and is a
weakness of the stage until it is. Its detailed routing was in pin access when the session's runs had to stop, so
the stage has still not ended on a routed database.
