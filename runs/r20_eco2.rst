E4 and E5: the metal-only ECO of release 1.3.1
==============================================

The ECO stage runs ``flow/eco2.tcl`` on release 1.3's routed database, which
make rebuilds from the released sources (``make finish CONFIG=lucuma_hhd_eco2``).
It takes about a minute at eight threads.

E4: on the first layout of release 1.3
--------------------------------------

E4 ran on R16's database (commit a238a57). The stage's own lines::

    ECO: 61 nets carry the core reset, 37 its complement
    ECO: length_staging[18] set spare_0_1_ao21_0                 8.2 um from its loads
    ECO: address low eight spare_0_2_nand2_2                24.3 um from its loads
    ECO: read_hold[8] takes its read data on _139680_/A1
    ECO: 13 spares used, 33 nets touched
    ECO timing: setup WNS 18.3 ps before, 18.3 after; hold WNS 5.0 ps before, 5.0 after

The first try stopped on ``ODB-0372``: the tie nets are do-not-touch, which
also bars re-strapping a pin on them, so the stage now opens a tie net for
each change and closes it again. The router left no marker. The sign-off
frozen check passed 10 of 10 items with 0 cells added, removed, resized or
moved and 33 nets rerouted, exactly the touched ones. The resynthesized
patched RTL was proved equal to the RTL, E4's routed netlist equal to the
resynthesis register by register, and release 1.3's netlist different from
E4's. The bench run ``reset_values`` failed on release 1.3's routed netlist::

    MISMATCH cycle 120, reset_values seed 1: register 002 (EPOCH_LENGTH) read 00100000, expected one of 00040000
    MISMATCH cycle 188, reset_values seed 1: register 004 (PARAMS) read 00000006, expected one of 00000106
    BENCH FAIL: 10 mismatches in run reset_values seed 1

and passed on E4's. The landing checks then found the design check failing
on 13 bench runs, one more than the sign-off command takes, so
``reset_values`` runs after ``clear`` in one entry (``+then=``), and the design
and bench checks passed (14 of 14, 16 of 16).

E5: on release 1.3 as released
------------------------------

E5 ran on R17's database, with the gated export registers and the root delay
(commit 026faf8)::

    ECO: 40 nets carry the core reset, 42 its complement
    ECO: read_hold[8] takes its read data on _133120_/A3
    ECO: 13 spares used, 34 nets touched
    ECO timing: setup WNS 25.3 ps before, 25.3 after; hold WNS 5.0 ps before, 5.0 after

The read data of bit 8 now enter its gate on another pin, which the query
found without a change to the script. The frozen check gave 36 nets
rerouted: the 34 touched ones and two untouched signal nets of the register
unit whose wires the router moved beside the change (``net2659``, a fan-out of
write-data bit 30, and ``net7972``, a branch of the scan enable). No clock
net moved. The bound became 36, from this trial. The resynthesis needed the
export gating too, or the proof refused it as not the flow's netlist; with
the setting passed on, both proofs passed.

==============================================  ======  ======
Figure                                          E4      E5
==============================================  ======  ======
Spares used                                     13      13
Nets touched                                    33      34
Nets rerouted (frozen check)                    33      36
Worst slack through a spare, setup SS (ps)      +32.4   +54.8
Worst slack through a spare, hold FF (ps)       +33.2   +38.2
==============================================  ======  ======

The worst setup through a spare is the crossing from the address flops to
``read_hold[8]``, bound to one core period.
