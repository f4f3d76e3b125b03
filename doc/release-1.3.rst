Lucuma-HHD release 1.3
======================

Release 1.3 is release 1.2 with spare cells: 53 clusters of 28 LVT cells and
two tie cells on a 20 um grid, 1,484 cells, 1.5% of the placed cells, so
that a late fix can be made in the metal and via masks alone. Its function
is release 1.2's and 1.0.1's: six levels, 18 counter macros and two
key-store macros, and the statistics clear, at 666 ps. Its RTL is ``rtl/``
with the patches of ``eco/eco1``, laid out anew in release 1.2's outline and
pins. It has its own sign-off configuration
(``signoff/lucuma_hhd_spares.toml``), with the grade's limits, make
configuration, flow settings, build folder (``build/spares``, with
``CONFIG=lucuma_hhd_spares`` on every make target) and run records.

Its layout is built from commit 026faf8. Run S18, ``make signoff
CONFIG=lucuma_hhd_spares SIGNOFF_ARGS=--record`` from a clean checkout of
that commit with an empty build folder, gave "SIGNOFF PASS
lucuma_hhd_spares: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record", and every project check passed on the
same build, the view check among them. Its checkout stood apart from the
specification's lock, so the lock check had nothing to compare. The release
run S19 (``--release``) on the same build, beside the specification's lock,
gave "SIGNOFF PASS lucuma_hhd_spares: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults", with the lock check at 2 of 2 and the
record check at 17 of 17. Nothing is open. Releases 1.0, 1.0.1, 1.1 and 1.2
rebuilt their synthesized netlists, routed DEFs and release 1.0.1's LEF
byte for byte in the same checkout (``make check-releases``, run record
r21).

.. image:: images/layout_spares.png
   :width: 600
   :alt: Spare clusters, in green, on a 20 um grid around the macros; the register unit in yellow

The spare cells of run S18's layout, drawn by ``scripts/eco_picture.tcl``
(``make pictures``), with the register unit in yellow.

What changes
------------

- A spare stage places the clusters after global placement, outside the
  macro halos and the channel blockages between the counter macros. Each
  cluster holds four INVx1, two BUFx2, four each of NAND2x1 and NOR2x1, two
  each of AO21x1, OA21x2, AO22x1, OA22x2 and XOR2x1, two SDFHx1 and one
  TIELO and one TIEHI. Every input is tied low and every output is open.
- The 106 spare flops are sinks of the core clock tree and stay outside the
  16 scan chains. The scan order list names them.
- The export data registers load through nine clock gates, so the slow
  Liberty model times ``export_ready`` as the block does. The view check,
  which failed on release 1.2 by 9.2 ps, passes within 0.05 ps.
- One BUFx12f between the clock port and the tree's root buffer holds the
  insertion delay within 10 ps of release 1.2's at SS and FF.
- The landing checks lay out releases 1.3 and 1.3.1, and the released
  layouts moved from CI to ``make signoff``, which compares them with their
  recorded hashes.

What stays
----------

The ports, the register map, the pin order and every pin's layer and
rectangle, the die, the supply pins, the M8 and M9 straps and the grid below
M8 are release 1.2's, and the LEF is compared with release 1.2's on every
build. The interface specification applies unchanged.

Results
-------

The figures are S18's, recorded in ``runs/signoff.csv`` under
``lucuma_hhd_spares``, against release 1.2's from S14.

================================  ==================  ==========================  ==================
Target                            Specification       Release 1.3 (S18)           Release 1.2 (S14)
================================  ==================  ==========================  ==================
Core clock, setup at SS           1.5 GHz (666 ps)    +34.2 ps slack              +27.4 ps
Hold, SS and FF                   not negative        +4.5 ps at FF               +4.5 ps
Shift mode, 100 MHz               met                 setup +95.4 ps at SS        +110.8 ps
Digests per cycle, sustained      1                   1.0                         1.0
Digest to tracker update          at most 15 cycles   13 cycles                   13 cycles
Static IR drop per rail           at most 1.3%        0.82% VDD, 0.79% VSS        0.76%, 0.77%
SLVT share of instances           at most 25%         6.0%                        8.3%
Workload power                    at most 245 mW      236.5 mW                    237.7 mW
Clock insertion, SS / FF          within 10 ps of     277.1 / 168.2 ps            280.2 / 169.0 ps
                                  release 1.2
Outline and pins                  release 1.2's       equal (LEF compared)        232.31 x 146.88 um
Synthesized cells                 about 84,000        82,504                      82,899
Placed cells, spares              about 2% spares     101,884, 1,484 spares       101,520, none
================================  ==================  ==========================  ==================

Contents
--------

===========================  ====================================================
Item                         Where
===========================  ====================================================
Make configuration           ``configs/lucuma_hhd_spares.mk``
Spare stage, settings        ``flow/spares.tcl``, ``flow/variants/spares.tcl``
Mode files                   the grade's, ``constraints/func_1500.sdc`` and
                             ``shift_1500.sdc``
Design description           ``designs/lucuma_hhd_eco1.json`` (release 1.0.1's)
Sign-off configuration       ``signoff/lucuma_hhd_spares.toml``
Hand-off set                 ``make handoff CONFIG=lucuma_hhd_spares``
Documents                    design plan (Release 1.3), integration notes
                             (Release 1.3), design review (MO-1 to MO-6), run
                             records r19 and r21
===========================  ====================================================

Known limits
------------

- The channels between the counter macros hold no clusters, because the
  legalizer keeps new cells out of their blockages. A fix there reaches the
  clusters beside the macro band.
- A spare flop that a fix uses must be stitched into a chain in metal or
  listed as unscanned.
- The insertion delay rests on one root buffer chosen from trial layouts. A
  new tree must be measured again against release 1.2's.
- The limits of release 1.0 hold: typical-only macro views, so timing and
  power through the macros are estimates; sampled DRC; LVS without device
  extraction; no test patterns; mutants 12, 97 and 98 survive.
