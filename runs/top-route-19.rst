Top route 19: the APB crossing's new RTL, through the second global route
========================================================================

The register block's crossing changed after the RTL freeze (commit ee35aa3,
listed in the specification's RTL freeze table): a ``busy`` level from the
core, synchronized into ``pclk``, and the APB side's reset carried to ``clk``
by ``u_apb_reset_core``. The top was laid out again from the new netlist on a
machine whose build folder started empty, after the slice had been built again
(same figures as run slice_route_r12)::

    make -C flow/top build/rfe_top/pnr/5_1_groute.odb NUM_CORES=7

at commit 61f333d, beside the slice's 900 MHz rounds (8 threads) and its
sign-off run. Stages and flow are those of run top-route-18. Synthesis gave
47,479 cells.

Placement, chains and tree
--------------------------

::

    placement        worst slack max -111.67   tns max -111.67   worst slack min 21.76
    chains           worst slack max -11.45    worst slack min -9.40
    tree             Branch latency 226.0 to 768.3 ps, balanced to 768.3 ps
    repair           worst slack max 1.72      tns max 0.00      worst slack min 8.94
    shift stage      worst slack max 174.26    worst slack min 8.94   (shift mode, before its repair)

Placement reads 102 ps better than run top-route-18 (-213.74 ps, TNS
-399.96 ps) on a netlist that differs only in the register block; which
paths moved was not read. ``signoff run signoff/rfe_top.toml --only
crossings -D odb=build/rfe_top/pnr/3_3_chains.odb`` passed, 7 of 7 items,
with the new entries for ``busy`` and ``u_apb_reset_core``.

Global route
------------

::

    TIMING 5_1_groute_first wns_ps -518.35 tns_ps -168290.10 hold_ps -30.51   (428 tracks of overflow)
    TIMING 5_1_groute_read wns_ps -510.26 tns_ps -130015.05 hold_ps -26.69
    ECO clock: 122 branches, 746.8 to 846.8 ps on the routed wires
    ECO clock: 436 pad buffers, branches 837.4 to 855.5 ps
    TIMING 5_1_groute_clock wns_ps -511.12 tns_ps -99230.00 hold_ps -18.33
    [INFO RSZ-0038] Inserted 958 buffers in 1638 nets.          (repair_design)
    [INFO RSZ-0051] Resized 973 instances: 409 up, 0 up match, 0 down, 564 VT
    TIMING 5_1_groute_setup wns_ps 20.02 tns_ps 0.00 hold_ps -30.09
    [INFO RSZ-0032] Inserted 2130 hold buffers.
    TIMING 5_1_groute_hold wns_ps 20.02 tns_ps 0.00 hold_ps 15.00
    GROUTE repair: 3534 new, 874 moved or resized instances
    TIMING 5_1_groute wns_ps -515.97 tns_ps -36909.35 hold_ps -17.19   (446 tracks of overflow)

On the first global route's parasitics the repair met setup with 20 ps to
spare, and the second global route then read -516.0 ps. TNS is 36% smaller
than run top-route-18's at this point (-57,777 ps), and the worst slack is
262 ps worse. The clock branches spread wider on these routes than in run 18
(746.8 to 846.8 ps against 758.8 to 814.7 ps), and balancing took 436 pads
where run 18 took 185.

The worst paths at the second global route:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - ``u_core_reset.reset_n`` to the replica register ``completion_rst_n``
     - -516.0 ps
   * - ``u_core_reset.reset_n`` to ``dispatch_rst_n``
     - -504.7 ps
   * - ``u_apb_regs.dsp_credits[5]`` to ``u_dispatch_merge.engine_ok[0]``
     - -289.6 ps
   * - ``u_release_merge.pin_data[53]`` to ``pin_data[54]``
     - -17.2 ps

The reset lane is the path of runs top-route-17 and 18. Its launch clock
arrives at 851.7 ps at ``u_core_reset``, through 30 of the pad buffers that
balancing put on the west branch; its capture clock at 763.6 ps at
``completion_rst_n``, through 17 on the east branch. That is below the 837.4
to 855.5 ps to which balancing had brought the branches on the first global
route, so the clock costs the path 88 ps. Its data runs 1,449 ps from the
flop's output through an inverter and 16 buffers, one stage 310 ps
(``wire54852``, BUFx16f into 37.2 fF of long wire). Both the pads and the
repeaters were judged on the first route's parasitics and on placement
estimates for the changed nets, which the second global route does not bear
out.

On the second global route's database, ``u_core_reset`` stands at x 15.0 um
(the west edge, y 285.1 um), and the replicas ``completion_rst_n`` and
``dispatch_rst_n`` at x 672.7 and 675.1 um, about 660 um away in one cycle;
``distributor_rst_n`` is at x 29.0 um and ``release_rst_n`` at 383.0 um (die
838.5 x 537.3 um). A synchronizer placed between its replicas, near the die's
middle, would halve the longest of these wires, and the pin's own path to it
has a whole period (the constraints' 1,149 ps bound from ``rst_n``). Not
tried.

Detailed routing
----------------

``make -C flow/top build/rfe_top/pnr/5_2_droute.odb NUM_CORES=12``, alone on
the machine, was stopped after two passes for the end of the session, so it
wrote no database::

    [INFO DRT-0199]   Number of violations = 30921.      (pass 0)
    [INFO DRT-0267] cpu time = 05:12:01, elapsed time = 00:29:05, memory = 23940.20 (MB), peak = 27109.51 (MB)
    [INFO DRT-0199]   Number of violations = 5903.       (pass 1)
    [INFO DRT-0267] cpu time = 07:17:27, elapsed time = 00:40:31, memory = 24343.27 (MB), peak = 27975.21 (MB)

What was not run
----------------

The rest of detailed routing, the ECO stage, fill, GDS and sign-off of this
run. The first global route took 26 minutes and the whole global-route
stage 50 minutes on 7 threads. ``build/rfe_top/pnr/5_1_groute.odb`` holds
the stage's result.
