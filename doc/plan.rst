Lucuma-HHD design plan
======================

Lucuma-HHD summarizes the flows of one 1.6 Tb/s switch pipeline. It takes one
104-bit flow key per cycle at 1.36 GHz, counts it in a universal sketch of
three count-sketch rows and ``LEVELS`` nested levels, and keeps the 16 heaviest
flows of every level in a tracker. At each epoch end the trackers and their
keys go out on a 128-bit valid/ready export. The block is flat (top module
``lucuma_hhd``) on ASAP7. The level count is a build option. Release 1.0 has
``LEVELS`` = 6, with 18 two-port 64x64 counter macros and two single-port
256x64 key-store macros. The eight-level derivative, to be released as 1.1,
has 24 counter macros and the same two key-store macros. Figures that depend
on the level count are given for both where the derivative has them, and
otherwise belong to release 1.0. Section Level count lists what changes, and
run R12 is the derivative's first synthesis and floorplan.

Everything seen at the ports and registers is specified in the interface
specification. This plan covers how the block is built, placed and clocked,
and where its sizes and margins come from.

Units and pipeline
------------------

We number the pipeline stages by the cycle in which a digest sits in the
stage's register, so a digest at the pins in cycle -1 is in stage 0 in cycle 0
and in the register ``s7_word`` in cycle 7. Every stage moves every cycle and
nothing stalls. Each stage carries a slot whether or not it holds a digest, and
every slot carries its metadata:

=============  =====  =============================================================
Field          Width  Meaning
=============  =====  =============================================================
``valid``      1      the slot holds a digest
``tag``        4      free-running cycle count mod 16 when the slot was in stage 0
``epoch``      1      epoch parity, flips at every epoch end
``token``      1      first slot of an epoch after the first epoch
``overrun``    1      with ``token``, the epoch that just ended is an overrun
``half``       1      key-store half that this slot's epoch writes
=============  =====  =============================================================

=======  =================  ===============================================================
Stage    Unit               Work in this cycle
=======  =================  ===============================================================
0        ``hhd_ingress``    digest, tag and epoch metadata in the input register at the
                            south pins
0        ``hhd_hash``       four partial parities per hash bit, offset folded in
0        ``hhd_keystore``   key written to key-window slot ``tag`` at the end of the cycle
1        ``hhd_hash``       parities joined, depth counted from the sampling bits
2        ``hhd_hash``       results leave the stage-2 register and travel north
3        ``hhd_row``        transport register at the row units
4        ``hhd_row`` R0     read enable and address on both banks of every lane, column
                            valid bit looked up, forwarding compares made
5        ``hhd_row`` R1     read data, bank mux, valid mask and forwarding in one AND-OR,
                            loop select into the R2 register
6        ``hhd_row`` R2     one-cycle update loop that adds the sign at the digest's depth
7        ``hhd_row``        word on the macro write port and to the estimator
7        ``hhd_estimator``  per-row sums over the upper and the lower half of the levels
8        ``hhd_estimator``  suffix sums, sign applied
9        ``hhd_estimator``  signed median of the three rows, registered in each tracker
10       ``hhd_tracker``    compare with every entry and with the entry the digest ahead
                            is writing
11       ``hhd_tracker``    one-cycle loop that selects the compares that hold, decides
                            match, fill or replace, and writes
12       ``hhd_keystore``   tracker shows the update, and inserts and lost-mark matches
                            offer the key from the window to the level queues
=======  =================  ===============================================================

The slot metadata reach the later units through plain delay lines
(``hhd_delay``) from the stage-2 register: depth, signs and valid for 5 stages
to the estimator, fingerprint, epoch, overrun and token for 7 stages to the
trackers, and tag, half, overrun, token and valid for 10 stages to the key
store.

Rows
~~~~

A row word holds one column's counters, 32 bits a level. Each digest reads its
column in R0, and R1 forms the word from the macro data and from writes that
the read cannot see yet. Those are the writes of the three digests ahead. The
one directly ahead is still in the update loop and is taken through the loop
select. The other two come from the write register (``s7_word``) and from the
word landing on the macro in this cycle (``s8_word``). The compares are made a
stage early and registered, so R1 only has the AND-OR. Forwarding matches on
column and epoch bit together (the design review, DR-1).

The epoch clear is lazy. A 128-bit valid vector per row is cleared when the
token enters R1, a write of the current epoch sets its column's bit, and a
column whose bit is clear reads as zero. An old-epoch write that lands after
the clear still writes the macro but leaves the bit clear. The R0 lookup of the
valid bit also takes the set and the clear that land on the same edge.

The R2 adder adds only +1 or -1, so every bit of the counter at the digest's
depth flips when all bits below it are ones (or zeros, going down). The adder is
one AND tree per bit, enabled by a registered per-level flag.

Trackers
~~~~~~~~

Each tracker keeps its 16 entries (valid, fingerprint, estimate) and their order
as the upper triangle of a pairwise matrix (``below[a][b]`` for a < b). In stage
10 it compares the digest's fingerprint and estimate with every entry as it
stands and with the digest one cycle ahead. In stage 11 each entry takes the
compare with the digest ahead if it was written at the last edge, and its own
stored compare otherwise. The minimum entry is then an AND of registered order
bits, and the lowest empty entry is the edge of the valid bits, which fill from
slot 0 and clear together. No 32-bit compare sits in the loop (DR-3).

A token in stage 11 copies the entries into a shadow through a clock gate,
unless it carries ``overrun``, and clears the entries. The token's own digest
sees an empty tracker, and compares made against the old entries are dropped.

Key store and export
~~~~~~~~~~~~~~~~~~~~

The key window holds the last 16 keys by tag, each slot behind its own clock
gate. In stage 12 the slot to read was decoded a cycle earlier from
``tag_now - 11``, so ``s12_tag`` stays off the path into the queues. Each level
has a shift queue (``hhd_write_queue``) with a clock gate per entry. The key-store
port serves the queues round-robin, and gives the export the first cycle of its
run and every fourth cycle after it. The export also takes any cycle in which
no queue holds a write. Lost marks are an array ``[2][LEVELS][16]`` in the key
store.

The export (``hhd_export``) starts once its token has passed stage 12 and no
write of its half is queued. It reads up to four entries ahead of the beats,
assembles a header and two beats an entry, and passes them through a two-beat
skid slice that sees only a registered ready. The output register behind it is
loaded by ``export_ready`` itself (DR-4).

Registers
~~~~~~~~~

The register port is registered on ``cfg_clk``. The request crosses into
``clk`` through ``hhd_sync``, the core performs the access once on the held
address and data, and the acknowledge crosses back the same way. The core keeps
the read data in ``read_hold`` from the access until the request falls. The
request synchronizer, the acknowledge and the hold are reset by the
configuration reset brought into ``clk``, and the core reset only holds off the
access (DR-8). Seeds and epoch length go to a staging copy, and ``commit_apply``
from the input stage loads the active copy. Every staging word and the active
copy have their own clock gate, and reset opens the gates so that the reset
values load.

Module interfaces
~~~~~~~~~~~~~~~~~

All modules run on ``clk`` with the synchronous active-high ``reset`` of the core
reset synchronizer, except where noted. Signal names carry the stage of the
register that drives them (``s7_``), or are plain where a signal is not part of
the digest pipeline. Widths come from ``hhd_pkg``, and ``L`` below stands for
``LEVELS``.

``hhd_ingress`` (stage 0, south-west)

.. list-table::
   :header-rows: 1
   :widths: 44 8 14 34

   * - Signal
     - Dir
     - Width
     - Use
   * - ``digest_valid``, ``digest_key``
     - in
     - 1, 104
     - pins
   * - ``enable``, ``length_active``, ``commit_pending``
     - in
     - 1, 31, 1
     - from the registers
   * - ``export_done``
     - in
     - 1
     - last beat taken in this cycle
   * - ``s0_valid``, ``s0_key``, ``s0_tag``
     - out
     - 1, 104, 4
     - stage-0 slot
   * - ``s0_epoch``, ``s0_token``, ``s0_overrun``, ``s0_half``
     - out
     - 1 each
     - stage-0 metadata
   * - ``tag_now``
     - out
     - 4
     - free-running tag, equal to ``s0_tag``
   * - ``commit_apply``
     - out
     - 1
     - load the active copy at this edge
   * - ``epoch_end``, ``overrun_seen``
     - out
     - 1 each
     - statistics pulses
   * - ``export_epoch``, ``export_digests``
     - out
     - 32 each
     - header values of the epoch being exported

The epoch counter starts with the first digest taken after reset. The overrun
is decided once, when the last slot of an epoch is in stage 0, from a busy flag
that every non-overrun epoch end sets and ``export_done`` clears. The decision
travels with the token (DR-2, R2-3). ``commit_apply`` fires once a commit has
been pending for four cycles, on the edge at which the token slot enters stage 0,
or at once while epoch 0 has not started.

``hhd_hash`` (stages 0 to 2, south-west)

.. list-table::
   :header-rows: 1
   :widths: 44 8 14 34

   * - Signal
     - Dir
     - Width
     - Use
   * - ``s0_valid``, ``s0_key``, ``s0_tag``, ``s0_epoch``, ``s0_token``,
       ``s0_overrun``, ``s0_half``
     - in
     - as above
     - stage-0 slot
   * - ``seed``, ``offset``
     - in
     - [5][119], [5][16]
     - active copy, bits above a function's width unused
   * - ``s2_valid``, ``s2_col``, ``s2_sgn``
     - out
     - 1, [3][7], 3
     - row columns and signs
   * - ``s2_depth``, ``s2_fp``
     - out
     - 3, 16
     - depth and fingerprint
   * - ``s2_tag``, ``s2_epoch``, ``s2_token``, ``s2_overrun``, ``s2_half``
     - out
     - 4, then 1 each
     - slot metadata

``hhd_row`` (x3, stages 3 to 7, north band)

.. list-table::
   :header-rows: 1
   :widths: 44 8 14 34

   * - Signal
     - Dir
     - Width
     - Use
   * - ``s2_valid``, ``s2_col``, ``s2_sgn``, ``s2_depth``
     - in
     - 1, 7, 1, 3
     - this row's column and sign
   * - ``s2_epoch``, ``s2_token``
     - in
     - 1 each
     - epoch bit and token
   * - ``s7_word``
     - out
     - [L][32]
     - the column's counters after the update

A row contains ``2 * ceil(L/2)`` wrappers ``hhd_counter_ram``, three lanes by two
banks at six levels and four lanes by two at eight.

``hhd_estimator`` (stages 7 to 9, middle)

.. list-table::
   :header-rows: 1
   :widths: 44 8 14 34

   * - Signal
     - Dir
     - Width
     - Use
   * - ``s7_word``
     - in
     - [3][L][32]
     - words of the three rows
   * - ``s7_sgn``, ``s7_depth``, ``s7_valid``
     - in
     - 3, 3, 1
     - from the delay line
   * - ``s9_est``
     - out
     - [L][32]
     - median, combinational from the stage-9 registers
   * - ``s9_offer``
     - out
     - L
     - valid and level at most the depth, registered

``hhd_tracker`` (x L, stages 10 to 12, middle)

.. list-table::
   :header-rows: 1
   :widths: 44 8 14 34

   * - Signal
     - Dir
     - Width
     - Use
   * - ``scan_en``
     - in
     - 1
     - test enable of the shadow clock gate
   * - ``s9_offer``, ``s9_est``, ``s9_fp``
     - in
     - 1, 32, 16
     - this level's offer, registered inside
   * - ``s9_epoch``, ``s9_token``, ``s9_overrun``
     - in
     - 1 each
     - metadata (``s9_epoch`` is unused)
   * - ``s12_insert``, ``s12_match``, ``s12_slot``
     - out
     - 1, 1, 4
     - event of the digest in stage 12
   * - ``shadow_slot``
     - in
     - 4
     - shadow entry to read
   * - ``shadow_valid``, ``shadow_fp``, ``shadow_est``
     - out
     - 1, 16, 32
     - that entry, registered, one cycle after the request

The top selects the level of the shadow read with ``shadow_level`` delayed by a
register, so that it meets the trackers' registered answer.

``hhd_keystore`` (stages 0 and 12, key store south-east)

.. list-table::
   :header-rows: 1
   :widths: 44 8 14 34

   * - Signal
     - Dir
     - Width
     - Use
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``s0_valid``, ``s0_key``, ``s0_tag``, ``tag_now``
     - in
     - 1, 104, 4, 4
     - key-window write and read select
   * - ``s12_valid``, ``s12_tag``, ``s12_half``, ``s12_token``, ``s12_overrun``
     - in
     - 1, 4, then 1 each
     - stage-12 slot
   * - ``s12_insert``, ``s12_match``, ``s12_slot``
     - in
     - L, L, [L][4]
     - tracker events
   * - ``shadow_level``, ``shadow_slot``
     - out
     - 3, 4
     - shadow entry to read
   * - ``shadow_valid``, ``shadow_fp``, ``shadow_est``
     - in
     - 1, 16, 32
     - shadow read data
   * - ``export_epoch``, ``export_digests``
     - in
     - 32 each
     - header values
   * - ``export_ready``
     - in
     - 1
     - pin
   * - ``export_valid``, ``export_data``
     - out
     - 1, 128
     - pins
   * - ``export_done``
     - out
     - 1
     - last beat taken in this cycle
   * - ``key_accepted``, ``key_lost``
     - out
     - 4 each
     - key writes queued and dropped in this cycle
   * - ``latency_valid``, ``latency``
     - out
     - 1, 5
     - latency of the digest in stage 12

It contains the key window, the lost marks, one ``hhd_write_queue`` per level,
the port arbiter, two ``hhd_key_ram`` wrappers and ``hhd_export``.

``hhd_write_queue`` (one per level, parameter ``DEPTH``)

.. list-table::
   :header-rows: 1
   :widths: 44 8 14 34

   * - Signal
     - Dir
     - Width
     - Use
   * - ``scan_en``
     - in
     - 1
     - test enable of the entry clock gates
   * - ``push``, ``push_key``, ``push_slot``, ``push_half``
     - in
     - 1, 104, 4, 1
     - accepted write
   * - ``pop``
     - in
     - 1
     - head written to the key store
   * - ``head_key``, ``head_slot``, ``head_half``
     - out
     - 104, 4, 1
     - oldest write
   * - ``nonempty``, ``full``
     - out
     - 1 each
     - fill state
   * - ``drain_half``
     - in
     - 1
     - half that the export waits for
   * - ``holds_drain_half``
     - out
     - 1
     - a write of that half is queued

``hhd_export`` (south-east, at the export pins)

.. list-table::
   :header-rows: 1
   :widths: 44 8 14 34

   * - Signal
     - Dir
     - Width
     - Use
   * - ``token``, ``token_half``
     - in
     - 1 each
     - non-overrun token in stage 12 and its half
   * - ``half_queued``
     - in
     - 1
     - a write of the export's half is queued
   * - ``export_half``
     - out
     - 1
     - half being exported
   * - ``owns_port``, ``read_request``
     - out
     - 1 each
     - port share and key read request
   * - ``read_grant``
     - in
     - 1
     - key read granted in this cycle
   * - ``read_address``
     - out
     - 8
     - key-store read address
   * - ``read_key``
     - in
     - 104
     - key-store read data
   * - ``shadow_level``, ``shadow_slot``
     - out
     - 3, 4
     - shadow entry to read
   * - ``shadow_valid``, ``shadow_fp``, ``shadow_est``, ``lost_mark``
     - in
     - 1, 16, 32, 1
     - entry data
   * - ``export_epoch``, ``export_digests``
     - in
     - 32 each
     - header values
   * - ``export_ready``
     - in
     - 1
     - pin
   * - ``export_valid``, ``export_data``
     - out
     - 1, 128
     - pins
   * - ``export_done``
     - out
     - 1
     - last beat taken in this cycle

``hhd_regs`` (both clocks, west)

.. list-table::
   :header-rows: 1
   :widths: 44 8 14 34

   * - Signal
     - Dir
     - Width
     - Use
   * - ``cfg_clk``, ``cfg_reset``
     - in
     - 1 each
     - configuration clock and its reset
   * - ``cfg_reset_core``
     - in
     - 1
     - configuration reset brought into ``clk``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - pins
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - pins
   * - ``commit_apply``
     - in
     - 1
     - load the active copy
   * - ``enable``, ``length_active``, ``commit_pending``
     - out
     - 1, 31, 1
     - control
   * - ``seed``, ``offset``
     - out
     - [5][119], [5][16]
     - active copy
   * - ``digest_taken``, ``epoch_end``, ``overrun_seen``, ``export_done``
     - in
     - 1 each
     - statistics events
   * - ``key_accepted``, ``key_lost``, ``latency_valid``, ``latency``
     - in
     - 4, 4, 1, 5
     - statistics counts

It contains ``hhd_cfg_port``, the configuration-side registers and the
acknowledge synchronizer on ``cfg_clk``. Statistics events are registered once
before they are counted, because ``export_done`` comes straight from the
``export_ready`` pin and the key counts arrive late in the cycle.

Wrappers: ``hhd_counter_ram`` (one ``fakeregfile_64x64``, both ports on ``clk``,
mask tied to ones), ``hhd_key_ram`` (one ``fakeram_256x64``, unused data bits
tied off), ``hhd_clock_gate`` (the kit's ``ICGx2_ASAP7_75t_L`` with ``scan_en`` on
its test enable), ``hhd_sync`` (two flops with reset) and ``hhd_reset_sync`` (two
plain flops).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 50

   * - Use
     - Macro
     - Count
     - Organization
   * - Counters
     - ``fakeregfile_64x64`` two-port, 8.36 x 28.0 um, pins on one side edge
     - 18 at six levels, 24 at eight
     - lane ``l`` holds levels ``2l`` (bits 31:0) and ``2l+1`` (bits 63:32), bank is
       column bit 6, address is column bits 5:0, whole-word writes
   * - Key store
     - ``fakeram_256x64`` single-port, 16.72 x 42.0 um
     - 2
     - address {half, level, slot}, ``u_ram_low`` holds key bits 63:0 and
       ``u_ram_high`` key bits 103:64

At six levels the key store uses 2 x 6 x 16 = 192 of its 256 words, and eight
levels use all 256. The
withdrawn ``fakeregfile_128x64`` is removed from the run-time copy of the kit,
and the set-up fails if any file still names it. The kit has no simulation
model for these macros, so we wrote our own from the LEF and Liberty pins. The
two-port model returns X for a read of the address written in the same cycle,
so that a forwarding fault shows in simulation. Both macros have a typical view
only, and we time them with twice the cells' derate (10%), so every figure
through a macro is an estimate.

Latency
-------

Latency is counted from the cycle in which ``digest_valid`` is high at the pins
to the first cycle in which the tracker shows the update. A digest at the pins
in cycle -1 enters stage 0 in cycle 0, and the stage-11 loop writes its entry at
the end of cycle 11, so the tracker shows it in cycle 12. That is
12 - (-1) = 13 cycles against the specification's bound of 15, with two cycles
left for wire stages that layout may need (DR-6). The stages are the same at
eight levels: the estimator's wider first stage fits its cycle, and the
derivative's workload run measured 13 cycles too (run S8), so the two spare
cycles are still unused.

The 16-slot key window holds a key long enough for the bound. The key is written
at the end of cycle 0 and overwritten by the next digest with the same tag at the
end of cycle 16, so it can be read in cycles 1 to 16. Stage 12 reads it in cycle
12. With both spare cycles spent it would be read in cycle 14. ``MAX_LATENCY``
is formed from the tag difference mod 16 plus one, so it reads true up to 16.

Adding a stage means changing, together: the ``hhd_delay`` lengths (5, 7 and 10),
the window read offset of 11 in the key store, the latency in the reference
model, and the timing figures of the interface specification (latency 13,
queue offers at ``t + 13``, export start at ``b + 14``).

Size
----

``LEVELS`` sets the size. Each level adds a tracker, a write queue, half a lane
of counter macros in every row and 32 bits to every row word. The
specification asks for about 84,000 instances and accepts 4 to 8 levels. We
count instances as the sign-off size check counts them, as cells of the
synthesized netlist. The first synthesis of the full design gave:

======  =========  ================
Levels  Cells      Against 84,000
======  =========  ================
8       101,001    +20.2%
7       91,645     +9.1%
6       82,533     -1.7%
======  =========  ================

A level costs about 9,200 cells (9,356 from 8 to 7 and 9,112 from 7 to 6), so 6
is the only count near 84,000, and release 1.0 uses it. The netlist of the
release build (run S4) has 82,096 cells, 23,641 of them flops, and 77
clock gates.

Placement adds taps, end caps and repair buffers, which the size check does not
count. In a trial placement at 8 levels, 101,001 synthesized cells became
112,690 placed instances (+11.6%), 5,274 of them taps and end caps. The routed
block of run S4 holds 98,731 cells without fill and taps, from 82,096
synthesized cells (+20.3%). Of the difference, 9,918 are hold buffers, mostly
on scan paths, and 1,236 are clock buffers. Taps and end caps add 5,051.

A lane holds two levels, so at six levels a row needs ``ceil(6/2)`` = 3 lanes
in each of two banks, and the three rows take 3 x 3 x 2 = 18 counter macros.
With the two key-store macros that makes 20. At eight levels a row needs 4
lanes, which gives 3 x 4 x 2 = 24 counter macros and 26 in all (14 at 4
levels).

Level count
-----------

``LEVELS`` comes from one place, the define ``HHD_LEVELS`` in ``hhd_pkg``. It
gives ``SKETCH_LEVELS``, the default of the top's ``LEVELS`` parameter, and is 6
when no define is given. The derivative's design description sets it to 8, and
make passes it to synthesis, lint, the simulator and equivalence. Any make
target with ``CONFIG=lucuma_hhd_levels8`` builds the derivative in
``build/levels8``, with its own sign-off configuration and floorplan settings.
Without it, make builds release 1.0 in ``build``.

==========================================  ============  =============
Figure                                      Six levels    Eight levels
==========================================  ============  =============
Counter bits in a row word                  192           256
Lanes in a row, counter macros              3, 18         4, 24
Macros with the key store                   20            26
Trackers and write queues                   6             8
Write-queue entries, their flops            28, 3,052     32, 3,488
Counters in each half sum of stage 7        3             4
Counter bits into the estimator             576           768
Estimate bits to the trackers               192           256
Hash output bits (sampling bits)            45 (5)        47 (7)
Key-store words in use                      192           256
Export entries, beats                       96, 193       128, 257
Epoch-length floor in cycles                772           1,028
Synthesized cells                           82,096 (S4)   102,270 (R12)
Flops                                       23,641        28,959
Clock gates                                 77            83
==========================================  ============  =============

Most of the growth is in the two extra trackers. The new levels also bring six
clock gates: one for each new tracker's shadow and one for each of the four
new queue entries. The estimator's first stage sums four counters in each half
instead of three, which adds one carry-save level to that stage.

Run R12 gave 102,270 cells without the 26 macros (102,296 instances with
them), 16,207.8 um2 of cell area and 6,879.7 um2 of macro area by the Liberty
views. That is 20,174 cells more than release 1.0, about 10,100 a level. Run
R1 gave 101,001 cells and 28,545 flops at eight levels on an earlier RTL, so
the current RTL costs 1,269 cells and 414 flops more at that size.

The pipeline does not change with the level count. Every level's counters,
sums, median and tracker work side by side in the same stages, so the 13
stages, the latency of 13 cycles and the delay-line lengths stay as they are.
The ports and the register map stay too, because the 3-bit depth and level
fields and the 8-bit key-store address already have room for eight levels.
The key store keeps its two 256x64 macros, which eight levels fill.

Write queues
------------

The queues are sized for the burst at an epoch start, when the trackers are
empty and every new flow is an insert at each level it reaches (DR-5). Take 16
new flows in 16 cycles with the usual depth mix, so that level ``j`` sees
16 / 2^j of them. That is 16, 8, 4, 2 and 1 inserts at levels 0 to 4, 31 in all.
The export of the epoch that just ended starts during the burst and takes one
port cycle in four, which leaves 12 write cycles. Round-robin over the busy
queues serves levels 0 to 3 about 4, 4, 3 and 1 times. At the end of the burst
level 0 then holds 16 - 4 = 12 writes, level 1 holds 4, and the deeper levels 1
each.

=====================  ===  ===  ===  ===  ===  ===
Level                  0    1    2    3    4    5
=====================  ===  ===  ===  ===  ===  ===
Inserts in the burst   16   8    4    2    1    0
Writes served          4    4    3    1    0    0
Left at the end        12   4    1    1    1    0
Depth                  12   6    4    2    2    2
=====================  ===  ===  ===  ===  ===  ===

Level 0 holds the burst exactly and level 1 has two entries to spare. Two is
the smallest depth that the shift queue is built for. The 28 entries of 109
bits (key, slot, half) come to 3,052 flops. At eight levels, levels 6 and 7
see no insert in the burst either and take depth 2, so the table holds as it
is, with 32 entries and 3,488 flops.

No depth holds a long run of new flows. An all-new stream makes about two
inserts a digest (1 + 1/2 + 1/4 + ...) against at most one write a cycle, so
writes are lost after the burst whatever the depth. A lost write is counted and
marked, and the flow's next matching digest writes its key again.

The export needs 16 key reads a level. With one port cycle in four a read
takes at most four cycles, and a beat takes one, so an export without stalls
lasts a few cycles more than its reads:

======  =========  ======================  =====  ===================  ===========
Levels  Key reads  Cycles for the reads    Beats  Export, at most      Epoch floor
======  =========  ======================  =====  ===================  ===========
6       96         384                     193    about 390 cycles     772
8       128        512                     257    about 515 cycles     1,028
======  =========  ======================  =====  ===================  ===========

That is half the epoch-length floor at either level count, so only long
stalls of ``export_ready`` can cause an overrun.

Timing budgets
--------------

The budgets are for SS (0.63 V, 100 C). A register-to-register path has
735 - 25 = 710 ps of the period after the setup uncertainty. We count about
40 ps per logic level for LVT cells at fan-out up to four, which is what the
synthesis paths show, and 25 ps of flop setup. Entries marked (est.) are
estimates of that kind. Layout figures below are from placement run R3 of
release 1.0, with ideal clocks, estimated wires and the 5% derate, unless a run
is named.

Row read path
~~~~~~~~~~~~~

From the macro clock through the R1 logic into the R2 register (``s6_word``):

====================================================================  ======
Step                                                                  ps
====================================================================  ======
Macro clock to output, 218 x 1.10                                     240
Wire from the macro pin edge into the channel (est.)                  20
Bank mux, valid mask and forwarding, one four-term AND-OR (est.)      80
Loop select, 2:1 (est.)                                               40
Setup                                                                 25
Total                                                                 405
Margin against 710                                                    305
====================================================================  ======

The macro clock pins hang on the register tree one level above the leaf
buffers of the R1 and R2 flops, which gives them about the flops' arrival, so
no large skew term enters. The margin is what lets the bank mux share the
cycle with the read, and it covers the wire from the macro pins to the channel.

Row update loop
~~~~~~~~~~~~~~~

From ``s6_word`` through the +/-1 at one level and the loop select back into
``s6_word``:

====================================================================  ======
Step                                                                  ps
====================================================================  ======
Flop clock to output, with fan-out to the AND trees (est.)            120
Carry of each bit as the AND of the bits below, three levels (est.)   120
Level enable and bit flip, two levels (est.)                          80
Loop select, 2:1 (est.)                                               40
Setup                                                                 25
Total                                                                 385
Margin against 710                                                    325
====================================================================  ======

Synthesis built the carry as a chain about 14 cells deep, and its layout
estimate puts this loop at 685 ps against 690 ps required, a margin of 5 ps. At
placement it is not among the five worst paths, so its slack is better than
-4.7 ps. If routing pushes it over, the carry is written out as an explicit
tree.

Tracker loop
~~~~~~~~~~~~

Stage 11, from the registered compares back into the entries and the order
matrix:

====================================================================  ======
Step                                                                  ps
====================================================================  ======
Clock to output of the compare registers, fan-out 16 (est.)           100
Per-entry select by the last write (est.)                             40
Match and 16-way OR, three levels (est.)                              120
Decide match, fill or replace, two levels (est.)                      80
Write-enable fan-out to about 64 flops an entry, buffered (est.)      100
Data select at the entry flops (est.)                                 40
Setup                                                                 25
Total                                                                 505
Margin against 710                                                    205
====================================================================  ======

Traced without the stage-10 compares, the loop would add a 32-bit compare and a
16-way minimum search and come to about 800 ps (DR-3). An unbuffered write
enable is the other hazard. In an earlier synthesis of this RTL, one inverter
driving 78 loads of the order matrix cost 149 ps on its own. At placement this loop is not among the five worst
paths.

``export_ready``
~~~~~~~~~~~~~~~~

``export_ready`` is the load enable of the 130 output flops (``export_valid``,
``export_data`` and the last-beat flag), combined with not ``export_valid``. From
the pin it has 735 - 370 - 25 = 340 ps.

====================================================================  ======
Step                                                                  ps
====================================================================  ======
BUFx2 driver with 5 fF and the pin wire (est.)                        35
Load enable and its buffer tree to 130 flops, three levels (est.)     170
Data select at each flop (est.)                                       50
Setup                                                                 25
Total                                                                 280
Margin against 340                                                    60
====================================================================  ======

The synthesis layout estimate gives the pin-to-flop path 661 ps of arrival
against 691 ps required, a margin of 30 ps. The output flops must therefore sit
at the export pins. ``export_done``, the AND of ``export_ready``, ``export_valid``
and the last-beat flag, may reach only the end-of-export flag and the three
epoch-control flops of the input stage that decide an overrun. The export's
read and beat counters restart a cycle later from a registered copy
(``done_q``), and the statistics count registered events. In the placement run
below, which came before the registered copy, the path from ``export_ready`` to
the read counter (``read_entry[6]``) missed by 10.6 ps.

Register-port crossing
~~~~~~~~~~~~~~~~~~~~~~

Paths between ``cfg_clk`` and ``clk`` are bounded to 735 ps each way, the
shorter period, with clock latency ignored. Into ``clk``, the request passes two
synchronizer flops, so the held address and data are first used two core
periods after the first synchronizer edge, at least 2 x 735 = 1,470 ps after
their launch. Into ``cfg_clk`` the acknowledge does the same, and the read data
are used at least 2 x 5,000 = 10,000 ps after their launch. The bound leaves at
least one core period for the first synchronizer flop to settle. At placement
the worst crossing path (configuration address through the read multiplexer
into ``read_hold``) arrives at 587 ps, 124 ps inside the bound.

Port budgets
~~~~~~~~~~~~

=============================  ==========================  ===================
Port group                     Arithmetic                  Left for the block
=============================  ==========================  ===================
Digest input                   735 - 295 - 25              415 ps to the input register
Export outputs                 735 - 370 - 25              340 ps from the output flop
``export_ready``               735 - 370 - 25              340 ps to the output flops
Register port in and out       5,000 - 2,250 - 150         2,600 ps
=============================  ==========================  ===================

Budgets count from the mean clock arrival at the registers, with a BUFx2 LVT
driver and 5 fF load.

Placement timing
~~~~~~~~~~~~~~~~

Run R3 ended placement at -28.09 ps WNS and -87.65 ps TNS. The worst path
ran from the stage-9 median registers into a tracker's ``s10_est`` (-28.1 ps),
across the middle of the block to the trackers, which are spread out. The
``export_ready`` path to the read counter followed at -10.6 ps, and the RTL
then moved that counter onto a registered copy of ``export_done``. After the
clock tree and repair, the routed layout of run S4 meets setup by 81.8 ps at
SS and hold by 4.7 ps at FF on extracted wires.

The eight-level derivative's first placement at SS, before the clock tree,
came within 1 ps of meeting setup (WNS -0.67 ps), so its RTL was not changed
for timing.

Floorplan
---------

Outline
~~~~~~~

Release 1.0's outline was frozen with its RTL and is written into the floorplan
settings as fixed figures: a die of 232.308 x 146.88 um and a core from
(2.16, 2.16) to (230.148, 144.72) um. A later netlist therefore keeps the die,
and the floorplan check fails on any layout whose die or core differs from it.
The check reports the utilization at placement start against this outline.

The frozen figures were derived from the synthesized netlist with every flop
counted at its scan twin's size, because the scan flops go in after the
floorplan (DR-9):

.. code-block:: text

   core area   = (scan-swapped cell area + macro area) / 0.63
   core width  = sqrt(core area * 1.6), rounded up to the 0.054 um site
   core height = core area / core width, rounded up to two rows (0.54 um)

Run R3 gives:

==================================================  ===================
Quantity                                            Value
==================================================  ===================
Synthesized cell area                               13,121.6 um2
Cell area with 23,640 flops at scan size            14,845 um2
Macro area, 18 x 8.36 x 28.0 + 2 x 16.72 x 42.0     5,618 um2
Core area at 63%                                    32,481 um2
Core, width x height                                227.99 x 142.56 um
Rows                                                528
Utilization, aspect ratio                           63.0%, 1.60:1
Die, with a 2.16 um margin on each side             232.31 x 146.88 um
==================================================  ===================

The scan swap costs 0.073 um2 a flop (DFFHQNx1 to SDFHx1), 1,723 um2 in all.
These figures come from the floorplan stage's log and the synthesis report of
run R3. After placement, with taps and repair buffers,
the utilization reads 65.0%.

Outline of the eight-level derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline follows the same rule from its own first synthesis
and floorplan, and is frozen in its floorplan settings as a die of
258.012 x 163.08 um (42,076.6 um2) and a core from (2.16, 2.16) to
(255.852, 160.92) um. The floorplan check reads the same settings, so it holds
the derivative's layouts to these figures. Run R12 gives:

==================================================  ===================
Quantity                                            Value
==================================================  ===================
Synthesized cell area                               16,207.8 um2
Cell area with 28,959 flops at scan size            18,319 um2
Macro area, 24 x 8.36 x 28.0 + 2 x 16.72 x 42.0     7,022.4 um2
Core area at 63%                                    40,224 um2
Core, width x height                                253.69 x 158.76 um
Rows                                                588
Utilization, aspect ratio                           62.9%, 1.60:1
Die, with a 2.16 um margin on each side             258.01 x 163.08 um
==================================================  ===================

The core width is sqrt(40,224 x 1.6) = 253.69 um, rounded up to 253.692 um on
the site grid, and the height is 40,224 / 253.692 = 158.56 um, rounded up to
158.76 um. The scan swap adds 2,111 um2. The macro area in the rule is taken
from the macro outlines, not from the 6,879.7 um2 that the Liberty views give.

Macro band
~~~~~~~~~~

The counter macros sit flush with the north edge in two tiers, bank 1 above
bank 0, which makes the band 56 um tall. Each row takes a third of the width,
row 0 west, row 1 in the centre and row 2 east. Within a row the lanes form
mirrored pairs. Lane 0 is placed MY with its pins on the east edge, and lane 1
is placed R0 with its pins on the west edge, across a logic channel. Lanes 2
and 3 form a second pair in the same way. At six levels there is no lane 3, so
its R0 place stays empty and the row logic can also spread east of lane 2.
Either way six pairs span the core, and each channel gets a sixth of the width
that the 12 macro columns leave:

===============  =====================================  =====================================
Figure           Six levels                             Eight levels (R12)
===============  =====================================  =====================================
Band, y          88.66 to 144.69 um                     104.83 to 160.91 um
Counter macros   18                                     24
Channel          (227.99 - 12 x 8.36) / 6 = 21.28 um    (253.692 - 12 x 8.36) / 6 = 25.56 um
===============  =====================================  =====================================

A channel must hold at least 18.4 um, which is 14 um of row and a 2 um halo on
each side, with 0.4 um to spare, because tap insertion leaves a row segment
under 14 um without a tap. Macro origins are snapped to the 0.048 um M4 pitch
so that every macro pin lies on a track.

The channels carry a 60% partial blockage during global placement, so that the
macro clock leaf buffers and the hold buffers on the macro inputs (1,552 in
release 1.0) still fit. The macros' input hold requirement is 50 ps at every
corner.

Middle and south
~~~~~~~~~~~~~~~~

Below the band the estimator sits under the centre row, and the trackers spread
beneath it. The digest input, the hash and the key window sit in the south-west
above the digest pins. The two key-store macros sit side by side at the east
end of the export pins (y from 12.96 to 54.96 um at both level counts),
``u_ram_high`` placed MY and ``u_ram_low`` placed R0 against the east edge,
with a 19.44 um channel between their pin edges for the drain and read logic
(DR-10). A 10.8 um band below them holds the export register slice at the pins.

The data run north and back. The hash results go north (21 column bits, three
signs and a 3-bit depth), the rows' counter bits (576 at six levels, 768 at
eight) collapse to a third as many estimate bits in the middle, and only
tracker events and the export come south. The key never leaves the south.

Placement by unit
~~~~~~~~~~~~~~~~~

.. image:: images/units.png
   :width: 700
   :alt: Placed cells coloured by unit

The picture shows the placed cells of the release 1.0 layout coloured by unit:
hash and input green, trackers yellow, row 0 cyan, row 1 magenta, row 2 red,
estimator dark green, register port purple, key store and export blue. It is
drawn by ``scripts/unit_picture.tcl`` (``make pictures``) from the routed DEF.
A cell counts for the unit in its instance name. A cell that synthesis left
without one (about 57,500 of them) counts for the unit of most of its named
loads, and clock-tree, hold and port buffers stay grey. The script also
prints each unit's box between the 5th and 95th percentile of its cells:

=====================  ======  =====================  ==============================
Unit                   Cells   x (um)                 y (um)
=====================  ======  =====================  ==============================
Hash and input         10,812  8 to 81                3 to 59
Register port          3,946   3 to 45                11 to 54
Row 0                  3,507   10 to 69               74 to 137
Row 1                  3,593   70 to 145              74 to 142
Row 2                  3,744   158 to 227             78 to 142
Estimator              7,195   22 to 174              76 to 137
Trackers               38,229  88 to 225              9 to 99
Key window             1,680   5 to 72                24 to 78
Write queues           3,108   41 to 84               43 to 84
Export                 1,206   152 to 224             3 to 43
=====================  ======  =====================  ==============================

The digest enters at the south-west and the hash sits above it. Each row's
logic fills its own third of the macro band, and the register port sits at
the west edge below the band, as planned. The export slice sits in the
south-east beside the key-store macros. Three units spread away from their
planned regions:

- The estimator lies in the channels of all three rows rather than under the
  centre row. Its first stage sums each row's own counters, so the placer puts
  that logic next to the row that drives its 192 inputs, and only the
  estimates travel to the middle.
- The trackers hold 40% of the cells, more than the middle of the die can
  take. They fill the middle and spread south to the export slice and east
  around the key-store macros.
- The key window and the write queues sit west of the centre, above the hash,
  rather than beside the key-store macros. A queue entry stores a 104-bit key
  read from the window, so the wide data stays near the window, and only the
  drain, one key a cycle, crosses about 100 um east to the macros.

The eight-level derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. image:: images/units_levels8.png
   :width: 700
   :alt: Placed cells of the eight-level derivative coloured by unit

The same picture of the derivative's routed layout (run S8) shows twelve macro
columns in two tiers, four lanes to a row as two mirrored pairs, and the
key-store pair in the south-east as at six levels. The units' boxes:

=====================  ======  =====================  ==============================
Unit                   Cells   x (um)                 y (um)
=====================  ======  =====================  ==============================
Hash and input         11,163  6 to 77                4 to 53
Register port          4,040   3 to 54                12 to 50
Row 0                  4,717   10 to 77               90 to 153
Row 1                  4,564   84 to 161              82 to 152
Row 2                  4,745   179 to 248             90 to 152
Estimator              10,748  26 to 233              86 to 142
Trackers               51,742  89 to 243              10 to 90
Key window             1,680   3 to 61                44 to 92
Write queues           3,552   24 to 78               54 to 92
Export                 1,206   163 to 249             3 to 15
=====================  ======  =====================  ==============================

The units keep the places they have at six levels, and the same three spread
for the same reasons. The estimator again lies in all three rows' channels,
because its first stage now sums four counters of its own row in each half.
The trackers grow from 38,229 to 51,742 cells and take the whole width
between the band and the south edge east of the hash, around the key-store
pair. The key window and queues sit a little further north than at six
levels, because the hash and register port take the taller south-west corner
of the larger die. Each row's logic stays under its own four lanes, and the
wider channels (25.56 um) hold the macro clock leaves and the hold buffers on
the macro inputs.

Pins
~~~~

All pins sit on the die edge, spread evenly over their stretch.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Edge
     - Layer
     - Order
   * - South, west half
     - M5
     - west to east: ``digest_valid``, ``digest_key[0]`` to ``digest_key[103]``
   * - South, east half
     - M5
     - west to east: ``export_valid``, ``export_data[0]`` to ``export_data[127]``,
       ``export_ready``
   * - West, below the macro band
     - M4
     - south to north: ``cfg_req``, ``cfg_we``, ``cfg_addr[0..9]``, ``cfg_wdata[0..31]``,
       ``cfg_ack``, ``cfg_rdata[0..31]``, ``rst_n``, ``clk``, ``cfg_clk``, ``cfg_rst_n``,
       ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i from 0 to 15

The south groups keep 2 um from the core corners and from the middle of the
edge. The west pins stop 2 um below the halo of the macro band, which is flush
with the west edge. The pitches follow from the outline:

=====================  ============  ==================
Pins                   Six levels    Eight levels (R12)
=====================  ============  ==================
Digest, apart          1.05 um       1.17 um
Export, apart          0.85 um       0.94 um
West, apart            0.71 um       0.85 um
``clk``, y             about 60 um   about 71 um
=====================  ============  ==================

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 12 44

   * - Clock
     - Port
     - Functional
     - Shift
     - Setup and hold uncertainty
   * - core
     - ``clk``
     - 735 ps
     - 10 ns
     - 25 ps and 8 ps (150 ps and 8 ps in shift)
   * - register
     - ``cfg_clk``
     - 5 ns
     - 10 ns
     - 150 ps and 8 ps

The two clocks are asynchronous, and only the register port crosses between
them.

In release 1.0 one tree from the west ``clk`` pin reaches 23,559 flops, 77 clock
gates and the 20 macros, on M4 to M7. About 10,700 of the flops sit behind the
clock gates: the tracker shadows (4,704), the write queues (3,052), the key
window (1,664) and the staging and active copies of the registers (1,272). At
eight levels the shadows grow to 6,272 flops, the queues to 3,488 and the
register copies to 1,280, so about 12,700 flops sit behind 83 gates, and the
tree also reaches 26 macros. A counter macro's ``rclk``
and ``wclk`` are both tied to ``clk`` and load 25 fF each. Each macro therefore
gets a leaf buffer of its own, hung on the register tree one level above the
leaf buffers of its lane's R1 and R2 flops. Hung at the same depth as those
leaf buffers, the macros were clocked 30 to 40 ps after their capture flops,
which gave 606 macro inputs a hold miss (run R5); one level up they arrive
with the flops. That holds the 60 ps clock-slew limit and keeps the macros off
a separate, early tree, which would cost hold buffers (DR-11). The key-store
macros get the same treatment beside the key-store port flops.

Clock gates are the kit's ICG behind ``hhd_clock_gate``, with ``scan_en`` on the
test enable, so every gate is open in shift mode. A gate's enable is timed
against the clock at the gate, which arrives earlier than at the leaves, so the
enable paths lose the tree depth below the gate once the tree is built. The
placement figures above, with ideal clocks, do not show this, and the
routed figures of run S4 include it.

Hold is repaired to a 3 ps margin at FF after the clock tree and on global
routes. The repair on extracted wires aims at 5 ps, and at 7.5 ps for macro
inputs, given there as 2.5 ps of extra hold uncertainty on the macro clock
pins. The router's own extraction reads hold up to 2 ps better than the
sign-off extraction on ordinary paths and up to 4.5 ps better at macro
inputs, whose clock pins it finds earlier (record r08), so sign-off still sees
the 3 ps.

``cfg_clk`` drives the 81 flops of the configuration side from its west pin,
next to ``clk``. In run S4 the ``clk`` tree has 253 ps of latency and 31.1 ps
of skew at SS, with 24.7 ps of clock slew at TT.

Scan
~~~~

The layout swaps every DFFHQNx1 to x3 for its scan twin SDFHx1 to x3 after the
floorplan (23,641 flops in run S4), and stitches 16 chains by location
after global placement. Chains 0 to 14 share the ``clk`` flops, 1,570 or 1,571
each. Each covers a horizontal band of the core, running east along the lower
half of the band and back west along its upper half, so both ends lie near the
scan pins on the west edge. Chain 15 holds the 81 ``cfg_clk`` flops. No chain
mixes clocks, so no lockup latches are needed. A chain must not end on a
synchronizer's first stage, whose output would then reach a ``scan_out`` pin.
Each ``scan_out`` is driven by a BUFx2 placed at its chain's last flop, and
``scan_en`` gets a buffer tree from the repair step. In the RTL ``scan_out`` is
tied to zero and ``scan_in`` is unused. Because the order belongs to one
layout, ``make handoff`` writes it from the routed database for the test
team (integration notes, Scan).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 18 34

   * - Synchronizer
     - Pin
     - Clock
     - Output
     - Resets
   * - ``u_reset_sync``
     - ``rst_n``
     - ``clk``
     - ``reset``
     - all core state, the statistics and the register contents
   * - ``u_cfg_reset_sync``
     - ``cfg_rst_n``
     - ``cfg_clk``
     - ``cfg_reset``
     - the configuration side of the register port
   * - ``u_cfg_reset_core_sync``
     - ``cfg_rst_n``
     - ``clk``
     - ``cfg_reset_core``
     - request synchronizer, acknowledge and read hold

Each synchronizer is two plain flops with no reset of their own, which gives a
synchronous active-high reset, so every flop in the block is an ordinary scan
flop. The reset pins reach only the first synchronizer flop. They are bounded
to one core period (735 ps) and have no hold check, since an asynchronous edge
can come at any time and the synchronizer absorbs it. The synchronizer outputs
are ordinary synchronous paths and fan out through buffer trees. What a reset
of one domain alone does is specified in the interface specification, section
Resets.

Power grid
----------

========  ========================  ==========  ==========  ===================================
Layer     Use                       Width (um)  Pitch (um)  Notes
========  ========================  ==========  ==========  ===================================
M1, M2    rails                     0.018       0.54        on the cell rows
M5        straps                    0.12        5.4         1.08 over each counter macro
M6        straps                    0.288       5.4
M7        straps                    0.544       10.8        4.32 over each counter macro
M8        power only                1.6         5.4
M9        power only, supply pins   2.0         10.8        every strap is a block pin
========  ========================  ==========  ==========  ===================================

Signals use M1 to M7, and the router routes them on M2 to M7. The macros' M4
supply stripes are joined by M5 straps over each macro. The core straps keep
1 um (half the placement halo) off each macro, so that the first rail beside a
macro still gets its via up. Via arrays above M6 use a hand-set cut pitch,
because the generated ones stand closer than the V6, V7 and V8 spacing rules
allow.

Static IR drop must stay within 3% per rail. The drop analysis adds 1.5 mW per
64x64 macro and 2.0 mW per 256x64 macro to the power from the sustained
workload's activity. The macros' own Liberty views also carry internal power,
7.33 mW for a counter macro at 1.36 GHz and 3.66 mW for a key-store macro, so
a counter macro draws about 9 mW, or 12.8 mA. In release 1.0 the 20 macros take
173 of the 219 mW on 16% of the die, and the grid is built for that current
density.

With M7 at 21.6 um, M8 and M9 at 21.6 um and three or four M5 straps over
each counter macro, the drop was 5.72% on VDD (run S1), worst under the macros.
Taking the resistance of one group of layers out at a time showed every layer
from M5 up in the path, M6 and its vias the most. The macros now get denser M5
straps and M7 straps of their own up to M8, and the core M7, M8 and M9 are
denser, which gave 1.49% on VDD and 1.44% on VSS (run R6). M7 over the macros
carried little signal before, so the straps there cost no routing. Power and
drop rest on typical-only macro views and are estimates.

Release 1.0.1: statistics clear
-------------------------------

Release 1.0.1 lets the telemetry CPU clear a statistic without a core reset:
a write to any of the seven statistic addresses (0x080 to 0x086) clears that
statistic (interface specification, Clearing a statistic). Release 1.0 is
frozen, so the change reaches it as an ECO. The RTL, the model and the
testbench change only as patches in ``eco/eco1``, which make applies to a copy
in ``build/eco1/src``. The ECO stage (``flow/eco1.tcl``) then edits release
1.0's routed database, which make rebuilds from the released sources.

The RTL change
~~~~~~~~~~~~~~

In ``hhd_regs`` each statistic gets a clear term, ``write`` and the address of
the statistic. The clear replaces the counter's old value by zero in front of
the adder, so the event registered for that cycle still counts:

.. code-block:: systemverilog

   digests <= (clear_digests ? '0 : digests) + 32'(digest_event);

MAX_LATENCY compares the new sample with zero instead of its old value. No
register is added, and the export header's counts, which come from the input
stage, are untouched.

Registers and nets of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis kept every register's RTL name with a suffix for its kind
(``u_regs.digests[5]$_SDFF_PP0_``), so the ECO finds all it needs by name.
Every flop of the routed block is a scan flop with a QN output only, so each
register gives the complement of its value.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Registers
     - Bits
     - Use in the ECO
   * - ``u_regs.digests`` to ``u_regs.key_writes_lost``
     - 6 x 32
     - D net cut and gated
   * - ``u_regs.max_latency``
     - 5
     - D net cut and gated
   * - ``u_regs.digest_event`` and the other event registers
     - 17
     - QN kept in the clear's cycle
   * - ``u_regs.u_request_sync.sync_out``, ``u_regs.acknowledge``,
       ``u_reset_sync.reset``, ``u_regs.u_cfg_port.write_enable``
     - 4
     - QN into the write decode
   * - ``u_regs.u_cfg_port.address``
     - 10
     - QN into the address decode

The 17 event bits are one each for DIGESTS, EPOCHS, EXPORTS and OVERRUNS, the
four bits of each key-write count and the five bits of the latency sample.
Bit 3 of the key-write counts has its D tied low at six levels, because no
digest inserts at more than six levels, but its flop can still power up at 1
and is kept in the clear like the other bits. Gating that bit as an upper bit
would differ from the RTL in the first cycle after power-up, which the
equivalence proof rightly refuses.

Cells and nets
~~~~~~~~~~~~~~

The decode is shared. ``statistic_write`` is high when the request is
synchronized and not yet acknowledged, the core is out of reset, the access
is a write and the address bits 9 to 3 are 0010000. It takes a NOR3, two AND4
and an AND3, and for each of address bits 2 to 0 a buffer and an inverter.
The low address bits also drive the release's read multiplexer, so the
buffer keeps the eight decode loads off their flops. Loaded directly, the
flop of address bit 0 drove 14 loads, and the read path from the address to
``read_hold`` lost 62 ps at SS in run E2. Each statistic then has
an AND4 on the low address bits, whose output is the clear, and an INVx3 that
drives ``keep`` (low in the clear's cycle) to the statistic's 5 or 32 bits.

Each statistic bit gets one new gate between its old next-state net and the
flop's D pin. A bit above the event's width takes ``next & keep`` (AND2). A
bit within it takes ``(next & keep) | (event & ~keep)``, an AO21 fed by a NOR2
of the event register's QN and ``keep`` (a NOR3 with the latency valid bit for
MAX_LATENCY).

======================================  =============================  =======
Part                                    Cells                          Count
======================================  =============================  =======
Write decode                            3 BUF, 3 INV, NOR3, 2 AND4,    10
                                        AND3
Clear and keep, seven statistics        AND4 and INVx3 each            14
Bits above the event width              AND2                           180
Event bits                              NOR2 or NOR3, and AO21         34
All                                                                    238
======================================  =============================  =======

The nets whose pins change are the 238 new output nets, the 197 old
next-state nets, which now end on the new gate, and 32 release nets that gain
a load: the 14 decode inputs, the 17 event registers and the latency valid
bit. That is 467 nets to route.

Placement and layers
~~~~~~~~~~~~~~~~~~~~

Release 1.0 has no spare cells, so this is not a metal-only ECO. The new
cells need sites, and every layer from the cells up to M7 changes around
them. The script removes the fill, starts each new cell on its flop (the
decode on the acknowledge flop), locks every release cell, and lets the
legalizer move the new cells into the nearest free sites of the register
unit. At 68% utilization there is room beside almost every statistic flop:
in the layout of run E1 the largest move was 8.5 um, and twelve cells moved
more than one row. Only the 467 nets lose their wires and are routed again.
The rest of the routing, the clock tree, the power grid and the pins stay.
Fill is laid again at the end.

Timing
~~~~~~

The new gate sits at the end of each counter's increment path, which had the
most slack of the block's core paths. At SS it adds the AND2's delay from its
next-state input, about 25 ps with a sharp input and up to 60 ps where
``keep``'s slow edge sets the output slew. The clear path runs from the
address and handshake registers through four gates and the ``keep`` net
of 32 loads. From the address registers it is a crossing, bounded at 735 ps
(integration notes, Constraints), and from the core registers a core cycle.
Both leave hundreds of picoseconds. At FF every new path starts at a register
and passes two to five gates, so hold has tens of picoseconds without
buffers, and no hold repair is expected.

The table gives the figures of the ECO's layout (run record r16).

======================================  ==================  ==================
Path                                    Release 1.0         Release 1.0.1
======================================  ==================  ==================
Worst core setup, SS, sign-off          +81.8 ps            +29.4 ps
``key_writes[31]``, SS, router          +88.2 ps            +22.3 ps
Address to ``read_hold``, SS, sign-off  +135.4 ps           +118.6 ps
Clear path from the address, SS,        none                +306.5 ps
router, against the 735 ps bound
Worst hold, FF, sign-off                +4.7 ps             +4.7 ps
Worst hold on a new path, FF, router    none                +26.5 ps
======================================  ==================  ==================

The counter paths lost more than the AND2's own 22 ps, because the
next-state net now runs to the new gate, which the legalizer placed up to a
few microns from the flop. They are now the block's worst core paths and
still meet with 29 ps. No timing repair was needed, and none was made.

The ECO's own goals follow from these counts, each with a small allowance:
at most 245 cells added (238 and a few repair buffers), none removed, resized
or moved, and at most 480 nets rerouted (467 and up to ten neighbours that
the router may move). The frozen check holds ports, pins, pin order, outline,
clock tree and placement against release 1.0's routed layout.

Verification of the clear
~~~~~~~~~~~~~~~~~~~~~~~~~

The model keeps a short history of each statistic's increments by count
cycle, and applies a clear in the core cycle that performs it, which the
testbench finds from the port timing by the specification's rule. The new
run ``clear`` clears each statistic before epoch 0, in traffic and at rest,
places one event of each statistic one count cycle before, at and after the
clear's cycle, clears KEY_WRITES_LOST inside a run of drops, cuts clears by a
configuration reset at eight phases, and meets a core reset five ways. It
checks every read against the model, and the export headers' epoch numbers
and digest counts too. The release's two random runs become one run that
plays seed 1 and then, from a fresh power-up, seed 2 with the same stimulus
as its own run, so the ECO keeps twelve runs. The run ``clear`` fails on
release 1.0's RTL, on an RTL where a clear wins over its cycle's event, and
on one where a clear of DIGESTS also clears EPOCHS.

Release 1.2: the 1.5 GHz speed grade
------------------------------------

Release 1.2 is release 1.0.1 for pipelines clocked at 1.5 GHz. It keeps
release 1.0.1's function and RTL, which is ``rtl/`` with the patches of
``eco/eco1``, at six levels with 18 counter macros, two key-store macros and
the statistics clear. Unlike release 1.0.1 it is not an ECO. The patched RTL is
synthesized afresh at a core period of 666 ps and laid out from the floorplan
on, in release 1.0.1's outline and with every signal pin where release 1.0.1
has it. Every other target of the specification holds as written, and the
port budgets keep their absolute values. Any make target with
``CONFIG=lucuma_hhd_1500`` builds the grade in ``build/grade1500``, from the
patched sources that release 1.0.1's configuration makes. Against release
1.0.1 the grade has its own make configuration
(``configs/lucuma_hhd_1500.mk``), flow settings
(``flow/variants/grade1500.tcl``), mode files at 666 ps (section Constraints
below) and sign-off configuration (``signoff/lucuma_hhd_1500.toml``, level
``lucuma_hhd_1500``). Its limits differ from release 1.0.1's only in the core
period and the drop per rail. The RTL, the model and the testbench stay as
released. Releases 1.0, 1.0.1 and 1.1 must still rebuild their netlists and
layouts byte for byte, which is why their mode files keep 735 ps as the
default.

Budgets at 666 ps
~~~~~~~~~~~~~~~~~

At 666 ps a register-to-register path has 666 - 25 = 641 ps after the setup
uncertainty, 69 ps less than at 735 ps. The port budgets stay in absolute
time, because the pipeline's launching flop, its output logic and the wire to
the block do not get faster with the block's clock. The block's side of every
core port therefore loses the whole 69 ps as well. The register port counts
against ``cfg_clk``, which keeps its 5 ns, so its budget does not move.

==============================  ================================  ================================
Port group                      At 735 ps                         At 666 ps
==============================  ================================  ================================
Digest input                    735 - 295 - 25 = 415 ps           666 - 295 - 25 = 346 ps
Export outputs                  735 - 370 - 25 = 340 ps           666 - 370 - 25 = 271 ps
``export_ready``                735 - 370 - 25 = 340 ps           666 - 370 - 25 = 271 ps
Register port in and out        5,000 - 2,250 - 150 = 2,600 ps    5,000 - 2,250 - 150 = 2,600 ps
Register-port crossing bound    735 ps                            666 ps
First use of a crossing value   at least 2 x 735 = 1,470 ps       at least 2 x 666 = 1,332 ps
==============================  ================================  ================================

The crossing bound still leaves a whole core period for the first
synchronizer flop to settle, because the held address and data are first used
two core periods after their launch. Into ``cfg_clk`` the read data are still
used at least 10,000 ps after their launch.

Before any work, a path class has its slack at 735 ps less 69 ps. We take
release 1.0's sign-off run S4 (run record r09) for the paths that the ECO left
alone, and release 1.0.1's run S11 (run record r16) for the statistic counters
and the register port. A class that is not among a run's five worst setup
paths has at least the fifth path's slack.

======================================================  =======================  ==================
Path class                                              Slack at 735 ps          Slack at 666 ps
======================================================  =======================  ==================
``export_ready`` to the export output flops             +81.8 ps (S4)            +12.8 ps
``export_ready`` to the overrun decision (``s0_half``)  +82.4 ps (S4)            +13.4 ps
Tracker stage 10 into 11                                +85.2 ps (S4)            +16.2 ps
Estimator stage 9 into the trackers' stage 10           +86.4 ps (S4)            +17.4 ps
Estimator stage 8 into 9                                +87.8 ps (S4)            +18.8 ps
Row update loop                                         at least +87.8 ps (S4)   at least +18.8 ps
Counter-macro read path                                 at least +87.8 ps (S4)   at least +18.8 ps
Statistic counters, as laid out by the ECO              +29.4 ps (S11)           -39.6 ps
Statistic counters, clear folded in by synthesis        +66.4 ps (E1, E2, est.)  -2.6 ps (est.)
Digest input to ``s0_key``                              at least +87.8 ps (S4)   at least +18.8 ps
Export output flops to the pins                         at least +87.8 ps (S4)   at least +18.8 ps
Crossing, address to ``read_hold``, shift mode          +118.6 ps (S11)          +49.6 ps
======================================================  =======================  ==================

The ECO's counters are not the grade's. In release 1.0.1 the legalizer placed
each clear gate up to a few microns from its flop, and ``key_writes[31]`` fell
from +88.2 to +22.3 ps on the router's extraction (E1 to E3), much more than
the gate's own delay. The grade synthesizes the clear into the next-state
logic, so we start from release 1.0's +88.2 ps and take off the 21.8 ps that
the clear's AND2 cost in E2. That leaves about -3 ps at 666 ps, an estimate on
the router's extraction until the grade's first synthesis. The crossing row is
in shift mode, where the bound is the core period too and S11 reports this path
as the mode's worst.

The ``export_ready`` path shows that the plan's estimates run high. Section
``export_ready`` adds up 280 ps against 340 ps, which would not fit 271 ps,
but the routed path used 258 ps in S4. The planned budgets of the row read
path (405 ps) and the tracker loop (505 ps) are still well inside 641 ps. The
row update loop had at least 87.8 ps at sign-off, yet its synthesis estimate
left only 5 ps at 735 ps (section Row update loop), so we watch it in the
grade's first synthesis.

The five worst classes keep 12.8 to 18.8 ps, which a fresh synthesis and layout
can easily lose, so we expect them and the statistic counters to need work. The
``export_ready`` paths get a ready tree built and sized for 271 ps, with the
output flops kept at the export pins. The tracker and estimator paths depend on
where those units sit. In placement run R3 the worst path ran from the median
registers across the middle of the die to a tracker, so both units are placed
anew for the grade. The statistic counters and the cells left on critical paths
can take SLVT within the specification's share (section VT plan). A clock tree
with less skew than release 1.0's 31.1 ps (S4) helps every class at once. The
RTL stays as released. If three different, well-founded attempts miss 666 ps,
the best figure stands with the paths that limit it, and an RTL change is a
later job.

Run record r15 found that the layout picks the port budgets' reference
register before parasitics are loaded, 3.5 ps from the mean at FF at six
levels. Correcting it is a correlation fix between the router and sign-off,
which already picks its reference with parasitics, so it gains no setup slack
at sign-off and is not among the means to close 666 ps (design review, SG-3).

The first layout closed without an RTL change or a change of the flow's
timing steps (run records r17 and r18). At sign-off (run S14) the
``export_ready`` load enable into the export flops is the worst class at
+27.4 ps, the estimator's stage 7 into 8 follows at +30.3 ps and its stage 9
into the trackers at +34.5 ps, and the statistic counters, synthesized with
the clear in their next-state logic, have +87.3 ps.

Constraints
~~~~~~~~~~~

The core period is defined once, as ``core_period`` in
``constraints/period.sdc``, where it is 735 ps unless a speed grade has set it
first. The grade's mode files set it to 666 ps through
``constraints/period_1500.sdc`` and then read the shared mode files, which
read the common part. The core clock, the reset-pin bound and both
register-port crossing bounds take their value from there, so no other file
holds a core period (design review, SG-4). Shift mode runs both clocks at
10 ns but keeps the functional core period for the reset and crossing bounds.

=================================  ==============================================================
File                               Contents
=================================  ==============================================================
``constraints/period.sdc``         ``core_period`` of 735 ps for releases 1.0, 1.0.1 and 1.1,
                                   unless already set
``constraints/period_1500.sdc``    ``core_period`` of 666 ps
``constraints/func_1500.sdc``      the grade's period, then ``func.sdc``
``constraints/shift_1500.sdc``     the grade's period, then ``shift.sdc``
``constraints/func.sdc``           ``clk`` at ``core_period``, ``cfg_clk`` at 5 ns, then the common
                                   part
``constraints/shift.sdc``          both clocks at 10 ns, then the common part
``constraints/common.sdc``         port budgets in absolute time, the reset-pin bound and the
                                   crossing bounds at ``core_period``, derates
=================================  ==============================================================

Because ``period.sdc`` keeps a value that is already set, a Tcl session that
reads the grade's mode file and then a release's keeps 666 ps for the
release. Each session therefore reads the constraints of one configuration
only.

Drop-in
~~~~~~~

The grade must take release 1.0.1's place in the chip floorplan without a
change to the chip. It keeps release 1.0.1's die of 232.308 x 146.88 um and
its core from (2.16, 2.16) to (230.148, 144.72) um, which are the floorplan
settings' defaults. Every signal pin keeps its position, layer and order, and
the supply pins and the M8 and M9 straps keep their positions, widths and
pitch. Inside the outline everything may change: the macro and unit
placement, the grid below M8, the clock tree, the VT mix and the synthesis
settings.

The pins are read from release 1.0.1's LEF, which make builds with release
1.0.1's configuration (``build/eco1/views/lucuma_hhd.lef``). After the usual
edge placement, ``place_reference_pins`` in ``flow/floorplan.tcl`` replaces
each signal port's pin by the layer and rectangle of the same pin in that LEF.
It stops if a port has no pin in the LEF, if a pin there has more than one
shape, or if a pin there has no port. The pins are not computed again from
the macro band, because the usual placement spreads the 114 west pins from
the core edge up to the band's bottom less its halo, and a changed band or
halo would move 113 of them (design review, SG-2).

``make check-drop-in`` compares the grade's LEF with release 1.0.1's: the macro
size, the pin names, the shapes of every signal pin and the supply ports.
``make check-drop-in-fails`` runs the same comparison on two LEFs that a script
in ``tests/cases`` makes from the grade's own, one with a pin moved by a track
and one with the same pin on M6, and passes only when both are rejected. The
die-area goal of the limits cannot stand in for this check, since it would pass
any die of at most 34,122 um2 (240.00 x 142.17 um, for example).

Power grid at 1.3%
~~~~~~~~~~~~~~~~~~

The chip grid stays as built for release 1.0. The integration notes give it
1.5% at the block's 218.8 mW (run S4), about 10.5 mV at 313 mA, which is about
34 mOhm per rail from the bumps to the block's M9 pins. At 666 ps the clock
alone raises the block's power to about 218.8 x 735 / 666 = 241.5 mW, and
SLVT leakage and repair cells add to that, so we plan for up to 245 mW. At
0.7 V that is 350 mA, and the chip grid then drops 350 mA x 34 mOhm = 11.9 mV,
1.7% of the supply. The block keeps the rest of the specification's 3%, which
is 1.3% or 9.1 mV per rail, and the grade's limits lock it. Release 1.0's grid
gave 1.49% on VDD at 218.8 mW (S4), about 1.64% at 241.5 mW, so the sum with
the chip grid would have come to about 3.3% (design review, SG-1).

The grid below M8 is therefore redesigned for 1.3%. M8 and M9 stay as
released, because their straps are the block's supply pins in the chip
floorplan. The integration notes give the sum of both drops at the grade's
measured power.

The grade's first layout (run R14), on release 1.0's grid, dropped 1.55% on
VDD and 1.57% on VSS at 238.5 mW, worst at the counter macros' clock leaf
buffers. Those buffers start a row segment beside a macro's halo, and the
nearest core M5 strap can fall just outside the segment, so their current
ran up to 5.3 um along the M1 and M2 rails before it reached a via stack.
With the rails taken as ideal, the drop moved onto the macros, spread over
their own M4 stripes and the M5 to M7 straps above them (run record r17).

The grade's grid halves four pitches and keeps every width:

=========================================  ===============  ============
Straps                                     Release 1.0      Grade
=========================================  ===============  ============
Core M5, 0.12 um, VDD and VSS pairs        5.4 um           2.7 um
Core M6, 0.288 um                          5.4 um           2.7 um
Core M7, 0.544 um                          10.8 um          5.4 um
Counter macros' M7, 0.544 um               4.32 um          2.16 um
M8 (1.6 um) and M9 (2.0 um)                5.4, 10.8 um     unchanged
=========================================  ===============  ============

No row segment is then more than 2.7 um of rail from a strap, and each counter
macro's 13.9 mA has twice as many paths up to M8. A strap pair now covers
about 12% of the width on M5, 25% on M6 and 22% on M7, and the signals kept
enough room: detailed routing ended without a marker. The pitches are settings of the
pdn stage, which release 1.0 keeps at its own values. Run R15 dropped 0.76% on
VDD and 0.77% on VSS at 237.7 mW, still worst at the macro clock buffers.

VT plan
~~~~~~~

The specification allows SLVT on at most 25% of the instances and LVT without
limit. Release 1.0 uses 3.0% SLVT (S4), and so does release 1.0.1 (S11), which
is about 2,970 of its 98,969 placed cells. A quarter of them would be about
24,700, so the share leaves room for SLVT on the critical cells of every
class in section Budgets at 666 ps, but not for whole units (DR-3). An SLVT
flop loses about 5 ps of hold at FF, against release 1.0.1's worst hold of
+4.7 ps (S11). The worst hold paths of release 1.0 all end at scan inputs
(run record r09), and a flop swapped to SLVT gets its hold repaired there.

The grade maps to LVT in synthesis like release 1.0, and the layout's timing
repair may swap any cell to SLVT, flops included. Run R15 ended with 8,403
SLVT cells of 101,520 placed, 8.3%. Hold at FF
came out at +4.5 ps at sign-off, and the worst hold paths still end at scan
inputs, where the repair buffers them. The project's SLVT check holds the
share to 25% of instances on the routed layout.

Clock tree
~~~~~~~~~~

Release 1.0.1 keeps release 1.0's clock tree, with a mean insertion delay of
253 ps and 31.1 ps of skew at SS (S4). The grade builds its own tree. Its
insertion delay is an interface figure, because the chip times every core
port against its own tree, balanced for release 1.0.1. A tree 34 ps shorter,
for example from SLVT clock cells, would shift the timing of every port by as
much. The chip is retimed at 1.5 GHz in any case and balances its tree to the
block's Liberty model, so a different insertion is allowed but must be stated.
The integration notes give the grade's insertion at SS and FF beside release
1.0.1's 253 ps at SS, with the difference.

The grade's tree is built by the same script as release 1.0's, with the
macro clock leaves hung at the depth of their capture flops. Run R15's mean
clock arrival at the registers is 280.2 ps at SS and 169.0 ps at FF, 26.8 ps
and 14.8 ps later than release 1.0.1's 253.4 and 154.2 ps (run S11), with
33.3 ps of skew and 12.7 ps of skew at the core port registers.

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.2 with spare cells, so that a late change can be
made in the metal and via masks alone. The function, the RTL (``rtl/`` with
release 1.0.1's patch), the limits, the outline, the pins and the grid below
M8 are release 1.2's. Synthesis differs in one setting: the export data
registers load through clock gates (Export registers, below). The layout is
done afresh with one more stage, ``flow/spares.tcl``, between placement and
the clock tree (``make CONFIG=lucuma_hhd_spares``, build folder
``build/spares``).

Clusters
~~~~~~~~

Every cluster holds the same 28 cells and its own two tie cells, all LVT:

=====================  ========  ============================================
Cell                   In each   What a change uses it for
=====================  ========  ============================================
INVx1                  4         an inverted term or select
BUFx2                  2         a repeated or delayed net
NAND2x1, NOR2x1        4 each    AND and OR terms, small decodes
AO21x1, OA21x2         2 each    a term added to an existing function
AO22x1, OA22x2         2 each    a 2:1 select, with one inverter
XOR2x1                 2         a compare or a toggle
SDFHx1                 2         a new register or pipeline stage
TIELOx1, TIEHIx1       1 each    the cluster's ties
=====================  ========  ============================================

Every input is tied to the cluster's low tie cell and every output is open,
so a spare gate draws leakage only. The spare flops have D, SE and SI on the
low tie and their clock pin on the core clock net before the tree is built,
so the tree builder makes them sinks like every register. They are clocked
and timed, their clock power is counted, and a change only re-straps D and
QN (design review MO-1). A flop with a tied clock would be an unclocked
register at sign-off, and hanging it on a leaf later would change the tree.
The spare flops stay out of the 16 scan chains. The scan checks and the scan
order list name them as spares, and a change that uses one either stitches
it into a chain in metal or lists it as unscanned. The spares are fixed once
placed and marked do-not-touch, so no later repair moves, resizes or removes
them, and the tie nets are kept from buffering.

Pitch
~~~~~

A change puts a spare gate into a net, so the net runs from its driver out
to the spare and back to its loads. A point of the standard-cell area lies
at most half a pitch in x and half a pitch in y from the nearest cluster,
which is one pitch ``p`` of routed wire, so the detour is ``2p`` out and back,
and ``3p`` when the nearest cluster's cell of that kind is already taken. In
the slow Liberty a NAND2x1 slows by about 5.1 ps per fF of load, and routed
wire adds about 0.17 fF per um, so an x1 spare pays about 0.9 ps per um of
detour, and the wire's own RC adds about 10 ps at 60 um. We let one spare
gate's detour cost at most 60 ps, a tenth of the 666 ps period, which keeps
a change with one or two gates on any path with about 150 ps of slack. That
gives ``3p`` of at most 60 um and a pitch of 20 um. A 30 um pitch would cost
up to 90 ps.

On the 228 x 143 um core a 20 um grid has 77 points. The macros, their halos
and the channel blockages between the counter macros take 24 of them, so 53
clusters are placed: 1,484 spares, 1.5% of the 101,884 cells of the routed
layout (run R17). Among them are 106 spare flops and 212 each of NAND2 and
NOR2.

Placement
~~~~~~~~~

The stage reads the placed design, after global placement, scan stitching
and the first legalization, and finds the rows, the macros with their halos
and the channel blockages by query. For each grid point it tries the point
itself and 24 spots around it, 2.5 and 5 um away. A spot must lie on a row,
outside every halo and channel blockage, and have twice a cluster's area
free within 3 um. The channel blockages are soft once global placement is
done, but the legalizer still keeps new cells out of them. It also refused
some free sites beside the counter macros and moved a lone cell 20 um away,
so each grid point's spots are tried with one trial flop, legalized alone,
and the point takes the first spot on which the flop stays within 1 um. The
trial flops then go again. Each cluster is laid out over four rows from its
spot and legalized with the rest, which pushes the neighbouring cells aside.
In run R17 the farthest spare lies 12.5 um (x plus y) from its grid point.
The channels between the counter macros hold the row units' logic and get no
clusters, so a change there reaches the clusters beside the macro band.

Export registers
~~~~~~~~~~~~~~~~

Release 1.2's Liberty model times the ``export_ready`` setup arc 9.2 ps more
pessimistically than the block (design plan, Release 1.2, and run record
r17). Synthesis had built each export data flop's load multiplexer so that
the load enable reached its data input in both polarities, and the model
writer times that reconvergence badly. Two attempts on release 1.2, writing
the views one corner a session and swapping the cells of the worst flop's
cone, left 9.2 and 5.9 ps. Release 1.3 puts the 129 export data and last
registers behind nine clock gates inferred by synthesis, so the load enable
(``export_ready`` or an empty register) reaches only the gates' enables and no
data input. Each gate's test enable is tied to ``scan_en``, as in the RTL's
own clock gates, because a gate held open only by its enable would stop the
chains in shift mode. ``export_valid`` keeps its multiplexer, because it has
a synchronous reset, and its arc was already within 1 ps.

Clock tree
~~~~~~~~~~

The tree is built again, so its insertion delay must stay within 10 ps of
release 1.2's at SS and FF (design review MO-4). Built with the spares and
the gated export registers, the mean arrival at the registers came out 15.8
ps earlier than release 1.2's at SS and 8.8 ps at FF, by the router's
extraction. The tree stage now puts buffers that a configuration lists
between the clock port and the tree's root buffer, which moves every sink,
the macros included, by the same delay. One BUFx12f brought the trial to
-1.7 ps at SS and 0.0 ps at FF, where a BUFx4 overshot by 8.6 ps. Port budgets
count from the mean arrival, so the shift changes no port path. The sign-off
figures are in the integration notes.

Figures
~~~~~~~

The spares count in every cell count, the SLVT share, power and drop. The
stage figures and the SLVT check print how many of the cells are spares.

=====================================  ====================  =========================
Figure                                 Release 1.2 (S14)     Release 1.3 (R17)
=====================================  ====================  =========================
Synthesized cells                      82,899                82,504
Cells of the routed layout             101,520               101,884, 1,484 spares
Setup at SS, router                    +22.8 ps              +25.3 ps
Hold at FF, router                     +5.0 ps               +5.0 ps
SLVT share                             8.3%                  6.0%
=====================================  ====================  =========================

Spare logic draws leakage only, and the 106 spare flops add their clock pins
to the tree. Both fall inside the 245 mW that the 1.3% drop share assumes.

Release 1.3.1: a metal-only ECO
-------------------------------

Release 1.3.1 changes two things in the register unit (interface
specification, Registers). After a core reset both epoch lengths are
262,144 cycles (2^18, 175 us at 1.5 GHz) instead of 1,048,576, and PARAMS
bits 15:8 read the metal revision, 1. The RTL, model and testbench change
only as patches in ``eco/eco2``, which make applies after release 1.0.1's to
a copy in ``build/eco2/src``. The ECO stage, ``flow/eco2.tcl``, edits release
1.3's routed database, which make rebuilds from the released sources. Every
cell of release 1.3, spares, ties and fill included, keeps its master, place
and orientation, and only wires and vias of M1 to M7 change.

Epoch lengths
~~~~~~~~~~~~~

Each length flop (``u_regs.length_staging`` and ``u_regs.length_active``) sits
behind a clock gate that the core reset opens, and synthesis folds the reset
into its next-state logic. Its D net therefore carries the reset value while
the reset is high and the next length otherwise. Only the bits whose reset
value changes need a gate, bit 20 (1 to 0) and bit 18 (0 to 1) of each
register:

- A falling bit takes D = next AND NOT reset: an OA21 with A1 on the old D
  net, A2 left on the low tie and B on a net that carries the reset's
  complement.
- A rising bit takes D = next OR reset: an AO21 with A1 on a net that carries
  the reset, A2 moved to the cluster's high tie and B on the old D net.

The stage finds the flops by name (synthesis keeps register names with a
suffix for the flop's kind) and the bits from the two reset values. It walks
the reset register's buffer and inverter tree to sort its nets by sense, 40
nets carrying the reset and 42 its complement in release 1.3, and each gate
takes the nearest net of the sense it needs.

PARAMS
~~~~~~

In release 1.3 bit 8 of PARAMS is a constant 0, so no decode of the PARAMS
address reaches it. The read data enter the hold register ``read_hold``
through one AND-OR gate a bit, and bit 8's read data arrive on the one input
that no other bit's gate shares and that does not come back from its own
flop. The
stage finds that input by this query and ORs the decode of address 0x004
into it. The held address flops give each bit's complement, so the nine clear
bits are ANDed by NAND2 and NOR2 pairs, bit 2 enters through a NOR2, and an
AO21 adds the last clear bit and the old read data.

Spares, wires and bounds
~~~~~~~~~~~~~~~~~~~~~~~~

==================================  =========================  ========
Change                              Spares                     Count
==================================  =========================  ========
Bits 18 of both lengths             AO21x1                     2
Bits 20 of both lengths             OA21x2                     2
Decode of address 0x004             NAND2x1, NOR2x1            5 + 3
PARAMS bit 8                        AO21x1                     1
==================================  =========================  ========

Each gate takes the nearest free spare of its kind, one whose output is
open, to the flop that it feeds, or to the midpoint between ``read_hold[8]``
and the address flops for the decode. In run E5, on release 1.3 as
released, the 13 spares came from the two clusters nearest the register
unit, 4.5 to 23.6 um from their loads, and 1,471 spares are left. The 34 nets
whose pins change lose their wires, and the router joins them again
incrementally on M1 to M7.

The router may move the wires of untouched nets and clock trunks on an
incremental route (design review MO-5). On a first trial layout of release
1.3 (run E4) it rerouted exactly the 33 touched nets. On release 1.3 as
released (run E5) it also moved the wires of two untouched signal nets
beside the change in the register unit, a write-data fan-out and a branch of
the scan enable, and no clock net. The bound on rerouted nets is therefore
E5's 36, taken from that trial, and a later edit that moves more nets fails
it. The other goals follow from the metal-only rule: cells added, removed,
resized and moved are all 0. The frozen table keeps the base layers (every
cell and fill cell in its place), ports, pins, pin order, outline, clock
tree, and M8 and M9 with their vias (V7 and V8) as release 1.3 has them.

The worst paths through the spares in run E5, on the router's extraction, by
endpoint:

======================================================  =================  ===============
Endpoint                                                Setup, SS          Hold, FF
======================================================  =================  ===============
``read_hold[8]``, from the address flops (crossing)     +54.8 ps           none
``read_hold[8]``, core paths                            +179.8 ps          +100.1 ps
``length_staging[18]``, ``[20]``                        +265.5, +339.4 ps  +84.2, +72.2 ps
``length_active[18]``, ``[20]``                         +229.1, +331.0 ps  +43.0, +38.2 ps
``length_staging[18]``, from ``write_data`` (crossing)  +435.2 ps          none
======================================================  =================  ===============

The address path crosses from ``cfg_clk`` and is bound to one core period
(666 ps) like every crossing, with hold cut, so it has the least slack. The
block's worst setup and hold, +25.3 ps and +5.0 ps from the router, did not
move.

Equivalence is shown in two steps, as for release 1.0.1. The patched RTL is
synthesized and proved equal to its RTL, and the ECO's routed netlist is
proved equal to that netlist register by register. A third proof must find
release 1.3's netlist different from the ECO's. The testbench's run
``reset_values`` reads both lengths and PARAMS after each kind of reset and
after writes, in the first cycle after each reset ends. It fails on release
1.3's routed netlist in gate-level simulation (``make check-bench-release-fails``)
and passes on release 1.3.1's.

Release 1.4: memory clock gating
--------------------------------

Release 1.3.1 draws 236.5 mW on the workload run (S20), and 145.6 mW of it
is the internal power of the 18 counter macros. The kit's views of both
memories charge 1.345 pJ on every edge of every clock pin, whatever the
enables say, so a counter macro's two clock pins cost 4 x 1.345 pJ x 1.50 GHz
= 8.1 mW in every cycle. Yet a row reads one of its two banks in a cycle and
writes one, and the key store is idle in most cycles. Release 1.4 gates each
macro clock pin with its own enable. It is a new base-layer revision for
release 1.3.1's socket: the function, the registers and their reset values
(PARAMS reads 0x0000_0106), the outline, every pin, the M8 and M9 straps and
the grid below M8 stay as they are, and the layout is done afresh
(``make CONFIG=lucuma_hhd_lowpower``, build folder ``build/lowpower``).

The RTL is ``rtl/`` with the patches of both ECOs and a patch of its own,
``revisions/lowpower/rtl.patch``, which is no ECO. The locked testbench and
model, with the two ECO patches, are its reference and do not change.

Memory clock gates
~~~~~~~~~~~~~~~~~~

``hhd_row`` registers each bank's read enable in stage 4 and its write enable
in stage 7, one cycle before the macro edge that uses them, and the key
store registers its chip enable the same way. The patch puts the gates in
the memory wrappers, where these enables already arrive:

==============================  ===========================  ======
Macro pin                        Gate enable                  Gates
==============================  ===========================  ======
Counter macro ``rclk``           ``s4_read_enable[bank]``     18
Counter macro ``wclk``           ``s7_write_enable[bank]``    18
Key-store macro ``clk``          ``ram_enable``               2
==============================  ===========================  ======

The macro's own enable pins keep their signals, so a gated edge is one that
the macro would have ignored, and the bank multiplexer still masks the held
read data of the unread bank. Each gate is the module ``hhd_memory_clock_gate``
around an ICGx8DC, with its test enable on ``scan_en`` like every other gate
of the block, so the memories are clocked in every shift cycle as before. The
register gates' ICGx2 would give about 100 ps of slew into a macro clock pin
and its few um of wire at typical, against the 60 ps limit (design review
LP-1); the ICGx8DC gives about 28 ps. Synthesis keeps the instantiated gates,
and the layout keeps them from resizing.

Each enable is a flop output with nearly a full cycle to reach its gate, and
the gate's latch closes on the rising edge, so the enable needs setup and
hold at the gate like any flop-to-flop path. On release 1.4's layout (R20,
the router's extraction) the worst gating setup at SS is +278.4 ps, on the
key store's enable, and the worst gating hold at FF +65.6 ps, because the
gates' clock inputs sit a buffer above the enable flops' leaves. In reset every enable is low and
the macros see no edge, which they do not need.

Clock leaves
~~~~~~~~~~~~

Release 1.3's tree stage takes every macro clock pin off the tree and hangs
each macro on a BUFx12f leaf of its own, one level above the leaves of the
flops that capture its read data (design plan, Clock tree). In 1.4 the gate
is the macro's leaf (design review LP-2). The stage takes the gates' clock
inputs off the tree instead of the macro pins, builds the tree, and then
fixes each gate on the free site nearest its own macro pin. It stops if a
macro clock pin is driven by anything but its own gate, or if a gate drives
anything else, once after the gates are placed and again after timing
repair.

The plan was to hang each gate's clock input where the leaf buffer's input
was. An ICGx8DC's clock input is 6.8 fF against the BUFx12f's 2.7 fF, and a
counter macro has two gates, so in the first layout (run R18) one tree net
carried twelve gates, 82 fF of pins and their wires, and the flops below it
came up to 60 ps late. The clock skew at FF rose to about 85 ps and hold
repair added about 3,800 buffers. Each macro's two gates now hang on a
BUFx12f of their own, fixed beside the macro and hung one level higher, on
the net above the capture flops' leaf parent. A macro then loads the tree
with one buffer input, as in release 1.3, and its pins lie one buffer and
one gate below that net, as the capture flops lie two buffers below it. With
the buffer on the parent net instead, the hold misses before repair were 11%
worse and setup 6 ps worse at the tree stage.

The stage reports each macro pin's arrival against the mean arrival of its
capture flops at SS and FF, with release 1.3's beside it
(``make macro-clock-report``, integration notes). By the router's extraction
every macro pin of release 1.4 arrives 9 to 63 ps before its capture flops
at SS and 1 to 43 ps before them at FF, where release 1.3's came 6 to 38 ps
early at SS and between 24 ps early and 3 ps late at FF. The key-store
macros are the earliest in both. The read loop (macro clock, read data, bank
multiplexer, R1 register) keeps +224.0 ps of setup at SS against release
1.3's +236.0 ps, and the macro inputs' worst hold at FF is +12.6 ps against
+11.0 ps, both before sign-off's allowances.

Port hold
~~~~~~~~~

Sign-off read hold on the paths from the digest, scan and configuration
inputs 5.6 ps below the router's own figure in run R19, where elsewhere the
two agree within about 2 ps (run record r08), and the worst of them came to
+0.9 ps at FF. The repair on extracted wires therefore puts 5 ps of extra
hold uncertainty on the 180 registers behind input ports
(``port_hold_allowance``), as it does on the macro clock pins. In run R20
sign-off's worst hold became +3.1 ps, with setup, power and the cell count
unchanged within 0.1%.

Spares in the channels
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 placed no clusters in the channels between the counter macros,
because the legalizer refused new cells beside them (design plan, Release
1.3: spare cells). We found the cause on release 1.3's placed design. A lone
inverter put at (149, 112) um, in the row segment between a channel
blockage and the next macro halo, moved 21.5 um (x plus y), out of the
channel to the south. With the blockages deleted it stayed within 0.2 um,
and with them made hard it moved 8.4 um.
Snapping the blockages' edges to the site grid changed nothing, and a cell
put inside a soft blockage stayed where it was. So the legalizer refuses the
row segments next to a soft blockage, not the blockage itself. The blockages
only steer global placement's density in the channels, so release 1.4's
placement deletes them once global placement is done instead of making them
soft. The trial flops then found spots at 67 of the 77 grid points, the
channels included; the other ten lie on macros.

Each cluster keeps release 1.3's 28 cells and adds two BUFx4, 30 cells with
the ties. None of release 1.3's cells drives more than an x2 output, which
meets the 60 ps slew limit only on a short net. A metal fix that must drive
a long net, split a large fan-out or repower a clock enable needs a stronger
driver, and a BUFx4 costs no more leakage than two x1 gates. In release 1.4
there are 2,010 spares, 134 of them BUFx4 and 134 spare flops, 1.9% of the
103,483 cells of the routed layout (run R20), near the plan's 2%. Every cell
count, the SLVT check and the stage figures name the spares.

Power
~~~~~

The workload run has register set-up, five epochs of traffic at one digest
a cycle and the drain. Digests are valid in 49% of its cycles, and each
bank's read and write enables are high in about 24.6%, the key store's in
17.4% (activities of release 1.3.1's sign-off). The budget follows:

==============================  ================  ====================  ================
Group                           Release 1.3.1     Release 1.4, plan     Release 1.4, R19
==============================  ================  ====================  ================
Counter macros                  145.6 mW          145.6 x 0.246 = 35.8  38.3 mW
Key-store macros                8.1 mW            about 1.4             1.7 mW
Memory gates                    none              under 1               0.4 mW
Other standard cells            49.1 mW           about 49              49.6 mW
Fixed macro power               31.0 mW           31.0                  31.0 mW
Total                           236.5 mW          about 120             120.9 mW
==============================  ================  ====================  ================

The memory gates' 0.4 mW summed every ICGx8DC of R19, register clock gates
that repair had sized up among them. The 38 memory gates alone draw 0.28 mW
in S22 (run record r24).

The goal is ``power_mw`` at most 135 mW on that run, which leaves 15 mW for
the estimate and still fails a wrong gate. Gates enabled by any valid digest
instead of their bank leave the counter macros at about 71 mW and the block
at about 156 mW, and gating the reads alone about 174 mW. The testbench
cannot see such a gate, because a macro model ignores an edge while its
enable is low. ``make check-power-gates-fails`` therefore moves the routed
counter gates' enables to the rows' valid flags of the read and write
stages and runs the sign-off's power check on that layout, which must
exceed the goal. It read 156.9 mW. A read gate that takes the other bank's
enable gives a stale word, and the testbench fails on it
(``make check-gates-fails``).

Because the workload run is half idle, it is no figure for a chip's budget
at full load. The traffic configurations (``signoff/*_traffic.toml``) narrow
the sign-off's power window to the traffic alone, from the first digest at
2,069.6 ns to the last at 4,639.7 ns, 3,860 digests in as many cycles. A
probe bound into the block finds the window in the same workload run, and
``make power-traffic`` checks that the configuration's window is the probe's.

The macro views are typical-only and charge a fixed energy per edge, so the
saving, like every macro figure, is an estimate. No other power means were
taken: the saving meets the goal with 14 mW to spare, and downsizing or a
leaner tree would move slack that the grade needs.

Timing and drop-in
~~~~~~~~~~~~~~~~~~

The tree is built again, so the insertion delay must stay within 10 ps of
release 1.3's at SS and FF, and 1.4's LEF is compared with 1.3's by the
drop-in check, which passed. Release 1.3's root delay buffer stays. At
sign-off (S22) the mean arrival at the registers is 286.9 ps at SS and
174.6 ps at FF, 9.8 and 6.4 ps above release 1.3's. The gates' buffers load nets
one level higher than release 1.3's leaf buffers did, and we did not
separate their share of the rise from the rest of the new tree. Setup is +18.4 ps at
SS, hold +3.1 ps at FF and shift-mode setup +122.1 ps.

The clock skew rose from 33.3 ps in release 1.2 to 43.4 ps in release 1.3,
and is 47.4 ps in 1.4. The figure spans the earliest and the latest clock
sink, and in all three releases the earliest is a key-store macro's clock
pin (158.9 ps at FF in 1.2 and 1.3, 161.0 ps in 1.4, by the router's
extraction). From 1.2 to 1.3 the latest flop moved from 192.1 to 202.1 ps,
a stage-8 register of row 0. The spare flops and the gated export registers
were not the extremes, so the rise is the wider spread (20.8 to 36.1 ps) that
the rebuilt tree gave the ordinary registers, not either addition. Release
1.4 keeps that spread (39.5 ps), and its latest sink is a gated export
register. The port-register skew, 22.4 ps against a limit of 33.3 ps, is
release 1.3's.

Hazards
~~~~~~~

A gate enabled by the wrong bank or a cycle late gives a stale word, which
the bank multiplexer takes, so the testbench fails. A gate enabled too often
is invisible to it and to the mutant check. In S22 the one mutant drawn in
the gates survived: a read gate's test enable stuck at 1, which opens that
gate in every cycle and adds about 3 mW, well inside the goal's margin. So
a probe bound into every gate (``make check-gate-activity``) counts the
memory clock edges in the workload run and fails on any edge in a cycle
whose enable is low. It passes on all 38 gates and fails on each gate when
the test enables are held high. The power goal and the fault above catch
gates enabled by the wrong, wider condition, which the probe cannot tell
from the right one. The read data of an unread bank keep their last value
and are masked by the bank select, as before. In shift mode ``scan_en``
opens every gate, so the memories clock as in release 1.3.1.

Release 1.5: the four-level derivative
--------------------------------------

Release 1.5 is release 1.4's function at four levels, for pipelines that need
the heavy hitters of four levels only, in an outline of its own
(``make CONFIG=lucuma_hhd_levels4``, build folder ``build/levels4``). Its
sources are ``rtl/``, ``model/`` and ``tb/`` with the patches of both ECOs and
of the memory-gate revision, built with ``HHD_LEVELS`` = 4, so PARAMS reads
0x0000_0104, the reset epoch lengths are 2^18 cycles, the statistics clear
works and every memory clock pin is gated by its own enable. A patch of its
own, ``revisions/levels4/tb.patch``, changes one wait in the testbench's clear
run and no RTL (see Hazards). The targets are the 1.5 GHz grade's, with a
workload power goal of 90 mW.

A row word holds four 32-bit counters in two lanes (lane 0 levels 0 and 1,
lane 1 levels 2 and 3), each in two banks, so the three rows take
3 x 2 x 2 = 12 counter macros. The key store keeps its two 256x64 macros,
14 macros in all, with 26 memory clock gates. The key-store address stays
{half, level[2:0], slot}, so at four levels half 0 uses words 0x00 to 0x3F and
half 1 words 0x80 to 0xBF. Address bit 6 is never 1 (design review L4-1).

Size
~~~~

The first synthesis (run R21) replaced the estimate that the level costs of
releases 1.0 and 1.1 gave:

=========================================  ==============  ===============
Figure                                     Estimate        Synthesis, R21
=========================================  ==============  ===============
Cells, without the 14 macros               about 62,000    63,151
Cell area                                  about 10,000    10,131.8 um2
Flops                                      about 18,300    18,320
Cell area with every flop at scan size     about 11,400    11,467 um2
Clock gates                                                106
=========================================  ==============  ===============

The count is 1.9% over the estimate, and 63,151 is the planned size from here
on. The clock gates are 26 memory gates, 9 on the export data registers and
71 register gates. The cell ceiling stays at twice the estimate, 124,000.

Outline of the four-level derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows release 1.0's rule (section Outline) from R21, and is
frozen in the derivative's floorplan settings as a die of 203.904 x 129.06 um,
26,315.9 um2, with a core from (2.16, 2.16) to (201.744, 126.9) um. The
floorplan check holds every layout of the derivative to these figures.

==================================================  ===================  ===================  ===================
Quantity                                            Six levels (R3)      Eight levels (R12)   Four levels (R21)
==================================================  ===================  ===================  ===================
Synthesized cell area                               13,121.6 um2         16,207.8 um2         10,131.8 um2
Cell area with every flop at scan size              14,845 um2           18,319 um2           11,467 um2
Macro area (outlines)                               5,618 um2            7,022.4 um2          4,213.4 um2
Core area at 63%                                    32,481 um2           40,224 um2           24,890 um2
Core, width x height                                227.99 x 142.56 um   253.69 x 158.76 um   199.58 x 124.74 um
Rows                                                528                  588                  462
Utilization, aspect ratio                           63.0%, 1.60:1        62.9%, 1.60:1        63.0%, 1.60:1
Die, with a 2.16 um margin on each side             232.31 x 146.88 um   258.01 x 163.08 um   203.90 x 129.06 um
==================================================  ===================  ===================  ===================

The macro area is 12 x 8.36 x 28.0 + 2 x 16.72 x 42.0 = 4,213.4 um2. The core
width is sqrt(24,890 x 1.6) = 199.56 um, rounded up to 199.584 um (3,696
sites), and the height is 24,890 / 199.584 = 124.71 um, rounded up to
124.74 um. The die area, 26,315.9 um2, can join the limits as a bound on
``die_area_um2``. With the spares, the tree and the repair buffers, the
placed cells take 69% of the core (R22).

Macro band and key store
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan stage finds the macros by name and places them from the data
flow, as at six and eight levels. The counter macros stand flush with the
north edge in two tiers, bank 1 above bank 0, from y = 70.80 to 126.88 um.
Each row is one mirrored pair: lane 0 placed MY with its pins east, a channel,
and lane 1 placed R0 with its pins west. Row 0 is west, row 1 in the centre
and row 2 east, and neighbouring pairs abut back to back. Three pairs leave
channels of (199.584 - 6 x 8.36) / 3 = 49.81 um, against the 18.4 um minimum,
so a row's forwarding loop and bank multiplexer sit between two macros whose
pins face one channel, as at six levels.

The key-store pair stands at the east end of the export pins, FN at
x = 148.86 um and N at x = 185.02 um with the 19.44 um channel between them,
from y = 12.96 um (the 10.8 um export band above the core edge) to 54.96 um.
With the 2 um halos, 11.84 um of rows remain between the pair and the band
(design review L4-3). The row-2 transport nets and the insert events cross
there or over the key-store pair on M5 to M7.

The channel blockages of release 1.4 stay: 60% during global placement, then
deleted. In the channels of 50 um the estimator and part of the trackers find
room, and the unit picture of R22 shows the estimator under row 1 (centroid
at x = 100 um, y = 110 um), the four trackers beneath it, the hash and input
west above the digest pins, and the export below the key store. Global
routing of R22 ends with three gcell edges over their adjusted capacity, all
with free tracks, between row 1 and row 2 at y = 107 to 115 um, and detailed
routing with no violation.

Pins
~~~~

The pins follow release 1.0's rule (section Pins) on the smaller edges:

=====================  ============  ==================  ==================
Pins                   Six levels    Eight levels (R12)  Four levels (R22)
=====================  ============  ==================  ==================
Digest, apart          1.05 um       1.17 um             0.91 um
Export, apart          0.85 um       0.94 um             0.74 um
West, apart            0.71 um       0.85 um             0.55 um
``clk``, y             about 60 um   about 71 um         47.3 um
=====================  ============  ==================  ==================

The south edge shrinks from 228 to 199.6 um of core for the same 235 digest
and export pins, and the west pins share the 62.6 um below the band.

Grid, clock and scan
~~~~~~~~~~~~~~~~~~~~

The power grid is the grade's (section Power grid at 1.3%), on the new
outline: M5 and M6 straps every 2.7 um in the core, M7 every 5.4 um and
every 2.16 um over the counter macros, and M8 and M9 as the supply pins
(18 VDD and 19 VSS shapes on M9).

One tree runs from the ``clk`` pin on the west edge to the 18,320 flops and
the 26 gated macro clock pins. Each macro's gates hang on their own BUFx12f
one level above the capture flops' leaf parent, as in release 1.4, and the
tree stage stops unless every macro clock pin is driven by its own gate.
Release 1.3's root delay buffer is left out, because the derivative has no
socket whose insertion delay it must match.

The 16 scan chains stay, because the ports are fixed. The 15 core chains
carry 1,215 or 1,216 flops each, and chain 15 holds the ``cfg_clk`` flops.

Spares
~~~~~~

The spare clusters are release 1.4's, 30 cells on the 20 um grid with the
channels included. Of the 60 grid points, 53 have a cluster. The other seven
lie on macros: two in each of the band columns where two pairs abut back
to back, and three on the key-store macros. That gives 1,590 spares, 106 of them BUFx4 and
106 spare flops, outside every chain, 2.0% of the routed layout's cells.

Power
~~~~~

The workload run's epochs are the floor, 516 cycles at four levels, so the
traffic is a smaller part of the run than at six levels (design review L4-2).
The sign-off's activities of R22 give the duties:

============================  =============  ============
Signal, high in               Release 1.4    Release 1.5
============================  =============  ============
``digest_valid``              49.2%          39.6%
A bank's read enable          23.8%          19.4%
A bank's write enable         23.8%          19.4%
The key store's enable        17.4%          15.3%
============================  =============  ============

The budget follows, with the sign-off's power check of R22:

==============================  ================  =========================  ==============
Group                           Release 1.4, S22  Release 1.5, plan          Release 1.5, R22
==============================  ================  =========================  ==============
Counter macros                  38.3 mW (18)      12 x 2.13 x 0.20 / 0.246   20.9 mW (12)
Key-store macros                1.7 mW            about 1.4                  1.5 mW
Memory gates                    0.3 mW (38)       under 1                    0.2 mW (26)
Other standard cells            49.7 mW           about 36.6                 37.1 mW
Fixed macro power               31.0 mW           12 x 1.5 + 2 x 2.0 = 22    22.0 mW
Total                           120.9 mW          about 81                   81.7 mW
==============================  ================  =========================  ==============

The goal is ``power_mw`` at most 90 mW, midway between the estimate and the
fault below. Counter gates enabled by any valid digest of the row would add
12 x 8.1 mW x (0.40 - 0.20), about 19 mW. ``make check-power-gates-fails``
moves the 24 routed counter gates' enables to the rows' valid flags and must
exceed the goal, and the gate activity probe judges every macro clock edge
against the macro's own enable pin, so such a gate also fails a simulation
(``make check-gate-activity-valid-fails``).

Port hold
~~~~~~~~~

Release 1.4 carried a 5 ps hold allowance on the registers behind input
ports, because sign-off read those paths 5.6 ps below the router. The cause
is the register that the port budgets count from. The constraints give each
port budget a reference register near the mean clock arrival, and the route
and finish stages chose it when they read the constraints, before the clock
nets had wires. On release 1.4's routed tree that register arrives 14 ps
late at FF, against the register that sign-off picks on its extraction
(run record r24). On the input-port paths the router read hold 12.4 to
14.3 ps better than sign-off, of which 13.8 ps is the reference and -0.2 to
+1.6 ps the extraction. The repair stopped at the router's margin and the
allowance, so sign-off's +3.1 ps in S22 was not held by the flow.

The derivative's route stage therefore extracts the routed wires and reads
the constraints again before the repair, and the finish stage does the same
before it writes ``6_final.sdc``. The router then reads the port paths within
about 2 ps of sign-off, as elsewhere, and the port allowance is dropped.
Released layouts keep their own flow.

Timing
~~~~~~

The grade's targets hold: setup at SS, hold at SS and FF in both modes, with
5% OCV and the uncertainties. The worst setup path of each class of launch
and capture unit, by the router's extraction at SS (``make setup-classes``),
is limited by logic depth inside the pipeline and by the port budget at
``export_ready``:

==========================================  ===================  ===================  =====================================
Class (launch to capture)                   Release 1.4, S22     Release 1.5, R22     What limits it
==========================================  ===================  ===================  =====================================
Row to estimator (stage 7 to 8)             +14.9 ps (1st)       +39.6 ps (1st)       13 to 14 cells, 490 ps, of the first
                                                                                      carry-save sum of each half
``export_ready`` to the export clock gates  +17.7 ps (2nd)       +63.4 ps             the 370 ps port budget, and the gate
                                                                                      clocked one buffer above the flops
Tracker to tracker                          +21.6 ps (3rd)       +43.1 ps (3rd)       12 to 13 cells, 455 to 500 ps, of the
                                                                                      entry compare and replacement loop
``export_ready`` to the ingress             +29.9 ps (4th)       +41.6 ps (2nd)       the 370 ps port budget
Estimator to estimator (stage 8 to 9)       +35.6 ps (5th)       +53.8 ps (5th)       11 to 13 cells of the second sum
Estimator to tracker (stage 9 to 10)        +38.8 ps             +45.2 ps (4th)       16 cells, and the tracker's clock
                                                                                      28.6 ps early in R22
==========================================  ===================  ===================  =====================================

The logic of each class is about as deep as in release 1.4. The row to
estimator path, for example, has 490 ps of cells in both, and the smaller
block gains on its clock and wires: the capture clock comes 0.8 ps before the
launch clock instead of 14.2 ps, and the wires take 3.7 ps instead of
10.3 ps. The path into the export clock gates, second in release 1.4, has
+63.4 ps here; we did not trace why it gained more than the other port
paths. The sign-off's slack check
of R22 reads setup +45.9 ps at SS (row 2 to the estimator), hold +5.1 ps at
FF (``cfg_addr`` into the register port) and +15.1 ps at SS, and shift-mode
setup +107.5 ps.

The mean clock arrival at the registers is 251.4 ps at SS and 150.6 ps at FF,
against release 1.4's 286.9 and 174.6 ps, because the tree is smaller and has
no root delay buffer. The clock skew is 43.1 ps and the port-register skew
16.5 ps, against 47.4 and 22.4 ps in release 1.4. Each macro pin's arrival
against its capture flops is given in the integration notes
(``make macro-clock-report``).

Hazards
~~~~~~~

The testbench, the model and the sign-off's bench run at four levels from the
one define. The level-count check must fail on a top fixed at six levels,
and does (``make check-levels-fails``). The testbench's clear run waits for
400 cycles left in an epoch before it sets up a clear around the epoch end.
At four levels the export leaves at most about 360 of the 516-cycle floor, so
the released testbench hangs in that run until its watchdog stops it. The
derivative's patch makes the wait two thirds of the floor at four levels
(344 cycles) and keeps 400 at six and eight, so the released configurations
see no change. The released testbench's clear run at four levels stays a
listed miss (``make bench-released-clear``).

The key store's unused words are never read or written, which the testbench
sees only if it looks. A probe bound into both key-store macros
(``make check-keystore-words``) fails on any access with address bit 6 set
in any bench run, and on a copy of the key store that drains its queues into
those words.

PARAMS bits 15:8 read 1 in releases 1.4 and 1.5 although their base layers
are new, because they give the register function's revision, which 1.3.1,
1.4 and 1.5 share. The interface specification says so.

Verification
------------

The reference model steps once per core cycle and predicts everything at the
ports. The self-checking testbench drives the block and the model side by side,
compares every export beat and register read with the model, and checks the
port rules during resets and stalls. Its runs are ``workload``
(sustained traffic, which prints ``FIGURE digests_per_cycle`` and
``FIGURE update_latency_cycles`` and gives the activity for power),
``same_column``, ``same_key``, ``epoch_edge``, ``lost_keys``, ``stalls``,
``reseed``, ``core_reset``, ``cfg_reset``, ``overrun`` and ``random``, with
``clear`` from release 1.0.1 and ``reset_values`` from release 1.3.1, which the
sign-off runs after ``clear`` in one simulation (``+then=``) because it takes
twelve runs at most. The design review names the run that covers each
finding. The macro and ICG models are our
own, written from the kit's LEF and Liberty pins.

The project's floorplan check reads the placed design and checks the frozen
outline, utilization at placement start against it, aspect ratio, keep-outs,
taps, pin sides and order, macro orientation, routing layers and scan chains.
Test inputs swap two digest pins in a placed DEF and widen its die by
10.8 um, and the check must reject both. The sign-off configuration
covers both modes with the project's macro models.

Beside the sign-off command, the project's own checks are a scan shift
simulation of the routed netlist through all 16 chains, a four-state reset
simulation of the RTL and the synthesized netlist in which ``export_valid``,
``cfg_ack`` and ``cfg_rdata`` must be known after each reset, the SLVT share
of the final layout, and equivalence proofs of the synthesized and the final
netlist against the RTL. The hand-off adds the scan order list, which is
written only when every chain traces from port to port on one clock, and the
view check, which compares the LEF's pins with the routed DEF and the Liberty
models' port slacks with the block's own within 2 ps. Each of these checks was
seen to fail on a bad input made by its generator in ``tests/cases``: a chain
with one scan input moved, an export valid flop without its reset, a layout
with half its logic cells in SLVT, a layout with an open chain and a flop on
the other clock, a LEF with one pin moved or on M6, and a Liberty model with
one arc 30 ps late.

Weaknesses
~~~~~~~~~~

- Three mutants survive, and we found no stimulus within the specification
  that shows them at the ports. A clock gate of one seed staging word clocked
  on the falling edge captures the same value, because nothing reads the word
  in the half cycle between. The key store's metadata delay taking one stage's
  bits in the first cycle of a reset is undone from the second cycle on, and
  every reset lasts at least four cycles. The core-side acknowledge reset to 1
  under a configuration reset never reaches ``cfg_ack``, which the
  configuration side holds low until after the core side has dropped it. A
  configuration reset shorter than a ``cfg_clk`` cycle would show the last one,
  but the interface specification does not define such a pulse.
- The export's first cycle is seen only through its effect on queue drops,
  and the clearing of the lost marks at an epoch start cannot be seen at the
  ports, because every valid entry's own insert sets or clears its mark first.
- Register reads during traffic are checked against any model value within the
  window between request and acknowledge, since the core's access cycle is not
  visible at the ports.
- Not exercised by the testbench: a commit before epoch 0 whose epoch 0 starts
  within four cycles of the core's write, a request held high through the end
  of a configuration reset, and counter wrap.
- The last case of the ``lost_keys`` run, an older write queued and a newer
  one dropped for the same address, needs level 0's queue to be full at one
  exact digest, which depends on how many queue writes the other levels make.
  At eight levels the first attempt missed it by one write, so the run now
  repeats the sequence once an epoch, one digest earlier each time, until the
  model has seen the drop and the key's return (at most 16 tries). Six levels
  hit it on the first try and eight on the second. The run fails if no try
  reaches the case.
- Scan is checked by shifting through every chain. No test patterns were
  generated, so fault coverage is not known.
- Release 1.4: the sign-off's mutant check drew one mutant in the memory
  gates, a read gate's test enable stuck at 1, and it survives, because no
  output shows an extra macro clock edge. The gate activity probe, outside
  the sign-off's benches, fails on it. A gate enabled by a wrong but wider
  condition is caught only through power, by the goal and the hand-made
  fault with the gates on the rows' valid flags.
- Release 1.5: the released testbench's clear run cannot run at four
  levels. It waits for 400 cycles left in an epoch, and the export leaves at
  most about 360 of the 516-cycle floor, so it hangs until its watchdog
  (``make bench-released-clear``). The derivative's testbench patch shortens
  that wait at four levels only, and every run then passes.
- The three surviving mutants of release 1.0 survive at four levels too. The
  first, a register gate on the inverted clock, is caught outside the
  sign-off's benches by a probe bound into every register clock gate
  (``make check-clock-gate-edges``), which fails on gates whose clock pin
  takes the inverted clock. The other two remain as described above.
- Release 1.0.1: the sign-off mutant draw put no mutant into the clear
  logic. The run ``clear`` was seen to fail on three faults made by hand
  instead (no clear, a clear that wins over its cycle's event, a clear of
  DIGESTS that also clears EPOCHS). A clear cut by a configuration reset is
  accepted only as performed in the simulated access cycle or not at all, and
  the clock periods never put a ``cfg_clk`` edge on a ``clk`` edge, so the
  rule for coincident edges is not exercised.
