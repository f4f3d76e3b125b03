Lucuma-HHD release 1.1
======================

Release 1.1 is the eight-level derivative of the flat block ``lucuma_hhd`` on
ASAP7 with the new memory release: eight sketch levels, eight top-16 trackers
and the 26 macros that the specification plans, 24 two-port 64x64 counter
macros and two single-port 256x64 key-store macros. It is built from the same
RTL as release 1.0, with the level count set to eight by its own design
description, and has its own outline, sign-off configuration
(``signoff/lucuma_hhd_levels8.toml``, with the specification's limits for
eight levels), build folder (``build/levels8``, with
``CONFIG=lucuma_hhd_levels8`` on every make target) and run records.

Its layout is built from commit c5b9baf. Run S8, a whole run of the sign-off
command from a clean checkout of that commit with an empty build folder
(``make signoff CONFIG=lucuma_hhd_levels8``), gave SIGNOFF PASS with 28
checks passed, and the release run S9 on the same build gave SIGNOFF PASS
with the release bars and nothing open. The project's own checks passed on
the same build. The figures below are S8's, recorded in ``runs/signoff.csv``
under ``lucuma_hhd_levels8``.

.. image:: images/layout_levels8.png
   :width: 600
   :alt: Routed layout of the eight-level derivative: twelve macro columns along the north edge

The routed layout of run S8, drawn by ``scripts/layout_picture.tcl``.

Release 1.0 stays as it was. Its synthesized netlist and routed layout are
byte for byte those of its release commit, and run S10 rebuilt and signed it
off again from a clean checkout (run record r14).

What it adds
------------

- The level count is one define of the RTL package, set by each
  configuration's design description. The model and the testbenches follow it,
  and the testbench fails when the PARAMS register differs from the model.
- The eight-level outline, frozen by the plan's rule in the derivative's
  floorplan settings (a die of 258.012 x 163.08 um and a core of
  253.692 x 158.76 um), with its floorplan: twelve macro columns in two
  tiers and counter channels of 25.56 um.
- A hold repair allowance of 4 ps for the derivative, from its first
  sign-off reading (run record r12).
- Landing checks for both configurations, in three lanes side by side
  (24 minutes from a clean checkout, run record r14).
- The interface specification, design plan and integration notes for both
  level counts, with the chip's share of the IR drop at eight levels.

Contents
--------

===========================  ====================================================
Item                         Where
===========================  ====================================================
RTL and testbench            ``rtl/``, ``tb/``, ``model/``
Design description           ``designs/lucuma_hhd_levels8.json``
Constraints by mode          ``constraints/func.sdc``, ``constraints/shift.sdc``
Floorplan settings           ``flow/variants/levels8.tcl`` with ``flow/``
Sign-off configuration       ``signoff/lucuma_hhd_levels8.toml``
Hand-off set                 ``make handoff CONFIG=lucuma_hhd_levels8``: GDS,
                             routed netlist, SPEF and Liberty for slow, typical
                             and fast, SDC, LEF, scan chain order
Documents                    design plan, interface specification, integration
                             notes, design review, run records r12 to r14
===========================  ====================================================

Results
-------

=================================  ====================  =======================
Target                             Specification         Release 1.1 (run S8)
=================================  ====================  =======================
Core clock, setup at SS            735 ps                +56.6 ps slack
Hold at FF                         not negative          +3.4 ps slack
Scan shift, setup at SS            10 ns                 +128.0 ps slack
Digests per cycle, sustained       1                     1.0
Digest to tracker update           at most 15 cycles     13 cycles
Static IR drop, VDD / VSS          at most 3%            1.38% / 1.45%
SLVT share                         at most 25%           3.2%
Aspect ratio, utilization          1.6:1, 63%            1.60:1, 62.8%
Signal layers                      M1 to M7              M2 to M7
Synthesized cells                  at most 202,000       102,270
Macros                             26                    24 + 2
Die                                frozen outline        258.012 x 163.08 um
=================================  ====================  =======================

Known limits
------------

- The SRAM macros have typical-only views. Timing through them carries a 10%
  derate, and every timing and power figure through them is an estimate.
- Hold at FF passes by 3.4 ps on the block's own parasitics, on the digest
  input ``digest_key[59]``. The layout read this path 9.9 ps better than
  sign-off because its SDC took a late reference register for the port
  budgets, not because of extraction (run record r15). It was not measured
  with the block timed flat in a parent. The integration notes give the hold
  that a parent must provide at the digest port.
- DRC ran the flow's KLayout deck on 89 of the die's 442 windows, which the
  sign-off command samples, and 103,822 markers in 13 rules that stock blocks
  break too were not judged. LVS traced metal and vias to the cells' pins
  without device extraction, because the kit has no sign-off decks.
- No test patterns were generated, so fault coverage is not known.
- Mutants 12, 97 and 98 survive at eight levels as at six (design plan,
  Weaknesses).
- The counter macros' Liberty power is counted, and the specified 1.5 mW a
  macro is added on top. If the specification meant 1.5 mW in total, the drop
  figures are high.
