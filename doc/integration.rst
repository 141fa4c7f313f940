Integration notes
=================

``fecht_dpd`` is one flat ASAP7 block with 15 SRAM macros inside. The 8T8R
chip places four of them, one per pair of transmit paths. This page says
what you must provide around the block and how you bring it up. The ports
and registers are specified in :doc:`interface`, and the clocks, resets and
data formats in :doc:`plan`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Frequency
     - Edge
   * - ``core_clk``
     - clock generator, the clock of the actuator
     - 1474.56 MHz
     - south, at the south-west corner
   * - ``lane0_clk`` to ``lane3_clk``
     - recovered word clock of each SerDes lane
     - 368.64 MHz
     - east, next to the lane's data pins
   * - ``pclk``
     - APB clock
     - 100 MHz
     - north

The six clocks are treated as asynchronous. The lane clocks must run at
exactly a quarter of ``core_clk`` on average (the converter and the chip
share a reference), because the elastic buffers absorb phase and skew but
no frequency offset. The block builds its own clock trees, and ``core_clk``
is balanced for 380 ps insertion from its pin, which you should match in
the actuator that drives ``ref_data`` and takes ``coef_*``. The register
handshake assumes that ``core_clk`` runs more than four times as fast as
``pclk``.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released inside the block by a synchronizer of that domain. Assert all
five together at power-up, with every clock running, for at least 40 ns
(``core_rst_n``, ``presetn``) and 12 lane cycles (``laneN_rst_n``). After
that you can reset any domain alone, for example a lane whose CDR lost
lock, and the specification says what the other domains see.

Lanes and release
-----------------

Lanes 0 and 1 carry path 0 and lanes 2 and 3 path 1, lane 0 northmost.
Each lane's data, header and valid are launched on its own word clock and
may arrive up to 950 ps after it. The lanes lock and align by themselves
after reset. ``STATUS.ALIGNED`` shows which lanes are aligned.

``release_pulse`` is the chip's common release pulse, one ``core_clk``
cycle high. It must come at a fixed phase of the transmitter's multiblock,
inside the release window that *Lane receivers, elastic buffers and
deskew* derives, so that the latency
from the lanes to the capture is the same after every reset. The first
pulse after all four lanes have aligned starts the deskew, and the
capture of each iteration waits for the next pulse after its start. You
should therefore send the pulse periodically, once per multiblock or a
multiple of it.

Reference and coefficients
--------------------------

``ref_data`` and ``ref_valid`` come from the actuator in ``core_clk`` with
an input delay of up to 300 ps, and the block registers them next to the
pins. ``ref_valid`` must stay high during every capture's reference window.
``coef_valid``, ``coef_addr`` and ``coef_data`` leave from registers next to
the pins, and ``coef_ready`` is taken only by those registers. You can hold
``coef_ready`` low for as long as the actuator needs, and the iteration
waits.

Bringing up an iteration
------------------------

1. Release the resets and wait until ``STATUS.ALIGNED`` reads 0xF.
2. Load the microcode with ``UC_ADDR`` = 0 and pairs of ``UC_DATA_LO`` and
   ``UC_DATA_HI`` writes (*Iteration engine* gives the default program).
3. Write ``CAP_START``, ``BULK_DELAY``, ``DAMPING`` and ``FIR_H0`` to
   ``FIR_H3``, and set ``IRQ_ENABLE``.
4. Send release pulses. ``STATUS.RUNNING`` rises after the first one.
5. Write ``CTRL`` with ``START`` and the path. ``STATUS.BUSY`` is high until
   the iteration ends.
6. On ``irq`` read ``IRQ_STATUS``. ``DONE`` with ``LINK_ERROR`` means that the
   capture saw a link error and no coefficients were sent. Clear the bits
   by writing them back.

The present coefficients start at zero after a core reset. You can read
them, or write a starting set while the block is idle, through
``COEF_Q(k)`` and ``COEF_I(k)``.

Test
----

``scan_en`` selects shift mode, in which every clock pin is driven at
100 MHz. ``scan_in[15:0]`` and ``scan_out[15:0]`` carry 16 chains, each in
one clock domain. ``scan_out`` is tied low in the RTL and driven only in the
stitched netlist, so a simulation of the RTL shows zeros there.

Views
-----

The Makefile builds the views that you need for the chip: GDS, LEF,
Liberty at the slow and fast corners, the netlist, SPEF and the SDC of
each mode (``func`` and ``shift``). The SRAM macros have a typical Liberty
view only, so every timing figure that rests on them is an estimate. The
SDC bounds every crossing inside the block with a maximum delay, and the
specification derives each bound.
