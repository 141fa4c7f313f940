Internal interfaces
===================

The units meet at the interfaces below. Every unit except the elastic buffer,
the synchronizers and the register block runs in one clock domain. A
``rst_n`` input of a unit is the synchronous, active-low output of its
domain's reset synchronizer. ``test_en`` is ``scan_en``, which only the clock
gates use. Each SRAM wrapper registers its read data, so data returns two
cycles after the address and ``ce``.

Lane receiver to elastic buffer (lane clock)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``wr_en``
     - 1
     - a descrambled word is written this cycle
   * - ``wr_data``
     - 64
     - descrambled payload
   * - ``wr_tag``
     - 3
     - bit 0 ``sob`` (block 0 of a multiblock), bit 1 ``crc_done`` (the CRC
       of the previous multiblock was checked with this word), bit 2
       ``crc_err`` (that check failed)
   * - ``aligned``
     - 1
     - the lane is locked and multiblock aligned

A slot holds 68 bits: data, tag, and the lap bit (bit 3 of the write count).
The buffer's write side starts writing only with a word whose ``sob`` is set,
while the synchronized read pointer reads zero, and it then writes every
``wr_en`` word. When ``aligned`` falls it stops writing and steps its write
pointer, one count a lane cycle, back to zero. Because a multiblock is 32
words, every ``sob`` word lands in slot 0 with lap bit 0.

Elastic buffer to deskew (core clock)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``rd_step``
     - to buffer
     - advance the read pointer by one count
   * - ``rd_word``
     - from buffer, 68 bits
     - the slot that the read pointer names, registered
   * - ``rd_avail``
     - from buffer
     - the synchronized write pointer differs from the read pointer
   * - ``rd_lap_ok``
     - from buffer
     - the slot's lap bit equals bit 3 of the read pointer
   * - ``rd_ptr_zero``
     - from buffer
     - the read pointer is zero
   * - ``far_reset``
     - from buffer
     - the lane's reset, synchronized to ``core_clk``
   * - ``far_aligned``
     - from buffer
     - the lane's ``aligned``, synchronized to ``core_clk``

While ``far_reset`` is asserted the buffer's core side ignores the Gray write
pointer and ``rd_avail`` is low.

Deskew to capture (core clock)
------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``release_q``
     - 1
     - ``release_pulse`` after its input register
   * - ``running``
     - 1
     - the read sides run after a release
   * - ``lane_fault``
     - 1
     - pulse: a lane left alignment, was reset, or a read found a lap or
       availability error while running
   * - ``obs_valid``
     - 1
     - one observation sample a path this cycle
   * - ``obs_sample``
     - 2 x 32
     - path 0 in bits 31 to 0, path 1 in bits 63 to 32
   * - ``obs_sob``
     - 1
     - this sample is the first of a multiblock (all lanes)
   * - ``obs_crc_done``
     - 1
     - every lane's CRC result for the previous multiblock arrived with the
       words of this sample
   * - ``obs_crc_err``
     - 1
     - one or more lanes' results for the previous multiblock failed, in the
       words of this sample, whatever the other lanes carry

Sequencer and register block (core clock)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``start``, ``path``
     - to sequencer
     - start an iteration of that path (pulse, with ``path`` held)
   * - ``busy``, ``done``, ``iter_cycles[15:0]``, ``link_error``
     - from sequencer
     - iteration status; ``done`` is a pulse
   * - ``uc_req``, ``uc_write``, ``uc_addr[6:0]``, ``uc_wdata[63:0]``
     - to sequencer
     - microcode access
   * - ``uc_ack``, ``uc_err``, ``uc_rdata[63:0]``
     - from sequencer
     - answer within eight cycles; ``uc_err`` while busy

Solve and register block (core clock)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``coef_req``, ``coef_write``, ``coef_index[4:0]``, ``coef_wdata[35:0]``
     - to solve
     - present-coefficient access; ``coef_index`` bit 4 is the path
   * - ``coef_ack``, ``coef_err``, ``coef_rdata[35:0]``
     - from solve
     - answer within four cycles; a write while an iteration runs is
       refused with ``coef_err``, a read is always answered
   * - ``damping[15:0]``
     - to solve
     - damping, held for the iteration
   * - ``peak_lag[4:0]``, ``peak_frac[7:0]``
     - from solve
     - result of the last peak fit

Configuration held by the register block and read by the datapath units is
written only while the sequencer is idle (the register block refuses a write
while busy), so it is stable during an iteration.
