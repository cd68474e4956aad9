==========================
Rastatt-PQD interface
==========================

The block ``pqd`` takes dictionary-encoded Parquet data pages of flat columns on a
64-bit AXI4-Stream at its west edge and sends the values that are present and
selected on a 256-bit AXI4-Stream at its east edge, each with its 16-bit page
offset. Firmware controls it over a 32-bit APB3 port on its own clock. This
document is the reference for verification: every rule that a test needs is
given here once. Release 3.0 has release 2.1's programming interface: the ID
0x5051_4403 and STATUS.HEADER_WAITING, with every rule that this document
gives for release 2.1 on.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - decode clock, 833 ps at SS (1.2 GHz); the 1.1 GHz part runs it at 909 ps
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asynchronous assertion

Each reset can be asserted at any time and for any length of at least two
cycles of its own clock. Functional registers see a synchronized copy of their
domain's reset, asserted and released on their own clock, so a reset that falls
close to a clock edge never reaches part of a register bank. The ports are gated
by the raw reset and released one cycle after the registers, so no port accepts
a transfer while the logic behind it is in reset.

Core reset alone
   ``s_axis_tready`` and ``m_axis_tvalid`` fall at once. All core state is
   cleared: CTRL reads 0 (input disabled, bitmap not ready), the dictionary is
   invalid, the counters and EVENTS are zero, and every page in flight is lost.
   A beat that was presented on the east port and not yet accepted is
   withdrawn, and a page cut by the reset never gets ``m_axis_tlast``. The
   bitmap contents are undefined until reloaded. After the reset the input
   stays closed until firmware writes CTRL.ENABLE, and firmware chooses there
   whether the input starts at a section boundary or first discards beats up to
   and including the next ``s_axis_tlast`` (CTRL.RESYNC). Beats that were
   accepted into the input buffer and not yet taken are lost with the rest.
APB reset alone
   The APB slave returns to idle and ``apb_pready``, ``apb_pslverr``,
   ``apb_irq`` and ``apb_prdata`` are low. Decoding goes on undisturbed, and
   the core registers keep their values. A write in progress when the APB reset
   asserts may or may not take effect.
Core reset seen from APB
   The core reset also reaches the APB domain through its own synchronizer.
   An access made while the core is in reset, or that a core reset overlaps,
   ends with ``apb_pslverr`` high, at every address (ID and addresses with no
   register included); a read that ends so returns 0, and such a write may or
   may not have taken effect. Two limits: an access that begins within two
   ``core_clk`` cycles after a core reset ends may also end with
   ``apb_pslverr``; and a core reset that begins less than three ``apb_clk``
   cycles plus three ``core_clk`` cycles before the ``apb_clk`` edge that ends
   an access may leave it without error, and the access then took effect
   before the reset.

Input stream
============

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``s_axis_tvalid``
     - 1
     - in
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - beat accepted when both are high at a ``core_clk`` edge
   * - ``s_axis_tdata``
     - 64
     - in
     - section bytes, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - 8
     - in
     - valid bytes of the last beat of a section
   * - ``s_axis_tlast``
     - 1
     - in
     - last beat of a section
   * - ``s_axis_tuser``
     - 2
     - in
     - section kind: 0 page header, 1 dictionary, 2 definition levels, 3 indices

``s_axis_tuser`` must be the same on every beat of a section. Every beat but
the last of a section carries eight bytes. On the last beat the number of valid
bytes is one more than the position of the highest set bit of ``s_axis_tkeep``
(0 when it is zero), counted from byte 0; bytes above are ignored. The source
may drop ``s_axis_tvalid`` between beats.

A page is a header followed by its level section (only when its level width is
not 0) and its index section. A dictionary section may come between pages.

Flow control
------------

An accepted beat enters a two-entry input buffer, and the block takes beats
from the head of the buffer in order. ``s_axis_tready`` is driven from
registers and never depends on the other input-stream ports. It is high in
every cycle in which all of the following hold:

- the core is out of reset and the port gate is open (see Clocks and resets),
- CTRL.ENABLE is 1,
- the input buffer holds at most one beat.

A beat that has to wait does so at the head of the buffer, not at the port.
The port therefore accepts the waiting beat and at most one beat after it,
and ``s_axis_tready`` is low from the cycle after that second acceptance until
the waiting beat is taken. It is high again in the cycle after the take. A
beat at the head is also held while the stage behind the buffer is full: a
page buffer that is full, or a queue of four page records that the decoders
have not finished. In a stream with neither waits nor such holds the buffer
holds one beat and ``s_axis_tready`` stays high, including at every section
change. How many pages the block takes in while the east port is held depends
on its queues and is not specified.

.. list-table::
   :header-rows: 1

   * - condition
     - ``s_axis_tready``
   * - section change whose first beat need not wait
     - unchanged
   * - header at the head while CTRL.BITMAP_READY is 0
     - low once the beat after the header is accepted; the header is taken in
       the first cycle in which the flag reads 1 and the stage behind the
       buffer has room, and ``s_axis_tready`` rises in the cycle after
   * - first dictionary beat at the head while a page is in flight
     - low once the beat after it is accepted; the beat is taken in the first
       cycle in which no page is in flight and the stage behind the buffer has
       room, and ``s_axis_tready`` rises in the cycle after
   * - beat at the head held by a full page buffer, or by four page records
       still queued for the decoders
     - low once the buffer holds two beats, high in the cycle after the head
       is taken
   * - CTRL.ENABLE written 0
     - low from the cycle in which CTRL reads the new value; no beat is taken
       from the buffer until ENABLE is 1 again
   * - CTRL.ENABLE written 1
     - high from the cycle in which CTRL reads the new value, if the buffer
       holds at most one beat
   * - core reset asserted
     - low in the same cycle, without a clock edge; the buffer is emptied
   * - core reset released
     - low until firmware sets CTRL.ENABLE, because the reset clears it

CTRL.RESYNC acts on beats as they are taken, so it also discards a beat that
was accepted before the write and still waits in the buffer. The rules below
for a beat that waits, for the checks of a header, and for a section that ends
a page apply to the beat at the head of the buffer.

Page header
-----------

One beat with ``s_axis_tlast`` high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 16:0
     - level_count
     - values in the page, 1 to 65,536
   * - 18:17
     - level_width
     - bit width of a definition level: 0, 1 or 2
   * - 20:19
     - max_level
     - the definition level of a present value
   * - 31:21
     - level_bytes
     - length of the level section in bytes, at most 1,024
   * - 63:32
     - reserved
     - ignored

A value is present when its definition level equals max_level. With a level
width of 0 the page has no level section and every value is present
(max_level and level_bytes are then ignored).

The header is checked when it is taken from the input buffer. The page is
dropped, and counted in PAGES_DROPPED, when level_count is 0 or over 65,536,
level_width is 3, level_bytes is over 1,024, or max_level is 0 or does not fit
in level_width bits (EVENTS.DROP_HEADER); or when the dictionary is not valid
(EVENTS.DROP_NO_DICT). A header that fails the field checks while the dictionary
is not valid sets DROP_HEADER only. A dropped page's beats are accepted and
discarded up to and including the last beat of its index section, or until a
header or dictionary section arrives in its place, which is then taken as
usual; a level section behind a dropped header of level width 0 is a section
outside a page. Nothing of a dropped page leaves the east port.

A header waits at the head of the input buffer while CTRL.BITMAP_READY is 0.

Dictionary section
------------------

Beat k carries dictionary entry k in all 64 bits (``s_axis_tkeep`` is
ignored). A dictionary has 1 to 512 entries. Its first beat clears
CTRL.BITMAP_READY and makes the dictionary invalid; its last beat makes it
valid, with STATUS.DICT_SIZE set to the number of entries. A section of more
than 512 beats writes the first 512, discards the rest, and leaves the
dictionary invalid (EVENTS.DICT_LARGE). The first beat of a dictionary
section waits at the head of the input buffer while a page is in flight.

Level and index sections
------------------------

Both sections hold the Parquet RLE/bit-packed hybrid encoding. The index
section starts with one byte that gives the index bit width; the level section
has no such byte and no length prefix, and its width is the header's
level_width. A run starts with an unsigned LEB128 header h of one to three
bytes.

- h even: an RLE run of h/2 copies of one value, which follows in
  ceil(width/8) bytes, little-endian; bits of those bytes above the bit width
  are ignored.
- h odd: a bit-packed run of h/2 groups of eight values, width bits each,
  packed from the least significant bit of the first byte; it takes
  (h/2) x width bytes.

A run header of more than three bytes ends its section and sets
EVENTS.MALFORMED. A run of zero values is allowed. A run must end within its
section; the values of a run that the section's end cuts short are undefined,
but later pages are not affected.

The page uses exactly level_count levels. Levels left over at the end of the
level section (the padding of a last bit-packed group, for instance) are
discarded, and so are indices left over after the last present value. The
index section's run headers are parsed as its bytes arrive, before the page's
present count is known, so a run header of more than three bytes among the
indices left over after the last present value (the whole index section of a
page without present values) also sets EVENTS.MALFORMED. A page without present
values ends, and leaves flight, once its levels are decoded; its index section
still follows and is only parsed.
Levels after the page's last level are not parsed and set no event. An index
width of 0 gives index 0 to every present value, and the rest of the section is
ignored. An index width over 9 discards the rest of the index section and sets
EVENTS.INDEX_WIDTH; the page's present values then find the section ended
(EVENTS.INDICES_SHORT). In both cases the rest of the section is not parsed and
sets no EVENTS.MALFORMED.

A level section longer than level_bytes has its extra bytes discarded
(EVENTS.LEVEL_LENGTH; a shorter one sets it too). A missing level section sets
EVENTS.LEVELS_SHORT and not LEVEL_LENGTH, also when level_bytes is not 0.

A page ends early when its level section ends before level_count levels
(EVENTS.LEVELS_SHORT), or when a present value finds the index section ended
(EVENTS.INDICES_SHORT). The values decoded up to that point are sent, the page
gets ``m_axis_tlast`` as usual, and beats already sent stand. A section that
arrives where the page expects another kind ends the page's missing sections
as empty, so the page ends early. This happens when the section's first beat
reaches the head of the input buffer, even while that beat waits there (a
dictionary beat behind a page in flight, for instance), and the page stays
ended if CTRL.RESYNC then discards the beat. A level or index section outside a
page is discarded (EVENTS.MALFORMED).

Filtering
---------

Each present value looks up its index in the dictionary and in the 512-bit
filter bitmap. It is sent when its bitmap bit is 1. An index at or above
STATUS.DICT_SIZE drops the value and sets EVENTS.INDEX_RANGE.

Output stream
=============

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``m_axis_tvalid``
     - 1
     - out
     - beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - beat accepted when both are high at a ``core_clk`` edge
   * - ``m_axis_tdata``
     - 256
     - out
     - four 64-bit values, value k in bits 64k+63:64k
   * - ``m_axis_tuser``
     - 64
     - out
     - their page offsets, offset k in bits 16k+15:16k
   * - ``m_axis_tkeep``
     - 32
     - out
     - bits 8k+7:8k are all ones when value k is present
   * - ``m_axis_tlast``
     - 1
     - out
     - last beat of a page

A page offset is the value's position among the page's level_count values,
nulls included, from 0. Values leave in page order. A beat holds one to four
values packed from value 0 up, so ``m_axis_tkeep`` is a run of ones from bit 0.
The data, offset and keep bits of absent values are 0, and all of
``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tkeep`` and ``m_axis_tlast`` are 0
while ``m_axis_tvalid`` is low. Once presented, a beat is held unchanged until
it is accepted (a core reset aside).

A beat never holds values of two pages. The last beat of every page that is
not dropped has ``m_axis_tlast``; a page with no value to send gives one beat
with ``m_axis_tkeep`` all zero and ``m_axis_tlast`` high. Any page that sends
values may also end with such an empty beat after the beat of its last value,
because that value has to leave within the latency bound before the page's end
is known.

A beat is sent with fewer than four values only at a page's end, or when its
oldest value would otherwise wait beyond the latency bound. With
``m_axis_tready`` high, every value leaves the east port at most six cycles
after its index is loaded into its lane's gather address register.

Throughput
----------

With ``m_axis_tready`` held high and an input that is never empty, the block
sustains four values a cycle (three with LANES = 3) over pages whose level and
index runs are four or more values long, whose values are all present and
selected, and whose sections need at most one input beat for every four
values; a stream of pages of fewer than 256 values is measured from its third
page. The figure
``values_per_cycle`` is the number of values leaving the east port divided by
the cycles from the first to the last beat of the measured pages, both
included.

Control port
============

APB3, 32-bit, on ``apb_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
   * - ``apb_paddr``
     - 12
     - in
   * - ``apb_pwdata``
     - 32
     - in
   * - ``apb_prdata``
     - 32
     - out
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out
   * - ``apb_irq``
     - 1
     - out

An access to a register in the core domain crosses to ``core_clk`` and back
by a request and acknowledge handshake, so ``apb_pready`` stays low for several
APB cycles. ``apb_prdata`` and ``apb_pslverr`` are 0 except in the cycle in
which ``apb_pready`` is high. ``apb_paddr`` bits 1:0 are ignored. An address
with no register reads 0 and ignores writes, with no error; so do writes to
read-only registers. Register bits that the tables below do not list read 0.

``apb_irq`` is high while any bit of EVENTS & IRQ_ENABLE is 1, at most three
``apb_clk`` cycles and one ``core_clk`` cycle behind the registers.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x000
     - ID
     - RO
     - revision: 0x5051_4403 in releases 2.1 and 3.0, 0x5051_4402 in
       releases 1.1 and 2.0, 0x5051_4401 in release 1.0
   * - 0x004
     - CTRL
     - RW
     - control, below
   * - 0x008
     - STATUS
     - RO
     - state, below
   * - 0x00C
     - EVENTS
     - W1C
     - sticky events, below
   * - 0x010
     - IRQ_ENABLE
     - RW
     - bits 10:0 enable the EVENTS bits onto ``apb_irq``
   * - 0x014
     - PAGES_DONE
     - RO
     - pages ended (early ends included), 32 bits, wraps
   * - 0x018
     - PAGES_DROPPED
     - RO
     - pages dropped at their header, 32 bits, wraps
   * - 0x01C
     - VALUES_SENT
     - RO
     - values accepted at the east port, 32 bits, wraps
   * - 0x020
     - VALUES_FILTERED
     - RO
     - values dropped by their filter bitmap bit, 32 bits, wraps (release 1.1
       on; release 1.0 has no register here and reads 0)
   * - 0x100 to 0x13C
     - BITMAP0 to BITMAP15
     - WO
     - filter bitmap: bit j of BITMAPw selects dictionary entry 32w + j; reads 0

Every register but ID is in the core domain and is cleared by the core reset.

VALUES_FILTERED counts the present values of pages that were not dropped whose
index is below STATUS.DICT_SIZE and whose filter bitmap bit is 0. Nulls, values
dropped for their index (EVENTS.INDEX_RANGE), the values of dropped pages and
beats discarded by CTRL.RESYNC are not counted. Up to four values can be
filtered in one cycle, so the count can rise by up to four per core cycle. A
value is counted once, whether or not the east port stalls, and no later than
the cycle in which EVENTS.PAGE_DONE is set for its page, so a read after
PAGE_DONE has been seen includes every value of that page. Like the other
counters, a read returns the count as it stood before the core cycle in which
the read is executed; seen from the APB port, a read and a count that meet may
give the value from before or after the count.

.. list-table:: CTRL
   :header-rows: 1

   * - bit
     - name
     - description
   * - 0
     - ENABLE
     - the input accepts beats only while 1
   * - 1
     - RESYNC
     - write 1 to discard input beats up to and including the next
       ``s_axis_tlast``; reads 1 until that beat has been discarded
   * - 2
     - BITMAP_READY
     - set by firmware when the bitmap is loaded; cleared by firmware or by
       the first beat of a dictionary section; a page header waits while 0

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - description
   * - 0
     - DICT_VALID
     - the dictionary is valid (0 from the first beat of a dictionary section
       until its last, and after DICT_LARGE)
   * - 1
     - PAGE_IN_FLIGHT
     - some page is in flight
   * - 2
     - HEADER_WAITING
     - a page header waits at the head of the input buffer because
       CTRL.BITMAP_READY is 0 (release 2.1 on; earlier releases read 0)
   * - 25:16
     - DICT_SIZE
     - entries of the valid dictionary, 0 while invalid

A page is in flight from the cycle in which its header is taken from the input
buffer until its last value has left the gather lanes. A dropped page is never
in flight.

HEADER_WAITING is 1 in a core cycle in which the head of the input buffer holds
a beat marked as a page header where a page may start, no RESYNC discard runs
and CTRL.BITMAP_READY is 0. It is 0 while the head holds no beat, while a
RESYNC discard is armed or runs (from the core cycle in which the RESYNC write
is executed, also while ENABLE is 0), from a core reset until a header reaches
the head again, and in the cycle in which the header is taken. CTRL.ENABLE does not enter it: a header
that waits while ENABLE is 0 still reads 1 while BITMAP_READY is 0. A STATUS
read returns the bit as it stands in the core cycle in which the read is
executed.

.. list-table:: EVENTS (write 1 to clear)
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - PAGE_DONE
     - a page that was not dropped has ended; PAGE_DONE is set, and
       PAGES_DONE counts the page, in the same core cycle, no later than the
       cycle in which the page's last beat is accepted
   * - 1
     - DROP_HEADER
     - a page was dropped for its header fields
   * - 2
     - DROP_NO_DICT
     - a page was dropped because the dictionary was not valid
   * - 3
     - LEVELS_SHORT
     - a page's level section ended before level_count levels
   * - 4
     - INDICES_SHORT
     - a present value found its page's index section ended
   * - 5
     - INDEX_WIDTH
     - an index section gave a width over 9
   * - 6
     - INDEX_RANGE
     - an index at or above DICT_SIZE dropped a value
   * - 7
     - DICT_LARGE
     - a dictionary section had more than 512 entries
   * - 8
     - LEVEL_LENGTH
     - a level section's length differed from the header's level_bytes
   * - 9
     - MALFORMED
     - a run header of more than three bytes, or a section outside a page
   * - 10
     - BITMAP_REJECTED
     - a bitmap write was refused

A bitmap write is accepted only while CTRL.BITMAP_READY is 0 and no page is in
flight. Otherwise it ends with ``apb_pslverr``, changes nothing, and sets
EVENTS.BITMAP_REJECTED.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bitmap write while a page is in flight, or while BITMAP_READY is 1
     - refused with ``apb_pslverr``; the bitmap is unchanged
   * - dictionary section while a page is in flight
     - its first beat waits at the head of the input buffer until no page is
       in flight
   * - page header while BITMAP_READY is 0
     - the header waits at the head of the input buffer; it is taken in the
       first cycle in which the flag reads 1
   * - firmware clears BITMAP_READY while a header waits
     - the header keeps waiting; pages taken earlier keep the old bitmap
   * - first dictionary beat and a firmware write of BITMAP_READY = 1 in the
       same core cycle
     - the flag ends cleared
   * - an event and its W1C clear in the same core cycle
     - the event bit ends set
   * - counter read while it counts
     - the value from before or after the count; the order is free
   * - APB access and a core reset
     - ``apb_pslverr`` at every address; a read returns 0 and a write may or
       may not have taken effect. An access that begins within two
       ``core_clk`` cycles after the reset ends may also get it; a reset that
       begins less than three ``apb_clk`` cycles plus three ``core_clk``
       cycles before the edge that ends the access may leave it without
       error, and the access then took effect before the reset
   * - APB access and an APB reset
     - the access is abandoned; a write may or may not have taken effect
   * - core reset while a page is leaving the east port
     - ``m_axis_tvalid`` falls at once; the page never gets ``m_axis_tlast``
   * - core reset during a dictionary section
     - the dictionary is invalid until a complete one is loaded
   * - RESYNC written while ENABLE is 0
     - the discard is armed and runs once the input is enabled
   * - RESYNC written while a page's section is under way
     - the discard leaves the rest of that page's values and events
       undefined; the page still ends with ``m_axis_tlast``, and later pages
       are not affected
   * - STATUS read in the core cycle in which a waiting header is taken
     - HEADER_WAITING reads 0 (release 2.1 on)
   * - core reset while a header waits
     - the input buffer is emptied, and HEADER_WAITING reads 0 from the first
       STATUS read after the reset until a header reaches the head again
   * - RESYNC written while a header waits
     - HEADER_WAITING reads 0 from the core cycle in which the write is
       executed; the header is discarded, at once if ENABLE is 1, or else
       once the input is enabled
   * - one CTRL write that clears ENABLE and sets RESYNC while a beat waits
     - ENABLE is still 1 in the cycle in which the write is executed, so the
       waiting beat is discarded in that cycle; a header, which is its own
       last beat, ends the discard there and CTRL.RESYNC reads 0. If the
       stages behind hold the input in that cycle, the beat is not taken, and
       the armed discard acts on it once the input is enabled again
   * - ENABLE written 0 while a header waits
     - the header stays at the head, and HEADER_WAITING stays 1 while
       BITMAP_READY is 0
   * - APB reset while a header waits
     - the core domain is not reset, so the header keeps waiting and
       HEADER_WAITING reads 1 once the APB port is out of reset

Test ports
==========

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``scan_mode``
     - 1
     - 0 in functional use; 1 bypasses the reset synchronizers for test
   * - ``scan_en``
     - 1
     - 0 in functional use; 1 shifts the scan chains and opens every clock gate
   * - ``scan_in``
     - 9
     - chain inputs: 0 to 7 on ``core_clk``, 8 on ``apb_clk``
   * - ``scan_out``
     - 9
     - chain outputs, 0 in the RTL until the chains are stitched

``scan_mode`` and ``scan_en`` must be 0 in functional use. In scan shift both
are 1 and both clocks run at 10 ns.
