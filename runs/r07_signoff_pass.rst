S2: whole sign-off run, SIGNOFF PASS
====================================

S2 ran the sign-off command on the layout of R6 (grid of commit 94e3c97, RTL
unchanged since 156058f) with the testbench of commit ebc64cf, after
``make handoff eco check-floorplan checks`` had passed. It was run with
``--record`` and wrote ``runs/signoff.csv``. The verdict line::

    SIGNOFF PASS lucuma_hhd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    figures: setup_slack_ns=0.081447 hold_slack_ns=0.001321 power_mw=218.72 synth_cells=82096

===================================  ================  ================
Figure                               S1                S2
===================================  ================  ================
Setup slack, func, SS                +39.9 ps          +81.4 ps
Setup slack, shift, SS               +134.1 ps         +135.5 ps
Hold slack, FF (both modes)          +3.6 ps           +1.3 ps
Clock skew at SS                     48.6 ps           31.1 ps
Clock latency at SS                  258 ps            253 ps
Port-register skew                   25.6 ps           13.4 ps
Clock slew at TT                     24.5 ps           24.7 ps
Static drop VDD / VSS                5.72 / 5.12%      1.49 / 1.44%
Power (workload)                     218.9 mW          218.7 mW
Coverage, lines / branches           99.7 / 98.7%      100 / 100%
Mutants, all / control               83.3 / 70%        96.7 / 90%
Placed cells (no fill or taps)       100,405           96,959
Utilization                          68.6%             67.9%
Router markers, DRC markers          0, 0              0, 0
===================================  ================  ================

Hold at FF passes by 1.3 ps, which is thin. The hold repair margin of 3 ps in
the flow leaves that little, so any later change will need hold repair again.
The deck ran on 72 of the die's 360 windows, as the command samples large
dies. Timing and power through the macros rest on their typical-only views
and are estimates.
