Mutation checks of both testbenches
===================================

The mutation check of ``signoff`` draws 30 mutants over all modules and 20
more in control logic, simulates every bench run on each, and needs 26 of 30
and 14 of 20 caught. The draw follows the RTL's text, so it moved whenever the
RTL changed during this work. The tables give the first and the last runs of
each level and what answered the survivors.

Slice
-----

The first run failed before any mutant was tried: the unmutated ``+test=reset``
run failed on the netlist that Yosys reads from the RTL. The bench drove its
inputs at the clock edge, so the slice saw a change of ``rst_n`` at that edge
or the next depending on the simulator's order. The bench now drives every
input 0.1 ns after the rising edge and samples outputs 0.1 ns before it.

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Verdict
   * - Bench before the timing fix of the bench
     - 18 of 30
     - 17 of 20
     - FAIL
   * - Bench with sharper checks, RTL before the queue-head change
     - 27 of 30
     - 19 of 20
     - PASS
   * - Same bench, final RTL (commit 1faa98b)
     - 27 of 30
     - 19 of 20
     - PASS

New checks that caught the first run's survivors: the data outputs hold
between transfers (``rel_data`` bit cleared between beats), a dense window
advanced across both halves and the wrap with every number of the new window
offered (four range-mask bits), SA rows with alternating high-water bits
(``T`` bit 50), 216 contexts opened and completed (a row never matched, a row
number bit, a row never freed), a drop released while both dispatch credits are
held back, and ageing under a full-rate burst (a visit never forced).

Survivors that no port can show:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - Sweep counter bit 5 inverted
     - The sweep still visits all 256 rows in 256 cycles, in another order
   * - ``walk_pending`` inverted on its hold path
     - It only adds fragment-memory reads while no list is walked, and their data is never used
   * - Input queue count bit 5 stuck at 0
     - The count would need 32 entries, and the credits keep it at 24 or fewer
   * - ``no_row`` with ``!live`` stuck at 1
     - It matters only with no free context row, which the 32-entry reserve makes impossible

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Verdict
   * - First bench
     - 23 of 30
     - 15 of 20
     - FAIL
   * - Bench with the stimulus below, RTL before the top's timing changes
     - 28 of 30
     - 15 of 20
     - PASS
   * - Same bench, final RTL (commit 1faa98b)
     - 27 of 30
     - 16 of 20
     - PASS
   * - Same bench, RTL of run top-place-10 (readiness copies per merge,
       row readiness without a reset)
     - 27 of 30
     - 16 of 20
     - PASS
   * - Bench of commit 4bd19fc, current RTL (last changed in commit 2d1740b)
     - 27 of 30
     - 16 of 20
     - PASS
   * - Bench with the re-entry and SA command checks below, same RTL
     - 28 of 30
     - 17 of 20
     - PASS

Stimulus added for the first run's survivors: both release ports ready a
quarter of the time with both rows busy (a column turn held in reset starved
the north slices), a window model of about 90 packets in every slice with
advances across the halves and the wrap (a range-mask bit), completions
returned back to back on both ports (a completion FIFO count bit), 209
datagrams open at once in every slice (a free-row finder bit), an APB reset
between ``pclk`` edges with ``apb_pready`` high (the APB reset synchronizer
never reset), every release status in every slice (a status bit of rejected
fragments), SA commands while an input queue is full (a lost command grant) and
ageing at a long interval after a core reset (a bit of the ageing timer's reset
value).

The final RTL (commit 1faa98b, run by ``make test``) gives 27 of 30 and 16
of 20 at the top, and 27 of 30 and 19 of 20 at the slice with the same four
slice survivors as above. The RTL of run top-place-10 and the current RTL
give the same top figures and the same seven survivors. Two of them are now
caught. Each new check runs in every slice, not only in the slice where the
draw put the mutant.

The re-entry queue is a two-entry ``slice_input_queue``. Its head register is
loaded from the entry behind it when a pop leaves a second datagram waiting.
With ``next_select[0]`` stuck at 0 the one-hot read pointer is lost at the
first pop after reset, and every later pop from a full queue loads a head of
zeros. The waiting datagram is then tested against row 0 with sequence number
zero and released from fragment entry 0, and its own fragments are never
released. The queue holds two datagrams only when the last fragments of two
datagrams are chosen in consecutive rounds and the round after them takes no
reassembled datagram. That round must go to an ageing visit forced after eight
rounds of waiting or to an SA command. The random traffic keeps one datagram
open per slice, so no run reached the state. The fragments run now ends with
128 lone fragments in every slice, which keep an ageing visit waiting while
the slice is busy, followed by 120 groups per slice of one or two datagrams
whose last fragments come back to back. On the unmutated RTL a probe outside
the testbench counted 4 to 16 pops from a full re-entry queue in every slice,
in each of four seeds. With the mutant on (``u_slice_5``) the run fails:

.. code-block:: text

   ERROR [cycle 5706] dispatch 1: handle 514 dispatched, expected release status 7
   ERROR [cycle 5706] dispatch 1 handle 514: sa 500, expected 000
   ERROR [cycle 5737] release 1 handle 514: status 0, expected 7

The cycle that grants an SA command pops no completion, because the command's
round must carry no update. With ``command_grant`` stuck at 0 in
``completion_slot``, the completion popped in the granting cycle has its update
in the command's round. The command's high-water read replaces the update's
read, so the update judges the packet against the command's row, and after a
read command it writes that row, with a stale window, into the packet's SA
row. A completion waits in the granting cycle only when the grant comes at the
end of the bounded wait of four rounds. The one-slice run reaches that case in
every slice, but whether the bench sees it depends on the packet. In
``u_slice_4``, where the draw put the mutant, the install met the completion
of a packet that failed its integrity check, which needs no update. The read
met a packet whose update, judged against the new SA's row, still passed and
wrote a row that no later packet of that slice tested. A probe outside the
testbench showed both grants. The window run now holds 24 completions of one
SA in every slice, all with ``pass`` set, and returns them back to back
together with an SA command: an install of a new SA in odd slices and a read
of a row never installed in even ones. The completion queue stays full through
the whole wait, so every slice grants its command with a completion at the
head, and the update in the command's round finds a row that is not
installed. With the mutant on (``u_slice_4``) the read leaves the SA's row
cleared, and every later completion of that SA is released as ``STALE_SA``:

.. code-block:: text

   ERROR [cycle 12097] release 0 handle 888: status 4, expected 0
   ERROR [cycle 12103] release 0 handle 890: status 4, expected 0

The last run was ``signoff run signoff/rfe_top.toml --only mutants -j 2``,
with its own output folder, on 21 December 2026, after the bench had passed
all eleven runs (about 22 s of simulation together):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1562 s
   93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The same command on the bench of commit 4bd19fc, run from a copy of that
commit on the same day, gives 27 of 30 and 16 of 20 with the two mutants above
among its seven survivors. The gate-level runs and the coverage check were not
repeated with the new checks. The top's survivors on the current RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - State
   * - Context memory enable stuck at 1
     - No visible effect: reads in idle cycles whose data nothing samples
   * - ``sequence_reach`` loaded in rounds with no test
     - No visible effect: it is used only after a round that loads it again
   * - ``free_row_any`` stuck at 1
     - No visible effect: the 32-entry reserve leaves a free context row at all times
   * - Row arbiter ``out_grant[1]`` stuck at 1 in the ``owner`` update
     - No visible effect: ``owner`` is read only while locked, and every lock loads the same lane
   * - ``command_wait`` compare stuck at 1
     - No visible effect: the compare holds wherever that branch is reached

APB crossing after a reset of either side
-----------------------------------------

The register block's crossing now waits on a ``busy`` level from the core and
takes no request while the APB side is in reset, and the bench has one run
more (``+test=pclk_late,apb_reset_command``). ``make mutants-top`` on that RTL
and bench, while the layout was not yet redone:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 753 s
   93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The draw changed with the RTL, and its five survivors above stay. One is new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - State
   * - ``ack_sync`` stuck at 0 in ``core_free``
     - No visible effect in simulation: ``busy`` rises with or before ``ack``
       and falls at the same edge, so ``busy_sync`` is high whenever
       ``ack_sync`` is. The term matters only where the two synchronizers
       resolve a ``pclk`` edge apart, which no simulation here models.
