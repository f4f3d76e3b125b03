S24 to S26 and C7: sign-off of release 1.5
==========================================

Each whole run started from a fresh clone beside the specification's lock,
with an empty build folder (a new link under ``/var/cache``), and ran::

    make signoff CONFIG=lucuma_hhd_levels4 SIGNOFF_ARGS=--record THREADS=4

That is every stage from the configuration's synthesis on, the hand-off set,
the floorplan check, the project's own checks, the byte-for-byte rebuild of
releases 1.0 to 1.4 (``check-releases``) and the whole sign-off command.

S24
---

S24 ran on commit 4077051 and took 3,180 s (53.0 minutes), of which the
sign-off command took about 31 minutes, and its largest process held 10.3 GB. Its synthesized netlist and
routed DEF came out byte for byte as R22's (layout record r24). The verdict
line::

    SIGNOFF PASS lucuma_hhd_levels4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own-check aggregate left out the key-store word probe and its fault,
because ``checks.mk`` set the level count after the aggregate that reads it.
Commit f51fae0 sets it first. Both targets then passed and failed as they
must on the same layout in the development build, and S25 repeated the whole
sign-off with them.

S25
---

S25 ran on commit f51fae0 and took 3,215 s (53.6 minutes), of which the
sign-off command took about 32 minutes, and its largest process held
10.2 GB. Its netlist and DEF are R22's and S24's byte for byte, and every
figure of its report equals S24's. The verdict line::

    SIGNOFF PASS lucuma_hhd_levels4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Releases 1.0 to 1.4 rebuilt with the 18 hashes of ``runs/released.sha256``,
release 1.4's synthesized netlist, routed DEF and LEF among them. Its figures
are in ``runs/signoff.csv`` under ``lucuma_hhd_levels4``.

The project's own checks on the same build:

==============================================  ===================================================
Check                                           Result
==============================================  ===================================================
Floorplan (outline, utilization, pins, macros)  pass, 63.5% at placement start, no channel blockage
                                                left; fails on swapped digest pins and a wider die
Memory clock gates in the tree stage            26 macro clock pins, each driven by its own gate
Scan shift through all 16 chains                pass, 18,320 flops; fails on a broken chain
Scan order                                      pass, with the 106 spare flops listed; fails on an
                                                open chain and a chain on two clocks
Four-state reset, RTL and netlist               pass; fails on an export_valid without reset
SLVT share                                      2,387 of 78,554 instances, 3.0%, 1,590 of them
                                                spares; fails at 51.5%
Equivalence, synthesized and routed netlists    pass, both against the patched RTL
Level count                                     the bench fails on a top fixed at six levels
Views: LEF pins and Liberty port timing         pass, every port bit within 2 ps; fails on a moved
                                                pin, a pin on M6 and a shifted arc
Read gates on the other bank's enable           the bench fails (10 mismatches)
Counter gates on the rows' valid flags          101.0 mW in the sign-off's power check, against
                                                the goal of 90 mW; the macro-pin probe fails at
                                                all 24 counter macro pins
Gate activity, gates and macro pins             26 gates and 26 macro pins, every edge enabled;
                                                fails on gates held open
Key-store words                                 every one of the 12 bench runs clean on both
                                                macros; fails on drain writes with bit 6 set
Register clock gate edges                       71 gates, every edge on a rising clock in the
                                                workload and clear runs; fails on the inverted
                                                clock
Released builds                                 releases 1.0 to 1.4 byte for byte; fails on a
                                                list with one hash changed
==============================================  ===================================================

Lines from the report::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
            lines 100 % (at least 90), 715 of 715 covered; branches 100 %, 249 of 249
    PASS  mutants      2 of 2 items passed
            29 of 30, and 18 of 20 in control logic; survivors 12, 97 and 98
    PASS  size         cells 62877 cells (at most 1.86e+05), buffers and ties aside; 124000 planned
    PASS  clocks       port_skew/func/SS/clk: 0.016541 ns (at most 0.0333); port_skew/func/FF/clk 0.015937 ns
    PASS  ir           drop/VDD 0.277 % (at most 1.3), 1.94 mV; drop/VSS 0.30143 %, 2.11 mV
    PASS  drc          note: 108496 markers lie in rules that stock blocks break too, and are not judged
    PASS  goals        power_mw 81.695 (at most 90); bench_update_latency_cycles 13 (at most 15)

The lines are shortened; the sign-off's report names each item in full.

======================================  ====================  ====================
Figure                                  Release 1.4 (S22)     Release 1.5 (S25)
======================================  ====================  ====================
Setup at SS, functional / shift         +18.4 / +122.1 ps     +45.9 / +107.5 ps
Hold at FF / SS                         +3.1 ps / -           +5.1 / +15.1 ps
Mean clock arrival SS / FF              286.9 / 174.6 ps      251.4 / 150.6 ps
Clock skew, port-register skew          47.4, 22.4 ps         43.1, 16.5 ps
Workload power                          120.9 mW              81.7 mW
Macro, clock, sequential groups         71.0, 14.2, 26.9 mW   44.4, 11.1, 20.0 mW
Combinational group, leakage            8.8, 2.8 mW           6.2, 2.0 mW
Drop VDD / VSS                          0.42% / 0.42%         0.28% / 0.30%
Synthesized cells, placed cells         82,284, 103,483       63,151, 78,540
Standard-cell area                      16,893 um2            12,940 um2
Die area                                34,121 um2            26,316 um2
======================================  ====================  ====================

The insertion delay and skew at SS and FF by the router's extraction, from
``make macro-clock-report``: the flops span 251.1 to 295.5 ps at SS and
146.3 to 181.4 ps at FF, and the macro clock pins 229.8 to 247.2 ps and
134.8 to 150.7 ps, so the spread over every sink is 65.7 ps at SS and
46.6 ps at FF, of which the flops alone take 44.4 and 35.1 ps.


S26
---

S26 applied the release bars to S25's build::

    signoff run signoff/lucuma_hhd_levels4.toml --release -j 4 --out build/levels4/signoff/release

It took 2,520 s (42.0 minutes), with C7 beside it for its first 27 minutes,
and its largest process held 8.8 GB. The verdict line::

    SIGNOFF PASS lucuma_hhd_levels4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 17 of 17 against S25's recorded figures, and every
other check as in S25.

C7
--

C7 ran ``.ci/run`` from a clean clone of commit f51fae0 with an empty home
folder and an empty build folder, beside S26. It passed 39 steps of 39 in
1,597 s (26.6 minutes)::

    PASS lucuma_hhd_levels4 finish (157 s)
    PASS lucuma_hhd_levels4 early (259 s)
    PASS lucuma_hhd_levels4 layout-checks (1378 s)
    PASS lucuma_hhd_levels4 check-gate-activity-valid-fails (1 s)
    PASS lucuma_hhd_levels4 check-keystore-words (9 s)
    PASS lucuma_hhd_lowpower function (742 s)
    CI time 1597 s
    39 passed, 0 failed

The machine held at most 34.1 GB in use, sampled every 10 s, with S26
running beside C7; C7's largest process held 7.6 GB. We did not run C7 alone,
so its own peak is not known; C6 alone reached 20.6 GB with one more routed
layout. The longest lane is release 1.5's routed-layout checks.
