Placement repair
================

Global placement alone left ``clk_link`` 3.202 ns short at the slow corner (1.08 V, 125 C), with ideal
clocks. The worst path ran from ``u_mbist.check2_addr_q[0]`` to ``u_mbist.mismatch_q[5]``: the expected-data
compare fans out to all 15 slots, and its unbuffered nets were up to 0.14 pF with slews of 2.4 ns. Next came
``u_poster.post_entry_q[36]`` into the ``u_table`` insert compare (-0.933 ns) and table entry to table entry
(-0.564 ns).

The placement stage now buffers the ports, repairs slew, load and fanout, legalises, repairs setup and
legalises again. The scan outputs get a buffer of their own, because they are constant in the functional
mode and the port buffering passes them over. The ports' own nets are then kept from later repairs: hold
repair on the routed layout had moved the reset bypass mux ahead of the ``rst_n`` buffer. No RTL change
was needed: every clock met at placement.

========================  =========  =========  =========  ==============
placement                 clk_link   clk_pix    clk_axi    cell area
========================  =========  =========  =========  ==============
without repair            -3.202 ns  +4.223 ns  +1.675 ns  799,644 um2
with repair, first run    +0.467 ns  +3.990 ns  +2.423 ns  764,924 um2
with repair, final plan   +0.432 ns  +3.448 ns  +2.303 ns  771,964 um2
========================  =========  =========  =========  ==============

Slack is setup WNS in ``func`` at the slow corner; TNS is 0 in all repaired runs. The goal was 5% of each
period (-0.47, -0.67 and -0.94 ns). The ten worst paths per clock are in the placement stage's reports. In
the final plan they are the SRAM read paths ``B_CLK`` to ``rdata_q`` (7.8 ns of macro delay, +0.432 ns
and up) for ``clk_link``, ``u_ingest3.valid_q`` into the posted-line counter ``u_ingest3.posted_q``
(+3.448 ns and up) for ``clk_pix``, and table state into ``u_csr.rd_data_q`` (+2.303 ns and up) for
``clk_axi``.

Not checked at placement: hold, which is repaired once the trees are built.
