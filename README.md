# Ntcheu-RFE

Ntcheu-RFE is the inbound IPsec reassembly and anti-replay front end of an
800 Gb/s DPU. It takes two 256-bit descriptor streams from the parser,
reassembles outer IPv4 and IPv6 fragments of ESP and UDP-encapsulated ESP,
tests every packet against its SA's 256-bit anti-replay window with 64-bit
extended sequence numbers, dispatches it to the decryption engines, updates
the window on an integrity pass and releases every buffer in dispatch order.
Eight identical hardened slices (`rfe_slice`, six SRAMs each) sit under the
top level `rfe_top`, in ASAP7. The base revision runs at 870 MHz (1.149 ns);
a 900 MHz revision (1.111 ns) is to follow by timing ECO on the routed base.
The specification is `doc/specification.rst`, the interface
`doc/interface.rst`, the integration notes `doc/integration.rst`.

<img src="doc/images/rfe_top_routed.png" alt="rfe_top routed: two rows of four slices, the strips around them, the routing column east of slice 3, the keep-out at the south-east corner" width="420">

*The top after its ECO stage in run `top-route-23` (commit 4f8e80f; the
whole top routed again, 49 violations left): two rows of four slices, the north row mirrored, the
strips around them, the routing column and east strip, the keep-out at the
south-east corner, and the `clk` pin at the middle of the west edge. Made by
`scripts/layout_picture.tcl`.*

## Status

**Base revision (870 MHz): the slice is signed off, the top is not.**

- `rfe_slice`: SIGNOFF PASS, 29 passed, on the final database of run
  slice_route_r12, with the locked limits of the RTL freeze (outline goal
  included), commit 52bdec9. Built again on empty build folders (commits
  5bb1850 and 61f333d), it gave the same stage figures to the 0.1 ps, and
  `signoff run signoff/rfe_slice.toml -j 6` on the build of 61f333d gave
  SIGNOFF PASS, 29 passed, again (setup +6.86 ps, hold +3.72 ps, 39.94 mW;
  run at commit be40ac8).
- `rfe_top`: the register block's APB crossing changed after the RTL freeze
  (commit ee35aa3: an acknowledge answers only the request that raised it,
  and the core takes no request while the APB side is in reset; two new
  bench tests). Run top-route-23 (`runs/top-route-23.rst`) laid out that RTL
  with the power grid of commit 3328396 (M8 and M9 straps every 5.4 um) and
  global routing that keeps the channel between the slice rows open, closes
  the slices' free edge strips beside the channels, and splits the nets
  whose global routes turn inside a slice (commit 4f8e80f; overflow 136
  tracks after the second global route, 739 in run top-route-21). The ECO
  stage balanced the clock branches, repaired slew, setup and hold on the
  extracted wires and routed the whole top again (49 violations, none
  clustered; 73 in run top-route-21). `signoff run signoff/rfe_top.toml -j 8
  --record` on that database: **SIGNOFF FAIL, 22 passed**: `ir` and `clocks` failed only on their pending rows, which nothing failed under any more and which are now taken out (`signoff run --only ir` then passed). IR drop now passes (1.84% VDD,
  1.79% VSS against 2%; 2.81% and 2.66% on the old grid). Open: setup
  -209.2 ps at the slow corner on 439 endpoints (a west-strip lane of the
  distributor, slice 0's dispatch lane; -236.1 ps in run top-route-21), the
  typical corner now passing; hold -3.3 ps on 1 endpoint (scan links);
  slew 0.531 ns on 522 pins; routing (19 shorts), DRC
  (2 M5 spacing markers) and LVS (4 shorts). Clock-pin slew now passes (53.3 ps
  against 60). Scan simulation, `make clock-top` (skew
  118.9 ps) and `make flat-timing` (equal to sign-off's) ran on it.

**900 MHz revision: the slice is signed off; the top has no revision yet.** The
slice's round 1 (`make slice-eco-900`) repaired setup at 1.111 ns and routed
the whole slice again (0 violations), ending at -2.7 ps on its extraction;
round 2 swapped 13 cells from LVT to SLVT in place, with no wire touched, to
+3.3 ps (SLVT 12.36%, at most 227 of 64,732 cells changed, 0.35%;
`runs/slice_eco_900_r2.rst`). `signoff run signoff/rfe_slice_900.toml -j 6
--record` gave SIGNOFF PASS, 29 passed (setup +3.3 ps and hold +4.4 ps at
1.111 ns, power 40.76 mW, IR 0.41% and 0.60%), on both rounds built again
at commit 61f333d, and its figures stand in `runs/signoff.csv`. The top's
round (`eco/rfe_top_900_round1.tcl`, `make top-eco-900`, repairing under the
functional constraints alone and reporting each mode in a session of its
own) has run once, on run top-route-21's final database, which does not
close at 870 MHz (`runs/top_eco_900_r1.rst`, commit 4f8e80f): SLVT swaps
and sizing took setup at 1.111 ns from -274.1 to -213.8 ps, and the round
then stopped on its change count (3.36% of the cells against 3%) before
routing. Its sign-off configuration (`signoff/rfe_top_900.toml`) and `make
handoff` are written and have not run.

| Target | Specification | Base, measured | Run, commit | 900 MHz |
|---|---|---|---|---|
| Throughput | 2 descriptors per cycle (at least 1.995) | 2.0000 | `rfe_top_tb +test=workload` in top-route-23's sign-off (RTL of ee35aa3) | no top revision |
| Unfragmented latency | at most 15 cycles | 15 | `rfe_top_tb +test=latency`, same run | no top revision |
| Slice timing, sign-off | setup and hold, every corner, both modes | setup +6.86 ps, hold +3.72 ps | slice_route_r12, ec01377 | setup +3.3 ps, hold +4.4 ps at 1.111 ns; SIGNOFF PASS (slice_eco_900_r2, 61f333d) |
| Slice clock tree | sign-off limits | passes; skew 66.5 ps, insertion 291.1 to 357.6 ps | slice_route_r12, ec01377 | |
| Slice IR drop | at most 1% | passes | slice_route_r12, ec01377 | 0.41% VDD, 0.60% VSS (slice_eco_900_r2, 61f333d) |
| Slice outline | 145.152 x 203.040 um at 53% of the frozen netlist | 29,471.7 um2 (goal passes); 58.7% after the tree, repairs and ECO (information) | slice_route_r12, ec01377 | frozen |
| Top timing, sign-off | setup and hold, every corner, both modes | setup -209.2 ps at the slow corner (439 endpoints), the typical one passing; hold -3.3 ps (1 endpoint) | top-route-23 after its ECO stage, 4f8e80f | round 1 on top-route-21: -213.8 ps at 1.111 ns before routing, stopped at its change count (4f8e80f) |
| Top clock tree | slew 60 ps at typical, port registers within 5% of the period | passes: slew 53.3 ps, port skew passes; insertion 776 to 895 ps, skew 118.9 ps (own script) | top-route-23, 4f8e80f | |
| Top IR drop | at most 2% | passes: 1.84% VDD, 1.79% VSS (2.81% and 2.66% on the old grid, top-route-21) | top-route-23, 4f8e80f | |
| Top routing, DRC, LVS | clean | 49 router violations, 19 shorts, 2 M5.S.1 markers, 4 LVS shorts | top-route-23, 4f8e80f | |
| Top detailed routing | no violation | 49 violations after the ECO stage's 11 passes, 40 of them touching VDD or VSS, none clustered (73 in top-route-21, 40 on one net inside slice 3) | top-route-23, 4f8e80f | |
| Top global routing | no overflow; setup within about 30 ps of the repaired tree | 136 tracks (739 in top-route-21); setup -294.9 ps (TNS -48,300 ps) after repair on the first global route (-269.9 ps there) against -2.7 ps after the tree | top-route-23, 4f8e80f | |
| SLVT share | at most 25% a level | slice 12.1%, top 14.1% synthesized | slice_route_r12, top-synth-7 | slice 12.4% (slice_eco_900_r2, c8b9174) |
| Coverage, mutants, gate level | 90%; 26 of 30 and 14 of 20; every bench | pass at both levels (the top on the RTL of ee35aa3: 28 of 30 and 16 of 20 mutants, gate level 24 of 24) | slice sign-off (52bdec9); top-route-23's sign-off | slice passes (slice_eco_900_r2, 61f333d) |

Figures come from the run and commit in the row; `runs/runs.csv` lists
every run, and the runs that decided something have a record in `runs/`.

**Closed:** the specification, interface and review; the reference model;
the RTL of both levels, frozen (changes after the freeze are listed in the
specification's RTL freeze table with their reasons); both testbenches,
coverage and mutation checks; constraints of both levels in both modes;
scan chains of both levels, simulated; the slice, signed off in both
revisions.

**Open** (each with a row in `signoff/pending`): the top's setup and hold,
electrical limits, routing, DRC and LVS (last signed off on run top-route-23
after its ECO stage at commit 4f8e80f; the top's IR drop and clock-pin slew
passed there); the 900 MHz revision (the slice signed off; the top's round
run once, on an unclosed base, and stopped before routing) and its hand-off
(written, not run); release 1.0.

## Commands

| Command | What it does |
|---|---|
| `make test` | The continuous-integration checks (the test command that `.ci/run` calls): reference model, both benches, coverage and mutation checks, slice synthesis through placement with its checks, slice views, top synthesis and floorplan with their checks |
| `make slice-final`, `make top-final` | Each level to GDS, parasitics and (slice) hand-off views |
| `make signoff` | Both levels of both revisions to GDS, the project's own checks, then the full `signoff` run of each level and revision (never run whole: the top has no closed database) |
| `make scan-sim-slice`, `make scan-sim-top` | Shift simulation through every chain |
| `make xsim-slice`, `make xsim-top` | Four-state simulation after reset |
| `make clock-slice`, `make clock-top`, `make flat-timing` | Clock tree figures and flat timing across the slice boundary |
| `make bench-slice`, `make bench-top`, `make mutants-slice`, `make mutants-top`, `make coverage-slice`, `make coverage-top` | The function checks of `signoff`, one level at a time |
| `make synth-window128` | The slice synthesized with a 128-bit window, for its cell count |
| `make slice-eco-900`, `make top-eco-900` | The 900 MHz ECO rounds of each level on its base's final database (`eco/`; the slice's two rounds, the top's one) |
| `make handoff` | Both revisions' GDS, netlists, SPEF, SDC by mode and the slice's LEF and Liberty, with a manifest, in `build/handoff/` |
| `make -C flow/top final DROUTE_END_ITER=N DROUTE_BASE_END_ITER=M TOP_ECO=skip` | The top with each detailed route ended after pass N, the route before the ECO stage after pass M, and the ECO stage skipped (each setting optional) |

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

Folders: `rtl/` (SystemVerilog), `tb/` (testbenches), `tests/` (shared
cases), `model/` (reference model), `constraints/` (SDC per level and mode),
`flow/` (each level's Tcl stages), `scripts/` (checks and measurements),
`signoff/` (sign-off configuration, locked limits, pending list), `doc/`,
`runs/` (run table and records).
