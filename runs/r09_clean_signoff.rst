S3, S4: sign-off from a clean checkout
======================================

Both runs started from a fresh clone of main with an empty build folder (a new
link under ``/var/cache``) and ran ``make signoff SIGNOFF_ARGS=--record
THREADS=4``: synthesis, every layout stage at eight threads, the hand-off set
with its view check and scan order, the floorplan check, the project's own
checks and the whole sign-off command.

S3 ran at commit 74d365e and gave SIGNOFF PASS. Its log showed that the SLVT
check, the scan shift and the layout equivalence had run on the placed DEF,
not the routed one: the checks chose the routed DEF by a wildcard, which make
reads when it starts, before a clean build has routed anything. Commit 9b05aeb
names the routed DEF outright, and S4 repeated the whole run at that commit.
That commit changes no input of synthesis or layout, and S4 rebuilt the same
layout as S3, with the same figures.

S4 is the run of record. Its verdict line::

    SIGNOFF PASS lucuma_hhd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths of S4
-----------------

Setup at SS, functional mode (slack in ps, start, end)::

    +81.8  export_ready  ->  u_keystore.u_export.export_data[45]$_DFFE_PP_/D
    +82.4  export_ready  ->  u_ingress.s0_half$_SDFFE_PP0P_/D
    +85.2  g_tracker[2].u_tracker.s10_est[0]$_DFF_P_/QN  ->  g_tracker[2].u_tracker.s11_entry_less_equal[15]$_DFF_P_/D
    +86.4  u_estimator.s9_sum[482]$_DFF_P_/QN  ->  g_tracker[3].u_tracker.s10_est[3]$_DFF_P_/D
    +87.8  u_estimator.s8_sum[163]$_DFF_P_/QN  ->  u_estimator.s9_sum[191]$_DFF_P_/D

Hold at FF, the same in functional and shift mode::

    +4.7  u_keystore.g_queue[0].u_queue.g_entry[8].stored[38]$_DFF_P_/QN  ->  u_keystore.g_queue[0].u_queue.g_entry[7].stored[38]$_DFF_P_/SI
    +4.9  g_tracker[3].u_tracker.shadow_entry_valid[5]$_SDFF_PP0_/QN  ->  g_tracker[3].u_tracker.entry_fp[10][15]$_DFFE_PP_/SI
    +5.1  g_tracker[1].u_tracker.entry_est[7][0]$_DFFE_PP_/QN  ->  g_tracker[1].u_tracker.entry_est[2][0]$_DFFE_PP_/SI
    +5.3  g_tracker[3].u_tracker.shadow_entry_fp[15][3]$_DFF_P_/QN  ->  g_tracker[3].u_tracker.entry_fp[2][1]$_DFFE_PP_/SI
    +5.5  g_tracker[1].u_tracker.entry_est[7][30]$_DFFE_PP_/QN  ->  g_tracker[1].u_tracker.entry_est[2][31]$_DFFE_PP_/SI

The setup ends are the ``export_ready`` port paths, the tracker compare and
the estimator sums, as in S2. The hold ends are all scan inputs. Shift mode's
worst setup is +135.4 ps, from the register port's address to its read hold.

Against S2
----------

===================================  ================  ================
Figure                               S2                S4
===================================  ================  ================
Setup slack, func, SS                +81.4 ps          +81.8 ps
Setup slack, shift, SS               +135.5 ps         +135.4 ps
Hold slack, FF (both modes)          +1.3 ps           +4.7 ps
Clock skew at SS                     31.1 ps           31.1 ps
Clock latency at SS                  253 ps            253 ps
Port-register skew                   13.4 ps           13.4 ps
Clock slew at TT                     24.7 ps           24.7 ps
Static drop VDD / VSS                1.49 / 1.44%      1.49 / 1.44%
Power (workload)                     218.7 mW          218.8 mW
Coverage, lines / branches           100 / 100%        100 / 100%
Mutants, all / control               96.7 / 90%        96.7 / 90%
Synthesized cells                    82,096            82,096
Placed cells (no fill or taps)       96,959            98,731
Cell area                            16,288 um2        16,422 um2
Utilization                          67.9%             68.3%
Router markers, DRC markers          0, 0              0, 0
===================================  ================  ================

Only hold and the figures that follow from the hold buffers moved. The
post-route repair now aims at 5 ps, and 7.5 ps at macro inputs, to allow for
the gap between the router's extraction and sign-off's (record r08). It added
1,772 hold buffers, which account for the placed cells, the cell area and the
utilization, and 0.06 mW of the power. Setup moved by 0.4 ps. The
stages up to detailed routing gave the same databases as for S2, because the
thread count is now pinned at eight, as S2's layout was built.

The project's own checks
------------------------

On the S4 build: the floorplan check passed every item (utilization 62.8% at
placement start against the frozen outline), the scan shift moved a random
pattern through all 16 chains of the routed netlist, the scan order listed
23,641 flops on 16 chains, the four-state reset check passed on the RTL and
the synthesized netlist in both reset orders, the SLVT share of the routed
layout was 3.0%, the LEF matched the routed DEF in all 349 signal pins, the
slow and fast Liberty models agreed with the block's port timing within
0.61 ps on all 312 budgeted bits, and the synthesized and routed
netlists were proved equal to the RTL. Each check also failed on its bad input
from ``tests/cases``.

Review findings
---------------

Every finding of the design review is covered in S4 by the run that the
review table names: the twelve testbench runs on the RTL and on the
synthesized and routed netlists (DR-1 to DR-8 and R2-1 to R2-4), routed timing
with the tracker loop and the ``export_ready`` paths (DR-3, DR-4), the
floorplan and macro checks (DR-9, DR-10) and the clocks check (DR-11: clock
slew 24.7 ps, skew 31.1 ps).

What was not checked: the sign-off DRC sampled 72 of the die's 360 windows,
LVS traced metal to pins without device extraction, and timing and power
through the macros rest on their typical-only views and are estimates.
