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

<img src="doc/images/rfe_top_routed.png" alt="rfe_top after 21 passes of detailed routing: two rows of four slices, the strips around them full of wires, the routing column east of slice 3 full of vertical wires, the keep-out at the south-east corner" width="480">

*The top's layout of run `top-route-15` (commits 60206f1 and f927f9b): two
rows of four slices with the north row mirrored, the west, south and north
strips, the routing column (no cells now) and east strip, and the keep-out
at the south-east corner. Detailed routing ran all 21 passes and left 102
router violations, nearly all where the south row's lanes turn at the top
of the routing column beside slice 3; the ECO stage was skipped. The top
after its tree and repair of an earlier run is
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
two changes after it: 2d1740b, whose reason was a failing test (the slice's
credit assertions, which the top's gate-level runs tripped before reset),
and 2a1fdd0, whose reason was a report (the register block's captures lose
their reset, whose one copy crossed the die in one cycle in run
top-route-14).

**The top is routed against the final slice views, and is not signed
off.** Run top-route-15 (`runs/top-route-15.rst`) took six causes from run
top-route-14's sign-off: the routing column east of the slice rows has no
rows, so no cell stands where the south row's lanes turn (1,737 cells there
before); the register block's captures of the slices' status and SA
acknowledge have no reset (an RTL change after the freeze, with its reason),
so its one reset copy no longer crosses the die; its row registers are
packed halfway to each row's farthest slice; every repair runs with the scan
nets free, so the chain links and the AND gates at `scan_out` are buffered;
the grid's stacks from M2 to M7 have a cut pitch (V6 spacing); and the M8
and M9 mesh has four times the straps, with each bump given over its pad.
Global routing overflowed by 438 tracks (1,672 before); detailed routing ran
all 21 passes and left 102 violations (668 before), 96 of them at the
routing column's top beside slice 3. The ECO stage showed no progress in
its first repair, which estimated the changed nets from incremental global
routes, and was stopped and skipped; a probe of its repairs on the routed
database with placement estimates for the changed nets read setup -5.6 ps
and hold +10.0 ps in 8 minutes, and the stage now uses them, not yet run
in full. The full sign-off run of run top-route-15 ends in SIGNOFF OPEN,
21 passed, every miss in a pending row; the V6 spacing markers (140,936
before) are gone, and the routing check's shorts fell from 96 to 17.
Open: slack (setup -345.8 ps on the lanes between the slices' pin registers
and the merges, unrepaired with the ECO stage skipped; hold -31.0 ps), electrical (0.99 ns on long routed wires; 16
`scan_out` ports without a buffer), clocks (slew 138.4 ps on 26 pins, port
skew on 319 registers), IR drop (2.81%, at the slices' own nodes; every top
cell within 2.0%), LVS (2 shorts), routing (17 shorts inside slice 3's
east edge), DRC (7 M6.AUX.3 markers there) and the scan inputs'
constraints. Flat timing: setup -345.8 ps, hold -26.4 ps.

Run top-route-14 (`runs/top-route-14.rst`) routed the top for the first
time against the final slice views, 15 passes with the ECO stage skipped;
run top-route-12 (`runs/top-route-12.rst`), the first layout, was routed one
pass on trial slice views. Every miss of run top-route-15 stands in
`signoff/pending` with its figure and cause.

Top figures of run top-route-15 come from commit 60206f1 (its flow through
detailed routing) and f927f9b (its ECO stage, skipped), with the sign-off
configuration of the commit that records it. Function figures come from commit 563375b (the RTL of commit 01cbaf0; the
benches were rerun on 2d1740b and pass; the top's bench, coverage, mutants
and gate-level runs again in run top-route-15's sign-off, on the RTL of
2a1fdd0), flow figures from the run named in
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
| Top timing, 870 MHz, placed | slow corner, within 57 ps at placement | +12.29 ps, ideal clock, final slice views of slice run slice_route_r12 | `top-route-15` |
| Top clock tree | sign-off limits | fails: clock-pin slew 138.4 ps on 26 of 14,591 pins at the typical corner, port-register skew 61.0 ps against 57.45 on 319 of 1,556 (69.8 ps on 958 at the fast corner; ECO stage skipped); own script: skew 120.2 ps, insertion 812.0 to 932.1 ps, 162.7 ps with the slices' registers | `top-route-15`, `make clock-top` |
| Top timing after the tree and repair | slow corner setup, fast corner hold, estimated parasitics | setup -3.55 ps (TNS -20.86 ps), hold +9.54 ps; shift-mode hold +10.01 ps | `top-route-15` |
| 900 MHz by ECO | signed off at 1.111 ns | not started | |
| SLVT share | at most 25% per level | slice 12.1% after the ECO stage; top 14.1% synthesized | `slice_route_r12`, `top-synth-7` |
| Slice outline | 1:1.4, 53% utilization, M1 to M6 | die 145.152 x 203.040 um (29,472 um2), core 28,724 um2; utilization 58.7% after the ECO stage (64,732 cells; about 96% with fill) | `slice_route_r12` (`scripts/slice/measure.tcl` on the stage's database, sign-off) |
| Top floorplan | channels at most 12 um, keep-out of one fifth of the width | die 838.512 x 537.300 um (450,532 um2), channels 10.0 and 10.3 um, keep-out 167.7 um square; utilization of the core 58.6% (cells, taps and slices), of the rows 7.5% (63,898 own cells after repair) | top floorplan check, `top-route-3` (`make -C flow/top measure`) |
| Slice size (estimate 28,000) | planned | 55,689 cells synthesized | `slice_route_r6` |
| Top's own size (estimate 18,000) | planned | 48,750 cells synthesized | `top-route-4` |
| Coverage | 90% of lines and branches per level | slice 100% and 100% (sign-off, `slice_route_r9`), top 99.73% and 99.68% (sign-off of `top-route-15`, RTL of commit 2a1fdd0) | `make coverage-slice`, `make coverage-top` |
| Mutants | 26 of 30 and 14 of 20 per level | slice 27 and 19 (sign-off passes, `slice_route_r9`), top 28 and 17 (sign-off of `top-route-15`; its survivors were not tried for equivalence, since the kernel stopped that proof for memory) | `make test` (`runs/mutants.rst`) |
| Gate-level simulation | every bench run on both netlists, random and all-ones starts | slice 22 of 22 (final netlist, sign-off of `slice_route_r12`); top 22 of 22 on the synthesized and final netlists of `top-route-15` (its sign-off) | `signoff run` (gatesim) |
| Scan chains | eight a slice, 17 at the top | slice: 8 chains of 1,597 or 1,598, shift simulation passes on the stitched netlist; top: 17 chains (7,242 to 7,314 and 313 flip-flops, 116,778 in all with the slices'), shift simulation passes on the final netlists | `slice_route_r2`, `top-route-15`, `make scan-sim-slice`, `make scan-sim-top` |
| Four-state reset | no unknown control output after reset | passes at both levels | `make xsim-slice`, `make xsim-top` |
| Slice detailed routing | no violation | the router ends with none (20 min on 12 threads; again in the ECO stage, 21 min); sign-off's routing, DRC (63 of 315 windows) and LVS checks pass on the final database | `slice_route_r12` |
| Top global routing | no overflow | 438 tracks after 10 extra iterations (1,672 in `top-route-14`), 100 of them over slice 3's east edge where the south row's lanes turn, most of the rest in the channel between the slice rows; setup on the global routes -327.0 ps, slice 0's dispatch pin register to its buffer in the south dispatch box | `top-route-15` (`runs/top-route-15.rst`) |
| Top detailed routing | no violation | 102 violations after all 21 passes (1 h 44 min on 12 threads, peak 29.4 GB; 668 after 15 passes in `top-route-14`), 96 of them inside slice 3's east edge at the routing column's top | `top-route-15` |
| Full `signoff` run, slice (final database) | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed | `signoff run signoff/rfe_slice.toml -j 5 --record`, `slice_route_r12` (`runs/slice_route_r11.rst`) |
| Full `signoff` run, top | SIGNOFF PASS | SIGNOFF OPEN, 21 passed: open slack, electrical, clocks, sdc (scan inputs), IR (2.81%), LVS (2 shorts), routing (17 shorts), DRC (7 M6.AUX.3 markers), each with its pending row; see `runs/top-route-15.rst` | `signoff run signoff/rfe_top.toml -j 8 --record`, `top-route-15` |
| Top flat timing | setup and hold across the slice boundary | setup -345.8 ps (top to slice -239.7, slice to top -131.4), hold -26.4 ps (slice to top -20.8); 0 loaded drivers without parasitics | `make flat-timing`, `top-route-15` |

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
a full sign-off run of it in both modes (SIGNOFF OPEN, every miss in a
pending row) and flat timing across the hierarchy (run top-route-15); the
top grid's V6 spacing (no marker left) and a routing column free of cells.

Open: the whole top sign-off (run top-route-15). The ECO stage has not yet
run in full on the top: with the global-route estimates its first repair
made no progress, and with the placement estimates (commit 418b986) a
probe repaired setup and hold in 8 minutes on its own estimates, but its
incremental global route of the 7,271 changed nets had not ended after 50
minutes. Without it, setup misses by 345.8 ps on the lanes between the
slices' pin registers and the merges, hold by 31.0 ps, 3,320 pins exceed
the slew limit on long routed wires, 16 `scan_out` ports have no buffer,
and the clock tree breaks the slew limit on 26 pins and the port skew on
319 registers. Detailed routing left 102 violations (17 shorts at
sign-off, 2 of them LVS shorts) where the south row's lanes turn at the
top of the routing column beside slice 3. IR drop is 2.81% at the slices'
own nodes, with every top cell within 2.0%. The scan inputs have no port
entry in the locked limits. The 900 MHz ECO has not started. The slice and the top's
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
place by hand (`runs/top-route-14.rst`). The mutation check's equivalence
tries on the top's survivors were stopped by the kernel for memory in run
top-route-15's sign-off, beside the project's own flat timing.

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
