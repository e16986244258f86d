=============================
Aardwolf-ADVB specification
=============================

Aardwolf-ADVB is a five-source ARINC 818 (ADVB) interleaving transmitter for a
mission-display video concentrator. It takes five 24-bit RGB sources from the
capture front end, stores each line in an on-chip line slot, and sends every
line as two Fibre Channel frames on one 4.25 GBd link. The frames of the five
sources are interleaved in deadline order, and each source is held to a
programmed share of the link.

The block is one flat level, ``aardwolf_advb``, in IHP SG13G2. It holds an
estimated 30,000 standard-cell instances and 15 two-port SRAM macros
(``RM_IHPSG13_2P_1024x32_c2_bm_bist``). Its link side runs at 106.25 MHz and
sends one 32-bit word per cycle to the FC-1 encoder in the SerDes PCS.

The ports, the registers and the word formats at the ports are given in
*Aardwolf-ADVB interface*. How the block is placed in the chip is given in
*Aardwolf-ADVB integration notes*.


Function
========

1. Each source delivers pixels with ``valid``, ``sol`` (start of line) and
   ``sof`` (start of frame) on the pixel clock ``clk_pix``.
2. Each source has an ingest unit. It checks the framing, packs four pixels
   into three 32-bit words and writes the line into one of its three line
   slots. A 1,280-pixel line fills 960 words.
3. A line slot is one 1024 x 32 two-port SRAM. It is written on ``clk_pix``
   (port A) and read on ``clk_link`` (port B), so the slot itself absorbs the
   offset between the two clocks.
4. Every completed line posts two frame descriptors, frame A and frame B, into
   a shared deadline table. The table keeps its entries in deadline order.
5. The scheduler picks the earliest-deadline line whose source holds enough
   credit. Credit refills every line time by a programmed share, so the link
   budget is never exceeded.
6. The frame builder sends the line's two frames back to back. Each frame
   carries start-of-frame, the Fibre Channel header, the container header on a
   container's first frame, half of the line's payload, CRC-32, end-of-frame
   and the minimum idles.
7. Configuration, status and a March memory BIST over all 15 macros sit behind
   a 32-bit AXI4-Lite slave.

A container is one video frame of a source. It is ``ACTIVE_HEIGHT`` lines
long, and the ARINC 818 standard carries it as a Fibre Channel sequence
that starts with SOFi3 and ends with EOFt.


Data flow
=========

1. Pixels enter on the west edge. The ingest unit of source *n* packs them and
   writes the words at addresses 0 to *N* - 1 of a free slot, where *N* is the
   line's word count (3/4 of the active width).
2. At the second ``clk_pix`` edge after the edge that takes the line's last
   pixel at the pins, the ingest unit raises the slot's full flag and holds
   the line's metadata stable beside it. The metadata is the active
   width in units of 8 pixels, the line number within the container and the
   flags ``first``, ``last`` and ``close_prev``.
3. The full flag crosses to ``clk_link`` through a two-stage synchroniser. In
   the cycle after it sees the flag rise, the poster copies the metadata into
   its own per-slot store.
4. The poster stamps the line's deadline and writes frames A and B into the
   deadline table as one pair in one cycle.
5. When the frame builder asks for a line, the scheduler removes the first
   eligible frame A and its frame B from the table and debits the source's
   credit by the line's cost, all in one cycle.
6. The builder reads the slot through the read-capture register at the
   macro's pins and the two-stage read multiplexer, and sends the frames to
   ``pcs_txd`` and ``pcs_txk``.
7. When frame B's last payload word has been read, the builder releases the
   slot. The poster raises the slot's free flag, which crosses back to the
   ingest unit and completes the handshake.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Unit (instances)
     - Clock
     - Function
   * - ``advb_ingest`` (``u_ingest0`` to ``u_ingest4``)
     - pix
     - Checks ``sof``, ``sol`` and ``valid`` framing, packs 4 pixels into 3
       words, writes the line into a free slot through port A, raises the
       slot's full flag with its metadata, and counts posted, dropped and
       malformed lines and framing errors.
   * - ``advb_slot`` (``u_slot_<n>_<k>``, *k* = 0 to 2)
     - pix, link
     - Wraps one SRAM (``u_sram``). Port A writes, port B reads, and the BIST
       ports are driven by ``u_mbist``. It holds the 32-bit read-capture
       register ``rdata_q`` on ``B_DOUT``.
   * - ``advb_poster`` (``u_poster``)
     - link
     - Takes completed slots in arrival order, stamps deadlines, posts each
       line as a pair, keeps the per-slot metadata for the builder and runs
       the link side of the slot handshake.
   * - ``advb_deadline_table`` (``u_table``)
     - link
     - ``TABLE_DEPTH`` entries kept in deadline order. One pair insert and one
       pick per cycle.
   * - ``advb_scheduler`` (``u_sched``)
     - link
     - Per-source credit and eligibility, refill, the pick of the first
       eligible frame A, and the grant of frame A and then frame B to the
       builder.
   * - ``advb_frame_builder`` (``u_fb``)
     - link
     - Sends idles, delimiters, headers, payload and CRC-32 as 32-bit words
       with K flags, registered at the ports.
   * - ``advb_readmux`` (``u_rdmux``)
     - link
     - Selects one of the 15 capture registers in two registered stages, a
       per-source 3-to-1 and a 5-to-1 at the inner corner.
   * - ``advb_axil``, ``advb_csr`` (``u_axil``, ``u_csr``)
     - axi
     - AXI4-Lite slave and the register file.
   * - ``advb_mbist`` (``u_mbist``)
     - link
     - March C- and checkerboard test of all 15 macros at once, per-macro
       fail flags and the first failing address.
   * - ``advb_clkrst`` (``u_clkrst``)
     - all
     - Reset synchronisers and their test bypass.

Synchronisers (``advb_sync2``, ``advb_sync_reset``), clock gates
(``advb_clock_gate``, which holds ``sg13g2_slgcp_1``) and the SRAM
(``advb_slot``) are used only through these wrappers.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - ``clk_link``
     - Port, from the SerDes PCS
     - 9.411 ns (106.25 MHz)
     - 0.283 / 0.050 ns
   * - ``clk_pix``
     - Port, from the capture front end, asynchronous to ``clk_link``
     - 13.468 ns (74.25 MHz)
     - 0.405 / 0.050 ns
   * - ``clk_axi``
     - Port, ``clk_link`` / 2 from the chip's clock unit, the same net that
       clocks the AXI fabric
     - 18.822 ns (53.125 MHz)
     - 0.565 / 0.050 ns
   * - Scan shift
     - All three clock ports, driven by the tester
     - 40 ns (25 MHz)
     - 1.200 / 0.050 ns

1. ``clk_axi`` is synchronous to ``clk_link``. The SDC declares it on its port
   as a clock generated from ``clk_link`` divided by 2, and every path between
   the two clocks is timed. No path between them is excepted.
2. The two clock ports may arrive offset from each other by at most 0.3 ns in
   either direction. This is an integration limit. The SDC applies it as
   inter-clock setup and hold uncertainty between ``clk_link`` and
   ``clk_axi``, in both directions, in the func and bist modes.
3. The tree builder builds the ``clk_axi`` tree from its own port. Its
   insertion delay is matched to the ``clk_link`` tree's within 150 ps at the
   slow corner.
4. Timing targets hold at the slow corner (``slow_1p08V_125C``) with 5% OCV,
   early and late, on cells and nets. Hold is also met at the fast corner
   (``fast_1p32V_m40C``). The SRAM's fast view, ``fast_1p32V_m55C``, is
   mapped to the fast corner by name. Power and IR drop are analysed at the
   typical corner (``typ_1p20V_25C``).

The block has three modes. Each has its own SDC.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Conditions
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0, the functional clocks.
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1, every clock at 40 ns.
   * - bist
     - The functional clocks, with the BIST enable held at 1 by case analysis
       on the output pin of its register.


Reset
=====

1. ``rst_n`` is the block's only reset. It is active low and asserted
   asynchronously.
2. ``u_clkrst`` makes three resets from it, ``rst_link_n``, ``rst_pix_n`` and
   ``rst_axi_n``. Each is released through a two-stage synchroniser in its own
   clock, so each domain leaves reset 2 or 3 cycles of its own clock after
   ``rst_n`` rises.
3. ``rst_n`` must stay low for at least 100 ns, with all three clocks
   running.
4. In ``test_mode`` each of the three resets equals ``rst_n``, so scan
   controls reset.

The minimum length follows from what a reset must clear. Assertion is
asynchronous, so every register with a reset is cleared within nanoseconds
of ``rst_n`` falling, and so are the flags and synchronisers of every
handshake between clocks, on both sides. What remains clears only on clock
edges. Every clock-gate latch must see one low phase of its clock. An SRAM
access that started on the edge before ``rst_n`` fell must end, which takes
one cycle of its clock. Data registers without a reset are allowed only
behind a valid bit that has one, in chains of at most four stages, and such
a chain must be loaded through once. In the slowest clock, ``clk_axi``, four
stages and a low phase take 4 x 18.822 + 9.411 = 84.7 ns. 100 ns covers it
with 15 ns to spare, and it is at least 5 cycles of ``clk_axi``, 7 of
``clk_pix`` and 10 of ``clk_link``.

No port accepts a transfer while the logic behind it is in reset. What the
ports show during and after reset is given in *Aardwolf-ADVB interface*,
section Reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Clears
   * - ``rst_axi_n``
     - The AXI slave, every register to its reset value, the shadow
       registers, and the AXI side of the configuration and snapshot
       handshakes.
   * - ``rst_pix_n``
     - The ingest units: framing state, slot full flags, metadata, the
       pixel-side copy of the source configuration (source disabled), the
       counters, and the pixel side of every handshake.
   * - ``rst_link_n``
     - The time base ``now``, the poster's store and slot free flags, the
       deadline table (empty), credits and the settings in force, the
       builder, the read multiplexer and the BIST controller.

The three resets are asserted together by ``rst_n``, so no domain can be reset
alone from outside the block. They are released separately. Because every
rising edge of ``clk_axi`` is also one of ``clk_link``, ``rst_link_n`` rises
no later than ``rst_axi_n``, so a register write never reaches the link side
while it is still in reset. ``clk_pix`` is asynchronous, so the pixel domain
can leave reset before or after the AXI domain. This is safe because the
configuration handshake is a level request that the ingest unit answers once
it leaves reset, and because every source starts disabled.


Clock-domain crossings
======================

Between ``clk_pix`` and ``clk_link`` only the following signals cross. Every
single-bit crossing uses ``advb_sync2``.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Direction
     - Protocol
   * - Slot full flag, one per slot
     - pix to link
     - Four-phase handshake with the free flag. The line's metadata is held
       stable while the flag is high and is read only after the flag has
       been synchronised (qualified).
   * - Slot free flag, one per slot
     - link to pix
     - Rises when the link has read the line's last word from the macro, a
       few cycles before it leaves the port, or discarded it in a BIST
       flush. Falls when the link sees the full flag low. The slot is free
       again when the ingest unit sees the free flag low.
   * - ``bist_req``, ``bist_ack``, one pair per source
     - link to pix, pix to link
     - Level request and acknowledge.

Between ``clk_axi`` and ``clk_pix``, per source, two four-phase handshakes
cross.

1. Configuration (``ENABLE``, ``ACTIVE_WIDTH``, ``ACTIVE_HEIGHT``). The
   register file holds the values stable while its request is high. The
   ingest unit takes them and applies them at the source's next ``sof``.
2. Status snapshot. The ingest unit holds its four counters stable while its
   acknowledge is high. A counter read returns a snapshot at most 64
   ``clk_axi`` cycles old.

Between ``clk_axi`` and ``clk_link`` there are no synchronisers, because the
clocks are synchronous and the paths are timed. Two rules hold on these
paths.

1. The link side reads configuration registers directly. Settings that must
   change together (``SHARE`` and ``LINE_TIME``) go through shadow registers
   and a commit.
2. A pulse from the AXI domain lasts two ``clk_link`` cycles, and the link
   side acts on it once. An event from the link domain that the AXI domain
   must see is held for at least two ``clk_link`` cycles, or kept as a sticky
   bit, because only every other ``clk_link`` edge is a ``clk_axi`` edge.

No other signal crosses between clocks.


Frame formats
=============

A line of *N* words (*N* = 3/4 of the active width) leaves as two frames.
Frame A carries words 0 to *N*/2 - 1, frame B words *N*/2 to *N* - 1. Each
frame is sent in this order.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Words
     - Sent
   * - Start of frame
     - 1
     - Every frame
   * - Fibre Channel header
     - 6
     - Every frame
   * - Container header
     - 22
     - Frame A of a line marked ``first``
   * - Payload
     - *N*/2
     - Every frame except a close frame
   * - CRC-32
     - 1
     - Every frame
   * - End of frame
     - 1
     - Every frame
   * - IDLE
     - at least ``MIN_IDLE``
     - After every frame

1. The start of frame is SOFi3 on a container's first frame and SOFn3 on
   every other frame.
2. The end of frame is EOFt on a container's last frame (frame B of a line
   marked ``last``) and on every close frame, and EOFn on every other frame.
3. A close frame ends a container of the source that is open at the port
   (below, Containers at the port). It has a header but no container header and no payload. It is
   sent before frame A of the source's next delivered line that carries
   ``first`` or ``close_prev``, and only while that source's container is
   open.
4. ``MIN_IDLE`` is 6 after reset and can be set from 6 to 12.
5. The word encodings, header fields, container header and CRC are given in
   *Aardwolf-ADVB interface*, section Frame format.

A line's length at the port, from frame A's start of frame to the end of
frame B's minimum idles, with ``MIN_IDLE`` unchanged during the line, is

   2 x (9 + ``MIN_IDLE``) + *N* + 22 if the line is a container's first,

   2 x (9 + ``MIN_IDLE``) + *N* otherwise.

For a 1,280-pixel line (*N* = 960) this is 990 and 1,012 link cycles at
``MIN_IDLE`` = 6, and 1,002 and 1,024 at ``MIN_IDLE`` = 12. The target is
at most 1,024 link cycles. A close frame adds 9 + ``MIN_IDLE`` cycles ahead
of the line and is not counted in the line's length.

The builder sends a line as follows.

1. It asks for a line when ``MIN_IDLE`` - 4 idles have left the port after
   frame B's end of frame, and in every cycle while it is idle.
2. The scheduler grants in the cycle of the request if any source is
   eligible. The path from the grant to the port is a fixed 5 cycles, so the
   start of frame leaves exactly 5 cycles after the grant.
3. Frame B follows frame A without another pick. A line is never split.
   The idles between frames, as they appear at the port, are given in
   *Aardwolf-ADVB interface*, section Timing at the port.
4. The slot read takes 3 cycles from address to the builder, and the first
   payload read is set up while the start of frame and the 6 header words
   are sent.
5. The builder takes ``MIN_IDLE`` at the grant of frame A for the idles
   after a close frame and after frame A. The idles after frame B follow
   ``MIN_IDLE`` as it stands until the next grant, so after a write they lie
   between the old and the new value.
6. When ``LINK_ENABLE`` is 0 the builder finishes the line in flight and then
   sends IDLE. With no eligible line it sends IDLE.


Containers at the port
----------------------

For each source, the frames at the port form well-formed containers across
BISTs, line drops, short containers and framing errors. Every SOFi3 of a
source is followed by exactly one frame of that source that ends with EOFt
before the source's next SOFi3. A close frame is sent only for a container
whose SOFi3 has left the port and whose EOFt has not. This is the rule of
ECO 1 (section ECO 1), and release 1.1 keeps it.

The builder keeps one open flag per source, ``container_open[n]``. It is set
when frame A of a line marked ``first`` is started (its SOFi3) and cleared
when frame B of a line marked ``last`` is started, or by a close frame (their
EOFt). Reset clears it. A line that carries ``first`` or ``close_prev`` gets a
close frame ahead of its frame A exactly when its source's flag is set.

Release 1.0 rule. In release 1.0 the close frame followed the ingest unit's
close flag alone. It was sent before frame A of every line that carried
``close_prev``, whether or not the container it closed had been opened at the
port, and no close frame was sent for a container whose remaining lines a
BIST discarded after its last line had been posted (section BIST abort).


Ingest rules
============

Each ingest unit applies these rules to its own source, on ``clk_pix``.

Framing
-------

1. ``valid`` qualifies ``rgb``, ``sol`` and ``sof``. A pixel with ``sof`` is
   also a line's first pixel. A ``sof`` without ``sol`` is taken as both.
2. A source takes video only while enabled, and only from a ``sof`` on.
   Pixels before the first ``sof`` after the source is enabled are ignored
   and counted nowhere.
3. The line number *L* is 0 at ``sof`` and counts up by one at every
   ``sol``. The line with *L* = 0 is the container's first. The line with
   *L* = ``ACTIVE_HEIGHT`` - 1 is its last.
4. ``ENABLE``, ``ACTIVE_WIDTH`` and ``ACTIVE_HEIGHT`` take effect at the
   source's next ``sof``. A disable therefore lets the container in progress
   finish.

Line length
-----------

1. A line is complete at its *W*-th pixel, where *W* is the active width.
   The unit then raises the slot's full flag, and the line counts in
   ``LINES_POSTED``.
2. Long line. Pixels after the *W*-th and before the next ``sol`` are
   discarded. The line has already been posted. It counts once in
   ``LINES_MALFORMED``.
3. Short line. A ``sol`` or ``sof`` before the *W*-th pixel ends the line.
   It is discarded, its slot is reused, and it counts in
   ``LINES_MALFORMED``.

Slots
-----

1. At ``sol`` or ``sof`` the unit takes a free slot. Slots are tried round
   robin, starting after the slot used last. A line whose ``sol`` reaches
   the pins more than 8 ``clk_pix`` cycles after the last payload word of a
   slot's line has left the port finds that slot free.
2. If all three slots are full, the whole line is dropped, even if a slot
   frees during it, and it counts in ``LINES_DROPPED``. A dropped line counts
   there alone, whatever its length.
3. A line writes only into the slot it took, through port A. A line of *N*
   words writes words 0 to *N* - 1, each once and in order. Its first pixel
   writes nothing, and word 0 is written at its second pixel. A line that
   ends short or is aborted by a BIST writes words 0 to *k* - 1 of these,
   *k* < *N*. Outside a BIST nothing else is written into the slot, no word
   past *N* - 1 and no word at the next line's ``sol`` or ``sof``, until the
   slot is taken again by a later line. A dropped line writes nothing.
4. The link reads words 0 to *N* - 1 of a posted slot, with *N* from the
   line's own metadata, and no register reads a slot. A word written past
   *N* - 1 of a posted line, or into a slot before a later line takes it,
   therefore shows at no port or register: that line writes every word the
   link will read. No check at the ports can see such a break of rule 3.

Active height
-------------

1. ``sof`` after the active height. Lines with *L* of ``ACTIVE_HEIGHT`` or
   more are dropped, and each counts once in ``FRAMING_ERRORS``. A dropped
   line counts there alone, whatever its length. The next ``sof`` starts a
   new container normally.
2. ``sof`` before the active height. When a ``sof`` arrives after 1 to
   ``ACTIVE_HEIGHT`` - 1 lines of the container have started, it counts once
   in ``FRAMING_ERRORS``. It counts also when that ``sof`` applies
   ``ENABLE`` = 0. The container is closed (below) and the ``sof`` starts a
   new one.

Delivery across drops
---------------------

A line is not delivered when it is dropped for want of a slot, when it is
short, or when a BIST discards it.

1. First mark. If a container's first line is not delivered, the next
   delivered line of the same container carries ``first``. It gets SOFi3 and
   the container header.
2. Close. The source's close flag is set when a container from which at
   least one line was posted loses its last line, or ends short. The next
   posted line carries ``close_prev``. Posting that line clears the flag.
   The link sends a close frame before that line's frame A if the source's
   container is open at the port (section Frame formats, Containers at the
   port). In release 1.0 the link sent it for every line that carried
   ``close_prev``.
3. A container whose lines are all lost sends nothing.

BIST abort
----------

1. While the synchronised ``bist_req`` is 1, the unit stops at once. A partly
   written line is discarded, no slot is written, the pixel inputs are
   ignored, and the unit raises ``bist_ack``. A pixel is ignored when the
   synchronised ``bist_req`` is 1 in the cycle after the ``clk_pix`` edge
   that takes it at the pins.
2. From release 1.3 on, every abort sets the close flag, so the first line
   that the unit posts after a BIST carries ``close_prev``. Lines lost to a
   BIST are counted in no counter. Release 1.2 rule: an abort set the close
   flag under the rule above, only when a line of the container had been
   posted and its last line had not.
3. The BIST also discards lines that were posted but had not left the port.
   The close flag follows what the ingest unit delivered, but the close frame
   follows what the port sent (section Frame formats, Containers at the
   port). The source's next container therefore gets a close frame exactly
   when a container of the source is open at the port. The cases are these.

   a. Lines of a container were posted and none of its frames had left the
      port. No close frame is sent, although the next line carries
      ``close_prev``.
   b. The container's SOFi3 had left the port, its last line had been
      posted, and the BIST discarded lines still queued. The container is
      open at the port, so a close frame goes ahead of the source's next
      container. From release 1.3 the abort sets the close flag, so that
      line also carries ``close_prev``. In release 1.2 the ingest unit set
      no close flag here.
   c. The container's SOFi3 had left the port and lines were still to come
      at ingest. The abort sets the close flag, and a close frame goes ahead
      of the source's next container, as in release 1.0.

   Release 1.0 rule. The close frame followed the close flag alone. In case
   a it closed a container that the receiver never saw open, and in case b no
   close frame was sent, so the source's next SOFi3 arrived while its
   container was open. Release 1.0 asked the receiver to ignore a close
   frame that follows an EOFt of the same source.
4. When ``bist_req`` falls, the unit waits for the next ``sof``. That
   ``sof`` is not counted as a framing error.


Deadlines and credit
====================

Deadlines
---------

1. ``now`` is an 18-bit free-running ``clk_link`` counter, cleared by reset.
   Deadlines are 18 bits and compared modulo 2^18. Deadline *a* is earlier
   than *b* when (*b* - *a*) mod 2^18 lies between 1 and 2^17 - 1.
2. The poster stamps each line with the later of ``now`` +
   ``LINE_PERIOD[n]`` and the source's last deadline, and stores the result
   as the source's last deadline. A source's lines therefore never overtake
   one another, even when ``LINE_PERIOD`` is lowered. A BIST keeps each
   source's last deadline.
3. ``LINE_PERIOD[n]`` is at most 2^16 - 1 cycles. You set it to the
   source's line period in link cycles.
4. In every cycle, a stored last deadline more than 2^16 cycles behind
   ``now`` is set to ``now`` - 2^16, whether or not the source has lines
   queued. A source that stopped sending therefore never wraps into a false
   late deadline.
5. A table entry whose deadline falls more than 2^16 cycles behind ``now``
   is clamped. From then on it counts as due at ``now`` - 2^16, keeps its
   place, and stays ahead of every later insert. Each entry is counted once in
   ``LATE_COUNT``, when it is clamped. Every live deadline thus lies within
   2^17 cycles of ``now`` and the modulo compare holds.
6. Completed lines are taken in the cycle their synchronised full flag rises,
   lowest source first within a cycle. One pair is posted every second
   ``clk_link`` cycle at most. The poster waits while fewer than two table
   entries are free.

Deadline table
--------------

1. Each entry holds valid, deadline, source, slot, half (0 for frame A),
   ``container_first``, ``container_last``, ``close_prev`` and the line's
   cost.
2. Entries are kept in deadline order. Equal deadlines stay in arrival order.
   A line's two entries are always adjacent, A before B.
3. The pick in a cycle is made on the table as it stands in that cycle. An
   insert in the same cycle is placed on the table after that removal, never
   from a stale position.

Credit
------

1. Each source has a signed 18-bit credit in link cycles, 0 after reset.
2. A line's cost is its length at the port (section Frame formats) plus 9 +
   ``MIN_IDLE`` when it carries ``close_prev``. The poster computes it with
   the ``MIN_IDLE`` in force when it posts the line. The cost does not follow
   the open flag at the port, but every close frame that the port sends goes
   ahead of a line that carries ``close_prev``, so no close frame leaves
   the port without its 9 + ``MIN_IDLE`` cycles debited to its source. Two
   bounds remain.

   a. A line is debited a close frame that the port does not send only as
      its source's first line after a BIST (case a of BIST abort), so at
      most once per source and BIST.
   b. A ``MIN_IDLE`` raised while lines are queued under-debits each queued
      line by up to 3 times the increase (two frames and a close frame), and
      a lowered one over-debits it by up to 3 times the decrease. The line
      on the link is under-debited or over-debited by up to the change
      itself, in the idles after its frame B.

   Release 1.2 rule. After a BIST, a source's first line could also send a
   close frame that was not debited (case b), once per source and BIST, so
   the link carried 9 + ``MIN_IDLE`` cycles beyond the source's share.
3. The largest cost of source *n*, ``largest[n]``, is 3/4 of its
   ``ACTIVE_WIDTH`` + 22 + 2 x (9 + ``MIN_IDLE``), from the registers as they
   stand. This is the length of a container's first line at that width.
4. A source is eligible when its credit is at least ``largest[n]``. The
   eligibility is one register bit per source, updated after every refill and
   debit, and it serves every entry of the source.
5. Every ``LINE_TIME`` cycles each credit is raised by ``SHARE[n]`` and then
   limited to ``SHARE[n]`` + ``largest[n]``. A debit in the same cycle comes
   after both. The first refill comes in the first cycle after reset. A
   ``LINE_TIME`` of 0 refills in every cycle, as 1 does.
6. The pick takes the first frame A in the table whose source is eligible,
   removes it with its frame B, and debits the line's cost, all in one cycle.
   Frame B is granted at the builder's next request without a pick.
7. ``SHARE[n]`` and ``LINE_TIME`` are written to shadow registers. A commit
   applies all six together only if the sum of the shares is at most
   ``LINE_TIME``. Otherwise the commit is refused,
   ``COMMIT_REFUSED`` is set, and the old set stays in force.
8. The set in force after reset is ``LINE_TIME`` = 5,440 and ``SHARE[n]`` =
   1,088, which sum to 5,440.
9. The scheduler never stops. During a BIST request it grants nothing, but
   refills go on.
10. From the cycle after one refill to the cycle before the *m*-th refill
    after it, a source is debited at most *m* x ``SHARE[n]`` +
    ``largest[n]``, as long as no line costs more than ``largest[n]``. A
    line that carries ``close_prev`` costs up to 9 + ``MIN_IDLE`` more, and
    from release 1.3 every source's first line after a BIST does, so the
    bound grows by that much when such a line is the last one debited.

At the sustained workload (section Power), five lines of 990 to 1,012 cycles
per 5,440 cycles fill 91% of the link, and the payload alone is 3.0 Gbit/s of
the link's 3.4 Gbit/s.


Memory BIST
===========

You start the BIST by writing 1 to ``BIST_CONTROL`` while ``BIST_BUSY`` is 0.
It runs on ``clk_link`` at speed, on all 15 macros at once, writing through
port A and reading through port B. ``A_BIST_EN`` switches port A's clock
inside the macro from ``clk_pix`` to ``clk_link``, so the controller first
brings every slot to rest.

1. ``BIST_BUSY`` becomes 1. ``bist_req`` goes to every ingest unit and to the
   scheduler.
2. Every ingest unit aborts at once and acknowledges, including one whose
   source has stopped in mid-line.
3. The builder finishes the line in flight. The table is cleared, and every
   queued line is discarded and its slot freed through the handshake.
4. When every slot is free, every ``A_MEN``, ``A_BIST_MEN``, ``B_MEN`` and
   ``B_BIST_MEN`` is held low for 4 ``clk_link`` cycles, which covers one
   cycle of each clock (37.6 ns against 13.468 ns). ``bist_en`` then rises.
5. After 4 cycles the March C- sequence runs: up w0, up r0 w1, up r1 w0,
   down r0 w1, down r1 w0, up r0. A checkerboard pass follows: up write
   0x55555555 and 0xAAAAAAAA by address parity, up read, up write the
   inverse, up read. That is 14 operations per address, 14,336 per macro.
6. A read and a write never fall on one address in one cycle.
7. 5 cycles after the last March step, when the last read has reached the
   compare, ``bist_en`` falls, and after 4 more ``bist_req`` falls.
8. When every ingest unit's acknowledge is seen low, the slot handshakes are
   at rest. ``BIST_STATUS`` shows done = 1 and fail = the OR of the
   per-macro fail flags. ``BIST_BUSY`` returns to 0.

Video resumes at each enabled source's next ``sof``. The BIST must pass in
simulation on the final netlist.

BIST length
-----------

Each March element steps through the 1,024 addresses, one address per
``clk_link`` cycle. A read-write element writes each address one step after
it reads it, so it takes one step more, 1,025 cycles. A single-operation
element takes 1,024. The ten elements, four read-write (r0 w1, r1 w0, down
r0 w1, down r1 w0) and six single-operation (w0, r0 and the four
checkerboard elements), take

   sum over the elements of (1,024 + 1 if the element reads and writes)
   = 10 x 1,024 + 4 = 10,244 cycles.

The controller takes the start at the ``clk_link`` edge after the
``clk_axi`` edge at which the starting write's ``s_axi_bvalid`` rises.
``bist_req`` and ``BIST_BUSY`` rise at that edge. When the BIST starts with
no line on the link, none queued and none being written or posted, its
phases take these numbers of ``clk_link`` cycles, each ending at an edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Phase
     - Cycles
   * - ``bist_req`` crosses to every ingest unit and its acknowledge back
       (step 2); the drain's first cycle ends it
     - *H*\ :sub:`rise`
   * - The rest of the drain: every acknowledge seen and the builder idle for
       32 cycles in all
     - 31
   * - Flush: 8 cycles for late full flags, then one with the poster idle
       (step 3)
     - 9
   * - Enables held low; ``bist_en`` rises at its end (step 4)
     - 4
   * - Settle before the first element (step 5)
     - 4
   * - The March elements
     - 10,244
   * - Settle after the last step; ``bist_en`` falls at its end (step 7)
     - 5
   * - Enables held low; ``bist_req`` falls at its end (step 7)
     - 4
   * - ``bist_req`` low crosses to every ingest unit and its acknowledge
       back; done rises and ``BIST_BUSY`` falls at its end (step 8)
     - *H*\ :sub:`fall`

The BIST's length is therefore

   *L* = *H*\ :sub:`rise` + 57 + 10,244 + *H*\ :sub:`fall`
   = *H*\ :sub:`rise` + 10,301 + *H*\ :sub:`fall` cycles.

A handshake *H* counts the ``clk_link`` cycles from the edge at which
``bist_req`` changes to the edge at which the controller acts on the
acknowledges. The request crosses two ``clk_pix`` flops, the ingest unit
registers its acknowledge at the next ``clk_pix`` edge, the acknowledge
crosses two ``clk_link`` flops, and the controller acts at the next
``clk_link`` edge. The controller therefore acts at the third rising
``clk_link`` edge after the third rising ``clk_pix`` edge after the edge at
which ``bist_req`` changed. At the nominal clocks the third ``clk_pix`` edge
comes 2.86 to 4.29 ``clk_link`` cycles after that edge, so *H* is 5, 6 or 7
cycles, depending on the phase of ``clk_pix``, and *L* is 10,311 to 10,315
cycles. What the ports show of this is given in *Aardwolf-ADVB interface*,
section Requests that meet, BIST.

A line on the link makes *L* longer by at most the rest of that line with
its close frame (up to 1,050 cycles, 570 on the derivative), and lines
queued, being posted or being written by at most 16 cycles more. The drain
counts its 32 cycles only while the builder is idle, and the flush waits
until the poster is idle and every slot's handshake has ended.


Test
====

1. Every flop is a scan flop (``sg13g2_sdfrbp_1``). Flops are swapped after
   the floorplan and stitched by location after global placement.
2. There are 8 chains, ``scan_in[i]`` to ``scan_out[i]``, each within one
   clock domain. Chains 0 to 2 are on ``clk_pix``, 3 to 6 on ``clk_link``
   and 7 on ``clk_axi``. Chain lengths within a domain differ by at most 10%.
3. Clock gates are ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``.
4. Scan does not reach inside the SRAMs.
5. ``scan_out`` is 0 outside ``test_mode``, so it is constant in func and
   bist.
6. The block holds no secret, so plain full scan carries none of the risk
   that 'Scan Vulnerability in Elliptic Curve Cryptosystems' describes in
   sections 3 and 4.
7. A scan shift simulation through every chain must pass on the final
   netlist.


Floorplan
=========

Outline
-------

The outline is an L, a 3:2 bounding box with its northeast quarter notched
out for the SerDes PCS, which sits at the die edge by its bumps. The first
estimate is 4,260 x 2,840 um. The outline is re-derived from the measured
cell area (section Sizes and margins) and fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Region
     - Extent (x, y in um, first estimate)
     - Holds
   * - Long arm
     - 0 to 4,260, 0 to 1,420
     - Macros of sources 2 to 4, the south-edge logic
   * - Short arm
     - 0 to 2,130, 1,420 to 2,840
     - Macros of sources 0 and 1
   * - Notch
     - 2,130 to 4,260, 1,420 to 2,840
     - Nothing of the block
   * - Inner corner
     - around (2,130, 1,420)
     - Link-side units and the PCS pins

The notch holds no cell, row, wire or pin of the block.

Macros
------

1. Sources 2 to 4 (nine macros) sit in the long arm, sources 0 and 1 (six
   macros) in the short arm. A source's three slots are adjacent and near
   its ingest unit.
2. Every macro's pin edge, the long edge with all signal pins on Metal2,
   faces a logic channel of at least 80 um. The other edges have 20 um
   halos.
3. The read-capture registers sit in the channel against the macro pins.
4. The short arm holds its six macros only as three rows of two,
   1,371 x 1,156 um of its 2,130 x 1,420 um. This fit is checked before
   anything else, and one source's slots move to the long arm if the
   channels do not fit.

Logic and routes
----------------

1. The ingest units sit along the west edge at their pins.
2. ``u_poster``, ``u_table``, ``u_sched``, the second stage of ``u_rdmux``
   and ``u_fb`` sit at the inner corner, where both arms meet and the PCS
   pins are.
3. ``u_csr``, ``u_axil`` and ``u_mbist`` sit on the south edge.
4. Metal5 is horizontal. Metal4 is blocked over the macros. TopMetal1
   carries only the grid. No signal therefore runs north to south over a
   macro.
5. The long arm's read buses run east to the inner corner, on Metal5 over
   the macros where the channels are full.
6. The short arm keeps a macro-free vertical channel along its east edge, by
   the notch, for its read buses to the corner.
7. Signals route on Metal1 to Metal5.
8. SRAM inputs need about 1 ns of hold at the slow corner and 0.4 ns at the
   fast corner (``A_DIN``, from the kit's Liberty), so every macro pin edge
   has room for delay cells.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Ports
     - Edge
   * - ``pix<n>_*``, ``clk_pix``
     - West, source 0 at the north to source 4 at the south, ``clk_pix`` in
       the middle
   * - ``pcs_txd``, ``pcs_txk``, ``clk_link``
     - The notch's inner edges, ``clk_link`` beside the PCS pins
   * - ``s_axi_*``
     - South, west half
   * - ``clk_axi``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - South, beside the AXI pins
   * - ``VDD``, ``VSS``
     - Five TopMetal2 taps each (section Power)


Power
=====

Grid
----

1. Metal1 carries the followpins.
2. Metal5 carries horizontal straps. They also cross the SRAMs' Metal4
   supply stripes. The SRAM's ``VDD!`` stripes reach only 0 to 47 um from its
   pin edge, apart from eight full-height ones, so Metal5 straps cross that
   band of every macro.
3. TopMetal1 carries vertical straps over the whole L.
4. TopMetal2 is used only at the taps. Each rail enters at five taps, four
   along the long arm's centre line (y = 710 um), one at the centre of each
   quarter of its length, and one at the short arm's centre
   (1,065, 2,130 um). The taps are the block's supply pins. TopMetal2 is
   otherwise the chip's.
5. Two TopMetal2 lines that run side by side for more than 50 um keep 5 um
   apart where one of them is wider than 5 um (the kit's rule TM2.bR), in
   taps, straps and rings alike.
6. The short arm's single tap and its TopVia2 array carry the short arm's
   whole current. They are sized first.

Budget
------

The peak workload is the bench run ``test=sustained``. All five sources send
1,280-pixel lines every 5,440 link cycles, 600 Mbit/s each and 3.0 Gbit/s
together. Line starts are aligned so that the link carries lines back to back
with only ``MIN_IDLE`` between frames through the measured window.

1. Static IR drop is at most 2% per rail at 1.25 times the peak workload's
   power.
2. Current in every supply wire and via is at most 70% of the LEF's DC limit
   derated to 50%, at 1.25 times the peak workload's power.
3. Link and pixel clock trunks, from the pin to the first buffer level, use a
   non-default rule of twice the minimum width and spacing on Metal4 or
   Metal5. The project's own script checks it on the routed database.
4. At-speed BIST on all 15 macros draws about 120 mW of SRAM power over the
   whole March run and 171 mW in its read-write elements, twelve and
   seventeen times the functional peak's 10 mW (section At-speed BIST). The
   IR drop and current density of the BIST case are reported beside the
   functional peak as information.

Figures that rest on the SRAM's abstract LEF or its Liberty power data are
estimates. This holds for the SRAM share of every power, IR drop and current
figure.

Peak power
----------

The peak workload draws 35.8 mW at the typical corner, of which the SRAMs
draw 10.2 mW. The sign-off command reports 26.9 mW with 1.2 mW in the SRAMs
for the same run, and that figure is too low. The SRAM's Liberty gives each
port's access energy on its clock pin, for a state of the memory enable and
the read or write enable. The command's power analysis takes the pins of such
a state as independent, so it multiplies their duties. ``advb_slot`` drives
``A_MEN`` and ``A_WEN`` from the write enable and ``B_MEN`` and ``B_REN`` from
the read enable. The state's probability is therefore the enable's duty
(0.087 on a write port and 0.061 on a read port in the window), but the
analysis takes its square.

The project's own analysis (``make grid-power``) reads the sign-off run's
layout, typical parasitics and activity in OpenROAD, follows each memory
enable and its partner back through buffers to one net, sets the memory
enable's duty to 1 and recomputes every instance's power. The supply grid is
then solved from the five TopMetal2 taps of each rail. Before the change the
analysis gives 26.845 mW and the sign-off run's drops (2.81 and 3.18 mV), so
the change alone moves the figure. ``make sram-power`` counts each macro's
accesses in the window from the activity file and prices them with the
Liberty's state energies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Peak workload (``test=sustained``, 70,858 to 219,850 ns)
     - Sign-off run
     - Corrected
   * - Accesses in the window
     - 12,984 writes, 14,400 reads
     - the same
   * - SRAM access power
     - 0.72 mW
     - 9.80 mW counted
   * - SRAM power
     - 1.209 mW
     - 10.19 mW
   * - Total power
     - 26.908 mW
     - 35.846 mW (35.99 mW from the counts)
   * - Static IR drop, VDD and VSS
     - 0.234% and 0.265%
     - 0.271% and 0.318%
   * - Worst current density, share of the allowed
     - 0.432 (Metal1)
     - 0.552 (Metal5)

A write costs 58.92 pJ (``A_MEN & A_WEN & !A_REN``) and a read 48.27 pJ
(``B_MEN & !B_WEN & B_REN``). Over whole line periods every port type sees
5 x 960 words per 5,440 link cycles, or 93.75 M words/s, which gives
5.52 + 4.52 = 10.05 mW. The window is 2.9 line periods long, so it holds 7%
fewer writes and 3% more reads than that rate. The corrected figures come from
commit ``6dc4bd3`` with ``make grid-power sram-power ir-check current-density``
on the whole sign-off run of the final layout of commit ``76f3710``, and the
whole sign-off run of commit ``4445ee2`` with its own checks repeated every
figure. The
sign-off command's ``power`` and ``ir`` checks are left as they are. Their
figures stay low because the command takes the state's pins as independent,
and the project's own checks carry the corrected power.

Release 1.2 holds the same workload, window and corner to at most 30.5 mW in
the corrected figure, 15% under release 1.1's 35.879 mW, and to at most
22.9 mW in the sign-off command's own figure, 15% under its 26.941 mW while
the command prices an SRAM access state at the square of its enable's duty.
The project's own check (``make power-limit``) holds the first and fails
``make signoff`` above it; a goal of the level's sign-off configuration holds
the second. Section Release 1.2: power, Targets, gives the derivation.

At-speed BIST
-------------

``advb_mbist`` runs March C- and a checkerboard pass on all 15 macros in
parallel, at the link clock. It writes on each macro's port A BIST pins and
reads on port B's. ``A_BIST_MEN`` and ``A_BIST_WEN`` are both driven from
``bist_wr_en``, ``B_BIST_MEN`` and ``B_BIST_REN`` from ``bist_rd_en``, and
``B_BIST_WEN`` is tied low, so the same correction holds.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Element
     - Operations
     - Cycles
     - Accesses per macro
   * - 0
     - w0
     - 1,024
     - 1,024 writes
   * - 1 to 4
     - r0 w1, r1 w0, r0 w1 down, r1 w0 down
     - 4 x 1,025
     - 4,096 reads, 4,096 writes
   * - 5
     - r0
     - 1,024
     - 1,024 reads
   * - 6 to 9
     - write and read the checkerboard, then its inverse
     - 4 x 1,024
     - 2,048 writes, 2,048 reads

A run takes 10,244 link cycles (96.4 us) with 7,168 writes and 7,168 reads per
macro. Averaged over the run, the SRAMs draw 15 x 7,168 x (58.92 + 48.27) pJ
/ 96.4 us = 119.5 mW. In the read-write elements every macro reads and writes
in every cycle for 38.6 us, which is 15 x 107.19 pJ x 106.25 MHz = 170.8 mW.
The sign-off BIST run (``signoff run --only power,ir`` with ``test=mbist`` in
mode ``bist``) counts activity from 43,881 to 118,597 ns, 7,939 cycles that
hold 5,400 writes and 5,886 reads per macro.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - BIST case, typical corner
     - Sign-off BIST run
     - Corrected window
     - Read-write elements
   * - SRAM power
     - 87.3 mW
     - 122.1 mW
     - 172.0 mW
   * - Total power
     - 121.4 mW
     - 155.9 mW
     - 205.8 mW
   * - Static IR drop, VDD and VSS
     - 0.644% and 0.835%
     - 0.846% and 1.056%
     - 1.142% and 1.376%
   * - Largest VDD drop plus VSS rise at one instance
     -
     - 21.8 mV
     - 28.7 mV
   * - Worst current density, share of the allowed
     - 1.98 (Metal5)
     - 2.61 (Metal5), 121 items over
     - 3.52 (Metal5), 260 items over

The last two columns come from ``make bist-power`` at commit ``6dc4bd3`` on
that run. The read-write elements are analysed with every BIST enable at duty
1, and the other pins keep the window's activity.

The slow corner times the cells at 1.08 V. At 125 C the wire resistance is
about 40% higher than the 25 C of these analyses, so the read-write elements
take 1.4 x 28.7 = 40.2 mV from the cells' supply, VDD drop and VSS rise
together. For a BIST at speed to meet the slow corner's timing, the chip must
hold the block's taps at 1.08 + 0.040 = 1.120 V or more during the test. At
the functional peak the same sum is 1.4 x 7.1 = 9.9 mV, so the taps must stay
at 1.090 V or more. The requirements give no supply tolerance at the taps, so
these are the values that the chip must guarantee.


Sizes and margins
=================

Figures in this section are derived targets. None has been measured yet.

Outline
-------

1. One macro is 685.49 x 385.37 um = 264,167 um\ :sup:`2`. The 15 macros take
   3,962,509 um\ :sup:`2`.
2. An L of a 3:2 box with long side *a* has area *a*\ :sup:`2` / 2. At 52%
   utilisation, *a* = sqrt(2 x (cell area + macro area) / 0.52).
3. The first estimate, *a* = 4,260 um, gives an L of 9,073,800 um\ :sup:`2`.
   At 52% that holds 4,718,376 um\ :sup:`2`, which leaves 755,867 um\ :sup:`2`
   for standard cells, or 25 um\ :sup:`2` per instance at 30,000 instances.
4. The macro fit sets a floor under the outline. Three macro rows, two
   80 um pin-edge channels and three 20 um halos take 1,376 um of an arm's
   height, 44 um less than the short arm's 1,420 um. The box can therefore be
   no less than 2,752 um tall (4,128 um long), whatever the cell area.

Memory and table
----------------

1. A slot holds 1,024 words, 64 more than a 1,280-pixel line.
2. ``TABLE_DEPTH`` may be set from 24 to 48. It is 28, the depth whose first
   synthesis came nearest the planned 30,000 instances (30,206 cells; the
   counts are in the run records). The 15 slots hold at most 15 queued lines,
   which need 30 entries. At 28 the poster waits once 14 lines are queued, so
   a source with all slots full can wait for table space. At 32 it would never
   wait.
3. A line's slot is needed again when its source starts the third line
   after it, about two line periods after the line was posted. The deadline
   is one line period after posting, so a line can leave up to one line
   period after its deadline before its source must drop a line.
4. The largest credit is 2^16 - 1 + 1,024 = 66,559, below the 2^17 of an
   18-bit signed count. The largest cost is 1,045 (a close frame and a first
   line at ``MIN_IDLE`` = 12), below the 2^11 of an 11-bit cost.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Path
     - Budget inside the block (slow corner)
   * - Pixel inputs to their first register
     - 13.468 - 5.4 - 0.405 = 7.66 ns
   * - ``clk_link`` to the PCS outputs
     - 9.411 - 3.3 - 0.283 = 5.83 ns
   * - AXI inputs to their first register, and first register to AXI
       outputs
     - 18.822 - 10.3 - 0.565 = 7.96 ns
   * - ``B_CLK`` to the read-capture register
     - ``B_DOUT`` settles 7.4 to 7.7 ns after ``B_CLK``, 8.09 ns with 5% late
       derate, which leaves 9.411 - 0.283 - 8.09 = 1.04 ns for the wire and
       the register's setup

Because of the last row, ``B_DOUT`` is captured by a register placed at the
macro's pin edge, and nothing else loads it.

IR drop and current density
---------------------------

1. Static drop is linear in current, so 2% at 1.25 times the peak power is
   1.6% at the workload's own power (19.2 mV at 1.2 V). This is the sign-off
   limit ``limits.ir_drop_pct``.
2. The sign-off command analyses IR drop at the typical corner, with 25 C
   wire resistance. At the product's 125 C junction temperature, metal
   resistance is about 40% higher. The project's own check therefore holds
   the drop to 1.15% (13.8 mV) at the workload's corrected peak power, and
   the grid is sized for that.
3. The LEF's DC limits are derated to 50% for a 20-year powered life at
   125 C. 70% of that is 35% of the LEF limit at 1.25 times the peak power,
   or 28% at the workload's own power. The project's own check compares the
   per-segment currents of its own grid analysis at the corrected peak power
   (section Power, Peak power) with 28%.


Verification
============

1. A reference model covers packing, framing, CRC, deadline order and
   credit.
2. The self-checking testbench is written from this specification. Its
   scoreboard checks every frame's delimiters, header fields, payload
   against the source's pixels, CRC and idles, the grant-to-SOF time, and
   that every line is delivered once and in order. A watchdog ends a stalled
   run.
3. The bench has at most 12 runs, under 40 s together in Verilator. The run
   ``test=sustained`` gives the activity for power and prints
   ``FIGURE line_cycles N``, the most link cycles that any 1,280-pixel line
   of that run takes at ``pcs_txd``, at ``MIN_IDLE`` = 6. The goal
   ``bench_line_cycles`` is at most 1,024. At ``MIN_IDLE`` = 12 each of the
   line's two frames is followed by 6 more idles, so the goal
   ``line_cycles_min_idle_12``, ``bench_line_cycles`` + 12, gives the longest
   line and is at most 1,024 too.
4. Assertions in the RTL check that the table is sorted with pairs adjacent,
   that the start of frame leaves exactly 5 cycles after the grant, that the
   BIST never reads and writes one address in one cycle, and that each
   source's frames leave in line order with A before B. The kit's SRAM model
   returns old data for such a read and write, so only the assertion can see
   the conflict.
5. On the final netlist, the BIST simulation and the scan shift simulation
   must pass, and a four-state simulation must show no control output
   unknown after reset.
6. ``rst_n`` is tested in mid-traffic, at the minimum length, from a random
   start state, in each cycle of a transfer between clocks, and with an
   access in the first cycle after reset ends.
7. The run ``test=mbist`` starts two BISTs with the link idle, at starts
   chosen so that one length *L* (section Memory BIST, BIST length) is even
   and the other odd. With *L* even it reads ``BIST_STATUS`` at *D* = *L*,
   expecting done, and at *L* - 6, expecting busy. With *L* odd it reads at
   *L* - 1, expecting busy, and at *L* + 5, expecting done. A BIST one cycle
   longer or shorter than *L* fails. The run prints
   ``FIGURE bist_cycles N``, the first BIST's *L*.
8. From ECO 1 on, a container monitor reads every frame at the port and
   holds every run to the rule of section Frame formats, Containers at the
   port. The runs ``test=bist_containers`` (``MIN_IDLE`` = 6) and
   ``test=bist_containers_idle12`` (``MIN_IDLE`` = 12) start a BIST with the
   five sources' containers in three phases: lines posted and none sent,
   SOFi3 sent with the last line posted and queued, and frames sent with
   lines still to come at ingest. Each run checks that every source is in
   its phase when the BIST starts and counts its close frames after it.


Review cases
============

The design review's cases, their severity and the runs that cover them are
listed in *Aardwolf-ADVB design review*. Each case is resolved in this
specification as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Case
     - Subject
     - Section
   * - R1
     - Grant to start of frame
     - Frame formats
   * - R2
     - Stale insert position
     - Deadlines and credit
   * - R3
     - Frame-size eligibility
     - Deadlines and credit
   * - R4
     - AXI clock phase
     - Clocks and modes
   * - R5
     - Per-line settings read live
     - Data flow, Deadlines and credit
   * - R6
     - Credit ceiling and held scheduler
     - Deadlines and credit
   * - R7
     - BIST entry and exit
     - Memory BIST
   * - R8
     - Line figure and split lines
     - Frame formats, Verification
   * - R9
     - Floorplan routes and fit
     - Floorplan
   * - R10
     - Container's last frame
     - Ingest rules
   * - N1 to N6
     - Notes below the bar
     - Clocks and modes, Floorplan, Power, Deadlines and credit
   * - S1
     - Offset between the AXI and link clock ports
     - Clocks and modes
   * - S2
     - Last deadline wrapping in blanking
     - Deadlines and credit
   * - S3
     - Dropped first or last line of a container
     - Ingest rules
   * - S4
     - A stopped source blocking the BIST
     - Memory BIST, Ingest rules
   * - S5
     - IR drop at 25 C wire resistance
     - Sizes and margins
   * - E1, E2
     - Close frames after a BIST in release 1.0
     - Frame formats, Containers at the port; Ingest rules, BIST abort
   * - E3
     - Documents of the port's close frames
     - Frame formats, Ingest rules, Delivery across drops and BIST abort
   * - E4
     - Debit of close frames after a BIST
     - Deadlines and credit, Credit
   * - E5, E6
     - Notes on a domain reset and on scan
     - Reset, ECO 1
   * - E2-1 to E2-20
     - ECO 2: debit of close frames after a BIST, its bounds, the spare
       mapping, the spare flops and the release rule
     - Deadlines and credit, Credit; Ingest rules, BIST abort; Spare cells;
       ECO 2
   * - D1
     - Derivative: the BIST controller's depth
     - Derivative aardwolf_advb_d640, BIST length
   * - D2 to D6
     - Derivative: the area ceiling and the fit study's fallback, placed and
       final utilisation, the 512-word macro's read time, turned macros and
       the grid, the notch that the PCS must fit
     - Derivative aardwolf_advb_d640, Read path and Outline and macros


ECO 1
=====

ECO 1 makes the frames at the port follow the rule of section Frame formats,
Containers at the port. It is a functional ECO on the routed layout of
release 1.0, and release 1.1 is its result. The released RTL, testbench and
scripts stay as they are and rebuild release 1.0. The RTL change is
``eco/rtl.patch`` and the testbench change ``eco/tb.patch``, which make
applies to a copy of each. The ECO has its own sign-off configuration with
the same limits.

Change
------

The frame builder gains one register per source.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 46

   * - Register
     - Clock
     - Reset value
     - Function
   * - ``u_fb.container_open[n]``
     - ``clk_link``
     - 0 (``rst_link_n``)
     - Container of source *n* open at the port

1. In the cycle after a grant (``starting[0]``), the flag of the granted
   source is written. Frame A of a line that carries ``first`` or
   ``close_prev`` loads ``first``. Frame B of a line marked ``last`` loads 0.
   Every other frame leaves it unchanged.
2. In the same cycle, ``sending_close`` loads 1 for frame A when the granted
   source's flag is set and the line carries ``first`` or ``close_prev``.
   Release 1.0 loaded ``close_prev`` alone there.
3. Both read only registers that the grant loaded, so the grant to start of
   frame stays a fixed 5 cycles, and a close frame still comes ahead of
   frame A as before.
4. ``rst_link_n`` clears the flags together with the rest of the builder.
   ``rst_n`` resets every domain at once, so a reset ends with no container
   open at the port and no close flag at the ingest units, as in release
   1.0.

A line that carries ``close_prev`` also carries ``first``, by the ingest
rules, so the ``close_prev`` term never decides the outcome. It is kept
because the ingest unit still sends the bit.

Layout
------

The change is mapped by hand onto the released routed database
(``flow/eco1.tcl``). It adds 23 gates, five scan flops and one clock buffer.

1. The gates decode the granted source, form each flag's next value with a
   2:1 multiplexer, and select the granted source's flag for the close-frame
   term. The one pin that read ``granted_close`` in the cone of
   ``sending_close`` now reads that term.
2. The new cells are placed beside the builder's grant registers, in the
   space of the fillers around them, with every released cell locked. The
   rows are filled again.
3. The five flags are scan flops in chain 5 (``clk_link``), behind
   ``u_fb.granted_close``. The chain grows from 855 to 860 flops.
4. Every clock leaf beside the flags already drives eight pins, the fanout
   limit, so a copy of their leaf buffer (``sg13g2_buf_4``) on the same
   input net drives the five flags, which then see their neighbours'
   latency.
5. Only the nets with a new or moved pin are routed again, with the router
   free to move the wires beside them.

The ECO's size is bounded as follows. Each bound is a goal of the ECO's
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - At most
     - Derivation
   * - ``cells_added``
     - 35
     - The patched RTL synthesizes to 34 cells more than the released RTL
       (30,240 against 30,206), plus one clock leaf buffer.
   * - ``cells_removed``
     - 0
     - The change removes no function, so no released cell goes. Fillers
       are not counted.
   * - ``nets_rerouted``
     - 84
     - The new cells' pins lie on 42 nets, 29 new and 13 released. The
       router may move one neighbour's wire for each of them.

Release 1.2: power
==================

Release 1.2 draws at least 15% less peak power than release 1.1. Its
function at the ports is release 1.1's, cycle for cycle, and so are its
outline, ports and pin positions, macro placement, power grid and taps, and
its margins. It is a level of its own, ``aardwolf_advb_lp``, laid out anew
through the whole flow on the released floorplan. Its RTL is release 1.1's
(``rtl/`` with ECO 1's patch) with the power patch ``lp/rtl.patch`` on top,
which make applies to a copy. Its bench is release 1.1's, unchanged.

Targets
-------

Both figures are taken at the peak workload (``test=sustained``), in the
window that the run prints (70,858 to 219,850 ns) and at the typical corner,
as for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Figure
     - Release 1.1
     - At most
     - Derivation and where it is held
   * - Corrected peak power (section Power, Peak power)
     - 35.879 mW
     - 30.5 mW
     - 0.85 x 35.879 = 30.497 mW. The project's own check
       (``make power-limit``) reads the corrected analysis of the level's
       sign-off run and fails ``make signoff`` above it.
   * - Sign-off command's ``power_mw``
     - 26.941 mW
     - 22.9 mW
     - 0.85 x 26.941 = 22.90 mW, while the command prices an SRAM access
       state at the square of its enable's duty. A goal of the level's
       sign-off configuration.

The command's ``power.macro_mw`` would add one fixed figure to every macro.
The level's accesses differ from slot to slot, and the patch changes the
pins of idle ports, so a fixed figure would not follow the design. The
corrected figure, which counts the accesses, is held by the project's own
check instead.

Every other bar stays as release 1.1 met it: the locked limits; setup and
hold in every mode at the slow and fast corners with the same uncertainty
and derates; the port budgets; IR drop and current density at 1.25 times
the new peak power (section Sizes and margins, IR drop and current density);
the clock trunks; clock slew; balanced scan chains; BIST on the final
netlist; at most 1,012 link cycles per 1,280-pixel line; and ``clk_axi``'s
tree arrival within 0.150 ns of ``clk_link``'s.

Change
------

The power analysis of release 1.1 (run record Power analysis of release 1.1)
found 3,215 flops in 441 RTL registers that no gate covered, which drew
13.8 of the 26.9 mW, many of them holding their data in nearly every cycle.
The patch puts the largest of them behind clock gates, at their causes.

1. Each new gate is an ``advb_clock_gate``, whose ``SCE`` pin takes
   ``scan_en``, so scan shifts through it. Its enable is the condition under
   which release 1.1 loads the registers behind it, ORed with its own
   domain's reset, so that the gate is open while that reset is low.
2. Enables are registers or a few gates after registers, in the clock of the
   registers that they gate. Three flops are new for that:
   ``u_sched.refill_q``, ``u_poster.last_moves_q`` and
   ``u_rdmux.stage1_load_q[4:0]``.
3. Each slot's ``A_DIN`` follows the source's write bus only while the
   source's ``cur_slot_q`` selects that slot, so an idle write port's data
   pins hold.

.. list-table::
   :header-rows: 1
   :widths: 30 32 8 30

   * - Gate
     - Registers behind it
     - Flops
     - Enable
   * - ``u_slot_*.u_gate_capture`` (15)
     - ``rdata_q``
     - 32 each
     - ``rd_en_q`` or ``bist_rd_q``
   * - ``u_rdmux.stage1[n].u_gate_stage1`` (5)
     - ``source_word[n]``
     - 32 each
     - ``stage1_load_q[n]``: a capture of the source or a bank change in
       the cycle before
   * - ``u_poster.u_gate_handshake``
     - ``seen_q``, ``lower_first_q``, ``pending_q``, ``free_q``
     - 150
     - a full flag that differs from ``seen_q``, a post, a release or a
       flush
   * - ``u_poster.g_meta[k].u_gate_meta`` (15)
     - ``meta_q[k]``
     - 23 each
     - the rise of slot *k*'s synchronised full flag
   * - ``u_poster.u_gate_post``
     - ``post_entry_q``
     - 37
     - a post
   * - ``u_poster.u_gate_last``
     - ``last_q``
     - 90
     - a post, or ``last_moves_q`` (a last deadline at the clamp)
   * - ``u_fb.u_gate_frame``
     - current frame, container counts, ECO 1's open flags
     - 294
     - ``starting[0]``
   * - ``u_fb.u_gate_grant``
     - granted frame, ``line_open``, ``line_min_idle``
     - 14
     - ``request``
   * - ``u_sched.u_gate_credit``
     - ``credit_q``, ``b_frame_q``, ``b_pending_q``
     - 100
     - ``refill_q`` or ``fb_request``
   * - ``u_mbist.u_gate_busy``
     - counters, memory operations, read checks
     - 100
     - ``busy_q``
   * - ``u_ingest*.u_gate_pixel`` (5)
     - line state and event counters
     - 105 each
     - ``valid_q``
   * - ``u_csr.u_gate_late``
     - ``late_count_q``
     - 16
     - ``late_event``

Registers whose only enable would come from another clock stay ungated:
the scheduler's ``share_now_q``, ``line_time_now_q`` and ``largest_q`` and
the BIST controller's state and fail registers, whose loads follow AXI
commits. So do the words that change in nearly every cycle (the builder's
CRC and output words, the read multiplexer's output).

Layout
------

The level runs the released flow stages in a folder of its own, on the
released floorplan, with three settings of its own (``lp/config.mk``). The
released levels leave each setting empty and rebuild byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Setting
     - Value
     - Reason
   * - ``CTS_ROOT_BUFFER``
     - ``sg13g2_buf_16``
     - With the new gates in the trees, the tree builder rooted each clock on
       an inverter, which the clock stage's root delay and trunk steps do
       not take. The trees are built from buffers, with this one at each
       root.
   * - ``CLOCK_GATE_PLACEMENT``, ``CLOCK_GATE_CLOCKS``
     - ``sg13g2_slgcp_1``; ``clk_link clk_pix``
     - The placer left four of the new gates 650 to 860 um from their
       registers' centre. Before the trees are built, each gate of these
       clocks moves to the register nearest its registers' centre.
       ``clk_axi``'s gates stay as placed: moved, they put its port
       registers' mean clock arrival 0.150 ns after ``clk_link``'s.
   * - ``CLOCK_GATE_CLONE_UM``
     - 400
     - A gate whose registers lie in two groups more than 400 um apart gets
       a copy beside the second group. The ingest units' pixel gates, for
       example, serve the line state beside the unit and the event counters
       beside the CSR.

Every new gate and every copy of one lies within the larger of 50 um and half
its registers' spread from their centre (``make gate-placement``).

Spare cells
===========

Release 1.3 adds spare cells to the base layers, so that a fix found after
the base masks are made can be carried in metal and via layers alone. The
spare base is the level ``aardwolf_advb_spare``. Its RTL, function, outline,
ports, pin positions, macros, power grid and taps are release 1.2's, and so
is every cell of release 1.2's layout, in the same place. The plan below was
fixed and committed with the spare base's layout before any change was
mapped onto it.

Mix
---

Every cluster holds the same 13 cells. For each function, the cell is the
drive strength that release 1.2's layout uses most, with two exceptions
given in the table.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 22 36

   * - Function
     - Cell
     - Count
     - Use in release 1.2
     - Reason
   * - NAND2
     - ``sg13g2_nand2_1``
     - 1
     - 1,681 (``_2``: 172)
     - Most used strength.
   * - NOR2
     - ``sg13g2_nor2_1``
     - 1
     - 922 (``_2``: 85)
     - Most used strength.
   * - Inverter
     - ``sg13g2_inv_1``
     - 1
     - 5,148 (``_2``: 841)
     - Most used strength.
   * - AND-OR
     - ``sg13g2_a21oi_1``
     - 1
     - 910 (``a22oi_1``: 4,269)
     - The three-input gate is taken over the more common four-input one,
       so that a cluster's inputs fit its three tie cells.
   * - OR-AND
     - ``sg13g2_o21ai_1``
     - 1
     - 2,921
     - Only OR-AND gate in use.
   * - 2:1 mux
     - ``sg13g2_mux2_1``
     - 1
     - 1 (``_2``: 3)
     - Smallest strength in use.
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
     - 592
     - Only strength in use.
   * - XNOR
     - ``sg13g2_xnor2_1``
     - 1
     - 1,114
     - Only strength in use.
   * - Buffer
     - ``sg13g2_buf_2``
     - 1
     - 1,746 (``_1``: 6,516)
     - A spare buffer may have to drive a new net of up to 400 um between
       two clusters, so the second strength is taken.
   * - Scan flop
     - ``sg13g2_sdfrbp_1``
     - 1
     - 6,589
     - The design's only flop, with reset and scan.
   * - Tie-low
     - ``sg13g2_tielo``
     - 2
     - 1,021
     - Ties the cluster's inputs.
   * - Tie-high
     - ``sg13g2_tiehi``
     - 1
     - 1,951
     - Ties the cluster's inputs.

A cluster has 24 inputs. Each tie cell drives eight of them, the cells'
fanout limit: the first tie-low takes the NAND2, NOR2, inverter and AND-OR
inputs, the second the flop's five pins, the buffer and the XOR, and the
tie-high the OR-AND, mux and XNOR. The flop is held in reset with its clock,
scan enable and scan data low, so it is on no clock tree and no scan chain.
Every output is left unconnected. Each spare is named
``spare_<cluster>_<function>_<index>`` and each tie net
``spare_<cluster>_lo0``, ``_lo1`` or ``_hi0``. The stage marks every spare
dont_touch once it is placed.

Number and places
-----------------

1. The clusters stand on a grid of 290 um over the core of both arms,
   starting 203 um and 130.5 um from the core's lower left corner. A whole
   cluster lies within 200 um of a point when its planned centre lies within
   about 182 um, leaving 18 um for the cluster's own extent. A square grid
   with that reach needs a pitch of at most 2 x 182 / 1.414 = 257 um, but
   the macros cover 43% of the core and no cell lies inside them, so the
   pitch was raised to 290 um, and the gaps are closed by added points as
   below.
2. A grid point that falls on a macro or within 15 um of one moves to the
   nearest point of the free standard-cell area. Points within 60 um of an
   earlier one are merged.
3. A point with no unit cell within 182 um is left out (18 of 101), since it
   serves no logic. Where a unit's cell is still farther than 182 um from
   every point, a point is added in the free area nearest to it, choosing
   each time the one that serves the most such cells (15 points).
4. The unit cells are those that keep their unit's name in the flat layout:
   registers and clock gates, 6,841 of them, ties and flow buffers aside.
5. Among 48 grids (pitches of 270, 290 and 310 um, each with four offsets in
   x and y) the counts ranged from 93 to 118 clusters. The grid above gives
   98, 83 of them from the grid, within five of the lowest count. That is
   1,274 spares, 2.89% of release 1.2's 44,077 instances (fillers and
   macros aside), within the 1% to 3% the plan allows.

``make spare-plan`` writes the plan again from release 1.2's final DEF
(``scripts/spare_plan.py``, with the arguments in ``spare/spare.mk``).

Insertion
---------

The spares go in by a stage of their own on release 1.2's routed database
(``flow/spare.tcl``), not in the level's own flow. The stage moves no cell of
release 1.2 and leaves its clock trees, scan chains and wires as they are,
so release 1.2's closure, power analysis and clock-gate placement carry
over, and the spare flops never meet the tree builder, which stops on a
dont_touch flop. A flow of its own would have placed, built the trees and
routed the whole block again.

1. At each planned point the stage removes the fillers in the smallest
   square that frees four times the cluster's area and holds one gap wide
   enough for the flop with a free site on either side. The flop goes into
   that gap. Left to the placer, the small gates took the long gaps first
   and one flop landed 438 um away.
2. The other spares are legalised with every other cell locked, each with a
   free site on either side. A spare farther than 60 um from its planned
   point stops the stage.
3. The tie nets are routed with the rest of the wiring in place, and the
   rows are filled again.

Figures
-------

The figures come from the spare stage of the layout committed with this
plan, and the sign-off figures from the base's whole run of commit
``b99f79c``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Clusters, spares
     - 98, 1,274
   * - Spare cell area
     - 18,137 um2 (standard cells 816,397 to 834,533 um2)
   * - Fillers removed, then placed again
     - 7,559, then 7,548
   * - Farthest spare from its planned point
     - 41.3 um
   * - Worst unit, distance to the farthest cell of its nearest cluster
     - ``u_table``, 196.7 um
   * - Leakage of the spares (Liberty, tied state not modelled)
     - 0.22 uW typical, 0.93 uW slow at 125 C
   * - Setup and hold slack of the stage's own timing, before and after
     - +0.482 and +0.135 ns, both unchanged
   * - Setup and hold slack at sign-off, release 1.2's record run and the
       base's
     - +0.113 and +0.127 ns, then +0.102 and +0.127 ns
   * - Utilisation of the L core, final layout without fillers
     - 52.66%

ECO 2
=====

ECO 2 holds the link budget across a BIST. Every close frame that the port
sends is debited to its source (section Deadlines and credit, Credit, item
2). It is a metal-only ECO on the spare base: it reconnects spare cells and
changes wires and vias, and no cell is added, removed, moved or resized,
fillers included. Its level is ``aardwolf_advb_eco2``. The RTL change is
``eco/eco2_rtl.patch``, applied after ``lp/rtl.patch``, and the testbench
change ``eco/eco2_tb.patch``, applied after ``eco/tb.patch``. Release 1.2's
files are unchanged and rebuild the released levels.

Change
------

Each ingest unit's close flag ``close_q`` gains one term: it is set in every
``clk_pix`` cycle in which the synchronised BIST request is 1. The first line
that the unit posts after a BIST then carries ``close_prev``, which is
always a container's first line, since an abort ends the container at
ingest. No register is added, and the link's one-cycle pick is not touched:
the cost is still formed when the line is posted.

Layout
------

``flow/eco2.tcl`` maps the term onto the spares of the plan in section Spare
cells, which was not changed for it.

1. In each ingest unit, a spare NOR2 takes the net on ``close_q``'s D pin
   and the Q net of the BIST request's second synchroniser stage, and a
   spare inverter of the same cluster drives the D pin.
2. The cluster is the one with both spares still tied that lies nearest to
   the flag, the D pin's driver and the synchroniser together (Manhattan
   distance, summed).
3. The two spares leave their tie net. Every net whose pins changed loses
   its wires and is routed again, and all other wires stay. The stage then
   compares every cell's master, place and orientation with the base, and
   stops on any change.

Each unit touches five nets: the old D net, the request's net, the
cluster's first tie-low net and two new nets. The ECO's size is bounded as
follows. Each bound is a goal of the level's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - At most
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_resized``
     - 0
     - A metal-only ECO changes no cell.
   * - ``nets_rerouted``
     - 50
     - 25 nets have a changed pin, five in each of five units. The router
       may move one neighbour's wire for each of them.

ECO 2's recorded run measured 0 cells added, removed, resized and moved,
and 30 nets rerouted: the router moved the wires of five neighbours. The
masks that change are Metal1 to Metal5 and Via1 to Via4. Every base layer,
TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as the spare base has them
(``changed_masks.txt`` in ECO 2's hand-off, which compares the two GDS files
layer by layer).

The new term runs from the request synchroniser's last stage to ``close_q``,
both in ``clk_pix``, so no crossing is added. Its worst setup slack is
+7.753 ns and its worst hold slack +0.331 ns, by the stage's own timing.


Derivative aardwolf_advb_d640
=============================

The derivative serves five sources of up to 640 active pixels per line, such
as 640 x 480 and 640 x 512 sensors. It is release 1.3's block with its 15
line slots on the kit's 512 x 32 two-port SRAM
(``RM_IHPSG13_2P_512x32_c2_bm_bist``) and on a smaller L of its own. Its
level is ``aardwolf_advb_d640``. The RTL change is ``d640/rtl.patch``,
applied after ``eco/eco2_rtl.patch``, and the testbench change
``d640/tb.patch``, applied after ``eco/eco2_tb.patch``. The header of the RTL
patch gives the reason for each of its hunks. Release 1.3's files are
unchanged and rebuild the released levels.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Derivative
     - Where it is set
   * - Words of a line slot (``SLOT_ADDR_BITS``)
     - 1,024 (10)
     - 512 (9)
     - ``advb_pkg``
   * - Largest active width (``MAX_WIDTH_PX``), and its words
     - 1,280 (960)
     - 640 (480)
     - ``advb_pkg``
   * - ``ACTIVE_WIDTH`` after reset
     - 1,280
     - 640
     - ``advb_csr``, from ``MAX_WIDTH_PX``
   * - Longest line at the port, ``MIN_IDLE`` = 6
     - 1,012 cycles
     - 532 cycles
     - goal ``bench_line_cycles``
   * - Longest line at the port, ``MIN_IDLE`` = 12
     - 1,024 cycles
     - 544 cycles
     - goal ``line_cycles_min_idle_12``, ``bench_line_cycles`` + 12
   * - Line period of the peak workload, per source
     - 5,440 cycles
     - 2,720 cycles
     - ``test=sustained``
   * - March part of the BIST
     - 10,244 cycles
     - 5,124 cycles
     - ``advb_mbist``, from ``SLOT_ADDR_BITS``
   * - BIST length *L* with the link idle
     - 10,311 to 10,315 cycles
     - 5,191 to 5,195 cycles
     - section Memory BIST, BIST length
   * - ``B_CLK`` to ``B_DOUT``, slow corner
     - 7.41 to 7.71 ns
     - 6.56 to 6.86 ns
     - the macro's Liberty

Everything else is release 1.3's. The ports, the register map and every
field's place, the clocks, modes and resets, the crossings, framing, CRC,
deadlines, credit, ``MIN_IDLE`` and its range, ``TABLE_DEPTH`` 28, the BIST's
algorithm on all 15 macros at once, the rules of ECO 1 and ECO 2, release
1.2's clock gates and full scan in 8 chains all stay. The register fields and
internal counts that were sized for 1,280 pixels keep their widths, because
each still holds the derivative's figures. The 11-bit cost holds the largest
cost of 565 cycles (a container's first line with a close frame at
``MIN_IDLE`` = 12). The 8-bit width in units of 8 pixels holds 80, and frame
B starts at word 240 of the slot.

``BIST_FAIL_ADDR`` keeps its layout. Bits 8:0 carry the first failing
address and bit 9 reads 0.

Slot and width
--------------

1. A 640-pixel line fills 480 words, 32 fewer than a slot holds. Frame A
   carries words 0 to 239 and frame B words 240 to 479.
2. ``ACTIVE_WIDTH`` is rounded down to a multiple of 8, then held within 8 to
   640. A larger programmed width is clamped to 640 and reads back as 640, as
   release 1.3 clamps a width above 1,280. Writes of 648, 1,280 and 2,047
   therefore all give 640.
3. The reset width is 640, the largest, as in release 1.3.

Line length
-----------

The rule of section Frame formats holds. At *N* = 480 a line takes

   2 x (9 + ``MIN_IDLE``) + 480 + 22 = 544 link cycles

at ``MIN_IDLE`` = 12 if it is a container's first, which is the longest.
That is the rule that gives the requirements' 1,024 cycles for 1,280
pixels. At ``MIN_IDLE`` = 6 a line takes 510 cycles, and a container's first
line 532. In ``test=sustained``, at ``MIN_IDLE`` = 6, the bench prints
``FIGURE line_cycles N`` for 640-pixel lines. The goal ``bench_line_cycles``
is at most 544, and so is the goal ``line_cycles_min_idle_12``, that figure
plus 12, which is the line at ``MIN_IDLE`` = 12.

Peak workload
-------------

The peak workload (``test=sustained``) is five sources at 600 Mbit/s each,
3.0 Gbit/s together. Each source sends a 640-pixel line every 2,720 link
cycles, which is 640 x 24 bits in 25.6 us. You set ``LINE_PERIOD`` to 2,720
for it. The sources start 340 pixel clocks (487 link cycles) apart, less
than a line's 510 cycles at the port, so the link carries the lines back to
back. A line then takes at most 532 of every 544 link cycles.

The set in force after reset (``LINE_TIME`` = 5,440 and ``SHARE[n]`` =
1,088) covers the workload. Each source sends two lines per line time, at
1,020 to 1,042 cycles, and ``largest[n]`` is 532.

The power ceilings are release 1.2's: 22.9 mW by the sign-off command's
``power_mw`` and 30.5 mW corrected by the project's own analysis (section
Release 1.2: power, Targets), both in the window that the run prints.

BIST length
-----------

The controller steps each March element through the slot's 512 addresses,
and a read-write element takes one step more. The ten elements therefore
take

   10 x 512 + 4 = 5,124 cycles,

and the BIST with the link idle takes

   *L* = *H*\ :sub:`rise` + 57 + 5,124 + *H*\ :sub:`fall`
   = *H*\ :sub:`rise` + 5,181 + *H*\ :sub:`fall` cycles,

5,191 to 5,195 cycles at the nominal clocks, with the phases and handshakes
of section Memory BIST, BIST length. Each macro sees 14 x 512 = 7,168
operations.

The step counter, the element length and the BIST and failing addresses
follow ``SLOT_ADDR_BITS``. Release 1.3's controller steps through 1,024
addresses on 10-bit addresses. On a 512-word slot it reads address 0 again
at step 512 of element 1, after it has written 1 there, so every fault-free
macro fails (*Aardwolf-ADVB design review*, case D1).

Read path
---------

The slow corner's Liberty table of ``B_DOUT`` (``B_CLK`` transitions of
0.008 to 0.595 ns, loads of 0.8 to 64 fF) gives 6.56 to 6.86 ns rising and
6.45 to 6.73 ns falling, 0.85 ns less than the 1,024-word macro's.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Path
     - Budget inside the block (slow corner)
   * - ``B_CLK`` to the read-capture register
     - ``B_DOUT`` settles 6.56 to 6.86 ns after ``B_CLK``, 7.21 ns with 5%
       late derate, which leaves 9.411 - 0.283 - 7.21 = 1.92 ns for the wire
       and the register's setup, against 1.04 ns in release 1.3

The capture register stays at the macro's pin edge, and nothing else loads
``B_DOUT``.

Outline and macros
------------------

The derivative keeps the form of section Floorplan: a 3:2 box with its
northeast quarter notched for the PCS, pixel pins on the west edge in
source order, PCS pins on the notch's inner edges, and AXI and test pins on
the south edge. Its size comes from its own measured cells at 52% of the L
core, and its strips from the wires that release 1.3's layout routes
through each channel.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Derivative
   * - Bounding box
     - 4,308 x 2,872 um
     - 3,468 x 2,312 um
   * - ``die_area_um2`` (goal of the level)
     - 12,372,576
     - 8,018,016
   * - Notch, which the chip's PCS must fit
     - 2,154.24 x 1,436.00 um
     - 1,734.24 x 1,156.00 um
   * - L core
     - 9,110,300 um2
     - 5,878,905 um2
   * - Macros
     - 15 x 685.49 x 385.37 um, 3,962,509 um2
     - 15 x 685.49 x 219.77 um, 2,259,752 um2
   * - Cells placed, and utilisation
     - 771,964 um2 at RTL freeze
     - 756,149 um2, 51.30%
   * - Cells final without fillers, and utilisation
     - 834,533 um2, 52.66%
     - 834,560 um2, 52.63%

The outline is the next exact 3:2 box above the one that puts the middle
of the placed and final cell areas at 52%, and both utilisations lie within
the floorplan check's 51% to 53%. The figures are those of the fit study's
run record (*Derivative fit study*).

The macros keep release 1.3's arrangement. Sources 4, 3 and 2 fill three
rows of three in the long arm, south to north, and sources 0 and 1 three
rows of two in the short arm, with source 0's three slots on one pin
channel. Every macro stands in R0 or MX. A macro turned by 90 degrees would
put its Metal4 supply stripes parallel to the Metal5 straps, and TopMetal1
has no via to Metal4, so turned macros are not used. The short arm's read
buses drop through its bus channel straight into the corner channel, and
the table, scheduler, frame builder and the read multiplexer's second stage
stand at the corner below the PCS pins.

Release 1.3's strips need 2,081 um across the short arm, which is
1,714 um wide on this outline. Each strip is therefore sized from the
routed wires of release 1.3 across it, at half of the router's usable
tracks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Strip or channel (setting)
     - Release 1.3
     - Need from its wires
     - Derivative
   * - Read-bus channel (``SHORT_ARM_BUS_CHANNEL``)
     - 300 um at least
     - 183 um
     - 185 um at least
   * - Column channel (``COLUMN_CHANNEL``)
     - 110 um
     - 85 um
     - 110 um
   * - West strip (``INGEST_STRIP``)
     - 300 um
     - 36 um
     - 40 um, wires only
   * - Long arm's pin channel (``LONG_ARM_CHANNEL``)
     - 110 um
     - 144 um
     - 150 um
   * - Short arm's upper pin channel (``SHORT_ARM_CHANNEL``)
     - 80 um
     - 86 um
     - 150 um
   * - South strip (``SOUTH_STRIP``)
     - 116 um
     - 127 um
     - 160 um

The column channel stays at 110 um because at 80 to 100 um the grid lays a
TopMetal1 strap piece there whose end vias break a rail's cut spacing. The
two pin channels and the south strip are wider than their wires need
because the ingest units of sources 0 and 4 stand in them. The west strip
carries the pixel pins' wires to the channels and has no rows beside the
macro rows (``STRIP_ROWS_REMOVED``): 20 um between a macro's halo and the
core edge holds no spare cluster, so no register may stand there.

Pins keep release 1.3's ports, edges and order, spaced for the new edges.
The pin-order check holds every edge's ports to ECO 2's order.

Grid and spares
---------------

The grid is release 1.3's: Metal5 straps of 2.0 um every 37.80 um, TopMetal1
straps of 6.0 um every 75 um, and five TopMetal2 taps per rail, four along
the long arm's centreline and one at the short arm's centre. Each tap is
sized for 30 mA at 1.25 times peak power. That is more than the whole
block draws at 1.25 times its corrected peak power of 22.659 mW
(23.6 mA at 1.2 V), so each tap could carry the block alone. The short
arm's tap carries 6.4 mA of VDD at 1.25 times that power, by the grid
reports of the recorded run. The taps' width and cuts are set by the
minimum tap width of 10 um and the via array that it holds.

Release 1.3's spare plan (section Spare cells) is applied to the
derivative's routed layout by the same rule and the same spare stage:
88 clusters of 13 cells, 1,144 spares. The plan is ``d640/spare_plan.csv``.

Once the clock gates stand at their registers the scan-enable tree is built
again (``SCAN_ENABLE_REBUILD``), because a gate's copy kept the branch of its
old place, up to 2.7 mm away, and sign-off read 2.97 ns of slew at its
``SCE`` pin.
