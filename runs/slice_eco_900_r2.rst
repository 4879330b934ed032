Run slice_eco_900_r2: the slice's 900 MHz revision routed, and a second round of Vt swaps
=========================================================================================

Commands, on a machine whose build folder started empty: the base slice
rebuilt with ``make -C flow/slice final views NUM_CORES=12`` (commit
5bb1850), then ``make -C eco NUM_CORES=8`` for round 1 (commit 5bb1850),
then ``make -C eco NUM_CORES=4`` for round 2 and everything after it
(commit of this record). Round 1 ran beside the top's placement and tree
stages of run top-route-18.

The base, rebuilt
-----------------

The rebuilt base gave the same figures as the record of run slice_route_r12
at every stage that prints them, among them::

    TIMING 5_1_groute wns_ps 0.0 tns_ps 0.0 hold_ps 3.3
    TIMING 5_2_eco_before wns_ps -12.0 tns_ps -12.0 hold_ps -7.1
    TIMING 5_2_eco_shift wns_ps 429.3 tns_ps 0.0 hold_ps 4.5
    TIMING 5_2_eco wns_ps 6.9 tns_ps 0.0 hold_ps 2.5

Its first detailed route was killed by the kernel's out-of-memory killer in
its second pass, when the local continuous-integration run was started beside
it, and ran again alone. The base's sign-off was not run again on the
rebuilt database: the figures above are the only comparison made.

Round 1, routed
---------------

Round 1's repairs were the same to the instance as in its two earlier runs
(``runs/slice_eco_900_r1.rst``)::

    TIMING eco_round1_before wns_ps -31.1 tns_ps -1297.8 hold_ps 2.5
    TIMING eco_round1_setup wns_ps 5.8 tns_ps 0.0 hold_ps 2.5
    ECO: 24 added, 190 resized (187 Vt swaps), 1 displaced, 0 removed instances
    ECO: 214 of 64732 start cells changed (0.33%, limit 3%)
    ECO: 64756 logic cells, 7994 SLVT (12.34%, limit 25%)

It then took the wires off every signal net and routed the slice again from
its global routes. The detailed route ended with no violation after five
passes (16,150, 1,822, 1,053, 26, 0) in 66 minutes on 8 threads, peak
26.9 GB. On the extraction of the routed wires::

    TIMING eco_round1_shift_after wns_ps 429.2 tns_ps 0.0 hold_ps 4.4
    TIMING eco_round1_after wns_ps -2.7 tns_ps -2.7 hold_ps 2.0

One endpoint missed by 2.7 ps: the round had repaired the changed nets on
global-route estimates to 5 ps, and the new route of the whole slice moved
the rest.

Round 2: Vt swaps in place on the routed database
-------------------------------------------------

``eco/rfe_slice_900_round2.tcl`` reads round 1's filled database and its
extraction, and swaps cells from LVT to SLVT in place. An SLVT cell has its
LVT twin's outline and pins, so no wire and no fill cell changes and nothing
is routed; the script stops with an error on any change that is not such a
swap, and on any routed net that has lost its wires. On each pass it swaps
every LVT cell on the worst path to each endpoint under 5 ps of slack,
between the launching register's output and the endpoint (registers, clock
gates and the clock tree's cells keep their masters), and reads round 1's
extraction back. Its timing is on the extracted wires throughout::

    TIMING eco_round2_before wns_ps -2.7 tns_ps -2.7 hold_ps 2.0
    ECO: pass 1 swapped 13 cells
    TIMING eco_round2_pass1 wns_ps 3.3 tns_ps 0.0 hold_ps 2.0
    ECO: pass 2 swapped 0 cells
    ECO: all 65012 routed nets keep their wires
    TIMING eco_round2_after slow wns_ps 3.3 tns_ps 0.0 hold_ps 20.0
    TIMING eco_round2_after fast wns_ps 259.7 tns_ps 0.0 hold_ps 2.0
    ECO: round 2 swapped 13 cells between LVT and SLVT in place; no cell added, moved or removed
    ECO: 64756 logic cells, 8007 SLVT (12.36%, limit 25%)

The second pass found no LVT cell left on the paths under 5 ps, so the
round ends at +3.3 ps, short of its 5 ps margin.

Three earlier attempts of the round did not stand:

* With ``repair_timing -sequence vt_swap`` and round 1's SPEF read alone,
  the resizer stopped with a segmentation fault in
  ``GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``, with or
  without ``estimate_parasitics -placement`` first.
* With an incremental global route opened and closed around the same
  repair, the round swapped 7 cells and read +5.6 ps, but 19 nets beside the
  swapped cells had lost their wires, which sign-off's LVS found open
  (``fail opens: 19 of 65039 nets open``, its run stopped after that
  item). With the global route left open, the wires of the same 19 nets
  were lost again, during the repair itself. That attempt also timed the
  shift mode again with the shift constraints read over the functional ones
  (-6,588 ps, the functional port delays staying), and the round no longer
  does so.
* The wire check (``flow/common/eco_wires.tcl``) was run on the database of
  the second attempt, kept aside, against the list of routed nets of round
  1's filled database, and failed as it should::

      Error: demo_dump.tcl, 12 19 of 65012 routed nets lost their wires, first: _03674_ _26184_ _26185_ _26255_ _26261_

  The same check passed on round 1's filled database itself.

Both rounds together change at most 227 of the base's 64,732 cells (214 in
round 1 and 13 swaps in round 2, 0.35%; a cell changed in both counts twice
here).

Not checked
-----------

* The typical corner, in either round.
* The shift mode after round 2, in the round's own session (see above).

Sign-off
--------

``signoff run signoff/rfe_slice_900.toml -j 6 --out build/signoff/rfe_slice_900``
on the final database of round 2 (commit c8b9174), beside the top's
global-route stage::

    PASS  equiv        6 of 6 items passed, 351 s
    PASS  lvs          7 of 7 items passed, 713 s
    PASS  slack        36 of 36 items passed, 1548 s
    FAIL  power        2 of 3 items passed, 1929 s
            fail period/clk: the workload test=one_sa runs clk at 1.149 ns, and the mode func signs it off at 1.111 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 1929 s
    PASS  frozen       5 of 5 items passed, 2721 s
    PASS  drc          3 of 3 items passed, 2955 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rfe_slice_900: run once with --record, and commit it
    figures: ... period_ns=1.111 setup_slack_ns=0.003328 hold_slack_ns=0.004429 ... eco_changed_pct=0.35222
    SIGNOFF FAIL rfe_slice_900 (not signed off): 27 passed; failed: power, ir, record; not applicable: antenna, rebuilt, levels, faults

The configuration now gives the workload the revision's period
(``[power] workload = "test=one_sa +period_ns=1.111"``, commit d301fc9), and
the two items passed in a run of their own (``--only power,ir -j 4 --out
build/signoff/rfe_slice_900.power``)::

    PASS  power        3 of 3 items passed, 775 s
    PASS  ir           2 of 2 items passed, 1085 s

On a later machine, whose build folder started empty, the base slice and
both rounds were built again (``make -C flow/slice final views``, then
``make -C eco NUM_CORES=8``, commit 61f333d; the slice's sources are those of
commit c8b9174). Every stage figure came out the same: 5_2_eco +6.9 ps, 0.0
and +2.5 ps; round 1 -2.7 ps; round 2 swapped the same 13 cells to +3.3 ps,
with every routed net keeping its wires, and SLVT at 12.36%. A whole run with
``--record`` (``signoff run signoff/rfe_slice_900.toml -j 6 --record``) wrote
the revision's rows of ``runs/signoff.csv`` and signed it off::

    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed   (40.76 mW at TT, test=one_sa +period_ns=1.111)
    PASS  ir           2 of 2 items passed   (VDD 0.41%, VSS 0.60%, at most 1%)
    PASS  clocks       10 of 10 items passed (slew 55.3 ps at TT, port skew 21.4 ps at SS)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... period_ns=1.111 setup_slack_ns=0.003328 hold_slack_ns=0.004429 ... eco_changed_pct=0.35222
    SIGNOFF PASS rfe_slice_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` compares against those rows from the next run on.
