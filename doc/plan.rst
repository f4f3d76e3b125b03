Lucuma-HHD design plan
======================

Lucuma-HHD is the heavy-hitter summarizer of one 1.6 Tb/s switch pipeline. It
takes one 104-bit flow key per cycle at 1.36 GHz, counts it in a universal
sketch of three count-sketch rows and ``LEVELS`` nested levels, and keeps each
level's 16 heaviest flows in a tracker. At each epoch end the trackers and
their keys go out on a 128-bit export. The block is flat, one level with top
module ``lucuma_hhd``, on ASAP7 with 24 two-port 64x64 counter macros and two
single-port 256x64 key-store macros. What is seen at the ports is specified in
the interface document. This plan is the specification of how it is built.

Units and pipeline
------------------

We number the pipeline stages by the cycle in which a digest sits in the
stage's register, so a digest at the pins in cycle -1 is in stage 0 in cycle 0.
Every stage moves every cycle and nothing stalls. Each stage carries a slot
whether or not it holds a digest, and every slot carries its metadata:

=============  =====  =============================================================
Field          Width  Meaning
=============  =====  =============================================================
``valid``      1      the slot holds a digest
``tag``        4      free-running cycle count mod 16 when the slot was in stage 0
``epoch``      1      epoch parity, flips at every epoch end
``token``      1      first slot of an epoch after the first epoch
``overrun``    1      with ``token``: the epoch that just ended is an overrun
``half``       1      key-store half that this slot's epoch writes
=============  =====  =============================================================

=======  ================  ================================================================
Stage    Unit              Work in this cycle
=======  ================  ================================================================
0        ``hhd_ingress``   digest and metadata in the input register at the south pins;
                           key written to key-window slot ``tag`` at the end of the cycle;
                           first AND-XOR stage of the hash
1        ``hhd_hash``      second AND-XOR stage, offsets, depth
2        ``hhd_hash``      hash results travel north
3        ``hhd_row``       transport register at the row units
4        ``hhd_row`` R0    read address to both banks of every lane
5        ``hhd_row`` R1    read data, bank mux, forwarding, valid vector
6        ``hhd_row`` R2    one-cycle update loop; new word to the write register
7        ``hhd_estimator`` suffix sums, first half
8        ``hhd_estimator`` suffix sums, second half, signs applied
9        ``hhd_estimator`` signed median of three, registered in each tracker
10       ``hhd_tracker``   compare with every entry and with the write ahead
11       ``hhd_tracker``   one-cycle loop: decide and write
12       ``hhd_keystore``  tracker shows the update; key picked by tag and queued
=======  ================  ================================================================

Module interfaces
~~~~~~~~~~~~~~~~~

All modules use ``clk`` and a synchronous active-high ``reset`` from the core
reset synchronizer, except where noted. Signal names carry the stage of the
register that drives them (``s7_``), or are plain where the signal is not part
of the digest pipeline. Widths use the package ``hhd_pkg``.

``hhd_ingress`` (stage 0, south-west)

- In: ``digest_valid``, ``digest_key`` (pins), ``enable``, ``length_active``,
  ``commit_pending``, ``export_done``.
- Out (registers): ``s0_valid``, ``s0_key``, ``s0_tag``, ``s0_epoch``, ``s0_token``,
  ``s0_overrun``, ``s0_half``; ``tag_now`` (the free-running count);
  ``commit_apply`` (one-cycle pulse, see below); ``epoch_end`` and ``overrun_seen``
  pulses for the statistics; ``export_epoch`` and ``export_digests`` (epoch number
  and digest count of the epoch being exported, held from its token until
  the next non-overrun token).
- The epoch counter starts with the first digest taken after reset. Epoch
  ``e+1`` starts ``length_active`` cycles after epoch ``e``. The overrun decision
  is made once, for the token, from a flag that is set at every non-overrun
  token and cleared by ``export_done``. ``commit_apply`` is pulsed so that the
  active copy changes on the edge at which the token slot enters stage 0, and
  four cycles after a commit when epoch 0 has not started.

``hhd_hash`` (stages 0 to 2)

- In: stage-0 slot with key; ``seed[5][119]`` and ``offset[5][16]`` (active copy;
  bits above a function's width are zero).
- Out (stage-2 registers): ``s2_valid``, ``s2_col[3][7]``, ``s2_sgn[3]``,
  ``s2_depth[3]``, ``s2_fp[16]`` and the slot metadata.

``hhd_row`` (x3, stages 3 to 6)

- In: stage-2 ``valid``, ``col``, ``sgn``, ``depth``, ``epoch``, ``token``; registered
  inside as the stage-3 transport register.
- Out: ``s7_word[LEVELS][32]``, the column's counters after the update,
  registered at the end of stage 6.
- Contains ``2 * ceil(LEVELS/2)`` macro wrappers ``hhd_counter_ram``: lane ``l``
  holds levels ``2l`` (bits 31:0) and ``2l+1`` (bits 63:32), bank ``b`` is column
  bit 6, address is column bits 5:0, write mask all ones.

``hhd_estimator`` (stages 7 to 9)

- In: ``s7_word`` of the three rows, ``s7_sgn[3]``, ``s7_depth``, ``s7_valid``.
- Out (combinational in stage 9, from stage-9 registers): ``s9_est[LEVELS][32]``,
  ``s9_offer[LEVELS]`` (valid and ``j <= depth``). Each tracker registers its own
  level's estimate.

``hhd_tracker`` (x LEVELS, stages 10 and 11)

- In: stage-9 ``offer``, ``est``, ``fp``, ``epoch``, ``token``, ``overrun`` of its
  level, registered inside; ``scan_en`` for its clock gate.
- Out (registers, stage 12): ``s12_insert``, ``s12_match``, ``s12_slot[4]``.
- Shadow read: ``shadow_slot[4]`` in, ``shadow_valid``, ``shadow_fp``,
  ``shadow_est`` out, combinational from the shadow registers.
- A token in stage 11 copies the entries into the shadow unless it carries
  ``overrun``, then clears the entries. The token slot's own digest sees an
  empty tracker.

``hhd_keystore`` (stage 0 and stage 12, south-east)

- In: stage-0 ``valid``, ``key``, ``tag`` for the key window; stage-12 events of
  every tracker and the stage-12 slot metadata; ``tag_now``; shadow read data;
  ``export_epoch``, ``export_digests``; ``export_ready``; ``scan_en``.
- Out: ``export_valid``, ``export_data`` (pins); shadow read level and slot;
  ``export_done`` (pulse in the cycle the last beat is taken);
  ``key_accepted[4]`` and ``key_lost[4]`` (counts in this cycle);
  ``latency_valid`` and ``latency[5]`` for the statistics.
- Contains the 16-slot key window, the per-level queues, the lost-mark array
  ``[2][LEVELS][16]``, the drain arbiter, two ``hhd_key_ram`` wrappers and the
  export with its output register slice.

``hhd_regs`` (both clocks)

- In: the register port; ``cfg_reset`` (configuration reset in ``cfg_clk``),
  ``cfg_reset_core`` (configuration reset brought into ``clk``), ``reset``;
  ``commit_apply``; the statistics pulses and counts.
- Out: ``enable``, ``length_active``, ``commit_pending``, ``seed``, ``offset``
  (active copy).
- Staging and active copies, commit, statistics counters, and the request
  and acknowledge crossing through ``hhd_sync``.

Wrappers: ``hhd_counter_ram`` (one ``fakeregfile_64x64``), ``hhd_key_ram`` (one
``fakeram_256x64``), ``hhd_clock_gate`` (the kit's ICG with ``scan_en`` on its test
enable), ``hhd_sync`` (two plain flip-flops). ``hhd_delay`` is a plain pipeline
delay for the slot metadata between units.
