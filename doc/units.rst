Coastline-CTU unit boundaries
=============================

The units of the specification meet at the signals below. All of them are
synchronous to ``clk``. Inside the block, ``rst_n`` is the synchronized core
reset (active low, synchronous), and each unit also takes ``test_mode``
where it needs it. A valid/ready pair moves a word at an edge where both are
high.

Ingress and sequencer
---------------------

================================ ====== ===========================================================
signal                           dir    meaning
================================ ====== ===========================================================
``work_push``                    in→seq one-cycle pulse: a complete delta is queued
``work_subband[6:0]``            in→seq its sub-band
``work_half``                    in→seq its half
``work_window``                  seq→in 1 when a delta pushed now starts within 60 cycles; the
                                        ingress takes a delta's last word only while it is 1
``queue_valid[1:0]``,            seq→in sub-bands queued or in flight (entry 0: in flight, 1: queued),
``queue_subband0/1[6:0]``               for the ordering of anchors and deltas on one sub-band
``slot_release``                 seq→in one-cycle pulse: the loader has read the factor of
``slot_release_half``,                  that slot, whose pending bit clears
``slot_release_subband[6:0]``
``engine_idle``                  seq→in no update queued or in flight and no write-back in progress
================================ ====== ===========================================================

The work queue holds two entries at most: the update in flight and one
waiting. ``work_window`` is low while one is waiting.

Ingress and inverse store (anchor writes)
-----------------------------------------

================================ ====== ===========================================================
``anchor_valid``                 in→inv a tile to write
``anchor_bank[3:0]``             in→inv bank, sub-band mod 13
``anchor_addr[7:0]``             in→inv word, (sub-band div 13) x 36 + t
``anchor_data[127:0]``           in→inv tile
``anchor_ready``                 inv→in 1 in a cycle where the engine does not use that bank;
                                        the tile is written at the edge where both are high
================================ ====== ===========================================================

Ingress, factor loader and delta store
--------------------------------------

========================================== ======== =================================================
``delta_wr_valid``, ``delta_wr_half``,     in→ds    factor word g = 8s + w of a half
``delta_wr_index[9:0]``,
``delta_wr_data[127:0]``
``delta_wr_ready``                         ds→in    0 when the loader reads the same bank this cycle
``weight_wr_valid``, ``weight_wr_half``,   in→ds    {1/w1, 1/w0} of a sub-band
``weight_wr_subband[6:0]``,
``weight_wr_data[31:0]``
``weight_wr_ready``                        ds→in    0 when the loader reads the weights this cycle
``delta_rd_en``, ``delta_rd_half``,        ld→ds    read a factor word; data one cycle later
``delta_rd_index[9:0]``
``delta_rd_data[127:0]``                   ds→ld
``weight_rd_en``, ``weight_rd_half``,      ld→ds    read the weights of a sub-band; data one cycle
``weight_rd_subband[6:0]``                          later
``weight_rd_data[31:0]``                   ds→ld
========================================== ======== =================================================

The loader never waits: its reads always win.

Configuration and output streamer
---------------------------------

================================ ======== =========================================================
``resp_valid``                   cfg→out  a read response word is waiting
``resp_data[127:0]``             cfg→out  the whole response word
``resp_ready``                   out→cfg  the streamer has taken it (between update packets only)
================================ ======== =========================================================

Status into the configuration registers
---------------------------------------

================================ ======== =========================================================
``bad_packet``                   in→cfg   pulse: count one malformed packet
``dropped_delta``                in→cfg   pulse: count one dropped delta
``overrun_set``                  in→cfg   pulse: set ``STATUS.overrun``
``strobe_seen``                  in→cfg   pulse: count one symbol
``ingress_half``                 in→cfg   the half that the ingress writes
``engine_busy``                  seq→cfg  ``STATUS.engine_busy``
``mbist_busy``, ``mbist_done``,  bist→cfg MBIST status, fail bits and cycle count
``mbist_fail[19:0]``,
``mbist_cycles[15:0]``
``cfg_wr_valid``,                in→cfg   a configuration write or read from the ingress
``cfg_rd_valid``,
``cfg_addr[7:0]``,
``cfg_wr_data[31:0]``,
``cfg_tag[7:0]``
``cfg_ready``                    cfg→in   0 while a read response is still waiting
``mbist_request``                cfg→in   pulse: a write of ``CONTROL.mbist_start``
``mbist_start``                  in→bist  pulse: the engine is idle, start now (the ingress
                                          clears every anchored bit in the same cycle)
``clear_status``                 cfg      internal to ``ctu_config``
================================ ======== =========================================================

Memory collar
-------------

``ctu_mem_collar #(WIDTH, GROUP)`` wraps one SRAM wrapper. ``WIDTH`` is 128 or
32 and picks the wrapper; ``GROUP`` is 0 for MBIST group A and 1 for B.

================================ ====== ===========================================================
``clk``, ``rst_n``,              in
``test_mode``
``func_ce``, ``func_we``,        in     functional access from the store
``func_addr[7:0]``,
``func_wdata[WIDTH-1:0]``
``func_rdata[WIDTH-1:0]``        out    read data one cycle after the access: the macro's, or in
                                        ``test_mode`` the registered write data (read bypass)
``bist_sel``                     in     collar select, from one register in ``ctu_mbist``
``bist_group[1:0]``              in     bit g enables the collars of group g
``bist_ce``, ``bist_we``,        in     broadcast access; registered again in the collar
``bist_addr[7:0]``,
``bist_data``                           data background bit, copied to every bit of the word
``bist_check``, ``bist_expect``  in     compare the read data of the access one cycle ago with
                                        ``bist_expect`` on every bit
``bist_clear``                   in     clears the fail bit at the start of a run
``bist_fail``                    out    sticky fail bit
================================ ====== ===========================================================

The collar's macro inputs come from the collar's own BIST registers when
``bist_sel`` is 1 and from ``func_*`` otherwise. The read data path from the
macro through the bypass mux to ``func_rdata`` has no register.

Engine and output streamer
--------------------------

================================ ======== =========================================================
``upd_valid``                    eng→out  a word of an update packet, pushed into the FIFO
``upd_first``, ``upd_last``      eng→out  header word, last tile word
``upd_data[127:0]``              eng→out  the word
``upd_credit``                   out→eng  pulse: one FIFO entry has been freed
================================ ======== =========================================================

The streamer's FIFO holds ``OUT_DEPTH`` words (8). The engine starts with
``OUT_DEPTH`` credits, spends one for each word that it will push, and gets
one back with each ``upd_credit``. It never issues a tile read in phase E
without a credit for that tile's word, so phase E never stops halfway through
a tile, and long output backpressure stalls the engine between tiles. Read
responses from ``ctu_config`` go out only between update packets.

The output register holds ``out_valid``, ``out_first``, ``out_last`` and
``out_data``. ``out_ready`` selects between holding it and loading the next
word, through a buffer tree and nothing else. The port reset clears
``out_valid``.

Lanes, sequencer and solver
---------------------------

These are inside the engine and follow the phase schedule of the
specification.
