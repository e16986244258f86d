Hand-off views of the final layout
==================================

``make handoff`` ran on a clean clone of commit ``4bc8cc2``, after ``make final THREADS=4`` had rebuilt the
layout from an empty build folder in 4 minutes 23 seconds. The final DEF, netlist and SPEF of that build are
equal to those of commit ``76f3710``, which the whole sign-off run passed (DEFs compared without their date
line). ``make handoff THREADS=6`` then took 1 minute 53 seconds of wall time for its 18 steps and passed its
check. In a build folder that held only ``build/flow/final`` it took 1 minute 44 seconds with
``THREADS=6``, and 1 minute 7 seconds as ``make -j3 handoff THREADS=2``. Every view of the three runs is
byte-identical.

Cause and fix
-------------

The hand-off held only the func views, read one nominal SPEF for all three corners, and its abstract, the
tool's own, obstructed the notch on every layer and covered TopMetal2 with 16 boxes. The chip could place
neither the PCS in the notch nor its own TopMetal2 over the block. The views now cover func, shift and bist
at each corner, each written in a session of its own with one corner's Liberty and that corner's SPEF. The
slow and fast SPEFs are the nominal extraction with every capacitance scaled by 1.12 and 0.88, as sign-off
scales the same rules, and resistance is left as extracted. The abstract keeps the tool's pins and
replaces its 28,115 obstruction boxes by the two arms of the L on the technology's ``OVERLAP`` layer and on
Metal1 to TopVia2. TopMetal2 carries only the ten tap pins. The L also goes out as a DEF outline. The kit's
technology LEF does define an ``OVERLAP`` layer, which an earlier note had missed.

The hand-off also depended on the final stage's rule. In this build folder the stage databases had been
rewritten after the clock stage had read them, so the first ``make handoff`` printed
``cts.sha256: inputs changed`` and rebuilt the clock trees, routing and ECO before writing any view (the
layout came out the same). A different ``THREADS`` on make's command line has the same effect, since the
thread count is one of the layout stages' settings. The hand-off now reads the final database, GDS, netlist
and SPEF by a content stamp of their own and never rebuilds them.

Lines of ``check.log``::

   Obstructions: the two arms of the L on OVERLAP and 12 layers; none on TopMetal2
   Layout shapes in the notch: 0
   Shapes on TopMetal2: 10, each a supply pin
   Netlist: 299 ports, abstract: 299 signal pins; 0 differ
   aardwolf_advb_func_fast_1p32V_m40C: 146 clock-to-output arcs, largest 1.262 ns at the smallest load
   aardwolf_advb_func_typ_1p20V_25C: 146 clock-to-output arcs, largest 1.911 ns at the smallest load
   aardwolf_advb_func_slow_1p08V_125C: 146 clock-to-output arcs, largest 3.097 ns at the smallest load
   aardwolf_advb_slow_1p08V_125C.spef: design aardwolf_advb, 45455 nets, 299 ports, capacitance factor 1.12
   Hand-off views agree with the abstract, the netlist and each other

==========================================  ===========================  ==================================
hand-off                                    before                       after
==========================================  ===========================  ==================================
Liberty views                               func at 3 corners            func, shift, bist at 3 corners
SPEF                                        1, nominal                   1 per corner
Abstract obstructions in the notch          every layer                  none
Abstract obstructions on TopMetal2          16 boxes                     none (10 tap pins)
L outline for the chip's floorplan          none                         ``OVERLAP`` boxes and a DEF
Rebuilds the layout when a stamp changes    yes                          no
==========================================  ===========================  ==================================

Timing in the view sessions
---------------------------

Each session reports the worst slack that it sees before it writes its view. The ports are undriven there
and the parasitics are the flow's own extraction, so the figures differ a little from sign-off's, which
drives each port by the SDC's cell and extracts afresh.

=====  ======================  =======================  =====================  ======================
mode   setup, slow (views)     setup, slow (sign-off)   hold, fast (views)     hold, fast (sign-off)
=====  ======================  =======================  =====================  ======================
func   +0.305 ns               +0.367 ns                +0.116 ns              +0.076 ns
bist   +0.305 ns               +0.367 ns                +0.116 ns              +0.076 ns
shift  +15.042 ns              +15.108 ns               +0.116 ns              +0.076 ns
=====  ======================  =======================  =====================  ======================

Mean clock arrival at the flops, from the undriven port, in every mode (sign-off's figure, with the port
driven by ``sg13g2_buf_8``, in brackets):

=========  ====================  ====================  ====================
clock      slow_1p08V_125C       typ_1p20V_25C         fast_1p32V_m40C
=========  ====================  ====================  ====================
clk_link   1.444 ns (1.518)      0.895 ns (0.976)      0.586 ns (0.667)
clk_axi    1.479 ns (1.600)      0.928 ns (1.014)      0.622 ns (0.688)
clk_pix    2.322 ns (2.364)      1.436 ns (1.493)      0.938 ns (1.003)
=========  ====================  ====================  ====================

Self-tests
----------

``make handoff-check-selftest`` broke one linked copy of the views per case. The check failed on each, with
the expected message: a view missing, the fast func view holding the slow view's delays, the slow SPEF with
nominal capacitance, TopMetal2 obstructed, the notch obstructed on Metal3, and a box outline
(``handoff-check-selftest: 6 passed, 0 failed``).

``make tm2-spacing-selftest`` ran the floorplan stage into a scratch folder. A TAP_SPACING of 3 um alone did
not make the power grid's TopMetal2 check fail, and rightly so: each tap's VDD and VSS bars span two
TopMetal1 straps of their own net, half a strap pitch apart, so they run side by side for only 43.5 um,
under the 50 um of TM2.bR. With 14 um TopMetal1 straps the bars are 89 um long and run side by side for
51.5 um. The floorplan then stopped on 10 spacing faults, and on nothing else, at 4.99 and 3 um, and passed
at 5 and 10 um (``tm2-spacing-selftest: 6 passed, 0 failed``).

Not checked
-----------

The GDS is compared with the abstract only through the database that the GDS was streamed from. The
SPEFs are checked by their design name, net count, ports and scale against the nominal one, not net by net
against the netlist. No chip floorplan has read the ``OVERLAP`` boxes or the outline DEF, and the views were
read only by OpenROAD.
