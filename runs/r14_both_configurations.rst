S10 and the landing checks: both configurations from one commit
==================================================================

S10: release 1.0 after the derivative
-------------------------------------

The derivative changed shared files: the RTL package and the top (the level
count became a define), the Makefile, the synthesis script and the flow's
settings (a derivative's settings file is sourced when one is given). None
of this may move release 1.0's netlist or layout. Before the change we built
release 1.0 to GDS from its last commit, 5046afe, and after it from commit
c5b9baf, the commit of the derivative's sign-off run S8. The synthesized
netlist, the placed DEF and the routed DEF were equal byte for byte. Only the
GDS differed, in its time stamp.

S10 then ran ``make signoff THREADS=4`` for release 1.0 from a fresh clone of
c5b9baf with an empty build folder, so that both configurations are signed
off from one commit. It took 37 minutes. The verdict line::

    SIGNOFF PASS lucuma_hhd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 17 of 17 items, and every figure equals S4's:
setup +81.8 ps at SS, hold +4.7 ps at FF, 82,096 synthesized cells,
218.78 mW, 16,422 um2 of cells. The project's own checks passed on the same
build, now with ``check-levels-fails``, in which the testbench fails on a top
fixed at eight levels.

Landing checks
--------------

The landing checks now run both configurations. The first arrangement had two
lanes, one for the layout of both configurations in turn and one for the
function checks. A run from a fresh clone (commit 08f9fd2) was stopped once
release 1.0's lane was measured, because the layout lane alone would have
taken about 57 minutes:

=====================================  ================  =================
Step                                   Release 1.0       Eight levels
=====================================  ================  =================
flow to routing, GDS                   113 s             about 300 s (R13)
early sign-off on the placed design    146 s             -
routed-layout sign-off checks          900 s             1,437 s (R12)
own checks without equivalence         25 s              -
function checks (-j 6)                 300 s             376 s
=====================================  ================  =================

The constrained, exceptions and sdc checks take most of the routed-layout
time. R12's figure is for eleven checks at four threads with other runs
beside it, and its constrained, exceptions and sdc checks ended last, at
about 24 minutes. Commit e9eefea
gives each configuration its own layout lane beside the function lane. The
derivative's lane runs the routed-layout checks for macros, supplies, routing
and slack, and takes constrained, exceptions and sdc from its early run on
the placed design, which has its scan chains stitched.

The run of record started from a fresh clone of e9eefea beside the
specification's lock, with an empty build folder and an empty ``HOME``, as
``CI=true bash .ci/run``. It passed all 32 steps and exited with 0 after
1,430 s (23.8 minutes):

=====================================  ================  =================
Lane                                   Steps             Time
=====================================  ================  =================
release 1.0 layout                     12                1,430 s
eight-level layout                     12                1,107 s
function checks, both                  8                 786 s
=====================================  ================  =================

Release 1.0's routed-layout checks (1,065 s) are the longest step. At eight
levels the flow to GDS took 164 s, the early run 190 s and the routed-layout
checks for macros, supplies, routing and slack 608 s. The function checks
took 354 s at six levels and 430 s at eight.

Not run in the landing checks: DRC, LVS, power and drop, gate-level
simulation, and the hand-off views. Those run in ``make signoff``.
