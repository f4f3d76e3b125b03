S13 to S15: sign-off of the 1.5 GHz grade
=========================================


S13 and S14 each started from a fresh clone beside the specification's lock,
with an empty build folder (a new link under ``/var/cache``), and ran::

    make signoff CONFIG=lucuma_hhd_1500 SIGNOFF_ARGS=--record THREADS=4

That is release 1.0's synthesis and layout, release 1.0.1's patched sources,
ECO stage and LEF, the grade's synthesis and layout with its pins from that
LEF, the hand-off set, the floorplan check, the project's own checks and the
whole sign-off command.

S13: a line left out of the commit
----------------------------------

S13 ran from commit bad200e. Its power check failed as R14's first one had::

    FAIL  power        3 of 4 items passed, 943 s
            fail period/clk: the workload test=workload runs clk at 0.735 ns, and the mode func signs it off at 0.666 ns; pass the bench that period in power.workload

The ``[power] workload`` line that runs the workload at 666 ps had been
tried on R14 but not committed. S13 was stopped, and commit f86a7c9 added the
line.

S14: the recorded run
---------------------

S14 ran from commit f86a7c9 and took 38 minutes. The sign-off command's
verdict line::

    SIGNOFF PASS lucuma_hhd_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` under ``lucuma_hhd_1500``. The grade's
routed DEF is byte for byte R15's.

The project's own checks on the same build:

==============================================  ===================================================
Check                                           Result
==============================================  ===================================================
Floorplan (outline, utilization, pins, macros)  pass; fails on swapped digest pins and a wider die
Drop-in, against release 1.0.1's LEF            pass; fails on a pin moved a track and on M6
Scan shift through all 16 chains                pass; fails on a broken chain
Scan order                                      pass (23,673 records); fails on an open chain
Four-state reset, RTL and netlist               pass; fails on an export_valid without reset
SLVT share                                      8,403 of 101,540 instances, 8.3%; fails at 54.1%
Equivalence, synthesized and routed netlists    pass, both against the patched RTL
Level count                                     the bench fails on a top fixed at eight levels
Views: LEF pins against the DEF                 pass
Views: Liberty port timing against the block    fail, ``export_ready`` setup at SS (below)
==============================================  ===================================================

The view check failed as on R15 (run record r17)::

    FAIL  export_ready setup at slow: model 8.09, flat 17.29, difference -9.20

Because it failed, its own negative test (``check-views-fails``, which
depends on it) did not run in S14; it ran and passed on release 1.0.1's build
in run S11. The hand-off set was written, and ``make handoff`` fails with the
check. The item stands in ``signoff/pending``.

Lines from the report::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 0.764 % (at most 1.3), 5.35 mV at u_row2.g_lane[2].g_bank[1].u_ram.u_macro_clock_buffer (203.148, 142.29)
            pass drop/VSS: 0.76857 % (at most 1.3), 5.38 mV at u_row2.g_lane[0].g_bank[0].u_ram.u_macro_clock_buffer (165.132, 114.48)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 156855 markers lie in 14 rules that stock blocks break too, and are not judged

The stock-rule markers that the deck does not judge rose from 82,768 (S11) to
156,855, in the same 14 rules, with the denser grid below M8. They were not
sorted by rule.

S15: release bars
~~~~~~~~~~~~~~~~~

S15 ran the sign-off command with the release bars on S14's build, in the
same clone::

    signoff run signoff/lucuma_hhd_1500.toml --release -j 4 --out build/grade1500/signoff/release

It took 33 minutes. The verdict line::

    SIGNOFF PASS lucuma_hhd_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 17 of 17 items against S14's figures. The release bars
judge the sign-off command's checks; the view check's miss is the project's
own and stays open beside them.

The view check, tried again
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are written one corner a session, from mode files without
``set_driving_cell`` (``scripts/views.tcl``). The check's miss was probed again
on the grade's routed database of the landing-check run C1 (below), whose
routed DEF is byte for byte S14's, in scratch sessions that wrote only the slow
model and timed only the slow corner. The unchanged database gave the same
figures (model 8.09, flat 17.29 ps). The rising load enable reaches the data
input of ``export_data[96]`` in both senses: through the inverter
``rebuffer8011`` (INVx3, LVT, eleven loads) into A1 and B1 of the OA331, which
gives a rising D at +19.24 ps, and through the NAND2 ``_125023_`` into C1,
which gives a falling D at +21.38 ps. Cells were swapped in place on the
routed wires, so the parasitics stayed as extracted:

==============================================  ===========  ==========  ===========
Swap                                            Model (ps)   Flat (ps)   Difference
==============================================  ===========  ==========  ===========
none                                            8.09         17.29       -9.20
``rebuffer8011`` to SLVT                        11.32        17.25       -5.93
``rebuffer8011`` to INVx5, SLVT                 10.57        16.48       -5.91
SLVT inverter and the OA331 at x2               7.27         17.25       -9.98
SLVT inverter and the NAND2 at x2               9.74         17.25       -7.51
SLVT inverter and the flop at SDFHx3            11.09        17.25       -6.16
==============================================  ===========  ==========  ===========

None brings the model within the 2 ps tolerance, and the larger cells load
the inverter and slow the flat block's worst path. The cause stays in the
model writer's timing of a load enable that reaches one flop in both senses;
the layout was not changed for it, and the item stays open.

Worst paths against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS, functional mode, core clock (slack in ps, start, end); release
1.0.1's are in run record r16::

    S11  +29.4  u_regs.accepted_count[0]$_SDFF_PP0_  ->  u_regs.key_writes[31]$_SDFF_PP0_/D
    S14  +27.4  export_ready  ->  u_keystore.u_export.export_last$_DFFE_PP_/D
    S14  +27.9  export_ready  ->  u_keystore.u_export.export_data[3]$_DFFE_PP_/D
    S14  +28.2  export_ready  ->  u_keystore.u_export.export_data[97]$_DFFE_PP_/D
    S14  +28.3  export_ready  ->  u_keystore.u_export.export_data[96]$_DFFE_PP_/D
    S14  +29.6  export_ready  ->  u_keystore.u_export.export_data[88]$_DFFE_PP_/D

The worst paths that do not start at ``export_ready`` are the estimator's
stage 7 into 8 and stage 9 into the trackers::

    S14  +30.3  u_row2.s7_word[133]$_DFF_P_  ->  u_estimator.s8_sum[511]$_DFF_P_/D
    S14  +34.5  u_estimator.s9_sum[161]$_DFF_P_  ->  g_tracker[5].u_tracker.s10_est[0]$_DFF_P_/D

The statistic counters, release 1.0.1's worst paths, have +87.3 ps
(``u_regs.epochs[17]``) now that synthesis folds the clear into their
next-state logic.

Hold at FF, functional mode::

    S11  +4.7  u_keystore.g_queue[0].u_queue.g_entry[8].stored[38]$_DFF_P_  ->  ...g_entry[7].stored[38]$_DFF_P_/SI
    S14  +4.5  g_tracker[2].u_tracker.shadow_entry_est[11][28]$_DFF_P_  ->  g_tracker[2].u_tracker.shadow_entry_est[10][28]$_DFF_P_/SI
    S14  +4.8  u_row2.s8_word[52]$_DFF_P_  ->  u_row2.s8_word[63]$_DFF_P_/SI
    S14  +4.9  g_tracker[2].u_tracker.shadow_entry_est[15][11]$_DFF_P_  ->  g_tracker[2].u_tracker.shadow_entry_est[10][11]$_DFF_P_/SI
    S14  +4.9  u_row0.s4_read_enable[1]$_SDFF_PP0_  ->  u_row0.g_lane[1].g_bank[1].u_ram.u_macro/ren_in
    S14  +4.9  u_row0.s7_col[2]$_DFF_P_  ->  u_row0.s6_valid$_SDFF_PP0_/SI

The worst digest hold is +7.95 ps (``digest_key[99]``).

The router and sign-off on the port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout takes its port budgets' reference register before parasitics are
loaded (run record r15), and sign-off with them. On S14's layout, timed with
the router's extraction and the layout's reference register
(``g_tracker[2].u_tracker.s10_est[4]``, 305.96 ps late at SS) against sign-off
(``g_tracker[2].u_tracker.shadow_entry_est[10][9]``):

=======================================  ===================  ===================
Port path                                Layout's reference   Sign-off
=======================================  ===================  ===================
``export_ready`` setup at SS             +17.29 ps            +27.42 ps
``digest_key[99]`` hold at FF            +7.05 ps             +7.95 ps
=======================================  ===================  ===================

The layout's reference makes the ports read about 10 ps worse for setup than
sign-off here, so its repair works with that much in hand. Correcting the
reference would move only the router's figures, not sign-off's (design
review, SG-3), and was not done, because the released layouts share the flow.

Figures against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==================  ==================
Figure                             S11, release 1.0.1  S14, release 1.2
=================================  ==================  ==================
Core period                        735 ps              666 ps
Setup slack, func, SS              +29.4 ps            +27.4 ps
Setup slack, shift, SS             +118.6 ps           +110.8 ps
Hold slack, FF (both modes)        +4.7 ps             +4.5 ps
Mean clock arrival, SS / FF        253.4 / 154.2 ps    280.2 / 169.0 ps
Clock skew at SS                   31.1 ps             33.3 ps
Power (workload)                   218.8 mW            237.7 mW
Static drop VDD / VSS              1.49 / 1.44%        0.76 / 0.77%
SLVT share                         3.0%                8.3%
Synthesized cells                  81,827              82,899
Placed cells (no fill or taps)     98,969              101,520
Cell area                          16,443 um2          16,561 um2
Router markers, DRC markers        0, 0                0, 0
Coverage, lines and branches       100%, 100%          100%, 100%
Mutants, all and control           29 of 30, 18 of 20  29 of 30, 18 of 20
=================================  ==================  ==================

The releases
~~~~~~~~~~~~

In S14's checkout, release 1.0's synthesized netlist and routed DEF and
release 1.0.1's routed DEF and LEF came out byte for byte as in run record
r16, and ``make finish CONFIG=lucuma_hhd_levels8`` rebuilt release 1.1's
synthesized netlist and routed DEF byte for byte:

=====================================  ==================================================================
File                                   sha256
=====================================  ==================================================================
1.0 synthesized netlist                6148b5d6c4875470002419c20eb34ebf22551f70ca58004156852bed2ec84ab6
1.0 routed DEF                         1a0109f0f2f34fd3b7b3c169f10aff1096e0eda90b06b546024a794a9b9c4b30
1.0.1 routed DEF                       5ab2af2e6612ba41095c240fe075b2e4efc7a5d70691b042a944ddb50429f876
1.0.1 LEF                              e497f9ca9f10d37cada455637653aad5bdfb41077c440005dbf9959e5eff7667
1.1 synthesized netlist                df0aaa292b0d740c47cd18d4d91bad277bba46693ed69cf8402240c144e63a94
1.1 routed DEF                         bb357d43a5214cc5a7dac304412edf973ce0777f00af3dae46c83941454ed221
1.2 synthesized netlist (S14)          bba4122292288b93989636c18b323d5bc77d1493acf732837870223e0e366e1b
1.2 routed DEF (S14, R15)              5489e3293ff11dbf271d44c6e956edc3d00dae4127b64d06963a7058a5bf1ac2
=====================================  ==================================================================

S16 and S17: from the release commit
------------------------------------

After the landing checks changed, the sign-off was repeated from a fresh
clone of commit 72f96b2, whose build inputs are those of f86a7c9 (only the
landing-check rules, the pending row's text and documents changed between
them), with an empty build folder. S16 ran the same
``make signoff CONFIG=lucuma_hhd_1500 SIGNOFF_ARGS=--record THREADS=4`` and
took 2,379 s (39.7 minutes)::

    SIGNOFF PASS lucuma_hhd_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures in ``runs/signoff.csv`` came out unchanged, and the
grade's synthesized netlist and routed DEF had S14's hashes. The own checks
gave the same verdicts as in S14: all passed but the view check, with the
same figures::

    FAIL  export_ready setup at slow: model 8.09, flat 17.29, difference -9.20

S17 ran the release bars on S16's build::

    signoff run signoff/lucuma_hhd_1500.toml --release -j 4 --out build/grade1500/signoff/release

It took 2,000 s (33.3 minutes). The record check passed 17 of 17 items
against the recorded figures, and the verdict line was S15's::

    SIGNOFF PASS lucuma_hhd_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In S16's checkout, ``make finish CONFIG=lucuma_hhd_levels8`` (127 s) rebuilt
release 1.1, and every file in the hash table above, releases 1.0, 1.0.1 and
1.1 and the grade, came out byte for byte.

Landing checks
--------------

The landing checks gained two lanes for the grade, which start once the ECO
stage and release 1.0.1's LEF stand: one runs the grade's flow to GDS and
the sign-off command's macro, supply, routing, slack and constraint checks
of the routed layout; beside it the other runs the early run, the drop-in
check and its negative test, the SLVT check and the proof of the routed
netlist against the patched RTL. The grade's lock, design and bench checks
join the function lane. Each run below started from a fresh clone with an
empty build folder and an empty ``HOME``, as ``CI=true bash .ci/run``.
Memory is the ``used`` figure of ``free``, sampled every 10 s.

==========  ========  ===============  ========  ==========================================
Run         Commit    Steps passed     Time      Result
==========  ========  ===============  ========  ==========================================
C1          07de7a1   47 of 48         1,595 s   the kernel killed a routing-check process
                                                 of the ECO lane for lack of memory
C2          5dcb330   48 of 48         1,516 s   passed; 44.2 GB at the peak, of 47 GB
C3          dfa0841   48 of 48         1,381 s   passed; 33.3 GB at the peak
==========  ========  ===============  ========  ==========================================

In C1, four routed-layout runs of the sign-off command stood side by side
with the grade's early run and the function lane when the process was
killed, 485 s in. C2 let the ECO lane's layout checks wait for release
1.0's lane; three such runs still overlapped, and took the machine within
3 GB of its memory. Run alone on C2's build, release 1.1's slack check took
12.8 GB and 459 s, its routing check 10.9 GB and 414 s and its macro check
1.7 GB and 92 s (the resident memory of each run's processes, sampled every
5 s). C3 leaves release 1.1's slack and routing checks to ``make signoff``, and
kept 14 GB free at its peak.

The grade's lane is the longest: release 1.0's flow, the ECO stage and
views, the grade's flow (134 to 172 s to the final database) and then its
layout checks, of which the constraint checks take about 1,220 s.

C1's build held release 1.0's routed DEF, release 1.0.1's LEF, release 1.1's
routed DEF and the grade's synthesized netlist and routed DEF with the
hashes in the table above.
