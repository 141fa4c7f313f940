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
``lane3_rst_n``, ``presetn``). It is asserted asynchronously and released
through a reset synchronizer of that domain (``dpd_reset_sync``, two stages in
a lane clock and in ``pclk``, three in ``core_clk``). Every other register
uses a synchronous reset from the synchronizer's output, or none in a
datapath, so that every register outside the reset synchronizers can be a
scan flop.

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
       that is pending when the reset starts is dropped with ``pslverr``.
       Each lane holds its write pointer at zero until the core has left
       reset. ``coef_valid`` is low.
     - 40 ns (four ``pclk`` cycles)
   * - ``laneN_rst_n``
     - header lock, descrambler, multiblock alignment, CRC, write side of
       that lane's elastic buffer
     - The deskew ignores the lane's write pointer, drops out of ``run`` and
       waits for all lanes to align and a new release. An open capture link
       status closes as a link error.
     - 12 lane cycles (32.6 ns)
   * - ``presetn``
     - APB bridge and its request and acknowledge toggles
     - The core finishes or drops an access already accepted, and ignores
       the APB request toggle while the APB reset is seen.
     - 40 ns (four ``pclk`` cycles)

Every minimum length covers the slowest clock that must see the reset through
its synchronizer, with one cycle of margin, and the longest handshake that
it must clear. No port accepts a transfer while the logic behind it is in
reset: ``pready`` answers with ``pslverr`` for core state, lane words are not
written, ``ref_valid`` is ignored and ``coef_valid`` is held low.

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
   * - Factor and solve
     - damping, Cholesky factor with products on the MAC lanes, two
       substitutions, candidate coefficients
   * - Link wait
     - wait for the capture's link status to close
   * - Send and commit
     - 16 coefficients on the coefficient port, then the candidate set
       becomes the present set

The present coefficients change only when the capture's link status closed
clean and all 16 coefficients of the candidate set have been sent. After a
link error the candidate set is discarded, nothing is sent, and the next
iteration starts from the same present coefficients.

Crossings
---------

Each lane's write pointer (lane to core) and read pointer (core to lane) cross
as 4-bit Gray codes into synchronizers of three stages in ``core_clk`` and two
in the lane clock. Gray registers change only by single steps. The elastic
buffer's words are read only when the synchronized write pointer shows them
written. The pointer's synchronizer makes a word stable for at least three
core cycles (2.03 ns) before it is read, so its bound is 600 ps, like the
pointers'. The lane receiver's section derives it. Every crossing and asynchronous
reset input is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. No clock groups are used.

The APB bridge passes a request to the core as a toggle with held address
and data, and the core answers with a toggle and held read data. The core's
reset status reaches ``pclk`` through a synchronizer, and the APB reset
status reaches ``core_clk`` likewise. While its own reset or the sender's
synchronized reset is asserted, a receiver's handshake state follows the
synchronized request, so a toggle left from before the reset counts as
seen.

Unit sections
-------------

.. toctree::
   :glob:

   units/*
