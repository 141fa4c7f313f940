First placement
===============

The synthesized netlist of ``01_first_synthesis`` was placed by the flow
(``make place``) on the floorplan that ``flow/floorplan.tcl`` derives: core
192.0 x 287.3 um, aspect 1.50, 63.0% utilization at the floorplan and 64.1%
after placement. All 20,814 plain flops became scan flops after the
floorplan; check_placement was clean and the floorplan check passed at both
stages.

Timing at SS with ideal clocks, scan flops and nine clock gates in, 5%
derate, the SRAMs derated by 10% and the uncertainties of the
specification:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - ``core_clk``
     - -206
     - -73.7
     - 1,605
   * - ``lane0_clk`` to ``lane3_clk``
     - +838 or better
     - 0
     - 0
   * - ``pclk``
     - +4,137
     - 0
     - 0

Worst hold was +18.8 ps. The failures lie in ``u_solve`` (811 endpoints,
worst ``state[1]`` to ``state[0]``), the MAC lanes (602, worst the first
multiplier stage, not the accumulate loop), the basis unit (111) and the
sequencer (73). No SLVT cell was used, since the flow offered LVT and RVT
only. The target of this stage is -34 ps (5% of the period).

The early sign-off run on this placed DEF passed lock, taps, sdc,
constrained and exceptions in both modes (93,162 timed endpoints, 12
exceptions, 1,688 endpoints under an exception).

What followed: the solve unit's long paths (the heavily loaded ``mode``
register into the scaling and subtract stages) and the MAC lane's first
multiplier stage were taken back to the RTL, and the flow was given SLVT
cells for the paths that need them.
