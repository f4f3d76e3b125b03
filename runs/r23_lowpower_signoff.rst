S22 and S23: sign-off of release 1.4
====================================

S22 started from a fresh clone of commit a7b04c8 beside the specification's
lock, with an empty build folder (a new link under ``/var/cache``), and ran::

    make signoff CONFIG=lucuma_hhd_lowpower SIGNOFF_ARGS=--record THREADS=4

That is every stage the configuration needs from release 1.0's synthesis on,
the hand-off set, the floorplan check, the project's own checks, the
byte-for-byte rebuild of releases 1.0 to 1.3.1 (``check-releases``) and the
whole sign-off command. S23 applied the release bars to the same build.

S22
---

S22 took 3,756 s (62.6 minutes), of which the sign-off command took about
40 minutes, and its largest process held 14.0 GB. The verdict line::

    SIGNOFF PASS lucuma_hhd_lowpower: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The synthesized netlist and routed DEF came out byte for byte as R20's
(layout record r22). Releases 1.0 to 1.3.1 rebuilt with the 15 hashes of
``runs/released.sha256``, release 1.3's LEF and release 1.3.1's
resynthesized netlist among them. Its figures are in ``runs/signoff.csv``
under ``lucuma_hhd_lowpower``.

The project's own checks on the same build:

==============================================  ===================================================
Check                                           Result
==============================================  ===================================================
Floorplan (outline, utilization, pins, macros)  pass, no channel blockage left after placement;
                                                fails on swapped digest pins and a wider die
Drop-in, against release 1.3's LEF              pass; fails on a pin moved a track and on M6
Memory clock gates in the tree stage            38 macro clock pins, each driven by its own gate,
                                                after placement of the gates and after repair
Scan shift through all 16 chains                pass; fails on a broken chain
Scan order                                      pass, with the 134 spare flops listed; fails on an
                                                open chain
Four-state reset, RTL and netlist               pass; fails on an export_valid without reset
SLVT share                                      4,687 of 103,503 instances, 4.5%, 2,010 of them
                                                spares; fails at 52.3%
Equivalence, synthesized and routed netlists    pass, both against the patched RTL
Level count                                     the bench fails on a top fixed at eight levels
Views: LEF pins and Liberty port timing         pass, ``export_ready`` -0.03 ps at SS; fails on a
                                                moved pin, a pin on M6 and a shifted arc
Read gates on the other bank's enable           the bench fails (MISMATCH, BENCH FAIL)
Counter gates on the rows' valid flags          156.9 mW in the sign-off's power check, against
                                                the goal of 135 mW
Released builds                                 releases 1.0 to 1.3.1 byte for byte; fails on a
                                                list with one hash changed
==============================================  ===================================================

Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
            pass port_skew/func/SS/clk: 0.022356 ns (at most 0.0333), u_keystore.u_export.export_data[47]$_DFFE_PP_/CLK at 0.3092, mean 0.2869
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 0.41986 % (at most 1.3), 2.94 mV at clkbuf_leaf_0_clk (174.204, 74.79)
            pass drop/VSS: 0.41843 % (at most 1.3), 2.93 mV at clkbuf_leaf_0_clk (174.204, 74.52)
    PASS  drc          3 of 3 items passed
            note: 145286 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed
    figures: ... power_mw=120.94 period_ns=0.666 setup_slack_ns=0.018376 hold_slack_ns=0.00312 ...

======================================  ====================  ====================
Figure                                  Release 1.3.1 (S20)   Release 1.4 (S22)
======================================  ====================  ====================
Setup at SS, functional / shift         +34.2 / +66.6 ps      +18.4 / +122.1 ps
Hold at FF                              +4.5 ps               +3.1 ps
Mean clock arrival SS / FF              277.1 / 168.2 ps      286.9 / 174.6 ps
Clock skew, port-register skew          43.4, 22.3 ps         47.4, 22.4 ps
Workload power                          236.5 mW              120.9 mW
Macro, clock, sequential groups         187.3, 13.0, 26.9 mW  71.0, 14.2, 26.9 mW
Combinational group, leakage            9.2, 2.8 mW           8.8, 2.8 mW
Drop VDD / VSS                          0.82% / 0.79%         0.42% / 0.42%
Synthesized cells, placed cells         82,560, 101,884       82,284, 103,483
Standard-cell area                      16,613 um2            16,893 um2
======================================  ====================  ====================

Release 1.3.1's synthesized count is its resynthesis, which its layout does
not read; its placed cells are release 1.3's. The mutant check caught 28 of
30 mutants over all modules (one more proved equivalent) and 18 of 20 in
control logic. Line and branch coverage were 100%.

S23
---

S23 ran on S22's build, in the same clone::

    signoff run signoff/lucuma_hhd_lowpower.toml --release -j 4 --out build/lowpower/signoff/release

It took 2,242 s (37.4 minutes), its largest process 13.1 GB, and gave::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS lucuma_hhd_lowpower: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open for release 1.4 in ``signoff/pending``.

C6: landing checks
------------------

C6 ran ``.ci/run`` (``make ci THREADS=8``) from a fresh clone of commit
67b0ac3 under ``/var/cache``, with an empty ``HOME``, alone on the machine.
It passed 35 of 35 steps in 1,481 s (24.7 minutes). The machine's memory in
use, sampled every 10 s, peaked at 20.6 GB.

==============================================  ============
Lane and step                                   Time
==============================================  ============
Release 1.0, 1.0.1 (finish, views)              130 s
Release 1.4 layout and GDS                      123 s
Release 1.4 layout checks                       1,219 s
Release 1.4 early run and own checks            311 s
Releases 1.0 and 1.1, function checks           836 s
Release 1.4 function checks                     471 s
Releases 1.0.1 to 1.3.1, lock, design, bench    304 s
==============================================  ============

Against C5 the routed layouts of releases 1.3 and 1.3.1 left CI, release
1.4's came in, and release 1.4's coverage and mutant checks run in a lane of
their own, so the run is 3.2 minutes shorter and 6.3 GB smaller.
