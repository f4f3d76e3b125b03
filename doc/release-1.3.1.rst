Lucuma-HHD release 1.3.1
========================

Release 1.3.1 is a metal-only ECO on release 1.3. After a core reset both
epoch lengths (EPOCH_LENGTH and EPOCH_ACTIVE) are 262,144 cycles, 2^18 or
175 us at 1.5 GHz, instead of 1,048,576, and PARAMS bits 15:8 read the metal
revision, 1, where every earlier release reads 0. A write of EPOCH_LENGTH and
its floor work as before (interface specification, Registers). The change is
made in the masks of M1 to M7 and their vias alone: it uses 13 of release
1.3's spare cells and re-straps their ties, and every cell of release 1.3
keeps its master, place and orientation. It has its own sign-off
configuration (``signoff/lucuma_hhd_eco2.toml``), with the grade's limits, a
frozen table from release 1.3's routed DEF and the ECO's own goals, its make
configuration, build folder (``build/eco2``, with ``CONFIG=lucuma_hhd_eco2``
on every make target) and run records.

Its layout is built from commit 026faf8. Run S20, ``make signoff
CONFIG=lucuma_hhd_eco2 SIGNOFF_ARGS=--record`` from a clean checkout of that
commit beside the specification's lock with an empty build folder, gave
"SIGNOFF PASS lucuma_hhd_eco2: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record", with the frozen check at 10 of 10 and every
project check passing on the same build. The release run S21 on that build
gave "SIGNOFF PASS lucuma_hhd_eco2: 30 passed; not applicable: antenna,
rebuilt, levels, faults", with the record check at 17 of 17. Nothing is
open. Releases 1.0 to 1.2 rebuilt byte for byte in the same checkout (run
record r21).

.. image:: images/eco2_cells.png
   :width: 300
   :alt: The 13 spares that the ECO uses, in green, in the register unit

The 13 spares that release 1.3.1 uses, in green, beside the register unit
(yellow), from run S20's layout, drawn by ``scripts/eco_picture.tcl``.

What changes
------------

- ``eco/eco2`` patches the RTL, the model and the testbench after release
  1.0.1's patches. The testbench's run ``reset_values`` reads both lengths
  and PARAMS after each kind of reset and after writes, in the first cycle
  after each reset ends. It runs after ``clear`` in one bench run, because
  the sign-off command takes twelve.
- ``flow/eco2.tcl`` edits release 1.3's routed database. It finds the length
  registers and the read-data input of PARAMS bit 8 by name and query, ties
  two AO21 and two OA21 into the four length bits whose reset value changes,
  builds the decode of address 0x004 from five NAND2 and three NOR2, and ORs
  it into bit 8's read data with an AO21. It routes the 34 touched nets
  again, and the router moved the wires of two more.

What stays
----------

The base layers, M8 and M9 with their vias, the ports, pins, pin order,
outline and clock tree are release 1.3's, which the frozen check holds. The
LEF and the scan order list are release 1.3's byte for byte, and 1,471
spares are left for later fixes.

Results
-------

The figures are S20's, recorded in ``runs/signoff.csv`` under
``lucuma_hhd_eco2``, against release 1.3's from S18.

================================  ==================  ==========================  ==================
Target                            Specification       Release 1.3.1 (S20)         Release 1.3 (S18)
================================  ==================  ==========================  ==================
Core clock, setup at SS           1.5 GHz (666 ps)    +34.2 ps slack              +34.2 ps
Hold, SS and FF                   not negative        +4.5 ps at FF               +4.5 ps
Shift mode, 100 MHz               met                 setup +66.6 ps at SS        +95.4 ps
Changed paths, setup at SS        met                 +66.6 ps (crossing bound)   none
Digests per cycle, sustained      1                   1.0                         1.0
Digest to tracker update          at most 15 cycles   13 cycles                   13 cycles
Static IR drop per rail           at most 1.3%        0.82% VDD, 0.79% VSS        0.82%, 0.79%
SLVT share of instances           at most 25%         6.0%                        6.0%
Workload power                    at most 245 mW      236.5 mW                    236.5 mW
Clock insertion, SS / FF          within 10 ps        277.1 / 168.2 ps            277.1 / 168.2 ps
Cells added, removed, resized     0                   0, 0, 0, 0                  none
and moved
Nets rerouted                     at most 36          36 (34 touched)             none
Base layers, M8, M9, pins,        release 1.3's       0 changes in each of 10     none
outline and clock tree                                frozen items
Spares used and left              stated              13 used, 1,471 left         1,484 left
================================  ==================  ==========================  ==================

The worst changed path is the crossing from the held address to
``read_hold[8]``, bound to one core period. In shift mode it limits the
shift setup, which fell from +95.4 to +66.6 ps.

Contents
--------

===========================  ====================================================
Item                         Where
===========================  ====================================================
Make configuration           ``configs/lucuma_hhd_eco2.mk``
Patches                      ``eco/eco2/rtl.patch``, ``model.patch``, ``tb.patch``
ECO stage                    ``flow/eco2.tcl``
Design description           ``designs/lucuma_hhd_eco2.json``
Sign-off configuration       ``signoff/lucuma_hhd_eco2.toml``
Hand-off set                 ``make handoff CONFIG=lucuma_hhd_eco2``
Documents                    design plan (Release 1.3.1), integration notes
                             (Release 1.3.1), design review (MO-1 to MO-6), run
                             records r20 and r21
===========================  ====================================================

Known limits
------------

- The bound of 36 rerouted nets comes from one trial. A later edit that
  makes the router move more nets fails it, and those nets must then be held.
- The ECO's decode is written for PARAMS at 0x004, and the stage stops if
  the address differs.
- No run lets an epoch run through at the reset length. The value is checked
  by reading EPOCH_ACTIVE, since 262,144 cycles outlast the testbench's
  watchdog.
- The limits of release 1.3 hold.
