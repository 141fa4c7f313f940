Interpolator and basis unit
===========================

The basis unit (``dpd_basis``) turns one path's capture into the 16 filtered
memory-polynomial terms and the filtered target. It interpolates the captured
reference at the observation instants, raises the result to the four odd
orders, passes each order and the observation through the spectral FIR, and
writes the terms into the basis store and the target back over the
observation. The interpolator is its own module (``dpd_fdelay``), instantiated
inside the basis unit as ``u_fdelay``. The basis store's eight macros are
inside the basis unit, and the MAC array reads them through a port of their
own while the unit is idle.

A pass is started by the sequencer with a one-cycle ``start`` and ends with a
one-cycle ``done``, exactly 2,578 core cycles later. The delay, the fractional
delay and the FIR taps must be held from ``start`` until ``done``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``core_clk`` and its synchronized reset
   * - ``test_en``
     - in
     - 1
     - ``scan_en``, to the two clock gates
   * - ``start``
     - in
     - 1
     - pulse, starts a pass while ``busy`` is low
   * - ``delay_int``, ``delay_frac``
     - in
     - 5, 8
     - integer and fractional delay D of the reference, from the peak fit
   * - ``fir_h0`` to ``fir_h3``
     - in
     - 16 each
     - FIR taps h0 to h3, Q1.15
   * - ``busy``
     - out
     - 1
     - a pass runs
   * - ``done``
     - out
     - 1
     - pulse, the last basis word has been written
   * - ``ref_ce``, ``ref_addr``
     - out
     - 1, 8
     - read request to the path's reference SRAM
   * - ``ref_rdata``
     - in
     - 128
     - reference word, two cycles after the request
   * - ``obs_ce``, ``obs_we``, ``obs_addr``, ``obs_wdata``
     - out
     - 1, 1, 8, 64
     - access to the path's observation SRAM
   * - ``obs_rdata``
     - in
     - 64
     - observation word, two cycles after the request
   * - ``bread_ce``, ``bread_addr``
     - in
     - 1, 8
     - basis store read, used only while ``busy`` is low
   * - ``bread_data``
     - out
     - 1024
     - word of macro k in bits 128k+127 to 128k, two cycles after the read

Every output is driven by a register, except ``bread_data``, which comes
straight from the macro wrappers' read registers. The request ports are low
while ``busy`` is low, and ``bread_ce`` is ignored while ``busy`` is high.

Formats
-------

A sample is 32 bits with the in-phase part in bits 31 to 16 and the quadrature
part in bits 15 to 0, each a two's complement Q1.15 fraction. Below, a sample
part is written as the integer R (the fraction times 2^15), and every rule is
applied to the in-phase and the quadrature parts alike unless it names both.
``>>`` is an arithmetic shift right, so ``(v + 2^(k-1)) >> k`` rounds v/2^k to
the nearest integer with halves rounded up. ``sat16`` clamps to -32768 and
32767.

The reference r[m], m = 0 to 1023, is stored four samples a word, sample 4a+k
in bits 127-32k to 96-32k of word a. The observation y[n], n = 0 to 511, is
stored two samples a word, sample 2a in bits 63 to 32 of word a and sample
2a+1 in bits 31 to 0.

Fractional-delay interpolator
-----------------------------

Observation sample n lines up with reference position p = 2n + D, where
D = ``delay_int`` + ``delay_frac``/256. The interpolator evaluates the cubic
Lagrange polynomial through the four samples r[b-1], r[b], r[b+1] and r[b+2],
with b = 2n + ``delay_int``, at b + mu, where mu = M/256 and M = ``delay_frac``.
A reference index outside 0 to 1023 reads as zero. This happens only for
n = 0 with ``delay_int`` = 0, and for the last samples, whose support reaches
up to index 1055.

The polynomial is evaluated in Farrow form. With Rm, R0, R1 and R2 for
r[b-1] to r[b+2], the sub-filters give six times the polynomial's
coefficients exactly:

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Integer
     - Bits
   * - 6 c3
     - a3 = (R2 - Rm) + 3 (R0 - R1)
     - 19
   * - 6 c2
     - a2 = 3 (Rm + R1 - 2 R0)
     - 20
   * - 6 c1
     - a1 = 6 R1 - 3 R0 - 2 Rm - R2
     - 20
   * - c0
     - R0
     - 16

Horner's rule in M then runs with one rounding after each product:

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
     - Bits
   * - 1
     - h2 = a2 + ((a3 M + 128) >> 8)
     - 20
   * - 2
     - h1 = a1 + ((h2 M + 128) >> 8)
     - 20
   * - 3
     - h0 = (h1 M + 128) >> 8
     - 20
   * - 4
     - q = (h0 K + 2^19) >> 20, with K = 174763
     - 17
   * - 5
     - x = sat16(R0 + q)
     - 16

h0 approximates six times x - R0, and K is 2^20/6 rounded, so step 4
divides by six. The bit counts are the signed widths that hold every input,
so no step wraps. Step 5 clamps only where the cubic overshoots full scale.
Over 100,000 random windows, full-scale ones included, the model's test found
the result within 0.75 LSB of the exact cubic wherever that lies in range.

Base terms
----------

Each interpolated sample x = (I, Q) gives four base terms
b_j = 4^j x |x|^(2j), j = 0 to 3. The scale 4^j brings every order to a
magnitude of 0.5 when the sample's magnitude is 0.5, which the actuator's
output does not exceed at full load, so every order keeps one bit of headroom
for the FIR. The terms use a normalized power u (unsigned, 16 fractional bits)
and its powers:

.. list-table::
   :header-rows: 1

   * - Value
     - Rule
     - Bits
   * - P
     - I^2 + Q^2
     - 32, unsigned
   * - u
     - min((P + 2^11) >> 12, 65535), which is 4 |x|^2
     - 16, unsigned
   * - u2
     - (u u + 2^15) >> 16
     - 16, unsigned
   * - u3
     - (u2 u + 2^15) >> 16
     - 16, unsigned
   * - w_j
     - 65536, u, u2, u3 for j = 0 to 3
     - 17, unsigned
   * - b_j
     - (I w_j + 2^15) >> 16 and (Q w_j + 2^15) >> 16
     - 16

b_0 equals x. The term saturates through u, which stops just below one, so a
sample above 0.5 in magnitude gives terms of its own phase and of at most its
own magnitude. Because w_j never exceeds 2^16, b_j always fits 16 bits.

Spectral FIR
------------

The FIR has eight real taps with even symmetry, h_k = h_(7-k), of which
h0 to h3 are programmed. One complex output is formed a cycle from four
pre-added pairs:

f[n] = sat16((sum over k = 0 to 3 of h_k (s[n-k] + s[n-7+k]) + 2^14) >> 15)

for each part, where s is the stream being filtered and s at a negative index
is zero. Each pre-added pair has 17 bits, each product 33 bits and the sum
35 bits, so nothing wraps before the clamp.

The filtered base terms are f_j = FIR(b_j). The 16 terms are
phi_(4j+m)[n] = f_j[n-m] for the memory taps m = 0 to 3, with zero for
n-m < 0. The target is t = FIR(y), with the same taps and rounding, and it
replaces y in the observation SRAM.

Basis store
-----------

The store holds the 16 terms for n = 0 to 511 in eight ``dpd_sram_256x128``
instances, ``u_basis_sram0`` to ``u_basis_sram7``. Macro 2j holds the terms
4j and 4j+1, macro 2j+1 the terms 4j+2 and 4j+3. Word a of each macro holds
samples 2a and 2a+1 of both of its terms:

.. list-table::
   :header-rows: 1

   * - Bits
     - Macro 2j
     - Macro 2j+1
   * - 127 to 96
     - phi_(4j)[2a] = f_j[2a]
     - phi_(4j+2)[2a] = f_j[2a-2]
   * - 95 to 64
     - phi_(4j)[2a+1] = f_j[2a+1]
     - phi_(4j+2)[2a+1] = f_j[2a-1]
   * - 63 to 32
     - phi_(4j+1)[2a] = f_j[2a-1]
     - phi_(4j+3)[2a] = f_j[2a-3]
   * - 31 to 0
     - phi_(4j+1)[2a+1] = f_j[2a]
     - phi_(4j+3)[2a+1] = f_j[2a-2]

Both macros of an order are written together, a whole word at a time, as soon
as f_j[2a+1] leaves the FIR. The words are built from f_j[2a+1] and the four
samples before it, held in a short delay line that is cleared at the start of
each order.

While ``busy`` is low, ``bread_ce`` and ``bread_addr`` go straight to all
eight macros, so the read data appears on ``bread_data`` two cycles later.
A read while ``busy`` is high is ignored and its data is undefined.

Pass schedule
-------------

The FIR filters one stream at a time, in this order: the observation (into
the target), then b_0 to b_3. The interpolator runs four times over the
reference, once for each order, and the base-term pipeline keeps only the
order of the current run. Its first run is started so that b_0[0] reaches the
FIR in the cycle after y[511]. Each run reads 514 pairs of reference samples
for its 512 outputs, so the FIR sees a gap of two cycles between orders and
none elsewhere.

Cycle 0 is the cycle in which ``start`` is high. Cycle numbers below are when
a signal is high at the port.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycles
   * - ``busy`` high
     - 1 to 2577
   * - observation read of word a (``obs_ce`` high, ``obs_we`` low)
     - 2a + 2, for a = 0 to 255
   * - target write of word a (``obs_ce`` and ``obs_we`` high)
     - 2a + 13, for a = 0 to 255
   * - reference reads, run j
     - 487 + 514 j to 1000 + 514 j, on the cycles whose pair starts a word
   * - basis write of order j, word a (macros 2j and 2j+1)
     - 525 + 514 j + 2a
   * - ``done`` high
     - 2578

Observation reads fall on even cycles and target writes on odd cycles, so the
single port never sees both at once. A target word is written eleven cycles
after its own word was read and is never read again in the pass. Because the target replaces the observation in place, a second pass on
the same capture filters the target again.

Run j reads the reference word that holds its first pair, then one word for
every two pairs. A word outside 0 to 255 is not read and gives zeros. The
interpolator is started in cycle 485. Its first sample leaves it 19 cycles
later, the base terms take 12 cycles and the FIR 7, and a finished word
reaches the macro pins one cycle after its last sample leaves the FIR.

Pipelining
----------

Every product is formed by a radix-4 Booth multiplier. Its first stage
selects the partial products and compresses them, with any rounding constant
and addend, into a carry-save form of two rows, or of three rows where nine
or more rows enter. The second stage takes a third row through one more
level of full adders and adds the last two. The rows carry no sign
extension. Each row's sign bit is inverted, and the constant that this
leaves is placed in the free top bits of the second row, so the high columns
hold no repeated sign bits. The recoded digits of mu, of the FIR taps and of the
weights are registered inside each multiplier in two copies, one for each
half of its rows, so that no digit register drives more than about twenty
select gates. The dynamic operands are recoded in the stage before the multiplier.
Where a multiplicand would drive more than about ten rows (the power u and
its square, the weighted sample, the FIR's pre-added pairs and the divider's
input), its register is duplicated and each copy drives half of the rows.

The sub-filters take two cycles. The first compresses the six shifted
samples of each coefficient and a constant row into carry-save form, and the
second adds the two rows. Each row holds a sample with its sign bit
inverted, or, where the sample is subtracted, with all its other bits
inverted, so the rows need no sign extension. The constant row is the sum of the corrections that
this leaves, modulo 2^20: 0xC0004 for a3, 0xA0006 for a2 and for a1.

The Horner additions ride in the multipliers as addends, so each Horner step
takes two cycles. The division by six compresses twelve rows and is split
after three compressor levels, so it takes three cycles. The two squares of
the power stay in carry-save form and are added, with the rounding constant,
in one compressor ahead of a single carry-propagate adder. The FIR's four
products also stay in carry-save form. Their twelve rows and the rounding
constant are added in one tree that is registered after three levels, and
the last two levels, the carry-propagate adder and the clamp take a cycle
each. The FIR keeps its latency of seven cycles, because the target writes
must stay on odd cycles, so the pass schedule above is unchanged. No stage
holds more than one carry-propagate adder of up to 38 bits.

Reset and clock gating
----------------------

``rst_n`` ends a pass at once. ``busy`` and every request port go low, and no
``done`` follows. The store, the target and the pipeline registers keep
whatever they held, and the next pass overwrites all of them. The datapath
registers have no reset. They are cleared by the stream starts, which load
zeros for the samples before n = 0.

The store's address and enables are selected by four copies of ``busy``,
one for each pair of macros, because ``busy`` alone would drive about eighty
pins.

The basis unit's datapath runs on a clock gate (``u_basis_gate``) that is
enabled while ``busy`` is high. The interpolator has its own gate
(``u_fdelay.u_gate``), enabled from its start until its last sample has left
the pipeline, cycles 485 to 2557. The basis store macros, the port registers'
controls and the pass counters run on the ungated clock.
