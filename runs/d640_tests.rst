Derivative bench on 640-pixel lines and 512-word slots
=======================================================

The derivative ``aardwolf_advb_d640`` keeps release 1.3's function on slots of 512 words and lines of at most
640 pixels (*Aardwolf-ADVB specification*, section Derivative aardwolf_advb_d640). Its bench change is
``d640/tb.patch``, applied after ``eco/eco2_tb.patch``, and its RTL change ``d640/rtl.patch``, applied after
``eco/eco2_rtl.patch``. ``make d640-tests`` runs the twelve runs on the derivative's RTL with the 512-word
macro's model, and ``make d640-tests-released`` runs them on release 1.3's RTL with the 1,024-word one. The bench
was written and run on release 1.3's RTL before the RTL patch existed.

Bench change
------------

The runs keep their checks and their number. What changed is the traffic and the figures that follow from the
slot and the width.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - Release 1.3's bench
     - Derivative's bench
   * - ``sustained``
     - 1,280-pixel lines every 3,802 pixel clocks, starts 680 apart, ``LINE_PERIOD`` at reset
     - 640-pixel lines every 1,901 pixel clocks (2,720 link cycles), starts 340 apart, ``LINE_PERIOD`` 2,720,
       8 lines per source; line figure over 640-pixel lines
   * - ``min_idle_12``, ``mixed_periods``
     - 1,280-pixel lines every 5,440 and 2,720 link cycles
     - 640-pixel lines every 2,720 and 1,360, twice as many
   * - ``credit_edge``
     - credit between 495 and 1,012 at a container's start, share 700
     - between 255 (frame B) and 532 (the line), share 400
   * - ``config_change``
     - two 1,280-pixel lines queued, then width 640; a waiting line between the 13th and 14th deadlines
     - two 640-pixel lines queued, then width 320; the table fill below
   * - ``deadline_wrap``
     - 1,280-pixel lines every 1,300 pixel clocks
     - 640-pixel lines every 650
   * - ``mixed_periods``, ``reset``
     - reset width 1,280; 1,283, 1,001 and 2,047 read back as 1,280, 1,000 and 1,280
     - reset width 640; 643, 648, 680, 1,024, 1,280 and 2,047 read back as 640, and 601 as 600
   * - ``mbist``
     - March of 1,024 addresses, *L* = *H*\ :sub:`rise` + 10,301 + *H*\ :sub:`fall`
     - March of 512 addresses, 10 x 512 + 4 = 5,124 cycles checked against the elements, *L* =
       *H*\ :sub:`rise` + 5,181 + *H*\ :sub:`fall`, 5,191 to 5,195

The table fill of ``config_change`` now queues source 4's first two lines ahead of twelve lines of sources 0 to
3. Source 4's third line waits for space and goes in between the 5th and 6th deadlines, at row 8 of 26, and its
fourth line goes in between the 13th and 14th. Sources 2 and 4 then complete a line in one cycle, from their
third and first slots. These cases came from the mutant runs below.

Release 1.3's RTL
-----------------

``make d640-tests-released`` on commit ``c2b0b3f`` passed 8 of 12 runs in 24.2 s. Every failure is a figure of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Run
     - Errors
     - Cause
   * - ``sustained``
     - 2
     - Release 1.3 resets ``ACTIVE_WIDTH`` to 1,280, so every 640-pixel line ends short and none is posted. The
       bench sees the link idle with a line due, and the run ends at its watchdog.
   * - ``mixed_periods``
     - 18
     - Reset width 1,280 on five sources, 648, 1,280 and 2,047 kept, and 1,024 and 680 kept on each source
   * - ``mbist``
     - 2
     - The BIST of 1,024 addresses is still busy at *L* = 5,194, and the second timed BIST finds the first
       one's result
   * - ``reset``
     - 14
     - Reset width 1,280 after each of the 14 resets

::

   ERROR 11910.9 ns (link cycle 1266): link idle while source 0 line 0 waits with credit
   ERROR 5634.1 ns (link cycle 599): ACTIVE_WIDTH after 648 (0x104) reads 0x00000288, expected 0x00000280
   ERROR 349115.6 ns (link cycle 37093): BIST_STATUS read 5194 cycles after the start shows 001, expected done without fail: the BIST ended late, its length is 5194 cycles
   ERROR 20919.2 ns (link cycle 2223): ACTIVE_WIDTH after reset (0x144) reads 0x00000500, expected 0x00000280

The other eight runs pass, since 640-pixel lines are legal on release 1.3 wherever a run programs the width.

The derivative's RTL
--------------------

``make d640-tests`` on commit ``c2b0b3f`` passed 12 of 12 runs in 20.7 s. ``signoff run signoff/aardwolf_advb_d640.toml --only
lock,design,bench --out build/signoff/d640_bench -j 4`` passed lock (3 of 3), design (14 of 14) and bench (17
of 17), in which the twelve runs took 11.3 s together in Verilator.

::

   PASS  bench        17 of 17 items passed, 66 s
   figures: bench_power_from_ns=37013 bench_power_to_ns=2.1462e+05 bench_line_cycles=532 bench_bist_from_ns=43881 bench_bist_to_ns=69466 bench_bist_cycles=5194

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3 (ECO 2)
     - Derivative
     - Limit
   * - ``bench_line_cycles`` (``test=sustained``)
     - 1,012
     - 532
     - 544
   * - Link filled in the power window
     - 91%
     - 94.6% (37,013 to 214,617 ns)
     - at least 90%
   * - BIST with the link idle, two timed starts
     - 10,311 to 10,315
     - 5,194 and 5,193 cycles (handshakes 7 and 6, then 6 and 6)
     - *L* to the cycle
   * - BIST with a line on the link and nine queued, polled every 512 cycles
     - about 10,960
     - about 5,740
     -

The line figure is that of a container's first line at ``MIN_IDLE`` = 6, 2 x 15 + 480 + 22 = 532. At
``MIN_IDLE`` = 12 the same line takes 544, which ``min_idle_12`` checks line by line. Both timed BISTs read busy
one cycle before *L* and done at *L*, and the March part matches the bench's elements:

::

   March part 5124 cycles over 512 addresses; a BIST with the link idle takes 5191 to 5195 cycles
   BIST started with the link idle: handshakes 7 and 6 cycles, length 5194 cycles; BIST_STATUS read at 5188 and 5194
   BIST started with the link idle: handshakes 6 and 6 cycles, length 5193 cycles; BIST_STATUS read at 5192 and 5198

The reference model follows the derivative with a product setting, and ``make model-test`` passed 41 tests,
among them the 640 clamp, 480 of 512 words, lines of 532 and 544 cycles and both BIST lengths.

The BIST controller's depth
---------------------------

On commit ``c2b0b3f``, ``make d640-tests D640_RTL_PATCH=build/d640/demo/rtl_without_mbist.patch`` ran the bench on the derivative's RTL
patch without its ``advb_mbist.sv`` hunks (8 to 13), so that ``SLOT_ADDR_BITS`` is 9 and the controller is
release 1.3's. Nine runs passed and the three BIST runs failed. Every BIST ends with fail set on all 15 macros,
and takes about 10,450 link cycles. ``BIST_FAIL_ADDR`` reads 0, since the top level keeps bits 8:0 of the
failing address 512. In the model, a March of 1,024 steps on a 512-word slot first fails at element 1, step 512.

::

   ERROR 128291.3 ns (link cycle 13631): BIST_FAIL_MAP (0x020) reads 0x00007fff, expected 0x00000000
   ERROR 270806.8 ns (link cycle 28773): BIST with lines queued: BIST_STATUS is 110 after 10440 link cycles, expected done without fail
   ERROR 349115.6 ns (link cycle 37093): BIST_STATUS read 5194 cycles after the start shows 001, expected done without fail: the BIST ended late, its length is 5194 cycles

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Without the hunks
     - With them
     - Release 1.3's RTL
   * - ``mbist``
     - 8 errors
     - pass
     - 2 errors
   * - ``bist_containers``
     - 2 errors
     - pass
     - pass
   * - ``bist_containers_idle12``
     - 2 errors
     - pass
     - pass

Coverage and mutants
--------------------

``signoff run signoff/aardwolf_advb_d640.toml --only coverage,mutants --out build/signoff/d640_function -j 4``
on commit ``c2b0b3f`` passed both, in 119 s and 424 s.

::

   PASS  coverage     3 of 3 items passed, 119 s
   PASS  mutants      2 of 2 items passed, 424 s

Lines are 99.28% covered (1,241 of 1,250) and branches 98.214% (495 of 504). What is left is release 1.3's: the
BIST controller's mismatch paths, which a fault-free macro never takes, and the slot pick's fallbacks. Mutants are
29 of 30 caught over all modules (1 proved equivalent, 3 set aside) and 16 of 20 in control logic (2 proved
equivalent).

The first run, on commit ``f758bb6``, gave 27 of 30 and 16 of 20, with two survivors that could show at the ports.
The bench of ``d2b4872`` caught one of them in the sign-off's run, and lost a third that the release's table
fill had caught, again 27 of 30. The bench of ``c2b0b3f`` catches all three in ``config_change``, each also
seen to fail that run in a hand-made copy in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Case that catches it
   * - ``u_table.take_lower`` of row 14 reads ``shift[12]`` uninverted
     - an insert at row 8 of 26 with no pick in the cycle leaves row 14 unmoved, and a line leaves twice
   * - ``u_poster.oldest`` of slot 12 reads the arrival bit of slots 8 and 12 uninverted
     - slots 8 and 12 complete in one cycle, and the poster stalls
   * - ``u_table.at_b`` of row 25 with ``keep_below[26]`` stuck at 0
     - the pair added on top of a 26-entry table overwrites row 25, and a later insert splits that pair

The five survivors cannot show at the ports.

1. 5: ``u_mbist.rd_addr_q[2]`` inverted on its hold path. The register is loaded at every read, and the macro
   and the check pipeline sample it only in the cycle of a read, so only idle address pins change.
2. 96: source 4's configuration request falls one ``clk_axi`` cycle after it rises, not after its acknowledge.
   A ``clk_axi`` cycle (18.8 ns) is longer than a ``clk_pix`` cycle (13.5 ns), so the ingest unit still takes
   every request and the last set. Only the data's hold across the crossing is lost, which RTL simulation cannot
   show.
3. 97: source 2 writes a word at a line's first pixel. It lands at the previous line's word count, one past the
   words that the link reads (specification, Ingest rules, Slots, item 4).
4. 98: ``u_slot_3_0``'s capture gate opens in every cycle after reset. The kit's model holds ``B_DOUT`` between
   reads, so ``rdata_q`` loads the same word again.
5. 102: source 4 takes a configuration in the second cycle of a request and in every later one, not in the
   first. The request holds the data for its whole length, and a set applies only at the next ``sof``.

Not checked
-----------

1. The runs here were not made on a netlist. ``gatesim`` (24 of 24) and the BIST-fault check, with its stuck
   cells moved from addresses 677 and 1,023 to 337 and 511 inside a 512-word slot, ran later on the
   derivative's final netlist (run record *Derivative sign-off*).
2. ``make d640-tests-released`` is not in CI.
3. Mutants were drawn with the default seed only. The hand-made mutants of ECO 2's close flag were not run on
   the derivative.
4. The runs used one simulator seed, as the sign-off runs do.
