Interface specification
=======================

Capim-SRHV takes one header window per core clock from the header parser, checks the
segment routing header (SRH) in it, looks the active segment up in a local SID table, and
hands the window back with a 32-bit verdict after a fixed latency. This document gives
everything that can be seen at the top ports and in the APB registers, and the lane's
port contract. It is written to verify from: every rule the testbench and the reference
model need is stated here once. Constants have the names used in ``srhv_pkg``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low (section Resets)
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - a window is presented in this cycle
   * - ``hdr_data``
     - in
     - 1024
     - ``clk``
     - first 128 bytes of the IPv6 packet, byte 0 in bits 1023:1016
   * - ``hdr_meta``
     - in
     - 64
     - ``clk``
     - metadata from the parser (section Metadata)
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is presented in this cycle
   * - ``res_data``
     - out
     - 1024
     - ``clk``
     - the window, rewritten where the verdict says so
   * - ``res_meta``
     - out
     - 64
     - ``clk``
     - ``hdr_meta`` of the same window, unchanged
   * - ``res_verdict``
     - out
     - 32
     - ``clk``
     - verdict (section Verdict)
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``, period at least four ``clk`` periods
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data, valid in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - high except while the APB domain is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - error response (section Errors)
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use; 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``CHAINS``
     -
     - scan chains, ``CHAINS`` = 4 x ``LANES`` + 5

``hdr_valid`` may be high in every cycle. There is no backpressure, and no result is ever
refused. Byte ``b`` of a window is ``hdr_data[1023-8b -: 8]``, and multi-byte fields are
big-endian, as on the wire. When ``res_valid`` is low, ``res_data``, ``res_meta`` and
``res_verdict`` hold the previous result (they are unknown before the first one).

Latency and throughput
----------------------

A window sampled with ``hdr_valid`` high at rising edge ``s`` of ``clk`` has its result
presented after edge ``s + LATENCY``, with ``LATENCY`` = 13, so that ``res_valid`` is high
when sampled at edge ``s + LATENCY + 1``. The latency is the same for every verdict and for
one or two lookups. With ``LANES`` = 8 every window gets a result, one packet per clock.

The windows are handed to the lanes in turn by a lane pointer that advances by one, modulo
``LANES``, for each window taken. A lane can take a new window 8 cycles after its last one.
With ``LANES`` = 8 that always holds. With ``LANES`` = 6 the upstream must send at most six
windows in any eight consecutive cycles. A window whose lane is still busy is dropped: it
gets no result, the pointer does not advance, and drop counter 0 is incremented. A busy lane
is never overwritten.

Metadata
--------

``hdr_meta[15:0]`` is the packet length in bytes, counted from the first byte of the IPv6
header to the end of the packet, as the parser measured it. ``hdr_meta[63:16]`` is carried
through without being read. ``res_meta`` equals ``hdr_meta`` for every window.

Window fields
-------------

Offsets are bytes from the start of the window.

.. list-table::
   :header-rows: 1

   * - name
     - bytes
     - meaning
   * - ``version``
     - 0, bits 7:4
     - IPv6 version
   * - ``plen``
     - 4 and 5
     - IPv6 payload length
   * - ``nh``
     - 6
     - IPv6 next header
   * - ``da``
     - 24 to 39
     - destination address, the active segment
   * - ``srh_nh``
     - 40
     - SRH next header
   * - ``hel``
     - 41
     - SRH header extension length, in 8-byte units beyond the first 8
   * - ``rtype``
     - 42
     - routing type
   * - ``sl``
     - 43
     - segments left
   * - ``le``
     - 44
     - last entry
   * - ``seg[i]``
     - 48 + 16i to 63 + 16i
     - segment list entry ``i``

Derived values: ``srh_len`` = 8 x (``hel`` + 1), ``tlv_start`` = 48 + 16 x (``le`` + 1),
``tlv_end`` = 40 + ``srh_len``, and ``inner_off`` = ``tlv_end``, the offset of the header
that follows the SRH. The key of an address is its upper 64 bits, bytes 0 to 7 of the
address, with the first byte in bits 63:56. ``seg[i]`` lies within the window for ``i`` up
to 4.

SID table
---------

Each lane holds a full copy of the table, and software keeps the copies equal by writing
every row to every lane at once. The table has 256 sets of four ways. A set lives at one
row address in three banks of 128 bits:

.. list-table::
   :header-rows: 1

   * - bank
     - code
     - row bits 63:0
     - row bits 127:64
   * - key 0
     - 0
     - key of way 0
     - key of way 1
   * - key 1
     - 1
     - key of way 2
     - key of way 3
   * - action
     - 2
     - actions of ways 0 (31:0) and 1 (63:32)
     - actions of ways 2 (95:64) and 3 (127:96)

An action word has these fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - ``valid``
     - the way holds an entry
   * - 30
     - ``hmac``
     - the SID's policy requires an HMAC TLV
   * - 29:27
     - ``behavior``
     - 0 End, 1 End.DT4, 2 End.DT6, 3 punt to the slow path, 4 to 7 reserved
   * - 26:16
     - reserved
     - written as 0, not read
   * - 15:0
     - ``index``
     - result index, returned in the verdict

The set of a key ``k`` is ``sid_hash(k)``: byte ``j`` of the key (bits ``8j+7:8j``) is
rotated left by ``j`` bits, and the eight results are XORed together. A lookup of ``k``
hits way ``w`` when the stored key of way ``w`` equals ``k`` and the action of way ``w`` is
valid. Where several ways hit, the lowest way number wins. A reserved behavior is treated
as punt.

The macros power up with unknown contents. Software must clear every row of every bank
(a BIST run does it) before it declares a lane's table ready.

Entry update
~~~~~~~~~~~~

A key and its action are in different banks, so an entry changes in three row writes,
in this order:

1. the action row, with the entry's ``valid`` bit clear and the other ways unchanged;
2. the key row with the new key;
3. the action row with the new action and ``valid`` set.

Between beats 1 and 3 a packet for the old or the new key misses that way and is
forwarded as transit (or, if it still hits another way, takes that way's action). A packet
never takes the old action for the new key or the new action for the old key. Writing the
key first instead would, between the beats, give the new key the old action, which is why
the order is fixed.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``disposition``
     - 0 forward, 1 forward rewritten, 2 decapsulated IPv4, 3 decapsulated IPv6, 4 slow path, 5 drop
   * - 7:3
     - ``reason``
     - reason code, 0 for dispositions 0 to 3
   * - 9:8
     - ``lookups``
     - number of lookups whose result decided the verdict (0, 1 or 2)
   * - 10
     - ``hit1``
     - lookup 1 hit
   * - 11
     - ``hit2``
     - lookup 2 hit
   * - 13:12
     - ``tlv``
     - TLV walk result: 0 no HMAC TLV, 1 HMAC TLV found, 2 undetermined, 3 malformed
   * - 15:14
     - reserved
     - 0
   * - 31:16
     - ``index``
     - result index of the last action that hit, else 0

Reason codes:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - disposition
     - cause
   * - 1
     - ``NOT_READY``
     - slow
     - the lane's table is not ready or its BIST is running
   * - 2
     - ``BAD_VERSION``
     - drop
     - ``version`` is not 6
   * - 3
     - ``NOT_SRH``
     - slow
     - ``nh`` is not 43 or ``rtype`` is not 4
   * - 4
     - ``BAD_LENGTH``
     - drop
     - header lengths disagree
   * - 5
     - ``BAD_SL``
     - drop
     - ``sl`` is greater than ``le`` + 1
   * - 6
     - ``BAD_TLV``
     - drop
     - a TLV runs past the end of the SRH
   * - 7
     - ``POLICY``
     - slow
     - the SID's behavior is punt or reserved
   * - 8
     - ``HMAC_MISSING``
     - drop
     - the policy requires an HMAC TLV and the SRH has none
   * - 9
     - ``HMAC_UNKNOWN``
     - slow
     - the policy requires an HMAC TLV and the window cannot show whether there is one
   * - 10
     - ``LOCAL``
     - slow
     - End with no segments left, for the router itself
   * - 11
     - ``SEG_OUTSIDE``
     - slow
     - the next segment lies outside the window
   * - 12
     - ``CHAIN``
     - slow
     - lookup 2 hit another End SID
   * - 13
     - ``DECAP_SL``
     - drop
     - a decapsulating SID with segments left
   * - 14
     - ``INNER_NH``
     - drop
     - ``srh_nh`` does not match the decapsulation (4 for End.DT4, 41 for End.DT6)
   * - 15
     - ``INNER_OUTSIDE``
     - slow
     - the inner header does not lie wholly within the window
   * - 16
     - ``INNER_BAD``
     - drop
     - the inner header fails its checks
   * - 17
     - ``INNER_OPTIONS``
     - slow
     - the inner IPv4 header has options

Decision procedure
~~~~~~~~~~~~~~~~~~

The verdict is the first rule below that applies. Sums and comparisons are on whole
numbers, never truncated to the width of a field (``plen`` + 40 = 65,560 does not equal a
length of 24). "Slow R" and "drop R" set the
disposition and reason ``R``. Unless a rule says otherwise the window leaves unchanged.

Before the lookups. Rules 1 to 5 leave verdict bits 31:8 at 0, and rule 6 sets only
``tlv`` = 3 among them:

1. The window's lane sampled ``tbl_ready`` low or its BIST running at any of the ten edges
   from the window's capture (lane edge 2) to lane edge 11: slow ``NOT_READY``.
2. ``version`` is not 6: drop ``BAD_VERSION``.
3. ``nh`` is not 43 or ``rtype`` is not 4: slow ``NOT_SRH``.
4. ``plen`` + 40 differs from ``hdr_meta[15:0]``, or ``srh_len`` is greater than ``plen``,
   or 2 x (``le`` + 1) is greater than ``hel``: drop ``BAD_LENGTH``.
5. ``sl`` is greater than ``le`` + 1: drop ``BAD_SL``.
6. The TLV walk is malformed: drop ``BAD_TLV``.

Lookup 1 keys on the key of ``da``. From here ``lookups`` is at least 1, ``hit1`` reports
lookup 1, ``tlv`` gives the TLV walk result, and ``index`` is that of the last action
that hit.

7. Lookup 1 misses: forward (the address is not local, transit).
8. Lookup 1 hits action ``A``. ``A`` is executed as set out under Executing an action,
   where "the next step" is step 9 for End and the inner check for End.DT4 and End.DT6.
9. End: if ``sl`` is 0, slow ``LOCAL``. If ``sl`` is greater than 5, slow
   ``SEG_OUTSIDE``. Otherwise lookup 2 keys on the key of ``seg[sl-1]`` (``lookups`` = 2,
   ``hit2`` reports it):

   a. miss: forward rewritten. ``da`` is replaced by ``seg[sl-1]`` (all 16 bytes) and
      ``sl`` by ``sl`` - 1. No other byte changes.
   b. hit action ``B``: ``B`` is executed as set out below, where "the next step" is
      slow ``CHAIN`` for End, and the inner check for End.DT4 and End.DT6 with
      ``sl`` - 1 in place of ``sl``.

Executing an action ``X``, in this order:

- behavior punt or reserved: slow ``POLICY``;
- ``X.hmac`` set and ``tlv`` = 0: drop ``HMAC_MISSING``;
- ``X.hmac`` set and ``tlv`` = 2: slow ``HMAC_UNKNOWN``;
- End.DT4 or End.DT6 with segments left not 0: drop ``DECAP_SL``;
- else the next step.

So the HMAC policy of every SID whose action is executed is applied, lookup 2's SID
included. With two lookups, ``A``'s checks come first.

Inner check, for End.DT4 (``T`` = 4) or End.DT6 (``T`` = 6), at ``inner_off``:

- ``srh_nh`` is not 4 (``T`` = 4) or 41 (``T`` = 6): drop ``INNER_NH``;
- ``inner_off`` + 20 (``T`` = 4) or ``inner_off`` + 40 (``T`` = 6) is greater than 128:
  slow ``INNER_OUTSIDE``;
- the inner version (high nibble of the first inner byte) is not ``T``: drop ``INNER_BAD``;
- IPv4 only: IHL (low nibble of the first inner byte) below 5: drop ``INNER_BAD``; above
  5: slow ``INNER_OPTIONS``;
- the inner length disagrees: drop ``INNER_BAD``. For IPv4 the total length (inner bytes 2
  and 3) must be at least 20 and equal ``plen`` - ``srh_len``, and for IPv6 the payload
  length (inner bytes 4 and 5) plus 40 must equal ``plen`` - ``srh_len``;
- IPv4 only: the ones' complement sum of the ten 16-bit words of the header, with the
  carries folded back in, is not 0xFFFF: drop ``INNER_BAD``;
- else decapsulated IPv4 or IPv6. The window leaves unchanged, so the next-hop stage
  finds the inner header at ``inner_off``.

Every table lookup of one window uses the table as it stands at that lookup's read
(section Table writes meeting lookups).

TLV walk
~~~~~~~~

The TLV area is bytes ``tlv_start`` up to ``tlv_end`` - 1. The walk sees only bytes below
128 and examines at most ``TLV_MAX_STEPS`` = 8 TLVs. In pseudo-code, with ``w[p]`` byte
``p`` of the window::

    p = tlv_start
    for step in 0 .. 7:
        if p >= tlv_end: return 0          # area ended, no HMAC TLV
        if p >= 128:     return 2          # the rest is outside the window
        if w[p] == 5:    return 1          # HMAC TLV
        if w[p] == 0:    p = p + 1         # Pad1
        else:
            if p + 1 >= 128:               return 2
            if p + 2 + w[p+1] > tlv_end:  return 3
            p = p + 2 + w[p+1]
    if p >= tlv_end: return 0
    return 2                               # more than eight TLVs

For example, a valid SRH with five segments (``le`` = 4) and an HMAC TLV has
``tlv_start`` = 128. Its walk returns 2, and a SID that requires HMAC sends it to the slow
path with ``HMAC_UNKNOWN`` rather than dropping it.

Worked examples
~~~~~~~~~~~~~~~

The table holds local End SID ``A``, local End.DT4 SID ``B`` and nothing for ``C``.

.. list-table::
   :header-rows: 1

   * - ``da``
     - ``sl``
     - segment list
     - verdict
     - data out
   * - ``C``
     - 1
     - ``seg[0]`` = ``A``
     - forward, ``lookups`` = 1
     - unchanged
   * - ``A``
     - 1
     - ``seg[0]`` = ``C``
     - forward rewritten, ``lookups`` = 2, ``hit1``
     - ``da`` = ``C``, ``sl`` = 0
   * - ``A``
     - 1
     - ``seg[0]`` = ``B``, inner IPv4 good
     - decapsulated IPv4, ``lookups`` = 2, ``hit1``, ``hit2``, ``index`` of ``B``
     - unchanged
   * - ``A``
     - 2
     - ``seg[1]`` = ``A``, ``seg[0]`` = ``C``
     - slow ``CHAIN``, ``lookups`` = 2
     - unchanged
   * - ``A``
     - 2
     - ``seg[1]`` = ``B``
     - drop ``DECAP_SL``, ``lookups`` = 2
     - unchanged
   * - ``B``
     - 0
     - inner IPv4 good
     - decapsulated IPv4, ``lookups`` = 1
     - unchanged
   * - ``A``
     - 6
     - ``le`` = 6
     - slow ``SEG_OUTSIDE``, ``lookups`` = 1
     - unchanged

A reduced SRH (``le`` = 1, ``sl`` = 2) carries the first segment only in ``da``. Lookup 1
keys on ``da`` and lookup 2 on ``seg[1]``, so it is handled like any other SRH.

APB registers
-------------

The APB slave has no wait states: ``apb_pready`` is high in every cycle in which the APB
domain is not in reset. A write takes effect at the end of its access phase.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x53524856
     - identifier
   * - 0x004
     - ``CONFIG``
     - R
     -
     - 3:0 ``LANES``, 15:8 ``LATENCY``
   * - 0x010 to 0x01C
     - ``ROW0`` to ``ROW3``
     - RW
     - 0
     - row staging, ``ROW0`` holds row bits 31:0 and ``ROW3`` bits 127:96. They may be
       written while ``BUSY`` is set, and the command in flight keeps the row that they held
       at its ``CMD`` write
   * - 0x020
     - ``CMD``
     - RW
     - 0
     - 1:0 opcode, 3:2 bank, 15:8 row address, 23:16 lane mask or counter number, 24 clear.
       A write starts the command. A read returns the fields of the last accepted value,
       with the other bits 0
   * - 0x024
     - ``STATUS``
     - R, W1C
     - 0
     - 0 ``BUSY``, 1 ``BIST``, 2 ``LOST`` (write 1 to clear), 3 ``CORE_RESET``
   * - 0x028
     - ``BIST_DONE``
     - R
     - 0
     - one bit a lane: the last BIST run has finished
   * - 0x02C
     - ``BIST_FAIL``
     - R
     - 0
     - one bit a lane: the last BIST run found a fault
   * - 0x030
     - ``READY``
     - R
     - 0
     - one bit a lane: the lane's table is declared ready
   * - 0x034
     - ``COUNT``
     - R
     - 0
     - the counter value taken by the last snapshot command, cleared by the APB reset and
       kept by the core reset

``BIST_DONE``, ``BIST_FAIL`` and ``READY`` show core-domain state through synchronizers.
The core reset clears them, and the APB reset does not. ``STATUS.BIST`` is set while any
lane's BIST runs.

Any other address, or a write to a read-only register, completes with ``apb_pslverr`` and
has no effect. Reads of unmapped addresses return 0.

Commands
~~~~~~~~

``CMD`` opcodes:

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - effect in the core domain
   * - 0
     - ``WRITE_ROW``
     - broadcast ``ROW0`` to ``ROW3`` to row address ``CMD[15:8]`` of bank ``CMD[3:2]`` in every lane
   * - 1
     - ``SET_READY``
     - the ready bit of lane ``i`` becomes ``CMD[16+i]``, except that a lane whose BIST is running stays not ready
   * - 2
     - ``BIST``
     - start BIST in each lane ``i`` with ``CMD[16+i]`` set, and clear those lanes' ready bits
   * - 3
     - ``SNAPSHOT``
     - copy drop counter ``CMD[20:16]`` into ``COUNT``, and clear the counter if ``CMD[24]`` is set.
       ``CMD[23:21]`` are ignored

A ``SET_READY`` changes the ready bits of all lanes at one ``clk`` edge. A command is
carried to the core domain by a handshake. ``STATUS.BUSY`` is set by the
write and cleared once the core domain has carried the command out. When ``BUSY`` reads 0
after a ``WRITE_ROW``, every lane has written the row. After a ``SNAPSHOT``, ``COUNT``
holds the value once ``BUSY`` reads 0. After a ``BIST``, ``STATUS.BIST`` is already set
when ``BUSY`` reads 0.

Errors
~~~~~~

A write to ``CMD`` completes with ``apb_pslverr``, and the command is not started, when:

- ``STATUS.BUSY`` is set;
- ``STATUS.CORE_RESET`` is set;
- the opcode is ``WRITE_ROW`` or ``SET_READY`` and ``STATUS.BIST`` is set (a table write
  during BIST would be overwritten by the test and could make a good macro fail);
- the opcode is ``WRITE_ROW`` and the bank is 3, or ``SNAPSHOT`` names a counter above 17.

A rejected write leaves ``CMD`` unchanged.

Table writes meeting lookups
----------------------------

At the lane, a row beat sampled at edge ``e`` is written into the macro at edge ``e`` + 1,
unless the lane reads its macros at that edge, in which case the write happens at
edge ``e`` + 2. A lane reads at most once in any four consecutive edges, so the deferred
write never waits twice. A lookup read at edge ``e`` + 1 sees the old row, and any read at
edge ``e`` + 2 or later sees the new row. A lane holds one beat, and the top never sends
beats closer than 4 cycles apart.

At the ports, a window sampled at a ``clk`` edge earlier than the ``apb_pclk`` edge at which
the setup phase of a ``WRITE_ROW`` begins uses the old row in both lookups. A window
presented 24 or more ``clk`` cycles after the end of the access phase uses the new row in
both. A window presented between those may use the old or the new row in each of its
lookups independently. A table write is never lost because of a lookup.

BIST
----

Each lane has a March C- controller for its three macros. ``BIST`` starts it in the lanes
of the mask. A ``BIST`` command for a lane whose run is still going restarts the run. The controller runs the elements ⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1),
⇓(r1, w0), ⇕(r0) over all 256 rows of the three macros together, with all-zero and all-one
rows, and compares every read with its expected row. A run takes 2,560 accesses, one
in each ``clk`` cycle, and ends with every row of the lane zero. ``BIST_DONE`` reads 1 at most
32 ``clk`` cycles and 6 ``apb_pclk`` cycles after those 2,560 cycles from the end of the
``BIST`` command's access phase. ``BIST_DONE`` is set at the end and ``BIST_FAIL`` is set if
any read differed. Both are cleared when a new run starts in that lane.

BIST is exclusive and destructive. While a lane's BIST runs (``STATUS.BIST``), that lane
performs no lookup and gives every window it takes the ``NOT_READY`` slow-path verdict.
A window in flight when the run starts gets that verdict too (rule 1). The run clears the
lane's ready bit, so the lane keeps giving ``NOT_READY`` after the run until software has
reloaded the table and set the bit again with ``SET_READY``. Row beats that reach a lane
during its run are ignored, and the APB side refuses them in any case.

Drop counters
-------------

There are 18 counters of 32 bits in the core domain, which saturate at 0xFFFFFFFF.
Counter 0 counts windows dropped at ingress (section Latency and throughput). Counter
``R`` for ``R`` from 1 to 17 counts results with reason ``R``. A counter is incremented in
the cycle after the result leaves ``res_*``.

``SNAPSHOT`` copies one counter at one ``clk`` edge. An increment at that edge is not in
the copy, and with clear set the counter restarts from that increment, so no event is lost
or counted twice across snapshots. A result presented after a ``clk`` edge earlier than the
``apb_pclk`` edge at which the setup phase of the ``SNAPSHOT`` write begins is in the copy.
A result presented 24 or more ``clk`` cycles after the end of its access phase is not.

Resets
------

Both resets are active low and may be asserted and released at any time. Each is taken
into its own domain through a two-flop synchronizer and is then a synchronous reset of
that domain's control state, because ASAP7 scan flops have no reset pin. Windows, results
and table contents are not reset.

Core reset, ``rst_n``. Let ``t`` be the first ``clk`` edge that samples ``rst_n`` low and
``r`` the first that samples it high again. The core domain is in reset at edges ``t`` + 3
to ``r`` + 2, and a register cleared by reset takes its reset value at those edges. So:

- ``res_valid`` is low after every edge from ``t`` + 3 to ``r`` + 2;
- a window sampled at edge ``s`` gets its result unless the core is in reset at some edge
  from ``s`` to ``s`` + ``LATENCY``;
- windows sampled at edges ``t`` + 3 to ``r`` + 2 are ignored, and the first window
  accepted again is one sampled at edge ``r`` + 3;
- the lane pointer, every lane's ready bit, BIST state and pending row beat, and every
  drop counter are cleared. A BIST run is abandoned. The table contents stay as they were
  (partly erased if a BIST run was abandoned), but the ready bits are clear, so every lane
  gives ``NOT_READY`` until ``SET_READY``.

In ``test_mode`` the two synchronizer stages are bypassed.

APB reset, ``apb_presetn``. The APB domain is in reset from the second ``apb_pclk`` edge
that samples it low until the second edge that samples it high. While it is in reset,
``apb_pready`` is low and no transfer completes. Every APB register takes its reset value.
Traffic continues, and the table, the ready bits and the counters are unchanged.

Each reset is also synchronized into the other domain. Both ends of the command handshake
are held in reset while either domain is in reset, so a reset of one domain alone never
replays a command:

- a core reset during a command clears ``BUSY`` and sets ``STATUS.LOST`` when a command was
  in flight. The command may have been carried out in every lane, in some of them or in
  none (a row may be written in some lanes only), and software repeats it before
  ``SET_READY``;
- an APB reset during a command abandons it on the APB side. The core domain carries out a
  command at most once, and only if it received it before the reset reached it;
- while ``STATUS.CORE_RESET`` is set, a write to ``CMD`` completes with ``apb_pslverr``.
  ``CORE_RESET`` is set within 4 ``apb_pclk`` cycles of ``rst_n`` falling and cleared within
  4 ``apb_pclk`` cycles of the core leaving reset. A ``CMD`` write in the first cycle after
  it reads 0 is accepted.

Minimum lengths. ``rst_n`` must be held low for at least 8 ``clk`` cycles and at least 4
``apb_pclk`` cycles. ``apb_presetn`` must be held low for at least 4 ``apb_pclk`` cycles and
at least 8 ``clk`` cycles. In functional use that is 40 ns for either, which covers the
synchronizers of both domains and the crossing of each reset into the other. Both may be
asserted together, in any order.

Lane ports
----------

The lane is hardened once and placed ``LANES`` times. Every port is synchronous to ``clk``
and registered on the top's side except ``scan_*`` and ``test_mode``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low, already synchronized
   * - ``in_valid``, ``in_data``, ``in_meta``
     - in
     - 1, 1024, 64
     - a window for this lane, high for one cycle; at most one every 8 cycles
   * - ``out_valid``, ``out_data``, ``out_meta``, ``out_verdict``
     - out
     - 1, 1024, 64, 32
     - the result, straight from the lane's output register
   * - ``tbl_wr_valid``, ``tbl_wr_bank``, ``tbl_wr_addr``, ``tbl_wr_data``
     - in
     - 1, 2, 8, 128
     - a row beat, high for one cycle
   * - ``tbl_ready``
     - in
     - 1
     - the lane's ready bit
   * - ``bist_start``
     - in
     - 1
     - start BIST, high for one cycle
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - BIST running, finished, found a fault
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the lane's four scan chains

The lane captures a window at the edge after ``in_valid`` is high (edge 2 of the
schedule) and presents ``out_valid`` for one cycle after edge 12, ten cycles after its
capture. ``out_data``, ``out_meta`` and ``out_verdict`` are valid in that cycle only. The
output register copies the window at edge 10, so ``out_data`` and ``out_meta`` change two
cycles before ``out_valid``. The verdict is decided at edge 11 and presented with the
rewrite after edge 12. The lane reads its macros at edge 4 for lookup 1 and, only when
lookup 2 is needed, at edge 8.
