R7, R8: hold at FF, flow against sign-off
=========================================

On the layout of S2 the flow's finish stage reported hold +3.2 ps at FF and
setup +73.3 ps at SS, while sign-off read +1.3 ps and +81.4 ps. The flow's
hold repair aims at 3 ps, so sign-off's hold fell below the margin that the
flow believed it had kept.

Worst hold endpoints
--------------------

The twenty worst hold endpoints of S2's sign-off report at FF (functional
mode) fall into three groups. No synchronizer or other endpoint was among them.

=========================================  =====  ==================
Group                                      Ends   Sign-off slack (ps)
=========================================  =====  ==================
Macro inputs (counter ``wdata_in``,        11     1.3 to 4.9
``ren_in``, key store ``wd_in``)
Register port inputs (``cfg_we``,          4      2.7 to 4.9
``cfg_addr``, ``cfg_wdata``)
Scan inputs (``SI``)                       5      4.6 to 4.9
=========================================  =====  ==================

Cause
-----

The same routed database was timed in one session at FF, with the fast
libraries, the functional SDC and propagated clocks, once on the flow's SPEF
and once on sign-off's SPEF. The first gave +3.24 ps and the second +1.43 ps,
which is within 0.1 ps of sign-off's own figure. The corner, the library set,
the SDC with its derates (5% on cells, 10% on the macros) and the clock
latency were the same in both, so the gap is the extraction. The flow extracts
with the router's own engine, and sign-off extracts with OpenROAD's. Setting
sign-off's via resistances on the flow's database changed nothing.

The worst endpoint shows where the two differ::

    u_row1.g_lane[1].g_bank[1].u_ram.u_macro/wdata_in[17]
                                  flow SPEF    sign-off SPEF
    launch clock at the flop      146.34       147.65
    capture clock at wclk         168.65       171.02
    data arrival                  213.48       213.88
    hold slack                      3.24         1.43

Sign-off's extraction puts the macro clock pins later, by 2.4 ps here. Over
the 2,916 hold endpoints within 15 ps of missing, the flow read hold better
than sign-off by at most 4.5 ps at macro inputs (median 1.5 ps), 2.0 ps at
scan inputs, 1.1 ps at other flops and 0.5 ps at port inputs. Setup goes the
other way (sign-off 8 ps better), so the flow stays pessimistic there.

Fix
---

The repair on extracted wires now aims at sign-off's margin plus these gaps:
hold to 3 + 2 = 5 ps everywhere, and 2.5 ps more at macro inputs, given as
extra hold uncertainty on the 38 macro clock pins (10.5 ps against the clock's
8 ps) just before the post-route repair. The repairs at the clock tree and on
global routes keep the plain 3 ps, because they work on estimated wires.

Run R7 applied the allowances from the clock tree on. Sign-off's slack check
then read hold +5.7 ps but setup only +34.8 ps: the extra hold buffers at the
clock tree sent the global-route setup repair down another path, which
stopped once it had its 10 ps (+18.3 ps at global route, against +65.5 ps
without them). R8 applied them only after detailed routing. The stages up to
detailed routing then gave the same databases as for S2. There the flow read
hold +0.7 ps with the macro allowance, and the post-route repair added 1,772
hold buffers (+0.8% of cell area) to bring it to +5.1 ps. For S2 the same
repair had added none, because the flow read +3.2 ps without the allowance.

=============================  ===========  ==========  ==========
Figure                         S2           R7          R8
=============================  ===========  ==========  ==========
Setup at SS, flow              +73.3 ps     +24.0 ps    +73.3 ps
Setup at SS, sign-off          +81.4 ps     +34.8 ps    +81.8 ps
Hold at FF, flow               +3.2 ps      +6.0 ps     +5.1 ps
Hold at FF, sign-off           +1.3 ps      +5.7 ps     +4.7 ps
=============================  ===========  ==========  ==========

The twenty worst hold endpoints of R8 at FF are all scan inputs, from 4.7 to
6.0 ps; the macro and register-port inputs are no longer among them. R7 and
R8 ran sign-off's slack check alone (``--only slack``). The whole
clean sign-off runs of the same flow are S3 and S4 (record r09), which gave
the same figures as R8.
