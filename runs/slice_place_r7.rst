Slice placement r7: queue heads and decision registers
======================================================

Run r4 had placed the slice at -24.6 ps, and global placement read -365.9 ps
before repair. The worst paths started at the binary read pointer of the
24-deep, 156-bit input queue, which placement buffered as a ladder of twenty
buffers to about 3,700 multiplexer inputs::

    _105419_/QN (SDFHx1)            67.7   read pointer bit
    place7626 ... fanout8353        1210.6  twenty buffers, fanout 24 each
    op_frag_id[16]/D                1447.5  required 1081.6, slack -365.9

Every slice queue now keeps its oldest entry in a head register, loaded on pop
through a one-hot pointer, so the pop only enables a load. The fragment
decision starts from a registered row, the window test's sum ``s + W - 1`` is
registered a cycle early, and the reorder flags and dispatch fields are written
from registers. The cycle behaviour at the slice ports is unchanged, and both
testbenches pass. Run r7 is ``make -C flow/slice ci`` on commit 881bcd4.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
     - r7
   * - Synthesized cells
     - 54,884
     - 55,352
   * - Global placement WNS / TNS
     - -335.9 ps / -445.1 ns
     - -128.1 ps / -23.0 ns
   * - Detailed placement WNS / TNS
     - -24.6 ps / -1.3 ns
     - +2.7 ps / 0
   * - Hold, fast corner, ideal clock
     - -14.0 ps
     - -12.6 ps
   * - Placed cells, SLVT share
     - 55,835, 7.5%
     - 54,921, 6.9%
   * - Utilization (cells and macros over the core)
     - 53.6%
     - 54.1%

The worst path after repair now ends at the window memory's write data::

    Startpoint: u_replay_check.update_number_q[0]$_DFFE_PP_
    Endpoint: u_window_high.u_ram
                               2.7   slack (MET)

The repair stops at zero slack, so the slice has no margin toward 1.111 ns:
the same database reads -34.3 ps there (214 endpoints). The update's 65-bit
difference and range mask, and the fragment decision into the 256 context
valid flags, are the next paths to shorten. The floorplan check passed 47 of
47 items, and ``signoff run signoff/rfe_slice.toml --early`` on this database
ended SIGNOFF PARTIAL with no failure. Not run: clock tree, routing and any
timing with parasitics.
