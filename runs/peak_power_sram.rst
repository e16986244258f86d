Peak power with the SRAM accesses counted
=========================================

The whole sign-off run of commit ``76f3710`` reported 26.9 mW for the peak workload, with 1.2 mW in the
15 SRAMs. The specification's budget and the access counts put the SRAM share near 10 mW. The SRAM's
Liberty prices an access on the port's clock pin for a state such as ``A_MEN & A_WEN & !A_REN``, and the
power analysis takes the pins of that state as independent. Both pins come from one enable in
``advb_slot``, so the analysis squared the enable's duty. The power check's instance table and the activity
file show it for ``u_slot_0_0.u_sram``::

  u_slot_0_0.u_sram  RM_IHPSG13_2P_1024x32_c2_bm_bist  7.66570883570239e-5  1.19e-6  6.38e-7  7.84878502599895e-5
  set "::so::activity(u_slot_0_0.u_sram.A_MEN)" {4.29553e+06 0.0867784}
  set "::so::activity(u_slot_0_0.u_sram.A_WEN)" {4.29553e+06 0.0867784}
  set "::so::activity(u_slot_0_0.u_sram.B_MEN)" {26847.1 0.0606443}
  set "::so::activity(u_slot_0_0.u_sram.B_REN)" {26847.1 0.0606443}

The write port's state then costs 58.92 pJ x 74.25 MHz x 0.0868 x 0.0868 = 32.9 uW and the read port's
48.27 pJ x 106.25 MHz x 0.0606 x 0.0606 = 18.9 uW. With the enable's duty taken once they cost 379.6 and
311.0 uW. The 76.7 uW of internal power in the table is the 51.8 uW of the squared states and the address
and data pins.

The fix is in the project's own analysis, not in the RTL, the grid or the sign-off command. ``make
grid-power`` reads the run's layout, typical parasitics and activity in OpenROAD, traces each memory enable
and its partner to one net through buffers (``B_MEN`` and ``B_REN`` of ``u_slot_1_0`` are on two buffered nets of
``u_fb.rd_en[3]``), sets the memory enable's duty to 1 and solves both rails from their TopMetal2 taps.
Without the change the same script gives 26.845 mW and the sign-off run's drops of 2.81 and 3.18 mV. The
place-and-route tool was tried first and gave 21.6 mW for the unchanged run, because its flops carry half
the clock-pin power, so OpenROAD runs the analysis. ``make ir-check`` and ``make current-density`` now judge
the corrected analysis::

  Power of the peak workload
    sign-off run:                              26.908 mW (SRAMs 1.209 mW)
    from the access counts:                    35.987 mW (sign-off total less the independent access power, plus the counted)
    corrected analysis (MEN duty 1):           35.846 mW (SRAMs 10.192 mW)
  ir drop: PASS, worst 0.3181 % of 1.15 %
  current density: PASS, worst ratio 0.552 on Metal5 (VSS (978.86, 2134.98) to (1001.73, 2135.70))

=====================================  ====================  ====================
peak workload, typical corner          sign-off run          corrected
=====================================  ====================  ====================
SRAM power                             1.209 mW              10.192 mW
total power                            26.908 mW             35.846 mW
static drop VDD, VSS                   0.234 %, 0.265 %      0.271 %, 0.318 %
worst current density, Metal1          0.432                 0.432
worst current density, Metal5          0.402                 0.552
worst current density, TopVia1         0.358                 0.482
busiest tap, VSS short arm             7.74 mA at 1.25 x     10.38 mA at 1.25 x
=====================================  ====================  ====================

The window (70,858 to 219,850 ns) holds 12,984 writes and 14,400 reads, 7% fewer and 3% more than the
long-run 93.75 M words/s of each port type, because it is 2.9 line periods long. The grid passes with
room, so it was not widened. The BIST case, run with ``make bist-power`` on the sign-off BIST run, rises
from 121.4 to 155.9 mW in the window and to 205.8 mW in the March read-write elements, where VSS drops
1.376% at 25 C and the short arm's VSS tap carries 1.08 times its share at 1.25 x that power. The
specification, section Power, gives those figures and what they ask of the chip's supply.

Not checked: the drop at 125 C wire resistance (the limit of 1.15% stands for it), the SRAM's own grid
below its pins, and glitch power, which the activity leaves out. The address and data pins' energies
follow ``A_MEN`` in their own states, so with duty 1 their toggles are all priced as enabled; the counted
and analysed totals differ by 0.14 mW, of which 0.06 mW was already between the script and the sign-off
run before the change.
