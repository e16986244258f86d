Mutants with the BIST length timed at the ports
===============================================

``signoff run signoff/aardwolf_advb.toml --only lock,design,bench,coverage,mutants -j 4`` on commit
``99db583`` took 6 min 6 s of wall time with 4 cores. The RTL is that of RTL freeze; only the bench and
the documents changed. ``test=mbist`` now times two BISTs with the link idle at the ports
(specification, section Memory BIST, BIST length; interface, section Requests that meet, BIST, item 6).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 365 s
   figures: ... bench_bist_cycles=10314
   SIGNOFF PARTIAL aardwolf_advb (not signed off): 5 passed; not run: gatesim, ...

Coverage is 99.242% of lines (1,179 of 1,188) and 98.052% of branches (453 of 462). Mutants: 29 of 30
caught over all modules (96.7%; 2 proved equivalent, 3 set aside), 16 of 20 in control logic (80.0%; 2
proved equivalent).

Mutant 101 (``element_end`` of ``u_mbist`` with its condition stuck at 1, a single-operation March
element one step longer) is now caught by ``test=mbist``:

::

   BIST started with the link idle: handshakes 7 and 6 cycles, length 10314 cycles; BIST_STATUS read at 10308 and 10314
   ERROR 397305.0 ns (link cycle 42213): BIST_STATUS read 10314 cycles after the start shows 001, expected done without fail: the BIST ended late, its length is 10314 cycles
   BIST started with the link idle: handshakes 6 and 6 cycles, length 10313 cycles; BIST_STATUS read at 10312 and 10318
   ERROR 494625.1 ns (link cycle 52553): BIST_STATUS read 10318 cycles after the start shows 001, expected done without fail: the BIST ended late, its length is 10313 cycles
   BENCH FAIL mbist: 2 errors

Five survive: 30, 90, 98, 104 with the reasons in ``signoff_pass.rst``, and 99. Mutant 99 makes a line's
first pixel write one word at ``word_q`` into the previous line's slot. That is word *N* of a completed
line, one past its last word, which the link never reads (it reads words 0 to *N* - 1 by the line's own
metadata), or a word of an aborted line's slot, which any later line in that slot rewrites before it is
posted. No register reads the SRAMs, so no port or register that the interface specifies can show it.
