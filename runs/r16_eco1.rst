E1 to E3, S11, S12: the statistics-clear ECO of release 1.0.1
==============================================================

The ECO stage runs ``flow/eco1.tcl`` on release 1.0's routed database, which
make rebuilds from the released sources (``make finish CONFIG=lucuma_hhd_eco1``).
Each run below rebuilt that database byte for byte first. The stage takes
about 25 seconds at eight threads.

E1: first ECO layout
--------------------

The first script added 233 cells: the write decode, a clear and a ``keep``
driver per statistic, an AND2 on each statistic bit above its event's width,
and a NOR2 and an AO21 on each event bit. Bit 3 of the two key-write counts,
whose event register has its D tied low at six levels, was gated as an upper
bit. The legalizer placed the new cells with every release cell locked and
moved twelve of them by more than a row, at most 8.5 um. The router left no
marker. On the router's extraction setup fell from +73.3 to +22.5 ps at SS
(``key_writes[31]``, from +88.2 ps) and hold stayed at +5.1 ps at FF. The
frozen check passed with 233 cells added and 461 nets rerouted, and nothing
removed, resized or moved.

Proofs
------

The direct proof of E1's netlist against the patched RTL ran for its whole
budget of 20 minutes and ended without an answer: it found no relation
between the registers of the two designs (the tool's log lines are in
``tools/logs/eco1_proofs.txt``).

The proof takes the synthesis stages of the patched RTL as hints. Those belong
to the resynthesized netlist, whose internal nets share their names with
release 1.0's netlist but not their logic, so the hints mislead the search
everywhere, not only in the register unit. With the stages of release 1.0's
synthesis it had no answer after ten minutes either, and was stopped.

The proof was therefore split in two. ``equiv-synth`` proves the resynthesized
netlist equal to the patched RTL (14 s), and ``equiv-layout-pair`` proves the
ECO's netlist equal to the resynthesized one register by register. On E1 the
second proof found a real difference at once, in the next state of two
registers, ``u_regs.key_writes[3]`` and ``u_regs.key_writes_lost[3]``.

The flops of ``accepted_count[3]`` and ``lost_count[3]`` have a constant D, but
they can power up at 1, and the patched RTL then loads that bit on a clear.
Sign-off's ``equiv`` check found the same two registers on a copy of E1. From
E2 on, bit 3 takes the event gate like the other count bits (235 cells), and
both proofs pass (6 s for the pair).

The released layout is shown to differ from the ECO's. Compared register by
register, the two netlists are not equivalent, and they differ in the next
state of exactly the 197 statistic flops (3 s).

E2: sign-off subset
-------------------

E2's layout ran every sign-off check that does not need the testbench:
placement, size, structure, grid, crossings, frozen, equiv, rtl, macros,
electrical, parasitics, slack, corners, routing, exceptions, constrained,
clocks, sdc, DRC and LVS all passed. Setup was +29.3 ps at SS on
``key_writes[31]``, whose new AND2 takes 21.8 ps, and hold +4.7 ps at FF, as in
release 1.0. One release path lost more than expected. The flop of address
bit 0 now drove 14 loads, and the read path from the address to
``read_hold[2]`` fell from +135.4 to +73.2 ps at SS::

    14   15.3195    0.1935    0.1437    0.1437 ^ u_regs.u_cfg_port.address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

E3: buffered address bits
-------------------------

E3 gives each of the three low address bits a buffer that carries the decode
loads (238 cells). The read path came back to +118.6 ps at SS, the core
setup stayed at +29.4 ps and hold at +4.7 ps. The frozen, equiv, rtl, slack
and routing checks passed again, and both proofs passed.

=================================  ===========  ===========  ===========  ===========
Figure                             Release 1.0  E1           E2           E3
=================================  ===========  ===========  ===========  ===========
Cells added                        -            233          235          238
Nets rerouted                      -            461          465          468
Setup, func, SS, router            +73.3 ps     +22.5 ps     +22.3 ps     +22.3 ps
Setup, func, SS, sign-off          +81.8 ps     -            +29.3 ps     +29.4 ps
Setup, shift, SS, sign-off         +135.4 ps    -            +73.2 ps     +118.6 ps
Hold, FF, sign-off                 +4.7 ps      -            +4.7 ps      +4.7 ps
Router markers                     0            0            0            0
Proof against the patched RTL      -            fails (2)    passes       passes
=================================  ===========  ===========  ===========  ===========

S11: whole sign-off from a clean checkout
-----------------------------------------

S11 started from a fresh clone of commit ff5dc61 beside the specification's
lock, with an empty build folder (a new link under ``/var/cache``), and ran::

    make signoff CONFIG=lucuma_hhd_eco1 SIGNOFF_ARGS=--record THREADS=4

That is release 1.0's synthesis and layout, the patched sources and their
synthesis, the ECO stage, the hand-off set with its view check and scan
order, release 1.0's floorplan check, the project's own checks on the ECO's
build (scan shift, scan order, four-state reset, SLVT share, views, the
proofs against the patched RTL and the proof that release 1.0 differs), and
the whole sign-off command. It took 47 minutes. The verdict line::

    SIGNOFF PASS lucuma_hhd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0's synthesized netlist and routed DEF in that build are byte for
byte S10's, and so is the ECO's DEF to E3's. From the same checkout,
``make finish CONFIG=lucuma_hhd_levels8`` rebuilt release 1.1's synthesized
netlist and routed DEF byte for byte as S8's:

=====================================  ==================================================================
File                                   sha256
=====================================  ==================================================================
1.0 synthesized netlist (S10, S11)     6148b5d6c4875470002419c20eb34ebf22551f70ca58004156852bed2ec84ab6
1.0 routed DEF (S10, S11)              1a0109f0f2f34fd3b7b3c169f10aff1096e0eda90b06b546024a794a9b9c4b30
1.1 synthesized netlist (S8, S11)      df0aaa292b0d740c47cd18d4d91bad277bba46693ed69cf8402240c144e63a94
1.1 routed DEF (S8, S11)               bb357d43a5214cc5a7dac304412edf973ce0777f00af3dae46c83941454ed221
1.0.1 routed DEF (E3, S11)             5ab2af2e6612ba41095c240fe075b2e4efc7a5d70691b042a944ddb50429f876
=====================================  ==================================================================

Lines from the report::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        8 of 8 items passed

The frozen check found 238 cells added, none removed, resized or moved, and
468 nets rerouted, against the goals of 245, 0, 0, 0 and 480. Coverage was
100% of 717 lines and 250 branches. Mutants caught 29 of 30 and 18 of 20, with
the same three survivors as release 1.0 (12, 97 and 98). The draw put no
mutant in the new clear logic. The run ``clear`` was seen to fail on the
released RTL, on an RTL where a clear wins over its cycle's event, and on one
where a clear of DIGESTS also clears EPOCHS.

Worst paths, before (S10, release 1.0) and after (S11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS, functional mode, core clock (slack in ps, start, end)::

    S10  +81.8  export_ready  ->  u_keystore.u_export.export_data[45]$_DFFE_PP_/D
    S10  +82.4  export_ready  ->  u_ingress.s0_half$_SDFFE_PP0P_/D
    S10  +85.2  g_tracker[2].u_tracker.s10_est[0]$_DFF_P_  ->  g_tracker[2].u_tracker.s11_entry_less_equal[15]$_DFF_P_/D
    S10  +86.4  u_estimator.s9_sum[482]$_DFF_P_  ->  g_tracker[3].u_tracker.s10_est[3]$_DFF_P_/D
    S10  +87.8  u_estimator.s8_sum[163]$_DFF_P_  ->  u_estimator.s9_sum[191]$_DFF_P_/D

    S11  +29.4  u_regs.accepted_count[0]$_SDFF_PP0_  ->  u_regs.key_writes[31]$_SDFF_PP0_/D
    S11  +37.6  u_regs.accepted_count[0]$_SDFF_PP0_  ->  u_regs.key_writes[25]$_SDFF_PP0_/D
    S11  +38.0  u_regs.accepted_count[0]$_SDFF_PP0_  ->  u_regs.key_writes[26]$_SDFF_PP0_/D
    S11  +53.6  u_regs.epoch_event$_SDFF_PP0_  ->  u_regs.epochs[31]$_SDFF_PP0_/D
    S11  +55.7  u_regs.accepted_count[0]$_SDFF_PP0_  ->  u_regs.key_writes[30]$_SDFF_PP0_/D

Hold at FF, functional mode, the same five paths in both runs::

    +4.7  u_keystore.g_queue[0].u_queue.g_entry[8].stored[38]$_DFF_P_  ->  u_keystore.g_queue[0].u_queue.g_entry[7].stored[38]$_DFF_P_/SI
    +4.9  g_tracker[3].u_tracker.shadow_entry_valid[5]$_SDFF_PP0_  ->  g_tracker[3].u_tracker.entry_fp[10][15]$_DFFE_PP_/SI
    +5.1  g_tracker[1].u_tracker.entry_est[7][0]$_DFFE_PP_  ->  g_tracker[1].u_tracker.entry_est[2][0]$_DFFE_PP_/SI
    +5.3  g_tracker[3].u_tracker.shadow_entry_fp[15][3]$_DFF_P_  ->  g_tracker[3].u_tracker.entry_fp[2][1]$_DFFE_PP_/SI
    +5.5  g_tracker[1].u_tracker.entry_est[7][30]$_DFFE_PP_  ->  g_tracker[1].u_tracker.entry_est[2][31]$_DFFE_PP_/SI

The statistic counters, whose next state now passes the new gate, are the
five worst setup paths after the ECO. Hold is untouched: the new paths have
at least +26.5 ps on the router's extraction, and no repair was made.

=================================  ==================  ==================
Figure                             S10, release 1.0    S11, release 1.0.1
=================================  ==================  ==================
Setup slack, func, SS              +81.8 ps            +29.4 ps
Setup slack, shift, SS             +135.4 ps           +118.6 ps
Hold slack, FF (both modes)        +4.7 ps             +4.7 ps
Clock skew at SS                   31.1 ps             31.1 ps
Power (workload)                   218.8 mW            218.8 mW
Static drop VDD / VSS              1.49 / 1.44%        1.49 / 1.44%
Synthesized cells                  82,096              81,827
Placed cells (no fill or taps)     98,731              98,969
Cell area                          16,422 um2          16,443 um2
Router markers, DRC markers        0, 0                0, 0
=================================  ==================  ==================

The synthesized cells of 1.0.1 count the resynthesis of the patched RTL,
which sign-off's equivalence check compares with. The layout is release
1.0's with 238 cells added.

S12: release bars
-----------------

S12 ran the sign-off command with the release bars on S11's build, from the
same clone brought to commit 5f76e78, which adds only S11's figures to
``runs/signoff.csv``::

    signoff run signoff/lucuma_hhd_eco1.toml --release -j 4 --out build/eco1/signoff/release

It took 41 minutes. The verdict line::

    SIGNOFF PASS lucuma_hhd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 17 of 17 items against S11's figures. A first attempt
of S12 was killed by the kernel for lack of memory after 20 minutes, while
the landing checks ran beside it, and was repeated alone.

Landing checks
--------------

The landing checks gained an ECO lane, which starts once release 1.0's lane
has routed its database and runs the ECO stage, the GDS, the sign-off
command's routing and slack checks of the ECO's layout, the proofs against
the patched RTL, and the proof that release 1.0's layout differs. The ECO's
lock, design and bench checks run in the function lane. A run from a fresh
clone of commit d975436 with an empty ``HOME``, as ``CI=true bash .ci/run``,
passed all 38 steps and exited with 0 after 1,816 s (30.3 minutes). The first
release run S12 was beside it for its first 13 minutes, until the machine ran
out of memory and killed S12's sign-off process, so these times are somewhat
high:

=====================================  ================  ============
Lane                                   Steps             Time
=====================================  ================  ============
release 1.0 layout                     12                1,815 s
ECO, after release 1.0's 180 s route   5                 902 s
eight-level layout                     12                1,431 s
function checks, all three             9                 1,176 s
=====================================  ================  ============

The ECO's routing and slack checks took 749 s, the two proofs 94 s. CI
leaves the ECO's coverage, mutants, gate-level simulation, constraint
checks, power, drop, DRC and LVS to ``make signoff``. Two whole sign-off runs
side by side, or one beside the landing checks, do not fit in the machine's
48 GB.
