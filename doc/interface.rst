Lucuma-HHD interface
====================

Lucuma-HHD takes one flow key per cycle from its pipeline, counts it in a
universal sketch of ``LEVELS`` nested levels and keeps the 16 heaviest flows
of every level. At the end of each epoch it sends every level's 16 entries to
the telemetry collector over a valid/ready export. A register port on its own
clock sets the seeds and the epoch length and reads the statistics. This
document gives everything that can be seen at the ports, so that the block can
be verified from it. How the units reach this behaviour is in the design plan.

Level count
-----------

``LEVELS`` is a build option of the block. It is the define ``HHD_LEVELS`` in
the RTL package ``hhd_pkg``, which each configuration's design description
sets, and it is 6 when no define is given. Release 1.1 has eight levels,
release 1.5 four, and every other release six. The ports, the register map,
the beat formats and every timing rule below are the same at every level
count. These figures differ:

==============================================  ===========  ===========  ============
Figure                                          Four levels  Six levels   Eight levels
==============================================  ===========  ===========  ============
``LEVELS``, as read from PARAMS                 4            6            8
Levels (depth ``d``, trackers, write queues)    0 to 3       0 to 5       0 to 7
Sampling bits (output bits of function 3)       3            5            7
Seed bits of function 3 (SEED 0x028 to 0x02B)   106          108          110
Key-store words in use (address {half, j, s})   128 of 256   192 of 256   256 of 256
Entries in an export                            64           96           128
Export length in beats                          129          193          257
Epoch-length floor in cycles                    516          772          1,028
==============================================  ===========  ===========  ============

Ports
-----

All digest and export ports are sampled or driven by flip-flops on the rising
edge of ``clk``. The register port belongs to ``cfg_clk``.

================  =====  ======  ==================================================
Port              Dir    Width   Use
================  =====  ======  ==================================================
``clk``           in     1       core clock, 1.36 GHz (735 ps); 1.5 GHz (666 ps) from release 1.2 on
``rst_n``         in     1       core reset, active low, asynchronous to everything
``cfg_clk``       in     1       register clock, 200 MHz, asynchronous to ``clk``
``cfg_rst_n``     in     1       register reset, active low
``digest_valid``  in     1       a flow key is offered in this cycle
``digest_key``    in     104     the flow key
``export_valid``  out    1       ``export_data`` holds a beat
``export_data``   out    128     export beat
``export_ready``  in     1       the collector takes the beat in this cycle
``cfg_req``       in     1       register request, four-phase
``cfg_we``        in     1       1 for a write
``cfg_addr``      in     10      word address
``cfg_wdata``     in     32      write data
``cfg_ack``       out    1       register acknowledge, four-phase
``cfg_rdata``     out    32      read data, valid while ``cfg_ack`` is high
``scan_en``       in     1       scan shift enable, 0 in functional mode
``scan_in``       in     16      scan chain inputs
``scan_out``      out    16      scan chain outputs
================  =====  ======  ==================================================

Digest input
------------

A digest is taken in every cycle in which ``digest_valid`` is high at a rising
edge of ``clk``, the core is out of reset and the enable bit is set. There is
no backpressure, so the pipeline may send one digest in every cycle forever.
A digest offered while the core is in reset or while the enable bit is clear is
ignored and not counted. We number the cycles at the pins: a digest is *at the
pins* in the cycle in which ``digest_valid`` is high. A CONTROL write performed
in core cycle ``w`` governs the digests at the pins from cycle ``w + 1`` on.

Algorithm
---------

The hash unit computes five Toeplitz functions of the 104-bit key ``k``. A
function of ``w`` output bits has a seed ``s`` of ``103 + w`` bits and an
offset ``o`` of ``w`` bits, and its output bit ``i`` is::

    h[i] = (^(k & s[i +: 104])) ^ o[i]

================  ==================  ==============  ======================================
Function          Number ``f``        w               Use of the output bits
================  ==================  ==============  ======================================
row 0, 1, 2       0, 1, 2             8               bits 6:0 column ``col[r]``, bit 7 sign ``sgn[r]``
sampling          3                   ``LEVELS-1``    sampling bit ``i+1`` is output bit ``i``
fingerprint       4                   16              fingerprint ``fp``
================  ==================  ==============  ======================================

The depth ``d`` is the number of leading sampling bits that are 1, starting
with bit 0 of the sampling function, so ``d`` lies in 0 to ``LEVELS-1`` and the
digest belongs to levels 0 to ``d``.

Each row ``r`` holds 128 columns of ``LEVELS`` signed 32-bit counters
``C[r][c][j]``. A digest adds ``-1`` when ``sgn[r]`` is 1 and ``+1`` otherwise to
``C[r][col[r]][d]`` only. The count of level ``j`` in row ``r`` is the suffix sum
over the digest's column, taken after the digest's own update::

    S[r][j] = C[r][col[r]][j] + C[r][col[r]][j+1] + ... + C[r][col[r]][LEVELS-1]

and the estimate of level ``j`` is the median of the three signed values
``sgn[r] ? -S[r][j] : S[r][j]``. All sums wrap at 32 bits. Every counter of every
row is zero at the start of each epoch.

Each level ``j`` from 0 to ``d`` then offers the pair (``fp``, estimate ``e``) to
its tracker of 16 entries, each holding a valid bit, a fingerprint and an
estimate. Digests are applied one at a time in the order in which they were
at the pins:

1. A valid entry with the same fingerprint takes the new estimate (a *match*).
2. Otherwise, if an entry is empty, the lowest-numbered empty entry takes
   (``fp``, ``e``) (an *insert*).
3. Otherwise the minimum entry, the one with the lowest estimate and among
   equal estimates the lowest slot number, is replaced by (``fp``, ``e``) when
   ``e`` is strictly greater than its estimate (an *insert*). When ``e`` is not
   greater, nothing changes.

Estimates are compared as signed numbers. Two keys with the same fingerprint
share one entry at a level. All trackers are empty at the start of each epoch.

Key writes and lost keys
------------------------

Every insert at level ``j``, slot ``s`` asks for the digest's key to be written
to the key store at address {half, ``j``, ``s``}, where the half belongs to the
digest's epoch (see Epochs). The write goes into level ``j``'s write queue,
which holds at most ``QUEUE_DEPTH[j]`` writes:

=====================  ===  ===  ===  ===  ===  ===  ===  ===
Level                  0    1    2    3    4    5    6    7
=====================  ===  ===  ===  ===  ===  ===  ===  ===
``QUEUE_DEPTH``        12   6    4    2    2    2    2    2
=====================  ===  ===  ===  ===  ===  ===  ===  ===

A block has a queue for each of its own levels only, so a four-level block
has queues of 12, 6, 4 and 2 writes, and levels 6 and 7 exist only in the
eight-level block.

The key-store address is eight bits: the half in bit 7, the level in bits 6:4
and the slot in bits 3:0. Words whose level field is ``LEVELS`` or more are
never written or read. At four levels address bit 6 is therefore never 1:
half 0 uses words 0x00 to 0x3F and half 1 words 0x80 to 0xBF, and words 0x40
to 0x7F and 0xC0 to 0xFF stay unused. At six levels the unused words are 0x60
to 0x7F and 0xE0 to 0xFF.

A write that finds its queue full is dropped and counted as a lost key write,
and the *lost mark* of its address is set. A write that is accepted into its
queue clears the mark of its address. Queue order then makes sure that the
newest accepted key for an address is the last one stored.

A match at level ``j``, slot ``s`` whose address has its lost mark set asks
for a key write of the matching digest's key to that address, under the same
rules. A lost key therefore comes back with the flow's next digest at that
level, as long as its queue has room. A match whose mark is clear writes no
key. The marks of a half are cleared when an epoch starts writing that half,
before the first digest of that epoch is applied.

Timing of the key store
~~~~~~~~~~~~~~~~~~~~~~~

Queue drops depend on timing, so the key store's cycle behaviour is part of
the interface. Cycle ``t`` below is counted at the pins.

- A digest at the pins in cycle ``t`` offers its key writes, for all levels at
  once, at the end of cycle ``t + 13``. A queue is full for such a write if it
  holds ``QUEUE_DEPTH[j]`` writes at the start of cycle ``t + 13``, whatever else
  happens in that cycle.
- In each cycle the key store's single port does one thing. While an export is
  in progress, every fourth cycle counted from the export's first cycle
  (the first, the fifth and so on) is the export's. In every other cycle, if
  any queue holds a write, the port writes the oldest write of one queue, the
  queues taking turns round-robin from level 0 upward, starting after the
  level that was served last (level 0 first after reset). A write offered at
  the end of a cycle can be served from the next cycle on.
- In a cycle in which no queue holds a write, the export may use the port
  too. This changes only how fast the export runs.

Epochs
------

An epoch is a run of consecutive pin cycles of the active epoch length
``L``. Epoch 0 starts in the pin cycle of the first digest taken after the
core reset. Every later epoch starts ``L`` cycles after the previous one,
whether digests arrive or not and whether the enable bit is set or not, so a
digest belongs to exactly one epoch, decided by its pin cycle.

The epoch length and the seeds are written into a staging copy and take
effect at an epoch start after a commit (see Registers).

The key store has two halves. The first epoch writes half 0. At each epoch
end the next epoch writes the other half, unless the epoch end is an overrun,
when the next epoch writes the same half again.

An epoch end is an *overrun* when the export of an earlier epoch has not had
its last beat taken by the end of the new epoch's first pin cycle. The ended
epoch is then not exported and the overrun counter counts it. Otherwise the
ended epoch is exported.

Export
------

The export of epoch ``e`` reads the trackers' entries as they stood after the
last digest of ``e`` and the keys from ``e``'s half of the key store. It waits
until every key write of ``e`` has been stored: with the first pin cycle of
epoch ``e+1`` called ``b``, the export's first cycle is the first cycle from
``b + 14`` on that starts with no write of ``e``'s half in any queue. The export
is in progress from that cycle until the cycle in which its last beat is taken
at the ports.

``export_valid`` and ``export_data`` follow the usual valid/ready rules: a beat is
taken in a cycle in which both ``export_valid`` and ``export_ready`` are high, and
once ``export_valid`` is high, the beat stays unchanged until it is taken. The
collector may hold ``export_ready`` low for any number of cycles. Nothing is
lost by a stall, but a long stall can cause overruns.

An export is ``1 + 32 * LEVELS`` beats: a header, then for each level from 0
upward and each slot from 0 to 15 an entry of two beats.

Header beat:

===========  =========================================================
Bits         Field
===========  =========================================================
127:126      2'b11
125:96       zero
95:64        epoch number ``e``, counted from 0 after the core reset
63:32        zero
31:0         digests taken in epoch ``e``
===========  =========================================================

First beat of an entry:

===========  =========================================================
Bits         Field
===========  =========================================================
127:126      2'b01
125          entry valid
124          key lost (the address's lost mark was set)
123:121      level
120:117      slot
116:104      zero
103:0        key; zero when the entry is empty or its key is lost
===========  =========================================================

Second beat of an entry:

===========  =========================================================
Bits         Field
===========  =========================================================
127:126      2'b10
125:48       zero
47:32        fingerprint; zero when the entry is empty
31:0         estimate; zero when the entry is empty
===========  =========================================================

The key of a valid entry whose key is not lost is the key of the last write
to its address that was accepted into a queue in epoch ``e``. An empty entry has
the valid and lost bits clear.

Registers
---------

The register port uses a four-phase handshake on ``cfg_clk``. The host drives
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``, holding all of
them until ``cfg_ack`` rises. The block performs the access once and raises
``cfg_ack``. For a read, ``cfg_rdata`` is valid from the cycle in which ``cfg_ack``
is high until it falls. The host then lowers ``cfg_req``, and the block lowers
``cfg_ack``. The host starts the next request only after ``cfg_ack`` has fallen.
An access takes about three ``clk`` and three ``cfg_clk`` cycles in each direction.

Addresses are word addresses. Unlisted addresses read as zero and ignore
writes, and so do unused bits.

========  ===============  ====  ==================================================
Address   Name             Acc   Contents
========  ===============  ====  ==================================================
0x000     CONTROL          RW    bit 0 enable; reset 0
0x001     COMMIT           RW    write bit 0 = 1 to commit the staging copy; read
                                 bit 0 is 1 while a commit is pending
0x002     EPOCH_LENGTH     RW    staging epoch length, bits 30:0
0x003     EPOCH_ACTIVE     RO    active epoch length
0x004     PARAMS           RO    bits 7:0 ``LEVELS``, bits 15:8 the register revision
0x010+    SEED             RW    staging seeds and offsets, 8 words a function:
                                 address ``0x010 + 8*f + n``, with ``n`` 0 to 3 for
                                 seed bits ``32n+31`` to ``32n`` and ``n`` = 4 for the offset
0x080     DIGESTS          RC    digests taken
0x081     EPOCHS           RC    epochs ended
0x082     EXPORTS          RC    exports whose last beat was taken
0x083     OVERRUNS         RC    overruns
0x084     KEY_WRITES       RC    key writes accepted into a queue
0x085     KEY_WRITES_LOST  RC    key writes lost to a full queue
0x086     MAX_LATENCY      RC    largest digest-to-tracker latency seen, in cycles
========  ===============  ====  ==================================================

RC marks a statistic. In every release but 1.0 and 1.1 a write to it clears
it (see Clearing a statistic). Releases 1.0 and 1.1 ignore a write to it, so
there it is read-only and wraps.

Seed bits above ``102 + w`` and offset bits above ``w - 1`` read as zero. The
epoch length is held between a floor of ``4 * (1 + 32 * LEVELS)`` cycles, four
times an export's length, and a cap of ``2^31 - 1``. A write below the floor
stores the floor. After a core reset the staging and active lengths
are 1,048,576 cycles (262,144 cycles, 2^18, in releases 1.3.1, 1.4 and
1.5), and all seeds and offsets are zero.

PARAMS bits 15:8 give the revision of the register function, so that
software can tell which reset values and register behaviour to expect. It is
1 in releases 1.3.1, 1.4 and 1.5, whose epoch lengths reset to 2^18 cycles,
and 0 in every earlier release. Bits 31:16 read zero. Note that the field is
not a layout or base-layer revision. Release 1.3.1 changed only the metal
layers of release 1.3, while 1.4 and 1.5 are new base layers with 1.3.1's
registers, and all three read 1. Software therefore cannot tell 1.4 from
1.3.1, and tells 1.5 from both by its level count alone.

========  ===============  =======================  ===========  ===========  ===========
Revision  Releases         Reset epoch length       PARAMS,      PARAMS,      PARAMS,
                                                    4 levels     6 levels     8 levels
========  ===============  =======================  ===========  ===========  ===========
0         1.0 to 1.3       1,048,576 (0x0010_0000)  (not built)  0x0000_0006  0x0000_0008
1         1.3.1, 1.4, 1.5  262,144 (0x0004_0000)    0x0000_0104  0x0000_0106  (not built)
========  ===============  =======================  ===========  ===========  ===========

A write of COMMIT with bit 0 set marks the staging copy as pending. Say the
core performs the write in cycle ``w``. The whole staging copy, epoch length
and all seeds, becomes active at the first epoch start in cycle ``w + 4`` or
later, and the pending bit then clears. Before epoch 0 has started, the copy
becomes active in cycle ``w + 4`` itself, unless epoch 0 starts before that,
in which case it waits for the start of epoch 1. While a commit is pending,
writes to EPOCH_LENGTH and SEED are ignored, so an epoch never runs on a mix
of two seed sets. A COMMIT write while a commit is pending is ignored. The host
polls COMMIT until it reads 0 before writing the next set.

The digest at the pins in the activation cycle is the first on the new copy.
An access performed in the activation cycle still sees the commit pending:
COMMIT reads 1, EPOCH_ACTIVE the old length, and a staging or COMMIT write is
ignored.

The statistics are 32-bit counters that wrap, cleared by the core reset. A
read returns the value at the cycle in which the core performs the read.
EPOCHS counts every epoch end, overruns included. DIGESTS counts digests taken.
MAX_LATENCY is the largest number of cycles from a digest's pin cycle to the
first cycle in which its tracker shows the update (see Latency).

Each statistic takes an event at the end of a fixed core cycle, its *count
cycle*, and a read performed in cycle ``w`` shows the events whose count
cycle is before ``w``:

===================  =================================================  ===========
Statistic            Event                                              Count cycle
===================  =================================================  ===========
DIGESTS              a digest taken at the pins in cycle ``t``          ``t + 2``
EPOCHS, OVERRUNS     an epoch end, with ``b`` the new epoch's first     ``b + 2``
                     pin cycle
EXPORTS              the last beat of an export taken in cycle ``x``    ``x + 1``
KEY_WRITES,          a key write of the digest at the pins in cycle     ``t + 14``
KEY_WRITES_LOST      ``t``, offered at the end of cycle ``t + 13``
MAX_LATENCY          the digest at the pins in cycle ``t``              ``t + 14``
===================  =================================================  ===========

For example, a digest at the pins in cycle 100 is counted in cycle 102. A
read performed in cycle 103 or later shows it, and a read in cycle 102 does
not.

Clearing a statistic
~~~~~~~~~~~~~~~~~~~~

In every release but 1.0 and 1.1 a write to the address of a statistic
clears that statistic, whatever the write data. Only the addressed statistic
changes. The other statistics, the epoch number and digest count in the
export header, and every other register keep their values and behaviour, so
a clear of EPOCHS does not change the numbering of exports.

A clear performed in core cycle ``w`` takes away exactly what a read performed
in cycle ``w`` would return. The events whose count cycle is ``w`` are not part
of that value, so they are kept and start the new count. From cycle ``w + 1``
on, a counter therefore reads the number of its events whose count cycle is
``w`` or later, and MAX_LATENCY reads the largest latency among those
digests, or zero if there are none. For example, a clear of DIGESTS in cycle
102 keeps the digest at the pins in cycle 100, and a clear in cycle 103 takes
it away. No event is lost or counted twice by the clear itself.

A read and a clear are two accesses, and the events counted between them
(about 50 core cycles at the shortest) are in neither. A host that needs
every event should keep the counters running and take the difference of
successive reads, which wrap at 32 bits, and use a clear only to start a new
count, for example after a reconfiguration.

The register port's timing decides the cycle ``w``. In simulation, where the
synchronizers take no extra cycle, the core performs an access in the core
cycle that ends at the third rising edge of ``clk`` after the rising edge of
``cfg_clk`` at which ``cfg_req`` is first sampled high. A ``clk`` edge at the
same instant as that ``cfg_clk`` edge does not count. Resets gives the
first sampling edge and the first access cycle after a reset. In silicon the
synchronizer can add one core cycle, so the host sees a clear as taking
effect at some cycle between raising ``cfg_req`` and seeing ``cfg_ack``.

A clear is one register access and follows every rule above and in Resets. A
clear that the core performs after a core reset finds statistics that the
reset has already set to zero. No digest can be taken before the host writes
CONTROL, so the statistic still reads zero. A clear cut by a configuration
reset may or may not have been performed. If it was, it acted in one core
cycle as above, and the statistic holds the events counted from that cycle on.
If it was not, the statistic is unchanged. A statistic is never partly
cleared. The host repeats the clear after the reset.

Latency
-------

A digest at the pins in cycle ``t`` has updated its trackers in cycle ``t + 13``.
Its key writes are offered at the end of cycle ``t + 13``. The digest after it,
at the pins in cycle ``t + 1``, sees the counters and trackers as this digest
left them, so back-to-back digests behave exactly as if applied one at a time.

Resets
------

Each domain has its own active-low reset, taken through two flip-flops of its
own clock, so it acts two to three cycles after the pin changes and needs the
clock to run. A reset held for at least four cycles of both clocks is always
sufficient.

While the core reset is active, no digest is taken, ``export_valid`` is low and
no register request is performed. The core reset clears the sketch,
the trackers, the queues, the lost marks, the export, the statistics, the
control register, the staging and active copies of the seeds and epoch
length, and the epoch count. A register request that the core has not yet
performed when the core reset acts, or that arrives during it, is performed
exactly once after the core reset ends, and acknowledged then. A request that
the core performed before the reset acted is not performed again. Its
acknowledge can rise during the reset, a read so caught returns the value of
its access cycle, and the reset clears a write's effect.

While the configuration reset is active, ``cfg_ack`` and ``cfg_rdata`` are low and
no request is taken. The configuration reset clears only the register port's
handshake, in both domains. It does not stop digests, the export or the
statistics, and it leaves all register contents as they are. A request that
is cut by a configuration reset may or may not have been performed. The host
repeats it after the reset. A ``cfg_req`` that is still high when the
configuration reset ends is a new request. It is performed and acknowledged
once after the reset, whether or not it was performed before.

Cycles after a reset count from the rising edge of its pin. A request that the
host raises in the first cycle after either reset ends is performed normally.
A request raised before the reset has ended inside waits for it: ``cfg_req``
is first sampled at the third rising edge of ``cfg_clk`` after ``cfg_rst_n``
rises, and the core performs no access in a cycle that ends before the third
rising edge of ``clk`` after ``rst_n`` rises. A read of EPOCH_LENGTH or
EPOCH_ACTIVE so raised after a core reset returns the reset length of the
table above, and after a configuration reset alone the value that the register
held before it. A read of PARAMS returns the same value after either reset,
and so does a request that was pending when the core reset ended. A digest at
the pins in the first cycle after the core reset ends is taken if the enable
bit is set, which it cannot be after a core reset, so the first digest is
taken after the host has written CONTROL.

Where requests meet
-------------------

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
Back-to-back digests to one column of a row            each sees the counters as left by all earlier digests
Same key or fingerprint in consecutive cycles          second digest matches the entry that the first wrote
Several inserts of one digest (one per level)          each goes to its own level's queue in the same cycle
Two writes to one key-store address                    stored in queue order; the later accepted one stays
Queued writes and the export on the key-store port     export gets every fourth cycle of its run; writes the rest
Digest in the last cycle of an epoch                   counts in that epoch and is exported with it
Register write during traffic                          staging only; takes effect at an epoch start after commit
COMMIT write while a commit is pending                 ignored
Register read during traffic                           statistics as at the cycle of the core's access
Register request during a core reset                   performed once after the reset; if already performed, only acknowledged
Register request cut by a configuration reset          may or may not be performed; host repeats it
Request still high when a configuration reset ends     a new request, performed and acknowledged once
Epoch end while an export is in progress               overrun: not exported, counted, same half reused
Clear of a statistic and its event in one cycle        (not 1.0, 1.1) the event is kept and starts the new count
Clear of a statistic during a core reset               (not 1.0, 1.1) as any register request; reads zero
Clear of a statistic cut by a configuration reset      (not 1.0, 1.1) either cleared in one cycle or unchanged
=====================================================  ==================================================

Scan
----

In shift mode (``scan_en`` = 1) the 16 chains shift on ``clk``, except chain 15,
which holds the ``cfg_clk`` flip-flops and shifts on ``cfg_clk``. Both clocks run
at 100 MHz in shift mode. In functional mode ``scan_en`` is held at 0, and the
``scan_out`` ports carry no information.
