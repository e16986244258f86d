=========================
Aardwolf-ADVB interface
=========================

Aardwolf-ADVB has four interfaces. Five pixel sources come in on ``clk_pix``.
The link leaves as 32-bit words with K flags on ``clk_link`` to the SerDes
PCS. Configuration and status are reached through an AXI4-Lite slave on
``clk_axi``. The test pins carry scan and reset. This document gives every
port, every register and every behaviour that you can see at them, and the
outcome wherever two requests meet on one register or resource. The rules
inside the block, which decide what the ports show, are given in
*Aardwolf-ADVB specification*.


Ports
=====

Input and output delays are the largest delay from the clock's edge at its
port. The smallest is 0 ns. Data inputs are driven by ``sg13g2_buf_2`` and
clock inputs by ``sg13g2_buf_8``. Outputs drive 10 fF, except ``s_axi_*``
and ``scan_out``, which drive 20 fF. In the shift mode every input and output
has a delay of 10.3 ns against the 40 ns shift clock. Clock periods, their
uncertainties and the largest offset between ``clk_axi`` and ``clk_link`` are
given in *Aardwolf-ADVB specification*, section Clocks and modes, and the
shortest ``rst_n`` pulse in its section Reset.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 16 22 26

   * - Name
     - Width
     - Dir
     - Clock
     - Edge of the die
     - Budget
   * - ``clk_link``
     - 1
     - in
     - clock
     - Notch's inner edges, beside the PCS pins
     -
   * - ``clk_pix``
     - 1
     - in
     - clock
     - West, middle
     -
   * - ``clk_axi``
     - 1
     - in
     - clock
     - South, beside the AXI pins
     - In phase with ``clk_link``
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - South
     - Asserted asynchronously
   * - ``test_mode``
     - 1
     - in
     - static
     - South
     - Constant in each mode
   * - ``scan_en``
     - 1
     - in
     - shift clocks
     - South
     - 0 in func and bist
   * - ``scan_in``
     - 8
     - in
     - bits 0 to 2 ``clk_pix``, 3 to 6 ``clk_link``, 7 ``clk_axi``
     - South
     - Used in shift only
   * - ``scan_out``
     - 8
     - out
     - as ``scan_in``
     - South
     - 0 outside ``test_mode``
   * - ``pix<n>_rgb``, *n* = 0 to 4
     - 24
     - in
     - ``clk_pix``
     - West, source 0 at the north to source 4 at the south
     - 5.4 ns in
   * - ``pix<n>_valid``
     - 1
     - in
     - ``clk_pix``
     - West, with its source
     - 5.4 ns in
   * - ``pix<n>_sol``
     - 1
     - in
     - ``clk_pix``
     - West, with its source
     - 5.4 ns in
   * - ``pix<n>_sof``
     - 1
     - in
     - ``clk_pix``
     - West, with its source
     - 5.4 ns in
   * - ``pcs_txd``
     - 32
     - out
     - ``clk_link``
     - Notch's inner edges
     - 3.3 ns out
   * - ``pcs_txk``
     - 4
     - out
     - ``clk_link``
     - Notch's inner edges
     - 3.3 ns out
   * - ``s_axi_awaddr``
     - 12
     - in
     - ``clk_axi``
     - South, west half
     - 10.3 ns in
   * - ``s_axi_awvalid``
     - 1
     - in
     - ``clk_axi``
     - South, west half
     - 10.3 ns in
   * - ``s_axi_awready``
     - 1
     - out
     - ``clk_axi``
     - South, west half
     - 10.3 ns out
   * - ``s_axi_wdata``
     - 32
     - in
     - ``clk_axi``
     - South, west half
     - 10.3 ns in
   * - ``s_axi_wstrb``
     - 4
     - in
     - ``clk_axi``
     - South, west half
     - 10.3 ns in
   * - ``s_axi_wvalid``
     - 1
     - in
     - ``clk_axi``
     - South, west half
     - 10.3 ns in
   * - ``s_axi_wready``
     - 1
     - out
     - ``clk_axi``
     - South, west half
     - 10.3 ns out
   * - ``s_axi_bresp``
     - 2
     - out
     - ``clk_axi``
     - South, west half
     - 10.3 ns out
   * - ``s_axi_bvalid``
     - 1
     - out
     - ``clk_axi``
     - South, west half
     - 10.3 ns out
   * - ``s_axi_bready``
     - 1
     - in
     - ``clk_axi``
     - South, west half
     - 10.3 ns in
   * - ``s_axi_araddr``
     - 12
     - in
     - ``clk_axi``
     - South, west half
     - 10.3 ns in
   * - ``s_axi_arvalid``
     - 1
     - in
     - ``clk_axi``
     - South, west half
     - 10.3 ns in
   * - ``s_axi_arready``
     - 1
     - out
     - ``clk_axi``
     - South, west half
     - 10.3 ns out
   * - ``s_axi_rdata``
     - 32
     - out
     - ``clk_axi``
     - South, west half
     - 10.3 ns out
   * - ``s_axi_rresp``
     - 2
     - out
     - ``clk_axi``
     - South, west half
     - 10.3 ns out
   * - ``s_axi_rvalid``
     - 1
     - out
     - ``clk_axi``
     - South, west half
     - 10.3 ns out
   * - ``s_axi_rready``
     - 1
     - in
     - ``clk_axi``
     - South, west half
     - 10.3 ns in
   * - ``VDD``, ``VSS``
     - supply
     - in
     -
     - Five TopMetal2 taps each
     -

The module header lists the ports in this order: clocks and reset, test,
pixel sources 0 to 4, PCS, AXI.


Reset
=====

``rst_n`` resets all three clock domains at once. No port resets one domain
alone. What each domain's reset clears is given in *Aardwolf-ADVB
specification*, section Reset.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Domain
     - While in reset
     - After release
   * - AXI
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0. No transfer is accepted.
     - The slave accepts a transfer whose valid is high in the first cycle
       that ``rst_axi_n`` is high. Every register holds its reset value.
   * - Pixel
     - The pixel inputs are ignored.
     - Every source is disabled. No video is taken until you enable a source
       and a ``sof`` arrives.
   * - Link
     - ``pcs_txd`` and ``pcs_txk`` carry IDLE.
     - IDLE until you set ``LINK_ENABLE`` and a line is granted. The first
       refill comes in the first cycle after release.

1. Each domain is released on the 2nd or 3rd rising edge of its own clock
   after ``rst_n`` rises.
2. ``rst_n`` falling ends every transfer in flight. An AXI transfer that was
   accepted gets no response, and you issue it again after reset. A line
   being written is lost. A frame being sent is cut without its end of
   frame, because the port registers are reset asynchronously to IDLE.
3. In ``test_mode`` the three domain resets follow ``rst_n`` directly.


Pixel inputs
============

1. ``pix<n>_rgb[23:16]`` is red, ``[15:8]`` green and ``[7:0]`` blue.
2. ``pix<n>_valid`` qualifies ``rgb``, ``sol`` and ``sof`` in the same cycle.
   A pixel is taken in every ``clk_pix`` cycle in which ``valid`` is 1. The
   block registers each pixel input once on ``clk_pix``.
3. ``sol`` marks a line's first pixel and ``sof`` a container's first pixel.
4. There is no back pressure. A line that cannot be stored is dropped and
   counted.

Which lines are delivered, and what each counter counts, is given in
*Aardwolf-ADVB specification*, section Ingest rules.


Link output
===========

PCS word
--------

``pcs_txd[31:24]`` is the first byte on the line and ``pcs_txk[3]`` is its K
flag. ``pcs_txk[2]`` flags ``pcs_txd[23:16]``, and so on. The block sends
only these words.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Word
     - ``pcs_txd``
     - ``pcs_txk``
   * - IDLE
     - 0xBC95B5B5
     - 0b1000
   * - SOFi3
     - 0xBCB55656
     - 0b1000
   * - SOFn3
     - 0xBCB53636
     - 0b1000
   * - EOFn, sent form
     - 0xBC95D5D5
     - 0b1000
   * - EOFt, sent form
     - 0xBC957575
     - 0b1000
   * - Data
     - the word
     - 0b0000

The block always sends the EOF forms above, which are those for negative
running disparity. The PCS keeps the running disparity and replaces the
EOF's second character when the disparity is positive.

Frame format
------------

The order and length of a frame's parts, and when SOFi3, EOFt, the container
header and a close frame are sent, are given in *Aardwolf-ADVB
specification*, section Frame formats. The fields are as follows, with *n*
the source, *L* the line number within the container (0-based), *h* 0 for
frame A and 1 for frame B, and *W* the line's active width.

.. list-table:: Fibre Channel header
   :header-rows: 1
   :widths: 10 28 62

   * - Word
     - Fields
     - Value
   * - H0
     - R_CTL, D_ID
     - {0x44, ``D_ID[n]``}
   * - H1
     - CS_CTL, S_ID
     - {0x00, ``S_ID[n]``}
   * - H2
     - TYPE, F_CTL
     - {0x61, F_CTL}. F_CTL has 0x200000 set on a container's first frame and
       0x080000 set on its last frame and on every close frame. Other bits
       are 0.
   * - H3
     - SEQ_ID, DF_CTL, SEQ_CNT
     - {SEQ_ID, 0x00, SEQ_CNT}. SEQ_ID is bits 7:0 of the container index
       below. SEQ_CNT is 2\ *L* + *h*, 16 bits.
   * - H4
     - OX_ID, RX_ID
     - {13'b0, *n*, 0xFFFF}
   * - H5
     - Parameter
     - {4'b0, *L*\ [11:0], 15'b0, *h*}

The container index of source *n* counts the containers whose first frame
(SOFi3) the link has sent for that source since reset, from 0. A container's
first frame carries the count of those sent before it. Every later frame of
the container, and a close frame, carries the same index as that first frame.

.. list-table:: Container header, after H5 on a container's first frame
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Value
   * - C0
     - The container index, 32 bits
   * - C1
     - {29'b0, *n*}
   * - C2
     - {5'b0, *W*\ [10:0], 16'b0}, *W* from the line's own metadata
   * - C3
     - 0x24000000 (pixel format RGB 8:8:8)
   * - C4 to C21
     - 0x00000000

Payload
   Pixels p0 to p3 form a 96-bit stream, red of p0 first. Word 0 is
   {p0[23:0], p1[23:16]}, word 1 is {p1[15:0], p2[23:8]} and word 2 is
   {p2[7:0], p3[23:0]}. A line of *W* pixels is *N* = 3\ *W*/4 words. Frame A
   carries words 0 to *N*/2 - 1 and frame B words *N*/2 to *N* - 1.

CRC
   CRC-32 as zlib computes it (polynomial 0x04C11DB7, reflected, initial
   value and final XOR all ones), over the bytes of the header, container
   header and payload in port order, ``pcs_txd[31:24]`` of each word first.
   The CRC word is {crc[7:0], crc[15:8], crc[23:16], crc[31:24]}.

Close frame
   SOFn3, a header with *L* = 0xFFF, *h* = 1, SEQ_CNT = 0xFFFF and F_CTL =
   0x080000, no container header, no payload, the CRC over the six header
   words, and EOFt.

Containers
   For each source, every SOFi3 is followed by exactly one frame of that
   source that ends with EOFt before the source's next SOFi3. A close frame
   is sent only for a container whose SOFi3 has left the port and whose EOFt
   has not, ahead of frame A of the source's next container. This holds
   across BISTs, line drops, short containers and framing errors (ECO 1,
   release 1.1). Frames of a source with SOFn3 other than a close frame
   leave only while one of its containers is open.

Release 1.0 rule
   A close frame was sent ahead of every line that carried ``close_prev``.
   After a BIST it could close a container whose SOFi3 had never left the
   port, and a container whose queued lines the BIST discarded after its last
   line had been posted got no EOFt. A receiver had to ignore a close frame
   that followed an EOFt of the same source.

Timing at the port
------------------

1. Every frame is followed by at least ``MIN_IDLE`` IDLE words. After a
   ``MIN_IDLE`` write, the idles after the frame B then on the link lie
   between the old and the new value.
2. Frame B follows frame A of the same line after exactly ``MIN_IDLE``
   idles. A close frame is followed by exactly ``MIN_IDLE`` idles and then
   frame A of its line. Nothing else comes between the frames of a line.
3. When an eligible line is waiting at the builder's request, its first
   frame starts exactly ``MIN_IDLE`` idles after the last end of frame. The
   request falls ``MIN_IDLE`` - 4 idles after that end of frame
   (*Aardwolf-ADVB specification*, section Frame formats). After a
   ``MIN_IDLE`` write, the idles after the frame B then on the link lie
   between the old and the new value, as in item 1.
4. With no eligible line, or with ``LINK_ENABLE`` = 0 after the line in
   flight, the port sends IDLE.
5. Each delivered line leaves exactly once. A source's lines leave in the
   order they were posted.
6. Between sources, each pick takes the earliest deadline among the eligible
   sources.


AXI4-Lite slave
===============

1. Addresses are byte addresses of 32-bit registers. ``s_axi_awaddr[1:0]``
   and ``s_axi_araddr[1:0]`` are ignored.
2. ``s_axi_bresp`` and ``s_axi_rresp`` are always OKAY (0b00).
3. No register has a writable field in bits 31:24, so ``s_axi_wdata[31:24]``
   and ``s_axi_wstrb[3]`` are not read.
4. The slave takes one write and one read at a time. Write address and write
   data can come in either order or together. Once the write address is
   accepted, ``s_axi_awready`` stays 0 up to and including the cycle in
   which the write response is taken, and so does ``s_axi_wready`` once the
   write data is accepted. Once a read address is accepted,
   ``s_axi_arready`` stays 0 up to and including the cycle in which the read
   data is taken.
5. A read of an unmapped address returns 0. A write to an unmapped address or
   to a read-only register is ignored.
6. ``s_axi_wstrb`` selects the bytes written in a read-write register. A
   command bit (``COMMIT``, ``BIST_CONTROL``) or a write-one-to-clear bit acts
   only when its byte's strobe is 1.
7. A field's own bits are saturated or rounded as its register states, and
   other bits are ignored (0x16 written to ``MIN_IDLE`` holds 6, and 2,048
   written to ``ACTIVE_WIDTH`` holds 8). A read returns the value held.
   ``s_axi_rdata`` is 0 from reset until the first read, and then holds the
   last read's data until the next read.
8. A read whose address is accepted in or after the cycle in which a write's
   response is taken sees that write's effect on the link side, such as a
   commit and its refusal, a BIST start or ``LINK_ENABLE``.


Registers
=========

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 9 18 12 12 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41445642
     - [31:0] "ADVB"
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``LINK_ENABLE``
   * - 0x008
     - ``MIN_IDLE``
     - RW
     - 6
     - [3:0] idles between frames. Written values below 6 are held as 6,
       above 12 as 12.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``COMMIT_REFUSED``, set by a refused commit and cleared only by
       writing 1, [1] ``BIST_BUSY``,
       [8:4] eligibility, bit 4 + *n* for source *n*
   * - 0x010
     - ``LINE_TIME_NEXT``
     - RW
     - 5440
     - [15:0] shadow of ``LINE_TIME``
   * - 0x014
     - ``COMMIT``
     - WO, RO
     - 5440
     - Write [0] = 1 to commit the shadows. A read returns ``LINE_TIME`` in
       force in [15:0].
   * - 0x018
     - ``BIST_CONTROL``
     - WO
     - 0
     - Write [0] = 1 to start the BIST. A read returns 0.
   * - 0x01C
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] busy, [1] done, [2] fail
   * - 0x020
     - ``BIST_FAIL_MAP``
     - RO
     - 0
     - [14:0] fail flag per macro, bit 3\ *n* + *k* for source *n*, slot *k*
   * - 0x024
     - ``BIST_FAIL_ADDR``
     - RO
     - 0
     - [9:0] first failing address, [19:16] its macro, 3\ *n* + *k*
   * - 0x028
     - ``TABLE_STATUS``
     - RO
     - 0
     - [5:0] valid entries in the deadline table
   * - 0x02C
     - ``LATE_COUNT``
     - RO
     - 0
     - [15:0] table entries clamped as late, each counted once, wraps

Source registers
----------------

Source *n* (0 to 4) has its registers at 0x100 + 0x40 x *n* plus the offset
below. Offsets 0x34 to 0x3C read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``SRC_CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x04
     - ``ACTIVE_WIDTH``
     - RW
     - 1280
     - [10:0] pixels per line. A written value is rounded down to a multiple
       of 8, then held within 8 to 1,280. On the derivative
       ``aardwolf_advb_d640`` the reset value and the bound are 640.
   * - 0x08
     - ``ACTIVE_HEIGHT``
     - RW
     - 720
     - [11:0] lines per container, held within 1 to 4,095
   * - 0x0C
     - ``LINE_PERIOD``
     - RW
     - 5440
     - [15:0] link cycles added to ``now`` for a line's deadline
   * - 0x10
     - ``SHARE_NEXT``
     - RW
     - 1088
     - [15:0] shadow of ``SHARE``
   * - 0x14
     - ``D_ID``
     - RW
     - 0
     - [23:0] destination identifier in H0
   * - 0x18
     - ``S_ID``
     - RW
     - 0
     - [23:0] source identifier in H1
   * - 0x1C
     - ``SHARE``
     - RO
     - 1088
     - [15:0] share in force, link cycles per ``LINE_TIME``
   * - 0x20
     - ``LINES_POSTED``
     - RO
     - 0
     - [15:0] lines posted, wraps
   * - 0x24
     - ``LINES_DROPPED``
     - RO
     - 0
     - [15:0] lines dropped with all slots full, wraps
   * - 0x28
     - ``LINES_MALFORMED``
     - RO
     - 0
     - [15:0] short and long lines, wraps
   * - 0x2C
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - [15:0] lines beyond the active height and short containers, wraps
   * - 0x30
     - ``CREDIT``
     - RO
     - 0
     - [17:0] credit in link cycles, two's complement. Bits 31:18 read 0.

1. A write to ``SRC_CONTROL``, ``ACTIVE_WIDTH`` or ``ACTIVE_HEIGHT`` of a
   source sends the three values to the pixel domain. They take effect at
   that source's next ``sof``. A ``sof`` that reaches the pins more than 32
   ``clk_pix`` cycles after ``s_axi_bvalid`` of the source's last
   configuration write rises applies that write (outside a BIST).
2. ``ACTIVE_WIDTH`` and ``MIN_IDLE`` change the source's eligibility
   threshold at once. Lines already posted keep the width they were written
   with.
3. ``LINE_PERIOD`` applies to lines posted after the write.
4. A frame whose start of frame leaves more than 6 ``clk_link`` cycles after
   the ``clk_axi`` edge at which ``s_axi_bvalid`` of a ``D_ID`` or ``S_ID``
   write rises carries the new value, except that a frame A that follows a
   close frame carries its close frame's values. A frame that starts earlier
   carries the old or the new value.
5. The four counters are read from a snapshot at most 64 ``clk_axi`` cycles
   old. ``CREDIT``, ``STATUS``, ``TABLE_STATUS``, ``LATE_COUNT`` and the
   BIST registers are read as they stand in the cycle of the read.
6. A BIST start clears ``BIST_STATUS`` done and fail, ``BIST_FAIL_MAP`` and
   ``BIST_FAIL_ADDR``. Their values are final when done is 1 and stay until
   the next start or reset.


Requests that meet
==================

This section gives the outcome wherever two requests meet on one register
or resource.

Register access
---------------

1. Write and read of one register accepted in the same cycle. The read
   returns the value before the write. A read whose address is accepted in a
   later cycle than the write's last address or data handshake returns the
   new value.
2. A refused commit and a write-one-to-clear of ``COMMIT_REFUSED`` in the
   same cycle. The bit stays set.
3. A configuration write while the previous request of the same source is in
   flight. The write is accepted and answered at once. The latest values are
   sent when the previous handshake ends. Each ``sof`` applies the latest
   set that has reached the pixel domain, so a value written and overwritten
   in quick succession may never take effect. A read returns the latest
   value written.
4. A configuration write during a BIST. It is taken at the source's first
   ``sof`` after the BIST.

Credit and commit
-----------------

1. Commit while a refill happens. The refill in the commit's cycle uses the
   old ``SHARE``. The new set is in force from the next ``clk_link`` cycle.
   The refill interval that is running ends when its count reaches the new
   ``LINE_TIME``, or in the next cycle if the count has already passed it.
2. A commit changes no credit. The new ceiling applies at the next refill.
3. Refill, ceiling and a pick's debit in one cycle are applied in that order.

Lines
-----

1. Two sources completing lines in one ``clk_pix`` cycle. Both lines are
   posted, two ``clk_link`` cycles apart when the table has room. Each full
   flag crosses its own synchroniser, so either line can be posted first,
   and each deadline is taken from the cycle in which its line is posted. Lines whose flags reach
   the poster in the same cycle are posted lowest source first. If both
   sources have the same ``LINE_PERIOD`` and both are eligible, their order
   at the port is free.
2. A post and a pick in one cycle. The pick is made on the table as it
   stands. The post is placed on the table after the pick's removal. At the
   port, every source's lines still leave in order, A before B.
3. Equal deadlines leave in the order they were posted.

BIST
----

1. BIST start while video runs. The BIST starts at once. At the ports you
   see the following.

   a. The line in flight on the link is finished, A and B. Then the port
      sends IDLE until the BIST ends.
   b. Every line queued in the table, and every line being written, is
      lost. The pixel inputs are ignored until ``bist_req`` falls.
   c. After the BIST, each enabled source starts again at its next ``sof``.
      A container whose SOFi3 had left the port and whose EOFt had not is
      closed by a close frame ahead of the source's next container. A
      container none of whose frames had left the port gets no close frame.
      The cases are worked in *Aardwolf-ADVB specification*, section Ingest
      rules, BIST abort. In release 1.0 the close frame followed the ingest
      unit's close flag instead, as that section states.
   d. The AXI slave keeps working. Refills go on, and no credit is debited
      for lost lines.

2. BIST start while a source has stopped in mid-line. The ingest unit aborts
   at once, so the BIST does not wait for that source.
3. BIST start while ``BIST_BUSY`` is 1. The write is ignored.
4. Two macros fail for the first time in the same cycle. Both fail flags are
   set. ``BIST_FAIL_ADDR`` holds the lower macro index.
5. ``LINK_ENABLE`` cleared during a BIST. The link stays idle after the BIST
   until you set it again.
6. BIST length. Count ``clk_link`` cycles from the ``clk_axi`` edge at which
   ``s_axi_bvalid`` of the write that starts the BIST rises. A read of
   ``BIST_STATUS`` whose address is accepted *D* cycles after that edge
   returns busy = 1 and done = 0 for *D* < *L*, and busy = 0 and done = 1 for
   *D* >= *L*. ``STATUS.BIST_BUSY`` reads the same as busy. *D* is even,
   since every ``clk_axi`` edge is a ``clk_link`` edge. *L* is exact for a
   given phase of ``clk_pix``. It is derived, phase by phase, in
   *Aardwolf-ADVB specification*, section Memory BIST, BIST length, and is
   10,311 to 10,315 cycles at the nominal clocks when the BIST starts with no
   line on the link, none queued and none being written. A line on the link
   makes *L* longer by at most the rest of that line with its close frame
   (up to 1,050 cycles, 570 on the derivative), and lines queued, being
   posted or being written by at most 16 cycles more. On the derivative,
   whose slots hold 512 words, *L* is 5,191 to 5,195 cycles (section
   Derivative aardwolf_advb_d640, BIST length, of the specification).
