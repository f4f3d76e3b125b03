S5: release 1.0 sign-off
========================

S5 ran the sign-off command with the release bars on the build of S4, in the
same clean clone at commit 8fa0149, which adds the record of S4
(``runs/signoff.csv``) and brings the plan up to date. The commits after
9b05aeb change no input of synthesis, layout or the checks, so the build was
not redone. The
command was::

    signoff run signoff/lucuma_hhd.toml --release -j 4 --out build/signoff/release

At a release every check runs, nothing may stand on the pending list, the
mutant bars count the design's own testbench alone, and the main figures must
lie within 2% of the recorded ones. The verdict line::

    SIGNOFF PASS lucuma_hhd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines from the report::

    PASS  lock         2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed

The figures equal S4's. The release notes give the contents and known limits
of the release.
