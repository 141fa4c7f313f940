First routed design
===================

``make flow-ci`` at commit 0f09f6d took the design from synthesis to GDS in
3 min 38 s on 8 threads: synthesis and placement about 1 minute, clock trees
79 s, global route 19 s, detailed route 11 s, final report 8 s and the GDS
merge 19 s. The figures below are the router's own extraction and timing,
not sign-off's, and they rest on the SRAMs' typical-only views, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS at FF (ps)
   * - Placed, ideal clocks
     - -111.5
     - -3.34
     - -8.9
   * - After the tree, before repair
     - -138.8
     - -7.48
     - -42
   * - After the tree's repair
     - +10
     - 0
     - +10
   * - Global route, before repair
     - -16.9
     -
     - -11
   * - Routed (final report)
     - +20.5
     - 0
     - +14.2

The worst placed paths were ``u_solve.state[*]`` (-111 ps),
``u_solve.wait_count`` (-95 ps) and the MAC lanes' first multiplier stage
(-70 ps). The placed figure misses the -34 ps goal of this stage; the flow's
repair after the tree and after global route closed every clock. The lane
clocks and ``pclk`` never failed.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Router violations
     - 0 (909,966 um of signal wire, on M2 to M7)
   * - Global-route overflow
     - 232 tracks on 211 gcell edges after repair; detailed routing clean
   * - ``core_clk`` insertion and skew at SS
     - 321 ps and 48 ps (without the 5% derate)
   * - ``core_clk`` insertion and skew at FF
     - 215 ps and 27 ps
   * - Lane clocks and ``pclk`` at SS
     - at most 102 ps insertion and 13 ps skew; 69 ps and 6 ps
   * - Threshold voltages
     - LVT 11.4%, RVT 84.3%, SLVT 4.4%
   * - Cell area and utilization
     - 36,969 um2, 65%
   * - Hold buffers
     - 7,968 after the tree, 1,344 more after global route

Changes that this run needed: the core_clk tree on LVT buffers reached about
390 ps of insertion at SS, so the trunk and tree use SLVT buffers. A scan
path missed hold by 4.9 ps after extraction at a 10 ps hold margin, so the
margin is 20 ps. B7's lowest pin left one M4 spacing violation against the
microcode macro flush beneath it, so that macro now stands 0.432 um lower.

Not checked by this run: sign-off's own extraction and timing, IR drop,
DRC and LVS, which the whole sign-off run covers.
