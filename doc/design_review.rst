=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported faults with a failing case. A
second reading of the plan added the cases R2-1 to R2-6. The plan and the
interface document have been changed for every accepted finding. Each row
names the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - high
     - The page buffers had no occupancy control. Long east backpressure
       during a 9-bit bit-packed run let the writer wrap onto unread index
       words, and a full 1 KB level section of the next page overwrote levels
       still needed.
     - Each buffer is a ring with write and read pointers. The input stalls
       while the target buffer is full, and decoders read only words written
       at least a cycle earlier.
     - bench ``test=backpressure``
   * - DR-2
     - high
     - The padding of the last bit-packed group shifted every index of the
       next page, runs that fell short hung the block, and width 0 was not
       covered.
     - The header's level count ends the page, and the leftover levels and
       indices are discarded up to each section's end mark. A short section
       ends the page early (see R2-2). Index width 0 gives index 0, and level
       width 0 makes every value present.
     - bench ``test=random``, ``test=directed``, ``test=limits``
   * - DR-3
     - high
     - A bitmap load takes about 1 us of APB writes, and nothing held the
       first page of a column chunk, so it was filtered with the previous
       chunk's bitmap.
     - A dictionary section clears the bitmap-ready flag and the next header
       waits until firmware sets it. Bitmap writes while a page is in flight
       end with PSLVERR, and dictionary writes wait for pages in flight.
     - bench ``test=dict``
   * - DR-4
     - medium
     - Compaction had no page-end mark, so a page's tail shared a beat with
       the next page, and a remainder of three could not hold a tail and the
       next group.
     - Each issue group carries a page-end bit, a page that ends on nulls
       issues an empty group, and the remainder holds four values and can
       raise the stall.
     - bench ``test=random`` (the bench checks that no beat mixes pages)
   * - DR-5
     - high
     - With full beats only, a filter that kept one value in four made the
       first survivor wait eight cycles from the gather address register.
     - Compaction emits at four values, when its oldest value has waited a
       cycle, or at a page end.
     - bench ``test=latency``; ``make check-latency`` measures 6 cycles at
       keep rates of 100%, 25% and 1%
   * - DR-6
     - high
     - LANES was chosen by whichever count lay nearer the estimate.
     - LANES is 4; three lanes only if the placed four-lane block is more than
       25% over 50,000 instances and three lanes come nearer.
     - first synthesis at both settings (runs record)
   * - DR-7
     - medium
     - The drawn core held the planned cells at 43.5%, not 52%.
     - The outline is derived from the first synthesis's area, and the
       regions scale with the measured width.
     - floorplan run and the floorplan check in CI
   * - DR-8
     - medium
     - The cell ceiling of 100,000 lets a netlist three times the plan pass.
     - No change: the ceiling is twice the planned size, because synthesis
       settings alone move the count by half. The planned 50,000 instances are
       tracked in every run.
     - runs table
   * - DR-9
     - high
     - A core reset in mid-dictionary made the next beat look like the start
       of a dictionary; a reset mid-section read a data byte as the index
       width; the cut east page never got tlast.
     - Ports are gated by the asynchronously asserted reset. After a core
       reset the input is closed until firmware enables it, optionally with a
       discard through the next tlast (see R2-5). The dictionary and bitmap
       are invalid until reloaded, and the interface document states what
       the east side sees.
     - bench ``test=resets``
   * - DR-10
     - high
     - In func mode the scan ports had no budget, so each scan output was an
       unconstrained endpoint.
     - Scan ports are false paths in func because they carry no functional
       data; scan_en and scan_mode are held by case analysis in both modes.
     - early sign-off run in both modes in CI
   * - DR-11
     - medium
     - A core reset during an APB read ended it OKAY with cleared data, and a
       write could be performed after the reset.
     - The core reset reaches the APB domain through its own synchronizer, and
       any access that overlaps it ends with PSLVERR; such a write may or may
       not have taken effect.
     - bench ``test=apbcore``
   * - R2-1
     - high
     - A 16-entry index descriptor queue that stalls the input starves the
       lanes at every page change: back-to-back pages of 4,000 values with
       2-bit bit-packed levels (126 beats) and index runs of four reach only
       about 3.6 values a cycle.
     - Neither prepass stalls the input. Each reads its stream through the
       buffer's read port in free cycles, so a full queue only makes it fall
       behind the writer, and the index buffer, not the queue, carries the
       work across the page change.
     - bench ``test=workload``
   * - R2-2
     - high
     - A page with too few indices could not be detected at tlast, because
       the present count is not known there; it hung or took the next page's
       indices.
     - Each decoder passes an end mark after its section. A present level that
       meets the index end mark ends the page with tlast and sets
       INDICES_SHORT; beats already sent stand.
     - bench ``test=directed``
   * - R2-3
     - high
     - The header did not say which definition level means present, so a
       width of 2 could not tell a maximum of 2 from 3.
     - The header carries max_level, and a value is present when its level
       equals it.
     - bench ``test=directed``, ``test=random``
   * - R2-4
     - medium
     - Firmware changing the bitmap of the same dictionary could have a page
       filtered with half of the old bitmap and half of the new.
     - Firmware can clear bitmap-ready, which holds the next header, and
       bitmap writes are accepted only while the flag is clear and no page is
       in flight.
     - bench ``test=dict``
   * - R2-5
     - high
     - The rule to discard through the next tlast after a core reset threw
       away the first dictionary after power-up.
     - After a core reset the input stays closed until firmware sets
       CTRL.ENABLE, with or without CTRL.RESYNC.
     - bench ``test=resets``
   * - R2-6
     - high
     - The asynchronous assertion of a reset reached synchronously reset
       registers inside their setup window, so part of an APB write request
       could be captured.
     - Functional registers take a copy of the reset that is asserted and
       released through two flip-flops; only the port gates use the raw
       reset, and they release last.
     - crossings check at sign-off (r07 found the raw reset still reaching
       the input's registers through the gated ready; mended, and r09
       passes); bench ``test=resets``
