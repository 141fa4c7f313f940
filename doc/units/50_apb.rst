APB bridge and register block
=============================

``dpd_apb`` joins the APB3 slave, ``dpd_apb_bridge`` in ``pclk``, to the
register block, ``dpd_regs`` in ``core_clk``. The bridge answers ``ID`` by
itself and passes every other access to the core as a toggle with held
address, data and direction. The register block executes it and answers
with a toggle and held read data and error. The register map and the
outcome of each access are given in *Ports and registers*, and this section covers
how the two halves meet, cross and reset.

Bridge
------

The bridge opens a transfer in its setup phase. It decodes ``paddr[11:2]``
and then does one of three things:

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Wait states
   * - ``ID`` (word 0)
     - answers from a constant, a write is ignored
     - 0
   * - core seen in reset
     - answers with ``pslverr``
     - 0
   * - any other word
     - loads ``req_addr``, ``req_write`` and ``req_wdata``, inverts
       ``req_toggle`` and waits for the answer
     - 3

The answer is taken when the synchronized ``ack_toggle`` changes while a
request is pending. ``prdata`` and ``pslverr`` are loaded from the held
``ack_rdata`` and ``ack_err``, and ``pready`` rises for one access-phase
cycle. If the core is seen in reset while a request is pending, the bridge
ends it with ``pslverr`` and ``prdata`` = 0 instead. ``pready``, ``pslverr``,
``prdata`` and ``irq`` are registers.

An APB master that leaves reset with ``presetn`` can start a transfer while
the bridge is still held in reset. The bridge's reset passes two
synchronizer stages and two retime flops, so its first edge out of reset
is the fifth ``pclk`` edge after ``presetn`` rises (R). To keep such a
transfer, the bridge also opens a transfer in the access phase when it
missed the setup phase. It opens it at R, with one more wait state for each
edge between the setup phase and R.

A master that is not reset with ``presetn`` holds its transfer across the
reset, and the bridge must then not open it a second time. The register
``held`` marks a transfer from the edge after its request until the master
leaves the access phase (``held`` = ``pending`` or ``held`` and
``penable``). It has no reset, because the APB reset must leave it, and
every transfer clears it in its setup phase, the first after power-up
included. An access phase that finds ``held`` set (``replay``) opens no
transfer. If nothing is pending and ``pready`` is low, which happens only
after an APB reset has cleared a pending request, the bridge answers it at
once with ``pslverr`` and leaves ``prdata`` at its reset value of 0. The
interface's section *APB reset during a transfer* gives the outcome for
each edge of the reset.

The bridge's registers, all in ``pclk``:

.. list-table::
   :header-rows: 1

   * - Register
     - APB reset
     - Loaded
   * - ``pending``
     - cleared
     - set at ``setup`` for a core word out of the APB reset while the core
       is up. Cleared by the answer or when the core is seen in reset.
   * - ``held``
     - none
     - ``pending`` or (``held`` and ``penable``) at every edge
   * - ``pready``, ``pslverr``, ``prdata``
     - cleared
     - with the answer, ``pready`` for one access-phase cycle. A replayed
       access sets ``pready`` and ``pslverr`` and leaves ``prdata``.
   * - ``req_toggle``
     - none
     - inverted at ``setup`` for a core word out of the APB reset. Held at
       zero while the core is seen in reset.
   * - ``req_addr``, ``req_write``, ``req_wdata``
     - none
     - from ``paddr[11:2]``, ``pwrite`` and ``pwdata`` at every
       ``setup``
   * - ``ack_seen``
     - none
     - the synchronized ``ack_toggle`` at every edge
   * - ``irq``
     - cleared
     - the synchronized ``irq_level`` while the core is up

``setup`` is high in every cycle with ``psel`` high and ``pending``,
``pready`` and ``replay`` low, the APB reset included, and ``replay`` is
``held`` and ``penable``. A cycle with ``psel`` and ``replay`` high and
``pending`` and ``pready`` low is a replayed access.

Register block
--------------

The register block accepts a request when the synchronized ``req_toggle``
differs from its own copy and no command is running. It loads the held
request into its own registers at that edge and executes it in the next
cycle. Every register except the microcode and coefficient data answers in
that cycle. The other accesses go out as a one-cycle request:

.. list-table::
   :header-rows: 1

   * - Access
     - Port
     - Answer
   * - ``UC_DATA_LO`` read, ``UC_DATA_HI`` write
     - ``uc_req`` to the sequencer, with ``uc_addr`` = ``UC_ADDR``
     - ``uc_ack`` within eight cycles, ``uc_err`` while busy
   * - ``COEF_Q(k)`` and ``COEF_I(k)`` reads, ``COEF_I(k)`` write
     - ``coef_req`` to the solve unit, ``coef_index`` = k
     - ``coef_ack`` within four cycles

The register block judges "busy" as the sequencer's ``busy`` or a ``start``
pulse that it has just sent, and refuses the writes that the map marks. It
sends no write to the solve unit while busy, so the solve unit's
``coef_err`` is a second guard only. ``UC_ADDR`` steps after a
``UC_DATA_HI`` write that the sequencer took without ``uc_err``, and after
every ``UC_DATA_HI`` read that is not refused.

``start`` is a one-cycle pulse with ``path`` held in the ``CTRL.PATH``
register. The configuration registers (``CAP_START``, ``BULK_DELAY``,
``DAMPING``, ``FIR_H0`` to ``FIR_H3``) drive the capture, solve and basis
units directly. ``PEAK`` reads the solve unit's ``delay_int`` and
``delay_frac``.

The interrupt sources are the sequencer's ``done`` (and ``link_error`` with
it), the deskew's ``lane_fault`` and the 16 lane events that set
``LANE_ERR``. The lane receivers give a pulse for each CRC failure, lock
loss and missing end-of-multiblock pattern. The top level adds a lap error
for a lane that is out of reset and aligned while the deskew runs but has
``rd_avail`` or ``rd_lap_ok`` low. ``irq_level`` is registered in
``core_clk`` and crosses to ``pclk`` as a level.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Receiver
     - Bound
   * - ``req_toggle``
     - ``pclk`` to ``core_clk``
     - three-stage ``dpd_sync``
     - 1,000 ps
   * - ``req_addr``, ``req_write``, ``req_wdata``
     - ``pclk`` to ``core_clk``
     - held, loaded on the accepted toggle
     - 1,000 ps
   * - APB reset status (``pclk`` synchronizer output)
     - ``pclk`` to ``core_clk``
     - three-stage ``dpd_sync``
     - 1,000 ps
   * - ``ack_toggle``, ``irq_level``, core reset status
     - ``core_clk`` to ``pclk``
     - two-stage ``dpd_sync`` each
     - 1,000 ps
   * - ``ack_rdata``, ``ack_err``
     - ``core_clk`` to ``pclk``
     - held, loaded on the answer
     - 1,000 ps

The held request is launched at the ``pclk`` edge that inverts the toggle.
The register block loads it at the fourth ``core_clk`` edge after the one
at which the first synchronizer stage caught the toggle, which is at least
three core periods (2,034 ps) after the launch. The held answer is
launched with ``ack_toggle`` and loaded two ``pclk`` edges after the edge
that caught the toggle, at least 20 ns after the launch. One bound of
1,000 ps in each direction covers every APB crossing: it leaves more than
a core period before the held request is loaded, and keeps each toggle's
bits well inside one core cycle of each other.

Resets
------

The two halves follow one rule on each toggle: while the receiver is in
reset, or sees the sender in reset, its copy of the toggle follows the
synchronized toggle, so a toggle from before the reset counts as seen and
is never executed or taken as an answer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Bridge
     - Register block
   * - ``core_rst_n``
     - sees it two ``pclk`` edges later. From then on it answers every new
       access and the pending one with ``pslverr``, and holds
       ``req_toggle`` at zero.
     - returns every register to its reset value, drops a running command
       without an answer, and follows ``req_toggle``. ``ack_toggle`` keeps
       its level, so no false answer is sent.
   * - ``presetn``
     - clears its state and ``pready``. ``req_toggle`` and ``held`` keep
       their levels, so no false request is sent and a held transfer is not
       sent again.
     - sees it three ``core_clk`` edges later and follows ``req_toggle``
       from then on. A command already accepted runs to its end, and its
       answer finds nothing pending. ``ack_toggle`` is cleared to zero.

Each toggle is cleared only by the reset of the other side, so that it
changes while its receiver is still absorbing changes, and it has a known
level after power-up, when both resets are asserted.

The minimum lengths in the plan follow from these crossings, counted from
the synchronized resets, which fall two edges after their inputs. A core
reset must outlast the cleared ``req_toggle``. The bridge sees the core in
reset within two ``pclk`` edges, and the cleared toggle leaves it at the
third, at most 31 ns after the core's synchronized reset fell. It passes the
core's three stages within 1 ns and five core cycles, so the register block
has taken its new level before its own reset ends. An APB reset must keep
the bridge from opening an access until the cleared ``ack_toggle``, or the
answer of a command still running, has reached ``ack_seen``, which takes two
``pclk`` edges after the bridge's synchronized reset falls. When the APB
reset ends, the register block stops following ``req_toggle`` about three
core cycles later, well before the first new toggle, which comes at least
one ``pclk`` cycle after the bridge leaves reset. This relies on
``core_clk`` being more than four times as fast as ``pclk``.

A microcode write is the one access whose effect outlives a core reset. If
the core reset starts after the sequencer has written the word but before
the answer reaches the bridge, the access ends with ``pslverr`` although
the store holds the new word.

Tests
-----

The unit testbenches in ``tests/unit/top`` cover the register block and the
bridge (``apb_tb``: every register, the busy rules, microcode and
coefficient access, a core reset swept over 120 points of a transfer, a
microcode write pending across a core reset, an APB reset swept over 60
points, an access in the first cycle after each reset and both resets
together at the minimum length), the capture unit (``capture_tb``) and the
assembled top (``top_tb``). ``make -C tests/unit/top`` runs them in
Verilator and in the four-state simulator. The held-transfer rule is tested
by the top-level testbench's listed run ``apb_replay +master_holds``
(``tb/runs.txt``) and by ``make apb-order``, which runs the bridge and the
register block with the request toggle delayed against the APB reset
status in both orders.
