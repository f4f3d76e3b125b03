Hold on the digest input: router against sign-off extraction
=============================================================

At the derivative's sign-off run S8 the worst hold at FF was +3.4 ps, from
``digest_key[59]`` to ``u_ingress.s0_key[59]$_DFF_P_/D``. The router's final
timing did not list that path among its worst, which began at +7.0 ps, and
record r12 took the difference of about 3.6 ps for a gap between the two
extractions. It is not one. The router reads this path at +13.2 ps, 9.9 ps
better than sign-off, and 10.0 ps of that comes from the register that the
input delay counts from. The two extractions move the path by 0.4 ps or less.

Cause
-----

The port budgets count from the mean clock arrival. ``at_mean_arrival`` in
``constraints/common.sdc`` names a register near the mean as the
``-reference_pin`` at the moment the SDC is read. Every layout stage reads the
SDC right after opening its database, before any parasitics are loaded, so the
mean is taken over clock arrivals without wires. In the finish stage the
register nearest that mean at all three corners is ``u_estimator.s8_sum[737]``,
and ``6_final.sdc`` carries it for all 266 ports budgeted on ``clk``. On
extracted wires its clock comes 11.8 ps after the mean at FF. Sign-off reads
its SPEF before the SDC and picks ``g_tracker[0].u_tracker.shadow_entry_fp[3][9]``,
0.1 ps from the mean.

A hold check launches the input at the reference register's early clock
arrival. On sign-off's parasitics that is 163.5 ps for the router's register
and 153.2 ps for sign-off's, so the router credits every input on ``clk`` with
10.3 ps of hold that sign-off does not see, and shifts every other ``clk`` port
budget by the same amount. The post-route repair runs in the route stage,
whose SDC was read on the clock tree database and picked
``u_estimator.s8_sum[738]``, 11.7 ps after the FF mean on the final wires, so
it judged the digest inputs with the same credit. At the end the router read
every digest input at +13.2 ps or better. ``digest_key[59]`` is one of the two
key bits that kept no hold buffer (the other, ``digest_key[99]``, has +11.1 ps
at sign-off), and the other 102 have one to three.

Release 1.0 has the same fault with a smaller offset. Its router register,
``u_estimator.s8_sum[216]``, sits 3.5 ps after the FF mean on the router's
extraction, and sign-off's ``g_tracker[1].u_tracker.shadow_entry_est[1][19]``
0.4 ps after it.

Reference registers
-------------------

Clock arrival of each reference register at FF, midway between early and late,
relative to the mean over all clock tree sinks. "Without wires" is the
database as the finish stage reads the SDC, and "extracted" is the same
session after the router's SPEF is read.

====  =======================================================  =============  =========
Run   Register                                                 Without wires  Extracted
====  =======================================================  =============  =========
S8    ``u_estimator.s8_sum[737]`` (router)                     -0.33 ps       +11.80 ps
S8    ``g_tracker[0].u_tracker.shadow_entry_fp[3][9]``         +7.02 ps       +0.13 ps
      (sign-off)
S10   ``u_estimator.s8_sum[216]`` (router)                     -0.01 ps       +3.45 ps
S10   ``g_tracker[1].u_tracker.shadow_entry_est[1][19]``       +5.16 ps       +0.39 ps
      (sign-off)
====  =======================================================  =============  =========

The FF mean itself moves from 106.6 ps without wires to 164.2 ps extracted at
eight levels, and from 99.7 ps to 152.5 ps at six. The two SDC files for the
same port::

    6_final.sdc:   set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_estimator.s8_sum[737]$_DFF_P_/CLK}] [get_ports {digest_key[59]}]
    effective.sdc: set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tracker[0].u_tracker.shadow_entry_fp[3][9]$_DFF_P_/CLK}] [get_ports {digest_key[59]}]

Stages of the path
------------------

S8, ``digest_key[59]`` at FF, min path, times and slews in ps. The router
column is its own SPEF with ``6_final.sdc``, and the sign-off column is
sign-off's SPEF with its ``effective.sdc``.

=========================================  =================  =================  ==========
Stage                                      Router             Sign-off           Difference
=========================================  =================  =================  ==========
Early clock at the reference register      162.38             153.16             +9.22
Port net, wire cap and resistance          0.68 fF, 238 ohm   0.65 fF, 240 ohm
Port (BUFx2 driver, 5 fF), delay / slew    7.49 / 16.86       7.45 / 16.77       +0.03
``input8890`` BUFx2, delay / slew          17.75 / 20.06      17.54 / 19.68      +0.21
``net8890``, wire cap and resistance       6.05 fF, 1019 ohm  5.89 fF, 1025 ohm
Wire to D, delay / slew                    3.67 / 22.79       3.71 / 22.53       -0.04
Data arrival                               191.29             181.86             +9.43
Late clock at ``s0_key[59]``               165.28             165.77             -0.49
Uncertainty                                8.00               8.00               0
Library hold time                          4.77               4.74               +0.03
Slack                                      +13.24             +3.35              +9.89
=========================================  =================  =================  ==========

The port net and the buffer's net differ by 3 to 5% in wire capacitance and
under 1% in resistance. The port net has about 0.15 fF of coupling in both
files and the buffer's net about 1 fF. The driver, the input slew, the cell
delays and the capture clock each differ by 0.5 ps or less. Only the launch
moves by more.

Each extraction with each reference register, slack in ps:

==================================  ==================  ====================
Path, parasitics                    Router's reference  Sign-off's reference
==================================  ==================  ====================
S8 ``digest_key[59]``, router       +13.24              +3.21
S8 ``digest_key[59]``, sign-off     +13.65              +3.35
S10 ``digest_key[89]``, router      +14.00              +11.37
S10 ``digest_key[89]``, sign-off    +12.85              +9.95
==================================  ==================  ====================

On S8's parasitics the reference alone is worth 10.3 ps, and the router's
extraction reads the path 0.1 to 0.4 ps worse than sign-off's, not better.
In release 1.0 the reference is worth 2.9 ps and the extraction 1.1 to 1.4 ps,
mostly the capture clock, which sign-off's extraction puts 2.0 ps later.
Record r08 saw the same on the macro clock pins.

Neighbouring bits behave alike. Hold at FF in ps, where the extraction part is
taken with sign-off's reference and the reference part on sign-off's
parasitics, so the two do not add up exactly:

=================  ========  ======  ===============  ==============
Port               Sign-off  Router  Extraction part  Reference part
=================  ========  ======  ===============  ==============
S8 ``[58]``        +9.74     +20.71  +0.94            +10.30
S8 ``[59]``        +3.35     +13.24  -0.14            +10.30
S8 ``[60]``        +7.14     +17.94  +0.78            +10.30
S8 ``[87]``        +5.90     +16.24  +0.31            +10.30
S8 ``[88]``        +6.25     +17.94  +1.66            +10.30
S10 ``[82]``       +10.22    +13.87  +1.02            +2.90
S10 ``[89]``       +9.95     +14.00  +1.42            +2.90
S10 ``[90]``       +11.40    +15.05  +1.03            +2.90
=================  ========  ======  ===============  ==============

Over all 105 digest inputs the router reads hold 9.5 to 11.7 ps better than
sign-off at eight levels (median 10.3) and 2.2 to 4.5 ps better at six (median
3.3). The extraction part ranges from -0.5 to +1.7 ps at eight levels and from
-0.4 to +1.9 ps at six.

Sign-off's report (S8, ``timing/func/FF/hold.rpt``, in ns)::

                        0.0148    0.0012    0.1532 ^ g_tracker[0].u_tracker.shadow_entry_fp[3][9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.1532 v input external delay
                                            0.1819   data arrival time
                        0.0169    0.0022    0.1658 ^ u_ingress.s0_key[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0034   slack (MET)

The finish stage's timing, replayed in the router on ``6_final.odb`` (ps)::

              15.28    1.25  162.42 ^ u_estimator.s8_sum[737]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       0.00  162.42 v input external delay
                             191.35   data arrival time
              17.08    2.24  165.33 ^ u_ingress.s0_key[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              13.26   slack (MET)

Consequences
------------

The derivative's hold allowance went from 2 to 4 ps in R13 to cover this
path. The extraction gap at the digest inputs is at most 1.9 ps in both
releases, inside r08's 2 ps allowance, so the raise answered a gap that the
extraction does not have. With sign-off's reference register the router's own
SPEF reads ``digest_key[59]`` at +3.2 ps, 0.1 ps from sign-off. A fix has to
let the layout choose its reference registers with parasitics loaded, as
sign-off does, at least for the post-route repair and before the finish stage
writes ``6_final.sdc``. Both releases are frozen, so nothing was changed and
the fix is untried. Their sign-off figures stand as recorded, because
sign-off's own timing is right.

``6_final.sdc`` is listed among the views in the integration notes, and any
tool that times the block with it inherits the late reference register. The
integration text on the digest hold says to use the mode SDC, read after the
parasitics, instead.

Runs
----

The data were S8's clean build (``build/levels8/pnr`` and
``build/levels8/signoff/lucuma_hhd_levels8``) and S10's (``build/pnr`` and
``build/signoff/lucuma_hhd``, whose layout equals S4's). Each OpenROAD session
read the FF libraries that sign-off's ``timing/func/FF/sta.tcl`` lists (its
own copies of the SEQ views included), sign-off's ``layout/final.odb``, one
SPEF and one SDC, in sign-off's order. Sessions ran at one thread, four at a
time::

    read_db layout/final.odb
    read_spef parasitics/FF.spef                  ;# or pnr/6_final_fast.spef
    set_cmd_units -time ns -capacitance fF
    read_sdc timing/func/FF/effective.sdc         ;# or pnr/6_final.sdc, in ps, without -library
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    read_spef parasitics/FF.spef
    report_arrival [get_pins {u_estimator.s8_sum[737]$_DFF_P_/CLK}]
    report_checks -path_delay min -through [get_ports {digest_key[59]}] \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3
    report_net -digits 3 digest_key[59]

The sessions with ``effective.sdc`` on sign-off's SPEF gave +3.35 ps at S8 and
+9.95 ps at S10, sign-off's own figures. The router, with the finish stage's
settings and its three corners, read the SDC on ``6_route.odb`` (and on
``5_cts.odb`` with two corners, as the route stage does) and printed
``at_mean_arrival`` and the arrival of each candidate register before and
after reading ``6_final_fast.spef``. It then timed the digest inputs on
``6_final.odb`` with the SPEF at each corner (+13.26 ps at S8, and +14.08 ps
on ``digest_key[89]`` at S10). The wire capacitance, coupling and resistance
of the port nets were summed from the two SPEF files.

Not checked
-----------

Only the functional mode at FF was timed. The slow and typical corners, shift
mode, ``export_ready``, the export outputs and the scan ports were not timed,
although their ``clk`` budgets share the same reference register. The
``cfg_clk`` ports have other reference registers in the two SDC files, yet
their worst hold agreed within 0.1 ps (``cfg_addr[7]``, +8.9 against +9.0 ps),
and they were not examined further. How far the earlier repairs at the clock
tree and on global routes were steered by the same offset was not traced
stage by stage. The view check compares the Liberty models and the block on
one reference register, so it cannot see this fault.
