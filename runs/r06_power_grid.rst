R6: power grid over the macro band
==================================

S1 failed static IR drop at 5.72% on VDD and 5.12% on VSS, worst under the
counter macros::

    fail drop/VDD: 5.7191 % (at most 3), 40 mV at u_row0.g_lane[1].g_bank[1].u_ram.u_macro (35.978, 130.608)

The power report gives each counter macro 7.46 mW from its Liberty view and
adds the specified 1.5 mW, about 12.8 mA, so the macros carry 173 of the
219 mW on 16% of the die. That current left each macro through three or four
M5 straps and 15 two-cut vias to M6, then ran sideways to core M7 and M8
straps 21.6 um apart. Making one group of layers ideal at a time in the IR
analysis showed how the 40 mV divided: 19 mV with M6 and its vias ideal,
13 mV with M5, 12 mV with M7, 6.6 mV with M8.

The macros now get M5 straps at 1.08 um and M7 straps of their own at 4.32 um
up to M8. The core M7 runs at 10.8 um, M8 at 5.4 um and M9 at 10.8 um, 2 um
wide, with every M9 strap a supply pin (21 a net, from 11).

===========================  =====================  ======================
Figure                       S1 (commit 1fc2f77)    R6 (commit 94e3c97)
===========================  =====================  ======================
Static drop VDD              5.72% (40.0 mV)        1.49% (10.4 mV)
Static drop VSS              5.12% (35.8 mV)        1.44% (10.1 mV)
Worst place                  under a counter macro  clock buffers beside row 2
Setup WNS at SS (flow)       +27.6 ps               +73.3 ps
Hold WNS at FF (flow)        +2.9 ps                +3.2 ps
Router markers               0                      0
Utilization                  69%                    68%
===========================  =====================  ======================

The sign-off command's routing, grid, power and ir checks passed on R6. The
KLayout deck was not run on R6. The drop figures rest on typical-only macro
power and are estimates.
