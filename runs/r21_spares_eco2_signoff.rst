S18 to S21: sign-off of releases 1.3 and 1.3.1
==============================================

Each whole run started from a fresh clone of one commit with an empty build
folder (a new link under ``/var/cache``) and ran::

    make signoff CONFIG=NAME SIGNOFF_ARGS=--record THREADS=4

That is every stage the configuration needs from release 1.0's synthesis on,
the hand-off set, the floorplan check, the project's own checks, the
byte-for-byte rebuild of releases 1.0 to 1.2 (``check-releases``) and the
whole sign-off command. The release runs applied the release bars to the same
build.

S18: release 1.3
----------------

S18 ran from commit 026faf8 and took 3,276 s (54.6 minutes), of which the
sign-off command took about 42 minutes. The verdict line::

    SIGNOFF PASS lucuma_hhd_spares: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood under ``/var/cache``, away from the specification's lock, so
the lock check had nothing to compare. The clone was then moved beside the
lock, where ``signoff lock`` passed, and S19 ran there on S18's build. The
synthesized netlist and routed DEF came out byte for byte as R17's (layout
record r19). Its figures are in ``runs/signoff.csv`` under
``lucuma_hhd_spares``.

The project's own checks on the same build:

==============================================  ===================================================
Check                                           Result
==============================================  ===================================================
Floorplan (outline, utilization, pins, macros)  pass, 106 spare flops named outside every chain;
                                                fails on swapped digest pins and a wider die
Drop-in, against release 1.2's LEF              pass; fails on a pin moved a track and on M6
Scan shift through all 16 chains                pass; fails on a broken chain
Scan order                                      pass, with the 106 spare flops listed; fails on an
                                                open chain
Four-state reset, RTL and netlist               pass; fails on an export_valid without reset
SLVT share                                      6,136 of 101,904 instances, 6.0%, 1,484 of them
                                                spares; fails at 53.0%
Equivalence, synthesized and routed netlists    pass, both against the patched RTL
Level count                                     the bench fails on a top fixed at eight levels
Views: LEF pins and Liberty port timing         pass, ``export_ready`` +0.05 ps at SS; fails on a
                                                moved pin, a pin on M6 and a shifted arc
Released builds                                 releases 1.0 to 1.2 byte for byte; fails on a list
                                                with one hash changed
==============================================  ===================================================

Lines from the report::

    PASS  structure    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 0.815 % (at most 1.3), 5.7 mV at u_row2.g_lane[2].g_bank[0].u_ram.u_macro_clock_buffer (203.148, 114.21)
            pass drop/VSS: 0.794 % (at most 1.3), 5.56 mV at u_row2.g_lane[0].g_bank[0].u_ram.u_macro_clock_buffer (165.132, 114.48)
    PASS  drc          3 of 3 items passed
            note: 154067 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed

The structure check passed with the spares' open outputs and tied inputs,
and the rtl and equiv checks with the spare flops, so no ``[[allow]]`` entry
was needed.

Worst paths against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS, functional mode (slack in ps, start, end)::

    S14  +27.4  export_ready  ->  u_keystore.u_export.export_last$_DFFE_PP_/D
    S18  +34.2  g_tracker[1].u_tracker.s10_est[3]  ->  g_tracker[1].u_tracker.s11_ahead_less/D
    S18  +34.7  g_tracker[2].u_tracker.s10_est[1]  ->  g_tracker[2].u_tracker.s11_entry_less[6]/D
    S18  +34.7  g_tracker[2].u_tracker.s10_est[1]  ->  g_tracker[2].u_tracker.s11_entry_less_equal[15]/D
    S18  +34.8  g_tracker[1].u_tracker.s10_est[3]  ->  g_tracker[1].u_tracker.s11_entry_less[1]/D
    S18  +36.6  g_tracker[0].u_tracker.s10_est[3]  ->  g_tracker[0].u_tracker.s11_entry_less[9]/D

The export paths no longer lead: behind the clock gates ``export_ready``
reaches only the gates' enables. The worst are the tracker's stage 10 into
11, one of the path classes that the grade's plan budgeted. Hold at FF::

    S14  +4.5  scan inputs in the key window
    S18  +4.5  g_tracker[0].u_tracker.entry_est[13][19]  ->  shadow_entry_est[12][18]/D
    S18  +4.6  g_tracker[0].u_tracker.entry_est[9][14]   ->  shadow_entry_est[14][13]/D
    S18  +4.7  g_tracker[0].u_tracker.entry_est[5][5]    ->  shadow_entry_est[3][6]/D
    S18  +4.7  g_tracker[0].u_tracker.entry_est[12][24]  ->  shadow_entry_est[12][23]/D
    S18  +4.8  g_tracker[0].u_tracker.entry_est[13][24]  ->  shadow_entry_est[13][24]/D

==================================  ===============  ===============
Figure                              Release 1.2      Release 1.3
                                    (S14)            (S18)
==================================  ===============  ===============
Setup SS, hold FF                   +27.4, +4.5 ps   +34.2, +4.5 ps
Shift setup at SS                   +110.8 ps        +95.4 ps
Mean clock arrival, SS / FF         280.2 / 169.0    277.1 / 168.2
Clock skew, port-register skew      33.3, 12.7 ps    43.4, 22.3 ps
Workload power, clock power         237.7 mW         236.5, 13.0 mW
Leakage                             not compared     2.8 mW
Drop VDD / VSS                      0.76 / 0.77%     0.82 / 0.79%
Synthesized cells                   82,899           82,504
Placed cells                        101,520          101,884
==================================  ===============  ===============

S19: release bars on S18's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff run signoff/lucuma_hhd_spares.toml --release -j 4 --out build/spares/signoff/release

It took 2,543 s (42.4 minutes). The lock check passed 2 of 2, the record
check 17 of 17 against S18's figures, and the verdict line was::

    SIGNOFF PASS lucuma_hhd_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S20: release 1.3.1
------------------

S20 ran from the same commit, 026faf8, in a fresh clone beside the
specification's lock, and took 3,505 s (58.4 minutes): releases 1.0 and 1.0.1
for the pins, release 1.3's whole flow, the ECO stage, the released builds
and the sign-off command. The verdict line::

    SIGNOFF PASS lucuma_hhd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.3's routed DEF in this build was S18's byte for byte, and the ECO's
routed DEF was E5's (run record r20). The LEF and the scan order list of
release 1.3.1 are release 1.3's byte for byte. The frozen check and the goals::

    PASS  frozen       10 of 10 items passed
    PASS  goals        8 of 8 items passed

======================  ======  ======
Frozen figure           Goal    S20
======================  ======  ======
cells_added             0       0
cells_removed           0       0
cells_resized           0       0
cells_moved             0       0
nets_rerouted           36      36
======================  ======  ======

Every kept item (base layers, ports, pins, pin order, outline, clock tree,
M8, V7, M9, V8) had 0 changes. The project's own checks all passed,
``check-releases`` included, and the ECO's own: the resynthesized patched RTL
equals the RTL, the ECO's routed netlist equals the resynthesis register by
register, release 1.3's netlist differs from it, and ``reset_values`` fails on
release 1.3's netlist::

    MISMATCH cycle 120, reset_values seed 1: register 002 (EPOCH_LENGTH) read 00100000, expected one of 00040000
    BENCH FAIL: 10 mismatches in run reset_values seed 1

The sign-off command's gate-level simulation passed 24 of 24 items, with the
``clear`` then ``reset_values`` run on release 1.3.1's netlists among them.

Paths through the ECO's spares at sign-off: the crossing from the held
address to ``read_hold[8]`` has +66.6 ps at SS against its bound of one core
period, in both modes, and is now the shift mode's worst setup path (release
1.3: +95.4 ps). Setup in functional mode (+34.2 ps) and hold (+4.5 ps) are
release 1.3's, on the same paths. Power stayed at 236.5 mW and the drop at
0.82% and 0.79%.

S21: release bars on S20's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    signoff run signoff/lucuma_hhd_eco2.toml --release -j 4 --out build/eco2/signoff/release

It took 2,767 s (46.1 minutes); its last ten minutes overlapped the start of
the landing-check run C5. The lock check passed 2 of 2, the frozen check 10
of 10, the goals 8 of 8 and the record check 17 of 17 against S20's figures,
and the verdict line was::

    SIGNOFF PASS lucuma_hhd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults


Stock-rule DRC markers
----------------------

The unjudged stock-rule markers were counted by rule with
``scripts/drc_rules.py``. For releases 1.0.1 and 1.2 the drc check was run
alone (``signoff run ... --only drc``) on their rebuilt layouts, whose GDS
files are those of S11 and S14, and gave their totals exactly (82,768 and
156,855). Release 1.3's count is S18's. The table and the cause of each rule
that rose are in the integration notes. The lyrdb files hold more markers
than the note counts (103,754 for release 1.0.1), because each window's
database also has markers in its margin and on the macros' pins, and
neighbouring windows repeat some; the script keeps only those that the
sign-off lists in ``drc/violations.txt`` and fails unless its total equals
the sign-off's figure. It was seen to fail on an empty folder and on a
truncated database.

Landing checks
--------------

The landing checks now lay out releases 1.3 and 1.3.1 (MO-6). Each run
started from a fresh clone with an empty build folder and an empty ``HOME``.
Memory is the ``used`` figure of ``free``, sampled every 10 s.

==========  ========  ===============  ========  ==========================================
Run         Commit    Steps passed     Time      Result
==========  ========  ===============  ========  ==========================================
C4          3fc927f   33 of 35         1,581 s   the ECO's early run looked for a placed
                                                 DEF, and its design check found 13 bench
                                                 runs; 38.6 GB at the peak, beside other
                                                 jobs
C5          5183a2f   35 of 35         1,671 s   passed; 26.9 GB at the peak once S21 had
                                                 ended, 35.5 GB while its last ten minutes
                                                 ran beside
==========  ========  ===============  ========  ==========================================

C4's two failures were fixed in commits 859c20b (the ECO's early run reads
its final DEF) and a73e804 (``reset_values`` runs after ``clear`` in one bench
entry). The longest lane is release 1.3's: releases 1.0 and 1.0.1 (about
180 s), release 1.3's flow (187 s) and its router, slack and constraint
checks (1,262 s); release 1.3.1's layout checks ran beside them (1,247 s).

