Top route 18: chains that end in the south row, and repair on the global routes
==============================================================================

On a machine whose build folder started empty, the slice was built again
(run slice_route_r12's flow, same figures, ``runs/slice_eco_900_r2.rst``) and
the top from synthesis against its final views, on 12 threads:
``make -C flow/top final NUM_CORES=12 DROUTE_END_ITER=20`` (commit 5bb1850
through the tree stages, the global-route stage at commit 90bad55).
The slice's 900 MHz round 1 ran beside the top's placement and tree stages
on 8 threads.

Changes from run top-route-17
-----------------------------

**Scan chains** (commit 4c05b6c). Chain j takes the south strip's flops and
then slices 4, 5, 0 and 1; chain 8+j the north strip's flops and then
slices 6, 7, 2 and 3. Every clk chain now ends in the south row, beside the
scan ports on the south edge.

**Repair on the global routes** (``flow/top/5_1_groute.tcl``). After the
first global route, the stage writes the routes' parasitics to SPEF (one
file a corner), reads them back with every net kept on them and only the
changed nets estimated from placement, balances the ``clk`` branches with
pad buffers (``flow/top/clock_balance.tcl``), repairs slew and capacitance
with 10% margins, setup with a 20 ps margin over the worst 30% of the
failing endpoints, and hold with 15 ps, legalizes the new and changed cells
with the others locked, and routes the whole top globally again. Run
top-route-17 read -0.02 ps after the tree and -478.7 ps on its global
routes, with capturing clock branches 115 to 161 ps early; its ECO stage
had made the same repairs on routed wires and then had to route the whole
top again in detail.

On ``gcd`` (the flow's own example, asap7), global-route parasitics read
back from such a SPEF gave -259.1 ps where the same session's own estimate
read -267.5 ps: wire capacitance about 4% lower on the worst path (2.43 fF
in place of 2.54 fF on its first net). Not read further; the stage's own
``TIMING 5_1_groute_first`` and ``5_1_groute_read`` lines give the same
comparison on the top.

Placement, chains and tree
--------------------------

Placement, the chain stage's functional figures and the tree equal run
top-route-17's, as their inputs are the same but for the chains' order; the
repair after the tree read -0.03 and +9.97 ps where run top-route-17 read
-0.02 and +9.99 ps::

    placement        worst slack max -213.74   tns max -399.96   worst slack min 21.43
    chains           worst slack max -24.89    worst slack min -9.60
    tree             Branch latency 224.1 to 775.8 ps, balanced to 775.8 ps
    repair           worst slack max -0.03     worst slack min 9.97

In the shift mode, setup at the chains' ends read +127.1 ps on estimates
before the shift stage's repair (``4_3_shift_hold.log``: ``scan_out[10]``,
from ``u_slice_3/scan_out[2]``), where run top-route-17 read -208.1 ps before
and -163.1 ps after it.

Global route
------------

The first global route (10 extra iterations, every net resistance-aware;
29 min 11 s in the start that went on) left 447 tracks of overflow (M2 188,
M6 204; run top-route-17: 451) and read, on its own estimates and then on
the same parasitics read back from SPEF::

    TIMING 5_1_groute_first wns_ps -534.72 tns_ps -145754.21 hold_ps -44.10
    TIMING 5_1_groute_read wns_ps -527.64 tns_ps -107619.02 hold_ps -38.83

Run top-route-17 read -478.72 ps, TNS -144,838 ps and hold -44.35 ps at the
same point. The parasitics read back are optimistic: TNS a quarter better
than the router's own estimate in the same session, more than the 4% of
wire capacitance seen on ``gcd``. The repairs below judge by them, so they
repair less than the estimate asks; not read further.

The worst path is the one of run top-route-17, from
``u_core_reset.reset_n`` to the replica register ``dispatch_rst_n``: its
clock arrives at 802.4 ps (launch) and 1,149 + 686 ps (capture), and its
data runs 1,513 ps through eleven repeaters that placement put on it, four
of them BUFx3 with stages of 150 to 314 ps on long wires (up to 58.5 fF and
187 ps of slew).

The ``clk`` branches, on the global routes, spread from 758.8 to 814.7 ps
(run top-route-17's ECO stage, on three passes of detailed routing: 676.2 to
824.3 ps). Balancing added 185 pad buffers and brought them to 805.1 to
823.5 ps::

    ECO clock: 123 branches, 758.8 to 814.7 ps on the routed wires
    ECO clock: 185 pad buffers, branches 805.1 to 823.5 ps
    TIMING 5_1_groute_clock wns_ps -514.36 tns_ps -106223.41 hold_ps -16.90

(the stage's clock lines say "routed wires": here they are the global
routes). repair_design then resized 9 cells and inserted 1,043 buffers in
1,733 nets.

The repairs, on the parasitics read back (the changed nets on placement
estimates)::

    [INFO RSZ-0038] Inserted 1043 buffers in 1733 nets.        (repair_design)
    [INFO RSZ-0051] Resized 1307 instances: 251 up, 0 up match, 0 down, 1056 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    TIMING 5_1_groute_setup wns_ps -14.61 tns_ps -106.09 hold_ps -18.36
    [INFO RSZ-0032] Inserted 1923 hold buffers.
    TIMING 5_1_groute_hold wns_ps -14.61 tns_ps -106.03 hold_ps 15.00

repair_design alone took the worst slack from -514.4 to -295.3 ps (the
setup repair's first line, at
``u_release_merge.g_slice[2].u_buffer.data[78]``); which of its changes did
most was not read.

The second global route, whole, of the repaired top (20 min 40 s) left 491
tracks of overflow and read::

    TIMING 5_1_groute wns_ps -253.79 tns_ps -57777.43 hold_ps -12.41

Against run top-route-17's global route (-478.7 ps, TNS -144,838 ps, hold
-44.4 ps), setup is 225 ps better and TNS 60% smaller, but still 239 ps
from what the repair read on its parasitics (-14.6 ps): the target of about
30 ps is not met, and overflow is 491 tracks, not zero. Two causes stand
out and were not separated: the read-back parasitics' optimism (above), and
the changed nets judged on placement estimates. The worst paths now start
at ``u_apb_regs.dsp_credits[0]`` and ``[5]`` and end in the dispatch merge
(``engine_ok[0]`` -253.8 ps, ``engine_ok[1]`` -236.8 ps,
``engine_credit[13]`` -222.0 ps); their paths were not read further.

The stage wrote ``5_1_groute.odb``; detailed routing was started by make and
stopped at once, for the end of the session.


What was not run
----------------

Detailed routing, the ECO stage, fill, GDS and sign-off of this run did not
run. The first global route also took 31 min 50 s and 33 min 39 s in two
earlier starts of the stage that stopped after it, each on an error of the
new code: the SPEF of several corners is written as one file a corner
(``5_1_groute_first_slow.spef`` and ``_fast.spef``), and ``sta::corners`` is
no command of this OpenSTA. Both were fixed; each cost a whole global route.
