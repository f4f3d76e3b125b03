R12, R13: first layout of the eight-level derivative
=====================================================

R12 took the derivative from synthesis to GDS in its own build folder
(``make gds CONFIG=lucuma_hhd_levels8``) at commit 5b9f864, with the outline
frozen in the derivative's floorplan settings. The RTL, constraints and flow
scripts are release 1.0's. Only the level count (eight, by the design
description's define) and the outline differ.

Synthesis and floorplan
-----------------------

Synthesis gave 102,270 cells without the 26 macros, 28,959 flops and 83 clock
gates, against 82,096 cells, 23,641 flops and 77 clock gates at six levels
(run S4). The older first synthesis R1 at eight levels gave 101,001 cells and
28,545 flops on the RTL before the review fixes, so the current RTL costs
1,269 cells and 414 flops more at that size. The floorplan stage counted
18,319 um2 of cells at scan size and 7,022 um2 of macros, which by the plan's
rule gives the outline below (design plan, Outline of the eight-level
derivative).

=========================================  ===================
Quantity                                   Eight levels
=========================================  ===================
Core, width x height                       253.692 x 158.76 um
Rows                                       588
Utilization at the floorplan, aspect       62.9%, 1.60:1
Die                                        258.012 x 163.08 um
Die area                                   42,076.6 um2
Counter channels                           25.56 um
=========================================  ===================

The derivative's sign-off configuration holds the die area to at most
42,077 um2 as a goal.

Flops by unit, counted in the two synthesized netlists by the first part of
each register's instance name (release 1.0's netlist is S4's):

=====================  ===========  ============  ==========
Unit                   Six levels   Eight levels  Difference
=====================  ===========  ============  ==========
trackers               11,592       15,414        +3,822
key store and export   6,367        6,873         +506
rows                   2,355        2,943         +588
estimator              1,200        1,586         +386
register port          1,603        1,611         +8
hash and input         518          526           +8
other                  6            6             0
all                    23,641       28,959        +5,318
=====================  ===========  ============  ==========

Two trackers take almost three quarters of the growth, 1,911 flops each for
their entries, shadow and order matrix. The rows and the estimator grow with
the 256-bit word, and the key store with two more write queues.

Cells by unit on the routed layout, from the unit picture (the unit of a
logic cell without a name is that of most of its named loads):

=====================  ======  ==============
Unit                   Cells   Centroid (um)
=====================  ======  ==============
trackers               52,162  157.3, 55.1
key store and export   19,720  84.9, 55.3
hash and input         11,163  46.2, 23.4
estimator              10,749  128.1, 99.1
row 0                  4,723   40.3, 109.4
row 1                  4,575   120.0, 103.8
row 2                  4,752   215.6, 106.5
register port          4,036   24.3, 30.0
=====================  ======  ==============

The trackers fill the middle and the south-east under the band, the estimator
sits under the centre row, and hash, input and the register port keep to the
south-west at their pins. The key window and write queues spread north of the
hash, between it and the trackers.

Timing through the stages
-------------------------

The flow's figures, at SS for setup and FF for hold:

=====================================  ===========  =========
Stage                                  Setup WNS    Hold WNS
=====================================  ===========  =========
placement, ideal clocks                -0.7 ps      -
clock tree, before repair              -101.2 ps    -30.7 ps
clock tree, after repair               +16.4 ps     +3.1 ps
global route, after repair             +47.9 ps     +4.1 ps
final                                  +51.0 ps     +5.6 ps
=====================================  ===========  =========

Placement was within 1 ps of the period before the tree, so the estimator's
wider first stage and the fan-out to 128 tracker entries needed no RTL change.
Global routing left 21 gcell edges over their adjusted capacity by one track
each, all with free tracks, and the router finished with no violation.

A subset of the sign-off command (size, placement, grid, macros, electrical,
slack, routing, clocks, sdc, constrained, exceptions) passed every check on
this layout, with setup at +56.6 ps at SS and hold at +2.8 ps at FF. The worst
hold paths were digest inputs::

    +2.8  digest_key[59]  ->  u_ingress.s0_key[59]$_DFF_P_/D
    +5.3  g_tracker[5].u_tracker.entry_est[9][27]  ->  u_row1.column_valid[54]/SI
    +5.3  u_row2.s8_word[117]  ->  u_row2.s6_word[86]$_DFF_P_/D
    +5.4  digest_key[87]  ->  u_ingress.s0_key[87]$_DFF_P_/D

Hold margin
-----------

The flow aims its repair on extracted wires at 5 ps (the 3 ps margin and a
2 ps allowance for the gap to sign-off's extraction, record r08). Here the
router read every path at +5.6 ps or better while sign-off read +2.8 ps on a
digest input, a gap of at least 2.8 ps and below the 3 ps margin. R13
(commit 294efd5) raised the derivative's allowance to 4 ps in its own
settings. Release 1.0's settings are unchanged.

===================================  ================  ================
Figure                               R12               R13
===================================  ================  ================
Flow, final setup / hold             +51.0 / +5.6 ps   +51.0 / +7.0 ps
Sign-off setup at SS                 +56.6 ps          +56.6 ps
Sign-off hold at FF                  +2.8 ps           +3.4 ps
Cells without taps and fill          124,415           123,973
===================================  ================  ================

Hold at sign-off now meets the flow's 3 ps margin, but by 0.4 ps. The worst
path is still ``digest_key[59]``, whose gap between the two extractions is
about 3.6 ps, more than on any internal path. It was not investigated further.
Not run on R12 and R13: the function checks, DRC, LVS, power and drop, which
the whole sign-off run S8 covers.
