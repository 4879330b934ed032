top-place-2: event counters mapped as ripple chains
===================================================

After global placement the first timing repair reported::

    Iter | ... |    WNS    |   StTNS   | Viol | Worst
       0*| ... | -3344.542 | -407619.6 | 3130 | u_apb_regs.event_sum\[37\]$_SDFF_PN0_/D

The worst path ran from ``u_apb_regs.counter[192]`` to ``counter[223]``
through 32 ``HAxp5_ASAP7_75t_L`` cells, each followed by an inverter, in
3,006 ps against 1,098 ps required. Synthesis had extracted every adder with
``extract_fa`` and mapped it with the platform's adder map, so each 32-bit
event counter became a ripple carry. The run was stopped during repair.

Fix: ``flow/top/synth.tcl`` no longer maps adders to the kit's half and full
adders. Yosys gives them Kogge-Stone carry logic (``lcu_kogge_stone.v`` in
both halves of ``synth``) and ABC maps the rest.

.. list-table:: Synthesized netlist, ideal wires, slow corner
   :header-rows: 1

   * - Run
     - Adders
     - Own cells
     - SLVT
     - Worst setup slack
   * - top-synth-2
     - HAxp5/FAx1 ripple
     - 44,008
     - 16.5%
     - -1,907 ps after global placement
   * - top-synth-3
     - Kogge-Stone, ABC
     - 44,038
     - 11.3%
     - +338 ps

Both runs read the same RTL. The earlier top-synth-1 (40,037 own cells) read
an earlier version of it.
