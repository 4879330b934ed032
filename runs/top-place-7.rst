Top placement 7: the real slice abstract
========================================

Run top-place-6 met the placement target (+15.2 ps) with the development
slice views of the planned 118 x 165 um slice. This run places the final RTL
(commit a17ca72, scan flops in) against the abstract of the placed slice
(``make slice-views`` from run slice_place_r7), whose 145 x 203 um size makes
the top 838.5 x 537.3 um. It misses the target badly::

    [INFO RSZ-0094] Found 653 endpoints with setup violations.
       final |     591 |    1291 |       96 |      0 |   131 |    -0.0% | -777.394 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -768.88

The worst path runs from the valid flip-flop of the release buffer of
``u_slice_1`` to that buffer's data register, through four long wire
segments of about 280 ps each::

    u_release_merge.g_slice[1].u_buffer.valid/QN          73.4
    wire37807 ... wire37805                               764.7
    wire31832 ... wire37414                              1838.1
    u_release_merge.g_slice[1].u_buffer.data[60]/D      1861.1   slack -768.9

The release buffer of each south slice belongs at its column merge in the
north strip, but the placer spread its data flip-flops between the slice's
pins and the merge, so the buffer's load enable crosses the south slice and
the row gap twice. The next paths are the APB counter read (``count_select``
to ``response``, about -600 ps), which gathers from counters spread along the
south strip. With the planned, smaller slice these distances were short
enough; with the real slice they are not.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-6 (development views)
     - top-place-7 (slice abstract)
   * - Die
     - 703.0 x 461.7 um
     - 838.5 x 537.3 um
   * - Placed WNS / TNS
     - +15.2 ps / 0
     - -768.9 ps / -19.3 ns (248 endpoints)
   * - Utilization reported by the placer
     -
     - 55% of the free rows

Next: hold each column's release buffers and the counter read at their
merge points with placement regions, or register the release pop (one more
cycle of the release credit loop, which two credits still cover), and give
the counter read a third state. The floorplan check passed on this database.
Not run: clock tree, hold and routing.
