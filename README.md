# Ntcheu-RFE

Ntcheu-RFE is the inbound IPsec reassembly and anti-replay front end of an
800 Gb/s DPU. It takes two 256-bit descriptor streams from the parser,
reassembles outer IPv4 and IPv6 fragments of ESP and UDP-encapsulated ESP,
tests every packet against its SA's 256-bit anti-replay window with 64-bit
extended sequence numbers, dispatches it to the decryption engines, updates
the window on an integrity pass and releases every buffer in dispatch order.
Eight identical hardened slices (`rfe_slice`, six SRAMs each) sit under the
top level `rfe_top`. The design is built in ASAP7 at 870 MHz (1.149 ns) and is
to reach 900 MHz (1.111 ns) by timing ECO.

<img src="doc/images/rfe_top_routed.png" alt="rfe_top after 15 passes of detailed routing: two rows of four slices, the strips around them full of wires, the routing column east of slice 3 dense, the keep-out at the south-east corner" width="480">

*The top's layout of run `top-route-14` (commit c9a0e80): two rows of four
slices with the north row mirrored, the west, south and north strips, the
routing column and east strip, and the keep-out at the south-east corner.
Detailed routing was stopped after 15 passes with 668 router violations
left, nearly all where the routing column meets slice 3's east edge; the
ECO stage was skipped. The top after its tree and repair of an earlier run is
`doc/images/rfe_top_repaired.png` (`top-route-9`), the slice after global
routing `doc/images/rfe_slice_groute.png` (`slice_route_r3`); the placed
pictures of both levels are `doc/images/rfe_top_placed.png` and
`doc/images/rfe_slice_placed.png`. All are made by
`scripts/layout_picture.tcl`.*

<img src="doc/images/rfe_slice_routed.png" alt="rfe_slice routed after its ECO stage: six memories in three columns, the cells between them, the pins on the south edge" width="320">

*The slice signed off (run `slice_route_r12`, commit ec01377): routed with
no router violation, through its ECO stage, with fill; the memories in
three columns from the far edge, the pins along the south edge.*

## Status

**The slice is signed off**: a full `signoff run signoff/rfe_slice.toml`
on the final database of run slice_route_r12 ends in SIGNOFF PASS (28
checks passed; setup +6.86 ps, hold +3.72 ps, no clock pin over 60 ps). The
ECO stage now gives each clock leaf that reads over 55 ps at the slow corner
a stronger drive before its new route; run r10's 5 clock pins at 60.746 ps
came from a level-1 BUFx12f driving its flip-flops over a long wire. The
RTL is frozen at commit 01cbaf0 (see the specification, RTL freeze), with
one change after it, 2d1740b, whose reason was a failing test (the slice's
credit assertions, which the top's gate-level runs tripped before reset).

**The top is routed against the final slice views, and is not signed
off.** Run top-route-14 (`runs/top-route-14.rst`) took four causes from run
top-route-12's sign-off: each row bus's repeater register now stands
halfway to the row's farthest slice, the grid has vias on the first rails
along the slices' edges (IR drop 19.6% there before), the slice views are
written with `scan_en` free so that they carry the arc to `scan_out` (and
the top's chains end on an AND with `scan_en`), and each tie load has its
own tie cell; each slice's status and SA capture registers are packed at
its pins. Detailed routing ran 15 passes (668 violations left, at slice 3's
east edge, where 1,737 cells fill the routing column); the ECO stage was
skipped for time. Its full sign-off run ends in SIGNOFF FAIL, 18
passed (bench, gatesim, equivalence, rtl, coverage, mutants, structure,
placement, power, grid, parasitics, corners, exceptions, levels, goals and
more); crossings passes on its rerun, and macros and constrained are clean
but for their removed pending rows. Open: slack (setup -409.1 ps on the
register block's row gather, hold -72.1 ps), electrical, clocks, IR drop
(5.27%, now inside the slices), LVS (one short), routing (96 shorts beside
the column), DRC (140,936 V6 spacing markers in the grid's stacked vias, and
the column's markers) and the scan inputs' constraints. Flat timing: setup -409.1 ps, hold
-47.0 ps.

The top's first layout, run top-route-12 (`runs/top-route-12.rst`), gave
the channel between the slice rows clock regions of its own and kept it
free of logic while placing; it was routed one pass only, on trial slice
views, and its sign-off (setup -399.0 ps, IR 19.6%, 1,200 LVS shorts) gave
the causes that run top-route-14 took up. Every miss of run top-route-14
stands in `signoff/pending` with its figure and cause.

Top figures of run top-route-14 come from commit c9a0e80 (its flow) with
the sign-off configuration of the commit that records it. Function figures come from commit 563375b (the RTL of commit 01cbaf0; the
benches were rerun on 2d1740b and pass; the top's mutants on e476c51), flow figures from the run named in
each row, at the commit that `runs/runs.csv` gives for it; the runs that
decided something have a record in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice intake | one packet per 3.0 cycles, any SA mix | 3.000 (one SA, two SAs, random) | `rfe_slice_tb +test=one_sa`, `two_sa`, `random_sa` |
| Block throughput | 2 descriptors per cycle (bench fails below 1.995) | 2.0000 | `rfe_top_tb +test=workload` |
| Unfragmented latency | at most 15 cycles | 15 | `rfe_top_tb +test=latency` |
| Slice timing, 870 MHz, placed | slow corner, within 57 ps at placement | +0.7 ps, ideal clock | `slice_route_r6` |
| Slice timing after the tree and global route | slow corner setup, fast corner hold, estimated parasitics | setup 0.0 ps, hold +3.3 ps; shift mode hold +5.0 ps | `slice_route_r6` |
| Slice timing, routed and extracted (sign-off) | setup and hold at every corner, both modes | passes: setup +6.86 ps (slow), hold +3.72 ps (fast), 54,148 endpoints, after the ECO stage (before it: setup -12.0 ps, hold -7.1 ps on the stage's own extraction) | `slice_route_r12` |
| Slice clock tree | sign-off limits | passes (slew, skew and port registers, both modes); own script on the final database: skew 66.5 ps, insertion 291.1 to 357.6 ps, port registers 304.3 to 343.9 ps; `slice_route_r10` had 5 clock pins at 60.746 ps, fixed by the ECO stage's leaf step | `slice_route_r12`, `make clock-slice` |
| Slice power and IR drop | IR drop at most 1% | 39.94 mW on the workload (memories 30.0 mW); static drop passes | `slice_route_r12` (sign-off) |
| Top timing, 870 MHz, placed | slow corner, within 57 ps at placement | +18.56 ps, ideal clock, final slice views of slice run slice_route_r12 | `top-route-14` |
| Top clock tree | sign-off limits | fails: clock-pin slew 72.403 ps on 14 of 14,591 pins at the typical corner, port-register skew 61.9 ps against 57.45 on 1 of 1,556 (ECO stage skipped); own script: skew 126.4 ps, insertion 778.3 to 904.7 ps, 148.1 ps with the slices' registers | `top-route-14`, `make clock-top` |
| Top timing after the tree and repair | slow corner setup, fast corner hold, estimated parasitics | setup -5.03 ps (TNS -32.83 ps), hold +6.70 ps; shift-mode hold +10.01 ps | `top-route-14` |
| 900 MHz by ECO | signed off at 1.111 ns | not started | |
| SLVT share | at most 25% per level | slice 12.1% after the ECO stage; top 14.1% synthesized | `slice_route_r12`, `top-synth-7` |
| Slice outline | 1:1.4, 53% utilization, M1 to M6 | die 145.152 x 203.040 um (29,472 um2), core 28,724 um2; utilization 58.7% after the ECO stage (64,732 cells; about 96% with fill) | `slice_route_r12` (`scripts/slice/measure.tcl` on the stage's database, sign-off) |
| Top floorplan | channels at most 12 um, keep-out of one fifth of the width | die 838.512 x 537.300 um (450,532 um2), channels 10.0 and 10.3 um, keep-out 167.7 um square; utilization of the core 58.6% (cells, taps and slices), of the rows 7.5% (63,898 own cells after repair) | top floorplan check, `top-route-3` (`make -C flow/top measure`) |
| Slice size (estimate 28,000) | planned | 55,689 cells synthesized | `slice_route_r6` |
| Top's own size (estimate 18,000) | planned | 48,750 cells synthesized | `top-route-4` |
| Coverage | 90% of lines and branches per level | slice 100% and 100% (sign-off, `slice_route_r9`), top 99.73% and 99.68% (bench of commit e476c51) | `make coverage-slice`, `make coverage-top` |
| Mutants | 26 of 30 and 14 of 20 per level | slice 27 and 19 (sign-off passes, `slice_route_r9`), top 28 and 17 (bench of commit e476c51) | `make test` (`runs/mutants.rst`) |
| Gate-level simulation | every bench run on both netlists, random and all-ones starts | slice 22 of 22 (final netlist, sign-off of `slice_route_r12`); top 22 of 22 on the first layout's netlist (sign-off of `top-route-12`) | `signoff run` (gatesim) |
| Scan chains | eight a slice, 17 at the top | slice: 8 chains of 1,597 or 1,598, shift simulation passes on the stitched netlist; top: 17 chains (7,212 to 7,344 and 313 flip-flops, 116,778 in all with the slices'), shift simulation passes on the stitched netlists | `slice_route_r2`, `top-route-14`, `make scan-sim-slice`, `make scan-sim-top` |
| Four-state reset | no unknown control output after reset | passes at both levels | `make xsim-slice`, `make xsim-top` |
| Slice detailed routing | no violation | the router ends with none (20 min on 12 threads; again in the ECO stage, 21 min); sign-off's routing, DRC (63 of 315 windows) and LVS checks pass on the final database | `slice_route_r12` |
| Top global routing | no overflow | 1,672 tracks after 10 extra iterations, 1,383 of them horizontal over slice 3's east edge beside the routing column (483 in `top-route-12`); setup on the global routes -396.5 ps, the register block's reset copy to slice 7's capture registers | `top-route-14` (`runs/top-route-14.rst`) |
| Top detailed routing | no violation | 668 violations after 15 passes (about 114 min on 12 threads, peak 31.8 GB), stopped there for time; 751 of pass 10's 776 at slice 3's east edge beside the routing column | `top-route-14` |
| Full `signoff` run, slice (final database) | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed | `signoff run signoff/rfe_slice.toml -j 5 --record`, `slice_route_r12` (`runs/slice_route_r11.rst`) |
| Full `signoff` run, top | SIGNOFF PASS | SIGNOFF FAIL, 18 passed: open slack, electrical, clocks, sdc (scan inputs), IR, LVS (1 short), routing, DRC; macros and constrained clean but for their removed pending rows, crossings passes on its rerun; see `runs/top-route-14.rst` and the pending list | `signoff run signoff/rfe_top.toml -j 8 --record`, `top-route-14` |
| Top flat timing | setup and hold across the slice boundary | setup -409.1 ps (top to slice -311.7, slice to top -102.1), hold -47.0 ps (slice to top); 0 loaded drivers without parasitics | `make flat-timing`, `top-route-14` |

Closed: the specification, interface and review table; the reference model
and the Murphi models; the whole RTL of both levels, frozen; both
testbenches with their runs passing, coverage above 90% and their mutation
checks met; constraints of both levels in both modes, passing `signoff
--early`; synthesis and placement of both levels within the placement
timing target; scan stitching of both levels, with the chains of both
levels simulated; gate-level simulation of both levels; the slice, signed
off (SIGNOFF PASS on the final database of run slice_route_r12, every check
in both modes); slice views with the arc to `scan_out`; the top built
against the final slice views, routed, filled, streamed and extracted, with
a full sign-off run of it in both modes and flat timing across the
hierarchy (run top-route-14).

Open: the whole top sign-off. Detailed routing of run top-route-14 was
stopped after pass 14 with 668 violations, nearly all where nets from the
south strip reach the 1,737 cells that placement and repair put in the
routing column, which the plan keeps for the south row's lanes; global
routing overflowed there by about 1,400 tracks. The ECO stage was skipped
for time, so hold (-72.1 ps at the capture registers beside the slices) and
the routed wires' slew (2,826 pins) are unrepaired. Setup misses by 409.1
ps: packing each slice's capture registers at its pins moved the long wire
to the row gather after them and to the register block's one reset copy
(-396.5 ps at global routing); a trial that fixed that copy in the channel
between the slice rows placed at -51.62 ps and was not taken. The new AND
gates at `scan_out[8]` to `[15]` take an unbuffered wire from the north
slices (3.41 ns slew), because the chain stage repairs with the functional
constraints, in which those wires are constant. IR drop is 5.27%, now
inside the slices, not read further. The scan inputs have no port entry in
the locked limits. The 900 MHz ECO has not started. The slice and the top's
own logic are about twice the plan's estimates, mostly because the review's
fixes put a 256-entry context tag array and deeper queues into flip-flops;
the specification corrects the planned sizes. The locked throughput limit
(`bench_descriptors_per_cycle` at least 1.99) is looser than the
specification's 1.995, which the testbench applies. Flow stamps chain on
the previous stage's input hash, not its output: a change of a
configuration file re-runs every stage after it, and a make target that
names a stage's database (such as `measure` with `MEASURE_ODB`) rebuilds
that stage first when its inputs changed. Detailed routing cannot resume
from a pass's database; a routed database taken from one is copied into
place by hand (`runs/top-route-14.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The continuous-integration checks (the test command that `.ci/run` calls): the function lane (reference model, both benches, both coverage checks, both mutation checks) beside the flow lane (slice synthesis through placement, its floorplan check and `signoff --early`, slice views, top synthesis and `signoff --early`, top floorplan and its check). About 45 minutes on this machine, above the 20 that CI aims at |
| `make model-check` | Runs the shared directed cases through the reference model |
| `make tiling` | Escape rate of the reassembly tiling test for a duplicated fragment |
| `make queues` | The queue model: accepted rate per input queue depth, and the latency count |
| `make model` | The Murphi models of the anti-replay protocol (needs the `rumur` package; not in CI) |
| `make bench-slice`, `make bench-top` | `signoff` lock, design and testbench checks of each level |
| `make mutants-slice`, `make mutants-top` | `signoff` mutation checks of each level |
| `make coverage-slice`, `make coverage-top` | `signoff` coverage check of each level |
| `make slice-place` | Slice synthesis, floorplan, power grid and placement with its checks |
| `make top-place` | Top synthesis, floorplan, power grid and placement with the slice abstract |
| `make slice-final` | Slice scan chains, clock tree, routing, timing ECO on the routed database, fill, GDS, parasitics and hand-off views |
| `make top-final` | Top scan chains, clock tree, routing, timing ECO on the routed database, fill, GDS and parasitics against the slice's views |
| `make scan-sim-slice`, `make scan-sim-top` | Shift simulation through every chain of a stitched netlist |
| `make xsim-slice`, `make xsim-top` | Four-state simulation after reset (Icarus) |
| `make clock-slice`, `make clock-top`, `make flat-timing` | Clock tree figures of each level and flat timing across the slice boundary |
| `make signoff` | Both levels to GDS, the project's own checks, then the full `signoff` run of each level |
| `signoff run signoff/rfe_slice.toml -D odb=PATH -D gds=PATH` | The sign-off run on another database and GDS than the final ones (the top also takes `-D slice_views=DIR -D slice_gds=PATH`); what needs routed wires or a GDS cannot run on an earlier stage |
| `make -C flow/slice route DROUTE_END_ITER=N` | Stops the slice's detailed routing after pass N (0 is the first), violations left in; every pass also writes `build/rfe_slice/droute_snapshots/drt_iterN.odb` (the top's stage does the same) |
| `make -C flow/top final DROUTE_END_ITER=N TOP_ECO=skip` | The top to GDS with its detailed routing ended after pass N and the ECO stage passing the routed database on unchanged, for a first layout; the settings are kept in the build folder so that a change of them redoes the routing stages |
| `make -C flow/top slice-abstract SLICE_DB=PATH SLICE_CLOCK_BUILT=1 OWN_SLICE_VIEWS=DIR` | Trial slice views from a slice database after its tree, with its clock latency, for the top before the slice's own views exist |
| `scripts/top/groute_probe.tcl`, `scripts/congestion_bins.py` | One-iteration global-route probe of a top database and the overflow binned in tiles |

The project needs the installed `signoff` command (sign-off checks), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Nothing else is fetched at build time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice (`rtl/slice`), the top (`rtl/top`) and shared pieces (`rtl/common`) |
| `tb/` | Self-checking testbenches of both levels and the memory models |
| `tests/cases/` | Directed cases shared by the reference model and both testbenches |
| `model/` | Reference model (`model/ref`) and Murphi protocol models (`model/murphi`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Synthesis settings and the own Tcl stages of each level |
| `scripts/` | Floorplan checks and measurements of each level, CI driver |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, integration notes and the design review |
| `runs/` | Table of runs and the records of runs that decided something |
