R16 and R17: release 1.3, spare cells and gated export registers
================================================================

Release 1.3 is laid out by ``make finish CONFIG=lucuma_hhd_spares``: release
1.2's flow with the spare stage ``flow/spares.tcl`` between placement and the
clock tree. A whole layout takes about five minutes at eight threads.

Placing the clusters
--------------------

The first stage put a cluster at every 20 um grid point outside the macro
halos and let the legalizer find sites. Its report::

    Spares: 53 clusters of 28 cells, 1484 cells, 1.7% of 89893 instances, pitch 20.0 um
    Spares: farthest cell 50.2 um from its grid point (x plus y)

The picture showed the clusters in the channels between the counter macros
strung out along the channel, down to its mouth. The channel blockages are
soft once global placement is done, but the legalizer keeps new cells out of
them. With the blockages added to the keep-out, clusters in the strips
between a blockage and the next macro halo still moved 25 to 35 um, although
those strips were 69% full, no more than the south half. A lone inverter put
at (149, 112) um landed at (150.3, 91.5) um, so the legalizer refuses new
cells in these row segments for a reason the free area does not show. The
stage now legalizes one trial flop on each grid point's nearest candidate
spot, one spot a point in each round, and a point takes the first spot on
which the flop stays within 1 um. Trying every candidate at once (1,017
trial flops) left only 30 points, because the trial flops took each other's
sites. With one spot a round, 52 points found a spot in 87 trials and the
farthest spare lay 12.6 um from its grid point.

R16: the first layout
---------------------

R16 (commit 07e9ea3) synthesized release 1.2's netlist byte for byte and laid
it out with 52 clusters, 1,456 spares. The router's final figures were setup
+18.3 ps at SS and hold +5.0 ps at FF, against release 1.2's +22.8 and +5.0,
with 5.9% SLVT. The project's own checks passed on it but the view check,
which failed as on release 1.2::

    FAIL  export_ready setup at slow: model 24.63, flat 35.34, difference -10.71

The landing checks of commit 3fc927f passed every step of release 1.3 on
R16's layout, the early run and the constrained, exceptions and sdc checks of
the routed layout among them, so the spare flops are clocked (design review
MO-1). The sign-off clock check on R16 gave a mean arrival of 259.7 ps at SS
and 157.5 ps at FF, 20.5 and 11.5 ps earlier than release 1.2's 280.2 and
169.0 ps (S14), outside the 10 ps of design review MO-4.

The view check, a third attempt
-------------------------------

The load enable of the export data registers reached ``export_data[96]``'s
data select in both polarities, and the router's model writer times that
reconvergence 9.2 to 10.7 ps pessimistically. The third attempt removes the
select: synthesis puts the 129 export data and last registers behind clock
gates (``SYNTH_EXPORT_GATING``), nine ICGx2 of 14 or 15 registers, whose
enable is one OR2 of ``export_ready`` and the inverted ``export_valid``.
Synthesis ties an inferred gate's test enable low, and with it low in a copy
of the routed netlist the scan shift failed on chain 0 (200 of 200 bits
wrong), so the synthesis script ties each inferred gate's test enable to
``scan_en`` and stops if the count differs. A trial layout of release 1.2 with
the gates gave:

==========================================  ======================  ======================
Figure                                      Release 1.2 (S14)       Gated trial
==========================================  ======================  ======================
``export_ready`` setup at SS, model / flat  8.09 / 17.29 ps         37.52 / 37.60 ps
Difference                                  -9.20 ps                -0.08 ps
Setup at SS, hold at FF (sign-off slack)    +27.4 / +4.5 ps         +25.5 / +3.7 ps
Synthesized instances, clock gates          82,919, 77              82,524, 86
Mean clock arrival SS / FF (sign-off)       280.2 / 169.0 ps        261.9 / 158.3 ps
==========================================  ======================  ======================

The sign-off command's slack, clocks, equiv, rtl, structure, gatesim,
electrical, crossings, constrained, exceptions and sdc checks passed on the
trial, and so did the scan shift and the proof against the patched RTL.
Without the setting every configuration's netlist came out with its recorded
hash. Release 1.3 takes the setting (commit 8bf008f).

Clock root delay
----------------

With the gates the tree came out shorter still. Mean arrival by the router's
extraction, one corner a session, against release 1.2's build (this
measurement reads about 20 ps above sign-off's at SS and 11 ps at FF on both
releases, so differences are compared):

======================================  ==========  ==========
Root delay                              SS (ps)     FF (ps)
======================================  ==========  ==========
Release 1.2                             300.4       179.9
None                                    284.6       171.1
BUFx4                                   309.0       185.3
BUFx4, BUFx4                            334.6       200.3
BUFx2                                   302.8       180.9
BUFx12f                                 298.7       179.9
======================================  ==========  ==========

One BUFx12f between the clock port and the root buffer is in the release
(commit a6d0048). Router setup at SS varied from +16.0 to +25.3 ps
between these layouts, with hold at +5.0 to +5.2 ps.

R17: the released layout
------------------------

R17 is the layout of commit 026faf8. Its report::

    Spares: 53 grid points found a spot in 89 trials
    Spares: 24 grid points without room
    Spares: 53 clusters of 28 cells, 1484 cells, 1.7% of 89739 instances, pitch 20.0 um
    Spares: farthest cell 12.5 um from its grid point (x plus y)
    Clock root: 1 delay buffers ahead of clkbuf_0_clk
    Stage final: setup WNS 25.3 TNS 0.0 ps (slow), hold WNS 5.0 TNS 0.0 ps (fast)
    Stage final: 101884 cells without taps and fill, 6136 SLVT (6.0%)
    Stage final: 1484 of the cells are spares

The view check passes on it::

    export_ready      1  setup slow       46.33     46.28     0.0       +0.05
    export_ready      1  hold  fast       11.04     11.08     0.0       -0.04

Both proofs against the patched RTL passed. The clusters stand where the
picture ``doc/images/layout_spares.png`` shows them.
