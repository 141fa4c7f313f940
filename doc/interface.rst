Ports and registers
===================

``fecht_dpd`` is seen from outside through its pins and through 32-bit
registers on an APB3 slave port. This page gives what you can observe at
both, and what happens when two requests meet on one register or memory.
The data formats and the link layer are given in the plan, and the cycle
counts of each pass in the unit sections.

Ports
-----

Every input is sampled on the rising edge of the clock named in the table,
and every output changes only after that edge. ``LANES`` is a parameter of
the top with its default (6) set in the RTL. No port width depends on it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1474.56 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``laneN_clk`` (N = 0 to 3)
     - in
     - 1
     -
     - word clock of lane N, 368.64 MHz
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - reset of lane N, active low
   * - ``laneN_data``
     - in
     - 64
     - ``laneN_clk``
     - 64b/66b payload, bit 63 first on the wire
   * - ``laneN_header``
     - in
     - 2
     - ``laneN_clk``
     - sync header of the block
   * - ``laneN_valid``
     - in
     - 1
     - ``laneN_clk``
     - a block is presented
   * - ``ref_data``
     - in
     - 128
     - ``core_clk``
     - two actuator samples of each path, path 1 in bits 127 to 64
   * - ``ref_valid``
     - in
     - 1
     - ``core_clk``
     - ``ref_data`` holds samples
   * - ``coef_valid``
     - out
     - 1
     - ``core_clk``
     - a coefficient is offered
   * - ``coef_addr``
     - out
     - 5
     - ``core_clk``
     - path in bit 4, term in bits 3 to 0
   * - ``coef_data``
     - out
     - 36
     - ``core_clk``
     - coefficient, I in bits 35 to 18, Q in bits 17 to 0
   * - ``coef_ready``
     - in
     - 1
     - ``core_clk``
     - the actuator takes the offered coefficient
   * - ``release_pulse``
     - in
     - 1
     - ``core_clk``
     - the chip's common release pulse, one cycle high
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid while ``pready`` is high in a read
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - the access failed, valid while ``pready`` is high. A failed access
       changed nothing, except a transfer held across an APB reset, which
       may have run (see *APB reset during a transfer*)
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, a level, high while an enabled ``IRQ_STATUS`` bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in the ``func`` mode
   * - ``scan_in``
     - in
     - 16
     - each chain's clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - each chain's clock
     - scan chain outputs, tied low in the RTL and driven once the chains
       are stitched

Reset
~~~~~

The five resets are independent. The plan gives each reset's minimum length
and the edges of its domain's clock at which it takes effect and ends,
counted from the first edge after the input changes (edge 1). Up to that
edge the domain runs on, so its ports still transfer in edges 1 and 2 after
an input falls. At power-up every reset must be asserted together, with all
clocks running, for at least its minimum length, and the outputs are
undefined until each reset has taken effect.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edges 1 and 2 after the reset input falls
     - From the edge at which the reset takes effect
     - After the reset input rises
   * - ``coef_valid``, ``coef_addr``, ``coef_data`` (``core_rst_n``)
     - unchanged behaviour. A coefficient taken at these edges counts as
       sent, although the reset then clears the present set.
     - ``coef_valid`` is low, and ``coef_addr`` and ``coef_data`` are
       undefined
     - ``coef_valid`` stays low until an iteration sends
   * - ``ref_valid``, ``release_pulse`` (``core_rst_n``)
     - taken as usual
     - ignored
     - taken from the first edge out of reset
   * - ``laneN_data``, ``laneN_header``, ``laneN_valid``
       (``laneN_rst_n``)
     - a block sampled at edge 1 is written. A block sampled at edge 2 is
       dropped, because its write would fall on the edge at which the reset
       takes effect.
     - dropped
     - blocks count toward lock from the first edge out of reset
   * - ``prdata``, ``pready``, ``pslverr``, ``irq`` (``presetn``)
     - the bridge still ends an access, and opens a transfer whose setup
       phase it samples at these edges. The core carries out such a
       transfer once, whichever of the request and the reset reaches it
       first.
     - low
     - the bridge opens no transfer before the first edge out of reset. A
       transfer whose setup phase is sampled earlier is opened at that edge,
       with one more wait state for each edge between its setup phase and
       that edge. A transfer that was sent to the core before the reset and
       that the master still holds is answered at that edge with
       ``pslverr`` (see *APB reset during a transfer*).

Coefficient port
~~~~~~~~~~~~~~~~

A coefficient is transferred at a ``core_clk`` edge where ``coef_valid`` and
``coef_ready`` are both high. While ``coef_valid`` is high and
``coef_ready`` is low, ``coef_valid``, ``coef_addr`` and ``coef_data`` hold.
An iteration whose capture closed clean sends its path's 16 coefficients in
term order (``coef_addr`` = 16 path + term, term 0 first), each exactly once.
An iteration whose capture closed with a link error sends nothing. The
values are the candidates of the iteration's solve pass. A microcode
program without a solve pass sends the candidates that the last solve pass
left, and before the first one after power-up their values are undefined,
because no reset clears the candidate store.
``coef_ready`` may be held low for any time, and the iteration then waits.
After ``coef_ready`` has been low, coefficients can follow each other on
consecutive edges.

Capture timing
~~~~~~~~~~~~~~

Number the ``core_clk`` edges from the one at which ``release_pulse`` is
sampled high (edge 0), and call the clock period that follows edge n cycle n.
The capture takes the first release pulse that is sampled after the
sequencer has armed it at the start of the capture pass. Release pulses
before the arm are not taken, and if none follows, the iteration waits (the
section *Iteration engine* gives the cycles from the start to the arm).

With C = ``CAP_START`` and B = ``BULK_DELAY``:

* The reference window holds the ``ref_data`` sampled at edges C + 1 to
  C + 512 (1,024 samples a path). ``ref_valid`` must be high at each of them.
* The observation window holds the 512 samples a path that the deskew
  delivers in cycles C + B + 1 to C + B + 512. The section *Lane
  receivers, elastic buffers and deskew* gives which lane word the deskew
  delivers in each cycle after a release.

Sample k of a path's reference window is stored in word k/4 of that path's
reference store, the earliest of four in bits 127 to 96. Observation sample
k is stored in word k/2 of the observation store, the earlier of two in bits
63 to 32. The sequencer reads the two stores only after both windows are
written, so a capture never meets an iteration read.

A capture's link status closes clean at the first ``crc_done`` word of all
lanes that follows the first start of a multiblock after the last
observation sample, because only then has every lane checked the CRC of the
multiblock holding that sample (up to about 190 core cycles after it). It
closes at once with a link error if, from cycle 1 (the cycle after the
release) to that point, any of these occurs:

* a window cycle finds ``ref_valid`` low, or the deskew delivers no sample
  (it is not running, or a lane ran dry),
* the deskew reports a CRC error from the first observation window cycle
  on (see *CRC results of a capture*), even one for the multiblock before
  the window,
* the deskew reports a lane fault (a lane was reset, lost alignment, or a
  read found an overflow, a buffer seen seven words full, or an underflow).

A link error ends the iteration without sending coefficients and without
changing the present set, and the ``LINK_ERROR`` bits are set.

CRC results of a capture
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane checks the CRC-12 of a multiblock and gives the result with block
15 of the next multiblock. A lane has a result only for a multiblock that it
received whole while aligned, so the block-15 word of the first multiblock
after a lane aligns carries no result. The deskew reads the four lanes'
block-15 words of a multiblock in one word cycle and reports:

* a CRC error when one or more of the four words carry a failed result,
  whatever the other words carry (a result that passed, or none),
* the results complete when all four words carry a result.

In a word cycle in which the deskew finds a lane fault it reports neither,
and the lane fault closes the capture with a link error one cycle later.

Every CRC error that the deskew reports from the first observation window
cycle until the link status closes counts for the capture, whichever lanes
it comes from, and closes it at once with a link error. That includes the
result for the multiblock before the run's first multiblock, which the
lanes that were aligned before the release report in the run's first
multiblock although the deskew never read that multiblock. Errors reported
before the first window cycle, or after the status has closed, do not count
for the capture. The clean close needs complete results (the last
observation sample's multiblock checked on all four lanes); an error
reported in the same word cycle as the complete results that would close
it clean wins. A lane's ``LANE_ERR.CRC`` bit records the lane's own check,
whether or not a capture counts it.

.. list-table::
   :header-rows: 1

   * - Case
     - Capture
     - ``STATUS``, ``IRQ_STATUS``, ``LANE_ERR``, coefficient port
   * - One lane's result fails while another lane has none for that
       multiblock (it aligned in the multiblock), reported in the window or
       before the close
     - link error, in the cycle after the report
     - ``LINK_ERROR`` set in ``STATUS`` and ``IRQ_STATUS`` with ``DONE`` at
       the iteration's end, ``LANE_FAULT`` and the failing lane's ``CRC``
       bit set, nothing sent, the present set unchanged
   * - An error in the window's last multiblock (the one holding the last
       observation sample), reported with block 15 of the next multiblock
     - link error, although that word also carries the results that would
       close it clean
     - as above
   * - An error in the multiblock just before the window's first, reported
       in the window
     - link error
     - as above
   * - An error in a multiblock whose result is reported before the first
       window cycle (between ``cap_arm`` and the window), or after the
       status closed
     - not counted: the capture closes clean unless something else fails
     - ``LINK_ERROR`` clear, the lane's ``CRC`` bit and ``LANE_FAULT`` set,
       16 coefficients sent
   * - Errors on several lanes, in one word cycle or in several
     - link error at the first report
     - as in the first row, with the ``CRC`` bit of each failing lane
   * - No lane has a result in a block-15 word cycle inside the window (all
       lanes aligned in the multiblock before the release)
     - nothing reported there; the capture goes on and closes on the later
       results
     - unchanged by that word cycle
   * - Some lanes have no result in a block-15 word cycle inside the window,
       and every result there passed
     - nothing reported there; the capture goes on
     - unchanged by that word cycle
   * - A lane fault in the block-15 word cycle that carries a failed result
     - link error, one cycle later, on the lane fault
     - as in the first row, with the fault's own bits
   * - A lane loses alignment or lock inside the window, or from then until
       the close
     - link error on the deskew's lane fault (*Lane receivers, elastic
       buffers and deskew*)
     - ``LINK_ERROR`` and ``LANE_FAULT`` set, the lane's ``LOCK`` bit for a
       loss of lock (no ``MISALIGN`` with it) or its ``MISALIGN`` bit for a
       misaligned multiblock, ``RUNNING`` low until the deskew is armed and
       released again, nothing sent
   * - A lane slips by a word after block 0 of the multiblock whose result
       would close the status, before that multiblock's block 15
     - the slip is found at block 31, after the close. The closing word
       carries the slipped CRC bits, so the capture closes with a link error
       on the CRC error, or clean where those bits happen to match
     - as in the first row, or as a clean close; the ``MISALIGN`` bit
       follows after the close
   * - A lane reset after that lane found a CRC error and before the deskew
       read its block-15 word
     - link error: on the CRC error if the deskew reads the word before
       the lane's reset reaches it, else on the deskew's lane fault
     - as in the first row; the lane's ``CRC`` bit is set only if the
       lane's event reached the core before the lane's reset was seen
       there
   * - A lane reset or a loss of alignment after the status closed with an
       error
     - stays closed with the error
     - ``LOCK`` or ``MISALIGN`` set for a loss of lock or alignment; a lane
       reset sets no ``LANE_ERR`` bit
   * - A lane reset or a loss of alignment after the status closed clean
     - stays clean, 16 coefficients sent
     - ``LINK_ERROR`` clear, ``LANE_FAULT`` set; ``LOCK`` or ``MISALIGN``
       set for a loss of lock or alignment, no ``LANE_ERR`` bit for a lane
       reset
   * - A core reset after the error and before the iteration's end
     - the capture and the iteration stop at the reset, with neither an end
       nor a link error
     - every register at its reset value (``STATUS`` but its ``ALIGNED``
       bits, which show the lanes, ``IRQ_STATUS`` and ``LANE_ERR`` clear),
       ``coef_valid`` low, the present set cleared. The error is reported
       nowhere. ``CAP_START`` and ``BULK_DELAY`` are 0 again, so write them
       before the next ``START``, which captures after a new release

APB access
----------

The slave follows APB3. Addresses are byte addresses of 32-bit registers,
and ``paddr[1:0]`` is ignored. An access ends in the access phase in which
``pready`` is high. ``ID`` answers with no wait state. Every other register
lives in ``core_clk``, and an access to it crosses into the core and back,
which takes three ``pclk`` wait states at the stated clock
frequencies. Because the answer crosses back through a synchronizer, no
access to a core register ends sooner. ``pslverr`` is high with ``pready`` when the access failed. A
failed write changes nothing, and a failed read returns 0, except for a
transfer held across an APB reset (see *APB reset during a transfer*).

An access fails in these cases:

* the address is not in the map,
* it is refused while busy (see the register map) and an iteration runs
  (``STATUS.BUSY`` is high),
* the core is seen in reset when the transfer starts. A transfer whose
  setup phase is sampled at the fourth ``pclk`` edge after ``core_rst_n``
  falls, or later while the reset lasts, ends at once with ``pslverr``,
* the core enters reset while the access is waiting for its answer. The
  access then ends with ``pslverr`` as soon as the reset is seen in
  ``pclk`` and is never executed later. If the core had already executed it
  before the reset, the reset clears its effect, except that a microcode
  word may have been written.

After a core reset ends, an access whose setup phase is sampled at the fourth
``pclk`` edge after ``core_rst_n`` rises, or later, is served normally. One
sampled sooner may still fail with ``pslverr``. An access that the core
answers before its reset takes effect can still end normally, and the reset
then clears its effect. ``irq`` is low from the
fourth ``pclk`` edge after ``core_rst_n`` falls.

A read of a reserved bit returns 0, and a write to it is ignored. A write
to a read-only register is ignored and ends without error.

APB reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` resets the slave's side of the bus only. The master need not be
reset with it: a ``presetn`` pulse of at least the minimum length (20 ns)
may start and end at any ``pclk`` edge of a transfer while the master holds
``psel``, ``penable``, ``paddr``, ``pwrite`` and ``pwdata`` as they were and
waits for ``pready``. The slave then keeps three rules:

* no transfer takes effect twice. No register write, ``START``, microcode
  write or read with a side effect (``UC_DATA_HI`` steps ``UC_ADDR``) runs
  again after the reset,
* the master gets exactly one ``pready`` for every transfer, a held one
  included,
* a transfer whose setup phase comes after the reset has ended, or that a
  master reset with the bus starts afresh, behaves as without the reset.

The outcome of a held transfer follows from the edge at which the bridge
opens it (edge S) and from the edge at which its answer would have come
(edge A, three edges after S). S is the edge at which the bridge
samples the setup phase, or R of an earlier reset for a transfer that
waited in that reset. Edges are numbered as in
*Reset*, from the first ``pclk`` edge after ``presetn`` falls (edge 1); the
reset values hold from edge 3, and the first edge out of reset is the fifth
after ``presetn`` rises (edge R). Where ``presetn`` changes within a setup or
recovery time of a ``pclk`` edge, each case can move by one edge.

.. list-table::
   :header-rows: 1

   * - Opening edge (S) and answer (A)
     - Took effect
     - ``pready``
     - ``pslverr``, ``prdata``
   * - A at edge 2 or earlier
     - once
     - at A, before the reset takes effect
     - as without the reset
   * - S at edge 2 or earlier, A at edge 3 or later
     - once
     - at R
     - 1, 0
   * - S from edge 3 to the last edge before R
     - once, after the reset
     - three edges after R
     - as without the reset
   * - S at R or later
     - once
     - as without the reset
     - as without the reset

The ``pready`` column gives the edge at which ``pready`` rises, and the
master samples it at the next edge. A transfer answered with ``pslverr`` in
the second row has run: a write has changed its register, a ``START`` has
begun an iteration, and a ``UC_DATA_HI`` access has stepped ``UC_ADDR``. Read the register back, or
``STATUS.BUSY`` after a ``START``, before you repeat such a transfer.
``ID``, and every access while the core is in reset, are answered by the
bridge alone and have no effect: at S outside the reset, and at R for an S
inside it.

Register map
------------

"Refused" in the last column means that the access ends with ``pslverr``
and changes nothing while ``STATUS.BUSY`` is high. Every register except ``ID``
returns to its reset value on a core reset. An APB reset alone changes no
register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - While busy
   * - 0x000
     - ``ID``
     - RO
     - 0x4644_5044
     - answered
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - writes refused
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - answered
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - answered
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - answered
   * - 0x014
     - ``LANE_ERR``
     - W1C
     - 0
     - answered
   * - 0x018
     - ``ITER_CYCLES``
     - RO
     - 0
     - answered
   * - 0x01C
     - ``PEAK``
     - RO
     - 0
     - answered
   * - 0x020
     - ``CAP_START``
     - RW
     - 0
     - writes refused
   * - 0x024
     - ``BULK_DELAY``
     - RW
     - 0
     - writes refused
   * - 0x028
     - ``DAMPING``
     - RW
     - 0
     - writes refused
   * - 0x030, 0x034, 0x038, 0x03C
     - ``FIR_H0`` to ``FIR_H3``
     - RW
     - 0
     - writes refused
   * - 0x100
     - ``UC_ADDR``
     - RW
     - 0
     - answered
   * - 0x104
     - ``UC_DATA_LO``
     - RW
     - 0
     - refused, reads too
   * - 0x108
     - ``UC_DATA_HI``
     - RW
     - 0
     - refused, reads too
   * - 0x200 + 8k (k = 0 to 31)
     - ``COEF_Q(k)``
     - RW
     - 0
     - writes refused
   * - 0x204 + 8k (k = 0 to 31)
     - ``COEF_I(k)``
     - RW
     - 0
     - writes refused

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``ID``
     - 31:0
     -
     - reads "FDPD" in ASCII, answered in ``pclk`` even during a core reset
   * - ``CTRL``
     - 0
     - ``START``
     - writing 1 starts an iteration of the path in ``PATH`` (the value
       written in the same access), reads 0
   * -
     - 4
     - ``PATH``
     - path of the next iteration
   * - ``STATUS``
     - 0
     - ``BUSY``
     - an iteration runs, from the ``START`` write to its end
   * -
     - 1
     - ``RUNNING``
     - the deskew delivers samples (released and all lanes healthy)
   * -
     - 2
     - ``LINK_ERROR``
     - the last iteration ended with a link error, kept until the next one
       ends
   * -
     - 7:4
     - ``ALIGNED``
     - bit 4 + N: lane N is locked and multiblock aligned
   * - ``IRQ_STATUS``
     - 0
     - ``DONE``
     - an iteration ended
   * -
     - 1
     - ``LINK_ERROR``
     - an iteration ended with a link error (set together with ``DONE``)
   * -
     - 2
     - ``LANE_FAULT``
     - the deskew reported a lane fault, or a ``LANE_ERR`` bit was set
   * - ``IRQ_ENABLE``
     - 2:0
     -
     - enables for the ``IRQ_STATUS`` bits of the same position
   * - ``LANE_ERR``
     - 4N
     - ``LAP``
     - lane N: a deskew read found an overflow or underflow (lap bit wrong,
       the buffer seen seven words full, or no word)
   * -
     - 4N + 1
     - ``CRC``
     - lane N: a CRC-12 check failed
   * -
     - 4N + 2
     - ``LOCK``
     - lane N: header lock was lost
   * -
     - 4N + 3
     - ``MISALIGN``
     - lane N: the end-of-multiblock pattern was missing at block 31
   * - ``ITER_CYCLES``
     - 15:0
     -
     - core cycles of the last iteration, as *Iteration engine* defines them
   * - ``PEAK``
     - 7:0
     - ``FRAC``
     - fractional delay of the last peak fit, in 1/256
   * -
     - 12:8
     - ``LAG``
     - integer delay of the last peak fit
   * - ``CAP_START``
     - 15:0
     -
     - C, core cycles from the release to the reference window
   * - ``BULK_DELAY``
     - 15:0
     -
     - B, core cycles from the reference window start to the observation
       window start
   * - ``DAMPING``
     - 15:0
     -
     - Gauss-Newton damping, in the format of *Iteration engine*
   * - ``FIR_Hn``
     - 15:0
     -
     - spectral FIR tap h\ :sub:`n` (and h\ :sub:`7-n`), Q1.15
   * - ``UC_ADDR``
     - 6:0
     -
     - microcode word address, wraps from 127 to 0
   * - ``UC_DATA_LO``
     - 31:0
     -
     - bits 31:0 of a microcode word
   * - ``UC_DATA_HI``
     - 31:0
     -
     - bits 63:32 of a microcode word
   * - ``COEF_Q(k)``
     - 17:0
     -
     - Q part of present coefficient k, read sign-extended to 32 bits
   * - ``COEF_I(k)``
     - 17:0
     -
     - I part of present coefficient k, read sign-extended to 32 bits

The registers ``CAP_START``, ``BULK_DELAY``, ``DAMPING``, ``FIR_H0`` to
``FIR_H3`` and ``CTRL.PATH`` are read by the datapath during an iteration,
which is why they refuse writes while busy. You must program them, and the
microcode, before the first start. Their reset value of 0 gives no useful
iteration.

Interrupts
~~~~~~~~~~

An ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it.
If the event and the clearing write meet in one core cycle, the bit stays
set. ``LANE_ERR`` works the same way. ``irq`` is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero. It follows a change of either
register within three ``pclk`` cycles, so it can still be high for up to
three cycles after the write that clears the last enabled bit has ended.

Microcode access
~~~~~~~~~~~~~~~~

A microcode word is 64 bits, accessed through two registers at the word
that ``UC_ADDR`` names:

* To write, write ``UC_DATA_LO`` (held in the register block), then
  ``UC_DATA_HI``. The ``UC_DATA_HI`` write stores the whole word and
  increments ``UC_ADDR``.
* To read, read ``UC_DATA_LO``, which reads the word from the store and
  keeps its upper half, then ``UC_DATA_HI``, which returns that half and
  increments ``UC_ADDR``.

So a program is loaded by writing ``UC_ADDR`` once and then pairs of
``UC_DATA_LO`` and ``UC_DATA_HI``. Every access to ``UC_DATA_LO`` or
``UC_DATA_HI`` while busy fails and changes neither the store nor
``UC_ADDR``. The microcode store is not cleared by any reset.

Coefficient access
~~~~~~~~~~~~~~~~~~

Coefficient k (k = 16 path + term) of the present set is reached through
``COEF_Q(k)`` and ``COEF_I(k)``. A write to ``COEF_Q(k)`` is held in the
register block, whatever k. A core reset clears it to 0. A write to
``COEF_I(k)`` stores the written I part together with the Q part last written
to any ``COEF_Q`` register as coefficient k of the present set. A read of
either returns that part of the present coefficient at once. Reads are
answered while an iteration runs and always return the present set, never
the candidate that the iteration is computing. The present set changes in one core cycle when an iteration
commits, so you should read a coefficient pair while ``BUSY`` is low to be
sure that both halves belong to one set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - microcode store
     - APB access and a running iteration
     - the APB access fails with ``pslverr``
   * - present coefficients
     - APB write and a running iteration
     - the write fails with ``pslverr``
   * - present coefficients
     - APB read and a running iteration
     - the read returns the present set
   * - configuration registers
     - APB write and a running iteration
     - the write fails with ``pslverr``
   * - ``IRQ_STATUS``, ``LANE_ERR``
     - clearing write and a new event in one core cycle
     - the bit stays set
   * - capture stores
     - capture and the iteration's reads
     - never together, because the sequencer reads only after the capture
       pass
   * - ``CTRL.START``
     - a second start while busy
     - fails with ``pslverr``, the running iteration goes on
   * - release pulse
     - a release while a lane is in reset or not aligned
     - the deskew ignores it and keeps waiting for all lanes to align and a
       new release. An armed capture still takes it as its start. If no
       later release starts the deskew before the observation window's
       first cycle, the window finds no samples and the capture ends with a
       link error. If one does, the window holds that run's samples and the
       capture can close clean.
   * - release pulse
     - a release while the deskew runs
     - the deskew ignores it. An armed capture takes it as its start.
   * - APB access
     - the access and a core reset
     - during the reset it fails at once. A request pending when the reset
       starts fails and is dropped. After the reset see "APB access".
   * - APB access
     - the access and an APB reset
     - the access takes effect at most once and gets exactly one ``pready``,
       whether or not the master is reset with the bus (see *APB reset
       during a transfer*). A master that is reset with the bus drops the
       access, and its answer is discarded.
