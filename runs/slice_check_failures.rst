Slice checks on bad inputs
==========================

Each check of the slice flow was run once on an input made wrong on purpose, in
``build/rfe_slice/bad/`` only, to show that it stops with a clear message. The good inputs were the
placed and power-grid databases of run r3.

Floorplan check
---------------

A copy of the placed slice had ``u_context`` turned from R0 to R180 (``setPlacementStatus PLACED``,
``setOrient R180``, ``setPlacementStatus FIRM`` in an OpenROAD session), and the check was run on it::

    make -C flow/slice check CHECK_ODB=$PWD/build/rfe_slice/bad/rotated.odb

::

    FAIL  memories/u_context/orientation: R180, planned R0
    FAIL  memories/u_context/pins: pins face east, planned west
    FAIL  memories/u_context/clearance: 0.0 um of logic in front of the pins, at least 10
    FAIL  memories/u_fragment/clearance: 0.0 um of logic in front of the pins, at least 10
    FAIL  memories/east/stack: at the north edge 0, stacked in line 0
    Error: check_floorplan.tcl, 272 floorplan check failed: 5 of 47 checks

Placement stage
---------------

``flow/slice/3_1_global.tcl`` was run with ``BUILD`` pointing at a folder holding a changed copy of
``2_6_pdn.odb``, or with ``SLICE_SDC`` pointing at a changed copy of the functional constraints.
Each run stopped before placement with a non-zero exit code.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - ``rel_credit`` misspelt as ``rel_credits`` in the constraints
     - ``reading .../misspelt.sdc gave 2 warning(s), first: [WARNING STA-0366] port 'rel_credits' not found.``
   * - ``dsp_data[*]`` left out of the output delays
     - ``check_setup is not clean: There are 144 output ports missing set_output_delay. There are 144 unconstrained endpoints.``
   * - ``u_fragment`` moved 10 um up onto ``u_context``
     - ``illegal memories: u_context.u_ram overlaps u_fragment.u_ram``
   * - one cell's ``VDD`` pin disconnected
     - ``1 supply pins are on no net, first _057929_/VDD``

The 144 outputs are the ``dsp_data`` bits that the RTL drives; its reserved bits are tied and are
no endpoints.
