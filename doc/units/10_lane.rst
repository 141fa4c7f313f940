Lane receivers, elastic buffers and deskew
==========================================

Each of the four lanes has its own receiver, ``dpd_lane_rx``, clocked by the
lane's word clock. It registers the pins, locks to the sync headers,
descrambles the payload, finds the multiblock boundary, checks the CRC-12 and
writes each word with its tags into an elastic buffer of eight slots,
``dpd_elastic_buffer``, whose read side runs on ``core_clk``. The deskew,
``dpd_deskew``, reads the four buffers in step after a release pulse and
delivers one observation sample a path in every core cycle.

The lane word clocks are asynchronous in phase to ``core_clk``, but every
lane runs at exactly a quarter of the core frequency on average, because the
converter and the chip share one reference. The buffers absorb phase and lane
skew only. A lane whose word rate drifts from one word in four core cycles
will overrun or drain its buffer, and the deskew reports that as a lane
fault.

Lane receiver
-------------

Input register and block stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``laneN_data``, ``laneN_header`` and ``laneN_valid`` are registered on the
lane clock edge at which they are sampled, called E0 below. Only a word with
``laneN_valid`` high is a block. Everything that counts blocks (lock,
descrambler, multiblock position, CRC) advances on blocks only, so a gap with
``laneN_valid`` low delays the stream without losing a block. Note that a
gap uses up a lane cycle of the release window's margin.

A header is valid when its two bits differ. The block's sync bit is
``laneN_header[1]``. An invalid header also yields its bit 1 as the sync bit,
so a corrupted sync bit is caught by the alignment check or the CRC.

Header lock
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Counting
     - Change
   * - Hunting
     - consecutive blocks with a valid header
     - the 64th consecutive valid header sets lock, and the next block is
       the first one in lock
   * - Locked
     - blocks in a window of 64, and invalid headers within it
     - the 16th invalid header of a window drops lock (a lock-loss event).
       A window that ends with fewer than 16 starts a new window with the
       next block.

An invalid header while hunting restarts the count. The first window starts
with the first block in lock.

Descrambler
~~~~~~~~~~~

The descrambler runs on every block, locked or not, so its state is the last
58 received scrambled bits. With ``s`` the 122-bit concatenation of bits 57
to 0 of the previous block above the 64 bits of the present block, bit ``i``
of the descrambled word is

.. code-block:: text

   d[i] = s[i] ^ s[i + 39] ^ s[i + 58]      for i = 0 to 63

The first word after a reset is descrambled against an unknown state. It is
never written, because lock takes 64 blocks.

Multiblock alignment
~~~~~~~~~~~~~~~~~~~~

While locked and not aligned, the receiver compares the sync bits of the last
five blocks with 0, 0, 0, 0, 1. A match marks the present block as block 31,
so the lane is aligned from the next block, which is block 0. While aligned a
block counter numbers every block. At each block 31 the receiver checks the
same pattern again. A miss drops alignment (a misaligned-multiblock event),
and the search starts again with the next block. A loss of lock always drops
alignment too. The block that completes a failed check is still written,
because it was received while aligned.

The output ``aligned`` is high while the lane is locked and aligned. It is
one register, and it also crosses to ``core_clk``.

CRC-12
~~~~~~

The CRC uses the polynomial x^12 + x^11 + x^3 + x^2 + x + 1 (0x80F without
the x^12 term), starts from zero at block 0 and runs over the 32 scrambled
payloads of a multiblock, bit 63 of block 0 first, one bit at a time:

.. code-block:: text

   feedback = crc[11] ^ bit
   crc      = (crc << 1) & 0xFFF ^ (feedback ? 0x80F : 0)

After block 31 the CRC of that multiblock is kept. The next multiblock
carries it in the sync bits of blocks 1 to 3, 5 to 7, 9 to 11 and 13 to 15,
bit 11 in block 1 and bit 0 in block 15. The receiver collects these bits and
compares them with the kept CRC at block 15.

A result exists only when the previous multiblock was received whole while
aligned. Alignment always starts with block 0, so this holds for every
multiblock whose block 31 arrives while aligned. After alignment is lost, the
block-15 word of the first multiblock of the new alignment carries no
result.

A lane's result counts on its own: the deskew passes a failed result on
whatever the other lanes carry in that multiblock, and a capture counts it
from its first observation window cycle until its link status closes
(interface, *CRC results of a capture*).

Word tags
~~~~~~~~~

Every block received while aligned is offered to the buffer (``wr_en``) as
its descrambled payload with three tags.

.. list-table::
   :header-rows: 1

   * - Tag bit
     - Name
     - Set on
   * - 0
     - ``sob``
     - block 0
   * - 1
     - ``crc_done``
     - block 15, when a CRC result exists for the previous multiblock
   * - 2
     - ``crc_err``
     - block 15, when that result differs from the received CRC bits

Lane events
~~~~~~~~~~~

The receiver raises an event for a lock loss, a misaligned multiblock and a
CRC error (a block 15 with ``crc_err``). The buffer turns each event into a
toggle, crosses it to ``core_clk`` through a three-stage synchronizer and
gives it back as a one-cycle pulse on ``lock_lost``, ``misaligned`` or
``crc_failed`` of ``dpd_lane_rx``. The register block keeps its sticky error
bits from these pulses. Events of one kind are at least 32 blocks apart, so
no toggle is missed. Pulses are suppressed while ``core_clk`` is in reset or
the lane's reset is seen in ``core_clk``, which drops the events of a lane
that is being reset and those that arrive during a core reset.

Latency from the pins to the buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input register samples a word at E0. Lock, descrambler, alignment, CRC
and tags are combinational from the input register, and the accepted word is
in its slot after the next edge, E1. The latency is therefore one lane cycle,
within the four allowed, and the write pointer steps at E1 as well. An
assertion in the buffer checks that every accepted word is in its slot one
edge after it is offered.

Elastic buffer
--------------

The buffer holds eight slots of 68 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 63 to 0
     - descrambled payload
   * - 66 to 64
     - ``crc_err``, ``crc_done``, ``sob``
   * - 67
     - lap bit, bit 3 of the write count

Both pointers are 4-bit counts held as Gray registers (``write_gray`` in the
lane clock, ``read_gray`` in ``core_clk``). A slot is named by bits 2 to 0 of
the count. Bit 3 of a Gray code equals bit 3 of its count, so the lap bit is
``write_gray[3]``. The read side also keeps a one-hot copy of its slot
(``read_select``) that steps with ``read_gray``, so that the 68-bit read
multiplexer needs no Gray decode. A pointer register only ever advances by one count,
in normal running and when it returns to zero, except at a reset, which is
covered below.

Write side
~~~~~~~~~~

The write side is idle with its pointer at zero until a word with ``sob``
is offered while the synchronized read pointer reads zero and the core is
not seen in reset. It writes that word into slot 0 and then writes every
offered word. It never holds a word off and never judges the fill level.
Because a multiblock is 32 words, blocks 0 and 16 always land in slot 0 with
lap bit 0, and block 0 is the only word with ``sob``.

When ``aligned`` falls, or the core's reset is seen, the write side stops
writing and advances its pointer by one count a lane cycle until it reaches
zero, then waits idle for the next start. The first step comes one lane
cycle after ``aligned`` fell, so the core sees ``far_aligned`` low before it
sees the pointer move.

Read side
~~~~~~~~~

The read side registers, at every ``core_clk`` edge, the slot that the read
pointer names together with two checks computed from the same pointer value.

.. list-table::
   :header-rows: 1

   * - Output
     - Registered value
   * - ``rd_word``
     - the named slot, 68 bits
   * - ``rd_avail``
     - the synchronized write pointer differs from the read pointer, and
       ``far_reset`` is low
   * - ``rd_lap_ok``
     - the slot's lap bit equals bit 3 of the read pointer, and the fill seen
       by the read side is below seven words (see Fill check)
   * - ``rd_ptr_zero``
     - the read pointer is zero (taken from the register directly)

``rd_step`` advances the read pointer at the next edge, so ``rd_word`` shows
the new slot one cycle after that edge. Overflow and underflow are judged
here alone: an unwritten slot shows as ``rd_avail`` low, a slot that the
lane has already written again shows a lap bit that differs from the read
pointer's, and a lane about to write the slot being read shows as a fill of
seven words.

Fill check
~~~~~~~~~~

The lap bit alone reports an overwrite one cycle late. If the lane writes the
slot being read while ``rd_word`` loads it, the load can take part of the new
word with the old lap bit, and the deskew uses that word before the next load
shows the wrong lap. The read side therefore also judges its fill, the
synchronized write count, delayed by two more core cycles (``write_late``),
less the read count, modulo 16. ``rd_lap_ok`` is low while the fill is seven
or more. A fill of nine or more also covers a write pointer behind the read
pointer, which ``rd_avail`` already reports.

The figures below use T for the core period and D for the time from the lane
edge at which a lane samples a word to the core edge at which the deskew
first loads it (D = t\ :sub:`P` - A\ :sub:`i` for the release window below).
Normal running keeps D constant, because the lane writes and the deskew reads
one word every 4 T.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Buffer depth
     - 8 words
   * - Lag from a write to the fill register that reflects it
     - more than 5 T (three synchronizer stages, two delay stages and the
       register, from the first core edge after the write) and at most
       6 T + 600 ps plus a setup time (6.93 T), which counts one edge that
       the first stage may miss
   * - Largest lead of the true write pointer over the one seen
     - two words, because 6.93 T is less than two lane cycles (8 T). The
       lanes run at exactly a quarter of the core frequency, and the bound
       holds for a lane clock up to 15% fast.
   * - Threshold
     - seven words
   * - Overwrite
     - the lane writes word r + 8 into the slot of word r while the read
       side still names it, at D of 31.1 T or more (32 T less the 600 ps
       bound and a setup time)

At the first core edge that can load part of word r + 8, the lane wrote word
r + 6 at least 8 T earlier, so it is in the fill register and the fill is at
least seven. ``rd_lap_ok`` is low in the cycle of that load, so the deskew
marks the sample invalid and faults (see Checks and lane faults). The fill
can first reach seven at D above 29 T (the least lag, 5 T, plus the 24 T of
six words), and normal running stays at or below 29 T (see Release window).
The check leaves no spare word. With lane offsets up to three words the
first lane holds six or seven words in normal running, and the fill that the
read side sees is uncertain by up to two words, so no threshold can both stay
quiet in normal running and report an overrun a word ahead of the overwrite.
The check reports it at the latest in the cycle of the overwrite, with about
one core cycle of timing to spare (8 T less 6.93 T), and the lap bit reports
every later word.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Source register
     - Receiving synchronizer
     - Stages
     - Bound
   * - ``write_gray[3:0]``
     - ``u_write_sync`` in ``core_clk``
     - 3
     - 600 ps, 100 ps bit spread
   * - ``read_gray[3:0]``
     - ``u_read_sync`` in the lane clock
     - 2
     - 600 ps, 100 ps bit spread
   * - lane ``rst_n``, ``aligned``, ``event_toggle[2:0]``
     - ``u_lane_status_sync`` in ``core_clk``
     - 3
     - 600 ps
   * - core ``rst_n``
     - ``u_core_status_sync`` in the lane clock
     - 2
     - 600 ps
   * - ``slot_word`` to ``rd_word``
     - none (held data)
     - 0
     - 600 ps

Every source is a register with no logic behind it. A slot is written at the
same edge as the write pointer steps past it. The pointer then needs at least
three ``core_clk`` edges to reach ``rd_avail`` (two synchronizer stages after
the first capture, and the ``rd_avail`` register), so the least time from a
write to the read that the pointer allows is three core cycles (2.03 ns).
The 600 ps bound on the slot words stays well inside it.

Resets and the pointers
~~~~~~~~~~~~~~~~~~~~~~~

A reset forces a Gray register to zero in one step, which can change several
bits at once. The receiver therefore ignores a pointer while it sees the
sender's reset, and the sender makes sure that the receiver sees the reset
before the pointer moves.

* The lane side sends its own synchronized reset (the lane ``rst_n``) to
  ``core_clk`` from the lane edge at which it falls. ``write_gray`` and
  ``event_toggle`` are reset by ``late_rst_n``, a copy of ``rst_n`` delayed by
  one lane cycle, so they change two lane cycles (eight core cycles) after
  the reset status starts to cross. The core side
  keeps ``rd_avail`` low and drops lane events while ``far_reset`` is high.
* The core side sends its synchronized ``rst_n`` to the lane clock from the
  core edge at which it falls. ``read_gray``
  is reset seven core cycles (4.75 ns) after the core's synchronized reset
  falls, through a delay line of six flops, which is more than a lane cycle
  and the 600 ps bound together, so the lane sees the core in reset before
  the pointer changes. The write side does not start while it sees
  the core in reset, and stops and returns its pointer to zero when it
  first sees it.
* After either reset each sender holds its pointer at zero until the far
  side has seen the reset end. The lane needs at least 65 blocks to lock and
  align before its first write, far longer than the five core cycles in
  which ``far_reset`` falls. After a core reset the core side first steps
  ``read_gray`` in ``run``, after every lane has written slot 0 since the
  reset ended, which the lanes do only after they have seen it end.

Deskew
------

States
~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Condition to stay or leave
   * - ``wait``
     - Goes to ``armed`` when, in one cycle, every lane has ``far_reset``
       low, ``far_aligned`` high and ``rd_ptr_zero`` high, and every lane has
       written slot 0 since it last came up while the deskew was in ``wait``
       or ``armed``. A lane that stayed up through a return from ``armed``
       to ``wait`` keeps the slot-0 write that it had made.
   * - ``armed``
     - Goes back to ``wait`` when a lane shows ``far_reset`` or loses
       ``far_aligned``. Goes to ``run`` in the cycle after the registered
       release.
   * - ``run``
     - Reads and streams. Any lane fault sends it to ``rewind``.
   * - ``rewind``
     - Advances every read pointer that is not at zero by one count a cycle.
       Goes to ``wait`` when all four are at zero.

A write of slot 0 is seen as ``rd_avail`` rising while the read pointer is
at zero. The first cycle out of a core reset compares nothing, because
``rd_avail`` leaves the reset low. A returning write pointer never makes that
edge, so a lane that is still returning its pointer after a core reset does
not arm the deskew. A
release pulse outside ``armed`` is ignored, including one in ``run``. A
release pulse at a fixed phase of every multiblock therefore starts the
deskew with the first pulse after it has armed.

Reading and sample order
~~~~~~~~~~~~~~~~~~~~~~~~

Cycle numbers below count ``core_clk`` edges. ``release_pulse`` is sampled at
edge P, so ``release_q`` is high in cycle P. In ``armed`` the deskew enters
``run`` at edge P+1. From cycle P+1 it uses the four ``rd_word`` outputs for
four cycles each, all lanes together, and asserts ``rd_step`` to every lane
in the third of the four cycles, so that the next slot is registered in time
for the first.

.. list-table::
   :header-rows: 1

   * - Cycle of the word
     - Path 0 sample (``obs_sample[31:0]``)
     - Path 1 sample (``obs_sample[63:32]``)
   * - first
     - lane 0 bits 63 to 32 (sample 4k)
     - lane 2 bits 63 to 32
   * - second
     - lane 0 bits 31 to 0 (4k+1)
     - lane 2 bits 31 to 0
   * - third
     - lane 1 bits 63 to 32 (4k+2)
     - lane 3 bits 63 to 32
   * - fourth
     - lane 1 bits 31 to 0 (4k+3)
     - lane 3 bits 31 to 0

The outputs are registered, so sample n of the run (n = 0 for bits 63 to 32
of block 0 on the even lanes) appears with ``obs_valid`` in cycle P+2+n.
``obs_sob`` is high with the first sample of block 0.
``obs_crc_done`` is high with the first sample of the block-15 words when all
four words carry ``crc_done``. ``obs_crc_err`` is high with that sample when
one or more of the four words carry ``crc_err``, whatever the other words
carry: a lane's failed result is passed on also when another lane has no
result for that multiblock (it aligned in it), so that the capture closes
with a link error as the interface's *CRC results of a capture* requires.
``crc_err`` is set only together with ``crc_done`` in the same word, so
``obs_crc_err`` can come without ``obs_crc_done`` only in that case. A
multiblock's CRC result thus appears 64 samples after its block 0 in the
next multiblock.

Checks and lane faults
~~~~~~~~~~~~~~~~~~~~~~

In every ``run`` cycle, for every lane, the deskew requires ``far_reset``
low, ``far_aligned`` high, ``rd_avail`` high, ``rd_lap_ok`` high, and
``sob`` set exactly on block 0 of its own 32-word count. A miss in any lane
is a lane fault. The sample of that cycle is not marked valid, ``lane_fault``
pulses in the next cycle together with the fall of ``running``, and the
deskew goes to ``rewind``.

.. list-table::
   :header-rows: 1

   * - Cause
     - ``lane_fault`` at the latest
   * - lane reset (``laneN_rst_n`` asserted)
     - five core cycles after the lane edge at which the lane's synchronized
       reset falls (see the plan's reset timing)
   * - loss of alignment or lock
     - five core cycles after the lane edge at which ``aligned`` falls
   * - underflow, overflow, a fill of seven words or a misplaced ``sob``
       found by a read
     - the cycle after that read

The first two include the 600 ps crossing bound and one cycle of
synchronizer uncertainty. A lane that slips by a word while aligned keeps its
own block count, so its words stay in the right slots and pass the reads. The
slip is found at the lane's next block 31, up to 32 words later, and its
samples up to the ``lane_fault`` are wrong. That multiblock gets no CRC
result, because the failed check at block 31 ends the alignment, and the
result that it carries at block 15 for the multiblock before is wrong if the
slip came before block 15. The capture discards the window on the link
error. A lane that fails before it has written a word has
that word's read at least eight core cycles later (see the release window),
so ``lane_fault`` always comes before ``obs_crc_done`` of a multiblock whose
block-15 word the lane did not write. After ``lane_fault`` the deskew
streams nothing until a new release, so a capture whose link status is still
open must close it as a link error on ``lane_fault``.

Release window
~~~~~~~~~~~~~~

Let A\ :sub:`i` be the lane edge E0 at which lane i samples the block-0 word
of a multiblock, t\ :sub:`P` the time of edge P, and T the core period
(678.17 ps, a quarter of a lane cycle). The run reads that multiblock from
its block 0 only if, for all four lanes,

.. code-block:: text

   A_i + 8 T  <=  t_P  <=  A_i + 29 T

The lower limit covers the write at E1 (4 T), the 600 ps bound, the three
edges to ``rd_avail`` and one edge of synchronizer uncertainty, so the block-0
word is seen as written in cycle P+1. The upper limit keeps the fill that the
read side sees below seven words (see Fill check), two core cycles before
the lane's block-8 write into slot 0 at A\ :sub:`i` + 36 T could meet the
last load of slot 0 at edge P+4. Every later word keeps the same distance,
because the lanes write one word and the deskew reads one word every four
core cycles. A release more than two core cycles outside the window is
caught by the first read (no word, wrong lap, a fill of seven words or no
``sob``) and ends in a lane fault. One closer to the window may also start a
clean run.

The width of the window is 21 T less the spread of the A\ :sub:`i`. Lanes
that are offset by up to d words and have any phase spread by less than
d + 1 lane cycles.

.. list-table::
   :header-rows: 1

   * - Largest lane offset d (words)
     - Spread below
     - Window at least
   * - 0
     - 1 lane cycle (4 T)
     - 17 T
   * - 1
     - 2 lane cycles (8 T)
     - 13 T
   * - 2
     - 3 lane cycles (12 T)
     - 9 T
   * - 3
     - 4 lane cycles (16 T)
     - 5 T

If the transmitter's block 0 would be sampled at T\ :sub:`0` by a lane of
zero offset and zero phase, every lane samples it between T\ :sub:`0` and
T\ :sub:`0` + 4 lane cycles. A release with t\ :sub:`P` from T\ :sub:`0` + 24 T
to T\ :sub:`0` + 29 T therefore lies in the window for any phases and offsets
from 0 to 3 words. The testbench uses T\ :sub:`0` + 28 T, one core cycle
inside the upper end. There the first lane holds at most seven words and the
read side sees at most six.

Latency
~~~~~~~

Sample n of the run has ``obs_valid`` in cycle P+2+n, whatever the lane
phases and offsets. With the release at a fixed time relative to the
transmitter's multiblock start, every sample therefore leaves the deskew in
the same core cycle relative to that start, across resets, lane phases and
offsets. Measured from the lane edge E0 at which lane i samples the word
that carries the sample, the latency is

.. code-block:: text

   (t_P - A_i) / T + 2 + j  core cycles

where j is 0 and 1 for the even lane's samples and 2 and 3 for the odd
lane's, and A\ :sub:`i` is that lane's sampling of block 0. Inside the
window this is 10 to 34 core cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - In these units
   * - ``laneN_rst_n``
     - Clears lock, alignment, CRC state and the write side at the lane edge
       at which the reset takes effect (see the plan's reset timing), and the
       write pointer and event toggles one lane cycle later. ``far_reset``
       rises in ``core_clk`` within four core cycles of the lane's
       synchronized reset,
       the deskew faults if it is running, and the lane rejoins only through
       ``wait``, ``armed`` and a new release.
   * - ``core_rst_n``
     - Clears the deskew, the read sides and their registered outputs at the
       core edge at which the reset takes effect, and the read pointers six
       core edges later. Every
       lane stops writing, returns its write pointer to zero and starts again
       with a block 0 once it sees the reset end.

The plan derives the minimum length of each reset from these crossings.

Synchronizers
-------------

``dpd_sync`` is a chain of ``STAGES`` plain flip-flops for each of ``WIDTH``
bits, with no reset. The first stage, ``stage[0]``, is the only one that
receives a foreign signal. ``dpd_reset_sync`` is a chain of ``STAGES``
flip-flops (``stage``) that ``arst_n`` clears asynchronously and that shifts
in ones on ``clk``, followed by two plain flip-flops (``retime``) that give
``rst_n``, so ``rst_n`` asserts and releases on clock edges. The ``stage``
flops are the only flip-flops with an asynchronous reset. The lane domains
use two stages and ``core_clk`` three.

Ports
-----

``dpd_lane_rx``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - lane
     - lane word clock and its synchronized reset
   * - ``lane_data[63:0]``, ``lane_header[1:0]``, ``lane_valid``
     - in
     - lane
     - the lane's pins
   * - ``core_clk``, ``core_rst_n``
     - in
     - core
     - core clock and its synchronized reset
   * - ``rd_step``
     - in
     - core
     - advance the read pointer by one count
   * - ``rd_word[67:0]``, ``rd_avail``, ``rd_lap_ok``, ``rd_ptr_zero``,
       ``far_reset``, ``far_aligned``
     - out
     - core
     - as in the internal interfaces
   * - ``lock_lost``, ``misaligned``, ``crc_failed``
     - out
     - core
     - one-cycle event pulses

``dpd_deskew`` (all ``core_clk``; index i is the lane):

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and its synchronized reset
   * - ``release_pulse``
     - in
     - the port of the same name
   * - ``rd_word[3:0][67:0]``, ``rd_avail[3:0]``, ``rd_lap_ok[3:0]``,
       ``rd_ptr_zero[3:0]``, ``far_reset[3:0]``, ``far_aligned[3:0]``
     - in
     - from lane i's read side
   * - ``rd_step[3:0]``
     - out
     - to lane i's read side
   * - ``release_q``, ``running``, ``lane_fault``, ``obs_valid``,
       ``obs_sample[63:0]``, ``obs_sob``, ``obs_crc_done``, ``obs_crc_err``
     - out
     - to the capture, as in the internal interfaces

The registered release is named ``release_q`` because ``release`` is a
reserved word in SystemVerilog.
