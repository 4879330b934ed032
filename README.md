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

*The top after detailed routing in run `top-route-16` (commit 52bdec9),
before its ECO stage: two rows of four slices, the north row mirrored, the
strips around them, the routing column and east strip, the keep-out at the
south-east corner, and the `clk` pin at the middle of the west edge. Made by
`scripts/layout_picture.tcl`.*

## Status

**Base revision (870 MHz): the slice is signed off, the top is not.**

- `rfe_slice`: SIGNOFF PASS, 29 passed, on the final database of run
  slice_route_r12, with the locked limits of the RTL freeze (outline goal
  included), commit 52bdec9. Built again on empty build folders (commits
  5bb1850 and 61f333d), it gave the same stage figures to the 0.1 ps; its
  sign-off was not run again.
- `rfe_top`: the register block's APB crossing changed after the RTL freeze
  (commit ee35aa3: an acknowledge answers only the request that raised it,
  and the core takes no request while the APB side is in reset; two new
  bench tests). The last full sign-off run, of run top-route-15, is of the
  RTL before that change; it ends in SIGNOFF OPEN (21 passed), and every
  miss stands in `signoff/pending`. The new RTL passes `make bench-top`,
  `coverage-top` and `mutants-top` and has been laid out through the
  second global route (run top-route-19, `runs/top-route-19.rst`, commit
  61f333d): placement -111.7 ps, +1.7 ps and hold +8.9 ps after the tree,
  +20.0 ps after repair on the first global route's parasitics, then
  -516.0 ps (TNS -36,909 ps, hold -17.2 ps) with 446 tracks of overflow at
  the second global route, worst on the core reset's replica lane. Its
  detailed routing was stopped after two passes (5,903 violations, no
  database written); its ECO stage and sign-off have not run.

**900 MHz revision: the slice is signed off; the top not started.** The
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
own), its sign-off configuration (`signoff/rfe_top_900.toml`) and `make
handoff` are written and have not run, since the base top has no closed
database.

| Target | Specification | Base, measured | Run, commit | 900 MHz |
|---|---|---|---|---|
| Throughput | 2 descriptors per cycle (at least 1.995) | 2.0000 | `rfe_top_tb +test=workload` in top-route-15's sign-off (RTL of 2a1fdd0) | not started |
| Unfragmented latency | at most 15 cycles | 15 | `rfe_top_tb +test=latency`, same run | not started |
| Slice timing, sign-off | setup and hold, every corner, both modes | setup +6.86 ps, hold +3.72 ps | slice_route_r12, ec01377 | setup +3.3 ps, hold +4.4 ps at 1.111 ns; SIGNOFF PASS (slice_eco_900_r2, 61f333d) |
| Slice clock tree | sign-off limits | passes; skew 66.5 ps, insertion 291.1 to 357.6 ps | slice_route_r12, ec01377 | |
| Slice IR drop | at most 1% | passes | slice_route_r12, ec01377 | 0.41% VDD, 0.60% VSS (slice_eco_900_r2, 61f333d) |
| Slice outline | 145.152 x 203.040 um at 53% of the frozen netlist | 29,471.7 um2 (goal passes); 58.7% after the tree, repairs and ECO (information) | slice_route_r12, ec01377 | frozen |
| Top timing, sign-off | setup and hold, every corner, both modes | setup -345.8 ps, hold -31.0 ps | top-route-15, f927f9b | not started |
| Top clock tree | slew 60 ps at typical, port registers within 5% of the period | slew 138.4 ps on 26 pins, port skew 61.0 ps on 319 registers; insertion 812 to 932 ps | top-route-15, f927f9b | |
| Top IR drop | at most 2% | 2.81% VDD, 2.66% VSS (at the slices' own nodes) | top-route-15, 60206f1 | |
| Top routing, DRC, LVS | clean | 102 router violations, 17 shorts, 7 M6.AUX.3 markers, 2 LVS shorts | top-route-15, 60206f1 | |
| Top detailed routing | no violation | 60 router violations after 21 passes, 38 on one net inside slice 3 (no sign-off run) | top-route-16, 52bdec9 | |
| Top global routing | no overflow; setup within about 30 ps of the repaired tree | 446 tracks; setup -516.0 ps (TNS -36,909 ps) after repair on the first global route (-518.4 ps there) against +1.7 ps after the tree, on the RTL of ee35aa3 | top-route-19, 61f333d | |
| SLVT share | at most 25% a level | slice 12.1%, top 14.1% synthesized | slice_route_r12, top-synth-7 | slice 12.4% (slice_eco_900_r2, c8b9174) |
| Coverage, mutants, gate level | 90%; 26 of 30 and 14 of 20; every bench | pass at both levels; the top's new RTL passes coverage and 28 of 30 and 16 of 20 mutants (gate level not run on it) | slice sign-off (52bdec9), top-route-15's sign-off; `make coverage-top mutants-top` at ee35aa3 | slice passes (slice_eco_900_r2, 61f333d) |

Figures come from the run and commit in the row; `runs/runs.csv` lists
every run, and the runs that decided something have a record in `runs/`.

**Closed:** the specification, interface and review; the reference model;
the RTL of both levels, frozen (changes after the freeze are listed in the
specification's RTL freeze table with their reasons); both testbenches,
coverage and mutation checks; constraints of both levels in both modes;
scan chains of both levels, simulated; the slice, signed off in both
revisions.

**Open** (each with a row in `signoff/pending`): the top's setup and hold,
electrical limits, clock tree, IR drop, routing, DRC and LVS; the top's ECO
stage has not yet run in full on a clean route; the 900 MHz revision (the
slice signed off; the top not started) and
its hand-off (written, not run); release 1.0.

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
| `make -C flow/top final DROUTE_END_ITER=N TOP_ECO=skip` | The top with detailed routing ended after pass N and the ECO stage skipped |

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

Folders: `rtl/` (SystemVerilog), `tb/` (testbenches), `tests/` (shared
cases), `model/` (reference model), `constraints/` (SDC per level and mode),
`flow/` (each level's Tcl stages), `scripts/` (checks and measurements),
`signoff/` (sign-off configuration, locked limits, pending list), `doc/`,
`runs/` (run table and records).
