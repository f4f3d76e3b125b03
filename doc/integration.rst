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
227.99 x 142.56 um and a die of 232.31 x 146.88 um. The port behaviour is specified in the interface specification, and
the design in the design plan.

The block is signed off: the sign-off command gave SIGNOFF PASS on the layout
of run S2 (see the runs table). The open items below say what that rests on.

Views
-----

==========================  ============  ==============================================
View                        Make target   File
==========================  ============  ==============================================
GDS                         ``gds``       ``build/pnr/6_final.gds``
Routed netlist              ``finish``    ``build/pnr/6_final.v``
SPEF, slow, typical, fast   ``finish``    ``build/pnr/6_final_CORNER.spef``
SDC as used by the layout   ``finish``    ``build/pnr/6_final.sdc``
SDC by mode                 none          ``constraints/func.sdc``, ``constraints/shift.sdc``
LEF abstract                ``views``     ``build/views/lucuma_hhd.lef``
Liberty timing model        ``views``     ``build/views/lucuma_hhd_CORNER.lib``
Synthesized netlist         ``synth``     ``build/synth/lucuma_hhd.v``
==========================  ============  ==============================================

``make handoff`` builds all of these and copies them into ``build/handoff``.
The Liberty models are written one corner per session from an SDC without the
driving cells, so that the port driver is not counted twice at the top. The
synthesized netlist has plain flops and tied-off ``scan_out`` ports, because
the layout swaps in the scan flops and stitches the chains, so only the routed
netlist carries the chains.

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

=============  ============  ==========  ==========  =======================
Clock          Port          Functional  Scan shift  Setup / hold uncertainty
=============  ============  ==========  ==========  =======================
core           ``clk``       735 ps      10 ns       25 / 8 ps
configuration  ``cfg_clk``   5 ns        10 ns       150 / 8 ps
=============  ============  ==========  ==========  =======================

The two clocks are asynchronous to each other. Only the register port crosses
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
     - ``clk`` at 735 ps and ``cfg_clk`` at 5 ns with their uncertainties,
       ``scan_en`` held at 0, the common part, and nominal 100 ps delays on the scan ports
   * - ``shift``
     - both clocks at 10 ns with 150 ps setup uncertainty, ``scan_en`` held at 1,
       the common part, and 2 ns scan input and output delays, chain 15 against
       ``cfg_clk`` and the others against ``clk``
   * - common
     - BUFx2 LVT driver and 5 fF load on every port, the port budgets above, and
       the exceptions and derates below

Every exception has its reason:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason
   * - ``set_max_delay -ignore_clock_latency 735`` from ``rst_n`` and ``cfg_rst_n``
     - The reset pins reach only the first flop of their synchronizers. The
       bound keeps a reset edge within one core period of the pin.
   * - ``set_false_path -hold`` from ``rst_n`` and ``cfg_rst_n``
     - A reset edge can come at any time relative to either clock, and the
       synchronizer absorbs it.
   * - ``set_max_delay -ignore_clock_latency 735`` between ``cfg_clk`` and ``clk``,
       both ways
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

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its supply pins on M9.
The grid has rails on M1 and M2, straps on M5, M6 and M7, and dense straps on
M8 and M9, which carry power only. Signals use M1 to M7. The chip connects its
own grid to the block's M9 straps, 2 um wide at a 10.8 um pitch, each of which
is a block pin.

Static IR drop within the block must stay within 3% per rail. A chip that adds
its own drop above the block must share the limit between the two levels,
since the drops add. The block's analysis adds 1.5 mW for each 64x64 macro
and 2.0 mW for each 256x64 macro to the power from the workload, which already
includes the macros' own Liberty power. With ideal supplies on the M9 pins the
drop is 1.49% on VDD and 1.44% on VSS at 218.7 mW (run S2), so a chip grid
may take up to about 1.5% of its own.

Scan
----

The block has full scan with 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` is active high and selects shift in every flop. It also opens every
clock gate, so all flops shift. In functional mode ``scan_en`` must be held at 0,
and the ``scan_out`` ports then carry no information.

========  ===========  ===============================
Chain     Clock        Flops in the current layout
========  ===========  ===============================
0 to 14   ``clk``      1,570 or 1,571 each
15        ``cfg_clk``  81
========  ===========  ===============================

No chain mixes clocks, so the tester can shift the ``clk`` chains and chain 15
on their own clocks, both at 100 MHz, and needs no lockup latches. The scan
inputs and outputs are timed with 2 ns of the 10 ns shift cycle at the tester.
The chains are stitched by location after placement, so their lengths and
order change with every layout.

Open items
----------

- Hold at the fast corner passes by 1.3 ps. A later change to the layout will
  need hold repair again.
- All timing and power through the SRAM macros rest on their typical-only
  views and are estimates.
- The sign-off DRC ran the flow's KLayout deck on 72 of the die's 360
  windows, and LVS traced metal to pins without device extraction, since the
  kit has no sign-off decks.
- The LEF and Liberty views have not been checked in a parent design.
- The chains are stitched by location, so their order changes with every
  layout. No test patterns have been generated.
