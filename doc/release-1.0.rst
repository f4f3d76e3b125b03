Lucuma-HHD release 1.0
======================

Release 1.0 is the signed-off flat block ``lucuma_hhd`` at six sketch levels on
ASAP7 with the new memory release, built from commit 9b05aeb. Run S4, a whole
run of the sign-off command from a clean checkout of that commit with an
empty build folder (``make signoff``), gave SIGNOFF PASS with 28 checks
passed, and the release run S5 (``--release``) on the same build gave
SIGNOFF PASS with the release bars and nothing open. The project's own checks
passed on the same build: floorplan, scan shift through all chains, scan
order, four-state reset, SLVT share, hand-off views, and equivalence of the
synthesized and routed netlists with the RTL. The figures below are S4's,
recorded in ``runs/signoff.csv`` under ``lucuma_hhd``.

.. image:: images/layout.png
   :width: 600
   :alt: Routed layout: counter macros along the north edge, key-store pair in the south-east

The routed layout of run S4, drawn by ``scripts/layout_picture.tcl``.

Later commits change only documents and run records, so ``make signoff`` on a
clean checkout of the release rebuilds the same layout and figures: runs S6
and S7 did so at commit 4d045ad on another machine (run record r11). The
eight-level derivative's commits changed shared RTL and scripts without
moving release 1.0's netlist or layout. Run S10, ``make signoff`` from a
clean checkout of commit c5b9baf, rebuilt the same synthesized netlist and
routed DEF byte for byte and gave SIGNOFF PASS with every recorded figure
equal to S4's (run record r14).

The outline is frozen with the RTL in the floorplan settings: a die of
232.31 x 146.88 um and a core of 227.99 x 142.56 um (1.60:1).

Contents
--------

===========================  ====================================================
Item                         Where
===========================  ====================================================
RTL and testbench            ``rtl/``, ``tb/``, ``model/``
Constraints by mode          ``constraints/func.sdc``, ``constraints/shift.sdc``
Kit set-up, synthesis,       ``scripts/kit_setup.sh``, ``tools/``, ``flow/``
layout and ECO scripts
Sign-off configuration       ``signoff/``
Hand-off set                 ``make handoff``: GDS, routed netlist, SPEF and
                             Liberty for slow, typical and fast, SDC, LEF,
                             scan chain order
Documents                    design plan, interface specification, integration
                             notes, design review, run records
===========================  ====================================================

Results
-------

=================================  ====================  =======================
Target                             Specification         Release (run S4)
=================================  ====================  =======================
Core clock, setup at SS            735 ps                +81.8 ps slack
Hold at FF                         not negative          +4.7 ps slack
Scan shift, setup at SS            10 ns                 +135.4 ps slack
Digests per cycle, sustained       1                     1.0
Digest to tracker update           at most 15 cycles     13 cycles
Static IR drop, VDD / VSS          at most 3%            1.49% / 1.44%
SLVT share                         at most 25%           3.0%
Aspect ratio                       near 1.6:1            1.60:1
Starting utilization               63%                   62.8%
Signal layers                      M1 to M7              M2 to M7
Synthesized cells                  about 84,000          82,096
Macros                             20 at six levels      18 + 2
Die                                frozen outline        232.31 x 146.88 um
=================================  ====================  =======================

Known limits
------------

- The SRAM macros have typical-only views. Timing through them carries a 10%
  derate, and every timing and power figure through them is an estimate.
- The counter macros' Liberty views already carry 7.33 mW of internal power
  each at 1.36 GHz, and the IR analysis adds the specified 1.5 mW on top. If
  the specification meant 1.5 mW in total, the drop figures are high.
- DRC ran the flow's KLayout deck on the windows that the sign-off command
  samples on a die of this size, not on the whole die. LVS traced metal and
  vias to the cells' pins without device extraction, because the kit has no
  sign-off decks.
- No test patterns were generated, so fault coverage is not known. Scan is
  checked by shifting a pattern through all 16 chains of the routed netlist.
- The block has six levels and 20 macros, not the planned eight and 26,
  because six come nearest the planned 84,000 cells (integration notes,
  Sizing).
- Hold at FF passes by 4.7 ps. The flow's repair allows for the gap
  between its own extraction and sign-off's, which was up to 4.5 ps at macro
  inputs. A changed layout needs that repair again. The margin was not
  measured with the block timed flat inside a chip, where internal hold can
  read a few picoseconds worse (integration notes, Open items).
- The Liberty models hold only with propagated clocks in the parent, and they
  cannot express the block's ``-ignore_clock_latency`` bounds on the reset
  pins and ``scan_en``. Their check covers the budgeted ports at slow and fast.
- Three mutants survive, and some behaviour cannot be seen at the ports (design
  plan, Weaknesses).
- The ECO stage (``make eco``) is the starting point of a later ECO. No ECO was
  needed, and sign-off does not read its output.
