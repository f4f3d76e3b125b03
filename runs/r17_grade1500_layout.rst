R14, R15: first layouts of the 1.5 GHz grade
============================================

R14 took the grade from a fresh synthesis of release 1.0.1's patched RTL to
GDS in its own build folder (``make gds CONFIG=lucuma_hhd_1500``) at commit
a29ff24, with release 1.0's flow and power grid, the grade's mode files at
666 ps and every signal pin placed from release 1.0.1's LEF. R15 is R14 with
the grid below M8 redesigned (commit 794e8a9). Both were judged with the
sign-off command's checks that their question needed (``--only``), and R15
with the project's own checks as well.

Synthesis
---------

Synthesis at 666 ps gave 82,899 cells, 23,641 of them registers, and
reported the clock met by 5 ps on its own layout estimate. Synthesis's own
report counts 82,919 instances, because it includes the 20 macros, and the
sign-off command's figure of S14 leaves them out. Release 1.0.1's
resynthesis at 735 ps had 81,827 cells by the same count (run S11), so the
shorter period cost 1,072 cells. The latest path of the estimate runs through the estimator's
stage 9, from a sign flop into ``s9_sum``.

Timing
------

The flow's figures, at SS for setup and FF for hold, on its own extraction
after routing, and sign-off's on R14's and R15's routed layouts:

=======================================  ===================  ===================
Figure                                   R14                  R15
=======================================  ===================  ===================
Setup after the tree (flow)              +6.9 ps              -0.1 ps
Setup after global route (flow)          +19.0 ps             +18.3 ps
Setup, hold after routing (flow)         +17.2, +5.0 ps       +22.8, +5.0 ps
Setup at SS (sign-off)                   +30.7 ps             +27.4 ps
Hold at FF (sign-off)                    +3.5 ps              +4.5 ps
Placed cells, SLVT share                 99,380, 7.2%         101,520, 8.3%
Router markers                           0                    0
=======================================  ===================  ===================

Sign-off's worst setup path of R14 is tracker stage 10 into 11
(``g_tracker[1].u_tracker.s10_est[2]`` to ``s11_entry_less[2]``), and of R15
the ``export_ready`` load enable into ``export_last``, with the export data
flops within 3 ps of it. Both are classes that the design plan expected to
be the worst at 666 ps (Budgets at 666 ps). The flow's repair took SLVT for
them, and the share stays far below 25%. After the repair on global
routes, 84 gcell edges exceeded the adjusted capacity by 85 tracks in R14 and
28 edges by 28 tracks in R15, all with free tracks left (no overflow of the
real capacity), against 1 edge in release 1.0. Detailed routing ended without
a marker in both runs.

Static drop
-----------

The first power run of R14 failed, because the design description is release
1.0.1's and its workload ran ``clk`` at 735 ps::

    fail period/clk: the workload test=workload runs clk at 0.735 ns, and the mode func signs it off at 0.666 ns

The grade's configuration now runs the workload with ``+period_ns=0.666``
(``[power] workload``). R14 then drew 238.5 mW, and its drop broke the
grade's 1.3% on both rails::

    fail drop/VDD: 1.554 % (at most 1.3), 10.9 mV at u_row2.g_lane[2].g_bank[1].u_ram.u_macro_clock_buffer (203.148, 142.29)
    fail drop/VSS: 1.5726 % (at most 1.3), 11 mV at u_row2.g_lane[0].g_bank[0].u_ram.u_macro_clock_buffer (165.132, 114.48)

We reran the sign-off command's drop analysis of R14 in a scratch folder with
some layers made nearly ideal, to see where the 10.9 mV build up:

==================================================  =============
Layers made ideal                                   Worst VDD drop
==================================================  =============
none                                                10.9 mV
M1, V1 and M2 (the rails)                           7.1 mV
rails, and V2 to V4 with M3 and M4                  3.7 mV
rails and M4 (the macros' own supply stripes)       5.0 mV
rails and M6 with V6                                4.9 mV
rails and M5 with V5                                5.6 mV
rails and M7 with V7                                5.9 mV
rails and V4                                        6.0 mV
rails, and M8 and M9 with V8                        6.3 mV
==================================================  =============

The rails carried about 3.8 mV at the worst place. Each macro clock buffer
sits at the start of a row segment beside a counter macro's halo, and the
nearest core M5 strap (x = 202.452 um) stood 0.06 um west of that segment's
first site, so it had no via down to the rails. The buffer's current ran
5.3 um along the M1 and M2 rails to the next strap. With the rails ideal the
worst place moved onto the counter macros themselves, and the rest of the
drop was spread over M4 to M7 and their vias, with no single layer worth more
than about 2 mV.

R15 halves the pitch of the core straps on M5 (2.7 um), M6 (2.7 um) and M7
(5.4 um), and of the counter macros' own M7 straps (2.16 um). No row segment
is then more than 2.7 um of rail from a strap, and the macros' current has
twice as many paths up to M8. M8 and M9, whose straps are the block's supply
pins, are unchanged. The routing on M5 to M7 kept its room, and detailed
routing again ended without a marker.

==============================  ======================  ======================
Figure                          R14, release 1.0 grid   R15, grade grid
==============================  ======================  ======================
Workload power                  238.5 mW                237.7 mW
Static drop VDD                 1.554% (10.9 mV)        0.764% (5.35 mV)
Static drop VSS                 1.573% (11.0 mV)        0.769% (5.38 mV)
Worst place                     macro clock buffers     macro clock buffers
==============================  ======================  ======================

The drop figures rest on the typical-only macro power and are estimates.

Clock tree
----------

R15's mean clock arrival at the registers is 280.2 ps at SS and 169.0 ps at FF,
against release 1.0.1's 253.4 and 154.2 ps (run S11), with 33.3 ps of skew,
12.7 ps of skew at the core port registers (limit 33.3 ps) and 29.0 ps of
clock slew at TT (limit 60 ps).

View check
----------

The project's own checks passed on R15 but one. The view check found the slow
Liberty model's ``export_ready`` setup arc 9.2 ps more pessimistic than the
flat block::

    FAIL  export_ready setup at slow: model 8.09, flat 17.29, difference -9.20

Every other port bit agreed within 1.3 ps at both corners, and the hold arc of
``export_ready`` within 0.01 ps. We looked for the cause in scratch sessions
on R15's database:

- The model's and the flat run's reference registers are the same
  (``g_tracker[2].u_tracker.s10_est[4]``), and no flat path from
  ``export_ready`` reaches a ``cfg_clk`` register, a macro or a clock gate.
  Its 137 ends are flops, the worst at +17.29 ps.
- Writing the model with the driving cells kept, or with ``scan_en`` held at
  0, gave the same arc.
- With every end of ``export_ready`` but one disconnected, the model matched
  the flat block for ``export_last`` (17.25 against 17.29 ps),
  ``export_data[3]`` (21.63 against 21.68 ps) and the eight ends outside the
  export slice (29.49 against 29.54 ps), but not for ``export_data[96]``
  (8.11 against 19.24 ps). The load enable reaches that flop's data select,
  an OA331 gate, twice: straight from the inverter ``rebuffer8011`` and
  through a NAND2 from the same inverter, so a rising ``export_ready`` reaches
  the flop both rising and falling. The router's model writer times this
  reconvergence of both polarities 11 ps more pessimistically than its own
  flat timing, and that one flop sets the whole arc.
- With the 241 SLVT cells in the fan-out of ``export_ready`` swapped to LVT,
  the difference fell to 2.8 ps (flat -15.65 ps, model -18.41 ps), so it
  grows with the speed of the cells around the reconvergence.
- OpenROAD's own model writer, tried as a stand-in on the same layout, was
  13 to 16 ps optimistic on the digest ports, and was not taken.

The model errs on the safe side, by 9.2 ps on one arc. It stands open in
``signoff/pending`` with its figures, and the integration notes tell the chip
team.
