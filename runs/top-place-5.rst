top-place-5: first placement with a slice abstract
==================================================

The slice views of the earlier runs were a throw-away 118 x 165 um block. For
this run the abstract was written from the slice's placed database
(``make -C flow/top slice-abstract``, one session per corner, from the slice
SDC without ``set_driving_cell``). The slice is 145.152 x 203.040 um, so the
floorplan script derived a top of 838.512 x 537.300 um with a keep-out of
167.702 um, and the floorplan check passed on it. The slice was not yet
through its clock tree, so its arcs assume an ideal clock inside it::

    worst slack max -457.33
    tns max -705843.94
    worst slack min 14.45

.. list-table:: Slow corner, ideal clocks, wires on M4 to M7
   :header-rows: 1

   * - Run
     - Slice views
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - top-place-4
     - throw-away, 118 x 165 um
     - 703.0 x 461.7
     - -674
     - -96,716
     - 2,399
   * - top-place-5
     - abstract of the placed slice, 145 x 203 um
     - 838.5 x 537.3
     - -457
     - -705,844
     - 3,719

The larger die spreads the strips' buses further, so more endpoints fail,
while the worst is lower because the abstract's clock-to-output is shorter.
The worst groups are ``u_apb_regs.response`` (-457 ps), the release merge
(-441 ps over 842 endpoints) and the dispatch merge (-452 ps over 2,300
endpoints), all paths that cross a strip in one cycle. The placed target of
-57 ps is not met. Not checked: global routing, the clock tree, hold with a
real tree.
