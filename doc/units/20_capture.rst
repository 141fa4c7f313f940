Capture and link status
=======================

The capture unit (``dpd_capture``) records one window of the reference and
one of the observation for both paths at once, and keeps the link status of
that capture until every lane has checked the CRC of the last observation
word. It holds the four capture stores, which the sequencer reads and writes
through the iteration port once the capture is over.

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Contents
   * - ``u_obs0_sram``, ``u_obs1_sram``
     - ``dpd_sram_256x64``
     - observation of path 0 and path 1, two samples a word
   * - ``u_ref0_sram``, ``u_ref1_sram``
     - ``dpd_sram_256x128``
     - reference of path 0 and path 1, four samples a word

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``test_en``
     - in
     - 1 each
     - ``core_clk``, its synchronized reset, ``scan_en`` for the clock gate
   * - ``cap_start``, ``bulk_delay``
     - in
     - 16 each
     - C and B from the register block, stable while the sequencer is busy
   * - ``cap_arm``
     - in
     - 1
     - pulse from the sequencer, starts a capture
   * - ``cap_done``
     - out
     - 1
     - pulse, both windows are written
   * - ``link_closed``, ``link_error``
     - out
     - 1 each
     - the link status is closed, and closed with an error; both low from
       ``cap_arm`` until the close
   * - ``ref_data``, ``ref_valid``
     - in
     - 128, 1
     - the reference after its pin register
   * - ``release_seen``
     - in
     - 1
     - the deskew's registered ``release_pulse``
   * - ``lane_fault``, ``obs_valid``, ``obs_sample``, ``obs_sob``,
       ``obs_crc_done``, ``obs_crc_err``
     - in
     - 1, 1, 64, 1, 1, 1
     - the deskew's sample stream and status
   * - ``it_path``
     - in
     - 1
     - the path whose stores the iteration port reaches
   * - ``it_obs_ce``, ``it_obs_we``, ``it_obs_addr``, ``it_obs_wdata``
     - in
     - 1, 1, 8, 64
     - iteration access to the observation store of ``it_path``
   * - ``it_obs_rdata``
     - out
     - 64
     - its read data, two cycles after the access
   * - ``it_ref_ce``, ``it_ref_addr``
     - in
     - 1, 8
     - iteration read of the reference store of ``it_path``
   * - ``it_ref_rdata``
     - out
     - 128
     - its read data, two cycles after the access

Windows
-------

Cycles are counted as in the capture timing of *Ports and registers*:
``release_seen``
is high in cycle 0. A ``cap_arm`` pulse arms the unit, and the first cycle
after it with ``release_seen`` high becomes cycle 0. From there two down
counters run. The reference window covers cycles C + 1 to C + 512 and the
observation window cycles C + B + 1 to C + B + 512. A counter starts its
window in the cycle after it has counted down to one. C and B may be zero,
and a registered flag for each zero value then starts the window straight
from the release or from the reference window start.

Both windows write whole words. Each input passes through a pair of
registers on the gated clock, the later cycle's value in the second, and in
every second window cycle the pair is written as one word:

.. list-table::
   :header-rows: 1

   * - Store
     - Word a holds
     - Bits
   * - reference of path p
     - window cycles 2a and 2a + 1 (reference samples 4a to 4a + 3)
     - ``ref_data`` bits 64p + 63 to 64p of cycle 2a in 127 to 64, of cycle
       2a + 1 in 63 to 0
   * - observation of path p
     - window cycles 2a and 2a + 1 (samples 2a, 2a + 1)
     - ``obs_sample`` bits 32p + 31 to 32p of cycle 2a in 63 to 32, of cycle
       2a + 1 in 31 to 0

The last observation word is written in cycle C + B + 513 and ``cap_done``
pulses in cycle C + B + 514. Since B is never negative, the reference window
has ended by then. A window that is written without data (``ref_valid`` or
``obs_valid`` low) is still written, and the link status reports it.

If the release that arms the deskew also starts the capture, the deskew's
first sample comes in cycle 2, so C + B must be at least 1 in that case.

Link status
-----------

The status is live from cycle 0 until it closes, and ``link_closed`` then
stays high until the next ``cap_arm``. It closes clean in the cycle after
the first ``obs_crc_done`` that follows the first ``obs_sob`` after the last
observation sample. A multiblock lasts 128 core cycles and its CRC result
comes with block 15 of the next one, so the clean close falls at most about
190 cycles after the last sample.

It closes at once, in the cycle after the event, with ``link_error`` set on
any of these while it is live:

.. list-table::
   :header-rows: 1

   * - Event
     - Covers
   * - ``lane_fault``
     - a lane reset, a loss of lock or alignment, an overflow or underflow,
       also after the windows while the last CRC is awaited
   * - ``ref_valid`` low in a reference window cycle
     - a gap in the actuator samples
   * - ``obs_valid`` low in an observation window cycle
     - the deskew not running at the window start, or stopped inside it
   * - ``obs_crc_err`` from the first observation window cycle on
     - a failed CRC on any lane, including the one of the multiblock before
       the window, also when another lane has no result there and
       ``obs_crc_done`` stays low (interface, *CRC results of a capture*)

A ``lane_fault`` or CRC error from ``cap_arm`` up to cycle 0 included is ignored,
because the deskew only delivers samples after a fresh release. *Lane
receivers, elastic buffers and deskew* shows that ``lane_fault`` always
comes before the ``obs_crc_done`` of a multiblock whose block-15 word a
failed lane did not write, so a lane that fails while the status waits for
its CRC closes it as an error. The windows run to their end after an error,
so ``cap_done`` comes in the same cycle in every case.

Iteration port
--------------

From ``cap_arm`` until ``cap_done`` the stores belong to the capture, and the
iteration port is ignored. At other times the port reaches the two stores of
``it_path``, and the stores of the other path are idle. Read data is the
wrapper's registered output, held until the next read of that store, and
``it_obs_rdata`` and ``it_ref_rdata`` select it by the present ``it_path``.
The sequencer never reads or writes the stores during a capture, so no
request of the iteration port can meet a capture write.

Clock gate and reset
--------------------

The clock gate ``u_gate`` runs the four window registers from ``cap_arm``
until ``cap_done``. The control registers and the stores run on ``core_clk``.
A core reset clears the counters, the windows and the link status, so a
capture in progress stops and ``link_closed`` stays low until a new arm.
The stores keep their contents.
