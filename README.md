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

*The top after detailed routing in run `top-route-20` (commit 14960d5; 11
passes, ECO stage skipped): two rows of four slices, the north row mirrored, the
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
  bench tests). The new RTL was laid out through the second global route in
  run top-route-19 and routed in detail in run top-route-20
  (`runs/top-route-20.rst`, commit 14960d5): 11 passes, 74 violations left,
  41 of them on one net inside `u_slice_3`; the router's twelfth pass grew
  past the machine's 47 GB and was stopped, and the snapshot after pass 10
  is the routed database. The ECO stage was skipped. Its full sign-off run
  (`signoff run signoff/rfe_top.toml -j 8 --record`) ended in SIGNOFF FAIL,
  21 passed. Open, each with its row in `signoff/pending`: setup -475.3 ps at
  the slow corner on the core reset's replica lane, then -277.8 ps on the
  dispatch credit count and -263.1 ps on slice 0's dispatch lane (1,461 of
  33,012 endpoints), -196.5 ps at the typical corner on the reset lane
  alone; hold -48.7 ps on 15 endpoints; slew, clock slew, routing, DRC and
  LVS. Failed: `levels`, since no base sign-off run of the slice stood on
  this machine's rebuilt slice GDS, and with it the top counted no power in
  the slices (20.79 mW, IR 0.83%), so `ir` found nothing under its pending
  row. Once the slice's base sign-off had run on that GDS (below),
  `--only levels,power,ir --record` passed `levels`, read 340.29 mW, and
  left `ir` open at 2.81% on VDD and 2.66% on VSS, as in run top-route-15.
- The placement stage now puts the core reset synchronizer between its
  replicas (commit cb2a367). Run top-route-21 (`runs/top-route-21.rst`)
  laid that out to the second global route: -217.56 ps (TNS -25,519 ps,
  hold -3.27 ps, 739 tracks of overflow) against run top-route-19's
  -515.97 ps, the reset lane no longer among the worst paths. It is not
  routed in detail or signed off.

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
| Throughput | 2 descriptors per cycle (at least 1.995) | 2.0000 | `rfe_top_tb +test=workload` in top-route-20's sign-off (RTL of ee35aa3) | not started |
| Unfragmented latency | at most 15 cycles | 15 | `rfe_top_tb +test=latency`, same run | not started |
| Slice timing, sign-off | setup and hold, every corner, both modes | setup +6.86 ps, hold +3.72 ps | slice_route_r12, ec01377 | setup +3.3 ps, hold +4.4 ps at 1.111 ns; SIGNOFF PASS (slice_eco_900_r2, 61f333d) |
| Slice clock tree | sign-off limits | passes; skew 66.5 ps, insertion 291.1 to 357.6 ps | slice_route_r12, ec01377 | |
| Slice IR drop | at most 1% | passes | slice_route_r12, ec01377 | 0.41% VDD, 0.60% VSS (slice_eco_900_r2, 61f333d) |
| Slice outline | 145.152 x 203.040 um at 53% of the frozen netlist | 29,471.7 um2 (goal passes); 58.7% after the tree, repairs and ECO (information) | slice_route_r12, ec01377 | frozen |
| Top timing, sign-off | setup and hold, every corner, both modes | setup -475.3 ps (reset replica lane; -277.8 ps next), hold -48.7 ps; ECO stage skipped | top-route-20, 14960d5 | not started |
| Top clock tree | slew 60 ps at typical, port registers within 5% of the period | slew 69.8 ps on 7 pins; port skew passes; insertion 719 to 861 ps, skew 141.7 ps (own script) | top-route-20, 14960d5 | |
| Top IR drop | at most 2% | 2.81% VDD, 2.66% VSS (at the slices' own nodes) | top-route-20, 14960d5 (the same in top-route-15) | |
| Top routing, DRC, LVS | clean | 74 router violations, 14 shorts, 2 V6.S.1-2-3 markers, 2 LVS shorts | top-route-20, 14960d5 | |
| Top detailed routing | no violation | 74 router violations after 11 passes, 41 on one net inside slice 3; the twelfth pass ran out of memory | top-route-20, 14960d5 | |
| Top global routing | no overflow; setup within about 30 ps of the repaired tree | 739 tracks; setup -217.6 ps (TNS -25,519 ps) after repair on the first global route (-278.2 ps there) against -2.7 ps after the tree, with the reset synchronizer between its replicas | top-route-21, cb2a367 | |
| SLVT share | at most 25% a level | slice 12.1%, top 14.1% synthesized | slice_route_r12, top-synth-7 | slice 12.4% (slice_eco_900_r2, c8b9174) |
| Coverage, mutants, gate level | 90%; 26 of 30 and 14 of 20; every bench | pass at both levels (the top on the RTL of ee35aa3: 28 of 30 and 16 of 20 mutants, gate level 24 of 24) | slice sign-off (52bdec9); top-route-20's sign-off | slice passes (slice_eco_900_r2, 61f333d) |

Figures come from the run and commit in the row; `runs/runs.csv` lists
every run, and the runs that decided something have a record in `runs/`.

**Closed:** the specification, interface and review; the reference model;
the RTL of both levels, frozen (changes after the freeze are listed in the
specification's RTL freeze table with their reasons); both testbenches,
coverage and mutation checks; constraints of both levels in both modes;
scan chains of both levels, simulated; the slice, signed off in both
revisions.

**Open** (each with a row in `signoff/pending`): the top's setup and hold,
electrical limits, clock tree, IR drop, routing, DRC and LVS (last signed
off on run top-route-20); run top-route-21, with the reset synchronizer
moved, is laid out only to its second global route; the top's ECO stage has
not yet run in full on a clean route; the 900 MHz revision (the slice signed
off; the top not started) and its hand-off (written, not run); release 1.0.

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
