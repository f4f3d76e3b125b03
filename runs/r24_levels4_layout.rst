R21 and R22: release 1.5, the four-level derivative
===================================================

Release 1.5 is laid out by ``make finish CONFIG=lucuma_hhd_levels4``: release
1.4's flow at four levels in an outline of its own. A whole layout takes
about two minutes at eight threads. Figures marked "router" come from the
stage reports, the rest from the sign-off command's checks run alone on the
layout (``signoff run ... --only``).

R21: first synthesis and layout
-------------------------------

Run R21 is commit 8b19e7f. Its synthesis gave the size that the design plan
now uses::

    Synthesis of lucuma_hhd (defines: HHD_LEVELS=4)
    instances                     63165
    flops                         18320
    clock gates                     106
    macros                           14
    cell area (um2)             10131.8

The floorplan stage's area line, with every flop at its scan twin's size, set
the frozen outline (design plan, Outline of the four-level derivative)::

    Floorplan: cells 11467 um2 (scan), macros 4213 um2, core 199.58 x 124.74 um, utilization 63.0%

The layout then routed on its first attempt::

    Spares: 53 clusters of 30 cells, 1590 cells, 2.3% of 68867 instances, pitch 20.0 um
    Stage groute: setup WNS 25.5 TNS 0.0 ps (slow), hold WNS 3.8 TNS 0.0 ps (fast)
    [INFO DRT-0199]   Number of violations = 0.
    Stage final: setup WNS 39.6 TNS 0.0 ps (slow), hold WNS 6.9 TNS 0.0 ps (fast)
    Stage final: 78587 cells without taps and fill, 2387 SLVT (3.0%)

The sign-off command's slack, clocks, electrical, power, ir, placement,
grid, macros, routing, sdc, constrained, exceptions, corners and parasitics
checks passed on it, with setup +45.9 ps at SS, hold +6.8 ps at FF and
81.7 mW. The layout still carried release 1.4's port hold allowance.

The port hold gap
-----------------

Release 1.4's repair put 5 ps of extra hold uncertainty on the registers
behind input ports, because sign-off read those paths 5.6 ps below the
router (record r22). We looked for the cause on release 1.4's signed-off
build (S22) before taking the allowance into the new outline.

The port budgets count from a reference register near the mean clock
arrival, which the constraints choose when they are read. The route stage
read them on the tree database, before the clock nets had wires, and chose
``u_estimator.s8_sum[457]``. Without wires that register sat on the mean
(+0.01 ps at FF), but on the routed tree it arrives late. Sign-off, with its
extraction loaded, picks ``g_tracker[1].u_tracker.shadow_entry_valid[0]``:

===============================  =====================  =====================  ===================
Register, FF arrival (ps)        Router's extraction    Sign-off's extraction  No wires
===============================  =====================  =====================  ===================
``s8_sum[457]``, the router's    173.9 / 202.4, +14.2   175.4 / 204.0, +15.1   106.2 / 124.6, +0.0
``shadow_entry_valid[0]``        161.4 / 187.5, +0.5    161.5 / 187.6, +0.0    110.0 / 129.0, +4.1
===============================  =====================  =====================  ===================

Early / late arrival and the offset of their midpoint from the mean of all
registers. Split as in record r15, the input-port hold at FF of S22 is:

===================  ========  ======  =====  ==============  ===============
Port                 Sign-off  Router  Gap    Reference part  Extraction part
===================  ========  ======  =====  ==============  ===============
``digest_key[102]``  +3.12     +15.96  12.84  13.84           +0.25
``digest_key[73]``   +3.70     +16.94  13.24  13.84           +0.66
``digest_key[91]``   +3.86     +16.48  12.61  13.84           -0.02
``digest_key[1]``    +5.80     +18.88  13.08  13.84           +0.51
``digest_key[101]``  +5.87     +19.53  13.66  13.84           +1.03
``digest_key[94]``   +14.45    +27.45  13.00  13.84           +0.35
===================  ========  ======  =====  ==============  ===============

Over the 105 digest inputs the gap is 12.4 to 14.3 ps (median 13.2), and
over the 15 core scan inputs 11.4 to 13.5 ps. The extraction part is -0.2 to
+1.6 ps, within the usual 2 ps. So the reference register explains the whole
gap. Record r22's "router +6.5 ps" was the router's worst hold of any path,
not of the port path, which the router read at +27.4 ps. With a 13 ps credit,
the 5 ps allowance only stopped the repair at about -3 ps as sign-off sees
it, and S22's +3.1 ps was not held by the flow. Record r22 misstates this.

A copy of S22's routed database, with the constraints read again on the
router's extraction before the repair, chose a register 0.2 ps from
sign-off's at FF, and the router then read the port paths -0.8 to +1.1 ps
from sign-off (digest) and -1.8 to +0.3 ps (core scan) before repair.

R22: port budgets on extracted wires
------------------------------------

Run R22 is commit c7f4720. When ``port_reference_on_wires`` is set, the
route stage extracts the routed wires, reads them as parasitics and reads
the constraints again before the repair, and the finish stage reads the
constraints again after its extraction and writes ``6_final.sdc`` from them.
The derivative drops the port hold allowance. Released layouts keep their
own flow, and their stages do exactly what they did. Through the tree stage
R22 equals R21::

    Stage groute: setup WNS 25.5 TNS 0.0 ps (slow), hold WNS 3.8 TNS 0.0 ps (fast)
    [INFO DRT-0199]   Number of violations = 0.
    Stage final: setup WNS 39.6 TNS 0.0 ps (slow), hold WNS 5.4 TNS 0.0 ps (fast)
    Stage final: 78540 cells without taps and fill, 2387 SLVT (3.0%)
    Stage final: 1590 of the cells are spares

=========================================  ===================  ===================
Figure, sign-off checks run alone          R21                  R22
=========================================  ===================  ===================
Setup at SS, functional / shift            +45.9 / +108.2 ps    +45.9 / +107.5 ps
Hold at FF, functional                     +6.8 ps              +5.1 ps
Hold at SS, functional                     +23.1 ps             +15.1 ps
Worst hold path at FF                      internal, key store  ``cfg_addr[6]``
Cells of the routed layout                 78,587               78,540
Workload power                             81.7 mW              81.7 mW
Drop per rail                              0.30%                0.30%
=========================================  ===================  ===================

The hold at FF fell to +5.1 ps on the register-port inputs, whose budgets
the router now judges from the same register as sign-off. It had read them
from a register arriving late, as on the digest inputs, and repaired them to
more than the margin asked; with the right register the repair stops at the
margin (3 ps) and the extraction allowance (2 ps), where sign-off finds it.

On R22 the finish stage's constraints count the ``clk`` port budgets from
``u_estimator.s9_sum[168]``, and sign-off picks
``u_keystore.g_window[7].stored[75]`` at FF. Both lie within 0.35 ps of the
mean midpoint, but sign-off's sits behind a clock gate, so its early arrival
is about 2 ps earlier. The finish stage chooses over three corners and
sign-off at FF alone. The input-port hold at FF, router minus sign-off, in
ps:

================================  =====================  ===============  =============================  ====================
Ports                             Gap, min / med / max   Reference share  Gap with sign-off's register   Sign-off slack, min
================================  =====================  ===============  =============================  ====================
105 digest inputs                 +1.00 / +1.91 / +3.49  +2.01            -1.02 / -0.10 / +1.47          +9.47
15 core scan inputs               +0.44 / +1.71 / +2.97  +2.01            -1.57 / -0.30 / +0.96          +11.71
45 ``cfg_clk`` inputs             -1.61 / +0.05 / +0.40  0.00             -1.61 / +0.04 / +0.40          +5.11
Register to register, under 15    -0.44 / +0.39 / +3.01
================================  =====================  ===============  =============================  ====================

The gap is now within about 2 ps on every input port, as on paths between
registers, and the worst input-port hold at sign-off is +5.1 ps on
``cfg_addr[6]``, where the router reads +5.4 ps. Our own sta run with
sign-off's parasitics and reference registers gave sign-off's slack on all
181 endpoints whose worst hold path starts at a port. On the outputs the
router reads hold 10.6 to 17.9 ps below sign-off on the export and core scan
outputs, on the safe side, because the two tools count an output budget's
reference register at different arrivals.

Global routing of R22 ended with three gcell edges over their adjusted
capacity, all with free tracks, between row 1 and row 2 at y = 107 to 115 um,
and detailed routing with no violation.

Power
-----

The sign-off's power check of R22 (``python3 scripts/power_groups.py`` on
its output folder):

==============================  =================  =================
Group                           Release 1.4, S22   Release 1.5, R22
==============================  =================  =================
Counter macros                  38.33 mW (18)      20.91 mW (12)
Key-store macros                1.67 mW            1.50 mW
Memory gates                    0.28 mW (38)       0.16 mW (26)
Other standard cells            49.66 mW           37.12 mW
Fixed macro power               31.00 mW           22.00 mW
Total, ``power_mw``             120.94 mW          81.70 mW
Macro power (sign-off group)    71.00 mW           44.41 mW
Clock                           14.22 mW           11.11 mW
Sequential                      26.93 mW           20.00 mW
Combinational                   8.79 mW            6.17 mW
Leakage                         2.79 mW            1.95 mW
==============================  =================  =================

Record r22 gave the memory gates of release 1.4 as 0.4 mW. That figure
summed every ICGx8DC of the layout, 82 cells, 44 of them register clock
gates that repair had sized up. The 38 memory gates draw 0.28 mW.

Duties over the workload run, from the sign-off's activities:

============================  =============  ============
Signal, high in               Release 1.4    Release 1.5
============================  =============  ============
``digest_valid``              49.2%          39.6%
Row 0, bank 0 read enable     23.8%          19.4%
Row 0, bank 0 write enable    23.8%          19.4%
The key store's enable        17.4%          15.3%
============================  =============  ============

P3 is the traffic window of the four-level workload run on R22
(``make power-traffic CONFIG=lucuma_hhd_levels4``). The probe found the first
digest at 2,069.595 ns and the last at 3,787.209 ns, 2,580 digests in as many
cycles, and the power check over that window read 124.1 mW and 213.2 nJ, or
82.6 pJ a digest, against release 1.4's 170.5 mW and 113.6 pJ (P2). The same
window on R21's layout read the same 124.1 mW.

Not done
--------

- Only the functional mode at FF was split into reference and extraction
  parts; SS, typical and shift mode were not.
- The tree and global-route repairs still judge the ports against a
  reference chosen without wires. We did not trace how far that steers them.
