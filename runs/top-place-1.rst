top-place-1: global placement that did not converge
===================================================

The first placement of ``rfe_top`` (44,000 own cells against the throw-away
118 x 165 um slice views) ran the stock global placement, timing and
routability driven, at a target density of 0.60. The top's own logic fills
about 5% of the rows, so the density penalty started near 1e-14 and the
overflow stayed at 0.998 for 250 iterations. Once it spread, routability mode
kept reverting to its snapshot::

    [INFO GPL-0045] Average top 2.0% routing congestion: 1.4293
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

The run was stopped after 26 minutes at iteration 910 with an overflow of
0.69. The congestion comes from the row buses in the strips, not from packed
cells, so inflating cells cannot relieve it.

Fix: ``flow/top/place.tcl`` places the pins after a quick initial placement,
then runs one timing-driven global placement with ``-init_density_penalty 0.5``
and 512 bins, without routability mode.

.. list-table::
   :header-rows: 1

   * - Setting
     - Iterations to overflow 0.3
     - Time
   * - stock, routability driven
     - 460, then reverted
     - stopped at 26 min
   * - ``-init_density_penalty 0.5``, 512 bins
     - 170
     - see top-place-3

The congestion of the strips is still unmeasured until global routing runs.
