Top route 12: clock regions in the channel, the channel kept free of logic, and a first layout
==============================================================================================

The build folder was empty at the start of the session. The top was built
again from synthesis, against trial views of the slice written from slice
run r11's database after its tree and repair (``4_3_shift_hold.odb``; ``make
-C flow/top slice-abstract SLICE_DB=... SLICE_CLOCK_BUILT=1``, one session per
corner), on 6 threads to the global route and 8 after it, 12 in detailed
routing. Synthesis, floorplan, placement and the chains took 8 minutes.

First placement: the tree
-------------------------

The floorplan and placement were run top-route-11's (cell rows in the channel
between the two slice rows, pin registers at their pins). The tree stopped
at once::

    Error: 4_1_cts.tcl, 130 no tap clk_gates_column for the clock pin _76388_/CLK

A clock gate of the column was found below the clk pin's repair buffers, in
a region that had no clock gate at the start and so no gates' tap. The same
log showed four strip taps standing over slices: ``clk_south_0`` (591
sinks) at 111.8, 79.1 um over slice 0, and the north taps at y 454 to 458 um,
over the north slices. Their regions held flip-flops in the south or north
strip and in the channel between the slice rows, which run top-route-11
opened to cells, so the root at their centroid stood over the slice and the
tree ran from there to both sides of it. Run top-route-11 read -212.8 ps of
setup and -242.3 ps of hold after its tree, and its hold repair ran for over
an hour.

Fixes (``flow/top/clock_tree.tcl``, ``flow/top/4_1_cts.tcl``): the channel
between the slice rows (y 262 to 275.5 um) has regions of its own
(``middle_0`` to ``middle_3``), fed by a third trunk along it from the west
trunk's second station, and a clock pin whose region has no tap of its kind
hangs on the nearest tap of its kind. Every root then stood in a strip or in
the channel (``clk_south_0`` 530 sinks at 112.3, 57.6 um; ``clk_middle_0``
103 sinks at 107.5, 267.7 um). With the constraints read again after the
tree, setup read -159.3 ps and hold -109.6 ps; hold repair ended in minutes
on 2,661 endpoints: setup -18.33 ps (TNS -483.9 ps), hold +3.60 ps,
shift-mode hold +10.32 ps.

First placement: global routing
-------------------------------

Global routing of that database overflowed by 61,143 tracks::

    M2             3238890        950103           29.33%             5 /  0 / 5152
    M4             4826800       1227288           25.43%             4 /  0 / 2920
    M6             3290505        605535           18.40%             5 /  0 / 51935
    Total         26294931       5132857           19.52%            15 /  9 / 61143
    worst slack max -475.17

``scripts/congestion_bins.py`` put nearly all of it in horizontal tiles at x
25 to 125 um, y 200 to 350 um: the west end of the channel between the slice
rows and the west strip beside it, up to 1,782 tracks in one 25 um tile. The
placer had filled the channel's west end with logic of both slice rows, and
the 10 um channel has a few hundred horizontal tracks. Run top-route-10,
with no rows there, overflowed by 1,096.

Second and third placement: the channel kept free of logic
----------------------------------------------------------

A placement blockage over the channel while placing (second placement) did
not hold: the global placer left cells in it, and legalizing failed::

    [INFO DPL-0034] Detailed placement failed on the following 223 instances:
    [ERROR DPL-0036] Detailed placement failed.

``flow/top/place.tcl`` now takes the channel's 36 rows out while it places and
legalizes the logic, as in run top-route-10's floorplan, and puts them back
before the later stages' repairs; their tap cells stay. Read in a session of
its own on the placed database, the channel (x 40.0 to 650.8 um, y 263.5 to
273.8 um) holds its 475 tap cells and no other cell. The stage's own count
(``Cells in the channel between the slice rows: 336``) takes the whole width
of the die at that height, so it counts cells of the west strip and the
column as well.

Third placement, figures at slow-corner setup and fast-corner hold, estimated
parasitics::

    placement               setup +16.06 ps, hold +20.67 ps
    chains                  setup -19.65 ps, hold  -8.05 ps
    tree, constraints read  setup -208.12 ps, hold -108.56 ps
    after repair            setup  -0.05 ps (TNS -0.05 ps), hold +8.69 ps
    shift-mode hold         +10.32 ps

The tree balanced every branch to 953.4 ps at the slow corner (180.5 to
953.4 ps before the pads).

Global routing (10 extra iterations, resistance-aware, no repair) overflowed
by 483 tracks, the least of any run (1,096 in top-route-10, 1,131 in
top-route-9)::

    M2             3238635        965220           29.80%             3 /  0 / 204
    M3             5840553       1474108           25.24%             0 /  2 / 13
    M6             3290505        500265           15.20%             2 /  0 / 258
    Total         26294676       5201498           19.78%             6 /  5 / 483
    worst slack max -476.05
    tns max -217221.50
    worst slack min -36.76

The worst path is a completion lane into ``u_slice_0``: from the completion
return's row register in the east strip (its first buffer at 741, 171 um)
down the column and 570 um west along the south strip (buffers at x 670,
658, 592, 446, 415, 292 and 168 um, y 57 to 113 um) to
``u_slice_0/cpl1_data[34]``, 1,303 ps of data path, of which one wire alone
takes 292 ps. The completion lanes have no pin register at the slices, as
dispatch and release have; that is an RTL and placement change, not made
here.

Detailed routing, and a first layout
------------------------------------

``make -C flow/top final DROUTE_END_ITER=5 TOP_ECO=skip NUM_CORES=12``
(the settings on make's command line are new in ``flow/top/Makefile``; with
``TOP_ECO=skip`` the ECO stage passes the routed database on unchanged).
The first pass took 27 minutes on 12 threads (run top-route-10's took 2 h on
6)::

    [INFO DRT-0199]   Number of violations = 30161.
    [INFO DRT-0267] cpu time = 04:27:49, elapsed time = 00:27:05, memory = 25794.65 (MB), peak = 29231.93 (MB)

The second pass was killed out of memory at half way (30.6 GB resident)
while the slice's sign-off run shared the machine::

    Out of memory: Killed process 15922 (openroad.bin) total-vm:31313528kB, anon-rss:30582328kB

The first pass's database (``droute_snapshots/drt_iter0.odb``, written by the
stage after every pass) was copied to ``5_2_droute.odb`` by hand and the same
make command went on from there: ECO stage skipped, fill, extraction and GDS
with the slice's GDS of run slice_route_r12 merged, in 4 minutes. This
layout is the first of the top, and it is dirty: the router's violations are
left in, and nothing was repaired on its wires.

Full sign-off
-------------

``signoff run signoff/rfe_top.toml -j 8 --record`` on that layout, with the
final slice views and GDS of run slice_route_r12 (both modes). Checks that
pass: lock, design, size, bench, structure, crossings, equivalence,
coverage, placement, gatesim (22 of 22), mutants, rtl, parasitics, corners,
power, grid, exceptions and levels (these six fail only on pending rows
that had nothing left to hold, removed since; levels held the slice's
missing sign-off). Open, with the items that fail::

    OPEN  slack        setup/func/SS: -0.39901 ns, u_completion_return.row_data[82]$_DFFE_PP_/QN to u_slice_0/cpl1_data[34]; 2861 of 33003 endpoints miss
                       hold/func/SS: -0.079649 ns, u_slice_7/sa_rdata[11] to u_apb_regs.sa_rdata_in[459]$_DFFE_PP_/D; 597 of 33003 endpoints miss
    OPEN  electrical   slew/func/SS: 2921 pins over; worst _76684_/A 22.07 ns (at most 0.32)
    OPEN  clocks       slew/func/TT: 63.253 ps (at most 60), u_dispatch_merge.pin_data[256]$_DFF_P_/CLK; 10 of 14591 pins over
                       port_skew/func/SS/clk: 0.073585 ns (at most 0.05745); port_skew/func/FF/clk: 0.068039 ns, 859 of 1556 port registers over
    FAIL  macros       lef/rfe_slice: 10 differences from the LEF that the layout was made with
    OPEN  sdc          input_delay/func, output_delay/func: scan_in and scan_out have no [[timing.port]]
    OPEN  constrained  64 endpoints unconstrained (scan_out[0] and on); shift: 16 outputs have no set_output_delay
    OPEN  ir           drop/VDD: 19.625 % (at most 2), 137 mV at u_dispatch_merge.pin_data[874]$_DFF_P_ (430.299, 477.36)
    OPEN  lvs          shorts: 1200 shorts: dsp0_data[193] to dsp0_data[196], VDD to VSS to _00067_ to _00875_, ...
    OPEN  routing      error rules: openroad exited with -9; shorts: 2589 shorts
    OPEN  drc          3 of 26 items passed; on 908 of 4,536 windows: M6.S.1 550, M4.AUX.3 519, M4.S.2 477, M4.S.1 426, M5.AUX.3 266 and more
    SIGNOFF FAIL rfe_top (not signed off): 13 passed; failed: macros, grid, power, corners, parasitics, exceptions, levels; open: routing, ir, drc, lvs, slack, clocks, electrical, sdc, constrained

The run took 94 minutes. Its figures (``runs/signoff.csv``): setup slack
-399.0 ps, hold slack -79.6 ps, 66,991 timed endpoints, cell area
12,772 um2 (the top's own cells), 337.8 mW with the slices' 39.94 mW each,
wire length 2,976,740 um.

The electrical miss comes from one net: synthesis maps the constant zero to
a single TIELOx1 (``_76437_``), which drives 322 loads over the whole die,
the reserved port bits' buffers and the slices' ``slice_id`` pins. The
routing check's rules item did not run: its OpenROAD tile (12 GB) was killed
out of memory while a local CI run shared the machine (the kernel's log
names the process). The macros check compares the final slice LEF with the
trial LEF that the layout was made with. The IR drop's worst points are
among the pin registers packed along the north slices' edge; they were not
read further in this session.

Flat timing and the top's tree
------------------------------

``make flat-timing`` (both levels' final netlists, the top's SPEF, the
slice's SPEF on each slice by ``read_spef -path``; first run of the
script)::

    FIGURE flat_unannotated_drivers_slow 0
    FIGURE flat_setup_wns_ps -448.9
    FIGURE flat_setup_tns_ps -267044.1
    FIGURE flat_setup_top_to_slice_wns_ps -448.9
    FIGURE flat_setup_slice_to_top_wns_ps -109.2
    FIGURE flat_hold_wns_ps -32.1
    FIGURE flat_hold_tns_ps -5531.3
    FIGURE flat_hold_top_to_slice_wns_ps 42.9
    FIGURE flat_hold_slice_to_top_wns_ps -32.1

3,712 endpoints behind 3,872 slice inputs and 2,416 registers ahead of
2,824 slice outputs cross the boundary. The slices' port registers stand
3.7 to 50.0 ps before the top's registers in clock latency at the slow
corner, and 41.5 ps before to 70.7 ps after at the fast corner.

``make clock-top``: skew 224.3 ps, insertion 806.9 to 1,031.2 ps (mean
880.5 ps), slice clock pins 542.0 to 591.9 ps, pclk skew 44.3 ps; with the
slices' registers the skew is 241.8 ps.

What comes next
---------------

The ECO stage on a routed database that has had all its passes (about an
hour of routing in all on 12 threads, with nothing else large on the
machine); a tie cell per load or per region; a pin register for the
completion lanes at each slice, as dispatch and release have (an RTL
change, whose reason is this run's setup miss); the IR drop along the north
slices' edge; and the top built against the final slice views.

Tie cells (run top-route-13, placement only)
--------------------------------------------

``flow/top/place.tcl`` now gives every tie load a tie cell of its own
(``repair_tie_fanout -separation 1``) after global placement. Run
top-route-13 (``make -C flow/top .../3_place.odb BUILD_DIR=build/rfe_top13``,
same trial slice views) placed with it::

    [INFO RSZ-0042] Inserted 415 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 18 tie TIEHIx1_ASAP7_75t_L instances.
    worst slack max 16.06
    worst slack min 20.67

Its placement timing is top-route-12's. It was not taken further in this
session, so the electrical miss above stands until a run routes it.
