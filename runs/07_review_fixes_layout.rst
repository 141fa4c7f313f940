Layout with the review fixes
============================

The RTL of the second review's fixes (commits 1215178 and eb8510d, 102,077
cells) went through the flow with two new steps: setup repair at placement
(``flow/place_repair.tcl``) and the frozen outline. Sign-off's layout checks
ran on it with ``--only`` (the bench was being changed at the time), three
times, each after one fix.

Reach of the reset exceptions
-----------------------------

The SDC bounds every path from a reset input with ``set_max_delay 1000``
and cuts its hold check. ``make reset-reach`` lists the endpoints that those
exceptions cover, following the clear-to-output arcs of the synchronizers,
on the synthesized netlist before and after the retime flops of review case
4 (commit 1215178):

.. list-table::
   :header-rows: 1

   * - Reset input
     - Endpoints before (239a6ba netlist)
     - Outside the synchronizer
     - Endpoints after
     - Outside the synchronizer
   * - ``core_rst_n``
     - 3,423
     - 3,417
     - 6
     - 0
   * - ``presetn``
     - 41
     - 37
     - 4
     - 0
   * - ``lane0_rst_n`` to ``lane3_rst_n``, each
     - 571
     - 568
     - 4
     - 0

Before the fix the exceptions covered, among others, ``coef_valid``,
``ref_valid_q`` and the APB bridge's ``pready`` path registers. After it
they reach only the ``stage`` flops' clear and data pins and ``retime[0]``.

Placement repair
----------------

The placed design had missed the placement goal by 75 ps (-109.2 ps on
core_clk with ideal clocks, on commit f99595d's netlist). The worst paths
were the solve unit's control (``u_solve.kk[0]`` to ``u_solve.state[4]``,
ten levels behind an x1 flop driving eleven loads), not the accumulate
loops, the basis broadcast or the SRAM outputs. The stock placement step
repairs only slew and load, so nothing sized these paths until the tree was
built. Timing repair after the placement's slew repair now closes them:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Placed WNS, ideal clocks
   * - f99595d, stock placement
     - -109.2 ps
   * - f99595d, with repair at placement
     - +19.0 ps
   * - review fixes, with repair at placement
     - +38.7 ps

First run (s07): a macro buffer on a clock gate
-----------------------------------------------

DRC, drop, electrical, LVS, crossings, equivalence, structure and slack
passed. DRC's only failure was the stale pending row: the five-row via
stacks leave no marker in a judged rule (55,509 markers lie in 13 rules that
stock blocks break too). The drop was 1.37% on VDD and 1.42% on VSS, and the
workload drew 145.1 mW. Setup slack was +15.5 ps and hold +4.8 ps.

.. code-block:: text

   FAIL  clocks       38 of 40 items passed
           fail port_skew/func/SS/core_clk: 0.071119 ns (at most 0.033908), u_solve.coef_q[17]$_DFF_P_/CLK at 0.3778, mean 0.3067; 11 of 195 port registers over

``make clock-report`` read 409.8 ps of insertion and 105.5 ps of skew at SS.
The latest registers were all behind the solve unit's clock gate, whose
output had 186 ps of slew: the tree step had hung the Gram SRAM's clock
buffer straight on the gate's output, 55 um away, because that level came
nearest the mean arrival. The gate is an x1 cell that repair may not size.
The step now climbs no higher than the first buffer below a gate. The tree
stage then read 334.1 ps and 45.4 ps at SS (118.8 ps of skew before).

Second run (s08): hold at an input port
---------------------------------------

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.004903 ns (at least 0), ref_data[31] to ref_data_q[31]$_DFF_P_/D; 1 of 50021 endpoints miss, by 0.004903 ns in all

The input delay is referenced to a register near the mean arrival
(183.7 ps at FF), and ``ref_data_q[31]`` is clocked 36.7 ps later at the
west edge, so the port's 49 ps path missed by 4.9 ps. Hold had been repaired
against global routes with 20 ps of margin, and the extracted wires took
about 23 ps of it. Hold is now repaired once more on the extracted routed
design with 10 ps of margin (``flow/route_hold.tcl``, 68 buffers, 136 nets
routed again). The router's own final hold went from -2.9 to +5.8 ps.

Third run (s09)
---------------

On the layout with both fixes (commit 2174fa8's flow), electrical, slack,
corners, drop and DRC passed. Setup slack was +18.0 ps at SS and hold
+2.6 ps at FF. The worst hold paths are still the ``ref_data`` inputs
(``ref_data[43]``), whose capturing registers sit late on the tree at the
west edge; the flow's own final timing read +5.8 ps there, because its
reference register for the port budgets, chosen at the tree stage, differs
from sign-off's. ``make clock-report`` with this run's parasitics read:

.. list-table::
   :header-rows: 1

   * - Figure
     - s07 layout
     - s09 layout
   * - ``core_clk`` insertion, SS
     - 409.8 ps
     - 333.3 ps
   * - ``core_clk`` skew, SS
     - 105.5 ps
     - 30.4 ps
   * - ``core_clk`` insertion and skew, FF
     - 254.2 and 66.6 ps
     - 227.7 and 26.7 ps
   * - Setup slack, SS
     - +15.5 ps
     - +18.0 ps
   * - Hold slack, FF
     - +4.8 ps
     - +2.6 ps

The drop was 1.37% on VDD and 1.42% on VSS, as on the s07 layout. The
clocks, sdc and constrained checks of this run were not waited for; the
whole sign-off of ``runs/08_release_signoff.rst`` ran them on the same
layout.
