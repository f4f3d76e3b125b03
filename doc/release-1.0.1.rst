Lucuma-HHD release 1.0.1
========================

Release 1.0.1 is release 1.0 with one functional change: a register write to
any of the seven statistics (DIGESTS to MAX_LATENCY, 0x080 to 0x086) clears
that statistic, so the telemetry CPU can restart a count without a core reset
(interface specification, Clearing a statistic). It is an ECO on release
1.0's routed database, which make rebuilds first. ``rtl/`` stays as
released, and the RTL, model and testbench changes are patches in
``eco/eco1`` that make applies to a copy. ``flow/eco1.tcl`` adds 238 cells and routes 468 nets again, and every cell,
pin, clock buffer and outline of release 1.0 stays where it was. The release
has its own sign-off configuration (``signoff/lucuma_hhd_eco1.toml``), with
release 1.0's limits, a frozen table that starts from release 1.0's routed
layout, and goals on the ECO's cells and nets. It builds into ``build/eco1``
with ``CONFIG=lucuma_hhd_eco1`` on every make target.

Its layout is built from commit ff5dc61. Run S11, ``make signoff
CONFIG=lucuma_hhd_eco1 SIGNOFF_ARGS=--record`` from a clean checkout of that
commit with an empty build folder, rebuilt release 1.0's database, applied
the patches, ran the ECO stage and the project's own checks, and gave
SIGNOFF PASS with 29 checks passed. The release run S12 (``--release``) on
the same build gave SIGNOFF PASS with the release bars and nothing open
("SIGNOFF PASS lucuma_hhd_eco1: 30 passed; not applicable: antenna, rebuilt,
levels, faults"). The project's own checks passed on the same build. In that
checkout, releases 1.0 and 1.1 rebuilt their synthesized netlists and routed
DEFs byte for byte as S10 and S8 (run record r16), so both stay as released.
The figures below are S11's, recorded in ``runs/signoff.csv`` under
``lucuma_hhd_eco1``.

.. image:: images/eco1.png
   :width: 600
   :alt: The ECO's 238 cells (green) among the register unit's cells (yellow) at the west edge

The ECO's cells in the routed layout of run S11, drawn by
``scripts/eco_picture.tcl``.

What changes
------------

- A write to a statistic clears it in one core cycle. An event counted in the
  same cycle is kept and starts the new count, so the clear itself loses no
  event. A clear during a core reset is performed once after it, and a clear
  cut by a configuration reset is either performed or not, never in part.
- Reads, the other statistics, the export header, the epoch count and every
  other register behave as in release 1.0.
- The specification now gives each statistic's count cycle, so a read or a
  clear can be placed exactly against the events at the ports.

What stays
----------

The ports, pins and pin order, the outline, the clock tree, the power grid,
the scan chains and their order, and the LEF view are release 1.0's. The
ECO's LEF and scan order are equal to release 1.0's byte for byte. The 238
new cells sit in the gaps that fill held beside the register unit's flops,
and only the 468 nets whose pins changed were routed again. The frozen check
of sign-off holds ports, pins, pin order, outline, clock tree and placement
against release 1.0's routed layout.

Results
-------

=================================  ====================  =======================
Target                             Specification         Release 1.0.1 (S11)
=================================  ====================  =======================
Core clock, setup at SS            735 ps                +29.4 ps slack
Hold at FF                         not negative          +4.7 ps slack
Scan shift, setup at SS            10 ns                 +118.6 ps slack
Digests per cycle, sustained       1                     1.0
Digest to tracker update           at most 15 cycles     13 cycles
Static IR drop, VDD / VSS          at most 3%            1.49% / 1.44%
SLVT share                         at most 25%           3.0%
Frozen outline, pins, clock tree   unchanged             unchanged
and placement
Cells added, removed, resized,     at most 245, 0, 0, 0  238, 0, 0, 0
moved
Nets rerouted                      at most 480           468
Synthesized cells                  about 84,000          81,827 (patched RTL)
Coverage, lines and branches       at least 90%          100%, 100%
Mutants, all and control           26 of 30, 14 of 20    29 of 30, 18 of 20
=================================  ====================  =======================

The bounds on cells and nets are the ECO's own goals, derived in the design
plan.

Contents
--------

===========================  ====================================================
Item                         Where
===========================  ====================================================
RTL, model, bench patches    ``eco/eco1``, applied to a copy in ``build/eco1/src``
ECO stage                    ``flow/eco1.tcl`` on release 1.0's routed database
Design description           ``designs/lucuma_hhd_eco1.json``
Sign-off configuration       ``signoff/lucuma_hhd_eco1.toml``
Hand-off set                 ``make handoff CONFIG=lucuma_hhd_eco1``
Documents                    interface specification (Clearing a statistic),
                             design plan (Release 1.0.1), integration notes,
                             design review, run record r16
===========================  ====================================================

Applying the ECO
----------------

Release 1.0.1 replaces release 1.0's GDS, netlist, SPEF and Liberty views in
the chip. The integration notes, section Release 1.0.1, list what the chip
must verify again.

Known limits
------------

- The limits of release 1.0 hold: typical-only macro views, sampled DRC, LVS
  without device extraction, no test patterns.
- The new gate and its wire on each statistic's next state cost the counter
  paths up to 66 ps at SS on the router's extraction (``key_writes[31]``
  from +88.2 to +22.3 ps). They are now the block's worst core paths, at
  +29.4 ps at sign-off, against release 1.0's +81.8 ps.
- The direct proof of the ECO's netlist against the patched RTL found no
  relation between the registers in 20 minutes, because the synthesis hints
  belong to the resynthesized netlist. The ECO's netlist is proved against
  the resynthesized one register by register, and that one against the
  patched RTL (run record r16).
- A read and a clear are two accesses, and the events counted between them
  are in neither. The specification tells the host to keep the counters
  running and take differences where it needs every event.
