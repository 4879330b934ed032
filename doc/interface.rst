Ntcheu-RFE interface
====================

Ntcheu-RFE takes two streams of packet descriptors from the parser, reassembles
outer IPv4 and IPv6 fragments, tests each packet against its SA's anti-replay
window, dispatches it to the decryption engines, updates the window on an
integrity pass and releases every buffer in dispatch order. This page gives
everything that is seen at the ports and registers of ``rfe_top`` and of the
hardened slice ``rfe_slice``. All multi-bit fields are little-endian bit
ranges of the port's data bus. Reserved bits are driven as zero and ignored on
input.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.149 ns (870 MHz) in the base revision, 1.111 ns in the ECO revision
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion at the pin, synchronized inside ``rfe_top``
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, synchronized to ``pclk`` inside ``rfe_top``

Both resets are synchronized by two-flop synchronizers and then act as
synchronous resets, because no ASAP7 scan flip-flop has an asynchronous reset.
The decryption engines are in the ``rst_n`` domain and are reset with the
block.

Core reset alone
  Every queue, reorder buffer and credit counter of the core is emptied. After
  the synchronized reset is released, each slice writes all 256 rows of
  ``u_context`` and ``u_high_water`` to zero and marks every fragment entry
  free. This sweep takes 256 cycles. ``ing0_ready`` and ``ing1_ready`` fall
  with ``rst_n``. ``dsp*_valid``, ``rel*_valid`` and ``cpl*_credit`` are low
  from the second rising edge of ``clk`` after ``rst_n`` falls, because every
  unit resets from its own registered copy of the synchronized reset.
  Completions are ignored from then until the sweep has ended in every slice,
  and no completion credit is returned before that. SA state
  does not survive a core reset, so firmware installs its SAs again. The APB
  registers keep their values, and the core takes them again when the sweep
  ends. The ports open only once the core has its settings again, so they stay
  closed while ``presetn`` is low. An SA command that has reached the core
  when the core reset is asserted is carried out after the sweep and then
  acknowledged.

APB reset alone
  The registers return to their defaults and a command in flight is abandoned
  on the APB side. A command that has already reached the core completes
  there, and its result is dropped. The APB side raises no new request until
  the core has finished it, so an access that must reach the core holds
  ``apb_pready`` low meanwhile, up to the end of the sweep and the slice's
  answer for an SA command. The core takes no request while ``presetn`` is
  low, or before ``pclk`` has run with it low, and for two ``clk`` cycles after
  the APB side leaves reset. The core keeps the settings that it last
  took. ``apb_pready`` is low while ``presetn`` is asserted and for the two
  cycles of the synchronizer after it.

Top ports
---------

Every budget below is a share of the ``clk`` period, counted from the mean
clock arrival at the registers, and covers the interface's ports in both
directions.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Protocol
     - Budget
     - Edge
   * - Ingress 0, 1
     - ``ing0_valid`` in, ``ing0_ready`` out, ``ing0_data[255:0]`` in; ``ing1_*`` alike
     - valid/ready
     - 45%
     - west
   * - Dispatch 0, 1
     - ``dsp0_valid`` out, ``dsp0_data[255:0]`` out, ``dsp0_credit`` in; ``dsp1_*`` alike
     - credit
     - 50%
     - east
   * - Completion 0, 1
     - ``cpl0_valid`` in, ``cpl0_data[63:0]`` in, ``cpl0_credit`` out; ``cpl1_*`` alike
     - credit
     - 40%
     - east
   * - Release 0, 1
     - ``rel0_valid`` out, ``rel0_data[127:0]`` out, ``rel0_ready`` in; ``rel1_*`` alike
     - valid/ready
     - 45%
     - north
   * - APB3
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - APB3 on ``pclk``
     - 5 ns
     - south
   * - Scan
     - ``scan_en`` in, ``scan_in[16:0]`` in, ``scan_out[16:0]`` out
     - shift mode only; chains 0 to 15 on ``clk``, chain 16 on ``pclk``
     - functional: 10% in, 50% out (held still); shift: 40% of the 10 ns shift period in and out, hold kept
     - south

A valid/ready transfer takes place in every cycle in which both are high.
``ing*_ready`` does not depend on ``ing*_valid`` in the same cycle.

On a credit link the sender holds a counter of free entries at the receiver.
It sends only with a credit in hand, and the receiver returns one credit pulse
(a single-cycle high on ``*_credit``) for each entry that it frees. Each
pulse returns exactly one credit.

Dispatch credits
  The block loads each engine's counter from ``DSP_CREDITS`` when the core
  is ready, that is once the sweep has ended and the core has its settings. An engine returns a credit only for a descriptor that it has
  consumed, never at reset. A pulse on ``dsp*_credit`` during the core reset
  or the sweep is ignored.

Completion credits
  Each completion port has a queue of ``CPL_PORT_DEPTH`` = 8 entries. When the
  core is ready the block returns 8 pulses on each ``cpl*_credit``, one per
  cycle, and then one for each completion that it takes from the queue. An
  engine's counter is zero while it is in reset. The engines must leave reset
  within 256 cycles of the block, which is the sweep's length.

Ingress descriptor
------------------

One descriptor describes one IP packet or one IP fragment in the parser's
buffer. The SA number and sequence number are valid only for an unfragmented
packet and for the first fragment (offset zero). A descriptor is an IP fragment
when ``frag`` is set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 21:0
     - ``handle``
     - Buffer handle
   * - 37:22
     - ``length``
     - Bytes of IP payload in this buffer (the ESP packet, or this fragment's data)
   * - 38
     - ``frag``
     - 1: an IP fragment (more-fragments set or offset not zero)
   * - 39
     - ``more``
     - More-fragments flag
   * - 52:40
     - ``offset``
     - Fragment offset in 8-byte units
   * - 53
     - ``ipv6``
     - 1: outer IPv6
   * - 54
     - ``udp``
     - 1: UDP-encapsulated ESP
   * - 55
     - reserved
     -
   * - 87:56
     - ``frag_id``
     - Fragment identification; IPv4 uses bits 15:0 and sends bits 31:16 as zero
   * - 99:88
     - ``tunnel``
     - Tunnel index, which scopes the fragment ID
   * - 110:100
     - ``sa``
     - SA number: bits 10:8 are the SA's home slice, bits 7:0 its row there
   * - 111
     - reserved
     -
   * - 143:112
     - ``seq``
     - ESP sequence number field (the low 32 bits of the extended sequence number)
   * - 159:144
     - reserved
     -
   * - 207:160
     - ``src``
     - Outer source address: IPv4 in bits 31:0 with 47:32 zero, IPv6 as the parser's 48-bit fold
   * - 255:208
     - ``dst``
     - Outer destination address, as ``src``

Slice selection
  The slice is the keyed Toeplitz hash of the 96-bit string ``{dst, src}``
  (``dst[47]`` first) with the 98-bit key in ``HASH_KEY0`` to ``HASH_KEY3``
  (key bit 97 first). Result bit ``i`` (2 down to 0) is the XOR of the input
  bits ``x[j]`` for which key bit ``97 - i - j`` is set, with ``x[0]`` being
  ``dst[47]``. Firmware homes each SA to the slice that this hash gives for its
  tunnel's outer address pair. All fragments of a datagram carry the same outer
  pair and so reach the same slice.

Dispatch descriptor
-------------------

A packet is dispatched as one or more beats on one dispatch port, in
consecutive transfers with no other packet's beat between them. An unfragmented
packet is one beat with ``first`` and ``last`` set. A reassembled datagram
sends one beat per fragment, each with its own buffer handle, offset and
length. The beats of a datagram come in the reverse of the fragments' arrival
order, so the engine places each by its offset. Every beat carries the packet's
``sa``, ``gen``, ``tag`` and ``esn``, and the ``ipv6`` and ``udp`` flags of its
own fragment.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 21:0
     - ``handle``
     - Buffer handle of this beat
   * - 37:22
     - ``length``
     - Bytes in this buffer
   * - 50:38
     - ``offset``
     - Offset of this buffer's data in the datagram, 8-byte units (zero when unfragmented)
   * - 51
     - ``first``
     - First beat of the packet
   * - 52
     - ``last``
     - Last beat of the packet
   * - 53
     - ``ipv6``
     - Outer IPv6
   * - 54
     - ``udp``
     - UDP-encapsulated ESP
   * - 55
     - ``frag``
     - 1: a reassembled datagram
   * - 66:56
     - ``sa``
     - SA number
   * - 67
     - reserved
     -
   * - 69:68
     - ``gen``
     - Install generation of the SA at the test
   * - 71:70
     - reserved
     -
   * - 82:72
     - ``tag``
     - ``{slice, reorder index}``; the completion returns it
   * - 127:83
     - reserved
     -
   * - 191:128
     - ``esn``
     - 64-bit extended sequence number inferred at the test
   * - 255:192
     - reserved
     -

Completion word
---------------

The engine returns one completion per packet, after it has consumed the
packet's last beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - ``tag``
     - Tag of the dispatched packet
   * - 11
     - ``pass``
     - 1: integrity check passed
   * - 13:12
     - ``gen``
     - ``gen`` of the dispatch descriptor, returned unchanged
   * - 15:14
     - reserved
     -
   * - 47:16
     - ``esn_hi``
     - ``esn[63:32]`` of the dispatch descriptor, returned unchanged
   * - 63:48
     - reserved
     -

Release word
------------

Every buffer that enters is released exactly once. A packet's release is one
beat per buffer, with ``first`` on the first beat and ``last`` on the last, and
the same status on every beat. Releases of one slice leave in that slice's
dispatch order, whichever release port they take. The order between slices is
free. An index is free again once the slice has sent its packet's last release
beat, so it can be dispatched again while that release still waits in the top.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 21:0
     - ``handle``
     - Buffer handle
   * - 37:22
     - ``length``
     - Bytes in this buffer
   * - 50:38
     - ``offset``
     - Fragment offset, 8-byte units
   * - 51
     - ``first``
     - First beat of the packet
   * - 52
     - ``last``
     - Last beat of the packet
   * - 56:53
     - ``status``
     - Outcome, below
   * - 67:57
     - ``sa``
     - SA number, zero where none is known (a timed-out datagram whose first fragment never came)
   * - 70:68
     - ``slice``
     - Slice that released it
   * - 71
     - reserved
     -
   * - 79:72
     - ``index``
     - Reorder index in that slice
   * - 127:80
     - reserved
     -

.. list-table:: Release status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``DECRYPTED``
     - Integrity pass, window updated
   * - 1
     - ``INTEGRITY``
     - Integrity failure reported by the engine; the window is not changed
   * - 2
     - ``REPLAY``
     - Dropped at the test: too old or already received
   * - 3
     - ``REPLAY_LATE``
     - Passed the test, but the update found the number too old or already received
   * - 4
     - ``STALE_SA``
     - The SA was installed again while the packet was in flight (generation mismatch)
   * - 5
     - ``NO_SA``
     - The SA row is not installed
   * - 6
     - ``HOME``
     - The SA's home slice is not this slice; no test, dispatch or update
   * - 7
     - ``TIMEOUT``
     - Reassembly context aged out
   * - 8
     - ``OVERLAP``
     - Fragments overlap, duplicate one another or run past the datagram's end
   * - 9
     - ``FRAG_FULL``
     - No free fragment entry
   * - 10
     - ``CTX_FULL``
     - No free reassembly context, or a context tag clash

Registers
---------

The registers are on ``pclk``. Every access takes at least two cycles, and an
access that must reach the core (a counter read, an SA command) holds
``apb_pready`` low until the core has answered. An access to an unmapped
address completes with ``apb_pslverr`` high and reads zero. The register is
chosen by ``apb_paddr[11:2]``, and bits 1:0 are ignored. A write to an RO
register has no effect and completes without ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5246_4501
     - Block identifier and revision
   * - 0x010 to 0x01C
     - ``HASH_KEY0`` to ``HASH_KEY3``
     - RW
     - 0
     - Toeplitz key bits 31:0 to 127:0 (bits 127:98 unused and read as zero)
   * - 0x020
     - ``AGE_INTERVAL``
     - RW
     - 0x0000_0100
     - Bits 15:0: cycles between two steps of the ageing sweep. A new value takes effect at once when applied, in the step in progress
   * - 0x024
     - ``DSP_CREDITS``
     - RW
     - 16
     - Bits 7:0: dispatch credits of each engine, loaded when the core is ready
   * - 0x028
     - ``APPLY``
     - WO
     -
     - Writing 1 to bit 0 sends the hash key and ageing interval to the core; ``apb_pready`` stays low until the core has them. Reads as zero. A write with bit 0 clear has no effect
   * - 0x030
     - ``SA_CMD``
     - RW
     - 0
     - Bits 10:0 SA number, bit 16 write (1) or read (0); writing bit 31 starts the command
   * - 0x034
     - ``SA_DATA_LO``
     - RW
     - 0
     - High-water row bits 31:0 for an install
   * - 0x038
     - ``SA_DATA_HI``
     - RW
     - 0
     - High-water row bits 63:32 for an install
   * - 0x03C
     - ``SA_STATUS``
     - RO
     - 0
     - Bit 0 done (the last command has completed)
   * - 0x040
     - ``SA_RDATA_LO``
     - RO
     - 0
     - High-water row bits 31:0 from the last read
   * - 0x044
     - ``SA_RDATA_HI``
     - RO
     - 0
     - High-water row bits 63:32 from the last read
   * - 0x100 + 4n
     - ``COUNT[n]``
     - RO
     - 0
     - Event counters, summed over the slices, cleared by the core reset; n is the release status code (0 to 10)

The SA command write does not complete until the core has carried out the
command, so the next access already sees ``SA_STATUS`` done. An install writes
the high-water row from ``SA_DATA_HI`` and ``SA_DATA_LO`` with the install
generation advanced by one, clears the SA's 256-bit window and sets ``valid``.
Firmware gives ``valid`` and ``gen`` as zero in the data; the slice keeps the
row's generation and advances it. A read returns the high-water row as stored.

High-water row
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``top_lo``
     - Low half of the highest authenticated sequence number T
   * - 59:32
     - ``top_hi``
     - Bits 59:32 of T; bits 63:60 of T are zero, so an SA must be rekeyed within 2^60 packets
   * - 60
     - ``esn``
     - 1: extended sequence numbers; 0: 32-bit numbers, high half always zero
   * - 61
     - ``valid``
     - Row installed
   * - 63:62
     - ``gen``
     - Install generation

Anti-replay rules
-----------------

The window is ``W`` = 256 bits wide (``WINDOW_BITS``). Bit ``n mod 256`` of the
SA's window stands for sequence number ``n`` when ``T - 256 < n <= T``. Bits
127:0 are in ``u_window_low`` and bits 255:128 in ``u_window_high``, both at the
SA's row.

Inference
  From the 32-bit field ``s`` and T = ``{Th, Tl}``, the test infers the high
  half ``h`` (RFC 4303, Appendix A2). When ``Tl >= W - 1``: ``h = Th`` if
  ``s >= Tl - W + 1``, else ``h = Th + 1``. When ``Tl < W - 1``: ``h = Th - 1``
  if ``s >= Tl - W + 1`` (modulo 2^32), else ``h = Th``. Without ESN, ``h`` is
  zero. The number ``n = {h, s}`` is carried in the dispatch descriptor and the
  completion, and the update never infers again.

Test
  ``n > T`` passes. ``n <= T - W`` (too old) is a replay drop, and so is
  ``n`` whose window bit is set. Otherwise the packet passes. The test changes
  no state. Sequence number zero, which a sender never uses, is a replay drop
  when T is zero.

Update
  On a completion with ``pass``, the slice reads the row again. If ``valid``
  is clear or ``gen`` differs from the completion's, the packet is released as
  ``STALE_SA`` and the row is left as it was. Otherwise the same test is repeated on
  ``n``; a failure releases it as ``REPLAY_LATE``. A pass sets the bit, and for
  ``n > T`` clears the bits of the numbers from ``T + 1`` to ``n - 1`` and sets
  T to ``n``. The packet is then released as ``DECRYPTED``.

Install generation
  The two-bit generation matches again after four installs of one row.
  Firmware must not install one row a fourth time while a packet tested
  before the first of those installs can still be in flight.

Two-cycle rule
  An update is visible to the next test and the next update of its SA that
  start two cycles after its write.

Reassembly rules
----------------

A fragment's context key is ``{tunnel, frag_id}``. A slice holds 256 contexts.
Each context has a 12-bit tag (a hash of its key) in flip-flops, and any free
row can hold any key.

* A fragment whose tag matches no live context opens a context in the lowest
  free row. With no free row it is released as ``CTX_FULL``. Every open
  datagram holds a fragment entry and fragments leave 32 entries free, so at
  most 224 contexts are live at once and a free row is always found in
  practice.
* A fragment whose tag matches a live context with another key (a tag clash) is
  released as ``CTX_FULL`` and the context is left as it is.
* Every buffer, fragment or unfragmented packet, holds one of the slice's 256
  fragment entries from its admission until its release. A fragment is
  admitted only while more than 32 entries are free. Otherwise it is released
  at once as ``FRAG_FULL`` with its own buffer handle, and never waits. Its
  context is left to age out. An unfragmented packet is taken while at least
  two entries are free, because one entry stays in hand for the decision in
  flight. The two are counted before the decision in flight takes its own, so
  packets can hold all 256 entries.
  The 32 entries kept back mean that open fragments never hold a packet back,
  so a packet waits only while buffers already dispatched wait for their
  completions or releases.
* A first fragment whose SA home slice is not this slice is released as
  ``HOME``. The rest of its datagram ages out.
* The datagram is complete when its last fragment (``more`` clear) has been
  seen, the fragments' lengths add up to the datagram's length
  (``offset * 8 + length`` of the last fragment), and the fragments tile it
  exactly. The tiling test compares a 16-bit sum of ``H(end) - H(start)``
  over the fragments with ``H(length) - H(0)``, where ``H`` is the 16-bit
  mixing function of the specification. A duplicate that takes the place of
  a missing fragment of the same length escapes it with a probability of
  about 4 in 10,000 (over fragment lengths of 8 to 4,096 bytes), and then the
  datagram is dispatched with the duplicate and fails its integrity check.
* When the lengths add up to the datagram's length or more but the tiling test
  fails, a fragment ends past the length known when it arrives, or the
  fragments' byte count is above 65,535, the whole datagram is released as
  ``OVERLAP`` (outer IPv6 requires this of overlapping fragments).
* A complete datagram is tested with the SA number and sequence number of its
  first fragment and dispatched or dropped like an unfragmented packet. A
  datagram that receives two first fragments keeps the SA number and sequence
  number of the one that came first.
* When several outcomes apply to one fragment, ``HOME`` comes first, then
  ``CTX_FULL``, then ``FRAG_FULL``. A fragment released so touches no context.
* The ageing sweep steps to the next row every ``AGE_INTERVAL`` cycles (0
  counts as 1) and waits while a live row's visit waits for its round. A row that is
  visited twice with no fragment between the visits is released as
  ``TIMEOUT``, so with idle rounds a datagram times out between one and two
  full sweeps after its last fragment. Under load each live row's visit can
  wait up to 8 rounds for its round, which delays the sweep by as much.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A test and an update of one SA in one round
     - The test sees the state that the update writes (bypass)
   * - An update, then a test or update of its SA two cycles later or more
     - The later one sees the update
   * - An SA install or read against traffic
     - The command takes a whole round with no test or update; packets tested before it carry the old generation and are released as ``STALE_SA`` if they complete after it
   * - The ageing sweep against a lookup of the same row
     - Both are operations of the lookup pipeline; whichever takes the earlier round acts first, and the other sees its write
   * - Two lanes into one slice in one cycle
     - Both are taken; lane 0 is queued ahead of lane 1
   * - Two completions into one slice in one cycle
     - Both are taken; lane 0 is queued ahead of lane 1
   * - Releases of one slice across the two ports
     - A slice's next release beat waits until its previous one has been accepted
   * - Releases of different slices
     - Order is free
   * - Beats of two packets on one dispatch port
     - Never interleaved
   * - Packets of one slice on the two dispatch ports
     - Dispatched in the slice's order: a packet starts on a port only after the slice's previous packet has started
   * - A datagram completed by a fragment, and the packet behind that fragment
     - The datagram can be chosen from the round after the fragment's decision, so a packet chosen in the round of that decision goes first
   * - Each reset alone
     - As in Clocks and resets

Slice ports
-----------

Every slice port is driven by a flip-flop or captured into one, with no logic
between the pin and the register. The data outputs (``dsp_data``,
``rel_data`` and ``sa_rdata``) hold their value between transfers while the
slice is out of reset. The links are credit-based, and each receiver returns
its full depth as credit pulses after its reset (the input and completion
queues after the sweep).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock; reset already synchronized in ``rfe_top``, active low, synchronous. The slice registers ``rst_n`` like every other port, so its outputs are low after the clock edge that follows the edge at which ``rst_n`` is first sampled low, and the sweep starts one cycle after ``rst_n`` is sampled high
   * - ``slice_id[2:0]``
     - in
     - Strap: this slice's number
   * - ``ing0_valid``, ``ing0_data[143:0]``; ``ing1_*``
     - in
     - Descriptor lanes, bits 143:0 of the ingress descriptor
   * - ``ing_credit``
     - out
     - One pulse per input queue entry freed (queue depth 24, shared by both lanes)
   * - ``dsp_valid``, ``dsp_data[191:0]``
     - out
     - Dispatch beats, bits 191:0 of the dispatch descriptor
   * - ``dsp_credit``
     - in
     - One pulse per beat taken by the top
   * - ``cpl0_valid``, ``cpl0_data[47:0]``; ``cpl1_*``
     - in
     - Completion lanes, bits 47:0 of the completion word
   * - ``cpl_credit``
     - out
     - One pulse per completion queue entry freed (queue depth 8, shared by both lanes)
   * - ``rel_valid``, ``rel_data[79:0]``
     - out
     - Release beats, bits 79:0 of the release word
   * - ``rel_credit``
     - in
     - One pulse per beat taken by the top
   * - ``cfg_age_interval[15:0]``
     - in
     - Ageing interval, quasi-static
   * - ``sa_req``, ``sa_write``, ``sa_row[7:0]``, ``sa_wdata[63:0]``
     - in
     - SA command: one-cycle request
   * - ``sa_ack``, ``sa_rdata[63:0]``
     - out
     - One-cycle acknowledge with the row read or written
   * - ``sts_event[10:0]``
     - out
     - One-cycle pulse per released packet, indexed by its status (once per packet, on its last beat)
   * - ``sts_ready``
     - out
     - High once the sweep has ended
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Scan shift
