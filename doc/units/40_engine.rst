Iteration engine
================

The iteration engine computes one damped Gauss-Newton step for one transmit
path. It is made of three units. The MAC array (``dpd_mac_array``) holds
``LANES`` complex multiply-accumulate lanes (``dpd_mac_lane``) behind one
registered operand broadcast. The sequencer (``dpd_sequencer``) runs the
microcode, drives the capture unit, the basis unit and the lanes, and moves
finished sums out of the lanes. The solve unit (``dpd_solve``) finds the
correlation peak, keeps the Gram matrix and the Cholesky factor in two
256x64 stores, solves the damped normal equations, and holds the present
coefficients of both paths and the coefficient port.

An iteration is started by ``start`` with ``path`` held, and ends with a
one-cycle ``done``. The path named at the start is the only one read or
changed. The reference model is ``model/engine.py``, and its function
``iterate`` gives every intermediate value named below bit for bit.

Every sum, product and rounding below is on two's complement integers. A
sample is Q1.15 (16-bit I above 16-bit Q). "Round" means add half of the
dropped weight and shift right arithmetically (round half up). "Saturate to
n bits" clamps to the n-bit two's complement range.

MAC lanes
---------

A lane multiplies two complex 16-bit operands A and B, either of which can be
conjugated, and adds the product into one of two 48-bit complex
accumulators. Four real 16x16 products are formed in radix-4 Booth trees and
left in carry-save form. The accumulate step (clear select, 3:2 compressor
and one 48-bit carry-propagate adder) closes in one core cycle, so a lane
takes a new product every cycle. The assertions ``product_in_carry_save`` and
``accumulate_one_cycle`` in ``dpd_mac_lane`` check the product and the
one-cycle accumulate in simulation.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Stage
     - Register
     - Work
   * - B
     - broadcast (in the array)
     - operand words, taps and control from the sequencer or solve
   * - S
     - operand select
     - A and B chosen by the lane's configuration, B Booth-encoded with the
       conjugate signs applied, one copy of A and two of the digits for each
       product
   * - M1
     - partial products
     - four products ``ar*br``, ``ai*bi``, ``ar*bi``, ``ai*br``, three
       vectors each
   * - M2
     - carry-save product
     - real and imaginary parts, two vectors each
   * - ACC
     - accumulator
     - ``acc = (clear ? 0 : acc) + product``

A product whose control word enters the broadcast register at the end of
cycle t is in its accumulator from cycle t+5. The accumulator keeps its value
until the next product addressed to it. Each lane has its own clock gate,
enabled while a product is on its way through the lane or during reset.
Each accumulator has a further gate, enabled only in the cycle in which it
loads, in place of a load enable, so the accumulate loop holds no hold
multiplexer. The clear select is registered in eight copies, one for each
12 bits of each part.

A lane is configured by a 14-bit word, written while the lane is idle. A
lane whose ``active`` bit is clear ignores the broadcast.

.. list-table:: Lane configuration word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13
     - ``active``
     - the lane takes products
   * - 12:8
     - ``a_sel``
     - 0 to 15: term field; 16: observation sample; 17: solve operand A
   * - 7
     - ``a_step``
     - A takes field {``a_sel[3]``, step} instead of ``a_sel``
   * - 6:2
     - ``b_sel``
     - 0 to 15: term field; 16: observation sample; 17: solve operand B;
       18: tap k; 19: tap k+1
   * - 1
     - ``conj_a``
     - conjugate A
   * - 0
     - ``conj_b``
     - conjugate B

Operand broadcast
~~~~~~~~~~~~~~~~~

The broadcast register holds the following, all registered once and then
selected in each lane's own S register.

* 16 term fields of 32 bits. Normally field f is term f of sample 2a+``half``
  of the basis word a that was read. In split mode (residual pass) field f,
  for f below 8, is term 8g+f of sample 2a, and field 8+f is the same term of
  sample 2a+1, where g is bit 3 of the step.
* The observation sample 2a+``half`` of the observation word a.
* The reference taps, a shift register of ``LANES`` + 3 samples. With
  ``shift`` it moves by two samples a cycle; with ``ref_load`` as well, the
  reference word read (four samples, earliest first) fills taps
  ``LANES`` - 1 to ``LANES`` + 2. Lane k sees taps k and k+1.
* Solve operands A (lane 0 gets ``sop_a0``, lane 1 ``sop_a1``, the others
  ``sop_a0``) and B (``sop_b``, common).

One accumulator is read at a time: ``rd_re`` and ``rd_im`` show lane
``rd_lane``, accumulator ``rd_acc``, two cycles after the select.

Microcode
---------

The microcode store (``fakeram7_128x64`` behind ``dpd_sram_128x64``) holds up
to 128 instructions of 64 bits. The sequencer fetches from address 0 after a
start and runs one instruction after the other; every instruction waits for
its pass to end. The store is written and read over the register block's
microcode port only while the sequencer is idle. An access while an iteration
runs is answered with ``uc_err`` and changes nothing. A write is acknowledged
one cycle after ``uc_req``, a read three cycles after, with the word on
``uc_rdata``.

.. list-table:: Instruction word
   :header-rows: 1

   * - Bits
     - Field
     - Used by
   * - 63:60
     - opcode
     - all
   * - 47:40
     - last entry (0 to 151)
     - ``GRAM``
   * - 39:32
     - first entry, 0 or at least 136
     - ``GRAM``
   * - 23:16
     - first word
     - ``RESID``, ``GRAM``
   * - 12:8
     - first lag
     - ``CORR``
   * - 7:0
     - last word (``RESID``, ``GRAM``), or last lag in bits 4:0 (``CORR``)
     - ``CORR``, ``RESID``, ``GRAM``

The first lag, word and entry must not exceed the last.

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 0
     - ``END``
     - end the iteration (codes 10 to 15 do the same)
   * - 1
     - ``CAPTURE``
     - pulse ``cap_arm`` and wait for ``cap_done``
   * - 2
     - ``CORR``
     - correlation passes from the first to the last lag
   * - 3
     - ``PEAK``
     - peak fit in solve
   * - 4
     - ``BASIS``
     - start the basis unit and wait for its ``done``
   * - 5
     - ``RESID``
     - residual over the word range
   * - 6
     - ``GRAM``
     - Gram and gradient entries over the word range
   * - 7
     - ``FACTOR``
     - damping, factor, substitutions and candidate set in solve
   * - 8
     - ``LINKWAIT``
     - wait until the capture's link status has closed
   * - 9
     - ``SEND``
     - send and commit the candidate set, or discard it after a link error

The default program is written by ``model/ucode.py`` into
``tests/cases/ucode.hex``. It serves every ``LANES`` from 6 to 8, because the
sequencer forms the lane passes itself.

.. list-table:: Default program
   :header-rows: 1

   * - Address
     - Word
     - Instruction
   * - 0
     - ``1000000000000000``
     - ``CAPTURE``
   * - 1
     - ``200000000000001f``
     - ``CORR`` lags 0 to 31
   * - 2
     - ``3000000000000000``
     - ``PEAK``
   * - 3
     - ``4000000000000000``
     - ``BASIS``
   * - 4
     - ``50000000000800f7``
     - ``RESID`` words 8 to 247
   * - 5
     - ``60009700000800f7``
     - ``GRAM`` entries 0 to 151, words 8 to 247
   * - 6
     - ``7000000000000000``
     - ``FACTOR``
   * - 7
     - ``8000000000000000``
     - ``LINKWAIT``
   * - 8
     - ``9000000000000000``
     - ``SEND``
   * - 9
     - ``0000000000000000``
     - ``END``

Passes
------

Capture
~~~~~~~

``CAPTURE`` pulses ``cap_arm`` with ``it_path`` set to the started path, and
waits for ``cap_done``. The capture unit owns its SRAMs until then.

Coarse correlation
~~~~~~~~~~~~~~~~~~

For lag l from 0 to 31 the engine forms

  C(l) = sum over n = 0 to 495 of y[n] * conj(r[2n + l])

from the captured observation y and reference r. The largest reference index
used is 1021. A pass computes ``LANES`` consecutive lags, lane k taking lag
l0 + k; passes start at the first lag and step by ``LANES``, and lanes beyond
the last lag stay inactive. Each pass reads the observation word by word and
streams the reference through the taps.

The taps are aligned to the lag base l0 by three numbers. Let
s = l0 + ``LANES`` - 1. The tap offset o is the parity of s, so lanes take
tap k + o. The first product comes p = 4 cycles after the first reference
word if s - o - 8 is a multiple of 4, else p = 5, and the first reference
word read is w0 = (s - o - 8 - 2(p - 4)) / 4, taken modulo 256 (a word read
from below the window only fills taps that are shifted out unused). Words
w0, w0 + 1, ... are then read every second cycle.

C(l) is stored in the gram store at word 224 + l as two 32-bit parts, real
part in bits 63:32, each the accumulator rounded by 9 bits and saturated to
32 bits.

Peak fit
~~~~~~~~

The magnitude of a stored value is max(|re|, |im|) + floor(min(|re|,
|im|) / 2). The peak lag L is the lag from 1 to 30 with the largest
magnitude; the lowest such lag wins a tie. With a, b and c the magnitudes at
L - 1, L and L + 1, num = c - a and den = 2b - a - c, the offset q in 1/256
of a lag is

* 0 if num = 0,
* 128 if |num| >= den,
* otherwise floor((256|num| + den) / (2 den)),

taken with the sign of num. The delay D = 256 L + q is split into
``delay_int`` = D / 256 (0 to 30) and ``delay_frac`` = D mod 256. These drive
the basis unit and are shown to the register block as ``peak_lag`` and
``peak_frac``. They keep their values until the next peak fit.

Align and basis
~~~~~~~~~~~~~~~

``BASIS`` starts the basis unit and waits for its ``done`` (2,578 cycles, see
the interpolator and basis unit section). While it runs, its requests to the
path's SRAMs pass through the sequencer to the capture unit's iteration port
unchanged. Afterwards the observation SRAM holds the filtered target t[n], and
the basis store the 16 terms phi_i[n].

Residual
~~~~~~~~

The present coefficients w_i of the path (Q3.15) are brought to 16 bits by a
common shift k: k = 0 if every part lies in [-2^15, 2^15), else k = 1 if every
part lies in [-2^16, 2^16), else k = 2. The lane operand is w_i shifted right
arithmetically by k. For every sample n in the sum range 16 to 495 (words 8
to 247)

  S[n] = sum over i of phi_i[n] * (w_i >> k)

  e[n] = round((t[n] * 2^15 - S[n] * 2^k) / 2^15), saturated to 16 bits,

per part, and e[n] replaces t[n] in the observation SRAM. Samples outside
the sum range keep t[n]. Lane 0 forms S[2a] and lane 1 S[2a+1] from the split
broadcast, 16 cycles a word, alternating between the two accumulators word
by word.

Gram and gradient
~~~~~~~~~~~~~~~~~

Over the sum range n = 16 to 495 (480 samples) the engine forms

  G[i][j] = sum of conj(phi_i[n]) * phi_j[n] for i <= j (136 entries)

  g[i] = sum of conj(phi_i[n]) * e[n] (16 entries).

Entry numbers run row by row through the upper triangle, entry(i, j) =
16i - i(i-1)/2 + j - i, and the gradient follows as entries 136 to 151. A job
gives ``LANES`` consecutive entries to the lanes and runs the whole sum range,
two cycles a word. Every entry is stored at its own number in the gram store,
rounded by 9 bits and saturated to 32 bits a part, like C(l). The bound of
480 products of at most 2^31 keeps each sum below 2^40, so no sum saturates.

Factor and solve
~~~~~~~~~~~~~~~~

The Gram matrix and the gradient share one block exponent s. With D the
largest stored diagonal real part, s is the even number, at least -16, that
puts D / 2^s in [2^26, 2^28); s = -16 when D is 0. The block values are

* A[i][j] = G[i][j] / 2^s, with A[j][i] = conj(A[i][j]),
* b[i] = g[i] / 2^s, saturated to 34 bits,

where division by 2^s is a rounded right shift for s > 0 and a left shift
otherwise. The damping register (16-bit unsigned) gives
lambda = ``damping`` * 2^12 in the same units, added to every pivot, so the
damping relative to the largest diagonal lies between ``damping`` * 2^-16 and
``damping`` * 2^-14.

The factor L is formed column by column (j = 0 to 15). Its entries below the
diagonal are 16-bit complex, and each column keeps a reciprocal square root
r_j = rho_j * 2^-(22 + q_j) in place of its diagonal.

* Pivot: d = A[j][j] + lambda - sum over k < j of |L[j][k]|^2, clamped to
  [2^14, 2^30 - 1].
* Reciprocal square root: q = floor((bits(d) - 15) / 2) and m = d / 4^q
  (truncated, 2^14 <= m < 2^16). The seed y0 = T[m / 2^9] with
  T[i] = min(32767, floor((isqrt(floor(2^40 / (2i + 1))) + 2) / 4)) for i =
  32 to 127. One Newton step follows:
  p1 = y0*y0 >> 15, p2 = (m >> 1) * p1, t = (3 * 2^28 - p2) >> 15,
  rho = min(32767, y0*t >> 14).
* Off-diagonal: L[i][j] = scale(A[i][j] - sum over k < j of
  L[i][k] * conj(L[j][k]), j), saturated to 16 bits a part, for i > j.

``scale(v, j)`` forms the product of v with r_j through a 15-bit mantissa:
h is the smallest shift for which both parts of v >> h lie in [-2^14, 2^14),
sigma = v >> h, and each part of sigma * rho_j is shifted by
e = h - 22 - q_j (left for e >= 0, rounded right otherwise).

The forward substitution gives z (units of 2^-8), and the back substitution
the step x (units of 2^-24), both saturated to 31 bits a part:

  z_i = scale(b_i * 2^8 - sum over k < i of L[i][k] * z_k, i)

  x_i = scale(z_i * 2^16 - sum over k > i of conj(L[k][i]) * x_k, i)

The sums with z and x are exact: lane 0 multiplies the high part
(value >> 15) and lane 1 the low 15 bits of each 31-bit operand, and solve
adds the two accumulators as hi * 2^15 + lo. The candidate coefficients are

  w'_i = w_i + round(x_i / 2^9), saturated to 18 bits a part.

The products of the factor and of both substitutions run on lanes 0 and 1,
which solve configures and feeds directly; the other lanes are switched off
for the pass. Solve's own two-stage 16x16 multiplier forms the scaling and
the Newton products. It registers A and the Booth digits of B, the digits in
two copies, keeps three rows in carry-save form after the first stage, and
joins and adds them in the second.

Link wait, send and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

``LINKWAIT`` waits until ``link_closed`` and records ``link_error`` of the
capture. ``SEND`` then does one of two things. A ``START`` clears the
recorded status, so a ``SEND`` with no ``LINKWAIT`` before it in the
iteration sends, and the iteration ends without a link error.

* Link closed clean: the 16 candidates are sent in term order on the
  coefficient port, ``coef_addr`` = {path, term}. ``coef_valid`` rises with
  ``coef_data`` and both hold until a cycle with ``coef_ready`` high. When
  the last of the 16 has been transferred at the pins, the candidates are
  copied into the present set of the path (20 cycles).
* Link closed with an error: nothing is sent and the candidates are
  dropped. The present set stays as it was.

The candidates live in the factor store, which no reset clears. An
iteration without a solve pass therefore sends what the last solve pass
left, which is undefined before the first solve pass after power-up.

The iteration's ``link_error`` output shows the recorded status from
``done`` on. ``coef_valid`` is low during and after a core reset. If
``coef_ready`` never rises the iteration does not end; a core reset ends it.

Stores
------

.. list-table:: Gram store (``u_solve.u_gram``)
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 135
     - G entries, {re[31:0], im[31:0]}
   * - 136 to 151
     - gradient g
   * - 152 to 167
     - row j of L during column j, {re[15:0], im[15:0]} in bits 31:0
   * - 168 to 183
     - z, 32-bit parts
   * - 184 to 199
     - step x, 32-bit parts
   * - 224 to 255
     - C(0) to C(31)

.. list-table:: Factor store (``u_solve.u_factor``)
   :header-rows: 1

   * - Words
     - Contents
   * - i(i-1)/2 + k
     - L[i][k] for i > k, {re[15:0], im[15:0]} in bits 31:0
   * - 128 + j
     - {q_j in bits 18:16, rho_j in bits 15:0}
   * - 144 + i
     - candidate w'_i, {re[17:0], im[17:0]} in bits 35:0

Register block interface
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``start``, ``path``
     - accepted only while ``busy`` is low
   * - ``busy``
     - from the cycle after ``start`` to the cycle of ``done``
   * - ``iter_cycles``
     - cycles from the ``start`` pulse to the ``done`` pulse of the last
       iteration (``start`` in cycle 0, ``done`` in cycle N gives N),
       saturating at 65,535
   * - ``link_error``
     - link status of the last iteration's capture
   * - ``peak_lag``, ``peak_frac``
     - ``delay_int`` and ``delay_frac`` of the last peak fit
   * - ``coef_req``
     - present-set access; ``coef_ack`` two cycles later, with
       ``coef_rdata`` for a read. A write while ``busy`` is refused with
       ``coef_err``. Reads are always answered; during the last 20 cycles of
       an iteration that commits, a read may find part of the new set.
   * - ``damping``
     - read during ``FACTOR``

The present coefficients of both paths (32 x 36 bits) reset to zero.

Solve, its two stores and the present set run on a clock gate of their own
(``u_solve.u_clock_gate``, test enable on ``scan_en``). It is enabled during
reset, while ``busy`` is high or solve is not idle, for the ``done`` pulse,
while a store from the sequencer is on its way, and for the three cycles of a
present-set access, so that you can read the present set at any time.

Cycle counts
------------

.. list-table:: Cycles of the passes, measured in the engine unit test
   :header-rows: 1

   * - Pass
     - Cycles
     - LANES = 6
     - LANES = 8
   * - ``CORR``
     - per pass ``LANES`` + p + 501
     - 3,089
     - 2,076
   * - ``PEAK``
     - 58
     - 58
     - 58
   * - ``BASIS``
     - 2,578 and the fetch
     - 2,583
     - 2,583
   * - ``RESID``
     - 16 a word, 240 words
     - 3,866
     - 3,868
   * - ``GRAM``
     - per job ``LANES`` + 486, ceil(152 / ``LANES``) jobs
     - 12,786
     - 9,387
   * - ``FACTOR``
     - about 20 + k a factor or substitution entry with k products,
       28 + k a pivot, and the column copies
     - 4,595
     - 4,601
   * - ``SEND``
     - at least four a coefficient, the wait until the last one has left
       the pins, and the commit (measured with ``coef_ready`` high two
       cycles in three)
     - 99
     - 105

Each instruction adds four cycles of fetch. With a capture of 26 cycles the
unit test gives 27,112 cycles at ``LANES`` = 6, 24,670 at 7 and 22,714 at 8.
In the chip the capture adds its reference window (512 cycles),
``CAP_START``, the observation delay and the wait for a release pulse, and
the link wait adds whatever of the link status is still open. The testbench
therefore measures the iteration from ``ITER_CYCLES``; the model does not
predict it.

Verification
------------

``tests/unit/engine/run_engine.py`` builds and runs the unit tests in Verilator.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``mac_lane_tb``
     - random operands, selects, conjugates, clears and both accumulators
       against a behavioural sum; the lane's assertions
   * - ``engine_tb``
     - a full iteration from the default microcode with the basis unit, a
       stand-in capture and vectors from ``tests/unit/engine/make_vectors.py``:
       delay, every residual sample, every coefficient sent, the present set
       after the commit, and the discard after a link error, for ``LANES`` =
       6, 7 and 8
