Lucuma-HHD integration notes
============================

Lucuma-HHD is the heavy-hitter summarizer of one switch pipeline. It takes one
104-bit flow key per cycle from the pipeline, with no backpressure, and at
each epoch end sends every sketch level's 16 heaviest flows to the telemetry
collector over a 128-bit valid/ready export. A register port on its own clock
sets the seeds and the epoch length and reads the statistics. The switch has
four pipelines and needs one instance per pipeline.

The block is one flat hard macro, top module ``lucuma_hhd``, on ASAP7 with the
new memory release. It is built with ``LEVELS`` = 6 (readable in the PARAMS
register) and holds 20 SRAM macros: 18 ``fakeregfile_64x64`` and two
``fakeram_256x64``. The outline, frozen with the RTL, is a core of
227.99 x 142.56 um and a die of 232.31 x 146.88 um. The port behaviour is
specified in the interface specification, and the design in the design plan.

An eight-level derivative of the same RTL, to be released as 1.1, holds the
26 macros that the specification plans. Everything below is release 1.0's
unless it says otherwise, and section Eight-level derivative gives what
differs there.

This is release 1.0 of the block, built from commit 9b05aeb. A whole
sign-off run from a clean checkout of that commit (run S4) gave SIGNOFF PASS,
and the release run S5 gave SIGNOFF PASS with the release bars and nothing
open. The release notes list what the release contains and its known limits,
and the open items below say what the sign-off rests on.

Views
-----

==========================  ============  ===================================================
View                        Make target   File
==========================  ============  ===================================================
GDS                         ``gds``       ``build/pnr/6_final.gds``
Routed netlist              ``finish``    ``build/pnr/6_final.v``
SPEF, slow, typical, fast   ``finish``    ``build/pnr/6_final_CORNER.spef``
SDC as used by the layout   ``finish``    ``build/pnr/6_final.sdc``
SDC by mode                 none          ``constraints/func.sdc``, ``constraints/shift.sdc``
LEF abstract                ``views``     ``build/views/lucuma_hhd.lef``
Liberty timing model        ``views``     ``build/views/lucuma_hhd_CORNER.lib``
Synthesized netlist         ``synth``     ``build/synth/lucuma_hhd.v``
Scan chain order            ``handoff``   ``build/views/lucuma_hhd_scan_chains.txt``
==========================  ============  ===================================================

``make handoff`` builds all of these, checks the LEF and Liberty views against
the routed layout, and copies them into ``build/handoff``. The Liberty models
are written one corner per session from an SDC without the driving cells, so
that the port driver is not counted twice at the top. The synthesized netlist
has plain flops and tied-off ``scan_out`` ports, because the layout swaps in
the scan flops and stitches the chains, so only the routed netlist carries the
chains.

The view check (``make check-views``) compares every signal pin of the LEF
with the routed DEF in name, direction, layer and rectangle, and the LEF's
size with the die. It then times the slow and fast Liberty models in a parent
that applies the port budgets of the functional SDC, and compares each port's
worst setup slack at slow and hold slack at fast with the block's own timing
on its extracted parasitics. They must agree within 2 ps. The models fold each
port register's own clock arrival into their arcs and come from the same
libraries, parasitics and derates, so only table interpolation, the lumped pin
load seen by the parent's driver and rounding remain, each under 0.5 ps. The
smallest fault the check is meant to find, a mean arrival folded in place of a
register's own, is about 13 ps. On the release layout all 312 budgeted port
bits agreed within 0.61 ps.

A parent must time the models with propagated clocks. With an ideal clock the
timer moves the model's clock pin by its ``min_clock_tree_path`` and
``max_clock_tree_path`` values, and on the layout of S2 it gave port slacks
20 to 50 ps better than the block's own. The reset pins and ``scan_en`` are bounded with
``set_max_delay -ignore_clock_latency`` inside the block, which the models
cannot express, so on the layout of S2 the models read about 210 ps
(``rst_n``) and 330 ps (``scan_en`` into ``cfg_clk`` flops) better than the
block on those paths. They
are not budgeted ports and the check leaves them out, as it does the typical
model and shift mode.

Both SDC files read ``constraints/common.sdc``, which sources the sign-off
command's helper ``/opt/signoff/sdc.tcl`` for its ``at_mean_arrival`` procedure.
An integrator's timing run needs that file, or a replacement of the procedure
that returns ``-clock CLOCK`` followed by a ``-reference_pin`` at a register near
the mean clock arrival.

Ports
-----

All digest and export ports go straight to or from a flop at the pin. Input and
output delays count from the mean clock arrival at the block's registers, with a
BUFx2 LVT driver and 5 fF of load.

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 24 30

   * - Ports
     - Dir
     - Clock
     - Edge and layer
     - Functional budget
   * - ``digest_valid``, ``digest_key[103:0]``
     - in
     - ``clk``
     - south, west half, M5
     - input delay 295 ps
   * - ``export_valid``, ``export_data[127:0]``
     - out
     - ``clk``
     - south, east half, M5
     - output delay 370 ps
   * - ``export_ready``
     - in
     - ``clk``
     - south, east end, M5
     - input delay 370 ps
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - west, M4
     - input delay 2.25 ns
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - west, M4
     - output delay 2.25 ns
   * - ``clk``, ``cfg_clk``
     - in
     - own
     - west, M4
     - see Clocks and resets
   * - ``rst_n``, ``cfg_rst_n``
     - in
     - none
     - west, M4
     - asynchronous
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - both
     - west, M4
     - see Scan
   * - ``scan_out[15:0]``
     - out
     - both
     - west, M4
     - see Scan

The south edge carries the pipeline's and the collector's bit order. From west
to east the west half holds ``digest_valid`` and then ``digest_key[0]`` to
``digest_key[103]``, and the east half holds ``export_valid``, ``export_data[0]``
to ``export_data[127]`` and ``export_ready``. The west edge holds, from south to
north: ``cfg_req``, ``cfg_we``, ``cfg_addr[0..9]``, ``cfg_wdata[0..31]``,
``cfg_ack``, ``cfg_rdata[0..31]``, ``rst_n``, ``clk``, ``cfg_clk``, ``cfg_rst_n``,
``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i from 0 to 15. The
west pins stop below the counter macro band, which takes the top 58 um of the
block. In the current layout the digest pins are 1.05 um apart, the export pins
0.85 um and the west pins 0.71 um, and ``clk`` enters at about y = 60 um.

``export_ready`` drives the load enable of the export output flops directly,
so the collector must deliver it within the 370 ps input delay. The other
digest and export ports tolerate no more than their budgets either, because the
block has no retiming stage at the pins.

Clocks and resets
-----------------

=============  ============  ==========  ==========  ========================
Clock          Port          Functional  Scan shift  Setup / hold uncertainty
=============  ============  ==========  ==========  ========================
core           ``clk``       735 ps      10 ns       25 / 8 ps
configuration  ``cfg_clk``   5 ns        10 ns       150 / 8 ps
=============  ============  ==========  ==========  ========================

Release 1.2 runs the core clock at 666 ps and keeps everything else in this
table. The two clocks are asynchronous to each other. Only the register port crosses
between them, through two-flop synchronizers on request and acknowledge, with
address, write data and read data held by the handshake. The chip needs no
relation between the clocks. In shift mode both clocks run at 100 MHz, with the 150 ps
uncertainty on both.

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are active
low and may be asserted and released at any time. Inside, each passes two flops
of its clock, and ``cfg_rst_n`` passes two flops of ``clk`` as well, so a reset
acts two to three cycles after the pin changes and needs its clocks running. A
reset held for at least four cycles of both clocks is always enough. Each reset
may be applied alone. The interface specification, section Resets, gives what
each one does, including a register access caught in mid-handshake.

Constraints
-----------

The constraints are in ``constraints/``, one file per mode with a common part:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Contents
   * - ``func``
     - ``clk`` at the core period (735 ps, 666 ps in release 1.2) and
       ``cfg_clk`` at 5 ns with their uncertainties,
       ``scan_en`` held at 0, the common part, and nominal 100 ps delays on the scan ports
   * - ``shift``
     - both clocks at 10 ns with 150 ps setup uncertainty, ``scan_en`` held at 1,
       the common part, and 2 ns scan input and output delays, chain 15 against
       ``cfg_clk`` and the others against ``clk``
   * - common
     - BUFx2 LVT driver and 5 fF load on every port, the port budgets above, and
       the exceptions and derates below
   * - period
     - the core period, ``core_period``: 735 ps in ``period.sdc``, unless a
       mode file of release 1.2 has set 666 ps from ``period_1500.sdc``
       first (``func_1500.sdc``, ``shift_1500.sdc``)

Every exception has its reason:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` of one core period from
       ``rst_n`` and ``cfg_rst_n``
     - The reset pins reach only the first flop of their synchronizers. The
       bound keeps a reset edge within one core period of the pin.
   * - ``set_false_path -hold`` from ``rst_n`` and ``cfg_rst_n``
     - A reset edge can come at any time relative to either clock, and the
       synchronizer absorbs it.
   * - ``set_max_delay -ignore_clock_latency`` of one core period between
       ``cfg_clk`` and ``clk``, both ways
     - A crossing value is first used at least two periods of the capturing
       clock after its launch, so one core period (the shorter period) bounds
       it with a period to spare for the first synchronizer flop.
   * - ``set_false_path -hold`` between ``cfg_clk`` and ``clk``, both ways
     - The clocks have no fixed phase, so a hold check between them has no
       meaning. The synchronizers and the held values cover it.
   * - ``set_timing_derate`` 0.95 early and 1.05 late, and 0.90 and 1.10 on the
       macros' own delays
     - The cells get 5% on-chip variation. The macros have a typical view only,
       so their delays get twice that.

The nominal scan-port delays in functional mode exist because the layout reads the
functional file with ``scan_en`` free, so that the shift paths are buffered and
repaired for hold with the rest. Sign-off times functional mode with ``scan_en``
at 0.

Hold at the digest input
~~~~~~~~~~~~~~~~~~~~~~~~

Each digest port goes straight to its input register (``u_ingress.s0_key`` and
the valid flop) through one input buffer and up to four hold buffers (two key
bits of release 1.1 have none). The hold budget is a minimum input delay of
0 ps from the mean clock arrival at the block's registers, with the BUFx2 LVT
driver and 5 fF of load, and both the clock and the data are counted at the
input of their BUFx2 drivers. At FF sign-off places that mean at the early
clock arrival of the register nearest it, 153.2 ps after the clock edge in
release 1.1 and 142.6 ps in release 1.0. A parent must not let the digest
change earlier than that at FF. The block alone still meets hold with the data
earlier by its worst digest slack. A block timed flat in its parent has read
hold 4 to 6 ps worse than on its own, so we ask for 6 ps beyond the block's
slack. That margin binds only release 1.1, where it moves the earliest change
3 ps later than the budget.

=============================================  ============================  ============================
Figure at FF                                   Release 1.0 (S10, S4)         Release 1.1 (S8)
=============================================  ============================  ============================
Worst digest hold at sign-off                  +9.95 ps, ``digest_key[89]``  +3.35 ps, ``digest_key[59]``
Earliest change the block meets alone          9.95 ps before the mean       3.35 ps before the mean
Minimum hold the parent must guarantee         0 ps after the mean           0 ps after the mean
Recommended, with the 6 ps flat-timing margin  0 ps after the mean           3 ps after the mean
Mean register arrival (early) from the clock   142.6 ps                      153.2 ps
=============================================  ============================  ============================

Time the block with ``constraints/func.sdc`` read after the block's
parasitics, as sign-off does, or with sign-off's ``effective.sdc``. The
layout's ``6_final.sdc`` names a reference register that was chosen before any
parasitics were loaded, and at FF its clock comes 11.8 ps after the mean in
release 1.1 and 3.5 ps in release 1.0. It therefore reads every digest hold
10.3 ps (release 1.1) or 2.9 ps (release 1.0) better than sign-off, and moves
the other ``clk`` port budgets by as much (run record r15). The Liberty models
time the ports from the clock edge at the block's pin and carry no reference
register.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its supply pins on M9.
The grid has rails on M1 and M2, straps on M5, M6 and M7, and dense straps on
M8 and M9, which carry power only. Signals use M1 to M7. The chip connects its
own grid to the block's M9 straps, 2 um wide at a 10.8 um pitch, each of which
is a block pin.

Static IR drop must stay within 3% per rail, counted from the bumps. The drops of the chip grid and of the block add, so the chip and
the block share the 3%. The block's analysis adds 1.5 mW for each 64x64 macro
and 2.0 mW for each 256x64 macro to the power of the sustained workload, which
already includes the macros' own Liberty power, and feeds the block at its M9
pins as ideal supplies. On the release layout that gives 218.8 mW and a drop
of 1.49% on VDD and 1.44% on VSS (run S4). The chip grid may therefore
take up to 1.5% from the bumps to the block's M9 pins at this power,
about 11 mV. The macro power rests on typical-only views and is an
estimate.

Scan
----

The block has full scan with 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` is active high and selects shift in every flop. It also opens every
clock gate, so all flops shift. In functional mode ``scan_en`` must be held at 0,
and the ``scan_out`` ports then carry no information.

========  ===========  ===============================
Chain     Clock        Flops in the release layout
========  ===========  ===============================
0 to 14   ``clk``      1,570 or 1,571 each
15        ``cfg_clk``  81
========  ===========  ===============================

No chain mixes clocks, so the tester can shift the ``clk`` chains and chain 15
on their own clocks, both at 100 MHz, and needs no lockup latches. The scan
inputs and outputs are timed with 2 ns of the 10 ns shift cycle at the tester.

The chains are stitched by location after placement, so their order belongs
to one layout. ``make handoff`` writes the order of the routed database to
``lucuma_hhd_scan_chains.txt``, one record a line:

.. code-block:: text

   chain CHAIN SCAN_IN
   flop CHAIN POSITION INSTANCE CLOCK MASTER INVERTED
   end CHAIN SCAN_OUT LENGTH INVERTED

Position 1 is the flop next to ``scan_in``, and instance names are those of
the DEF, with escaped brackets (``g_tracker\[3\]``), which a reader must
unescape to match the netlist. Every scan flop of ASAP7 has only an inverting
output, so ``INVERTED`` tells for each flop whether a bit that it takes from
``SI`` reaches ``scan_out`` inverted, and on the ``end`` record whether a bit
entering at ``scan_in`` leaves inverted. The list is written only when all 16
chains trace from port to port on one clock and cover every register once.
The test team reads it into its pattern generator together with the routed
netlist, and sets ``scan_en`` to 1 for shift and 0 for capture, with both
clocks pulsed for capture. No test patterns have been generated for this
release, and no fault coverage is claimed. The project's scan check shifts a
random pattern through every chain of the routed netlist in simulation.

Sizing
------

The specification plans eight sketch levels and 26 macros at about 84,000
instances and accepts four to eight levels. The first synthesis gave
101,001 cells at eight levels, 91,645 at seven and 82,533 at six, about 9,200
cells a level. Counting instances as the sign-off size check does, as
synthesized cells, six levels come nearest 84,000, so the block has six levels,
six trackers and 20 macros (18 counter macros and two key-store macros)
instead of eight, eight and 26. The interface is the same at every level count,
and the PARAMS register gives the level count to software. The release netlist
has 82,096 cells. The eight-level derivative below has 102,270 cells and a
larger outline.

Open items
----------

- All timing and power through the SRAM macros rest on their typical-only
  views and are estimates. Their own delays carry a 10% derate.
- The sign-off DRC ran the flow's KLayout deck on 72 of the 360 windows of the die,
  which the sign-off command samples on a die of this size, and LVS traced
  metal and vias to the cells' pins without device extraction, since the kit
  has no sign-off decks.
- No test patterns have been generated, so stuck-at coverage is unknown.
- Hold at FF passes by 4.7 ps at sign-off. The flow's hold repair aims
  2 ps higher than the margin, and 4.5 ps higher at macro inputs, because its
  extraction reads hold better than sign-off's (run record r08). A layout
  change needs that repair again. The 4.7 ps are the block's margin on its
  own parasitics at its own boundary; they were not measured with the block
  timed flat inside the chip, where other extraction or the parent's clock
  arrival can read internal hold a few picoseconds worse. A chip team that
  times the block flat should repair hold there, or ask for a rebuild with a
  larger hold repair margin.
- The Liberty models are checked against the block only for the budgeted
  ports at the slow and fast corners.

Eight-level derivative
----------------------

The derivative is built from the same RTL with the level count set to eight
by its design description (``make CONFIG=lucuma_hhd_levels8``). Its ports,
register map, constraints, clocks, resets and pin order are release 1.0's.
PARAMS reads 8, an export record is 257 beats, and the epoch length has a
floor of 1,028 cycles (interface specification, Level count). Its whole
sign-off run S8 gave SIGNOFF PASS, and the release run S9 applied the release
bars to the same build.

=============================  ===========================  ===========================
Item                           Release 1.0                  Eight levels
=============================  ===========================  ===========================
Macros                         18 + 2                       24 + 2
Synthesized cells              82,096                       102,270
Die                            232.31 x 146.88 um           258.012 x 163.08 um
Core                           227.99 x 142.56 um           253.692 x 158.76 um
Digest, export, west pitch     1.05, 0.85, 0.71 um          1.17, 0.94, 0.85 um
Scan chains 0 to 14, 15        1,570 or 1,571, 81 flops     1,925 or 1,926, 81 flops
Setup at SS, hold at FF        +81.8, +4.7 ps (S4)          +56.6, +3.4 ps (S8)
Workload power                 218.8 mW                     283.1 mW
Block drop, VDD / VSS          1.49% / 1.44%                1.38% / 1.45%
Views                          ``build/handoff``            ``build/levels8/handoff``
=============================  ===========================  ===========================

Every view of section Views is built the same way into ``build/levels8``. The
view check passed all 312 budgeted port bits within 0.62 ps on S8's layout.

The chip's share of the drop must be set from the derivative's own figures,
because the block draws more current than release 1.0. The power analysis
runs at the typical corner, at 0.7 V, so 283.1 mW is about 404 mA per rail.
The block's own drop reaches 1.45% on VSS, which leaves the chip 1.55% of the
3%, about 10.9 mV. The chip grid from the bumps to the block's M9 pins must
therefore have an effective resistance of at most about 27 mOhm per rail at
this current. A chip grid sized for release 1.0 (10.5 mV at 313 mA, about
34 mOhm) would drop about 13.6 mV here, 1.94%, and the sum would pass 3%.

Hold at FF passes by 3.4 ps on the block's own parasitics, less than release
1.0's 4.7 ps. The worst hold path is the digest input ``digest_key[59]``. The
layout read it 9.9 ps better than sign-off, not because of extraction but
because its SDC picked a late reference register for the port budgets (run
record r15, and section Hold at the digest input). The flow's repair aims
4 ps above its 3 ps margin in the derivative (run record r12). A chip team
that times the block flat should repair hold there.


Release 1.0.1
-------------

Release 1.0.1 is release 1.0 with the statistics clear (interface
specification, Clearing a statistic), made as an ECO on release 1.0's routed
database. Its hand-off set comes from ``make handoff CONFIG=lucuma_hhd_eco1``
into ``build/eco1/handoff`` and replaces release 1.0's in the chip. The
outline, pins, pin order, power pins, clock tree and scan chains are
unchanged, and the LEF view and the scan order list are release 1.0's byte
for byte, so the chip's floorplan, its top-level routing to the block and
its scan connections stay as they are.

The chip must verify these again with the new views:

- DRC and LVS of the chip with the new GDS. The 238 new cells and the 468
  rerouted nets lie inside the block, on the cell layers and M1 to M7, in and
  around the register unit.
- Chip timing with the new netlist, SPEF and Liberty. The block's port
  budgets hold at sign-off, and the port arcs of the Liberty views are
  checked against the block as for release 1.0. Inside the block the
  statistic counters are now the worst core paths (+29.4 ps at SS).
- Software and register tests. A write to 0x080 to 0x086 now clears the
  statistic, where release 1.0 ignored it. A register test that writes every
  address, or a driver that wrote to these addresses, sees different read
  values afterwards.
- Test patterns, if any were made for release 1.0. The chains and their
  order are the same, but the logic between the flops changed, so patterns
  must be generated again.

The block's power and drop change by the new cells alone. The figures of
release 1.0.1's sign-off run are in the README.

Release 1.2
-----------

Release 1.2 is release 1.0.1 for a core clock of 666 ps (1.5 GHz): the same
function, ports, register map and pin order, synthesized and laid out anew
(``make CONFIG=lucuma_hhd_1500``). Its hand-off set comes from ``make handoff
CONFIG=lucuma_hhd_1500`` into ``build/grade1500/handoff`` and replaces release
1.0.1's in the chip. Its constraints are the mode files ``func_1500.sdc`` and
``shift_1500.sdc``, which set the core period and read the shared files.

It drops into release 1.0.1's place. The die, every signal pin's layer and
rectangle, and the VDD and VSS pins with their M8 and M9 straps are release
1.0.1's, and the grade's LEF is compared with release 1.0.1's for size, pin
names, every signal pin shape and the supply ports on every build
(``make check-drop-in``). Inside the outline the placement, the clock tree,
the grid below M8 and the cell mix are new.

=========================================  =====================  =====================
Item                                       Release 1.0.1 (S11)    Release 1.2 (S14)
=========================================  =====================  =====================
Core period                                735 ps                 666 ps
Setup at SS, hold at FF                    +29.4, +4.7 ps         +27.4, +4.5 ps
Mean clock arrival at the registers, SS    253.4 ps               280.2 ps
Mean clock arrival at the registers, FF    154.2 ps               169.0 ps
Clock skew at SS                           31.1 ps                33.3 ps
Workload power                             218.8 mW               237.7 mW
Block drop, VDD / VSS                      1.49% / 1.44%          0.76% / 0.77%
SLVT share                                 3.0%                   8.3%
Synthesized cells                          81,827                 82,899
=========================================  =====================  =====================

The chip must verify these again with the new views:

- Chip timing at 1.5 GHz with the grade's netlist, SPEF and Liberty views.
  The port budgets stay in absolute time (digest input 295 ps, export and
  ``export_ready`` 370 ps, register port 2.25 ns), so the block's side of
  every core port has 69 ps less than in release 1.0.1, and the chip's side
  keeps what it had.
- The clock insertion delay. The grade's tree is 26.8 ps longer than release
  1.0.1's at SS and 14.8 ps longer at FF (mean arrival at the registers, as
  above). The Liberty views carry it, so a chip tree balanced to them must be
  balanced again.
- The drop of the chip grid and the block together (below).
- Hold at the digest input, as for release 1.0 (section Hold at the digest
  input). The grade's worst digest hold at FF is +7.95 ps
  (``digest_key[99]``), with the mean register arrival at FF 156.9 ps (early)
  after the clock edge. A parent must not let the digest change earlier than
  that mean. The block's slack covers the 6 ps flat-timing margin, so no later
  change is asked for.
- DRC and LVS with the new GDS, and scan patterns, which must be generated for
  the new netlist. The chains keep their ports and clocks; the scan order list
  comes with the hand-off set.

The Liberty models were checked against the flat block at the slow and fast
corners as for release 1.0, and every budgeted port bit agreed within 1.3 ps
but one arc. The slow model's ``export_ready`` setup arc is 9.2 ps pessimistic
(8.09 ps of slack against the block's 17.29 ps): the router's model writer
times a flop whose data select takes the load enable in both polarities more
pessimistically than the block's own timing does (run record r17). Chip timing
with the slow model is therefore safe on this arc and 9.2 ps short of what the
block has.

The chip grid stays as built for release 1.0, about 34 mOhm per rail from the
bumps to the block's M9 pins. At the grade's 237.7 mW, about 340 mA per rail at
0.7 V, that grid drops about 11.6 mV (1.65%), and the block's own drop is at
most 5.4 mV (0.77%, on VSS), so the sum is about 2.42% per rail against the
specification's 3%. The specification keeps 1.7% for the chip grid at up to
245 mW and 1.3% for the block, and the block's grid below M8 was redesigned to
meet that share (design plan, Power grid at 1.3%). The power and drop rest on
typical-only macro views and are estimates.

Release 1.3
-----------

Release 1.3 is release 1.2 with 1,484 spare cells in 53 clusters, so that a
late fix can be made in the metal and via masks alone (design plan, Release
1.3). Its function, ports, register map and pin order are release 1.2's. Its
hand-off set comes from ``make handoff CONFIG=lucuma_hhd_spares`` into
``build/spares/handoff`` and replaces release 1.2's in the chip. The LEF is
compared with release 1.2's for size, pin names, every signal pin shape and
the supply ports on every build (``make check-drop-in``), so the chip's
floorplan and its routing to the block stay as they are. Inside the outline
the placement, the clock tree and the cell mix are new, and the export data
registers now load through clock gates.

=========================================  =====================  =====================
Item                                       Release 1.2 (S14)      Release 1.3 (S18)
=========================================  =====================  =====================
Setup at SS, hold at FF                    +27.4, +4.5 ps         +34.2, +4.5 ps
Mean clock arrival at the registers, SS    280.2 ps               277.1 ps
Mean clock arrival at the registers, FF    169.0 ps               168.2 ps
Clock skew at SS                           33.3 ps                43.4 ps
Workload power                             237.7 mW               236.5 mW
Block drop, VDD / VSS                      0.76% / 0.77%          0.82% / 0.79%
SLVT share                                 8.3%                   6.0%
Synthesized cells                          82,899                 82,504
Placed cells, spares among them            101,520, none          101,884, 1,484
=========================================  =====================  =====================

The insertion delay moved by 3.1 ps at SS and 0.8 ps at FF, within the 10 ps
that the drop-in allows, so a chip tree balanced to release 1.2's views needs
no change for it. A delay buffer at the tree's root holds it there (design
plan, Clock tree of release 1.3). The drop of the chip grid and the block
together stays under 3%: at 236.5 mW the chip grid drops about 11.6 mV
(1.65%) and the block at most 5.7 mV (0.82%, on VDD), about 2.47% per rail.

The chip must verify these again with the new views:

- Chip timing with the new netlist, SPEF and Liberty views. Every port
  budget holds at sign-off, and the Liberty models now agree with the block
  on every budgeted port bit within 2 ps, ``export_ready`` included (+0.05 ps
  at SS), so the 9.2 ps of release 1.2's slow model are gone.
- DRC and LVS with the new GDS, and scan patterns for the new netlist. The
  chains keep their ports, clocks and lengths, and the scan order list names
  the 106 spare flops as outside every chain. A pattern generator must treat
  them as unscanned flops with D tied low.

Release 1.3.1
-------------

Release 1.3.1 is a metal-only ECO on release 1.3 (interface specification,
Registers): both epoch lengths reset to 262,144 cycles, and PARAMS bits 15:8
read the metal revision, 1. Its hand-off set comes from ``make handoff
CONFIG=lucuma_hhd_eco2`` into ``build/eco2/handoff`` and replaces release
1.3's. The ECO uses 13 spare cells and re-straps their ties, and every cell
of release 1.3, spares, ties and fill included, keeps its master, place and
orientation.

Against release 1.3 only the masks of M1 to M7 and of the vias V1 to V6
change. The base layers (wells, implants, active, gate, the contact and local
interconnect layers that the cells draw), M8, M9, V7, V8 and the pins are
release 1.3's, which the sign-off frozen check holds for the routed DEF. The
LEF is release 1.3's byte for byte, and so is the scan order list.

The chip must verify these again with the new views:

- DRC and LVS with the new GDS. The 34 changed nets and the two nets whose
  wires the router moved lie in the register unit, in the block's south-west
  corner, on M1 to M7.
- Chip timing with the new netlist, SPEF and Liberty views. The changed
  paths have +66.6 ps or more at SS at sign-off (S20), and the block's worst
  paths are unchanged.
- Software and register tests: a core reset now gives both lengths 262,144,
  and PARAMS reads 0x0000_0106.
- Test patterns, if any were made for release 1.3: the chains and their
  order are unchanged, but the logic in the register unit is not.


Release 1.4
-----------

Release 1.4 is release 1.3.1 with every memory clock pin gated by its own
enable, a new base-layer revision for the same socket (design plan, Release
1.4). Its function, registers, reset values and PARAMS (0x0000_0106) are
release 1.3.1's, so software sees no difference. Its hand-off set comes
from ``make handoff CONFIG=lucuma_hhd_lowpower`` into
``build/lowpower/handoff`` and replaces release 1.3.1's. The LEF is
compared with release 1.3's for size, pin names, every signal pin shape and
the supply ports on every build (``make check-drop-in``), and release 1.3.1's
LEF is release 1.3's byte for byte. Inside the outline everything below M8
is laid out afresh: placement, clock tree, spares and routing. M8 and M9
carry the same straps.

=========================================  =====================  =====================
Item                                       Release 1.3.1 (S20)    Release 1.4 (S22)
=========================================  =====================  =====================
Setup at SS, hold at FF                    +34.2, +4.5 ps         +18.4, +3.1 ps
Mean clock arrival at the registers, SS    277.1 ps               286.9 ps
Mean clock arrival at the registers, FF    168.2 ps               174.6 ps
Clock skew, port-register skew             43.4, 22.3 ps          47.4, 22.4 ps
Workload power                             236.5 mW               120.9 mW
Power over the traffic alone               248.3 mW (P1)          170.5 mW (P2)
Block drop, VDD / VSS                      0.82% / 0.79%          0.42% / 0.42%
SLVT share                                 6.0%                   4.5%
Placed cells, spares among them            101,884, 1,484         103,483, 2,010
=========================================  =====================  =====================

The insertion delay rose by 9.8 ps at SS and 6.4 ps at FF, within the
10 ps that the drop-in allows. A chip tree balanced to release 1.3's views
needs no change for it, but the chip's own hold margin on the block's ports
should be read again with 1.4's views. Each macro pin's arrival against its
capture flops, at SS and FF, is written by ``make macro-clock-report`` into
``build/lowpower/checks/macro_clock``, beside release 1.3's from the same
target with ``CONFIG=lucuma_hhd_spares``.

The skew figure spans the earliest and the latest clock sinks. In releases
1.3 and 1.4 the earliest are the key-store macros' clock pins, which the
tree reaches about 20 ps (1.3) and 40 ps (1.4) before their capture flops at
FF, and the latest are flops of the row units and the export.
From release 1.2 to 1.3 the earliest sink stayed at 158.9 ps at FF, the
key-store macro ``u_ram_high``, and the latest flop moved from 192.1 to
202.1 ps, a stage-8 register of row 0 beside the counter macros, by the
router's extraction (``make macro-clock-report`` on both builds). The spare
flops (latest 197.7 ps) and the gated export registers (188.3 ps) are not
the extremes. The rise therefore lies in the spread that release 1.3's
rebuilt tree gave the row units' registers (20.8 ps in release 1.2, 36.1 ps
in 1.3), not in either addition. Release 1.4 keeps it: its flops span 170.4
to 209.9 ps at FF and its key-store pins stand at 161.0 ps.

For the chip's power budget, use the traffic figure: at one digest a cycle
the block draws about 171 mW, 113.6 pJ a digest, against 248 mW and
165.3 pJ for release 1.3.1. The workload run's 120.9 mW is half idle. At
170.5 mW, about 244 mA, the chip grid's 34 mOhm per rail drops about 8.3 mV
(1.19%), and the block's own drop scales from 0.42% to about 0.59%, about
1.8% per rail in all, against 2.47% for release 1.3.1 at its workload
figure.

The chip must verify these again with the new views:

- Chip timing with release 1.4's netlist, SPEF and Liberty views, which the
  view check compares with the block's own port timing within 2 ps.
- Its power and grid budget with the new figures above. The macro power is
  an estimate from typical-only views that charge a fixed energy per edge.
- DRC and LVS with the new GDS.
- Scan patterns for the new netlist. The chains keep their ports, clocks and
  lengths, the 38 memory gates open in shift mode through ``scan_en``, and
  the scan order list names the 134 spare flops as outside every chain.


Release 1.5
-----------

Release 1.5 is release 1.4's function at four levels in an outline of its
own, 203.904 x 129.06 um (design plan, Release 1.5). It is a new block, not a
drop-in for any earlier release: the die, the pin positions and the grid's
M8 and M9 straps are its own, while the ports, their order along the edges,
the register map and every rule at the ports are as in release 1.4.
Software tells it apart by PARAMS, 0x0000_0104. Its hand-off set comes from
``make handoff CONFIG=lucuma_hhd_levels4`` into ``build/levels4/handoff``.

=========================================  =====================  =====================
Item                                       Release 1.4 (S22)      Release 1.5 (S25)
=========================================  =====================  =====================
Die                                        232.31 x 146.88 um     203.904 x 129.06 um
Setup at SS, hold at FF                    +18.4, +3.1 ps         +45.9, +5.1 ps
Mean clock arrival at the registers, SS    286.9 ps               251.4 ps
Mean clock arrival at the registers, FF    174.6 ps               150.6 ps
Clock skew, port-register skew             47.4, 22.4 ps          43.1, 16.5 ps
Workload power                             120.9 mW               81.7 mW
Power over the traffic alone               170.5 mW (P2)          124.1 mW (P3)
Energy per digest over the traffic         113.6 pJ               82.6 pJ
Block drop at the workload, VDD / VSS      0.42% / 0.42%          0.28% / 0.30%
=========================================  =====================  =====================

The macro clock pins arrive before the flops that capture their read data,
as in release 1.4. By the router's extraction of R22
(``make macro-clock-report CONFIG=lucuma_hhd_levels4``), the 24 counter
macro pins come 39.7 to 48.9 ps early at SS and 22.9 to 30.8 ps early at FF,
and the two key-store pins 54.0 to 54.6 ps and 34.9 to 36.2 ps early. The
read loop keeps +273.9 ps of setup at SS, against +224.0 ps in release 1.4,
and the macro inputs' worst hold at FF is +14.1 ps, against +12.6 ps, both
before sign-off's allowances.

Drop at the traffic power
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's power budget should take the traffic figure, 124.1 mW at one
digest a cycle (design review L4-4). At 0.7 V that is about 177 mA a rail.
Through the family's chip grid of about 34 mOhm per rail it drops about
6.0 mV, 0.86%. The block's own drop, 0.30% at the workload's 81.7 mW, scales
to about 0.46% at the traffic power, so the two come to about 1.3% a rail of
the 3%, against about 1.8% for release 1.4 at its traffic power.

What a chip must verify
~~~~~~~~~~~~~~~~~~~~~~~

A chip that takes the four-level block must check:

- Chip timing with release 1.5's netlist, SPEF and Liberty views. The view
  check compares the views with the block's own port timing within 2 ps.
  The mode SDC in the hand-off set counts the port budgets from a register
  chosen on extracted wires, within 2 ps of sign-off's choice.
- Its clock tree against the block's insertion delay, 251.4 ps at SS and
  150.6 ps at FF, which is shorter than release 1.4's because the tree
  is smaller and has no root delay buffer.
- Its power and grid budget with the traffic figure above. The macro power
  is an estimate from typical-only views that charge a fixed energy per
  edge.
- Floorplan, DRC and LVS with the new LEF and GDS, and the supply straps on
  M9 (18 VDD and 19 VSS), which lie where the new outline puts them.
- Scan patterns for the new netlist. The 16 chains keep their ports and
  clocks, the 15 core chains hold 1,215 or 1,216 flops and chain 15 the 81
  ``cfg_clk`` flops, the 26 memory gates open in shift mode through
  ``scan_en``, and the scan order list names the 106 spare flops as outside
  every chain.
- Software that reads PARAMS: 4 levels, an export of 64 entries in 129
  beats, an epoch floor of 516 cycles, and key-store words 0x00 to 0x3F and
  0x80 to 0xBF in use (interface specification).


Stock-rule DRC markers
----------------------

The sign-off runs the flow's KLayout deck on a seeded sample of the die's
10 um windows (72 of 360) and fails on any marker of a rule that stock ASAP7
blocks do not break. Markers of the rules that stock blocks also break are
counted but not judged. ``scripts/drc_rules.py`` lists them by rule from the
sign-off's drc output folders. Releases 1.0.1 and 1.2 share 68 of their sampled windows.

===============  =============  ===========  ===========  ===========  ===========
Rule             Release 1.0.1  Release 1.2  Release 1.3  Release 1.4  Release 1.5
===============  =============  ===========  ===========  ===========  ===========
GATE.S.1         22             33           55           0            11
GATE.ACTIVE.S.4  0              0            0            1            0
LIG.LISD.S.7     102            102          266          936          444
LIG.S.4-5        7,243          7,455        7,419        6,197        4,903
M1.S.2           7,447          7,654        7,557        6,252        4,925
M4.S.3           31             59           54           52           38
M4.S.4           21             39           34           26           14
M4.S.5           2,677          3,380        2,863        1,163        894
M5.S.5           435            580          514          193          112
V0.S.1           39             49           90           266          132
V2.M3.AUX.2      4,361          8,888        8,912        8,757        6,753
V4.M5.AUX.2      8,952          18,042       18,080       17,758       13,467
V5.M6.AUX.2      9,558          13,382       11,729       8,781        6,386
V6.M7.AUX.2      6,822          26,820       26,601       26,142       19,576
V7.M8.AUX.2      35,058         70,372       69,893       68,762       50,841
Total            82,768         156,855      154,067      145,286      108,496
===============  =============  ===========  ===========  ===========  ===========

Most of the rise comes from release 1.2's denser grid below M8. The AUX.2
rules mark each cut of the grid's via arrays, so they follow the strap
crossings. The M7-to-M8 arrays doubled with M7 (1,270 to 2,430 in the die),
and the M6-to-M7 arrays grew four times with M6 and M7 (1,282 to 4,860). Each
stack from an M2 rail up to an M5 strap gives one V2 and two V4 markers, and
the stacks doubled with M5 (17,908 to 35,048). V5.M6.AUX.2 marks the grid's
M5-to-M6 vias (3,306 to 10,028) and every signal via from M5 to M6, which rose
11%. M4.S.3 and M4.S.4 lie at the stacks' M4 pads, as do about 30% of the
M4.S.5 and M5.S.5 markers. The cell rules rose with the placement. LIG.S.4-5
and M1.S.2 give one marker per scan flop at LVT and SLVT alike, and V0.S.1
one per clock gate and 24 at tie cells.

Release 1.3 keeps release 1.2's grid, so the via rules stay near release 1.2's counts. Its spare clusters bring 106 tie cells, which raised
LIG.LISD.S.7 from 102 to 266 and, with the nine clock gates of the export
registers, V0.S.1 from 49 to 90. The table comes from ``scripts/drc_rules.py``
on the drc folders of S18 and of drc-only sign-off runs on the rebuilt
releases 1.0.1 and 1.2, whose totals equal those of S11 and S14 (run record
r21).

Release 1.4 (S22) keeps the grid, so the via rules stay near release 1.3's.
Its 67 clusters bring 134 tie cells and its 38 memory gates are large clock
gates, which raised LIG.LISD.S.7 to 936 and V0.S.1 to 266, and one
GATE.ACTIVE.S.4 marker appeared where GATE.S.1 went to none. We did not check
which of its sampled windows are release 1.3's, so the cell rules
(LIG.S.4-5, M1.S.2, M4.S.5) are compared only loosely. The column comes from ``scripts/drc_rules.py`` on S22's drc
folder.

Release 1.5 (S24, whose layout S25 repeated byte for byte) keeps the
grade's grid on a smaller die, so every via rule
fell with the area, and the cell rules with the cell count. Its 53 clusters
bring 106 tie cells (LIG.LISD.S.7 444), and 11 GATE.S.1 markers appeared
where release 1.4 had none. Its sampled windows lie on another outline, so
the columns are comparable only in total. The column comes from
``scripts/drc_rules.py`` on S24's drc folder.

A chip DRC on the whole GDS shows the same rules over the whole die, several
times the sampled counts. Stock ASAP7 blocks break them too, so they can be
set aside by rule name. A marker of any other rule in the block is a fault.
