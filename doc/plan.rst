Fecht-DPD plan
==============

Fecht-DPD is the adapter of a digital predistortion loop. It captures a
window of the power amplifier's output, as the observation ADC delivers it
over four JESD204C lanes, together with the actuator's output samples, and
computes 16 memory-polynomial coefficients for one transmit path per
iteration by a damped Gauss-Newton step. The block is one flat level,
``fecht_dpd``, on ASAP7, closed at SS (0.63 V, 100 C). Its ports and
registers are given in :doc:`interface`, and what chip integration needs in
:doc:`integration`.

This document is the specification. Each unit's arithmetic is given in its
own section under ``doc/units``, which this page includes at the end. The
reference model in ``model/`` follows these sections bit for bit, and the
testbench uses it as its scoreboard.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Setup uncertainty
   * - ``core_clk``
     - 1474.56 MHz (678.17 ps)
     - clock generator, pin at the south-west corner
     - 20 ps
   * - ``lane0_clk`` to ``lane3_clk``
     - 368.64 MHz (2712.67 ps)
     - SerDes CDR of each lane, east edge
     - 55 ps
   * - ``pclk``
     - 100 MHz
     - APB, north edge
     - 200 ps

The six clocks are asynchronous to each other. Hold uncertainty is 10 ps on
every clock. In the ``func`` mode every clock runs at its own frequency and
``scan_en`` is 0. In the ``shift`` mode every clock pin is driven at 100 MHz
and ``scan_en`` is 1.

Each domain has an active-low reset input (``core_rst_n``, ``lane0_rst_n`` to
``lane3_rst_n``, ``presetn``). It clears the ``stage`` flops of that domain's
reset synchronizer (``dpd_reset_sync``: two in a lane clock and in ``pclk``,
three in ``core_clk``) asynchronously, and they refill with ones on clock
edges. Two plain flops (``retime``) follow them and give the domain's
synchronized reset, so that it asserts and releases at a clock edge and every
register of the domain sees it at the same edge. Every other register uses a
synchronous reset from the synchronizer's output, or none in a datapath. The
asynchronous path of a reset input ends at the clear pins of its ``stage``
flops and, through the last stage's clear-to-output arc, at the D pin of
``retime[0]``. That flop can therefore go metastable at an assertion, and
``retime[1]`` gives it a cycle to settle. Only the ``stage`` flops have an
asynchronous clear, so every other register can be a scan flop.

Reset timing
~~~~~~~~~~~~

Number the edges of a domain's clock from the first one after its reset input
changes at the synchronizer (edge 1), which is at most 1 ns after the pin.
Where the input changes within a setup or recovery time of edge 1, each edge
below can be one later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Synchronized reset low after edge
     - Reset values from edge
     - Synchronized reset high after edge
     - First edge out of reset
   * - ``core_rst_n``
     - ``core_clk``
     - 2
     - 3
     - 5
     - 6
   * - ``presetn``
     - ``pclk``
     - 2
     - 3
     - 4
     - 5
   * - ``laneN_rst_n``
     - ``laneN_clk``
     - 2
     - 3
     - 4
     - 5

Up to the edge at which its reset takes effect, a domain runs on as if the
input were still high: its state advances and its ports transfer. What each
port does in those edges is given in :doc:`interface`. At power-up the
``retime`` flops hold no known value, so a domain's registers and outputs are
undefined until its reset takes effect.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the other domains see
     - Minimum length
   * - ``core_rst_n``
     - sequencer, capture, deskew read sides, solve, coefficient port, core
       side of the register block; the present coefficients return to zero
     - APB accesses to core state end at once with ``pslverr``, and a request
       that is pending when the reset is seen is dropped with ``pslverr``.
       Each lane holds its write pointer at zero until the core has left
       reset. ``coef_valid`` is low.
     - 45 ns
   * - ``laneN_rst_n``
     - header lock, descrambler, multiblock alignment, CRC, write side of
       that lane's elastic buffer
     - The deskew ignores the lane's write pointer, drops out of ``run`` and
       waits for all lanes to align and a new release. An open capture link
       status closes as a link error.
     - 3 lane cycles (8.1 ns)
   * - ``presetn``
     - APB bridge and its request and acknowledge toggles
     - The core finishes or drops an access already accepted, and ignores
       the APB request toggle while the APB reset is seen.
     - 20 ns (two ``pclk`` cycles)

No port accepts a transfer while the logic behind it is in reset: ``pready``
answers with ``pslverr`` for core state, lane words are not written,
``ref_valid`` is ignored and ``coef_valid`` is held low.

Minimum lengths
~~~~~~~~~~~~~~~

A reset input held low for a time L at the synchronizer keeps the domain's
synchronized reset low at no fewer than floor(L / T) + N - 1 edges of its
clock, with T the clock period and N the number of ``stage`` flops. That is
one edge fewer than an asynchronous assertion would give, because the
assertion is now sampled. Each minimum length below is the internal reset that
the domain's handshakes need, with one cycle of the slowest clock that must
see the reset as margin.

.. list-table::
   :header-rows: 1

   * - Reset
     - What sets the length
     - Internal reset needed
     - Minimum length
   * - ``core_rst_n``
     - The APB bridge catches the core's synchronized reset at a ``pclk``
       edge at most 11 ns after it falls (the 1 ns bound, and one edge that
       may miss), drops ``core_up`` at the next edge and returns
       ``req_toggle`` to zero at the one after, 31 ns after the fall. The
       core must still be in reset when that change has crossed (1 ns), passed
       its three-stage synchronizer (four core cycles) and been followed by
       ``req_seen`` (one more), or the held request would run again. The
       lanes need less: the read pointer returns to zero seven core cycles
       after the fall and must pass their two-stage synchronizers before they
       see the core running again (10.8 ns). A write pointer can still be
       returning (up to 15 lane cycles) when the core leaves the reset. The
       deskew does not count that lane until it has written slot 0 again,
       so the length need not cover the return.
     - low for 35.4 ns
     - 45 ns: the 35.4 ns and a ``pclk`` cycle, less the core cycle by which
       the synchronized reset outlasts the input
   * - ``presetn``
     - The core returns ``ack_toggle`` to zero once it sees the APB reset,
       within 1 ns and five core cycles (4.4 ns) of its fall. The change
       reaches the bridge before the next ``pclk`` edge, and ``ack_seen``
       has followed it two edges later. The bridge must not open an access
       before then, or it would take the change for an answer. A command that
       the core accepted just before it saw the reset finishes within ten
       core cycles, inside the same two edges.
     - low at 2 ``pclk`` edges
     - 20 ns, which gives three edges
   * - ``laneN_rst_n``
     - The write pointer and the event toggles return to zero two lane cycles
       after the lane's synchronized reset falls. ``far_reset`` must still be
       high in ``core_clk`` until that change has crossed (600 ps) and passed
       the three-stage synchronizer (up to three core cycles after its first
       capture), which is 8.9 core cycles after the fall. ``far_reset`` falls
       no sooner than three core cycles after the synchronized reset rises.
     - low at 3 lane edges
     - 3 lane cycles, which give four edges

Data formats
------------

A sample is 32 bits, the in-phase part in bits 31 to 16 above the quadrature
part in bits 15 to 0, each a two's complement fraction (Q1.15). A lane word
holds two consecutive samples, the earlier in bits 63 to 32. ``ref_data``
holds two consecutive actuator samples of path 0 in bits 63 to 0 (the earlier
in bits 63 to 32) and two of path 1 in bits 127 to 64. A coefficient is 36
bits, the in-phase part in bits 35 to 18 above the quadrature part, each a
two's complement number with 15 fractional bits (Q3.15).

Lanes 0 and 1 carry path 0, lanes 2 and 3 path 1. The even lane of a pair
carries observation samples 4k and 4k+1, the odd lane 4k+2 and 4k+3, so each
path delivers one observation sample per core cycle. The actuator runs at
twice the observation rate, so each path delivers two reference samples per
core cycle.

Link layer
----------

Each lane carries 64b/66b blocks. ``laneN_header`` is the block's sync
header: 2'b01 is a valid header with sync bit 0, 2'b10 a valid header with
sync bit 1, and 2'b00 and 2'b11 are invalid. ``laneN_data[63]`` is the first
bit on the wire. A block is presented when ``laneN_valid`` is high.

Thirty-two blocks form a multiblock. The 32 sync bits of multiblock k, in
block order, form its sync word:

.. list-table::
   :header-rows: 1

   * - Blocks
     - Sync bits
   * - 0, 4, 8, 12, 16, 20, 24
     - 1
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - CRC-12 of multiblock k-1, bit 11 first
   * - 17 to 19, 21 to 23, 25, 26
     - 0 (command bits, unused)
   * - 27 to 30
     - 0
   * - 31
     - 1

The pattern 0, 0, 0, 0, 1 in the sync bits of five consecutive blocks occurs
only in blocks 27 to 31, so it marks the end of a multiblock. The CRC-12
uses the polynomial x^12 + x^11 + x^3 + x^2 + x + 1, starts from zero, and
runs over the 32 scrambled payloads of a multiblock, bit 63 of block 0 first.
The payload is scrambled with the self-synchronous polynomial
1 + x^39 + x^58, so the receiver's descrambler output is
``d(t) = s(t) xor s(t-39) xor s(t-58)`` over the received bit stream ``s``.

The lane receiver's states, the CRC timing and the word tags that travel
through the elastic buffer are given in the lane receiver's section.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``dpd_lane_rx`` (four)
     - ``laneN_clk``
     - header lock, descrambler, multiblock alignment, CRC-12 check,
       elastic-buffer write side
   * - ``dpd_elastic_buffer`` (four, inside the lane receivers)
     - both
     - 8 words of 68 bits, Gray pointers in both directions
   * - ``dpd_deskew``
     - ``core_clk``
     - read sides, release on ``release_pulse``, sample assembly, lane faults
   * - ``dpd_capture``
     - ``core_clk``
     - observation and reference capture into four SRAMs, link status
   * - ``dpd_fdelay``
     - ``core_clk``
     - cubic (Farrow) fractional-delay interpolator on the reference
   * - ``dpd_basis``
     - ``core_clk``
     - four base terms, spectral FIR of 8 real taps with even symmetry,
       16 filtered terms into the basis store, filtered target
   * - ``dpd_mac_array``
     - ``core_clk``
     - ``LANES`` complex 16x16 MAC lanes with two 48-bit accumulators each,
       operand broadcast, correlation shift register
   * - ``dpd_sequencer``
     - ``core_clk``
     - microcode store, pass control, loop counters and address generators
   * - ``dpd_solve``
     - ``core_clk``
     - Gram and factor store in block floating point, peak fit, damping,
       reciprocal square root, substitutions, candidate and present
       coefficients, coefficient port
   * - ``dpd_apb``
     - ``pclk`` and ``core_clk``
     - APB bridge, register block, microcode and coefficient access

SRAMs, clock gates and synchronizers sit behind wrappers: ``dpd_sram_256x64``,
``dpd_sram_256x128``, ``dpd_sram_128x64``, ``dpd_clock_gate`` (the kit's
integrated clock gate, with its test enable on ``scan_en``), ``dpd_sync`` and
``dpd_reset_sync``.

The number of MAC lanes is the top-level parameter ``LANES``, chosen from 6
to 8, because fewer than six lanes miss the iteration target of 28,000
cycles. It is 6. The first synthesis gave 103,223 cells at six lanes, above
the 82,000-cell estimate and below the 110,000 cells that sign-off fits on
one level, and each further lane adds about 5,900 cells
(``runs/01_first_synthesis.rst``).

The table gives each unit's size as first estimated and as synthesized at
commit eb8510d, after the fixes of the second review, at ``LANES`` = 6
(``make synth``). Each unit's count includes its SRAM instances. The
estimates are replaced by the measured figures from there on.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate (cells)
     - Synthesized (cells)
     - Of which flops
   * - ``dpd_mac_array``
     - 40,000
     - 33,370
     - 7,327
   * - ``dpd_basis`` with ``dpd_fdelay``
     - 20,000
     - 26,760
     - 7,766
   * - ``dpd_solve``
     - 5,000
     - 20,925
     - 3,732
   * - four ``dpd_lane_rx`` with their buffers
     - 12,000
     - 11,347
     - 3,480
   * - ``dpd_sequencer``
     - 2,500
     - 2,996
     - 791
   * - ``dpd_capture``
     - 1,500
     - 2,333
     - 863
   * - ``dpd_apb``
     - 2,000
     - 1,355
     - 402
   * - ``dpd_deskew``
     - 2,000
     - 357
     - 87
   * - top level, reset synchronizers
     - none
     - 2,634
     - 238
   * - Total
     - 85,000
     - 102,077
     - 24,686

The solve unit is four times its estimate because it keeps the present
coefficient set in registers, 32 coefficients of 36 bits (1,152 flops), and
reads it through a 32-way multiplexer for the coefficient port and for APB
reads. Its peak fit and substitutions add 54-bit complex registers (base,
shifted base, remainder and sums, about 700 flops) with their shifters and
a divider. About 6,000 of its cells are AND-OR and OR-AND gates, most of
them in those multiplexers.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``obs0``, ``obs1``
     - ``fakeram_256x64``
     - observation capture of each path, two samples a word; later its
       filtered target and then its residual, in place
   * - ``ref0``, ``ref1``
     - ``fakeram_256x128``
     - reference capture of each path, four samples a word
   * - ``basis0`` to ``basis7``
     - ``fakeram_256x128``
     - basis store, two terms a macro, two samples of each term a word
   * - ``gram``, ``factor``
     - ``fakeram_256x64``
     - Gram matrix and gradient, and the Cholesky factor, in block floating
       point
   * - ``ucode``
     - ``fakeram7_128x64``
     - microcode, written over APB while the sequencer is idle

Every macro is single-ported and reads in the cycle after its address. Its
output is registered next to the macro before any logic uses it. Its only
timing view is typical, so every timing figure that rests on it is an
estimate.

An iteration
~~~~~~~~~~~~

The microcode (see the sequencer's section) runs these passes for the path
that it names. The counts are for ``LANES`` = 6 and are measured by the
workload run.

.. list-table::
   :header-rows: 1

   * - Pass
     - Work
   * - Capture
     - 512 cycles of reference (1,024 samples a path) from ``CAP_START``
       cycles after a release pulse, and 512 observation samples a path from
       ``BULK_DELAY`` cycles later
   * - Coarse correlation
     - one lag a MAC lane, 32 lags over 496 observation samples
   * - Peak fit
     - largest correlation magnitude and a parabolic fit of its neighbours
   * - Align and basis
     - interpolate the reference at the observation instants, build and
       filter the 16 terms and the target
   * - Residual
     - target minus the basis times the present coefficients
   * - Gram and gradient
     - 136 Gram entries and 16 gradient entries over the sum range
       (samples 16 to 495, whose whole reference support lies inside the
       windows)
   * - Factor and solve
     - damping, Cholesky factor with products on the MAC lanes, two
       substitutions, candidate coefficients
   * - Link wait
     - wait for the capture's link status to close
   * - Send and commit
     - 16 coefficients on the coefficient port, then the candidate set
       becomes the present set

The present coefficients change only when the capture's link status closed
clean and all 16 coefficients of the candidate set have been transferred at
the pins. After a
link error the candidate set is discarded, nothing is sent, and the next
iteration starts from the same present coefficients.

Crossings
---------

Each lane's write pointer (lane to core) and read pointer (core to lane) cross
as 4-bit Gray codes into synchronizers of three stages in ``core_clk`` and two
in the lane clock. Outside a reset a Gray register changes only by single
steps, and a pointer also returns to zero by steps. The elastic buffer's
words are read only when the synchronized write pointer shows them written.
A reset clears a pointer at once, so a receiver ignores the pointer while it
sees the sender's synchronized reset, and the sender holds its pointer at
zero until the far side has seen that reset end.

A lane never holds off a write. Overflow and underflow are judged on the
read side, because the lane's view of the read pointer lags by about three
reads and would report a healthy buffer as full. The read side checks the lap
bit stored with each word, and the fill that it sees between the
synchronized write pointer and its read pointer. The fill check reports a
lane that leads by seven words or more, at the latest at the edge at which
the lane can start to overwrite the word being read, which the lap bit alone
would report one cycle after that word was used (see the lane receiver's
section). A lane reset, a loss of alignment, or a read that finds no word, a
wrong lap, a buffer seen seven words full or a misplaced start of multiblock
while the deskew runs is a lane fault, and a capture whose link status is
still open closes it as a link error.

Every crossing and asynchronous reset input has a delay bound, derived under
Timing plan below. No clock groups are used.

The APB bridge passes a request to the core as a toggle with held address
and data, and the core answers with a toggle and held read data. The core's
reset status reaches ``pclk`` through a synchronizer, and the APB reset
status reaches ``core_clk`` likewise. While its own reset or the sender's
synchronized reset is asserted, a receiver's handshake state follows the
synchronized request, so a toggle left from before the reset counts as
seen.

Timing plan
-----------

Setup is closed at SS (0.63 V, 100 C) and hold at FF, and both are checked
at both corners in the ``func`` and ``shift`` modes. The constraints in
``constraints/fecht_dpd.sdc`` are in ps. They derate every cell and wire by
5% (1.05 late, 0.95 early) and the SRAMs by 10%, because the SRAMs have a
typical view only.

Core cycle
~~~~~~~~~~

A ``core_clk`` path from one flip-flop to the next leaves about 520 ps for
logic and wire at SS. The setup time and the clock-to-output delay below are
read from the kit's SS Liberty for an LVT scan flop (``SDFHx1``) at a clock
slew of 40 ps and a load of a few fF.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 678.2
   * - Setup uncertainty
     - -20.0
   * - Setup time of the capturing flop
     - about -30
   * - 5% late derate on the launching flop and the path
     - about -30
   * - Clock-to-output of the launching flop
     - about -80
   * - Logic and wire
     - about 520

The budget assumes an ideal clock. After clock-tree synthesis the timer
charges each path with the skew of the built tree. About 520 ps is 12 to 14
gate levels of the kit at SS, and every unit is pipelined to that depth. A
16x16 multiplier takes two stages, and a 48-bit carry-propagate add takes a
stage of its own.

Pipelining
~~~~~~~~~~

Every SRAM reads in the cycle after its address, and its wrapper registers
the read data next to the macro, in the channel that the macro's pins face.
The data is therefore ready two cycles after the address. The macro's 218 ps
from clock to output (240 ps with the derate) leaves about 370 ps for the
wire to that register, so no logic comes before it.

The basis and observation read data reach the MAC lanes through one
broadcast register (stage B), and each lane then registers its operand
select (S), the partial products (M1), the carry-save product (M2) and the
accumulator (ACC). The broadcast's fan-out is paid in the stage from B to S,
so that no path both crosses the array and selects. A product whose control
word enters B at the end of cycle t is in its accumulator from cycle t+5.

The accumulate loop (clear select, 3:2 compressor and 48-bit prefix adder)
closes in one core cycle. It cannot be pipelined, because a lane adds a
product into the same accumulator in consecutive cycles. To shorten it, the
clear select is registered in eight copies, and each accumulator has its own
clock gate in place of a load enable, so the loop holds no hold multiplexer.
In RVT the loop would take about 680 ps at SS, more than the period, so its
cells must be LVT or SLVT.

Hold is repaired at FF with 20 ps of slack beyond the 10 ps uncertainty,
because the routed extraction took up to 15 ps off the hold slack that the
global routes had promised.

Lane side
~~~~~~~~~

A lane word is sampled by the input register at the lane edge E0 and is in
its elastic-buffer slot after the next edge, E1. Lock, descrambler,
alignment, CRC and tags are combinational between the two, with about
2.4 ns of logic and wire in the 2,712.7 ps lane cycle at SS. The pin to
buffer latency is one lane cycle, against the four that the radio's link
budget allows.

Ports
~~~~~

Each port delay is measured from the clock's arrival at the register
nearest the mean arrival of its domain in the layout, so the tree's
insertion is not charged to the port. The actuator's ``core_clk`` tree must
be balanced to that mean arrival. The outside delays are the same in both
modes, and the minimum delay of every port is 0. Inputs are driven by a
``BUFx4`` and outputs carry 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps)
     - Inside in ``func``, after uncertainty (ps)
   * - ``laneN_data``, ``laneN_header``, ``laneN_valid``
     - ``laneN_clk``
     - 950 input
     - 1,708
   * - ``ref_data``, ``ref_valid``, ``coef_ready``
     - ``core_clk``
     - 300 input
     - 358
   * - ``coef_valid``, ``coef_addr``, ``coef_data``
     - ``core_clk``
     - 300 output
     - 358
   * - ``release_pulse``
     - ``core_clk``
     - 340 input
     - 318
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - 5,000 input
     - 4,800
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - 5,000 output
     - 4,800
   * - ``scan_in[n]``, ``scan_out[n]``
     - the chain's clock (see Test)
     - 40% of the period
     - 60% of the period, less the uncertainty

The scan ports keep the 40% budget in both modes, because the scan inputs
reach the flops' ``SI`` pins in the ``func`` mode too.

Reference inputs
~~~~~~~~~~~~~~~~

The 128 registers that capture ``ref_data`` stand in a column by the west
edge, 47 to 120 um from their pins, and each input path needs hold at FF
before any wire for 29 ps of derate, because an input delay launches it and
no clock path is shared, the 10 ps uncertainty, the register's hold time,
and whatever the capture clock arrives after the mean arrival that the port
delay is measured from. In release 1.1 that came to 55.5 to 65.1 ps, 17.6 ps
of it for the late capture clock. ``ref_valid``'s register lies among the
logic that it feeds. The flow keeps these paths apart in two ways.

- The ``ref_data`` capture registers are clocked at the mean arrival by a
  branch of their own (*Clock trees*), so that a late clock adds nothing to
  the hold that they need.
- Their nets, from the port to the register or the first logic gate, are
  kept from the hold repairs of the tree and global-route stages and freed
  for the repair on the routed design (``flow/reference_inputs.tcl``). Hold
  cells placed on estimated wires overshoot, and every picosecond above the
  10 ps aim at FF costs about 2.3 ps of setup at SS on these paths.

In release 1.1's layout, where both were missing, the 543 hold cells on
these paths left them 17.5 to 46.5 ps above the routed aim at FF and gave
the block's worst setup, +16.5 ps at SS on ``ref_data[13]``
(``runs/12_release_1_2.rst``). The estimate for release 2.0 was up to
+12 ps of setup from the routed repair and about +29 ps from the clock
branch. The measured effect is in *Release 2.0 changes* below.

Crossing bounds
~~~~~~~~~~~~~~~

Every crossing has ``set_max_delay -ignore_clock_latency`` from the source
register's clock pin to the receiving pin, and ``set_false_path -hold``,
because the synchronizers own the hold side. Every source is a register with
no logic behind it. A bound must be shorter than the least time from the
launch to the read that it protects.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Signals
     - Bound
     - Least time from launch to read
   * - Lane to core and core to lane, pointers
     - ``write_gray``, ``read_gray``
     - 600 ps, bit spread at most 100 ps
     - one core period (678 ps) between two steps
   * - Lane to core, buffer words
     - ``slot_word`` to ``rd_word``
     - 600 ps
     - three core periods (2,035 ps)
   * - Lane to core and core to lane, flags
     - lane ``rst_n``, ``aligned``, ``event_toggle``, core ``rst_n``
     - 600 ps
     - the guarded pointer moves a lane period (2,713 ps, after ``aligned``
       falls), two lane periods (5,425 ps, after a lane reset) or seven core
       periods (4,747 ps, after a core reset) later
   * - ``pclk`` to ``core_clk``
     - ``req_toggle``, held request, APB reset status
     - 1,000 ps
     - three core periods (2,035 ps)
   * - ``core_clk`` to ``pclk``
     - ``ack_toggle``, held answer, ``irq_level``, core reset status
     - 1,000 ps
     - two ``pclk`` periods (20 ns)
   * - Reset inputs
     - ``core_rst_n``, ``laneN_rst_n``, ``presetn``
     - 1,000 ps from the port to the ``stage`` clear pins and ``retime[0]``
     - the shortest reset (8.1 ns)

The read pointer can step in consecutive core cycles while the deskew
rewinds it. Because every bit of a Gray bus arrives between 0 and 600 ps
after its step, two steps never overlap at the receiver, which therefore
sees at most one bit in change. The write pointer steps at most once a lane
cycle.

A buffer word is written at the same lane edge at which the write pointer
steps past it. The pointer needs three ``core_clk`` edges to reach
``rd_avail`` (two synchronizer stages after the first capture, and the
``rd_avail`` register), so the word is read at least 2,035 ps after its
write.

A flag must reach the far side before the pointer that it guards. A lane
sends ``aligned`` at once and moves its write pointer no earlier than one lane
cycle later. Its synchronized reset leaves a register at a lane edge, and the
write pointer returns to zero two lane edges later. The core's synchronized
reset leaves a register at a core edge, and the read pointer returns to zero
seven core edges (4,747 ps) later, which is more than a lane cycle and the
600 ps bound together, so the lane sees the core in reset before the pointer
moves. The release window and the lane-fault
timings in the lane receiver's section count the same 600 ps.

The APB bridge launches the held request at the ``pclk`` edge that inverts
``req_toggle``. The register block loads it at the fourth ``core_clk`` edge,
counting the edge at which the first synchronizer stage caught the toggle,
which is at least three core periods after the launch. A bound of 1,000 ps
leaves 1,035 ps. The held answer is loaded two ``pclk`` edges after the
edge that caught ``ack_toggle``, at least 20 ns after its launch. A reset
input's bound keeps every synchronizer's view of the assertion within 1 ns,
far inside the shortest reset (three lane cycles). Its only endpoints are the
clear pins of the ``stage`` flops and, through the last stage, the D pin of
``retime[0]``.

You can print every Gray bus's largest delay and bit spread at SS and FF on a
layout with ``make gray-report``.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 32% of the logic cells may be SLVT. Fill, decap and tap cells are
not counted. Synthesis maps to LVT and RVT only. The layout's timing repairs
may swap a cell to SLVT where a path needs it, and the clock trees are built
from SLVT buffers. The flow prints the count of each threshold voltage after
clock-tree synthesis and in its final report.

Floorplan
---------

The outline is 1.5:1, with the long sides east and west, because those edges
carry 448 of the 568 signal pins and the two rows of 84 um SRAMs need the
height. The outline was derived once, from the netlist of the RTL freeze
(commit 239a6ba), by the rules below, and is frozen from there on:
``flow/floorplan.tcl`` writes the figures of the last table row, whatever
the netlist, so that a late RTL fix cannot move the block's edges or pins.
The floorplan check (``make check-floorplan``) fails when a layout's die or
core differs from them.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
   * - Cell area
     - every cell of the netlist, with each plain flop counted at its scan
       twin's size, because the scan swap after the floorplan widens it
   * - Macro area
     - 17,215 um2 (ten 16.72 x 84 um, four 16.72 x 42 um, one
       16.72 x 21.6 um)
   * - Core area
     - cells and macros over 62.4% (63% utilization, less about 0.6% of the
       core for the tap cells)
   * - Width
     - square root of the core area over 1.5, rounded to 0.054 um
   * - Height
     - core area over the width, rounded to 2.16 um, a multiple of the row
       height and of the M4 track pitch, so that the macro pins land on
       tracks
   * - Die
     - the core with a margin of 2.16 um on every side
   * - Frozen outline
     - cells 17,912 um2 and macros 17,215 um2 give a core of 56,293 um2,
       hence a core of 193.698 x 291.600 um at (2.16, 2.16) and a die of
       198.018 x 295.920 um (58,596 um2)

The estimate of 82,000 cells at 0.13 um2 a cell (10,600 um2) gave a core of
about 172 x 258 um. The first synthesis averaged 0.31 um2 a cell, and its
floorplan came out at 192.0 x 287.3 um, aspect 1.50, with 63.0% utilization
at the floorplan and 64.1% after placement
(``runs/01_first_synthesis.rst``, ``runs/02_first_placement.rst``). The
lengths below are taken at that outline.

Macros
~~~~~~

The macros stand in pairs whose pin edges face a shared channel of 14.85 um.
The west macro of a pair is mirrored (``MY``) so that its pins look east,
and the east macro stays ``R0`` with its pins on its west edge. Pairs abut
back to back. Rows keep 0.27 um from a macro, so a channel keeps 14.31 um of
rows, enough for tap cells, and holds the read registers and the SRAM clock
buffers.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
   * - ``ref0``, ``ref1``, ``basis4`` to ``basis7`` (R0, R1, B4 to B7)
     - north row, flush with the north and west core edges, 144.87 um long
   * - ``basis0`` to ``basis3`` (B0 to B3)
     - south row, flush with the south edge, starting 14.58 um from the
       west edge, 96.58 um long
   * - ``gram``, ``factor`` (G, F)
     - middle band, 25.92 um from the west edge, 10.8 um below the north row
   * - ``obs0``, ``obs1`` (O0, O1)
     - middle band, 25.92 um from the east edge, 10.8 um above the south row
   * - ``ucode`` (UC)
     - under B7 and in line with it, 0.432 um below the north row, ``R0``

The middle band between the rows is 119.3 um tall and holds the MAC array,
the basis unit, the interpolator, the sequencer and the solve unit. The
25.92 um of rows west of G and F take the reference input, the coefficient
output and the solve unit. The 25.92 um east of O0 and O1 take the deskew and
the lane receivers, whose strip widens to 47.2 um east of the north row. The
14.58 um west of B0 hold the ``core_clk`` root buffers, and after the 0.27 um
keep-out this is one row piece of more than 14 um, so it gets its taps.

The microcode store hangs under B7, so that it closes no channel and leaves
no short rows beside it. The gap of 0.432 um (nine M4 tracks, too low for a
row) keeps the router's way into B7's lowest pin clear of the store's
obstruction. With the store flush under B7, that pin was left with a spacing
violation.

A row piece narrower than 14 um beside a macro gets no tap cells, so the
script blocks it. The script finds every macro by its master and its
wrapper's instance name, places it at coordinates derived from the core
outline, and stops when a macro lies outside the core or overlaps another.

Pins
~~~~

Pins sit only on edge spans that face cell rows, evenly spread over each
span.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span
   * - West (172)
     - ``ref_data``, ``ref_valid``, ``coef_ready``, ``coef_valid``,
       ``coef_addr``, ``coef_data``, in that order from the north
     - M4
     - the middle band
   * - East (276)
     - for each lane ``laneN_data[63:32]``, ``laneN_clk``, ``laneN_rst_n``,
       ``laneN_data[31:0]``, ``laneN_header``, ``laneN_valid``, lane 0
       northmost
     - M4
     - the whole edge
   * - North (118)
     - ``release_pulse``, ``scan_en``, ``scan_in``, ``scan_out``, ``pclk``,
       ``presetn`` and the APB signals, in that order from the west
     - M5
     - from 1.08 um east of the north row to 1.08 um short of the east
       core edge
   * - South (2)
     - ``core_clk``, ``core_rst_n``
     - M5
     - the 14.58 um root strip at the south-west corner

The sketch shows the floorplan of ``runs/02_first_placement.rst`` at about
3 um a column and 14 um a line, with the pin groups of the table beside
their edges. T is the ``core_clk`` tap, which the trunk reaches on M7
(``:``) and M6 (``.``).

Port buffers
~~~~~~~~~~~~

Every signal port but the clocks and ``scan_en`` has a buffer of its own
beside its pin, so that a chip's driver or load sees a short stub and one
cell's pin, and the block's timing model holds no long wire lumped into a
pin capacitance. Global placement pulls each port buffer toward the logic
that it serves: before release 1.1 the buffers stood up to 134 um from their
pins, and the ``ref_data`` and ``release_pulse`` figures of the timing model
were 5 to 9 ps off flat timing. ``flow/port_buffers.tcl`` moves each
buffer or inverter that stands alone on a port net to the nearest point of
the core, after global placement, again after placement's timing repair,
and again after the tree step's repairs, each of which can put a new cell
on a port net; legalization then finds the nearest free site. The wire
beyond the buffer is repaired as any other net. ``scan_en`` drives three
cells directly (it is held by case analysis in both modes), ``paddr[1:0]``
are not read, and the clock ports drive their trees.

.. code-block:: text

                                                               north pins
           +----------------------------------------------------------------+
           |+----+     +---++----+     +---++----+     +---+                |
           ||    |     |   ||    |     |   ||    |     |   |                |
           || R0 | ch  | R1|| B4 | ch  | B5|| B6 | ch  | B7|                | lane 0
           ||    |     |   ||    |     |   ||    |     |   |                |
           ||    |     |   ||    |     |   ||    |     |   |                |
           |+----+     +---++----+     +---++----+     +---+                |
           |                                           |UC |                |
  ref_data |         +---+     +----+                  +---+                | lane 1
           |         | G | ch  | F  |                                       |
           |         +---+     +----+                                       |
           |  :.............................T      +----+     +---+         |
           |  :                                    | O0 | ch  | O1|         |
      coef |  :                                    +----+     +---+         | lane 2
           |  :                                                             |
           |  :  +---+     +----++----+    +----+                           |
           |  :  |   |     |    ||    |    |    |                           |
           |  :  | B0| ch  | B1 || B2 | ch | B3 |                           |
           |  :  |   |     |    ||    |    |    |                           | lane 3
           |  :  |   |     |    ||    |    |    |                           |
           |  :  +---+     +----++----+    +----+                           |
           +----------------------------------------------------------------+
            core_clk, core_rst_n

You can check a placed layout against these rules (utilization, keep-outs,
pin sides, macro orientation, scan chains and routing layers) with
``make check-floorplan``.

Clock trees
-----------

``core_clk`` enters at the south-west corner, far from its heaviest loads,
the MAC lanes between the basis rows and the elastic-buffer read sides at
the east edge. It must reach every register within 380 ps at 60 ps of skew.
It therefore runs as a fixed trunk to a tap in the middle of its registers,
and a balanced tree grows from the tap.

Trunk
~~~~~

The tap lies at the middle of the box around every ``core_clk`` register
pin, those behind the clock gates included, and is found again at each run.
The trunk runs north up the root strip to the tap's height on M7, then east
along the middle band to the tap on M6, because M7 runs only vertically and
M6 only horizontally. It is driven by ``BUFx24`` SLVT buffers at the pin, at
the bend, at the tap and at least every 150 um in between, which is three
buffers at the outline above. M6 and M7 carry 150 um with about 30 ps of
wire delay at SS, and more buffers would only add their own delay.

The trunk's wires have the layers' own single width and double spacing, so
that no neighbour couples into them. M7 allows only widths of 0.032, 0.16
and 0.288 um and up, so a doubled width is not used. The router puts every
clock net that reaches no register or macro pin, the trunk and the upper
levels of each tree, on M6 and M7, and the leaf nets keep the signal
layers. The trunk is kept as built.

Tree
~~~~

Below the tap the tree builder makes a balanced tree from SLVT buffers
(``BUFx4f`` to ``BUFx24``) with a skew target of 45 ps, which keeps 15 ps of
the 60 ps target in reserve. With LVT buffers ``core_clk`` took about 390 ps at SS,
over its 380 ps target. The flow then evens out the built trees by the
timer, aiming at 30 ps of skew.

The 128 ``ref_data`` capture registers (``ref_data_q``) are taken off the
tap before the tree is built. Afterwards they are cut into groups of about
16 by position, three strips by height and each strip along its length,
and every group gets a ``BUFx6f`` SLVT leaf buffer at its middle. The flow
hangs the leaf buffers on every upper net of the ungated tree in turn,
through a branch driver of each size from ``BUFx8`` to ``BUFx24`` at the
middle of the leaf buffers or with no driver, and keeps the choice that
clocks the registers nearest the mean late arrival at the leaf buffers at
SS on placement estimates. No SRAM clock gate is hung on the net that
drives the branch or on the net above it. ``ref_valid``'s register stays on the tree, because it
lies 115 um from the column, where a leaf of the branch gave its clock pin
82 ps of slew.

The SRAM clocks are taken off the clock before the tree is built, each
with its own clock gate, because the builder would give the macros a tree
of their own, clocked well ahead of the registers around them. Afterwards
each gate is placed beside its macro's clock pin, which it drives alone
(*Macro gates*). It is hung on the tree net behind the same upper clock
gate that clocks the macro nearest the mean arrival at the registers, out
of the nearest leaf net, the three levels above it and every tree net
whose driver lies within 120 um of the pin. The ``gram`` and ``factor`` macros are behind the solve unit's gate, and the
others are on the ungated clock. The clock pins of the north row lie at the
top edge of the macros, far from any leaf, where the wire costs about a
buffer level.

Clock gates
~~~~~~~~~~~

Every clock gate is the kit's ``ICGx1`` behind ``dpd_clock_gate``, with
``scan_en`` on its test enable. The tree builder balances the gated
branches against the rest. The present set's gate lies behind the solve
unit's gate, and each SRAM wrapper's gates behind their unit's clock. The
macro gates are hung by the flow as *Tree* describes.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enabled
     - Count at ``LANES`` = 6
   * - ``u_gate`` of each MAC lane
     - while a product is on its way through the lane, and during reset
     - 6
   * - ``u_acc0_gate``, ``u_acc1_gate`` of each MAC lane
     - in the cycle in which that accumulator loads
     - 12
   * - ``u_basis.u_basis_gate``
     - while the basis unit is busy, and during reset
     - 1
   * - ``u_basis.u_fdelay.u_gate``
     - while the interpolator runs or drains, and during reset
     - 1
   * - ``u_solve.u_clock_gate``
     - while an iteration, a store, a coefficient access or a reset needs it
     - 1
   * - ``u_capture.u_gate``
     - while a capture window is open
     - 1
   * - ``u_macro_gate`` of each SRAM wrapper
     - in a cycle in which the macro's ``ce`` is high
     - 15
   * - ``u_hold_gate`` of each SRAM wrapper
     - in the cycle after a read, when the hold register loads
     - 15
   * - ``u_solve.u_present_gate``
     - during reset, on an accepted register write and on a commit
     - 1

You can see how each gated branch sits in the tree with ``make
clock-report``. For every ``ICG`` cell on ``core_clk`` in the layout it
gives the registers and SRAM clock pins below the gate and their earliest,
mean and latest arrival, with the mean's offset from that of the whole
domain. A sink behind nested gates counts for the innermost one. The same
figures are given for the ``ref_data`` and ``ref_valid`` capture registers.
The report fails if it finds no gate or misses a capture register, and
``CLOCK_GATES`` can name gates (as globs) that must be found.

Lane and APB clocks
~~~~~~~~~~~~~~~~~~~

Each lane clock enters in the middle of its lane's pins on the east edge and
clocks only that lane's receiver and the write side of its buffer.
``pclk`` enters at the north edge beside the APB pins and clocks the APB
bridge. The tree builder makes a small tree for each from its pin, with the
same buffers and targets.

Targets
~~~~~~~

Every clock must reach its registers within 380 ps of insertion and 60 ps
of skew at SS and at FF, in both modes. The flow reports both figures after
clock-tree synthesis and in its final report, with the 5% derate divided
out. You can measure them on the final layout with ``make clock-report``.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only the power grid. Cell pins and
the rails take M1, and the router uses M2 to M7. Static IR drop may be at most
2% of the supply on each rail (12.6 mV at 0.63 V), with 3 mW drawn in each
``fakeram_256x128`` and 2 mW in each other macro (40 mW in the 15 macros).
The cells draw what the testbench's sustained workload gives them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, also over the macros
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M8
     - horizontal mesh
     - 1.6
     - 10.8
   * - M9
     - vertical mesh, the block's supply pins
     - 1.6
     - 10.8

The M5 straps run on over the SRAMs and reach their M4 supply pins by vias.
A halo around the macros would cut the rails short of the rows, which
already keep 0.27 um from the macros, and leave their last pieces without a
via. The M8 mesh joins the M5 straps through stacked vias in M6 and M7,
five cut rows high, because four rows give M6 pads of an even multiple of its
minimum width, which the rule deck forbids. At 21.6 um the mesh dropped 2.42%
(``runs/05_second_signoff.rst``), at 10.8 um 1.37% on VDD and 1.42% on VSS
(``runs/07_review_fixes_layout.rst``). The
vias from M5 to M8 have a cut pitch of 0.11 um and those from M8 to M9 of
0.114 um, because the default via arrays there break the cut spacing of the
rule deck.

Test
----

After the floorplan every plain flip-flop is replaced by its scan twin
(``SDFH`` or ``SDFL``), whose scan enable is on ``scan_en``. Only the
``stage`` flip-flops of the reset synchronizers, which have an asynchronous
clear, and the spare flops, which are placed after the chains are stitched,
stay out of the chains. The ``retime`` flops behind the synchronizers are
plain flops and are scanned, and so is the APB bridge's ``held`` flop. In the ``shift`` mode ``scan_en`` is 1, every clock
pin runs at 100 MHz, and every clock gate is open through its test enable.
In the ``func`` mode ``scan_en`` is 0. ``scan_en`` enters at the north edge,
and the placement's repair buffers it into a tree for its load of every scan
flop and clock gate.

The sixteen chains are split by clock domain, and no chain mixes clocks.
Every domain gets one chain, and each further chain goes to the domain whose
chains are longest. The flow stops if the split differs from the table,
which the constraints assume.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 10
     - ``core_clk``
   * - 11 to 14
     - ``lane0_clk`` to ``lane3_clk``
   * - 15
     - ``pclk``

The chains are stitched by location after global placement. Each domain's
flops are cut by position into one strip for each chain, and a chain runs
south down the west half of its strip and back north up the east half, so
that both of its ends lie near the scan pins at the north. Each scan port
has its own buffer beside its pin. No chain ends on a synchronizer flop. The
nearest earlier flop outside a synchronizer is moved to the end instead,
because a synchronizer's first stage can go metastable in the ``func`` mode
and would then drive ``scan_out``.

The scan flops have only an inverted output (``QN``), so the data inverts at
each flop, and a chain of N flops delivers ``scan_in`` at ``scan_out``
inverted N times. You can flush every chain of a netlist in simulation with
``make scan-flush``.

Spare cells
-----------

The block carries clusters of spare cells in its base layers, so that a
fault found after tape-out can be fixed by changing metal and vias alone.
The spares are no part of the function. They are counted apart from the
function's cells in every figure of this plan and of the README, and they
are named ``eco_spare_<cluster>_<kind>_<n>``, where the cluster is ``b``
(lattice), ``g`` (gap) or ``f`` (focus) with a number.

Kinds
~~~~~

Every cluster holds the same thirteen cells, in three rows of about 2.2 um.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Serves
   * - ``inv``, ``buf``
     - ``INVx2``, ``BUFx2`` (LVT)
     - a polarity fix, a delay or a stronger drive
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2`` (LVT)
     - a missing enable, qualifier or clear term
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, ``XNOR2x1`` (LVT)
     - a compare, parity or CRC term, or a programmable inversion
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1`` (LVT)
     - a two-way select or a priority term in one gate
   * - ``sdff`` (two)
     - ``SDFHx1`` (RVT), the design's scan master
     - a new state bit, in a scan chain or outside one
   * - ``low``
     - ``TIELOx1`` (LVT)
     - the cluster's tie, and a constant 0 for a fix

The gates are LVT, so that a fix is as fast as the logic around it. Both
flops are the master of the design's own registers. Until release 1.3 the
second flop was a ``DFFHQNx1``, whose master holds markers of rule V1.S.4
in the kit's deck, and which could not join a chain. A cluster takes about
6.8 um of row, 1.84 um2.

Reach
~~~~~

Every standard cell must have a spare of each kind within 25 um, and every
register of the logic most likely to change within 15 um. Distances are
Manhattan, from a cell's centre to the spare's centre, because a fix's wire
follows the routing grid. A spare at 25 um costs a fix at most 50 um of new
wire, to the spare and back, which by the platform's wire values adds about
9 fF and 7 ps of wire delay, under 2% of the ``core_clk`` period. The closer
focus reach holds that wire to 30 um.

The logic most likely to change is the APB registers and interrupt logic
(``u_apb``), the solve unit's control registers (state, mode, counters,
indices, pipeline flags, the commit and access registers and the
coefficient handshake) and the lane status and deskew logic (lock,
alignment, CRC and error counts of each lane, and ``u_deskew``). The
patterns are ``SPARE_FOCUS`` in ``flow/config.mk``.

Placement
~~~~~~~~~

The clusters are placed by ``flow/spares.tcl``, a stage of the flow after
global placement and before repair and legalization. It finds the rows, the
macros' keep-outs, the taps and any blockage by query.

1. A staggered lattice, rows of clusters one reach apart with every other
   row offset by a reach, covers the plane with diamonds of the reach, the
   sparsest pattern for a Manhattan distance. A lattice point on a macro
   moves to the nearest free site within a reach.
2. The rows are sampled every 2.16 um. Where a sample is still out of reach,
   at the core's edges and around the macros, a further cluster is put where
   it reaches most of the open samples, until none is left.
3. The focus registers get further clusters the same way at the focus
   reach.

The stage spaces the lattice and gap clusters for 22.5 um and the focus
clusters for 10.5 um. The 2.5 um margin covers the row sampling (1.08 um)
and a kind's offset from its cluster's middle (1.4 um at most). The focus
margin is 4.5 um, because legalization, which comes after this stage, moves
registers: in the layout of 222adb5 the focus registers moved by 0.5 um on
average, and one moved 3.1 um, which with a 2.5 um margin left it 15.6 um
from its nearest OR2. A cluster keeps out of any 5.4 um bin that global
placement filled over 85%, because legalization would have to push the
cells there aside, and the routes there are the most crowded. It never
overlaps a tap. Its cells are placed firm, so that legalization moves the
function's cells around them and the pattern stays as placed. Repair, the
clock tree builder and the router treat them as placed cells.

At the frozen outline the lattice gives 59 clusters, the edges and macros
42 more, and the focus logic 32 in release 2.0's layout, that is 133
clusters of 1,729 cells, about 1.4% of the block's standard cells and 0.4%
of its core area (``runs/14_release_2_0.rst``). The count follows from the reach: each
lattice cluster serves about 1,000 um2 of rows, and the macros cut the rows
into many short pieces.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Every input of a cluster, the flops' ``D``, ``SE``, ``SI`` and ``CLK``
included, is tied to the cluster's ``TIELO``, and every output is left open.
The logic spares, the tie and its net are ``dont_touch``, so that no repair
sizes, buffers or removes them. The spare flops are not ``dont_touch``,
because the tree builder stops on a flop that is. With their clock pins
tied they are on no clock, and nothing else reaches them. They are placed
after the chains are stitched, so they stay out of the scan chains, and the
floorplan check counts them apart.

A fix clocks a spare flop by cutting its ``CLK`` from the tie and joining it
to the nearest leaf net of the right clock, which gains one clock pin of
load. The flop joins a chain as *Metal-only fixes* describes, or keeps
``SE`` and ``SI`` tied and stays outside the chains, which the fix must then
state.

``make spare-report`` counts the spares of each kind and measures the worst
distance from any standard cell and from any focus register to the nearest
spare of each kind. It fails over either reach. ``make handoff`` writes the
list of spares (name, kind, cell, place, state) for chip integration.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix after tape-out starts from the released routed database, which make
rebuilds from the release's unchanged RTL and scripts. ``make eco-start``
compares the rebuilt final DEF with the digest of release 2.0 in
``doc/release.rst`` and stops on any difference. The RTL change and any
testbench change are patches, which ``make eco-source ECO_PATCHES=...``
applies in order to a copy in ``build/eco/source``, whose design file then
leads to the patched files; the patched RTL is synthesized as the base was,
for the equivalence proof. The fix itself is a script on the routed
database that rewires spares: it moves pins from the ties to the function's
nets, takes the wires off every net whose pins changed, and routes those
nets again on M2 to M7. No cell is added, removed, resized or moved, so the
base layers and the grid on M1, M8 and M9 stay as released. ``make
eco-masks ECO_GDS=...`` lists the masks that the fix changes and fails if
any cell or placed instance differs.

A spare flop that a fix uses is clocked from the leaf net of the clock tree
that drives the registers it works with, and keeps its place. Both spare
flops are ``SDFHx1``, the design's scan master, so a fix joins its flop to a
chain by metal alone. It takes a chain link between two flops of the flop's
clock domain whose clock pins share the spare's own leaf net (flop A's
``QN`` net into flop B's ``SI``), moves B's ``SI`` to the spare's ``QN`` and
the spare's ``SI`` to A's ``QN`` net, and ties the spare's ``SE`` to B's
``scan_en`` net. The chain then is one flop longer and still inverts at
every flop, so the test patterns and the chain's expected length change with
the release and are handed over with it. The two new links are timed for
hold at FF in both modes before the fix is accepted, and neither may end on
a synchronizer's first stage. A fix that leaves its flop outside the chains
states so.

Once spares are used, ``make spare-report`` counts them apart from the free
ones, lists what each used spare drives, and measures the reach over the
free spares only. The reach of 25 um must hold over the free spares after
every fix, because the next fix relies on it. A fix takes the spares beside
the logic that it changes, which is the focus logic, so the focus reach of
15 um holds over the free spares for every kind that no fix has used, and
over every spare of the kinds that a fix has used. For those kinds the
report also gives the free spares' focus reach, which the next fix near the
same logic must allow for. The hand-off spare list marks each spare used or
free.

The two metal-only fixes made so far, releases 1.2 and 1.3, are recorded
with the spares that they used in ``runs/12_release_1_2.rst`` and
``runs/13_release_1_3.rst``. Release 2.0 holds both in its RTL and places
the spares afresh, so all of them are free again.

Power
-----

The block's power is judged on the testbench's workload test, two
iterations back to back, with the activity of the routed netlist and the
typical corner. Release 2.0 drew 145.3 mW there (record run of 256c181).
Of that, 100.7 mW is in the 15 macros, and 40 mW of it is the fixed
allowance of the specification (3 mW for each ``fakeram_256x128`` and 2 mW
for each other macro). Nearly all of the rest is clock-pin energy, because
each macro's timing view charges 1.345 pJ at every rising and at every
falling clock edge, whether ``ce`` is high or not. That is 2.69 pJ a cycle,
or 3.97 mW a macro at 1474.56 MHz, while most macros are idle for most of
an iteration. You can measure each macro's accesses over the workload test
with ``make sram-duty``.

.. list-table::
   :header-rows: 1

   * - Macros
     - Cycles with ``ce`` high
     - Writes
     - Reads
   * - ``basis0`` to ``basis7``, each
     - 50.15%
     - 512
     - 32,640
   * - ``obs0``, ``obs1``, each
     - 25.65%
     - 1,008
     - 15,952
   * - ``ref0``, ``ref1``, each
     - 4.58%
     - 512
     - 2,515
   * - ``gram``
     - 4.50%
     - 672
     - 2,304
   * - ``factor``
     - 4.31%
     - 304
     - 2,544
   * - ``ucode``
     - 0.05%
     - 10
     - 20

The duty is taken over the 66,110 ``core_clk`` cycles of the test, from
time zero to its end. Sign-off's activity window for the same test is
44,853.3 ns (66,140 cycles) in release 2.0's record and release runs, which
moves no duty by more than 0.03 points.
``gram`` and ``factor`` are already behind the solve unit's gate, which
passes 55,993 of those edges.

Release 2.1 recovers power with the clock gates below, without changing the
function, the ports, the outline or any other target. The estimates come
from the duties above and from release 2.0's power per instance. The run
record (``runs/15_release_2_1.rst``) gives the measured saving beside each.

.. list-table::
   :header-rows: 1

   * - Change
     - Gate and enable
     - Estimated saving
     - Measured saving
   * - Macro clocks
     - ``u_macro_gate`` in each SRAM wrapper, enabled by the wrapper's
       ``ce`` in the same cycle, beside the macro's clock pin
     - 39.6 mW (the clock-pin energy of the idle cycles)
     - 39.6 mW
   * - Read hold registers
     - ``u_hold_gate`` in each SRAM wrapper, enabled by the wrapper's read
       flag, which is set in the cycle after a read
     - 1.8 mW (the registers' clock pins in the cycles without a load, and
       their hold multiplexers, which go)
     - 1.4 mW
   * - Present coefficient set
     - ``u_solve.u_present_gate``, behind the solve unit's gate, enabled
       during reset, on an accepted register write and on a commit
     - 1.6 mW (1,152 registers that load in a few cycles of an iteration)
     - 1.7 mW

The three changes together are estimated at about 43 mW, which leaves about
102 mW against the release's target of 115 mW. Release 2.1's record run
measured 101.0 mW, 44.3 mW below release 2.0, of which 1.4 mW more came
from the clock tree's leaves behind the new gates and the macro buffers
that went. Note that the macros'
saving is figured with the kit's SRAM views. A memory whose view charges
its clock only in enabled cycles would show much less.

These were weighed and left out. The MAC array's 288 reference tap
registers (0.51 mW) shift in most cycles of a pass. The 512 ``bc_terms``
registers (1.08 mW) load in every cycle. Each lane's 544 elastic-buffer
slot registers (0.25 mW a lane) are written in turn at the lane rate, so
a gate would need one enable a slot and would add eight gated branches to
each lane clock for about 0.2 mW. The APB registers draw 0.56 mW in all.

Macro gates
~~~~~~~~~~~

The macro sees a clock edge exactly in the cycles in which ``ce`` is high,
so its reads and writes are those of an ungated macro. Because the gate's
enable is the macro's own ``ce`` in the same cycle, no access can meet a
shut gate. While the gate is shut the macro's output holds the word of its
last access, which after a write is the word that the write replaced. The
hold register behind it loads only in the cycle after a read, so nothing
reads the macro's output at any other time. ``scan_en`` opens every macro
gate, which leaves the macros as in release 2.0 during shift. ``ce`` then
follows the shifting registers, so the macros are read and written at
random, and you must load the microcode again after a scan test.

The macro's clock runs from the tree through its gate straight to the
clock pin. The RTL's ``ICGx1`` took about 60 ps at SS to drive a
``BUFx16f`` at the pin, which takes 25 fF, so the tree stage gives the gate
the ``ICGx8DC`` SLVT cell, which drives the pin alone in about 30 ps. The
gate is placed beside the pin when the tree is built (*Tree*) and hung on
the tree net that clocks the macro nearest the domain's mean. Where the
nets near a macro clock it early, a slower gate cell (``ICGx5`` or
``ICGx4`` SLVT, ``ICGx8DC`` RVT, each under 60 ps of slew at TT), a delay
buffer beside the gate, or both, can bring it nearer the mean.

The enable's setup is judged at the gate's ``ENA`` pin, whose clock
arrives a gate delay earlier than the macro's, so each macro's ``ce`` path
loses that much against release 2.0. The run record gives the worst slack
at these pins at SS.

Register gates
~~~~~~~~~~~~~~

The hold register's gate is enabled by the read flag, a register in the
wrapper's own clock, so its enable arrives early in the cycle. The present
set's enable comes from the access and commit registers of the solve unit,
the sequencer's ``busy`` register and the synchronized reset. The tree
stage gives these 16 gates the ``ICGx8DC`` SLVT cell before the tree is
built, because behind the RTL's ``ICGx1`` the read hold branches arrived up
to 28 ps after the mean at SS. The tree builder balances the gated branches
against the rest of the tree, as it does the older gates.

Scan and latency
~~~~~~~~~~~~~~~~

Every new gate has ``scan_en`` on its test enable, so in the ``shift`` mode
each gated register shifts at every edge. The chains hold release 2.0's
flops less 35 copies of the read flag, because each wrapper now keeps one
read flag where release 2.0 kept two or four (15 flops in place of 50). In
a capture cycle the gates follow their functional enables. The gates add
no register, stage or cycle to any path, so they change neither the
iteration's cycles nor the latency from ``release_pulse``.

Layout results
--------------

Release 2.0 changes
~~~~~~~~~~~~~~~~~~~

Release 2.0 is built again from the RTL, which holds the fixes of releases
1.2 and 1.3, on release 1.1's outline, macro and pin placement and power
grid. It changes the base layers where release 1.1's layout showed a
finding that a metal-only fix could not clear. Each change is given with
its estimate, written before the run, and its measured effect on release
2.0's layout against release 1.3's, from the sign-off parasitics of both
release runs (``runs/14_release_2_0.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Estimated effect
     - Measured effect
   * - Reference input hold repaired on the routed wires only
       (*Reference inputs*)
     - up to +12 ps of setup at SS on the ``ref_data`` paths
     - with the branch below, worst ``ref_data`` setup at SS +16.5 to
       +58.7 ps; 445 hold cells on these paths in place of 543
   * - Reference capture registers on a branch of their own at the mean
       arrival (*Tree*)
     - about +29 ps of setup at SS on the ``ref_data`` paths; ``core_clk``
       stays within 380 ps and 60 ps at SS and FF in both modes
     - the registers' median late arrival 23 ps earlier at SS and 8 ps at
       FF, with the domain's mean unchanged; ``core_clk`` 341.4 ps and
       46.5 ps at SS, 225.6 ps and 28.3 ps at FF, in both modes. The
       block's worst setup rose only from +16.5 to +26.7 ps, because the
       multiplier stages now bind
   * - Spare flops ``SDFHx1`` in place of ``DFFHQNx1`` (*Kinds*)
     - the V1.S.4 markers inside the spare ``DFFHQNx1`` cells go; those in
       the reset synchronizers' ``DFFASRHQNx1`` flops stay, because the kit
       has no other flop with an asynchronous set and reset
     - no ``DFFHQNx1`` on the die; every V1.S.4 marker of five draws lies
       in a synchronizer flop (8 markers in 4 of the 13)
   * - The bridge's ``held`` flop, now in the RTL, scanned (*Test*)
     - one more flop in chain 15, which still flushes
     - chain 15 holds 90 flops; 16 chains flush
   * - Spares placed afresh (*Placement*)
     - 25 um over every spare and 15 um over the focus registers for every
       kind, the deskew and the bridge included
     - 24.3 um and 11.6 um, all 1,729 spares free
   * - Sign-off's equivalence judged against the whole synthesis of the RTL
     - no incremental synthesis remains
     - the final netlist proved against it; the ``rtl`` check rests 8 of
       75,891 compare points on random cycles
   * - DRC on four further draws of windows
     - no marker of a rule that sign-off fails
     - none in any of the five draws

The README's target table gives the signed-off figures of the latest
release, each with the run and the check that measured it, and
``doc/release.rst`` gives the main figures of every release. The targets
that the layout must meet are stated in this plan where they are derived:
clock trees in *Clock trees*, the SLVT share in *Threshold voltages*, and
the outline in *Floorplan*.

Unit sections
-------------

.. toctree::
   :glob:

   units/*
