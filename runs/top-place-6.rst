Top placement 6: registers beside the slices
============================================

Runs top-place-3 to top-place-5 missed placed timing by 457 to 1,399 ps. Every
long path gathered from or drove a unit spread over the 840 um die with logic
in the same cycle as the wire: the APB counter read mux, the 32-bit event
counters, dispatch data captured into a buffer at the far end of its row, the
core reset from one flip-flop to about 12,000 loads, and the release buffers'
valid far from their data.

The RTL now captures each slice's dispatch and release beats into a plain
register beside its pins, gives every unit and slice row its own registered
copy of the reset and settings, sums the event counters per row and splits
them 8 + 8 + 16 bits with registered carries, and reads a counter in two
cycles. Synthesis merged the register copies back into one flip-flop, so the
top's synthesis script now marks them keep. The run used the committed flow
scripts with the development slice views (118 x 165 um), so its figures are
estimates for the real 145 x 203 um slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-4
     - top-place-6
   * - Own cells (synthesis)
     - 44,379
     - 48,082
   * - Endpoints failing before repair
     - 2,962 (WNS -861 ps)
     - 72 (WNS -163 ps)
   * - Placed WNS / TNS
     - -674 ps / -96.7 ns
     - +15.2 ps / 0
   * - Unfragmented latency (top bench)
     - 14 cycles
     - 15 cycles (limit 15)

Detailed placement stopped once on a repair buffer left over a slice
(DPL-0036) and was legalized with a wider search window. The dispatch row
merge (+21 to +46 ps) and the counter read (+36 ps) set the slack, and both are
short of the 38 ps needed for 1.111 ns. Not run: hold with a clock tree, the
fast corner and routing.
