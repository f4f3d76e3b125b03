Lucuma-HHD release 1.4
======================

Release 1.4 is release 1.3.1 with every memory clock gated by its own
enable. Each counter macro's read clock runs only in cycles that read its
bank, its write clock only in cycles that write it, and each key-store
macro's clock only in cycles with its chip enable. On the workload run the
block draws 120.9 mW instead of 236.5 mW, and over the traffic alone
170.5 mW instead of 248.3 mW. The function, registers and reset values are
release 1.3.1's, PARAMS (0x0000_0106) included, and the block drops into
release 1.3.1's place: same outline, pins, supply pins and M8 and M9
straps. It has its own sign-off configuration
(``signoff/lucuma_hhd_lowpower.toml``, with the grade's limits and a
workload power goal of 135 mW), make configuration, build folder
(``build/lowpower``, with ``CONFIG=lucuma_hhd_lowpower`` on every make
target) and run records.

Its layout is built from commit a7b04c8. Run S22, ``make signoff
CONFIG=lucuma_hhd_lowpower SIGNOFF_ARGS=--record`` from a clean checkout of
that commit beside the specification's lock with an empty build folder, gave
"SIGNOFF PASS lucuma_hhd_lowpower: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record", every project check passed on
the same build, and releases 1.0 to 1.3.1 rebuilt byte for byte in it. The
release run S23 on that build gave "SIGNOFF PASS lucuma_hhd_lowpower: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults", with the
record check at 17 of 17.

.. image:: images/gates_lowpower.png
   :width: 600
   :alt: Memory clock gates in green beside the macro clock pins, spare clusters in yellow over the core and in the channels

Release 1.4's 38 memory clock gates and their 20 buffers (green) beside the
macro clock pins, and its 67 spare clusters (yellow), the channels between
the counter macros included, from run S22's layout, drawn by
``scripts/gates_picture.tcl``.

What changes
------------

- ``revisions/lowpower/rtl.patch``, applied after both ECO patches, adds an
  ICGx8DC (``hhd_memory_clock_gate``) on each of the 38 macro clock pins in
  the memory wrappers, enabled by the port's registered enable, with its
  test enable on ``scan_en``. The testbench and model are release 1.3.1's.
- The tree stage makes each gate its macro's leaf, beside its pin, with a
  BUFx12f of its own above each macro's gates, and stops if a macro clock
  pin has any other driver.
- Placement deletes the channel blockages after global placement, so the
  spare clusters now stand in the channels between the counter macros too:
  67 clusters of 30 cells, two BUFx4 among them, 2,010 spares in all.
- The repair on extracted wires keeps 5 ps more hold on the registers
  behind input ports.

Results
-------

The figures are S22's, recorded in ``runs/signoff.csv`` under
``lucuma_hhd_lowpower``, against release 1.3.1's from S20.

================================  ==================  ==========================  ===================
Target                            Specification       Release 1.4 (S22)           Release 1.3.1 (S20)
================================  ==================  ==========================  ===================
Core clock, setup at SS           1.5 GHz (666 ps)    +18.4 ps slack              +34.2 ps
Hold, SS and FF                   not negative        +3.1 ps at FF               +4.5 ps
Shift mode, 100 MHz               met                 setup +122.1 ps at SS       +66.6 ps
Digests per cycle, sustained      1                   1.0                         1.0
Digest to tracker update          at most 15 cycles   13 cycles                   13 cycles
Static IR drop per rail           at most 1.3%        0.42% VDD, 0.42% VSS        0.82%, 0.79%
SLVT share of instances           at most 25%         4.5%                        6.0%
Workload power                    at most 135 mW      120.9 mW                    236.5 mW
Power over the traffic alone      stated              170.5 mW (P2)               248.3 mW (P1)
Energy per digest, traffic        stated              113.6 pJ                    165.3 pJ
Clock insertion, SS / FF          within 10 ps of     286.9 / 174.6 ps            277.1 / 168.2 ps
                                  release 1.3
Outline and pins                  release 1.3's       drop-in check passed        unchanged
Cells, spares among them          stated              103,483, 2,010              101,884, 1,484
================================  ==================  ==========================  ===================

The sign-off's power groups on the workload run:

=============================  ==================  ===================
Group                          Release 1.4 (S22)   Release 1.3.1 (S20)
=============================  ==================  ===================
Macro, with the fixed 31 mW    71.0 mW             187.3 mW
Clock                          14.2 mW             13.0 mW
Sequential                     26.9 mW             26.9 mW
Combinational                  8.8 mW              9.2 mW
Leakage                        2.8 mW              2.8 mW
Memory gates, of the clock     0.28 mW (S22)       none
=============================  ==================  ===================

The memory gates' figure counts the 38 gates by name in S22's instance
power (run record r24). Record r22 gave 0.4 mW for R19, which summed every
ICGx8DC of the layout, register clock gates that repair had sized up among
them.

The traffic figures are the sign-off's power check over the five epochs of
traffic alone, from the first to the last digest of the same workload run
(runs P1 and P2, run record r22). The chip's budget at full load should use
them.

Landing checks
--------------

The landing checks lay out release 1.4 at full size through detailed
routing, in four lanes side by side, and its coverage and mutant checks
have a lane of their own. From a clean checkout of commit 67b0ac3 with an
empty home folder they passed 35 steps in 1,481 s (24.7 minutes, run C6 of
run record r23), at most 20.6 GB in use. Against C5 (27.9 minutes,
26.9 GB) two routed layouts, releases 1.3 and 1.3.1, left CI and one,
release 1.4, came in. The longest lane is release 1.4's layout checks
(1,219 s after its layout).

Contents
--------

===========================  ====================================================
Item                         Where
===========================  ====================================================
Make configuration           ``configs/lucuma_hhd_lowpower.mk``
Revision patch               ``revisions/lowpower/rtl.patch``
Layout settings              ``flow/variants/lowpower.tcl``
Design description           ``designs/lucuma_hhd_lowpower.json``
Sign-off configuration       ``signoff/lucuma_hhd_lowpower.toml``, with
                             ``signoff/lucuma_hhd_lowpower_traffic.toml`` for the
                             traffic window
Hand-off set                 ``make handoff CONFIG=lucuma_hhd_lowpower``
Documents                    design plan (Release 1.4), integration notes
                             (Release 1.4), design review (LP-1 to LP-3), run
                             records r22 and r23
===========================  ====================================================

Known limits
------------

- The power rests on the memories' typical-only views, which charge a fixed
  energy per clock edge. The saving, like every macro figure, is an
  estimate.
- The workload run is half idle. The traffic figure is the one for a chip's
  budget at full load.
- The macro pins arrive 9 to 63 ps before their capture flops at SS, more
  than in release 1.3, and the register insertion delay is 9.8 ps above
  release 1.3's at SS, close to the 10 ps that the drop-in allows.
- Hold at FF is +3.1 ps, below release 1.3.1's +4.5 ps.
- One mutant of the sign-off's draw survives in the gates (a read gate's
  test enable stuck at 1). The testbench cannot see an extra macro clock
  edge, so the project's gate activity probe, which fails on it, stands in.
- The gates' power saving is checked on the one workload run. A gate
  enabled by a wider condition than its own enable is caught only by the
  power goal, as the hand-made fault on the rows' valid flags showed.
- The limits of release 1.3 hold: typical-only macro views, sampled DRC, LVS
  without device extraction, no test patterns, three surviving mutants.
