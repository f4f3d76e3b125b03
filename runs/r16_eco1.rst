E1 to E3, S11, S12: the statistics-clear ECO of release 1.0.1
==============================================================

The ECO stage runs ``flow/eco1.tcl`` on release 1.0's routed database, which
make rebuilds from the released sources (``make finish CONFIG=lucuma_hhd_eco1``).
Each run below rebuilt that database byte for byte first. The stage takes
about 25 seconds at eight threads.

E1: first ECO layout
--------------------

The first script added 233 cells: the write decode, a clear and a ``keep``
driver per statistic, an AND2 on each statistic bit above its event's width,
and a NOR2 and an AO21 on each event bit. Bit 3 of the two key-write counts,
whose event register has its D tied low at six levels, was gated as an upper
bit. The legalizer placed the new cells with every release cell locked and
moved twelve of them by more than a row, at most 8.5 um. The router left no
marker. On the router's extraction setup fell from +73.3 to +22.5 ps at SS
(``key_writes[31]``, from +88.2 ps) and hold stayed at +5.1 ps at FF. The
frozen check passed with 233 cells added and 461 nets rerouted, and nothing
removed, resized or moved.

Proofs
------

The direct proof of E1's netlist against the patched RTL ran for its whole
budget of 20 minutes and ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The proof takes the synthesis stages of the patched RTL as hints. Those belong
to the resynthesized netlist, whose internal nets share their names with
release 1.0's netlist but not their logic, so the hints mislead the search
everywhere, not only in the register unit. With the stages of release 1.0's
synthesis it had no answer after ten minutes either, and was stopped.

The proof was therefore split in two. ``equiv-synth`` proves the resynthesized
netlist equal to the patched RTL (14 s), and ``equiv-layout-pair`` proves the
ECO's netlist equal to the resynthesized one register by register. On E1 the
second proof found a real difference at once::

    points that differ, with registers paired by name or behaviour (2):
      u_regs.key_writes[3]$_SDFF_PP0_:data, u_regs.key_writes_lost[3]$_SDFF_PP0_:data

The flops of ``accepted_count[3]`` and ``lost_count[3]`` have a constant D, but
they can power up at 1, and the patched RTL then loads that bit on a clear.
Sign-off's ``equiv`` check found the same two registers on a copy of E1. From
E2 on, bit 3 takes the event gate like the other count bits (235 cells), and
both proofs pass (6 s for the pair).

The released layout is shown to differ from the ECO's. Compared register by
register, the two netlists differ at exactly the 197 statistic flops::

    eqcheck exit 1 after 3 s: Verdict: NOT-EQUIVALENT (exit 1)
    points that differ, with registers paired by name or behaviour (197): u_regs.digests[0]$_SDFF_PP0_:data, ...

E2: sign-off subset
-------------------

E2's layout ran every sign-off check that does not need the testbench:
placement, size, structure, grid, crossings, frozen, equiv, rtl, macros,
electrical, parasitics, slack, corners, routing, exceptions, constrained,
clocks, sdc, DRC and LVS all passed. Setup was +29.3 ps at SS on
``key_writes[31]``, whose new AND2 takes 21.8 ps, and hold +4.7 ps at FF, as in
release 1.0. One release path lost more than expected. The flop of address
bit 0 now drove 14 loads, and the read path from the address to
``read_hold[2]`` fell from +135.4 to +73.2 ps at SS::

    14   15.3195    0.1935    0.1437    0.1437 ^ u_regs.u_cfg_port.address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

E3: buffered address bits
-------------------------

E3 gives each of the three low address bits a buffer that carries the decode
loads (238 cells). The read path came back to +118.6 ps at SS, the core
setup stayed at +29.4 ps and hold at +4.7 ps. The frozen, equiv, rtl, slack
and routing checks passed again, and both proofs passed.

=================================  ===========  ===========  ===========  ===========
Figure                             Release 1.0  E1           E2           E3
=================================  ===========  ===========  ===========  ===========
Cells added                        -            233          235          238
Nets rerouted                      -            461          465          468
Setup, func, SS, router            +73.3 ps     +22.5 ps     +22.3 ps     +22.3 ps
Setup, func, SS, sign-off          +81.8 ps     -            +29.3 ps     +29.4 ps
Setup, shift, SS, sign-off         +135.4 ps    -            +73.2 ps     +118.6 ps
Hold, FF, sign-off                 +4.7 ps      -            +4.7 ps      +4.7 ps
Router markers                     0            0            0            0
Proof against the patched RTL      -            fails (2)    passes       passes
=================================  ===========  ===========  ===========  ===========

@SIGNOFF@
