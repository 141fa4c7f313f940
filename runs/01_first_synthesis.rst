First synthesis and the choice of LANES
=======================================

The first synthesis of the whole RTL (commit 2697cd7, ``LANES`` = 6) ran at
the slow corner with LVT and RVT cells, the flow's dont-use list
(``DFFHQx4`` barred for want of a scan twin) and every register kept, as the
flow will run it (``make synth``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Plan (cells)
   * - ``u_mac_array`` (6 lanes)
     - 35,799
     - 6,181
     - 5,373
     - 40,000
   * - ``u_basis`` (FIR 8,373, interpolator 7,424, terms 5,917)
     - 25,008
     - 7,429
     - 4,403
     - 20,000
   * - ``u_solve``
     - 20,351
     - 2,891
     - 2,695
     - 5,000
   * - ``u_lane0`` to ``u_lane3`` with their buffers
     - 11,276
     - 3,448
     - 1,792
     - 12,000
   * - ``u_sequencer``
     - 4,159
     - 852
     - 561
     - 2,500
   * - top-level glue and reset synchronizers
     - 2,613
     - 213
     - 195
     -
   * - ``u_capture``
     - 2,281
     - 855
     - 371
     - 1,500
   * - ``u_apb``
     - 1,289
     - 402
     - 209
     - 2,000
   * - ``u_deskew``
     - 412
     - 87
     - 58
     - 2,000
   * - Total
     - 103,223
     - 22,371
     - 15,303 (32,518 with macros)
     - 85,000

Six lanes give 103,223 cells, 26% over the 82,000 estimate and below the
110,000 cells that sign-off fits on one level. Each lane adds about 5,900
cells (``dpd_mac_lane`` alone is 5,438), so seven and eight lanes lie
further from 82,000, and ``LANES`` stays at 6, the lowest value of its
range. The function is neither cut nor padded to reach the estimate.

The count is far from the estimate mainly in the solve unit (four times its
plan: the 32 present coefficients and the candidate set in registers, with
their read multiplexers, and a 54-bit post-processing datapath), in the
front end (the held SRAM read registers, about 3,100 cells, are not in the
plan) and in the sequencer. The SRAM wrappers' enabled output registers add
about 1,600 cells across the 15 macros.

The average cell is 0.31 um2 (22,371 flops at about 0.29 um2 each are a
fifth of the area), against the 0.13 um2 that the plan's 10,600 um2 for
82,000 cells assumed. The outline at 63% therefore comes out larger than
the plan's 172 x 258 um: the floorplan gave 192.0 x 287.3 um.
