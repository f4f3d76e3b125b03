S8, S9: sign-off of the eight-level derivative
==============================================

S8 started from a fresh clone of commit c5b9baf beside the specification's
lock, with an empty build folder (a new link under ``/var/cache``), and ran::

    make signoff CONFIG=lucuma_hhd_levels8 SIGNOFF_ARGS=--record THREADS=4

That is synthesis, every layout stage at eight threads, the hand-off set with
its view check and scan order, the floorplan check, the project's own checks
and the whole sign-off command. It took 44.5 minutes, of which the flow took
about five. The layout equals R13's, DEF for DEF. The verdict line::

    SIGNOFF PASS lucuma_hhd_levels8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        3 of 3 items passed

Worst paths
-----------

Setup at SS, functional mode (slack in ps, start, end)::

    +56.6  g_tracker[7].u_tracker.s10_est[3]$_DFF_P_/QN  ->  g_tracker[7].u_tracker.s11_entry_less[3]$_DFF_P_/D
    +60.7  g_tracker[4].u_tracker.s10_est[1]$_DFF_P_/QN  ->  g_tracker[4].u_tracker.s11_entry_less_equal[0]$_DFF_P_/D
    +62.7  g_tracker[4].u_tracker.s10_est[1]$_DFF_P_/QN  ->  g_tracker[4].u_tracker.s11_entry_less[14]$_DFF_P_/D
    +63.0  g_tracker[3].u_tracker.s10_est[2]$_DFF_P_/QN  ->  g_tracker[3].u_tracker.s11_entry_less[2]$_DFF_P_/D
    +63.0  g_tracker[5].u_tracker.s10_est[0]$_DFF_P_/QN  ->  g_tracker[5].u_tracker.s11_ahead_less$_DFF_P_/D

Hold at FF, functional mode::

    +3.4  digest_key[59]  ->  u_ingress.s0_key[59]$_DFF_P_/D
    +5.9  digest_key[87]  ->  u_ingress.s0_key[87]$_DFF_P_/D
    +6.3  digest_key[88]  ->  u_ingress.s0_key[88]$_DFF_P_/D
    +6.3  g_tracker[0].u_tracker.s11_entry_less_equal[15]$_DFF_P_/QN  ->  g_tracker[0].u_tracker.shadow_entry_est[4][23]$_DFF_P_/D
    +6.5  g_tracker[6].u_tracker.entry_fp[9][15]$_DFFE_PP_/QN  ->  g_tracker[6].u_tracker.shadow_entry_fp[9][15]$_DFF_P_/D

At eight levels the worst setup paths are the tracker compares of stage 10,
which take each digest's estimate to all 16 entries of a tracker. The
estimator's wider first stage and the ``export_ready`` paths, which led at six
levels, are no longer among the worst five. Shift mode's worst setup is
+128.0 ps at SS, from the register port's address to its read hold. The hold
margin is discussed in record r12.

Against release 1.0
-------------------

===================================  ================  ================
Figure                               S4, six levels    S8, eight levels
===================================  ================  ================
Setup slack, func, SS                +81.8 ps          +56.6 ps
Setup slack, shift, SS               +135.4 ps         +128.0 ps
Hold slack, FF (both modes)          +4.7 ps           +3.4 ps
Clock skew at SS                     31.1 ps           52.9 ps
Clock latency at SS                  253 ps            270 ps
Port-register skew                   13.4 ps           15.6 ps
Clock slew at TT                     24.7 ps           24.7 ps
Static drop VDD / VSS                1.49 / 1.44%      1.38 / 1.45%
Power (workload)                     218.8 mW          283.1 mW
Coverage, lines / branches           100 / 100%        100 / 100%
Mutants, all / control               96.7 / 90%        96.7 / 90%
Synthesized cells                    82,096            102,270
Placed cells (no fill or taps)       98,731            123,973
Cell area                            16,422 um2        20,283 um2
Utilization                          68.3%             68.2%
Router markers, DRC markers          0, 0              0, 0
===================================  ================  ================

The drop per rail stays near release 1.0's although the power is 29% higher.
We did not trace why. The larger die has more M9 supply straps (23 and 24 pin
shapes), and the counter macros, which draw most of the power, spread over
twelve columns instead of nine.

The project's own checks
------------------------

On the S8 build the floorplan check passed every item: the frozen outline,
62.8% utilization at placement start, 1.60:1, halos and channel blockages,
taps, 105 digest and 130 export pins in bit order on the south edge, 114 pins
on the west edge, 24 counter and 2 key-store macros in their orientations,
signals on M2 to M7, and 16 chains of 28,959 flops (1,925 or 1,926 on ``clk``,
81 on ``cfg_clk``). The scan shift passed all 16 chains of the routed netlist,
the four-state reset passed on the RTL and the synthesized netlist in both
orders, the SLVT share was 3.2%, the hand-off views agreed with the layout
within 0.62 ps, and equivalence proved the synthesized and routed netlists
equal to the RTL. Each check also failed on its bad input, and the testbench
failed on a top fixed at six levels (``check-levels-fails``).

Not run at S8: test pattern generation, and DRC outside the 89 of 442 windows
that the sign-off command samples.

S9: release bars
----------------

S9 ran the sign-off command with the release bars on S8's build, in the same
clone at commit 683eb66, which adds S8's figures to ``runs/signoff.csv``. That
commit changes no input of synthesis, layout or the checks, so the build was
not redone. The command was::

    signoff run signoff/lucuma_hhd_levels8.toml --release -j 4 --out build/levels8/signoff/release

The verdict line::

    SIGNOFF PASS lucuma_hhd_levels8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed, so every main figure lies within 2% of S8's, and the
mutant bars were met by the design's own testbench alone.
