ECO 2 testbench: close frames debited after a BIST
==================================================

Release 1.2 debits a close frame when the line carries ``close_prev``, which follows the ingest unit and
not the port (*Aardwolf-ADVB specification*, section Deadlines and credit, Credit, item 2). In case b of a
BIST abort (section Ingest rules, BIST abort, item 3) the port still holds the source's container open,
so the source's next line gets a close frame that was never debited. ECO 2, release 1.3, debits every
close frame that leaves the port. The testbench change is ``eco/eco2_tb.patch``, applied after
``eco/tb.patch``. ``make eco2-sources`` writes release 1.2's sources with the testbench patch to
``build/eco2/src`` with ``eco/eco2_rtl.patch``. ``make eco2-tests`` runs the
twelve runs there, and ``make eco2-tests-released`` runs them on release 1.2's RTL in
``build/eco2/released/src``.

Testbench change
----------------

The scoreboard keeps the ``MIN_IDLE`` in force when each line is posted, and marks each source's first
line posted after a BIST. At every frame A it adds to the source's debit window the line's cost at the
posted ``MIN_IDLE``, with 9 + ``MIN_IDLE`` for a close frame that was sent. A source's first line after a
BIST is also due a close frame when the port sends none, because every abort sets the close flag (section
BIST abort, item 2). The port's own cycles at the current ``MIN_IDLE`` are added too. A window opens past any refill due within 3,000 or 4,000 cycles, reads every
source's ``CREDIT``, and reads them all again when its lines have left. The test fails a source whose
debit differs from the cycles due. It also fails a source whose port cycles exceed its debit by more than 3 x the ``MIN_IDLE``
increase of each line sent, a close frame count that differs from the container monitor's, and a refill
that may fall between the reads.

The credit model of the scoreboard, a lower bound used for the idle-link checks, now debits a close frame
for ``close_prev``, for one that was sent and for the first line after a BIST. It takes the larger of the
``MIN_IDLE`` now and at the post, so the bound holds on both releases' RTL.

Both BIST container runs keep their first BIST. Each source's first line after it is sent alone in a
window of its own, and the rest of every container follows in one window. A second BIST then cuts
containers with the link disabled. Every source's first line after it is posted, ``MIN_IDLE`` is raised,
and the link is enabled, all in one window.

In ``bist_containers`` the second BIST also meets sources that are past their next ``sof``. Source 0 has
started its next container with a line left at 40 of 64 pixels, and source 2 was disabled before its next
``sof``, so that line is ignored. Both still hold their last line queued, so the port closes the old
container ahead of the next. Source 3 has sent its whole container and was disabled at its next ``sof``, so
its first line after the BIST is due a close frame that the port does not send. The disabled sources are
enabled again after the BIST.

``container_edges`` and ``config_change`` read ``CREDIT`` around the four lines that follow a container cut
short at ingest: a short last line, a container that ends early, a last line dropped for want of a slot
and a last line lost to a width change. Each such line is sent alone, once the link has drained.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Second BIST
     - ``bist_containers``
     - ``bist_containers_idle12``
   * - ``PHASE_LAST_QUEUED`` (case b)
     - source 1, with 3 lines queued up to the last
     - sources 2 to 4, with 1, 3 and 1 lines queued up to the last
   * - ``PHASE_NEXT_STARTED`` (case b)
     - source 0, with its last line queued
     - none
   * - ``PHASE_NEXT_DISABLED`` (case b)
     - source 2, with its last line queued
     - none
   * - ``PHASE_SENT_DISABLED`` (no container open at the port)
     - source 3
     - none
   * - ``PHASE_UNSENT`` (case a)
     - source 4
     - source 1
   * - ``PHASE_LINES_TO_COME`` (case c)
     - none
     - source 0
   * - ``MIN_IDLE`` at the post and at the send
     - 6 and 12
     - 9 and 12

In ``bist_containers_idle12``, ``MIN_IDLE`` is set to 9 after the second BIST with the table empty, and the
run is at 12 everywhere else.

Release 1.2's RTL
-----------------

``make eco2-tests-released`` with this bench passed 10 runs and failed both BIST
container runs, ``bist_containers`` with 11 errors and ``bist_containers_idle12`` with 10. Every case-b
source fails both the debit and the under-debit check, two for the first BIST and three in each second
BIST. Source 3 of ``bist_containers``, disabled at its next ``sof``, is also debited no close frame. The
case-a sources (``PHASE_UNSENT``) pass, since release 1.2 sets their flag under the container-end rule.

::

   ERROR 158728.7 ns (link cycle 16865): first line alone, source 2 at PHASE_LAST_QUEUED: debited 100 cycles, short of the 115 due (close frames sent 1, unsent close frame after the BIST 0)
   ERROR 384861.4 ns (link cycle 40891): first lines across the raise, source 0 at PHASE_NEXT_STARTED: debited 100 cycles, short of the 115 due (close frames sent 1, unsent close frame after the BIST 0)
   ERROR 384861.4 ns (link cycle 40891): first lines across the raise, source 0 at PHASE_NEXT_STARTED: the port sent 133 cycles, 33 more than debited, and the MIN_IDLE raise allows 18
   ERROR 385087.3 ns (link cycle 40915): first lines across the raise, source 3 at PHASE_SENT_DISABLED: debited 100 cycles, short of the 115 due (close frames sent 0, unsent close frame after the BIST 15)
   ERROR 376183.5 ns (link cycle 39969): first lines across the raise, source 2 at PHASE_LAST_QUEUED: debited 106 cycles, short of the 124 due (close frames sent 1, unsent close frame after the BIST 0)

With the bench before the second BIST's new phases, the same two runs also failed when the bench was built
by Verilator 5.046 directly. That was not repeated with this bench.

ECO 2's RTL
-----------

The RTL change is ``eco/eco2_rtl.patch``. It adds the synchronised BIST request to the set condition of the
close flag, so every abort sets the flag:

::

   if ((container_end & delivered_q & ~complete_q) | bist_req_sync) begin
     close_d = 1'b1;
   end

``make eco2-tests`` on it passed 12 of 12 runs in 25.2 s. The first lines after each BIST were debited as
follows, on lines of 64 pixels that open a container (100 cycles at ``MIN_IDLE`` 6, 106 at 9, 112 at 12).

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 14 14 14

   * - Run and window
     - Phase
     - Close frame sent
     - Port cycles
     - Release 1.2
     - ECO 2
   * - ``bist_containers``, first BIST
     - case a
     - no
     - 100
     - 115
     - 115
   * - ``bist_containers``, first BIST
     - case b
     - yes
     - 115
     - 100
     - 115
   * - ``bist_containers``, first BIST
     - case c
     - yes
     - 115
     - 115
     - 115
   * - ``bist_containers``, raise 6 to 12
     - case b, also past the next ``sof``
     - yes
     - 133
     - 100
     - 115
   * - ``bist_containers``, raise 6 to 12
     - case a
     - no
     - 112
     - 115
     - 115
   * - ``bist_containers``, raise 6 to 12
     - sent, disabled at the next ``sof``
     - no
     - 112
     - 100
     - 115
   * - ``bist_containers_idle12``, first BIST
     - case b
     - yes
     - 133
     - 112
     - 133
   * - ``bist_containers_idle12``, first BIST
     - case a
     - no
     - 112
     - 133
     - 133
   * - ``bist_containers_idle12``, raise 9 to 12
     - case b
     - yes
     - 133
     - 106
     - 124
   * - ``bist_containers_idle12``, raise 9 to 12
     - case a or c
     - no or yes
     - 112 or 133
     - 124
     - 124

Under the raise, ECO 2's case-b lines are 18 and 9 cycles short of the port, exactly 3 x the increase.
Every window of the rest of the containers was debited exactly its port cycles on both RTLs. The four lines
after a container cut short at ingest were debited 115, 115, 115 (``container_edges``) and 547
(``config_change``), their port cycles, on both RTLs.

Checks seen to fail
-------------------

Three copies of the earlier bench, run on the change of ECO 2 edited by hand before its patch existed,
failed both BIST container runs:

1. The poster also debits a close frame for a line marked ``last``. The rest windows then fail, for
   example ``rest of the containers, source 0 at PHASE_UNSENT: debited 249 cycles, expected 234``.
2. The bench waits until 200 cycles before a refill instead of after it. The reads then span the refill,
   with ``first line alone: a refill may fall between the reads of CREDIT``.
3. The scoreboard counts no close frame in its windows, and the comparison with the container monitor
   fails, with ``the container monitor saw 1 close frames, the scoreboard 0``.

The checks added for the mutants were seen to fail on release 1.2's RTL and on the mutants below.

Run times
---------

The runs were timed in the simulator through make, one run at a time. The twelve runs took 25.2 s. The
Verilator times are those of the earlier bench, built by hand with ``--binary --timing`` as the sign-off
bench check builds it, and were not measured again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Simulated time (us)
     - Simulator (s)
     - Verilator, earlier bench (s)
   * - ``bist_containers``
     - 442
     - 1.9
     - 1.49
   * - ``bist_containers_idle12``
     - 442
     - 2.2
     - 1.52
   * - ``container_edges``
     - 310 (299 before the debit windows)
     - 1.7
     -
   * - ``config_change``
     - 237 (230 before the debit window)
     - 1.3
     -
   * - All twelve runs
     -
     - 25.2
     - 16.2

The watchdog of both BIST container runs stays at 700 us, and that of ``container_edges`` at 900 us.

Hand-made mutants
-----------------

The sign-off's drawn mutants need not fall on ECO 2's changed line, so eleven changes of the close flag's
set condition were made by hand. Each is a patch of ECO 2's ``advb_ingest.sv`` in
``tests/cases/eco2_mutants``, whose first line names the change. ``make eco2-mutants`` writes ECO 2's
sources, runs the twelve runs on them as a control, and then runs the twelve on a copy of the file with each
patch applied. It runs four at a time, with one simulator thread each, and prints the runs that fail for
each mutant. A mutant that no run fails prints ``SURVIVED``, and the target fails unless that mutant is
listed in ``tests/cases/eco2_mutants/survivors`` with its reason. It also fails on a listed mutant that was
killed, a patch that does not apply, a run that ends without the bench's verdict, and a control run that
does not pass.

With the first bench, on commit ``cf70e57``, four mutants were killed and seven survived, three of them by
gaps of the bench (``old_term_dropped``, ``gated_delivered`` and ``gated_in_container``). The debit windows
around the lines after a cut container, the second BIST's new phases and the close frame that is due after
every BIST close those three gaps. With this bench the control passed 12 of 12 and
the target passed in 108.2 s.

::

   mutant gated_delivered: killed, 1 of 12 runs fail: bist_containers
   mutant gated_in_container: killed, 1 of 12 runs fail: bist_containers
   mutant old_term_dropped: killed, 2 of 12 runs fail: config_change container_edges
   mutants: 11 made, 7 killed, 4 survived (4 listed), 0 problems, 108.2 s

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Mutant
     - Change in the close flag of ``advb_ingest``
     - Tests that fail
   * - ``term_left_out``
     - BIST term left out, as in release 1.2
     - both BIST container tests (11 and 10 errors)
   * - ``gated_not_complete``
     - BIST term gated by ``~complete_q``
     - both BIST container tests (6 and 10 errors)
   * - ``and_post``
     - BIST term ANDed with ``post_now``, whose clear then wins
     - both BIST container tests (11 and 10 errors)
   * - ``assigned_not_held``
     - flag assigned from the set condition in every cycle instead of held
     - both BIST container tests (16 and 17 errors), ``container_edges`` (6), ``config_change`` (2)
   * - ``gated_delivered``
     - BIST term gated by ``delivered_q``
     - ``bist_containers`` (5 errors)
   * - ``gated_in_container``
     - BIST term gated by ``in_container_q``, the abort's ``container_end``
     - ``bist_containers`` (3 errors)
   * - ``old_term_dropped``
     - container-end term dropped, BIST term kept
     - ``container_edges`` (6 errors), ``config_change`` (2)
   * - ``falling_edge``
     - flag set for one cycle after the request falls, from a delayed copy
     - none
   * - ``unsynchronised``
     - BIST term taken from ``bist_req_link`` before its synchroniser
     - none
   * - ``set_after_post``
     - BIST set moved below the post's clear, so the set wins
     - none
   * - ``abort_container_end_dropped``
     - ``container_end`` no longer set in the abort branch
     - none

The BIST failures are sources whose close frame was sent and not debited, and one whose unsent close frame
after the BIST was not debited. ``old_term_dropped`` fails every line after a container cut short at ingest,
for example ``line after a short last line, source 1: debited 100 cycles, short of the 115 due``.
``gated_delivered`` fails sources 0, 2 and 3 of the second BIST in ``bist_containers``, and
``gated_in_container`` sources 2 and 3, since source 0 is still inside its new container. In ECO 2 the BIST
term already stands above the post's clear, so the mutant that lets the clear win while the request is
held is ECO 2 itself, and ``set_after_post`` tries the other order.

Four mutants survive, and none of them can show at the ports. Each is listed with its reason.

1. ``abort_container_end_dropped``. In the abort branch the BIST term sets the flag anyway, and
   ``container_end`` feeds nothing else. This is the case of the design review, Release 1.3: ECO 2
   patch, row E2-14.
2. ``set_after_post``. ``post_now`` is set only in a branch that the synchronised request excludes, so the
   set and the post's clear never meet in one cycle.
3. ``falling_edge``. The flag is set in the first cycle after the request falls, while the line state is
   still ignore. A post needs a ``sof`` and then at least one more cycle, so it reads the flag already
   set, and ``close_q`` reaches nothing but the metadata of a post.
4. ``unsynchronised``. The flag rises up to two ``clk_pix`` cycles early. A line posted in those cycles
   carries ``close_prev``, but the scheduler grants nothing while ``bist_req_link`` is 1, and the flush
   discards the line before it is debited. The flag is set again for the rest of the request. What
   remains is a crossing without a synchroniser, which RTL simulation cannot show.

The target was seen to fail on bad inputs. With the first bench and the survivors file empty it printed
``SURVIVED, not listed`` for all seven and ``7 problems``. A folder with a patch that does not apply, a
patch that does not compile, a killed mutant listed as a survivor and a survivor without a patch gave four
problems and exit 1, and a control list with a broken source gave ``the unmutated design does not pass``.
With this bench and the three closed gaps still listed, it printed ``listed as a survivor but was killed``
for each of them, ``3 problems`` and exit 1.

Not checked
-----------

1. The sign-off bench, coverage and mutant checks were not run on this bench. The Verilator runs above
   were made by hand, on the earlier bench.
2. ``make eco2-tests-released`` and ``make eco2-mutants`` are not in CI.
3. Lines are debit-checked only inside the windows after each BIST and around the four lines after a
   container cut short at ingest. A ``MIN_IDLE`` lowered while lines wait, which over-debits them, is not
   run.
4. The reference model's frame builder follows release 1.0's close-frame rule, so its tests of case b
   take the close frame at the port from the frame sizes (``make model-test``: 32 passed).
5. The runs were not made on a netlist.
6. The hand-made mutants were run on RTL only, with one seed, and not through the sign-off's mutant or
   crossing checks. A BIST on a source that has had no ``sof`` since reset, the other state that
   ``gated_in_container`` misses, is not run.
