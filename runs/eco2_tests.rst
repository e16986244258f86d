ECO 2 testbench: close frames debited after a BIST
==================================================

Release 1.2 debits a close frame when the line carries ``close_prev``, which follows the ingest unit and
not the port (*Aardwolf-ADVB specification*, section Deadlines and credit, Credit, item 2). In case b of a
BIST abort (section Ingest rules, BIST abort, item 3) the port still holds the source's container open,
so the source's next line gets a close frame that was never debited. ECO 2, release 1.3, debits every
close frame that leaves the port. The testbench change is ``eco/eco2_tb.patch``, applied after
``eco/tb.patch``. ``make eco2-sources`` writes release 1.2's sources with the testbench patch to
``build/eco2/src`` and adds ``eco/eco2_rtl.patch`` once that file exists. ``make eco2-tests`` runs the
twelve runs there, and ``make eco2-tests-released`` runs them on release 1.2's RTL in
``build/eco2/released/src``.

Testbench change
----------------

The scoreboard keeps the ``MIN_IDLE`` in force when each line is posted, and marks each source's first
line posted after a BIST. At every frame A it adds to the source's debit window the line's cost at the
posted ``MIN_IDLE``, with 9 + ``MIN_IDLE`` for a close frame that was sent. The close frame of a first
line after a BIST is added as optional when it was not sent, and the port's own cycles at the current
``MIN_IDLE`` are added too. A window opens past any refill due within 3,000 or 4,000 cycles, reads every
source's ``CREDIT``, and reads them all again when its lines have left. The test fails a source whose
debit is short of the cycles due, or that differs from both the cycles due and those plus the optional
close frame. It also fails a source whose port cycles exceed its debit by more than 3 x the ``MIN_IDLE``
increase of each line sent, a close frame count that differs from the container monitor's, and a refill
that may fall between the reads.

The credit model of the scoreboard, a lower bound used for the idle-link checks, now debits a close frame
for ``close_prev``, for one that was sent and for the first line after a BIST. It takes the larger of the
``MIN_IDLE`` now and at the post, so the bound holds on both releases' RTL.

Both BIST container runs keep their first BIST. Each source's first line after it is sent alone in a
window of its own, and the rest of every container follows in one window. A second BIST then cuts
containers with the link disabled. Every source's first line after it is posted, ``MIN_IDLE`` is raised,
and the link is enabled, all in one window.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Second BIST
     - ``bist_containers``
     - ``bist_containers_idle12``
   * - ``PHASE_LAST_QUEUED`` (case b)
     - sources 0 to 3, with 1, 3, 1 and 2 lines queued up to the last
     - sources 2 to 4, with 1, 3 and 1 lines queued up to the last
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

``make eco2-tests-released`` on commit ``e058a78`` passed 10 runs and failed both BIST container runs,
``bist_containers`` with 12 errors and ``bist_containers_idle12`` with 10. Every error falls on a case-b
source, two for the first BIST and three or four for the second, and each such source fails both the
debit and the under-debit check. Cases a and c pass.

::

   ERROR 158728.7 ns (link cycle 16865): first line alone, source 2 at PHASE_LAST_QUEUED: debited 100 cycles, short of the 115 due (close frames sent: 1)
   ERROR 158728.7 ns (link cycle 16865): first line alone, source 2 at PHASE_LAST_QUEUED: the port sent 115 cycles, 15 more than debited, and the MIN_IDLE raise allows 0
   ERROR 373303.5 ns (link cycle 39663): first lines across the raise, source 0 at PHASE_LAST_QUEUED: debited 100 cycles, short of the 115 due (close frames sent: 1)
   ERROR 373303.5 ns (link cycle 39663): first lines across the raise, source 0 at PHASE_LAST_QUEUED: the port sent 133 cycles, 33 more than debited, and the MIN_IDLE raise allows 18
   ERROR 125974.9 ns (link cycle 13385): first line alone, source 0 at PHASE_LAST_QUEUED: debited 112 cycles, short of the 133 due (close frames sent: 1)
   ERROR 373454.0 ns (link cycle 39679): first lines across the raise, source 2 at PHASE_LAST_QUEUED: debited 106 cycles, short of the 124 due (close frames sent: 1)
   ERROR 373454.0 ns (link cycle 39679): first lines across the raise, source 2 at PHASE_LAST_QUEUED: the port sent 133 cycles, 27 more than debited, and the MIN_IDLE raise allows 9

The same two runs fail with the same counts when the bench is built by Verilator 5.046 directly.

Local trial of the candidate change
-----------------------------------

No ECO 2 RTL patch exists yet. As a local trial, not the patch, ``advb_ingest.sv`` in ``build/eco2/src``
was edited by hand so that every BIST abort sets the close flag, below the container-end rule of the
close flag:

::

   if (bist_req_sync) begin
     close_d = 1'b1;
   end

``make eco2-tests`` then passed all twelve runs. The edit was not committed and the folder was written
again from the patches afterwards. The first lines after each BIST were debited as follows, on lines of
64 pixels that open a container (100 cycles at ``MIN_IDLE`` 6, 106 at 9, 112 at 12).

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 14 14 14

   * - Run and window
     - Phase
     - Close frame sent
     - Port cycles
     - Release 1.2
     - Local trial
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
     - case b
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

Under the raise, the trial's case-b lines are 18 and 9 cycles short of the port, exactly 3 x the increase.
Every window of the rest of the containers was debited exactly its port cycles on both RTLs.

Checks seen to fail
-------------------

Three copies, run on the local trial's RTL, failed both BIST container runs:

1. The poster also debits a close frame for a line marked ``last``. The rest windows then fail, for
   example ``rest of the containers, source 0 at PHASE_UNSENT: debited 249 cycles, expected 234``.
2. The bench waits until 200 cycles before a refill instead of after it. The reads then span the refill,
   with ``first line alone: a refill may fall between the reads of CREDIT``.
3. The scoreboard counts no close frame in its windows, and the comparison with the container monitor
   fails, with ``the container monitor saw 1 close frames, the scoreboard 0``.

Run times
---------

The runs were timed on a busy machine, in the simulator through make and in Verilator 5.046 built by
hand with ``--binary --timing`` as the sign-off bench check builds it. The twelve Verilator runs took
16.2 s on the local trial against 18.0 s for release 1.2's testbench in the same session, within the
machine's spread and under the bench's 40 s.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Simulated time (us)
     - Verilator (s)
     - Simulator (s)
   * - ``bist_containers``, release 1.2's testbench
     - 197
     - 0.69
     -
   * - ``bist_containers``, ECO 2's testbench
     - 442
     - 1.49
     - 1.8
   * - ``bist_containers_idle12``, release 1.2's testbench
     - 202
     - 0.71
     -
   * - ``bist_containers_idle12``, ECO 2's testbench
     - 442
     - 1.52
     - 2.3
   * - All twelve runs, ECO 2's testbench
     -
     - 16.2
     - 24.6

The watchdog of both runs stays at 700 us.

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

On commit ``cf70e57`` the control passed 12 of 12 and the target passed in 96 s.

::

   mutant term_left_out: killed, 2 of 12 runs fail: bist_containers bist_containers_idle12
   mutant unsynchronised: SURVIVED, listed: No port can show it in RTL simulation: ...
   mutants: 11 made, 4 killed, 7 survived (7 listed), 0 problems, 95.8 s

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Mutant
     - Change in the close flag of ``advb_ingest``
     - Tests that fail
   * - ``term_left_out``
     - BIST term left out, as in release 1.2
     - both BIST container tests (12 and 10 errors)
   * - ``gated_not_complete``
     - BIST term gated by ``~complete_q``
     - both BIST container tests (12 and 10 errors)
   * - ``and_post``
     - BIST term ANDed with ``post_now``, whose clear then wins
     - both BIST container tests (12 and 10 errors)
   * - ``assigned_not_held``
     - flag assigned from the set condition in every cycle instead of held
     - both BIST container tests (14 and 14 errors)
   * - ``gated_delivered``
     - BIST term gated by ``delivered_q``
     - none
   * - ``gated_in_container``
     - BIST term gated by ``in_container_q``, the abort's ``container_end``
     - none
   * - ``old_term_dropped``
     - container-end term dropped, BIST term kept
     - none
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

Every failure is a case-b source whose close frame was sent and not debited, for example
``first line alone, source 2 at PHASE_LAST_QUEUED: debited 100 cycles, short of the 115 due``. In ECO 2 the
BIST term already stands above the post's clear, so the mutant that lets the clear win while the request
is held is ECO 2 itself, and ``set_after_post`` tries the other order.

To see what the survivors change, a local copy of the bench that printed the cost of every pick was run on
ECO 2 and on five survivors. It was not committed. Under ``old_term_dropped``, ``container_edges`` debited
100 cycles instead of 115 for three lines that follow a close frame, and ``config_change`` 532 instead of
547 for one, while ``mbist`` was unchanged. Under ``gated_delivered``,
``gated_in_container``, ``unsynchronised`` and ``falling_edge`` every cost in ``mbist``, ``reset``,
``config_change`` and both BIST container tests was the same as ECO 2's. The logs of all twelve runs of
every survivor are identical to the control's.

Four survivors cannot show at the ports.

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

Three survivors are gaps of the bench. Each is listed as a weakness.

1. ``old_term_dropped``. A container cut short at ingest, by an early ``sof`` or a disable, still gets its
   close frame at the port, but the next line carries no ``close_prev``. ``container_edges`` and
   ``config_change`` send such close frames (3 and 1), and no run reads ``CREDIT`` around them. This
   is a weakness of release 1.2's bench as well.
2. ``gated_delivered``. The term is lost when the BIST meets a source after its next ``sof`` and before
   that container's first post. In case b the close frame is then sent and not debited. No run starts a
   BIST there.
3. ``gated_in_container``. The term is lost when the source was disabled at its next ``sof`` or has had
   no ``sof`` since reset. In case b with the source disabled, the close frame is sent and not debited.
   No run starts a BIST there.

Where no container is open at the port, the last two mutants also drop the debit of the close frame that
is not sent, which the specification, section BIST abort, item 2 asks for. The bench takes that close
frame as optional in every run, so it cannot see this difference. The review marks these states open or
untested (rows E2-2 and E2-6).

The target was seen to fail on bad inputs. With the survivors file empty it printed ``SURVIVED, not
listed`` for all seven and ``7 problems``. A folder with a patch that does not apply, a patch that does
not compile, a killed mutant listed as a survivor and a survivor without a patch gave four problems and
exit 1, and a control list with a broken source gave ``the unmutated design does not pass``.

Not checked
-----------

1. No sign-off configuration names ECO 2's design file, so the sign-off bench, coverage and mutant checks
   were not run on it. The Verilator runs above were made by hand.
2. ``make eco2-tests`` fails until ``eco/eco2_rtl.patch`` exists, since it then runs release 1.2's RTL.
   Neither target is in CI.
3. Lines are debit-checked only inside the windows after each BIST. A ``MIN_IDLE`` lowered while lines
   wait, which over-debits them, is not run.
4. The reference model's frame builder follows release 1.0's close-frame rule, so its tests of case b
   take the close frame at the port from the frame sizes (``make model-test``: 32 passed).
5. The runs were not made on a netlist.
6. The hand-made mutants were run on RTL only, with one seed, and not through the sign-off's mutant or
   crossing checks. The bench gaps of ``old_term_dropped``, ``gated_delivered`` and
   ``gated_in_container`` were not closed.
