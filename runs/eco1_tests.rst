ECO 1 testbench: containers cut by a BIST
=========================================

The released frame builder sends a close frame when a line carries ``close_prev``, which follows what
the ingest unit delivered. A BIST that discards queued lines therefore leaves a source's containers
malformed at the PCS port (*Aardwolf-ADVB specification*, section Ingest rules, BIST abort, item 3).
ECO 1 keeps one open flag per source in the frame builder and sends a close frame only while that
source's container is open at the port. The testbench change is ``eco/tb.patch``, applied by
``make eco-sources`` together with the RTL patch.

Testbench change
----------------

A container monitor reads every frame at ``pcs_txd`` and ``pcs_txk`` and keeps one open flag per source,
apart from the scoreboard. It fails a SOFi3 frame while the source's container is still open, a close
frame while none is open, a close frame that is not SOFn3 with the six header words, the CRC and EOFt,
and a SOFn3 frame while no container of the source is open. A reset clears its flags. It runs in every
test and prints its count of containers at the end of each run.

The scoreboard now expects a close frame ahead of frame A only when the source's container is open at
the port and the line carries ``first`` or ``close_prev``. The credit model still debits the close
frame's 9 + ``MIN_IDLE`` cycles from every line with ``close_prev``, sent or not. A line that a BIST
flushes counts as posted, both for the close flag and for ``LINES_POSTED``.

Two tests start a BIST with each source's current container in one of three phases. Each test prints
every source's phase just before the write to ``BIST_CONTROL`` and fails a source that is not in it.
The queued lines are also read back from ``TABLE_STATUS``. After the BIST every source sends a whole
container, and the close frames of each source are counted at the port.

The first line of each source after the BIST is sent alone, and the source's ``CREDIT`` is read just
before it is posted and again after its frame B. The difference must equal the line's cost under
section Deadlines and credit, Credit, item 2 of the *Aardwolf-ADVB specification*. That is its length
at the port plus 9 + ``MIN_IDLE`` in ``PHASE_UNSENT`` and ``PHASE_LINES_TO_COME``, where the line
carries ``close_prev``, and its length alone in ``PHASE_LAST_QUEUED``. No other source has a line
queued meanwhile, and the test waits past any refill due within 3,000 cycles, so the debit alone moves
``CREDIT`` between the two reads. The reads are about 450 cycles apart, and the test fails if the next
refill could fall before the second one. The rest of each container is then sent on all sources at
once.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Phase at the BIST
     - State of the container
     - ``bist_containers``
     - ``bist_containers_idle12``
   * - ``PHASE_UNSENT``
     - Lines posted, none sent. No close frame is due.
     - sources 0 and 1
     - sources 2 and 3 (3 stopped in mid-line)
   * - ``PHASE_LAST_QUEUED``
     - SOFi3 sent, last line posted and queued. One close frame is due.
     - sources 2 and 3
     - sources 0 and 1
   * - ``PHASE_LINES_TO_COME``
     - Frames sent, lines still to come at the ingest unit. One close frame is due.
     - source 4
     - source 4, with its line on the link

``bist_containers`` runs at ``MIN_IDLE`` 6 and starts the BIST with the link disabled and nine lines
queued. ``bist_containers_idle12`` runs at ``MIN_IDLE`` 12. It enables the link with six lines queued,
and source 4's short ``LINE_PERIOD`` makes its line leave first. The BIST is started just after that
line's frame A, so the builder finishes frame B and nothing else leaves.

::

   source 0 at PHASE_UNSENT: 2 of 4 lines started, 0 being written, 2 posted, 0 sent, 2 queued, last line not posted
   source 2 at PHASE_LAST_QUEUED: 3 of 3 lines started, 0 being written, 3 posted, 1 sent, 2 queued, last line posted
   source 4 at PHASE_LINES_TO_COME: 3 of 4 lines started, 0 being written, 3 posted, 2 sent, 1 queued, last line not posted

Released RTL
------------

``make eco-tests-released`` runs the patched testbench on the released RTL in the simulator, and fails
(17.9 s for the twelve runs on commit ``b7d2f1d``). Ten tests pass, so the monitor finds no fault in the
released design outside a BIST that cuts a container. Both new tests fail with 12 errors each, at the
first frames after the BIST. In ``bist_containers``:

::

   ERROR 120685.4 ns (link cycle 12823): container monitor: source 0, close frame from cycle 12815: no container of the source is open
   ERROR 121259.5 ns (link cycle 12884): source 0 line 2: close frame not expected
   ERROR 123283.1 ns (link cycle 13099): source 2 line 3: close frame missing
   ERROR 123283.1 ns (link cycle 13099): container monitor: source 2, SOFi3...EOFn frame A of L=0 from cycle 13045: the container opened at cycle 469 has had no EOFt
   ERROR 138699.9 ns (link cycle 14737): source 0 at PHASE_UNSENT: 1 close frames after the BIST, expected 0
   ERROR 144987.2 ns (link cycle 15405): source 2 at PHASE_LAST_QUEUED: 0 close frames after the BIST, expected 1
   BENCH FAIL bist_containers: 12 errors

``bist_containers_idle12`` fails in the same way, with the phases on other sources:

::

   ERROR 122963.1 ns (link cycle 13065): container monitor: source 0, SOFi3...EOFn frame A of L=0 from cycle 13011: the container opened at cycle 486 has had no EOFt
   ERROR 125890.2 ns (link cycle 13376): container monitor: source 2, close frame from cycle 13368: no container of the source is open
   BENCH FAIL bist_containers_idle12: 12 errors

These failures are the monitor failing on a bad input. The released design already handles
``PHASE_LINES_TO_COME``, and source 4 reports no error in either test. That phase stays in both tests.

Results
-------

The ECO's RTL passes every test, both through ``make eco-tests`` (17.7 s) and in sign-off's bench
check. The run times are those of the bench check on the ECO's RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Test
     - Released RTL
     - ECO RTL
     - Run time (s)
   * - ``sustained``
     - pass
     - pass
     - 0.53
   * - ``min_idle_12``
     - pass
     - pass
     - 0.56
   * - ``mixed_periods``
     - pass
     - pass
     - 0.83
   * - ``credit_edge``
     - pass
     - pass
     - 0.21
   * - ``uneven_shares``
     - pass
     - pass
     - 0.40
   * - ``config_change``
     - pass
     - pass
     - 0.34
   * - ``container_edges``
     - pass
     - pass
     - 0.59
   * - ``deadline_wrap``
     - pass
     - pass
     - 2.18
   * - ``mbist``
     - pass
     - pass
     - 0.89
   * - ``reset``
     - pass
     - pass
     - 0.84
   * - ``bist_containers``
     - fail, 12 errors
     - pass
     - 0.30
   * - ``bist_containers_idle12``
     - fail, 12 errors
     - pass
     - 0.27

The twelve runs take 7.9 s together, against the bench's 40 s. ``signoff run
signoff/aardwolf_advb_eco1.toml --only lock,design,bench -j 4`` passed with 17 of 17 bench items in
41 s. ``signoff run signoff/aardwolf_advb.toml --only lock,design,bench -j 4`` still passes on the
released level with its unchanged testbench (15 of 15 bench items, 36 s).

The debit check lengthens the two BIST tests from 154 us and 156 us of simulated time to 197 us and
202 us. With the check, ``make eco-tests`` passes all twelve runs and the bench check of the ECO level
passes with 17 of 17 items in 49 s. On a loaded machine that check measured 9.6 s for the twelve runs
with the debit check and 10.5 s without it, so the change is within the machine's spread.

The first lines after the BIST were debited as follows, with each credit read at its ceiling
(1,188 at ``MIN_IDLE`` 6 and 1,200 at ``MIN_IDLE`` 12) before the line. The line is 64 pixels wide
and is a container's first.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Phase at the BIST
     - ``close_prev``
     - Close frame sent
     - Debit in ``bist_containers`` (cycles)
     - Debit in ``bist_containers_idle12`` (cycles)
   * - ``PHASE_UNSENT``
     - 1
     - no
     - 115
     - 133
   * - ``PHASE_LAST_QUEUED``
     - 0
     - yes
     - 100
     - 112
   * - ``PHASE_LINES_TO_COME``
     - 1
     - yes
     - 115
     - 133

The debit check failed as expected on a copy of the testbench whose expected cost had the close frame
added in the wrong phases. Every source then failed in both tests, for example:

::

   ERROR 123847.8 ns (link cycle 13159): source 0 at PHASE_UNSENT: first line after the BIST debited 115 cycles, expected 100
   ERROR 158276.9 ns (link cycle 16817): source 2 at PHASE_LAST_QUEUED: first line after the BIST debited 100 cycles, expected 115

A second copy waited until 200 cycles before a refill instead of after it. Source 2's reads then
spanned the refill, and both checks failed:

::

   ERROR 156243.9 ns (link cycle 16601): source 2: a refill may fall between the reads of CREDIT
   ERROR 156243.9 ns (link cycle 16601): source 2 at PHASE_LAST_QUEUED: first line after the BIST debited 0 cycles, expected 100

Coverage and mutants
--------------------

``signoff run signoff/aardwolf_advb_eco1.toml --only coverage,mutants -j 4`` passed.

::

   PASS  coverage     3 of 3 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 353 s

Coverage is 99.249% of lines (1,190 of 1,199) and 98.077% of branches (459 of 468). The lines and
branches left out are those of the release. Mutants are 29 of 30 caught over all modules (2 proved
equivalent, 3 set aside) and 16 of 20 in control logic (2 proved equivalent). The five survivors are
the release's five, numbered 30, 90, 97, 98 and 104 in this draw (``u_mbist.rd_addr_q[2]``,
``u_fb.current_s_id`` loaded late, source 4's configuration request cleared or taken late, and the
extra write at a line's first pixel). No mutant of the draw falls in the open flags.

Seven mutants of the open flags were therefore made by hand in a copy of the ECO's RTL and run through
all twelve tests in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change in ``advb_frame_builder``
     - Tests that fail
   * - Flag never set
     - ``config_change``, ``container_edges``, ``mbist``, both BIST container tests
   * - Flag not cleared by frame B of a last line
     - ``mixed_periods``, ``credit_edge``, ``uneven_shares``, ``config_change``, ``container_edges``,
       ``mbist``, ``reset``
   * - Close frame on an open flag and ``close_prev`` only
     - both BIST container tests
   * - Close frame without the open flag
     - all twelve
   * - Flag set by reset
     - all twelve
   * - Flag of source 0 read for every source
     - all but ``min_idle_12`` and ``credit_edge``
   * - Close frame on an open flag and ``first`` only
     - none

The last one survives because it changes nothing at the ports. The ingest unit sets its close flag only
when a container ends, and the next line that it posts opens a new container, so a line with
``close_prev`` always carries ``first`` too.

Not checked
-----------

1. The phase is checked at the write to ``BIST_CONTROL``. ``bist_req`` rises a few cycles later, and
   the testbench cannot see it. A line that left in between would fail the test as a line started
   during the BIST.
2. The monitor's failure on a frame whose header names no source was not seen, since no design
   produced one. Its other four failures were seen, two on the released RTL and two on copies of the
   ECO's RTL whose close frames end with EOFn or whose first frames start with SOFn3.
3. The new tests were not run on a netlist of the ECO.
4. ``CREDIT`` is read around each source's first line after the BIST alone, with the credit at its
   ceiling. The debits of the later lines are not read.
5. Coverage and mutants were not run again after the debit check was added.
