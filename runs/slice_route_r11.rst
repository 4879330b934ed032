Slice route r11 and r12: the slice rebuilt from nothing, then its clock leaves strengthened
==========================================================================================

Run r11
-------

The build folder was empty at the start of the session, so the slice was
built again from synthesis to its views (``make -C flow/slice final views
NUM_CORES=12``, commit c830d27 with the ECO stage's first clock-leaf step,
which changed nothing; synthesis and the first stages ran on 8 threads until
it was restarted at the pin stage on 12). Figures from the stage logs:

* global route: ``TIMING 5_1_before wns_ps -49.6 tns_ps -6257.1 hold_ps
  -18.9``, after its repair ``TIMING 5_1_groute wns_ps 0.0 tns_ps 0.0 hold_ps
  3.3``;
* detailed route: no violation, 20 minutes on 12 threads, peak 26.3 GB (run
  r7's took 56 minutes on 10 threads);
* ECO stage: ``TIMING 5_2_eco_before wns_ps -12.0 tns_ps -12.0 hold_ps
  -7.1``, then a route again with no violation (21 min 55 s, peak 28.0 GB),
  and ``TIMING 5_2_eco wns_ps 5.8 tns_ps 0.0 hold_ps 2.4``, ``TIMING
  5_2_eco_shift wns_ps 441.4 tns_ps 0.0 hold_ps 4.7``.

These are run r10's figures to the tenth of a picosecond, and so are the
project's own scripts on the result (``make clock-slice``: skew 65.3 ps,
insertion 291.6 to 356.9 ps; ``scripts/slice/measure.tcl`` on the ECO stage's
database: 64,724 cells, SLVT 12.1%, utilization 58.7%). A sign-off run was
started on it and stopped: it would have repeated run r10's.

The ECO stage's first clock-leaf step gave every leaf whose worst clock pin
read over 70 ps at the slow corner a larger buffer. It found one leaf over
70 ps, already a BUFx12f, and changed nothing::

    ECO: clock leaf clkbuf_1_0_0__53043_ (BUFx12f_ASAP7_75t_SL) at 106.3 ps has no larger size
    ECO: 2087 clock leaves, worst clock pin 106.3 ps, 1 over 70 ps, 0 upsized

That leaf's 106.3 ps is stale: the stage has just taken chain 5's lockup
latch off it, and the net keeps the extracted wire to the latch's old place
until it is routed again.

The leaf that fails sign-off
----------------------------

Read on r11's final database with its SPEF, in the stage's own slow-corner
set-up (an OpenROAD session of its own), the pins that sign-off's clock check
names::

    u_reorder_buffer.current_sa[7]$_DFFE_PP_/CLK slew 65.0 net clknet_1_1__leaf__53234_ drv clkbuf_1_1__f__53234_/Y BUFx12f_ASAP7_75t_SL
    u_reorder_buffer.current_sa[1]$_DFFE_PP_/CLK slew 64.9 ...
    u_reorder_buffer.current_sa[10]$_DFFE_PP_/CLK slew 64.9 ...

Sign-off reads 60.746 ps on the first at the typical corner, so its figure is
about 0.93 times this stage's on that leaf, and not the 0.7 that the cell
tables alone would give: the leaf is a level-1 BUFx12f, the largest tree
buffer, that drives its 11 flip-flops over a long wire, and the wire's part
of the slew does not shrink at the faster corner. The next leaves read
56.8 ps (``u_reassembler.row_first[71]``) and 56.7 ps
(``u_reorder_buffer.current_status``).

Run r12
-------

The ECO stage now strengthens every leaf whose worst clock pin reads over
55 ps at the slow corner (about 51 ps at sign-off, 15% under the limit): a
BUFx4 or BUFx8 leaf gets the next size, and a BUFx12f leaf gets a BUFx12f of
its own at the centroid of its sinks, which then drive only the short wire.
Tried first in a session on r11's final database, it buffered three leaves
there and the current_sa pins read 26 to 33 ps on placement estimates. In the
stage (``make -C flow/slice final views NUM_CORES=12``, from r11's routed
database)::

    ECO: clock leaf clkbuf_1_0_0__52993_ (BUFx12f_ASAP7_75t_SL) at 57.2 ps: BUFx12f at 69.88 73.96 um ahead of its 7 sinks
    ECO: clock leaf clkbuf_1_0_0__53043_ (BUFx12f_ASAP7_75t_SL) at 106.3 ps: BUFx12f at 104.11 120.67 um ahead of its 7 sinks
    ECO: clock leaf clkbuf_1_0__f__53135_ (BUFx12f_ASAP7_75t_SL) at 68.5 ps: BUFx12f at 58.18 72.07 um ahead of its 7 sinks
    ECO: clock leaf clkbuf_1_1_0__53043_ (BUFx12f_ASAP7_75t_SL) at 55.7 ps: BUFx12f at 98.09 128.82 um ahead of its 8 sinks
    ECO: clock leaf clkbuf_1_0__f__53234_ (BUFx12f_ASAP7_75t_SL) at 62.1 ps: BUFx12f at 33.97 41.74 um ahead of its 12 sinks
    ECO: clock leaf clkbuf_1_1__f__53234_ (BUFx12f_ASAP7_75t_SL) at 64.4 ps: BUFx12f at 120.14 23.11 um ahead of its 12 sinks
    ECO: 2087 clock leaves, worst clock pin 106.3 ps, 6 over 55 ps, 0 upsized, 6 buffered

The stale leaf above got a buffer too, which it does not need. The route
again ended with no violation (21 min 11 s on 12 threads, peak 28.1 GB)::

    TIMING 5_2_eco wns_ps 6.9 tns_ps 0.0 hold_ps 2.5
    TIMING 5_2_eco_shift wns_ps 429.3 tns_ps 0.0 hold_ps 4.5

On r12's final database, in the same session as above, the worst clock pin
reads 59.2 ps at the slow corner (``u_reorder_buffer.current_list``), and
the current_sa pins are no longer among the worst. The project's own
scripts: ``make clock-slice`` skew 66.5 ps, insertion 291.1 to 357.6 ps,
port registers 304.3 to 343.9 ps; ``scripts/slice/measure.tcl`` on the ECO
stage's database: 64,732 cells, SLVT 12.1%, utilization 58.7%, cell area
10,457.7 um2.

Sign-off of run r12
-------------------

The first full run on r12's final database (``signoff run
signoff/rfe_slice.toml -j 5 --record``, 33 minutes) passed every check and
failed only the clock check's pending row, which had nothing left to hold::

    FAIL  clocks       10 of 11 items passed, 1813 s
            fail pending/*: nothing fails under the pending row rfe_slice:clocks: remove the row
    SIGNOFF FAIL rfe_slice (not signed off): 27 passed; failed: clocks; ...

With the row removed, the same command again (31 minutes)::

    PASS  slack        36 of 36 items passed, 929 s
    PASS  clocks       10 of 10 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 1772 s
    PASS  lvs          7 of 7 items passed, 390 s
    ...
    SIGNOFF PASS rfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run (``runs/signoff.csv``): setup slack +6.86 ps, hold slack
+3.72 ps, 54,148 endpoints, cell area 10,457.7 um2, 39.94 mW, wire length
650,831 um. Its notes, as the command prints them: the DRC deck ran on 63 of
the die's 315 windows; 23,647 markers in 14 rules that stock blocks break
too are not judged; the memories are black boxes taken as their LEF pins in
DRC and LVS, and asap7 has no LVS deck (metal and vias traced to the cells'
pins, no device extracted); three of 39,449 equivalence compare points rest
on 20,000 random cycles; the mutation check's survivors are listed in its
log. The slice's final database, views and picture are now run r12's.
