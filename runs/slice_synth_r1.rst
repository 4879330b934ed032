Slice synthesis, first count
============================

The first synthesis of ``rfe_slice`` (ORFS, slow corner, LVT with SLVT available, ``SYNTH_ARGS = -noabc``,
no adder map, one clock gate per enable) gave about twice the planned 28,000 cells. The count
comes from ``scripts/slice/count_cells.tcl`` on the synthesized netlist::

    FIGURE synth_cells 52568
    FIGURE synth_flops 10876
    FIGURE synth_clock_gates 569
    FIGURE synth_slvt_cells 6934
    FIGURE synth_cell_area_um2 7282.1

Register names were kept through synthesis, so the flops can be counted by register. Two arrays make
up half of them:

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Sizing
   * - ``u_reassembler.row_tag``
     - 3,072
     - 256 contexts x 12-bit tag, with a comparator per row
   * - ``u_input_queue.entry``
     - 2,272
     - 16 entries x 142 bits
   * - ``u_dispatch.u_job_queue``
     - 579
     -
   * - ``u_reorder_buffer.update_code``
     - 512
     - 256 x 2 bits

The window width does not move this count, because the window lives in the memories. The next
synthesis, after the RTL had grown, gave 59,544 cells and 12,017 flops (8,175 um2 of cells), which
sets the outline at 145.2 x 203.0 um for 53% utilization. Both counts stay within the limit of
56,000 cells times 1.5 that sign-off allows a synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - SLVT
     - Cell area (um2)
   * - first RTL
     - 52,568
     - 10,876
     - 13.2%
     - 7,282
   * - second RTL
     - 59,544
     - 12,017
     - 12.6%
     - 8,175

Not checked: equivalence and gate-level simulation of the netlist.
