top-place-4: wires estimated on the top's own layers
====================================================

top-place-3 estimated every signal wire with the platform's average
resistance of 32 ohm/um, which includes M2 and M3. The top's long nets run
in the strips on M4 to M7 (12 to 20 ohm/um), so ``flow/top/tech.tcl`` now
sets ``set_wire_rc -signal -layers {M4 M5 M6 M7}``, and ``place.tcl`` runs
``repair_design -max_wire_length 150`` twice around legalization. The
netlist is top-synth-4 (the RTL moved on by one edit), still with the
throw-away 118 x 165 um slice views::

    worst slack max -674.18
    tns max -96716.02
    worst slack min 14.29
    [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table:: Slow corner, ideal clocks, estimated wires
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Own cells
   * - top-place-3
     - -1,399
     - -1,351,927
     - 4,544
     - 55,885
   * - top-place-4
     - -674
     - -96,716
     - 2,399
     - 56,532

The worst endpoints by group are ``u_apb_regs.counter`` (-674 ps, 58),
``u_distributor.credit_in`` (-271 ps, 2), ``u_apb_regs.response``
(-118 ps, 64), ``u_dispatch_merge.g_lane`` (-116 ps, 1,002) and
``u_release_merge.g_slice`` (-115 ps, 89). The first two are single-cycle
paths that gather from all eight slices across the die, and need a pipeline
register in the RTL. The placed target of -57 ps is not met.

``warning RSZ-0065`` says that segments under 221 um are slower with these
resistances, so the 150 um limit is to be revisited. The floorplan check
passed, and the early sign-off run on this database (private configuration
with the throw-away views) passed lock, placement (taps), exceptions,
constrained and sdc. Not checked: global routing, clock tree and hold with a
real tree, the real slice abstract.
