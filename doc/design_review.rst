Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added the cases marked R2. Every finding changed the plan
as shown, and no requirement was eased. The last column names the testbench
run (``+test=NAME``) or the flow run that covers the case. All of them were
run again on the release build: run S4 ran the twelve testbench runs on the
RTL and on the synthesized and routed netlists, and the floorplan, timing and
clock checks on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At an epoch switch, row writes of the last old digest land after the
       valid vector is cleared, or forwarding by column alone hands the first
       new digest the old count.
     - high
     - Every slot carries its epoch bit, the valid vector clears when the
       token enters R1, old-epoch writes leave their bit clear, and forwarding
       matches column and epoch bit.
     - ``same_column``
   * - DR-2
     - The export reads a slot before the epoch's last key write is queued,
       and pairs an old key with a new estimate without a lost flag.
     - high
     - The export waits until the token has passed the enqueue stage and no
       write of its half is queued. Lost marks live in the key store.
     - ``epoch_edge``
   * - DR-3
     - The tracker loop with its 32-bit compares and 16-way minimum does not
       fit 735 ps at SS, and all-SLVT would break the 25% share.
     - high
     - Compares move to stage 10, against every entry and the write ahead.
       The stage-11 loop only selects, decides and writes, with the order of
       the entries kept incrementally.
     - ``same_key``; routed timing in S4
   * - DR-4
     - A registered ``export_ready`` repeats or drops a beat.
     - medium
     - ``export_ready`` drives the load enable of the export output flops,
       which sit at the pins, with a skid slice behind them.
     - ``stalls``; port timing in S4
   * - DR-5
     - Keys dropped by a full queue at an epoch start never come back, and a
       queue of 4 drops 8 of 16 level-0 inserts.
     - medium
     - A match on a slot with its lost mark set queues the key again. Queue
       depths are 12, 6, 4 and 2 from level 0 down.
     - ``lost_keys``
   * - DR-6
     - Latency counted from the input register leaves four spare cycles, not
       two, against the bound of 15.
     - medium
     - Latency counts from the cycle the digest is at the pins, 13 cycles.
     - ``workload`` (``FIGURE update_latency_cycles``)
   * - DR-7
     - A multi-word reseed or a length write in traffic gives digests a seed
       set that is neither old nor new, or an epoch that runs to the wrap.
     - medium
     - Seeds and length go to a staging copy that becomes active at an epoch
       start after a commit. The Toeplitz hash keeps the copy to about 600 flops.
     - ``reseed``
   * - DR-8
     - A short core reset in mid-handshake tears a register read or performs
       a write twice.
     - medium
     - The core-side handshake and read hold run on the configuration reset
       brought into ``clk``. The core reset only holds off service.
     - ``core_reset``, ``cfg_reset``
   * - DR-9
     - The outline sized before the scan swap reads 72% utilization, not 63%.
     - medium
     - The outline is computed from the scan-swapped synthesized area. Room for
       macro-input hold buffers is kept in the channels.
     - floorplan check at placement in S4 (62.8%)
   * - DR-10
     - The two key-store macros stacked at the east edge do not fit below the
       macro band.
     - medium
     - The macros sit side by side as a mirrored pair at the east end of the
       export pins.
     - floorplan check and sign-off macro check in S4
   * - DR-11
     - The counter macros' clock pins break the 60 ps slew limit and land on
       an early macro tree.
     - medium
     - Each macro gets its own leaf buffer on the register tree, one level
       above the leaf buffers of its lane's flops.
     - clocks check in S4 (slew 24.7 ps, skew 31.1 ps)
   * - R2-1
     - An older queued write clears the lost mark that a newer dropped write
       set, so a wrong key is exported as good.
     - high
     - A mark is cleared when a write for its address is accepted into the
       queue, not when it reaches the key store.
     - ``lost_keys``
   * - R2-2
     - The first digest of an epoch matches the last old-epoch entry through
       the compare with the write ahead.
     - high
     - The token digest sees an empty tracker, and compares against entries
       of the old epoch are ignored by the digests behind it.
     - ``same_key``, ``epoch_edge``
   * - R2-3
     - Trackers and key store decide an overrun in different cycles and pair
       one epoch's keys with another's estimates.
     - medium
     - The overrun is decided once, at the input stage, and travels with the
       token to the trackers and the key store.
     - ``overrun``
   * - R2-4
     - Writing the next seed set while a commit is pending runs an epoch on
       two seed sets.
     - medium
     - Writes to the staging copy are ignored while a commit is pending, and
       the pending bit is readable.
     - ``reseed``

Eight-level derivative
----------------------

The derivative was read against the requirements, the plan, the as-built
release and the derivative's limits, working cases from six levels to eight.
The RTL scales with the level count, and the findings lie around it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D8-1
     - The level count reached synthesis, lint and equivalence only. The top's
       default, the model and the testbenches stayed at six, so the bench
       passed six-level RTL while the netlist had eight, and sign-off would
       fail the export length (257 beats against 193) and the epoch-length
       floor (1,028 against 772).
     - high
     - The level count is one define of the RTL package, set by each
       configuration's design description. The model takes it from the
       package, and the bench compares PARAMS with the model after reset.
     - ``check-levels-fails``; the twelve runs at eight levels in S8
   * - D8-2
     - Both configurations run one after the other in CI take about 54
       minutes against the 30-minute aim.
     - low
     - The landing checks run a layout lane and a function lane side by side,
       with the flow pinned at eight threads.
     - CI time in run record r14
   * - D8-3
     - The chip's share of the 3% drop was set for release 1.0's 218.8 mW. At
       eight levels the block draws more, so the same chip grid drops more
       and the sum passes 3%.
     - low
     - The derivative's integration notes give the chip's share from its own
       drop analysis, as a current and a grid resistance.
     - power and IR checks in S8; integration notes, Power

Release 1.0.1
-------------

The statistics clear was read by a reviewer who had no part in it, with the
requirements, the interface specification, the ECO's plan, its RTL patch,
its script and its configuration. The reviewer worked cases cycle by cycle
with a port-level testbench of their own on the patched RTL and on the ECO's
routed netlist. The first rows are the hazards of the change itself, the
others the findings of that reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A clear meets an event of its statistic in the same core cycle, for
       example the last beat of an export and a clear of EXPORTS. Clearing
       after the increment would lose the event.
     - high
     - The clear replaces the old count by zero ahead of the adder, so the
       event of the clear's cycle starts the new count. MAX_LATENCY compares
       the new sample with zero.
     - ``clear`` (each statistic with its event one cycle before, at and
       after its count cycle)
   * - H2
     - A clear arrives during a core reset, or before it and is not yet
       performed when the reset acts.
     - medium
     - The core reset only holds off service, so the clear is performed once
       after the reset, on statistics that are already zero.
     - ``clear`` (both orders)
   * - H3
     - A configuration reset cuts the handshake of a clear.
     - medium
     - The clear is one core cycle's write. It is performed in one cycle or
       not at all, and the host repeats it.
     - ``clear`` (reset at each handshake phase)
   * - H4
     - A clear of one statistic changes another, or the export header's epoch
       number or digest count.
     - medium
     - Each clear decodes its own address. The export header's counts come
       from the input stage, which the change does not touch.
     - ``clear``; proof that the released layout differs from the ECO's at
       exactly the 197 statistic flops
   * - E1-1
     - The count-cycle table gave each statistic one cycle too late (EXPORTS
       two), so a digest at the pins in ``w - 3`` was to survive a clear in
       ``w`` but reads 0 on the RTL and the netlist.
     - high
     - The table was corrected to ``t + 2``, ``b + 2``, ``x + 1`` and
       ``t + 14``, with a worked example.
     - ``clear`` at each statistic's count cycle
   * - E1-2
     - The ECO gated bit 3 of the key-write counts as an upper bit because its
       event bit is tied low at six levels, but that flop can power up at 1,
       and the proof against the patched RTL failed on both registers.
     - high
     - Bit 3 takes the event gate like the other count bits.
     - sign-off ``equiv`` and ``rtl``; ``equiv-layout-pair``
   * - E1-3
     - No test wrote a statistic address, so the model, the bench and the
       mutants knew nothing of the clear.
     - high
     - The model and the testbench are patched with the ECO, and the run
       ``clear`` was added.
     - ``clear``; mutants in the ECO's sign-off
   * - E1-4
     - The specification said both that release 1.1 ignores a write to a
       statistic and that every release from 1.0.1 on clears it.
     - medium
     - The register table names release 1.0.1 as the one that clears.
     - none needed
   * - E1-5
     - The ECO's configuration had no goals, so its bounds on cells and nets
       were not checked.
     - low
     - Goals on cells added, removed, resized and moved and on nets
       rerouted.
     - sign-off ``goals``
   * - E1-6
     - A read followed by a clear loses the events counted between the two
       accesses, about 50 core cycles.
     - low
     - The specification tells the host to take differences of successive
       reads and to clear only to start a new count.
     - none needed

Release 1.2: the 1.5 GHz speed grade
------------------------------------

The speed grade was read against the requirements, the design plan with its
section on the grade, the grade's limits and the project as built, and its
budgets were recomputed at 666 ps. The path-class slacks before any work, the
port budgets, the first use of a crossing value and the SLVT share were found
sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The chip grid, about 34 mOhm per rail, was given 1.5% for 218.8 mW.
       At the grade's 241.5 mW it drops 1.66% and the block's released grid
       about 1.64%, 3.30% on VDD and 3.24% on VSS in all, while the grade's
       limits still allowed the block 3%.
     - high
     - The chip grid stays as built for release 1.0, so the block keeps 1.3%
       per rail up to 245 mW, locked in the grade's limits. The grid below M8
       is redesigned for it.
     - sign-off ``ir`` of the grade; the sum of both drops in the integration
       notes
   * - SG-2
     - The floorplan spread the 114 west pins up to the macro band less its
       halo, so a changed band or halo moved 113 of them. The die-area goal
       passed a die of 240.00 x 142.17 um, and a clock tree 34 ps shorter
       would shift every port against a chip tree balanced for release 1.0.1.
     - high
     - Every signal pin is placed from release 1.0.1's LEF, and the grade's
       LEF is compared with it in size, pin shapes and supply ports. The
       integration notes give the insertion delay at SS and FF beside
       release 1.0.1's.
     - ``check-drop-in`` and ``check-drop-in-fails``; insertion figures in
       the integration notes
   * - SG-3
     - Correcting the router's port-budget reference register (3.5 ps off
       the FF mean at six levels, 11.8 ps at eight) was counted as setup
       slack. Sign-off already picks its reference with parasitics loaded, so
       the correction moves sign-off's setup by nothing, and in the router it
       takes about 3 ps of hold credit from each ``clk`` input.
     - low
     - Listed as a correlation fix between the router and sign-off, not as a
       means to close 666 ps.
     - router and sign-off port-path figures side by side in the grade's run
       record
   * - SG-4
     - The reset pins stayed bounded at 735 ps, so at 666 ps a 700 ps reset
       wire passes yet takes 1.05 core periods.
     - low
     - The reset bound and the crossing bounds take the core period from its
       one definition.
     - sign-off ``sdc`` and ``exceptions`` checks of the grade

Releases 1.3 and 1.3.1: spare cells and a metal-only ECO
--------------------------------------------------------

The plan's sections on the spares and the metal-only ECO were read against
the requirements, the grade's limits and the sign-off command's help. The
2^18 reset value against the floor, the export length and the queues, the
PARAMS read path through the held address and the hold register, the reset
change from the planned spare mix, the spare count against the outline, the
SLVT share and utilization, and the two-step equivalence were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - Spare scan flops with a tied clock pin are unclocked registers, which
       the early run and the constrained check fail and no exception covers.
       Hanging a used one on the nearest leaf later adds a sink, which the
       ECO's frozen clock-tree check rejects, and loads a leaf sized for the
       slew limit.
     - high
     - Spare flops join the core clock net before the tree is built, so they
       are sinks of the tree from the start, with D, SE and SI tied. A change
       only re-straps D and QN. Their clock power counts in the 245 mW.
     - release 1.3's early run and constrained check (CI, S18); release
       1.3.1's frozen clock-tree check (S20)
   * - MO-2
     - The spare and ECO configurations include the grade's limits, not a
       limits file of their own name, so the lock check was expected to fail
       and their pending rows to be refused.
     - checked, not a fault
     - None needed. Release 1.0.1's configuration includes release 1.0's
       limits and passed the lock check, and the locked pending row ``*``
       lets any row be listed.
     - the lock check of both configurations (CI, S18, S20)
   * - MO-3
     - A point at the centre of a 30 um square is 21 um from its cluster in a
       straight line but 30 um as routed, and a gate inserted into a net adds
       that wire out and back, plus a pitch when the nearest cell of its kind
       is taken, so a 30 um pitch costs up to 90 um of wire.
     - low
     - The pitch is derived from routed x-plus-y distance, out and back, with
       one more pitch: 20 um, 53 clusters, 1.5% of the cells.
     - the grid figures in the design plan; setup of release 1.3.1's changed
       paths (E5, S20)
   * - MO-4
     - The drop-in check of release 1.3 compares only the LEF, but the tree
       is built again, so the insertion delay can move against a chip
       balanced to release 1.2's views.
     - low
     - Release 1.3's insertion at SS and FF must stay within 10 ps of
       release 1.2's, and both are given in the integration notes. A delay
       buffer at the tree's root makes up what the new tree lacks.
     - the insertion figures of S18 against S14
   * - MO-5
     - The router moves neighbouring wires and clock trunks on an incremental
       route, so a bound on rerouted nets taken from the touched nets alone
       can fail.
     - low
     - The bound was set from the trial stage E5, which rerouted the 34
       touched nets and two untouched signal nets beside them, 36 in all.
       Should a later edit move more, the untouched nets are held.
     - release 1.3.1's frozen figures (S20)
   * - MO-6
     - Six CI lanes peaked at 33 GB of 47 GB, and two more flat layouts do
       not fit beside them.
     - low
     - CI lays out only the releases being closed, and the byte-for-byte
       rebuild of the released layouts moves to make signoff.
     - CI time and peak memory in the runs table (C4)

Release 1.4: memory clock gating
--------------------------------

The plan's section on the low-power revision was read with the memories'
Liberty views, the released clock tree stage and the sign-off command's help
pages. The power budget, the read loop's timing with gated macro clocks,
scan, reset and the drop-in were worked through. The enable timing, the
drop-in claim and the drop share gave no failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - The register clock gate is an ICGx2. Into one macro clock pin and a
       few um of wire, about 27 fF, it gives about 100 ps of slew at
       typical, against the 60 ps clock-pin limit, so all 38 gated pins
       would fail the clocks check.
     - high
     - The memory gates are an ICGx8DC (about 28 ps), in a wrapper of their
       own, and the layout keeps them from resizing.
     - sign-off clocks and electrical checks of release 1.4 (S22)
   * - LP-2
     - The released tree stage takes every macro clock pin off the tree and
       hangs each macro on a BUFx12f leaf. Kept as it is, it cuts the pins
       from their gates and the power stays at 236.5 mW. Dropped, each pin
       lands a gate delay late, about 41 ps at FF against +4.5 ps of hold on
       1,404 macro inputs.
     - high
     - The gate is the macro's leaf, fixed beside its pin, and the stage
       stops unless every macro clock pin is driven by its own gate alone.
       Because a gate's clock input is 6.8 fF, each macro's gates hang on a
       BUFx12f of their own one level higher (design plan, Release 1.4).
       Each pin's arrival is reported against its capture flops.
     - the clock stage's gate check; ``make macro-clock-report``; sign-off
       slack at SS and FF and the power figure (S22)
   * - LP-3
     - The workload is half idle, so 1.4 should draw about 120 mW, not
       160 mW, and gates enabled by any valid digest (about 156 mW) would
       pass a 170 mW goal. The testbench cannot see such a gate.
     - high
     - The goal is ``power_mw`` at most 135 mW, a hand-made fault with gates
       on the valid flags must fail it, and the README gives both releases
       over the five epochs of traffic alone.
     - sign-off power and goals checks (S22); ``make
       check-power-gates-fails``; ``make check-gate-activity`` for a gate
       held open; the traffic-window runs P1 and P2

Release 1.5: the four-level derivative
--------------------------------------

The plan's section on the four-level derivative was read with the locked RTL
and testbench, the flow settings and the run records of release 1.4. A
digest, an export and the epoch floor were worked at four levels, as were
the outline and band arithmetic, the room between the band and the key-store
pair, the power estimate and its goal, the drop share and the cell ceiling.
The outline, channel and pin arithmetic, the 516-cycle floor, the 129-beat
export, the queue depths, the 26 gates and the 22 mW of fixed macro power
gave no failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L4-1
     - The plan gave the key-store address as {half, level, slot} in
       1 + 2 + 4 bits, so that only the lower half of each macro is used.
       The RTL keeps a 3-bit level field, so epoch 1 writes half 1 at words
       0x80 to 0xBF, and a check of address bit 7 fails at the first insert
       of epoch 1 while the words that are really unused go unwatched.
     - high
     - The used words are {half, 0, level[1:0], slot}, so address bit 6 is
       never 1. The interface specification gives the words in use.
     - ``make check-keystore-words`` on every bench run and
       ``make check-keystore-words-fails`` on drain writes with bit 6 set
   * - L4-2
     - The power estimate took six-level activity. At four levels the
       workload's epochs are 516 cycles, digests are valid in about 40% of
       its cycles, the gated block draws about 81 mW, and gates enabled by
       any valid digest add about 19 mW. A 100 mW goal would pass or fail
       that fault on noise.
     - high
     - The goal is ``power_mw`` at most 90 mW, and the gate activity probe
       also judges every macro clock edge against the macro's own enable
       pin.
     - sign-off power and goals checks (S25); ``make
       check-power-gates-fails``; ``make check-gate-activity-valid-fails``
   * - L4-3
     - The band with its halo takes 58 um from the north edge and the
       key-store pair reaches 55 um with its halo, so only 12 um of rows lie
       between them on the east side, and with the channels left to the row
       logic the rows below the band would carry about 80%.
     - moderate
     - The plan gives the 12 um, lets the row-2 transport and insert nets
       cross over the key-store pair on M5 to M7, and opens the channels to
       the estimator and part of the trackers.
     - the floorplan check's utilization (63.5% at placement start), the
       congestion of R22's global route (three edges over the adjusted
       capacity, all with free tracks) and the unit picture
   * - L4-4
     - Minor: the drop comment called 245 mW a full-load figure; PARAMS bits
       15:8 read 1 on new base layers; a level costs 10,087 cells, not 9,950;
       a request for a cell ceiling under 110,000.
     - low
     - The comment says where 245 mW came from, and the integration notes
       give both drops at the four-level traffic power. The interface
       defines bits 15:8 as the register function's revision. The estimate
       of 62,000 stands; the ceiling stays twice the estimate.
     - the integration notes' drop table; the interface's PARAMS table; the
       first synthesis (63,151 cells, R21)
