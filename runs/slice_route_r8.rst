Slice route r8: the ECO stage again, with its database written before extraction
================================================================================

Run r8 ran the slice's ECO stage again on run r7's routed database
(``make -C flow/slice final views NUM_CORES=10``), then fill, GDS, extraction
and the hand-off views, and the full sign-off run on the result
(``signoff run signoff/rfe_slice.toml -j 6 --record``). The stage is that of
commit 2f47bd2 with one more change, made after reading run r7's database.

Causes
------

Run r7's sign-off failed routing, drc and lvs on the database after the ECO
stage, which the router had left with no violation. The stage extracted
parasitics before it wrote its database, and ``extract_parasitics`` drops the
router's patches; commit 2f47bd2 writes the database first. The same commit
lifts scan_en's case analysis around the stage's ``repair_design``, which had
left 29 scan-enable pins at 359 ps against 320.

Run r7's one clock pin over the limit was a lockup latch's
(``scan_lockup_scan_out_5_/CLK``, 65.0 ps against 60). Read on run r7's
database: the stage had moved each latch beside the cell that drives its D
pin, but for chains 2 and 5 that cell was a buffer that repair had put on the
long wire to the port, and every latch kept the leaf net that the tree had
given it at its port (chain 4's latch stood 30 um west and 17 um north of its
leaf buffer). The stage now takes out a buffer that drives only the latch,
moves the latch beside the chain's last flop and connects its clock pin to
that flop's leaf net::

    ECO: scan_lockup_scan_out_0_ clocked from clknet_3_1__leaf__52969_
    ECO: buffer wire12320 taken out in front of scan_lockup_scan_out_5_
    ECO: buffer wire12321 taken out in front of scan_lockup_scan_out_5_
    ECO: buffer load_slew12322 taken out in front of scan_lockup_scan_out_5_
    ECO: 240 new, 9 moved or resized, 5 removed instances; wires taken off 0 nets
    ECO: wires taken off all 64418 routed signal nets

Results
-------

The stage's ``repair_design`` found 15 slew violations and put 28 buffers on
them; hold repair added 110 buffers. The detailed route from the global
routes ended with no violation in five passes (15,691, 1,957, 1,031, 14, 0)
and 56.9 minutes on 10 threads, peak 27.3 GB. On the stage's read-back SPEF::

    TIMING 5_2_eco_before wns_ps -12.0 tns_ps -12.0 hold_ps -7.1
    TIMING 5_2_eco_shift wns_ps 413.7 tns_ps 0.0 hold_ps 5.2
    TIMING 5_2_eco wns_ps 6.0 tns_ps 0.0 hold_ps 1.8

Before its repairs, the stage's shift-mode reading was again about -6.6 ns
(``5_2_eco_shift_before``), as in run r7 (-6,590 ps before, +436.5 ps after
the route); that reading is taken with the new cells on estimates and was not
traced further.

Sign-off (about 64 minutes, 6 jobs): ``SIGNOFF FAIL rfe_slice (not signed off): 23
passed; failed: routing, drc, lvs; open: clocks, electrical``. Routing, drc
and lvs fail only because their pending rows found nothing to hold
(``nothing fails under the pending row ...: remove the row``); the rows are
removed. So the router's patches were the cause of run r7's layout misses::

    PASS  slack        36 of 36 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row rfe_slice:routing: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row rfe_slice:drc: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row rfe_slice:lvs: remove the row
    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 62.327 ps (at most 60), u_reorder_buffer.current_status[2]$_DFFE_PP_/CLK; 2 of 12782 pins over
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst scan_out_gate_scan_out_5_/A 0.354 ns (at most 0.32), scan_out_gate_scan_out_2_/A 0.3379 ns (at most 0.32)

Figures of the run (``runs/signoff.csv``): setup slack +6.0 ps, hold slack
+4.4 ps, 54,148 endpoints, cell area 10,441.7 um2, 39.94 mW.

What is left
------------

* electrical: with the latch beside its flop, a DLLx1 drives the wire to the
  gate at the port, up to about 120 um. The stage's ``repair_design`` let it
  pass, most likely because the net kept the extracted parasitics of its
  short wire from before the move. The stage now puts a BUFx4 beside each
  latch (run r9).
* clocks: ``clknet_1_0__leaf__53234_`` drives 12 flip-flops spread over 54 um
  from a buffer about 65 um from the farthest one. The pin passed in run r7;
  the new detailed route of the same net took it 2.3 ps over. Not fixed: the
  ECO stage has no means of splitting a leaf, and the tree's clustering is
  not rerun.
