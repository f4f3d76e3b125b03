R18 to R20: release 1.4, memory clock gates as the macro leaves
===============================================================

Release 1.4 is laid out by ``make finish CONFIG=lucuma_hhd_lowpower``:
release 1.3's flow with the gated memory clocks of the revision patch. A
whole layout takes about six minutes at eight threads. Figures marked
"router" come from the stage reports, the rest from the sign-off command's
slack, clocks, electrical, power and ir checks run alone on the layout.

R18: gates on the leaf's parent net
-----------------------------------

The tree stage hung each gate's clock input on the net one level above the
leaf of the macro's capture flops, where release 1.3 hangs its BUFx12f. The
layout routed, but the tree had lost its balance::

    Stage cts_built: setup WNS -107.8 TNS -8618.4 ps (slow), hold WNS -66.0 TNS -31173.5 ps (fast)
    Stage final: setup WNS 22.7 TNS 0.0 ps (slow), hold WNS 6.6 TNS 0.0 ps (fast)
    Stage final: 105675 cells without taps and fill, 6147 SLVT (5.8%)

Release 1.3's stage reported hold WNS -37.0 and TNS -7,541.6 ps before
repair, and ended at 101,884 cells. Twelve gates shared the net
``clknet_4_14_0_clk``, where release 1.3 had at most six BUFx12f on one net.
An ICGx8DC's clock input is 6.8 fF and a BUFx12f's 2.7 fF, and there are two
gates to a counter macro. The buffer driving that net then carried 121 fF at
SS, the next level took 88 ps instead of about 30, and row 2's capture flops
came at 240 ps at FF against a mean of 185 ps, so hold repair added about
3,800 buffers. We compared two fixes at the tree stage, each with a BUFx12f
beside the macro that drives its two gates:

=====================================  ===================  ===================  ==========  =====
BUFx12f of a macro's gates hung on     Hold before repair   Setup after repair   Cells       SLVT
=====================================  ===================  ===================  ==========  =====
R18, no buffer, gates on the parent    -66.0 / -31,173 ps   +1.1 ps              102,217     5.4%
the parent net                         -31.7 / -14,222 ps   +8.0 ps              99,914      5.3%
one level above the parent             -25.6 / -12,824 ps   +14.2 ps             99,573      4.7%
Release 1.3 (its BUFx12f on parent)    -37.0 / -7,542 ps    +0.6 ps              98,450      6.1%
=====================================  ===================  ===================  ==========  =====

All at the tree stage, by the router, with WNS / TNS for hold at FF. The
release takes the buffer one level above the parent
(``memory_gate_driver_level``).

Spares in the channels
----------------------

Release 1.3's placed design, with a lone INVx1 legalized at each point:

=====================================  ============================  ===================
Cell put at                            Blockages                     Moved (x plus y)
=====================================  ============================  ===================
(149, 112) um, beside a blockage       soft, as released             21.5 um, to y 92.3
(149, 112) um                          deleted                       0.2 um
(149, 112) um                          soft, edges on the site grid  21.2 um, to y 91.8
(149, 112) um                          hard                          8.4 um
(135, 112) um, inside a blockage       soft                          0.2 um
(135, 112) um                          hard                          9.0 um
=====================================  ============================  ===================

The row segment at (149, 112) um held 16 cells with gaps of 0.5 and 1 um
between them. So the legalizer refuses the segments next to a soft
blockage. Release 1.4's placement deletes the channel blockages after global
placement, and the spare stage then found spots for 67 of the 77 grid
points in 70 trials::

    Spares: 67 clusters of 30 cells, 2010 cells, 2.2% of 89954 instances, pitch 20.0 um
    Spares: farthest cell 14.4 um from its grid point (x plus y)

R19: the gates' own buffers
---------------------------

=======================================  ======================  ======================
Figure                                   Release 1.3.1 (S20)     R19
=======================================  ======================  ======================
Setup at SS, router / sign-off           +25.3 / +34.2 ps        +11.4 / +18.4 ps
Hold at FF, router / sign-off            +5.0 / +4.5 ps          +6.5 / +0.9 ps
Clock arrival SS / FF (sign-off)         277.1 / 168.2 ps        286.9 / 174.6 ps
Clock skew, port-register skew           43.4, 22.3 ps           47.4, 22.4 ps
Cells of the routed layout, SLVT share   101,884, 6.0%           103,430, 4.5%
Workload power                           236.5 mW                120.9 mW
Static drop                              0.82%                   0.42%
=======================================  ======================  ======================

The sign-off's hold was lowest on the input ports, for example::

    Startpoint: digest_key[94] (input port clocked by clk)
    Endpoint: u_ingress.s0_key[94]$_DFF_P_
                                        0.0009   slack (MET)

There the router had read 6.5 ps, a gap of 5.6 ps where elsewhere it is
about 2 ps (run record r08). The per-instance power report gives the
groups:

==============================  ===============  =========
Group                           Release 1.3.1    R19
==============================  ===============  =========
Counter macros (18)             145.6 mW         38.3 mW
Key-store macros (2)            8.1 mW           1.7 mW
Memory gates (38)               none             0.4 mW
Other standard cells            49.1 mW          49.6 mW
Fixed macro power               31.0 mW          31.0 mW
==============================  ===============  =========

R20: hold allowance on the port paths
-------------------------------------

R20 is the layout of commit 5b9122a. The repair on extracted wires puts 5 ps
more hold uncertainty on the 180 registers behind input ports::

    Hold allowance of 5 ps on 180 register clock pins behind input ports
    Stage final: setup WNS 11.5 TNS 0.0 ps (slow), hold WNS 7.4 TNS 0.0 ps (fast)
    Stage final: 103483 cells without taps and fill, 4687 SLVT (4.5%)
    Stage final: 2010 of the cells are spares

Sign-off's slack and power checks on R20 gave setup +18.4 ps at SS, hold
+3.1 ps at FF and 120.94 mW. Every own check of the configuration passed on
R20's build but the floorplan check, which expected the channel blockages
that placement now deletes. It now requires none to be left (commit
a7b04c8), and still fails on the swapped-pin and wider-die inputs.

The faulted copy of R20, with the 36 counter gates enabled by their row's
valid flags, drew 156.9 mW in the sign-off's power check, against the goal
of 135 mW (``make check-power-gates-fails``).

Macro clock pins against their capture flops
--------------------------------------------

``make macro-clock-report`` on release 1.3's build and on R20 (the layout
that S22 rebuilt byte for byte), by the router's extraction, one corner a
session. Each figure is the macro pin's clock arrival minus the mean
arrival of the flops that capture its read data, in ps; a read pin stands
for its macro's write pin, which lies within 0.5 ps of it.

================================  ==========  ==========  ==========  ==========
Macro clock pin                   1.3, SS     1.3, FF     1.4, SS     1.4, FF   
================================  ==========  ==========  ==========  ==========
keystore u_ram_high clk           -35.9       -22.3       -62.7       -43.3
keystore u_ram_low clk            -37.5       -24.2       -61.3       -41.7
u_row0 lane 0 bank 0 rclk         -29.5       -15.5       -25.0       -17.0
u_row0 lane 0 bank 1 rclk         -25.8       -11.6       -24.2       -16.1
u_row0 lane 1 bank 0 rclk         -29.9       -15.5       -29.8       -19.6
u_row0 lane 1 bank 1 rclk         -27.0       -12.4       -28.2       -18.2
u_row0 lane 2 bank 0 rclk         -16.3       -10.3       -31.1       -19.4
u_row0 lane 2 bank 1 rclk         -12.0       -6.1        -29.6       -18.0
u_row1 lane 0 bank 0 rclk         -25.6       -13.5       -19.3       -10.0
u_row1 lane 0 bank 1 rclk         -20.3       -8.4        -15.4       -6.1
u_row1 lane 1 bank 0 rclk         -7.5        -0.8        -22.1       -11.0
u_row1 lane 1 bank 1 rclk         -6.1        +0.6        -17.7       -6.8
u_row1 lane 2 bank 0 rclk         -29.7       -19.6       -10.9       -3.3
u_row1 lane 2 bank 1 rclk         -28.2       -18.1       -8.7        -1.1
u_row2 lane 0 bank 0 rclk         -11.1       -2.8        -44.9       -27.3
u_row2 lane 0 bank 1 rclk         -6.4        +2.4        -41.5       -23.9
u_row2 lane 1 bank 0 rclk         -11.7       -5.3        -47.0       -29.3
u_row2 lane 1 bank 1 rclk         -6.9        -0.2        -41.9       -24.3
u_row2 lane 2 bank 0 rclk         -9.4        -3.1        -50.2       -31.6
u_row2 lane 2 bank 1 rclk         -7.9        -1.6        -36.8       -18.8
================================  ==========  ==========  ==========  ==========

The read loop's five worst setup paths at SS and the macro inputs' five
worst hold paths at FF, slack in ps:

=====  ==============================  ===========  ==============================  ===========
Rank   Read loop endpoint, 1.3         Setup        Read loop endpoint, 1.4         Setup
=====  ==============================  ===========  ==============================  ===========
1      ``u_row1.s6_word[127]``         +236.0       ``u_row1.s6_word[118]``         +224.0
2      ``u_row1.s6_word[113]``         +243.3       ``u_row1.s6_word[127]``         +233.4
3      ``u_row1.s6_word[95]``          +245.8       ``u_row1.s6_word[14]``          +239.4
4      ``u_row1.s6_word[103]``         +247.8       ``u_row1.s6_word[52]``          +240.9
5      ``u_row1.s6_word[71]``          +249.5       ``u_row1.s6_word[116]``         +242.1
=====  ==============================  ===========  ==============================  ===========

=====  ====================================  =====  ====================================  =====
Rank   Macro input, 1.3                      Hold   Macro input, 1.4                      Hold
=====  ====================================  =====  ====================================  =====
1      row 2 lane 1 bank 1 ``ren_in``        +11.0  row 2 lane 0 bank 1 ``wdata_in[31]``  +12.6
2      row 2 lane 0 bank 0 ``wdata_in[27]``  +12.5  row 0 lane 2 bank 1 ``wen_in``        +12.7
3      row 2 lane 0 bank 0 ``wdata_in[52]``  +12.8  row 2 lane 0 bank 1 ``wdata_in[63]``  +12.7
4      row 1 lane 0 bank 1 ``wdata_in[54]``  +12.8  row 2 lane 2 bank 0 ``wdata_in[11]``  +12.7
5      row 0 lane 0 bank 1 ``wdata_in[49]``  +12.8  row 2 lane 0 bank 1 ``wdata_in[49]``  +12.8
=====  ====================================  =====  ====================================  =====

The hold figures include the clock's 8 ps of hold uncertainty and no further
allowance.

Power over the traffic
----------------------

The traffic window of the workload run runs from 2,069.595 to 4,639.689 ns,
3,860 digests in 3,860 cycles, the same for releases 1.3.1 and 1.4. Runs P1
(release 1.3.1, rebuilt with its recorded DEF hash) and P2 (release 1.4, R20)
are ``make power-traffic`` on each, with the sign-off's power check over
that window:

==============================  ================  ================
Figure, traffic window          1.3.1 (P1)        1.4 (P2)
==============================  ================  ================
Power                           248.3 mW          170.5 mW
Macro group                     187.7 mW          109.3 mW
Clock group                     13.1 mW           14.5 mW
Sequential group                29.6 mW           29.5 mW
Combinational group             18.0 mW           17.3 mW
Leakage                         2.8 mW            2.8 mW
Energy                          638.2 nJ          438.3 nJ
Energy per digest               165.3 pJ          113.6 pJ
==============================  ================  ================

The plan expected about 251 and 177 mW. Over the traffic each bank's
enables are high in about half the cycles, so the macros still draw more
than on the whole run, and the window is the figure for a chip's budget at
full load. The macro group includes the fixed 31 mW. The clock group
counts the tree's cells, which in release 1.4 include the 38 memory gates
and their 20 buffers in place of release 1.3's 20 leaf buffers, and it rose
by 1.4 mW.

