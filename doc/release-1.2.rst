Lucuma-HHD release 1.2
======================

Release 1.2 is the 1.5 GHz speed grade of release 1.0.1, for pipelines
clocked at 666 ps. Its function is release 1.0.1's: six levels, 18 counter
macros and two key-store macros, and the statistics clear. Its RTL is
``rtl/`` with the patches of ``eco/eco1``, as in release 1.0.1, but
synthesized afresh at 666 ps and laid out anew in release 1.0.1's outline,
with every signal pin and supply pin where release 1.0.1 has it, so that the
grade takes release 1.0.1's place in the chip floorplan. It has its own
sign-off configuration (``signoff/lucuma_hhd_1500.toml``) with the
specification's limits for the grade, mode files, flow settings, build folder
(``build/grade1500``, with ``CONFIG=lucuma_hhd_1500`` on every make target)
and run records.

Its layout is built from commit f86a7c9. Run S14, ``make signoff
CONFIG=lucuma_hhd_1500 SIGNOFF_ARGS=--record`` from a clean checkout of that
commit with an empty build folder, gave "SIGNOFF PASS lucuma_hhd_1500: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record",
and the release run S15 (``--release``) on the same build gave "SIGNOFF PASS
lucuma_hhd_1500: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults", with the record check at 17 of 17 and nothing of the
sign-off command's open. The project's own checks passed on the same build
but the view check, which finds one arc of the slow Liberty model 9.2 ps
pessimistic (Known limits, run record r17). That item stands open in
``signoff/pending``, so the release is not signed off by the project's own
definition (run record r18), and the chip team gets the hand-off set with
the arc named in the integration notes. Releases 1.0, 1.0.1 and 1.1
rebuild their synthesized netlists and routed DEFs byte for byte from the
same checkout (run record r18). Runs S16 and S17 repeated the sign-off and
the release run from commit 72f96b2, with the same verdicts, figures and
hashes (run record r18).

.. image:: images/layout_1500.png
   :width: 600
   :alt: Routed layout of the 1.5 GHz grade: release 1.0.1's macro band and pins

The routed layout of run S14, drawn by ``scripts/layout_picture.tcl``.

What changes
------------

- The core period is 666 ps. The clock, the reset-pin bound and the
  register-port crossing bounds take it from one definition in the
  constraints, and the grade's mode files set it.
- The port budgets keep their absolute values, so the block's side of each
  core port has 69 ps less than in release 1.0.1.
- The grid below M8 has M5, M6 and M7 straps twice as dense, and the counter
  macros' M7 straps too, so that the block keeps its 1.3% share of the drop
  at the grade's power. M8 and M9 are unchanged.
- The clock tree, the placement and the cell mix are new. The timing repair
  uses SLVT on 8.3% of the instances.
- The landing checks have two lanes for the grade. To keep them within
  the machine's memory, release 1.1's slack and routing checks moved from CI
  to ``make signoff`` (run record r18).

What stays
----------

The ports, the register map, the pin order and every pin's layer and
rectangle, the die, the supply pins and the M8 and M9 straps are release
1.0.1's. The grade's LEF is compared with release 1.0.1's on every build. The
interface specification applies unchanged, with the core clock at 1.5 GHz.

Results
-------

The figures are S14's, recorded in ``runs/signoff.csv`` under
``lucuma_hhd_1500``, against release 1.0.1's from S11.

================================  ==================  ==========================  ==================
Target                            Specification       Release 1.2 (S14)           Release 1.0.1
================================  ==================  ==========================  ==================
Core clock, setup at SS           1.5 GHz (666 ps)    +27.4 ps slack              735 ps, +29.4 ps
Hold, SS and FF                   not negative        +4.5 ps at FF               +4.7 ps
Shift mode, 100 MHz               met                 setup +110.8 ps at SS       +118.6 ps
Digests per cycle, sustained      1                   1.0                         1.0
Digest to tracker update          at most 15 cycles   13 cycles                   13 cycles
Static IR drop per rail           at most 1.3%        0.76% VDD, 0.77% VSS        1.49%, 1.44%
SLVT share of instances           at most 25%         8.3%                        3.0%
Workload power                    about 241.5 mW      237.7 mW                    218.8 mW
Clock insertion, SS / FF          stated              280.2 / 169.0 ps            253.4 / 154.2 ps
Outline and pins                  release 1.0.1's     equal (LEF compared)        232.31 x 146.88 um
Synthesized cells                 about 84,000        82,899                      81,827
================================  ==================  ==========================  ==================

The insertion delay is the mean clock arrival at the registers. The chip is
retimed at 1.5 GHz with the grade's views in any case, and the integration
notes give what it must verify again, with the sum of the block's drop and
the chip grid's (about 2.4% per rail at 237.7 mW).

Contents
--------

===========================  ====================================================
Item                         Where
===========================  ====================================================
Make configuration           ``configs/lucuma_hhd_1500.mk``
Mode files                   ``constraints/func_1500.sdc``, ``shift_1500.sdc``,
                             ``period_1500.sdc``
Flow settings                ``flow/variants/grade1500.tcl``
Design description           ``designs/lucuma_hhd_eco1.json`` (release 1.0.1's)
Sign-off configuration       ``signoff/lucuma_hhd_1500.toml``
Hand-off set                 ``make handoff CONFIG=lucuma_hhd_1500``
Documents                    design plan (Release 1.2), integration notes
                             (Release 1.2), design review (SG-1 to SG-4), run
                             records r17 and r18
===========================  ====================================================

Known limits
------------

- The slow Liberty model's ``export_ready`` setup arc is 9.2 ps more
  pessimistic than the block, over the view check's 2 ps tolerance. The
  router's model writer times one export flop, whose data select takes the
  load enable in both polarities, more pessimistically than the block's own
  timing. Swapping the cells of that flop's cone in place narrowed the
  difference to 5.9 ps at best (run record r18), so the layout was not
  changed for it. The item stands in ``signoff/pending``, and the integration
  notes tell the chip team. Every other port agrees within 1.3 ps.
- The mean clock arrival at the registers is 26.8 ps later at SS than release
  1.0.1's, and 14.8 ps later at FF. The chip's tree must be balanced to the
  grade's views again.
- The limits of release 1.0 hold: typical-only macro views, so timing and
  power through the macros are estimates; sampled DRC; LVS without device
  extraction; no test patterns.
