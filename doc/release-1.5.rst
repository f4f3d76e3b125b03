Lucuma-HHD release 1.5
======================

Release 1.5 is release 1.4's function at four levels, a smaller block for
pipelines that need the heavy hitters of four levels only. It has 12
counter macros and the two key-store macros, 26 memory clock gates, and an
outline of its own, 203.904 x 129.06 um (26,315.9 um2), derived from its first
synthesis by release 1.0's rule. It meets the 1.5 GHz grade's targets and
draws 81.7 mW on the workload run, 124.1 mW over the traffic alone. PARAMS
reads 0x0000_0104, the epoch lengths reset to 2^18 cycles, a write to a
statistic clears it, and every memory clock pin is gated by its own enable,
as in release 1.4. The block has its own sign-off configuration
(``signoff/lucuma_hhd_levels4.toml``, with the grade's limits, a cell
ceiling of 124,000 and a workload power goal of 90 mW), make configuration,
build folder (``build/levels4``, with ``CONFIG=lucuma_hhd_levels4`` on every
make target) and run records.

Its layout is built from commit f51fae0. Run S25, ``make signoff
CONFIG=lucuma_hhd_levels4 SIGNOFF_ARGS=--record`` from a clean checkout of
that commit beside the specification's lock with an empty build folder, gave
"SIGNOFF PASS lucuma_hhd_levels4: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record", every project check passed on the same build, and releases 1.0
to 1.4 rebuilt byte for byte in it. The release run S26 on that build gave
"SIGNOFF PASS lucuma_hhd_levels4: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults", with the record check at 17 of 17. Run S24, the same on commit 4077051, had given the same verdict
and the same layout byte for byte, but its own-check aggregate had left out
the key-store word probe (run record r25).

.. image:: images/layout_levels4.png
   :width: 600
   :alt: Routed layout of release 1.5: three mirrored pairs of counter macros along the north edge, key-store pair in the south-east

Release 1.5's layout from run S24, drawn by ``make pictures``: the three
mirrored pairs of counter macros in two tiers along the north edge, the
key-store pair at the east end of the export pins, and the cells coloured by
unit.

Contents
--------

===========================  ====================================================
Item                         Where
===========================  ====================================================
Make configuration           ``configs/lucuma_hhd_levels4.mk``
Sources                      ``rtl/``, ``model/`` and ``tb/`` with the patches of
                             ``eco/eco1``, ``eco/eco2``, ``revisions/lowpower``
                             and ``revisions/levels4`` (testbench only), at
                             ``HHD_LEVELS`` = 4
Layout settings              ``flow/variants/levels4.tcl``, which reads release
                             1.4's and freezes the outline
Design description           ``designs/lucuma_hhd_levels4.json``
Sign-off configuration       ``signoff/lucuma_hhd_levels4.toml``, with
                             ``signoff/lucuma_hhd_levels4_traffic.toml`` for the
                             traffic window
Hand-off set                 ``make handoff CONFIG=lucuma_hhd_levels4`` into
                             ``build/levels4/handoff``: GDS, netlist, SPEF and
                             Liberty views at three corners, LEF, SDC, scan order
Documents                    design plan (Release 1.5), integration notes
                             (Release 1.5), design review (L4-1 to L4-4), run
                             records r24 and r25
===========================  ====================================================

Outline and pins
----------------

=========================  ===========================================================
Item                       Release 1.5
=========================  ===========================================================
Die                        203.904 x 129.06 um, 26,315.9 um2, frozen
Core                       (2.16, 2.16) to (201.744, 126.9) um, 462 rows
Counter macros             y = 70.80 to 126.88 um, three mirrored pairs, row 0 west,
                           channels of 49.81 um
Key-store macros           x = 148.86 to 201.74 um, y = 12.96 to 54.96 um
South edge, M5             ``digest_valid``, ``digest_key[0..103]`` from x = 4.6 um
                           (0.91 um apart); ``export_valid``, ``export_data[0..127]``,
                           ``export_ready`` from x = 104.3 um (0.74 um apart)
West edge, M4              register port, resets, clocks, scan, south to north from
                           y = 4.4 um (0.55 um apart); ``clk`` at y = 47.3 um
Supply pins                18 VDD and 19 VSS straps on M9
Signal layers              M2 to M7
=========================  ===========================================================

Results
-------

The figures are S24's and S25's, recorded in ``runs/signoff.csv`` under
``lucuma_hhd_levels4``, against release 1.4's from S22.

================================  ==================  ==========================  ===================
Target                            Specification       Release 1.5 (S25)           Release 1.4 (S22)
================================  ==================  ==========================  ===================
Core clock, setup at SS           1.5 GHz (666 ps)    +45.9 ps slack              +18.4 ps
Hold at SS and FF                 not negative        +15.1 ps at SS,             +3.1 ps at FF
                                                      +5.1 ps at FF
Shift mode, 100 MHz               met                 setup +107.5 ps at SS       +122.1 ps
Digests per cycle, sustained      1                   1.0                         1.0
Digest to tracker update          at most 15 cycles   13 cycles                   13 cycles
Static IR drop per rail           at most 1.3%        0.28% VDD, 0.30% VSS        0.42%, 0.42%
SLVT share of instances           at most 25%         3.0%                        4.5%
Workload power                    at most 90 mW       81.7 mW                     120.9 mW
Power over the traffic alone      stated              124.1 mW (P3)               170.5 mW (P2)
Energy per digest, traffic        stated              82.6 pJ                     113.6 pJ
Clock arrival at registers,       stated              251.4 / 150.6 ps            286.9 / 174.6 ps
SS / FF
Clock skew, port-register skew    port skew at most   43.1 ps, 16.5 ps at SS      47.4, 22.4 ps
                                  33.3 ps             and 15.9 ps at FF
Synthesized cells                 at most 124,000     63,151                      82,284
Cells of the layout, spares       stated              78,540, 1,590               103,483, 2,010
Coverage, lines and branches      at least 90%        100%, 100%                  100%, 100%
Mutants, all and control          26 of 30, 14 of 20  29 of 30, 18 of 20          28 of 30, 18 of 20
================================  ==================  ==========================  ===================

The sign-off's power groups on the workload run, with the memories split out
of the macro group by ``scripts/power_groups.py``:

=============================  ==================  ===================
Group                          Release 1.5 (S24)   Release 1.4 (S22)
=============================  ==================  ===================
Counter macros                 20.9 mW (12)        38.3 mW (18)
Key-store macros               1.5 mW              1.7 mW
Fixed macro power              22.0 mW             31.0 mW
Macro group in all             44.4 mW             71.0 mW
Clock                          11.1 mW             14.2 mW
Sequential                     20.0 mW             26.9 mW
Combinational                  6.2 mW              8.8 mW
Leakage                        2.0 mW              2.8 mW
Memory gates, of the clock     0.16 mW (26)        0.28 mW (38)
=============================  ==================  ===================

The counter gates moved onto the rows' valid flags drew 101.0 mW in the
sign-off's power check, against the goal of 90 mW, and the gate activity
probe failed on the same fault at all 24 counter macro pins.

.. image:: images/units_levels4.png
   :width: 600
   :alt: Cells of release 1.5 coloured by unit

The cells of S24's layout by unit: the estimator under row 1, the trackers
beneath it, the hash and input at the west above the digest pins, the key
store and export at the east.

Landing checks
--------------

The landing checks lay out release 1.5 at full size through detailed
routing, in five lanes side by side, and run the function checks of every
configuration, with coverage and mutants for releases 1.0, 1.1, 1.4 and 1.5.
From a clean checkout of commit f51fae0 with an empty home folder they passed
39 steps in 1,597 s (26.6 minutes, run C7 of run record r25). The machine
held at most 34.1 GB in use, with the release run S26 beside it. Against C6
(24.7 minutes, 20.6 GB alone) releases 1.0 and 1.0.1 are no longer routed,
release 1.4's layout left, and release 1.5's layout and its probes came in.
The longest lane is release 1.5's layout checks (1,378 s after its
layout).

Known limits
------------

- Macro timing and power rest on the memories' typical-only views, which
  charge a fixed energy per clock edge, so every macro figure is an
  estimate.
- The workload run's epochs are the floor, so digests are valid in 40% of
  its cycles. The traffic figure, 124.1 mW, is the one for a chip's budget at
  full load.
- The released testbench's clear run hangs at four levels, because it waits
  for 400 cycles left in an epoch that the export leaves at most about 360
  of (``make bench-released-clear``). Release 1.5's testbench patch shortens
  that wait at four levels only.
- The key store's words with address bit 6 set are never used. A probe
  checks that in every bench run; the sign-off's benches do not.
- The three mutants that survive in every release survive here too. The
  first (a register gate on the inverted clock) is caught by an own probe
  outside the sign-off's benches.
- The limits of release 1.4 hold: sampled DRC, LVS without device
  extraction, no test patterns.
