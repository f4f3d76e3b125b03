R2 and R3: placement at six levels and the export's shadow read
===============================================================

The first placement at six levels (R2) missed by 60.5 ps, TNS -569 ps, with
ideal clocks at SS. The worst paths started at the export's entry register
in the key store, in the south-east corner, ran through the decode of the
level and slot, a buffer tree to all six trackers in the middle of the die,
each tracker's 16-way shadow multiplexer and the 6-way level select, and ended
at the export's stage-3 registers::

    u_keystore.u_export.p2_entry[1]  -> ... -> u_keystore.u_export.p3_fp[15]
    arrival 746.2 ps, required 685.7 ps, slack -60.5 ps

The read crossed the die and back in one cycle. Each tracker now registers
its shadow read, the export names the entry one cycle earlier, and the level
select and the lost-mark lookup are delayed to match, so the key word and the
shadow entry still arrive together. The statistics counters also took the
events from the key store straight, and one of them sat behind export_ready;
they now count registered events.

R3, after the change:

=========================  =============  ====================
Figure                     R2             R3
=========================  =============  ====================
WNS (ps)                   -60.5          -28.1
TNS (ps)                   -569.2         -87.7
Worst path                 shadow read    estimator to tracker
Synthesized cells          80,803         81,988
=========================  =============  ====================

R3 ran on the shadow-read change alone. The remaining misses in R3 are the
estimator's median into the tracker input registers (-28.1 ps), export_ready
into the export's entry counter (-21.3 and -10.0 ps), and one tracker's
stage-10 compare (-10.6 ps). Commit 48d5de4 also restarts the export's entry
counters from a registered end of export, which R3 did not include, so the
export_ready paths are gone there. They are within the
placement target of -37 ps. The floorplan check passed on R3: 62.8% at
placement start, core 227.99 x 142.56 um (1.60:1), pins, halos, taps,
orientation and 16 chains of 1,570 or 1,571 flops.

Not judged at placement: clock tree, hold, routing.
