S6, S7: release 1.0 rebuilt on another machine
==============================================

Release 1.0 was rebuilt from nothing on a newly installed machine, to show
that the committed files alone give the signed-off block. S6 is a fresh clone
of main at commit 4d045ad, the release commit, with an empty build folder (a
new link under ``/var/cache``), and the command of the build table::

    make signoff THREADS=4

It ran synthesis, every layout stage at the pinned eight threads, the
hand-off set with its view check and scan order, the floorplan check, the
project's own checks and the whole sign-off command, and was not recorded.
Its verdict line::

    SIGNOFF PASS lucuma_hhd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check, which compares the figures with ``runs/signoff.csv``,
counts among the 29 and passed 17 of 17 items. S7 then ran the release bars on
S6's build::

    signoff run signoff/lucuma_hhd.toml --release -j 4 --out build/signoff/release

and gave the same verdict line. The sign-off command's version was 1.6d.

Figures
-------

Every recorded figure of S6 equals S4's to the digits that the sign-off
command prints::

    setup_slack_ns=0.081756 hold_slack_ns=0.004705 synth_cells=82096
    cell_area_um2=16422 wire_length_um=6.6032e+05 power_mw=218.78
    timed_endpoints=98126 exceptions=8 excepted_endpoints=2936

The layout stages gave the figures of S4's log: the final stage reported
setup +73.3 ps at slow, hold +5.1 ps at fast, 98,731 cells without taps and
fill and 2,990 SLVT cells (3.0%). The floorplan check gave the frozen outline
and 62.8% utilization at placement start, the scan shift passed through all
16 chains, the scan order listed 23,673 records, the four-state reset passed
in both reset orders on the RTL and the netlist, both equivalence proofs
passed, and the largest difference between the Liberty models' port slacks
and the flat block's was 0.61 ps (``export_data`` hold at fast), as in S4.
Each check's run on its bad input failed as intended.

The worst setup and hold paths are therefore those listed for S4 in record
r09; they were not listed again.

CI
--

``.ci/run`` ran from another fresh clone of 4d045ad with an empty ``HOME``
and an empty build folder, and ended with exit code 0 after 24 minutes.
