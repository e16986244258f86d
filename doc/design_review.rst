===========================
Aardwolf-ADVB design review
===========================

The plan of Aardwolf-ADVB was reviewed before design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it by hand, from the plan's figures and the
kit's Liberty, LEF and datasheet, and reported only faults that they could
show. Nothing was simulated or synthesised for the review. Cases R1 to R10
are its findings and N1 to N6 its notes below the bar. The plan was then
fixed, and a second review of the fixed plan found cases S1 to S5.

Severity is high where video at the port is wrong, lost or late, or a target
is missed, in normal operation. It is medium where that happens only after a
configuration change, an error, a mode change or at integration. It is low
for a note that the flow must follow, which is no fault if it does.

Each fix stands in *Aardwolf-ADVB specification*. A case is covered by a
testbench run (``test=<name>``), an assertion, or a flow or sign-off run.
A case is marked shown once its run has passed on the design, with the run named.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 24 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - The builder asked at the end of frame, was granted at once, then sent
       6 idles. The start of frame left 7 cycles after the grant, not 5.
     - high
     - Request when ``MIN_IDLE`` - 4 idles have left. Fixed 5-cycle path
       from grant to port. ``MIN_IDLE`` from 6 to 12.
     - ``test=sustained``, ``test=min_idle_12``, grant-to-SOF assertion
     - shown: both runs and the assertions pass, whole sign-off run of 76f3710
   * - R2
     - Frame B's insert position was computed on the table before frame A
       was written, so B was placed ahead of A on every line.
     - high
     - A line's frames are inserted as one pair, at a position taken from the
       table after every earlier insert and removal.
     - ``test=mixed_periods``, table-order and line-order assertions
     - shown: the run and assertions pass, whole sign-off run of 76f3710
   * - R3
     - With credit between B's cost (495) and A's cost (517) at a
       container's start, B was eligible and A was not, so B left first.
     - high
     - One eligibility bit per source at the largest line cost. The whole
       line is debited at A's pick.
     - ``test=credit_edge``
     - shown: the run passes, whole sign-off run of 76f3710
   * - R4
     - The block's and the fabric's clock dividers came out of reset on
       different ``clk_link`` edges. AXI inputs had -1.454 ns of slack, which
       timing ``clk_axi`` against itself could not show.
     - high
     - ``clk_axi`` is a port, the clock unit's ``clk_link`` / 2 that also
       clocks the fabric, declared in the SDC as generated from
       ``clk_link``.
     - Sign-off timing of ``s_axi_*``, func and bist. ``test=sustained``
       drives ``clk_axi`` in phase.
     - shown: setup and hold of ``s_axi_*`` met in func and bist, whole sign-off run of 76f3710
   * - R5
     - Width lowered from 1,280 to 640 with two lines queued. Their frames
       lost words 480 to 959 and still had a valid CRC. A lowered line
       period let a later line overtake an earlier one.
     - medium
     - Word count and container flags travel with the slot's metadata.
       Deadline is the later of ``now`` + period and the last deadline.
       Pixel-side settings change at the next ``sof``.
     - ``test=config_change``
     - shown: the run passes, whole sign-off run of 76f3710
   * - R6
     - A share of 240 words passed the sum check, but its ceiling of 480
       never covered a 495-word frame, and the table filled with stuck
       entries. A scheduler held for a refused commit let deadlines drift
       more than 2^17 apart and reverse their order.
     - medium
     - Ceiling ``SHARE[n]`` + the largest line cost. Shadow registers with a
       commit, which keeps the old set if refused. The scheduler is never
       held. Late entries clamped to ``now`` - 2^16.
     - ``test=uneven_shares`` (1.2, 1.2, 0.2, 0.2, 0.2 Gbit/s),
       ``test=deadline_wrap`` (a refused commit lasting 1.5 ms)
     - shown: both runs pass, whole sign-off run of 76f3710
   * - R7
     - A BIST started while a source streamed took pixel writes during the
       March sequence, because ``A_BIST_EN`` switches port A's clock. The
       SRAM model hides a same-address read and write.
     - medium
     - BIST starts only with sources stopped, the link drained and every
       slot free. Enables low for a cycle of each clock around the switch.
       No same-address read and write in one cycle.
     - ``test=mbist`` started with video enabled, same-address assertion
     - shown: the run and the assertion pass, whole sign-off run of 76f3710
   * - R8
     - Another source's line came between a line's frames A and B, so the
       line took 1,980 cycles while a per-frame figure showed 990.
       ``MIN_IDLE`` = 13 made a line 1,026 cycles.
     - high
     - A line leaves as A then B back to back. ``FIGURE line_cycles`` is
       measured at ``pcs_txd`` over the whole line. ``MIN_IDLE`` is at most
       12.
     - Goal ``bench_line_cycles`` in ``test=sustained`` at ``MIN_IDLE`` = 6,
       goal ``line_cycles_min_idle_12`` (``bench_line_cycles`` + 12) for
       ``MIN_IDLE`` = 12, ``test=mixed_periods``
     - shown: ``bench_line_cycles`` 1,012 of at most 1,024 at ``MIN_IDLE`` =
       6, whole sign-off run of 76f3710; ``line_cycles_min_idle_12`` 1,024 of
       at most 1,024, bench and goals runs of the run record *Line length at
       MIN_IDLE 12*
   * - R9
     - No layer was free for the short arm's read buses to run south over its
       macros. Three rows of two macros left 44 um of the short arm's height.
     - high
     - A macro-free vertical channel along the short arm's east edge. The
       macro fit is checked first, and one source's slots move to the long
       arm if it fails.
     - Floorplan run with its macro-fit check, the floorplan picture and the
       global-route congestion map at the inner corner
     - shown: the short arm fits with a 300 um bus channel; global route without overflow (run records, route congestion)
   * - R10
     - A container's last line was posted unmarked, and the next ``sof``
       came about 667 us later, so every container ended with EOFn.
     - high
     - Per-source active height. ``container_last`` travels with the slot's
       metadata and the table entry.
     - ``test=container_edges``, scoreboard check of EOFt
     - shown: the run passes, whole sign-off run of 76f3710
   * - N1
     - The SRAM's fast view is named ``fast_1p32V_m55C``, not ``_m40C``, so a
       match by corner name finds no macro view.
     - low
     - Mapped to the fast corner by name.
     - Sign-off hold timing at the fast corner
     - shown: hold met at the fast corner, whole sign-off run of 76f3710
   * - N2
     - The SRAM's ``VDD!`` stripes reach only 0 to 47 um from its pin edge,
       apart from eight full-height ones.
     - low
     - Metal5 straps cross that band of every macro.
     - Sign-off grid and IR checks
     - shown: grid and IR pass, whole sign-off run of 76f3710
   * - N3
     - SRAM inputs need about 1.0 ns of hold at the slow corner and 0.4 ns at
       the fast corner.
     - low
     - Room for delay cells at every macro pin edge.
     - Sign-off hold timing at the slow and fast corners
     - shown: hold met at both corners, whole sign-off run of 76f3710
   * - N4
     - ``B_DOUT`` is timed from ``B_CLK`` only, and ``A_BIST_EN`` has no
       timing arc.
     - low
     - ``B_CLK`` and ``B_BIST_CLK`` on one ungated branch. The enable's
       sequence is tested in simulation.
     - ``test=mbist``, sign-off timing in bist
     - shown: ``test=mbist`` and bist timing pass, whole sign-off run of 76f3710
   * - N5
     - At-speed BIST draws about 85 mW of SRAM power, which the functional
       peak does not include.
     - low
     - None needed, because the targets are set at the functional peak. The
       BIST case's IR drop and current density are reported as information.
     - The project's IR and current-density report for the BIST case
     - reported: at 121.4 mW the BIST case drops 0.835% and goes over the current-density share at 49 places, worst 1.98 times on Metal5 (final layout of 76f3710); information only
   * - N6
     - Line completions can reach the link side in one cycle.
     - low
     - Posted lowest source first.
     - ``test=sustained`` (aligned line starts), ``test=mixed_periods``
     - shown: both runs pass, whole sign-off run of 76f3710
   * - S1
     - The ``clk_axi`` port was timed as if it arrived with zero offset from
       ``clk_link``. Any skew between the two at the chip level went
       unchecked on every path between them.
     - medium
     - An integration limit of 0.3 ns either way between the two ports,
       which the SDC applies as inter-clock setup and hold uncertainty in
       both directions, in func and bist.
     - Sign-off timing of the ``clk_link`` and ``clk_axi`` paths, func and
       bist
     - shown: timed with 0.3 ns of inter-clock uncertainty, slack met, whole sign-off run of 76f3710
   * - S2
     - A source's stored last deadline was never refreshed while it was in
       blanking. After more than 2^17 cycles it wrapped, and the source's
       next line got a deadline that compared as already late.
     - medium
     - The last deadline is clamped to ``now`` - 2^16 in every cycle.
     - ``test=deadline_wrap`` (a source idle for more than 2^17 link cycles)
     - shown: the run passes, whole sign-off run of 76f3710
   * - S3
     - Dropping a container's first line lost its SOFi3 and container header.
       Dropping its last line lost its EOFt.
     - medium
     - The first mark moves to the next delivered line. A lost last line
       sets the close flag, and a close frame ends the container.
     - ``test=container_edges`` (first and last lines dropped)
     - shown: the run passes, whole sign-off run of 76f3710
   * - S4
     - A source whose video stopped in mid-line could not be disabled, since
       a disable waits for ``sof``, and the BIST waited for it forever.
     - medium
     - A BIST request aborts every ingest unit at once.
     - ``test=mbist`` (one source stopped in mid-line)
     - shown: the run passes, whole sign-off run of 76f3710
   * - S5
     - IR drop was analysed with 25 C wire resistance for a product at
       125 C, where metal resistance is about 40% higher.
     - high
     - The project's own check holds the drop to 1.15% at the workload's
       power. The grid is sized for that.
     - The project's IR check on the sign-off IR result
     - shown: 0.22% on the worst rail against 1.15% (the project's IR check on the whole sign-off run of 76f3710)


ECO 1: open containers at the port
==================================

ECO 1 moves the decision to send a close frame from the ingest unit's close
flag to the frame builder. The builder keeps one open flag per source. The
flag is set at frame A of a line marked ``first``, and cleared at frame B of
a line marked ``last`` and by a close frame. A close frame is sent ahead of
frame A only while the source's flag is set and the line carries ``first``
or ``close_prev``. The credit debit is unchanged.

The change was reviewed before gates were placed, against the released RTL
and the ECO's RTL patch. Cases were worked cycle by cycle through the ingest
unit, poster, table, scheduler, builder and BIST controller. Cases E1 and E2
were also run in a directed simulation outside the bench, on the released
and on the patched RTL, with a port monitor that checks every SOFi3 and EOFt
per source. That run is not part of the project, so no row is marked shown
by it. E5 and E6 are notes below the bar. Severity follows the scale above.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 24 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - E1
     - Release 1.0. ``ACTIVE_HEIGHT`` = 2. Line 0 leaves as SOFi3 ... EOFn,
       ``LINK_ENABLE`` is cleared, line 1 is posted and queued, and a BIST
       flushes it. The ingest unit had posted the last line, so no close flag
       is set. The next container's SOFi3 leaves with the first one still
       open and no close frame between them. The released bench never
       reaches this case, because its BIST runs finish every started line
       or flush whole containers.
     - medium
     - The open flag follows the port, so the next line is preceded by a
       close frame with the open container's SEQ_ID.
     - ``test=bist_containers`` and ``test=bist_containers_idle12``, phase
       ``PHASE_LAST_QUEUED`` (sources 2 and 3, and 0 and 1), with the container
       monitor at the port in every run
     - shown: both runs fail on the released RTL and pass on the ECO's
       (``runs/eco1_tests.rst``), and pass in the whole sign-off run of the
       ECO level (``runs/eco1_layout.rst``)
   * - E2
     - Release 1.0. The first line of a source's first container is posted
       and queued with the link disabled, and a BIST flushes it. The next
       container is preceded by a close frame with SEQ_ID 0xFF for a
       container that never left the port.
     - medium
     - No close frame is sent while the source's open flag is clear.
     - ``test=bist_containers`` and ``test=bist_containers_idle12``, phase
       ``PHASE_UNSENT`` (sources 0 and 1, and 2 and 3)
     - shown: as E1
   * - E3
     - With the patch, the specification no longer describes the port. In
       E2 no close frame is sent, although the line carries ``close_prev``
       (Frame formats item 3, Ingest rules, Delivery across drops item 2).
       In E1 a close frame is sent for a line without ``close_prev``. Ingest
       rules, BIST abort item 3 and the README's known limitations still
       state the release 1.0 outcome.
     - low, documentation
     - State the rule by what the port sent. A close frame is sent ahead of a
       source's next frame A while that source's container is open at the
       port. Note that the close frame waits for that line, so a source that
       stops after the BIST leaves its container open meanwhile. Remove the
       receiver rule for a close frame after an EOFt.
     - The specification (Frame formats, Containers at the port; Delivery
       across drops; BIST abort; Credit) and the interface (Frame format,
       BIST) state the rule of ECO 1 beside release 1.0's
     - fixed in the documents
   * - E4
     - The debit still follows ``close_prev``. In E2 the line is debited a
       close frame that is not sent, and in E1 the close frame is sent but not
       debited. At 256 pixels and ``MIN_IDLE`` = 6 that is 259 cycles debited
       against 244 sent, and 244 debited against 259 sent. At 1,280 pixels and
       ``MIN_IDLE`` = 12 it is 1,045 against 1,024.
     - low, accounting only
     - None in the RTL. The difference is one close frame of 15 to 21
       cycles per source per BIST. An exact debit would put the builder's
       open flag into the one-cycle pick and debit loop. The specification
       states the exception under Deadlines and credit.
     - ``test=bist_containers`` and ``test=bist_containers_idle12`` read
       ``CREDIT`` around each source's first line after the BIST and expect
       the debit that the specification states (115 and 100 cycles at
       ``MIN_IDLE`` 6, 133 and 112 at 12)
     - shown: both runs pass on the ECO's RTL (``runs/eco1_tests.rst``).
       Release 1.3 closes the E1 half: ECO 2 debits every close frame that
       is sent (section Release 1.3: ECO 2 patch, row E2-1)
   * - E5
     - A reset of the link domain alone clears the open flags, while the
       pixel domain keeps its close flag. A container open at the port that
       then loses its last line would get no close frame, where release 1.0
       sends one. A reset of the pixel domain alone that cuts a container
       whose SOFi3 has left now gets a close frame, where release 1.0 sent
       none.
     - low
     - None needed, because ``rst_n`` asserts all three resets together, in
       ``test_mode`` too. After ``rst_n`` every open flag, close flag and
       container count is clear, as in release 1.0.
     - ``test=reset``
     - note, no change
   * - E6
     - The patch adds five ``clk_link`` registers to the builder, each with
       an asynchronous reset on ``rst_link_n``. Placed on the released layout
       as plain flops, they would break full scan.
     - low
     - The layout ECO places them as ``sg13g2_sdfrbp_1`` and stitches them
       into a link chain (chains 3 to 6), within the 10% length rule.
     - Scan shift simulation and equivalence on the ECO's netlist
     - shown: the flags are scan flops in chain 5 (860 flops), which the
       scan flush shifts clean; ``equiv`` passes at the ECO level

These cases were worked through the patched design and hold. Outside a BIST
and a reset, the patch sends exactly the close frames of release 1.0, because
every posted line then leaves the port.

1. A BIST before any line of the container is posted. No close flag is set
   and the container opens no flag, so nothing is sent for it.
2. A BIST with the SOFi3 sent and later lines queued, the last not yet
   posted. The close flag and the open flag are both set, so the close frame
   is sent and debited.
3. A BIST while frame A has left and frame B is pending. Frame B is granted
   without a pick during the BIST request and ends with EOFt when the line
   is last.
4. A BIST while a close frame is pending or in flight. The close frame, frame
   A and frame B all leave before the drain counts idle cycles.
5. A BIST between containers. Neither flag is set, and nothing is sent.
6. A BIST while the previous container's last line is queued and the next
   container's first line is being written or is posted. The close frame
   carries the previous container's SEQ_ID, since the container count moves
   only at a sent SOFi3.
7. Line drops. A dropped first line moves the first mark. A dropped last line
   or a short container gets a close frame. A container whose lines are all
   dropped sends nothing, and a close flag owed to the container before it
   carries over to the next delivered line.
8. ``sof`` after the active height. The last line was posted, so the
   container ends with EOFt and the dropped lines owe nothing.
9. ``ACTIVE_HEIGHT`` = 1. Every line is first and last, the flag is open only
   between frames A and B of one line, and no close frame is ever sent.
10. All five sources interleaved with BISTs. Each source has its own flag and
    container count, and a close frame goes only ahead of its own source's
    frame A.
11. ``MIN_IDLE`` of 6 and 12 and a change between lines. The close frame
    takes ``MIN_IDLE`` from its line's grant, as in release 1.0, and the
    exact-idle and grant-to-SOF assertions are unchanged.
12. ``LINK_ENABLE`` = 0 around a BIST. Lines queue and are flushed, and the
    flag keeps what the port sent.
13. Timing of the new path. The open flag is read and written at
    ``starting[0]``, the cycle after the grant, from registers only. It adds
    a 5-to-1 select and a gate ahead of ``sending_close``, so the grant to
    start-of-frame path stays a fixed 5 cycles.


Release 1.2: power patch
========================

The power patch of release 1.2 adds 48 clock gates to release 1.1's RTL and
one AND gate per bit on each slot's ``A_DIN``. The gates stop the clock of
register banks that hold: the slots' read-capture registers, stage 1 of the
read multiplexer, the ingest units' line state and counters, the poster's
handshake, metadata, posted pair and last deadlines, the scheduler's credits
and pending frame B, the builder's granted and current frame, the BIST
controller outside a BIST, and the late count. Each gate sits behind
``advb_clock_gate`` with ``SCE`` on ``scan_en``, and each enable carries its
own domain's reset, so the gate is open during reset. Seven ``clk_link``
flops are added (``u_sched.refill_q``, ``u_poster.last_moves_q`` and
``u_rdmux.stage1_load_q[4:0]``). The ``A_DIN`` pins
of a slot follow the source's write bus only while ``cur_slot_q`` selects
that slot.

The patch was reviewed before gates were placed, against release 1.1's RTL
(``rtl/`` with ECO 1's patch) and the patched copy that ``make lp-sources``
writes. For each gate, every cycle in which release 1.1 loads or changes a
register behind it was traced back to a term of the enable, through resets
of each domain, BIST entry, abort and exit, configuration commits,
``LINK_ENABLE``, counter wrap, the deadline clamp, close frames and credit
refill. Release 1.1's bench passes 12 of 12 on the patched RTL
(``make lp-tests``). Two checks were also run outside the project, so no row
is marked shown by them. A comparison ran release 1.1 and the patched RTL side
by side under every bench run and found the gated registers, the outputs and
the refill register equal in every cycle. The x-check's testbench, run on the
patched RTL, found every control output, 111 registers behind or beside the
new gates and all 48 gate latches known after reset. Severity follows the scale above.

The review read the patch with ``u_rdmux.bank_changed_q`` and
``u_rdmux.captured_q`` as the stage-1 enable. In answer to case P4 the patch
then moved that enable into one flag per source, ``stage1_load_q[n]``, set
in the cycle after a capture of the source or a bank change, beside each
source's gate. The rows below name the flags as they now stand. That change
was run on release 1.1's bench (12 of 12) and in the level's sign-off run,
not in the side-by-side comparison.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 24 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - P1
     - The clock stage hangs each macro's ``B_CLK`` and ``B_BIST_CLK`` beside a
       leaf that clocks the slot's own ``rdata_q``, and refuses a leaf behind
       a clock gate. With every ``rdata_q`` behind ``u_gate_capture`` no such
       leaf is left, so ``B_CLK`` falls back to a leaf of the slot's
       ``rd_en_q`` or the nearest ungated leaf and is matched to the gated registers by
       buffer size alone. In release 1.1 a ``B_CLK`` 0.28 ns after one
       register already missed setup by 0.007 ns.
     - low
     - None in the RTL. The new level's clock stage must hang the macro's
       clock pins on the net that drives ``u_gate_capture``'s ``CLK``, ahead
       of the gate, and size that copy to the earliest ``rdata_q`` as now,
       with the gap reported per slot.
     - sign-off ``slack`` at the level, whole run of commit ``a98c6c8``:
       every setup path met at the slow corner (worst +0.113 ns, in
       ``u_mbist``), the slots' read paths among them. The clock stage's hook
       of the macro clocks was left as released.
     - closed
   * - P2
     - The bank-change term of ``stage1_load_q[n]`` cannot be seen at any
       port. With the term removed, stage 1 holds the previous slot's word
       after a bank change, yet ``test=sustained`` and
       ``test=mixed_periods`` pass, because the bank settles before the
       frame's first capture. A mutant on that term, or on any enable's reset
       term, will survive the new level's mutant run.
     - low
     - None in the RTL. The term costs one flop and keeps stage 1 equal to
       release 1.1 in every cycle. List those survivors with their reason if
       the new level's mutant run draws them.
     - none, because no port shows the difference
     - note, no change
   * - P3
     - Seven new flops drive only gate enables (``u_sched.refill_q``,
       ``u_poster.last_moves_q``, ``u_rdmux.stage1_load_q[4:0]``). With their reset lost in the netlist, the
       x-check would still pass in its 2 us window, because no control
       output depends on them without traffic.
     - low
     - The new level's x-check lists them in ``X_CHECK_REGISTERS``, as the
       ECO level lists ``u_fb.container_open``.
     - ``make lp-own-checks``, x-check, which finds each of the seven flops
       in the final netlist with its reset on a net and then passes
     - closed
   * - P4
     - Three enables come from one flop far from their gate: ``flush_q``
       (``u_mbist``, south edge) to the poster's handshake gate at the inner
       corner, ``late_event`` (``u_table``) to ``u_csr``'s late gate on the
       south edge, and, as reviewed, ``bank_changed_q`` to the five
       stage-1 gates in both arms. The latch takes each one clock-tree level early. No enable is
       deep logic, and none comes through SRAM read data.
     - low
     - The stage-1 enable is now one flag per source beside its gate
       (``stage1_load_q[n]``). The flow places each gate beside its
       registers, so the distance stays on the enable.
     - sign-off ``slack`` at the level, func and bist, slow corner: every gate
       enable met setup, the tightest +0.285 ns (``rst_link_n``'s
       synchroniser to ``u_slot_4_2.u_gate_capture``)
     - closed
   * - P5
     - A qualified crossing's destination, ``u_poster.meta_q``, is now
       clocked by ``u_gate_meta``, whose enable is ``rise`` of the
       synchronised full flag. A four-phase source, ``u_poster.free_q``, is
       now clocked by the handshake gate.
     - low
     - None in the RTL. The qualifier and the loads are as in release 1.1,
       and ``free_q`` is still a flop. The new level keeps release 1.1's
       crossing entries, whose patterns still match. Release 1.1's check
       already accepts gated destinations (``u_ingest*.pend_*_q``).
     - sign-off ``crossings`` at the level, 9 of 9 items with release 1.1's
       entries
     - closed
   * - P6
     - The seven new ``clk_link`` flops join chains 3 to 6, and every flop
       behind a new gate shifts through that gate.
     - low
     - None in the RTL. All 48 gates have ``SCE`` on ``scan_en``. The
       chains are stitched again within the 10% rule.
     - ``make scan-flush`` on the level's final netlist (eight chains, the
       four ``clk_link`` chains at 858 flops each, 0 of 512 bits wrong) and
       sign-off ``equiv``, 6 of 6 items
     - closed

These cases were worked through the patched design and hold. The test named
with each fails when the enable term that covers the case is removed, in a
mutated copy outside the project. Every test passes on the patched RTL.

1. Ingest units. Every load of the line position, slot choice, container
   marks and counters comes from a valid pixel, so ``valid_q`` covers it.
   The BIST abort changes only ``line_state_q``, ``in_container_q`` and
   ``close_q``, which stay on ``clk_pix``. ``cur_slot_q`` changes only at a
   line start, never between a word's write request and its ``A_CLK`` edge,
   so the masked ``A_DIN`` always carries the word (``test=sustained``,
   ``test=container_edges``).
2. Slots and read multiplexer. A capture register loads exactly when
   ``rd_en_q`` or ``bist_rd_q`` is set, and stage 1 loads in the cycle after
   a capture of its source or a bank change (``test=mbist`` fails without
   ``bist_rd_q``).
3. Poster. The handshake gate opens whenever a full flag differs from
   ``seen_q``, at a post, a release and a flush, so ``free_q`` falls when its
   full flag falls and every slot is freed in a flush (``test=mbist`` and
   ``test=bist_containers`` time out without ``flush``). A last deadline
   reaches exactly 2^16 cycles behind ``now`` one cycle before it clamps, and
   clamps every cycle after, so ``last_moves_q`` opens the gate from the
   first clamp on (``test=deadline_wrap``).
4. Scheduler. Credit changes only at a refill or a pick, and a pick needs
   ``fb_request``. ``refill_q`` and the compare that it replaces start at 1
   after reset and have the same next state, through commits that lower
   ``LINE_TIME`` and the counter's wrap (``test=credit_edge``,
   ``test=sustained``).
5. Builder. The granted frame and ``line_open`` load only at ``accept``,
   which needs ``request``. The current frame, the container counts and ECO
   1's open flags load only at ``starting[0]`` (``test=bist_containers``).
6. BIST controller. ``busy_q`` rises at the start and falls at the end of
   ``BIST_RELEASE``, so the gate is open through the drain, flush, run and
   exit. ``wait_q`` is 0 whenever the controller is idle, so the start needs
   no edge of the gated clock, and the read checks are empty 5 cycles before
   ``busy_q`` falls (``test=mbist`` with its length checked to the cycle).
7. Late count. Its gate opens on ``late_event`` and in the link reset,
   since ``u_csr``'s other gates follow ``rst_axi_n``
   (``test=deadline_wrap``).
8. Resets. Every gated register keeps its asynchronous reset in its own
   domain, and every enable holds its gate open while that reset is low. After
   a release, the first load of each register needs only its own domain, so
   no register misses it while another domain is still in reset
   (``test=reset``).


Release 1.3: ECO 2 patch
========================

ECO 2 makes every ingest unit set its close flag (``close_q``) while its
synchronised BIST request (``bist_req_sync``) is high. The first line that a
unit posts after a BIST then carries ``close_prev`` and is debited 9 +
``MIN_IDLE`` cycles for a close frame. A close frame that the builder sends
for a container that the BIST left open at the port (case b of Ingest rules,
BIST abort) is therefore debited to its source. The patch is one term in the
flag's set condition. It is to be mapped onto the spare base as one NOR2 and
one inverter per ingest unit, in front of the D pin of ``close_q``.

The patch was reviewed against release 1.2's RTL as ``make lp-sources``
writes it, with ECO 2's patch applied to a copy. Each case below was worked
cycle by cycle through the ingest unit, poster, scheduler, builder, BIST
controller and reset unit. Release 1.2's bench was run on the patched RTL.
Ten of its 12 runs pass. ``test=bist_containers`` and
``test=bist_containers_idle12`` fail with 2 errors each, and these are the
case-b debits that the patch changes on purpose (115 cycles against the 100
expected at ``MIN_IDLE`` = 6, 133 against 112 at 12).

A directed simulation was also run outside the project. It added a monitor
to release 1.2's bench that pairs the debit of every pick with the cycles
that the port then sent for that line (close frame, frames A and B and the
minimum idles after each). It also added four cases.

1. A BIST with no container open at the port, one source disabled, one
   never enabled and a width change pending.
2. A BIST during a close frame.
3. Three BISTs, the third flushing a line that carries ``close_prev``.
4. Case b on three sources, with ``MIN_IDLE`` raised from 6 to 12 and later
   lowered while lines are queued.

On release 1.2's RTL the monitor found 8 close frames sent without their
debit, in four of the 16 runs. On the patched RTL it found none, and every
other difference between debit and port is one that the rows below state.
The bench's own checks passed in all 16 runs once its model set the close
flag at every BIST. That simulation is not part of the project, so no row
is marked shown by it. Severity follows the scale above, and a case that
holds has severity none.

.. list-table::
   :header-rows: 1
   :widths: 6 24 28 8 22 12

   * - Case
     - Case worked
     - Outcome
     - Severity
     - Covered by
     - State
   * - E2-1
     - Case b. A container's SOFi3 has left the port, its last line is
       posted and queued, and a BIST flushes it. Release 1.2 set no close
       flag, because the last line had been posted, so the close frame ahead
       of the next container was sent but not debited (100 debited against
       115 sent at 64 pixels and ``MIN_IDLE`` = 6).
     - Holds. The BIST term sets ``close_q``, so the next container's first
       line carries ``close_prev`` and is debited 115 cycles, which the port
       sends. The same holds with two and three sources in case b at once.
     - none
     - ``test=bist_containers`` and ``test=bist_containers_idle12`` as ECO
       2's bench patch extends them, with case b on several sources and each
       source's debit checked against what the port sent
     - shown: both runs pass on ECO 2's RTL and fail on release 1.2's
       (``runs/eco2_tests.rst``)
   * - E2-2
     - Case a, and a BIST with no container open. None of the container's
       frames has left the port, or its last line has left with EOFt, or the
       source is disabled or was never enabled.
     - The source's first line after the BIST is debited 9 + ``MIN_IDLE``
       cycles (15 to 21) that the port does not send, once per source and
       BIST. Release 1.2 did so only when lines of the container were still
       to come at ingest. Now every source without an open container is
       debited, which is the usual state of a source when a BIST starts
       between containers. The port sends less than the debit, so the
       budget holds, but the source's ``CREDIT`` reads that much lower.
     - low, accounting only
     - ``test=bist_containers``, second BIST: source 3 sent its whole
       container and was disabled at its next ``sof``, source 4 is in case a;
       the first line of each must be debited the close frame that the port
       does not send
     - shown: passes on ECO 2's RTL; the copy that gates the term by
       ``delivered_q`` fails it (``runs/eco2_tests.rst``, Hand-made mutants)
   * - E2-3
     - Case c. The container's SOFi3 has left and lines are still to come
       at ingest.
     - Holds as in release 1.2. Both the release 1.2 term and the BIST term
       set ``close_q``, and the close frame is sent and debited.
     - none
     - ``test=bist_containers`` and ``test=bist_containers_idle12``, phase
       ``PHASE_LINES_TO_COME`` (source 4), which read ``CREDIT`` around the
       source's first line after the BIST
     - shown: ECO 2's bench passes 12 of 12 on ECO 2's RTL and netlists in
       the release run of ``f6fb717``
   * - E2-4
     - A BIST while a line is on the link, with frame A sent and frame B
       pending, or with its close frame being sent.
     - Holds. The line was debited at its pick. Frame B is granted without
       a pick during the request, and the close frame, frame A and frame B
       all leave before the drain counts idle cycles. The next line of the
       source is then debited as in E2-2 if the line was its container's
       last, and as in E2-3 if not.
     - none
     - ``test=bist_containers_idle12`` (source 4's second line on the link,
       lines still to come) and ``test=mbist`` (source 4's last line on the
       link). No run starts a BIST during a close frame, which was settled
       outside the project.
     - no project test for a BIST during a close frame; the rest shown by ECO
       2's bench
   * - E2-5
     - BISTs back to back, and a BIST that flushes the first line posted
       after an earlier one.
     - Holds. ``close_q`` stays set until a post, so BISTs without a post
       between them give one ``close_prev`` line. A flushed ``close_prev``
       line clears the flag at its post, and the next BIST sets it again, so
       the close frame of a container still open at the port is debited.
     - none
     - none in the bench; settled outside the project
     - no project test
   * - E2-6
     - A BIST while a source is disabled or its configuration is pending.
     - ``close_q`` is set in a disabled unit as well, and stays set until
       the unit's first post after it is enabled again, which can come long
       after the BIST. That line is debited one close frame more, as in
       E2-2. A configuration taken during the BIST applies at the first
       ``sof`` after it, and the cost follows the line's own width (163
       debited and 148 sent at 128 pixels).
     - low, accounting only
     - ``test=bist_containers``, second BIST: sources 2 and 3 disabled at
       their next ``sof`` and enabled again after the BIST, each first line's
       debit checked
     - shown: passes on ECO 2's RTL; a configuration pending over a BIST has
       no project test
   * - E2-7
     - ``MIN_IDLE`` raised or lowered with lines queued, a case-b line among
       them.
     - The cost is taken at the post and the idles at the grant, as in
       release 1.2. A raise from 6 to 12 leaves a line with a close frame
       18 cycles short of its debit (115 debited, 133 sent), which is 3 x
       the raise, and a line without one 12 cycles. A source has at most
       three lines queued, so a raise lets it send at most 54 cycles beyond
       its debit. A lowering debits more than is sent.
     - low
     - The extended runs, with a ``MIN_IDLE`` raise while a case-b line is
       queued and the debit checked against what the port sent
     - shown: the raise in both runs passes on ECO 2's RTL; a lowering is not
       run
   * - E2-8
     - Credit rules: cost at stamp time, debit at the pick, eligibility and
       refill.
     - Holds. Only the cost changes, by 9 + ``MIN_IDLE`` on each source's
       first line after a BIST. The debit at the pick, one eligibility bit
       per source at ``largest[n]``, the refill and the ceiling are
       unchanged. A first line of 1,280 pixels with a close frame at
       ``MIN_IDLE`` = 12 costs 1,045 cycles, within the 11-bit cost field.
     - none
     - ``test=credit_edge`` and ``test=uneven_shares``, which pass on the
       patched RTL in release 1.2's bench
     - shown: both runs pass at the ECO level in the release run of
       ``f6fb717``
   * - E2-9
     - A reset of one domain alone.
     - ``rst_link_n``, ``rst_pix_n`` and ``rst_axi_n`` come from ``rst_n``
       through one ``advb_sync_reset`` each in ``u_clkrst``. They are
       asserted together and asynchronously, in ``test_mode`` too, and only
       released apart, so no domain is reset alone. ``rst_pix_n`` clears
       ``close_q`` and the BIST synchroniser, and ``rst_link_n`` clears
       ``container_open``, the table, the credits and ``u_mbist.req_q``.
       Every reset thus ends with no close flag, no open container and no
       BIST request. Were one domain reset alone, case E5 would stand
       unchanged, since the term reads only ``bist_req_sync``, which the
       pixel reset clears.
     - low
     - ``test=reset``, which passes on the patched RTL in release 1.2's
       bench
     - note, no change
   * - E2-10
     - The new term adds a path from the BIST synchroniser's last stage to
       ``close_q``.
     - Holds. ``bist_req_sync`` is stage 2 of ``u_ingest*.u_sync_bist``,
       which the abort, the acknowledge and the container end already read
       in ``clk_pix``. The path lies in ``clk_pix`` behind a synchroniser
       that release 1.2's synchroniser entry for ``u_mbist.req_q`` lists,
       so no ``[[crossing]]`` entry is added. ``close_q`` reaches the
       metadata only at a post, and no post falls inside a BIST request, so
       ``u_ingest*.g_meta[*].meta_q`` is still held while its full flag is
       high.
     - none
     - Sign-off ``crossings`` at the ECO level with release 1.2's entries
     - shown: ``crossings`` passes at the ECO level in the release run of
       ``f6fb717`` with release 1.2's entries
   * - E2-11
     - The mapping onto a NOR2 and an inverter, and scan.
     - Holds. ``close_q`` is clocked by the ungated ``clk_pix``, not by
       ``u_gate_pixel``, so the term acts in every cycle of the request. A
       post lies in the branch that the request excludes, so the patched
       next state is the released one ORed with ``bist_req_sync``, which the
       two spares form exactly. ``close_q`` stays ``sg13g2_sdfrbp_1`` with
       its scan data and scan enable as placed. No flop is added and the
       chains do not change.
     - low
     - Equivalence of the ECO level's netlist with the patched RTL,
       ``make scan-flush`` on that netlist, and the spare check with the ten
       spares listed in ``SPARE_USED``
     - shown: ``equiv`` and ``rtl`` pass in the release run of ``f6fb717``;
       ``make scan-flush`` and the spare check with ``SPARE_USED`` pass in
       the level's own checks
   * - E2-12
     - Timing of the new path.
     - The path runs in ``clk_pix`` (13.468 ns) from the synchroniser's
       second stage through a spare cluster within about 200 um of the
       ingest unit and back to ``close_q``. Its slack was not measured.
     - low
     - Sign-off timing of the ECO level, setup at the slow corner and hold
       at the slow and fast corners, in func and bist
     - shown: setup +7.753 ns and hold +0.331 ns on the new paths by the
       stage's timing (``runs/eco2_layout.rst``), and ``slack`` passes in the
       release run of ``f6fb717``
   * - E2-13
     - The one-cycle pick loop, and the BIST and its length.
     - Holds. The change is in ``clk_pix``. ``close_prev`` reaches the cost
       at the poster, which writes it into the table's existing cost field,
       so the loop of pick, removal and debit is untouched. ``u_mbist`` and the
       acknowledge are unchanged, so *L* stays 10,311 to 10,315 cycles.
     - none
     - ``test=mbist``, which checks *L* to the cycle and passes on the
       patched RTL in release 1.2's bench; equivalence at the ECO level
     - shown: ``test=mbist`` passes on ECO 2's netlists (``gatesim``) and
       ``equiv`` passes in the release run of ``f6fb717``
   * - E2-14
     - In the abort branch, ``container_end = in_container_q`` now only
       feeds a set condition that the BIST term already makes true.
     - A mutant that removes that assignment changes nothing at the ports.
       It survived every BIST run in the directed simulation.
     - low
     - none, because no port shows the difference. List the mutant as a
       survivor with this reason if the ECO level's mutant run draws it.
     - note, no change
   * - E2-15
     - Release 1.2's bench models ``close_prev`` by release 1.2's rule.
     - On the patched RTL its credit model debits each source's first line
       after a BIST 9 + ``MIN_IDLE`` cycles too little. Its set of eligible
       sources is then no longer certain, so its deadline-order check can
       fail falsely, and its debit check expects no ``close_prev`` in case
       b. ECO 2's bench patch must set the model's close flag for every
       source at each BIST (``model_bist_abort``) and expect ``close_prev``
       in every phase. With that change all 12 runs passed on the patched
       RTL in the directed simulation.
     - low
     - ECO 2's bench patch
     - closed: ECO 2's bench sets every source's close flag at a BIST and
       passes 12 of 12
   * - E2-16
     - The documents still state release 1.2's rule.
     - The specification's Delivery across drops item 2 and BIST abort
       items 2 and 3 b say that a BIST sets the close flag only for a cut
       container, and Credit item 2 says that case b sends an undebited
       close frame. Credit item 10 assumes that no line costs more than
       ``largest[n]``, which each first line after a BIST now does by 9 +
       ``MIN_IDLE``. Case E4 above and the README's known limitations still
       expect release 1.2's debit. Release 1.3's rule is that a BIST sets
       every close flag, so each source's first line after it is debited
       one close frame, sent or not, and no close frame is sent without its
       debit.
     - low, documentation
     - The specification (Ingest rules, Deadlines and credit, Review
       cases), this review and the README for release 1.3
     - closed: the specification, row E4 and the README state release 1.3's
       rule, with release 1.2's kept beside it
   * - E2-17
     - Spare flops and the tree builder. The tree builder stops on a
       dont_touch flop, and every spare is marked dont_touch once it is
       placed.
     - Holds. The spares went in by a stage on release 1.2's routed layout,
       after the trees were built, so the tree builder never meets them.
       ECO 2's layout builds no tree, and the spare flops keep their ties
       and places.
     - low
     - ``make spare-check`` on the spare base, and on the ECO level with
       the used spares listed
     - shown: the spare check passes on the spare base and, with the ten
       taken spares listed, on ECO 2's layout; self-test 17 of 17
   * - E2-18
     - Spare flops and the scan coverage checks.
     - Holds. The floorplan check and the scan flush leave out ``spare_*``
       flops whose clock, scan enable and scan data come from a tie cell
       alone. They still fail on a tied-off flop of another name and on a
       spare flop on a clock.
     - low
     - The floorplan check's self-test and the scan flush's count case
     - shown: the floorplan check and the scan flush pass on the spare base
       and on ECO 2 (6,589 flops in the chains, 98 spare flops left out);
       both self-tests pass on the spare base's files
   * - E2-19
     - The bench's cap of 12 runs.
     - Holds. ECO 2's tests extend ``test=bist_containers`` and
       ``test=bist_containers_idle12``, and no run is added, so the bench
       keeps the 12 runs that the specification allows (section
       Verification).
     - low
     - The ECO level's design file, which must list the same 12 runs
     - closed: ECO 2's design file lists the same 12 runs, and ``design`` and
       ``bench`` pass in CI and in the release run
   * - E2-20
     - A release run while ECO 2 is open.
     - Releases 1.0 to 1.2 and the spare base are run with ``--release``,
       where nothing may be open. ECO 2's level is run without it, so that
       its pending rows give SIGNOFF OPEN until they close.
     - low
     - The release run
     - closed: ECO 2 passed with ``--release`` in the release run of
       ``f6fb717``, so the rule was not needed

Synthesis of the patched RTL, the layout ECO, and the level's equivalence,
timing, crossing and scan runs were not run for this review. The states above
were set later from ECO 2's tests, hand-made mutants, own checks and the
release run of ``f6fb717``.


Derivative aardwolf_advb_d640
=============================

The derivative keeps release 1.3's function on 15 slots of 512 words, with
lines of at most 640 pixels, on an outline of its own. Its plan was read once
for faults against the requirements, release 1.3's specification and RTL,
and the kit's views of the 512-word and 1,024-word macros. Each case was
worked by hand from those files, and nothing was simulated or synthesised
for the review. Severity follows the scale above.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 24 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - D1
     - The plan changed ``SLOT_ADDR_BITS`` to 9 alone. ``advb_mbist`` steps
       an 11-bit counter through 1,024 addresses with 10-bit BIST
       addresses, and the slot takes bits 8:0. Element 1 (up r0 w1) reads
       address 0 again at step 512, after it wrote 1 there, so every
       fault-free macro fails (``BIST_FAIL_MAP`` 0x7FFF) after a March of
       10,244 cycles.
     - high
     - The step counter, the element length and the BIST and failing
       addresses follow ``SLOT_ADDR_BITS``. The March part is 10 x 512 + 4
       = 5,124 cycles, and the BIST with the link idle 5,191 to 5,195.
     - The derivative's ``test=mbist``, which expects done without fail and
       times two BISTs to the cycle, and the two BIST container runs; on the
       final netlist, ``gatesim`` and the BIST-fault check with a stuck cell
       below address 512
     - shown on RTL: the runs pass on the derivative's RTL (5,194 and 5,193
       cycles) and fail without the controller's hunks (0x7FFF), and
       ``bench`` passes at the level, run record Derivative bench; on the
       final netlist ``gatesim`` passed 24 of 24 and the BIST-fault check
       found stuck cells at addresses 337 and 511 (run record Derivative
       sign-off)
   * - D2
     - The locked ceiling on ``die_area_um2`` is the released block's
       12,372,576 um2, which any smaller outline passes, and the plan names
       no fallback if the 512-word macros do not fit an L at 52%.
     - medium
     - The level's configuration holds a goal with both bounds at the fit
       study's figure, 8,018,016 um2. The fit study judges release 1.3's
       arrangement and three others on that outline and fails unless the
       chosen one fits and both utilisations lie in the band. The fallback
       (the smallest outline that fits, utilisation a listed miss) was not
       needed.
     - ``goals`` in the level's sign-off run; ``make d640-fit-study``
     - closed: the fit study passes (run record Derivative fit study);
       ``goals`` result in the run record Derivative sign-off
   * - D3
     - Utilisation is judged once, on the placed design, while the spares,
       the tree and repair add cells after it; release 1.3's final cells
       were 62,569 um2 above release 1.0's placed cells.
     - medium
     - The outline is sized so that the middle of the placed and final
       areas sits at 52%. The floorplan check runs on the placed design and
       again on the final layout without fillers.
     - ``floorplan-check`` and ``floorplan-check-final`` in the level's own
       checks
     - closed: 51.30% placed and 52.63% final, both passing
   * - D4
     - The 512-word macro's read time was taken from one corner of its
       Liberty table. Across the slow table ``B_CLK`` to ``B_DOUT`` runs
       from 6.56 to 6.86 ns, and 7.21 ns with the 5% late derate.
     - low
     - The read-capture registers stay in a 20 um strip at each macro's pin
       edge, and nothing else loads ``B_DOUT``. The budget of 1.92 ns for
       wire and setup is wider than release 1.3's 1.04 ns.
     - ``slack`` at the slow corner in every mode
     - closed by the level's sign-off run (run record Derivative sign-off)
   * - D5
     - A macro turned by 90 degrees (R90 and the like) would put its Metal4
       supply stripes parallel to the Metal5 straps, and TopMetal1 has no
       via to Metal4, so the macro would not reach the grid.
     - medium
     - Every macro stands in R0 or MX. The floorplan places only those
       orientations and counts every macro's pin edge facing north or
       south.
     - ``grid`` and ``macros`` in the level's sign-off run;
       ``floorplan-check`` (macro pin edge)
     - closed: 15 macros, pin edges 10 south and 5 north; ``grid`` and
       ``macros`` pass
   * - D6
     - The notch shrinks with the box, so a PCS sized for release 1.3's
       notch no longer fits.
     - medium
     - The integration notes state the derivative's notch, 1,734.24 x
       1,156.00 um, as what the chip's PCS must fit, beside release 1.3's
       2,154.24 x 1,436.00 um.
     - The integration notes, section Derivative aardwolf_advb_d640; the
       hand-off's L outline
     - closed in the notes; the outline view is written by ``make
       handoff``
