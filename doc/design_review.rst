Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Each finding below was shown with a concrete failing case, and the plan was
corrected before design work started. A second reading of the corrected plan
gave findings S1 to S5, and S6 came from an analysis of the tiling test's
miss rate. The last column names the test, model or run that
covers each fix. Test runs are named by their bench and plusargs
(``rfe_slice_tb +test=...``), and directed cases by their file under
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both ingress heads hash to one slice in the same cycle. A slice with one
       input port takes one of them, and the rate falls to 1.875 descriptors
       per cycle (1.5 with one lane per row bus).
     - high
     - Two lanes per row bus to every slice, input and completion queues with
       two write ports, and distributor credit counters that take two per
       cycle.
     - ``rfe_top_tb +test=workload`` (``descriptors_per_cycle``),
       ``rfe_top_tb +test=one_slice``
   * - R2
     - A release waits on ``rel1`` with ``rel1_ready`` low, and the next
       release of the same slice leaves first on ``rel0``.
     - high
     - A slice's next release beat waits until its previous one has been
       accepted. Order is kept per slice and is free across slices.
     - ``rfe_top_tb +test=release_hold``
   * - R3
     - A replayed packet with a spoofed outer source hashes to another slice,
       is tested against another SA's row there and moves its window.
     - high
     - The SA number carries its home slice. A first or only fragment whose
       home is not ``slice_id`` is released as ``HOME`` with no test, dispatch
       or update.
     - ``rfe_slice_tb +test=home``, ``r3_home`` case, message model
   * - R4
     - A datagram completed by a later fragment has no SA or sequence number
       for its test and dispatch.
     - high
     - The context row keeps the first fragment's SA row and sequence number.
     - ``rfe_slice_tb +test=fragments``, ``r4_*`` cases
   * - R5
     - Test read, update read and update write use all three cycles of the
       window memories, and an SA install has no free cycle during a burst.
     - medium
     - Update read in cycle 0, test read in cycle 1 with a bypass from the
       update being computed, update write in cycle 2. An SA command takes a
       whole round after a bounded wait.
     - Pipeline model, two-cycle assertion, ``rfe_slice_tb +test=install``, ``r5_install_burst`` case
   * - R6
     - Context and high-water rows start unknown, and after a core reset a
       still-valid context links a freed fragment entry. Scan shift toggles
       the memory enables.
     - high
     - After every core reset each slice clears every context and high-water
       row and frees every fragment entry before it returns credits. Every
       memory wrapper holds ``ce_in`` low while ``scan_en`` is high.
     - ``rfe_slice_tb +test=reset`` (four-state simulation after reset not run yet)
   * - R7
     - A core reset alone leaves credits and tags with the engines, and a
       stale completion completes a new packet.
     - high
     - The engines are reset with the block. The internal credit links start
       with the receiver returning its full depth. Completions are ignored
       until the sweep ends.
     - ``rfe_top_tb +test=core_reset``
   * - R8
     - The update infers the high half again after the high-water mark has
       moved, and sets T 2^32 too high.
     - high
     - The 64-bit number inferred at the test travels in the dispatch
       descriptor and the completion. The update never infers.
     - Message model, ``r8_esn_carried`` and ``model_r8_no_reinfer`` cases
   * - R9
     - A packet of an SA completes after the row was installed again and moves
       the new SA's window.
     - high
     - A two-bit install generation in the high-water row, carried by the
       dispatch descriptor and the completion. The update writes only on a
       match and otherwise releases ``STALE_SA``.
     - Message model, ``rfe_slice_tb +test=install``, ``r9_reinstall_in_flight`` and ``model_r9_stale_generation`` cases
   * - R10
     - The ageing sweep reads a row, the last fragment looks it up a cycle
       later, and the datagram is both dispatched and timed out.
     - high
     - The ageing check is an operation of the lookup pipeline, read and
       written in one round.
     - Pipeline model, ``rfe_slice_tb +test=ageing``, ``r10_age_race`` case
   * - R11
     - The top outline leaves no room for the south row's eastbound lanes to
       turn north at the keep-out.
     - high
     - A 20 um routing column between ``u_slice_3`` and the keep-out.
     - Top floorplan check in CI, top global route (not run yet)
   * - R12
     - The south row's release wires do not fit in the channels between
       slices.
     - medium
     - Each south slice's release goes north on M7 over its own column.
     - Top global route (not run yet)
   * - S1
     - A 45-fragment datagram has 45 buffer handles, but one dispatch
       descriptor and one release word hold one or two.
     - high
     - Dispatch and release carry one beat per buffer with ``first`` and
       ``last`` flags. A packet's beats stay together on one dispatch port. The
       fragment list is held until release and walked with the fragment
       memory's spare reads.
     - ``review1_datagram_beats`` case, dispatch-port interleave check in both benches
   * - S2
     - With the fragment memory full, a waiting fragment blocks its slice's
       queue and then both ingress ports.
     - high
     - A fragment that finds no free entry never waits. It is released at once
       as ``FRAG_FULL`` with its own handle, and its context ages out.
     - ``review2_context_full`` and ``frag_full_free_rows`` cases
   * - S3
     - One context read per lookup forces a fixed row per key, so two live
       datagrams collide on one row with 52% probability at 20 live datagrams.
     - high
     - A 12-bit tag per context in flip-flops selects any free row, and the
       full key is compared in the memory. A tag clash or a full table releases
       the fragment as ``CTX_FULL``. With 20 live datagrams a new one clashes
       with a probability of about 0.5%. Since 32 fragment entries are kept
       for packets, at most 224 contexts are open at once.
     - ``review3_tag_clash`` case
   * - S4
     - Fragments A, A and C add up to the datagram's length, so it is
       dispatched with B missing.
     - high
     - The context keeps the remaining length and a 16-bit tiling signature.
       An inconsistent datagram is released whole as ``OVERLAP`` and never
       dispatched. The duplicate is not dropped alone, so such a datagram is
       lost rather than completed by the late fragment. This is listed as a
       known limitation.
     - ``review4_duplicate_fragment`` case
   * - S5
     - An engine that leaves reset earlier than the block loses its first
       credit pulses, and a register that also loads the counter doubles it.
     - high
     - Each dispatch counter is loaded from ``DSP_CREDITS`` when the sweep
       ends, and the engines return a credit only for a consumed descriptor.
     - ``rfe_top_tb +test=credits``
   * - S6
     - Fragments A, A and C of 512 bytes each: the duplicate adds the same
       signature as the missing B, so the datagram passes the tiling test
       and is dispatched without B.
     - high
     - The mixing function folds the position before each multiply. A
       same-length duplicate now escapes with a probability of about 4 in
       10,000 instead of 14 in 100 (``python3 -m model.ref.tiling_escape``:
       0.0373%).
     - ``review4_duplicate_512`` case and ``make tiling`` (both fail with the
       earlier function)
