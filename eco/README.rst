900 MHz ECO
===========

The 900 MHz revision of ``rfe_slice`` is made by timing ECO rounds on the
signed-off base database (870 MHz, ``build/rfe_slice/final/rfe_slice.odb``).
Each round is a Tcl script on a copy of that database. It may resize cells,
swap them between LVT and SLVT and add buffers, and it leaves the function,
outline, pins, memories and clock tree as they are. A round may change at
most 3% of the base's 64,732 logic cells, and SLVT must stay within 25% of
the cells (specification, Late change and Sizes and margins).

The base's RTL, constraints and flow scripts are not edited, so that the base
still builds. The revision's constraints are the base file read with
``CLK_PERIOD`` at 1111, then ``rfe_slice_900.func.sdc``, which sets the setup
uncertainty back to 34.5 ps. The base file's 3% rule gives only 33.5 ps at
1111 ps.

Running a round
---------------

From the project's root::

    make slice-eco-900

This builds everything in ``build/rfe_slice_900/``:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result
   * - Copy of the base and its parasitics
     -
     - ``start.odb``, ``start.spef``
   * - Round 1
     - ``eco/rfe_slice_900_round1.tcl``
     - ``5_2_eco.odb``, ``logs/eco_round1.log``, ``reports/eco_round1_*``
   * - Fill
     - ``flow/slice/5_3_fill.tcl``
     - ``5_3_fill.odb``
   * - Round 2: Vt swaps in place on the routed, filled database, with round 1's extraction;
       nothing is routed
     - ``eco/rfe_slice_900_round2.tcl``
     - ``final/rfe_slice.odb``, ``.def``, ``.v``, ``.pg.v``, ``logs/eco_round2.log``
   * - Parasitics
     - ``flow/slice/6_1_extract.tcl``
     - ``final/rfe_slice.spef``
   * - GDS
     - the flow's KLayout step
     - ``final/rfe_slice.gds``
   * - Views, one corner a session
     - ``flow/slice/6_2_views.tcl``
     - ``views/rfe_slice.lef``, ``views/rfe_slice_{slow,typical,fast}.lib``

The base's stage scripts run on the revision's folder through ``BUILD``, and
``CLK_PERIOD=1111`` is set for every step. The rounds use two threads unless
``NUM_CORES`` is given. Round 1's detailed route is the longest step: 66
minutes on 8 threads, peak 26.9 GB (run slice_eco_900_r2).

The round reports WNS, TNS and hold at the slow and fast corners before and
after, in both modes, in lines that begin with ``TIMING``. Its ``ECO:`` lines
give the instances added, resized (Vt swaps among them) and displaced, their
share of the base's cells and the SLVT share. It stops with an error before
routing if the share is over 3% or SLVT is over 25%.

Sign-off of the revision::

    signoff run signoff/rfe_slice_900.toml -j 3 --out build/signoff/rfe_slice_900

Its ``[frozen]`` table compares the final database with the base's, and its
goals hold the period to 1.111 ns and the changed instances to 3%.

Order of repair
---------------

The round times the database on the base's own SPEF until it has routed and
written its result, and extracts only then. Note that ``extract_parasitics``
drops the router's patches, and a route over wires that lost them fails with
millions of violations.

A round first swaps LVT cells to SLVT on the failing paths, worst first. An
SLVT cell has the LVT cell's outline and pins, so a swap needs no room.
Sizing and buffering follow, then hold at both modes. The unchanged and
swapped cells are locked while the new and resized ones are legalized. The
slice's round then takes the wires off every signal net and routes the slice
again from its global routes, as the base's ECO stage does. Routed over the
wires that stayed, its first run had 2.43 million violations in the router's
first pass.

Round 2 (``rfe_slice_900_round2.tcl``) is of another kind: it only swaps
cells between LVT and SLVT in place on round 1's routed and filled
database, timed on round 1's extraction of the same wires, so it routes
nothing and takes minutes. It stops with an error on any other change. In
run slice_eco_900_r2 it took round 1's routed -2.7 ps to +5.6 ps with 7
swaps (``runs/slice_eco_900_r2.rst``). A round that resizes or buffers
would start from the previous round's final database and SPEF as round 1
does from the base's.
The 3% counts against the signed-off base, over all rounds together.

The top's round
---------------

The top's 900 MHz revision is made in the same way on the base top's final
database (``build/rfe_top/final/rfe_top.odb`` and its SPEF), timed with the
slice revision's views (``build/rfe_slice_900/views``). Its constraints are
``constraints/rfe_top.func.sdc`` read with ``CLK_PERIOD_PS`` at 1111, then
``rfe_top_900.func.sdc``, which sets the setup uncertainty back to 34.5 ps.
The base file gives 33.4 ps at 1111 ps. From the project's root::

    make top-eco-900

This builds the slice revision first if it is not built yet, then
``build/rfe_top_900/``:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result
   * - Copy of the base and its parasitics
     -
     - ``start.odb``, ``start.spef``
   * - Round 1
     - ``eco/rfe_top_900_round1.tcl``
     - ``5_2_eco.odb``, ``logs/eco_round1.log``, ``reports/eco_round1_*``
   * - Closing figures of each mode
     - ``eco/rfe_top_900_report.tcl``
     - ``logs/eco_round1_func.log``, ``logs/eco_round1_shift.log``
   * - Fill, final database and netlist
     - ``flow/top/5_3_fill.tcl``
     - ``final/rfe_top.odb``, ``.def``, ``.v``
   * - Parasitics
     - ``flow/top/6_1_extract.tcl``
     - ``final/rfe_top.spef``
   * - GDS, with the slice revision's GDS merged in
     - the flow's KLayout step
     - ``final/rfe_top.gds``

The round prints the same ``TIMING`` and ``ECO:`` lines as the slice's. Its
setup and hold repairs and its figures up to ``eco_round1_hold`` are made
under the functional files alone. The shift file is read last, for shift
hold, because ``read_sdc`` adds to the constraints already read, and the shift
file's port exceptions (a 5 ns bound on every functional port, no hold check
there) would otherwise stay in force under the functional repairs. The
closing figures of each mode come from a session of their own. The round
differs from the slice's in where cells may go. The top's sign-off configuration keeps
``placement`` in its ``[frozen]`` table, because no other key sees the slices'
places, and that key holds every cell of the base where it stands. The round
therefore keeps a resize only where the new outline fits in its row beside
its neighbours. A resize that does not fit is put back, the cell is kept from
the resizer, and setup is repaired again around it, up to three passes. Hold
repair frees those cells first and puts back any that it resizes. Setup is
repaired by Vt swaps and sizing alone: once the incremental global route is
open, the resizer builds its buffer trees from the global routes, and on a
final database a buffering move stopped the round (``RSZ-0074``). Every
cell of the base is locked while the new buffers are legalized, and the round
stops before routing if one of them moved or was removed. The 3% counts
against the 78,663 logic cells of run top-route-15's final netlist. Set the
count in the sign-off goal again from the database that the round starts
from.

By default only the changed nets are routed again, over the wires that stay.
Note that the slice's first round failed in that way, with 2.43 million
violations in the router's first pass, and that the base top's ECO stage,
routed so over a route that still had violations, ended the router's first
pass with 57,132 (run top-route-17). With ``ECO_ROUTE=all`` the round takes
the wires off every signal net and routes the whole top from its global
routes, which takes about as long as the base's own route (about two hours on
12 threads in run top-route-14). ``DROUTE_END_ITER=N`` ends the detailed route
after pass N.

Sign-off of the revision::

    signoff run signoff/rfe_top_900.toml -j 3 --out build/signoff/rfe_top_900

The round has run only on run top-route-21's final database, which does not
close at 870 MHz (``runs/top_eco_900_r1.rst``): from -274.1 ps at 1,111 ps,
SLVT swaps took setup to -184.2 ps and the sizing passes, after the
put-backs, to -213.8 ps; it then stopped on its change count (3.36% against
3%) before routing. Its routing, fill, closing reports and sign-off have not
run.
