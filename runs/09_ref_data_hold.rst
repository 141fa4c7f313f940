Hold at the reference inputs
============================

The release sign-off (``runs/08_release_signoff.rst``, commit 67f3390) read
its worst hold at FF on the ``ref_data`` inputs, +2.6 ps at ``ref_data[43]``,
while the router's own final timing read +6.4 ps on that path and +5.8 ps
at worst. The flow at commit cd7f2e1 builds the same layout byte for byte,
so it served as the flow before the fix.

Cause
-----

The SDC refers every port budget to the register nearest the mean clock
arrival (``at_mean_arrival``). The flow read the SDC behind the built tree
once, in ``flow/cts.tcl``, on placement estimates, and every later stage
loaded the SDC that this stage wrote. Its reference register for the
``core_clk`` ports was ``u_mac_array.g_lane[1].u_lane.acc1_re[37]``. On
sign-off's own FF parasitics that register is clocked 2.8 ps later (early
arrival 186.4 ps) than the one that sign-off chose at FF,
``u_mac_array.g_lane[2].u_lane.rr_m1[41]`` (183.6 ps), so the router saw the
port's data launched 2.8 ps later than sign-off did.

The routed hold repair in ``flow/route_hold.tcl`` never timed the routed
wires either. The router's extraction reaches its timer only through a
SPEF, so the repair found no parasitics and estimated them from the
placement. Its log before the fix read a worst hold slack of -41.5 ps on
those estimates, and the repair inserted 68 hold buffers for one endpoint.

A router session on the released layout separated the two effects at
``ref_data[43]``:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Reference register
     - Hold slack at FF
   * - router's extraction
     - chosen at the tree stage
     - +6.4 ps
   * - router's extraction
     - chosen again on the routed tree
     - +3.6 ps
   * - sign-off's FF SPEF
     - chosen at the tree stage
     - +5.3 ps
   * - sign-off's FF SPEF
     - chosen again on the routed tree
     - +1.9 ps
   * - sign-off
     - its own at FF
     - +2.6 ps

Fix
---

``flow/route_hold.tcl`` now writes the extraction as a SPEF, reads it into
the slow and the fast corner and reads the SDC again with
``::clock_tree_built`` set, before the hold repair and again after the
changed nets are routed. ``flow/final_report.tcl`` reads the SDC again on
the final SPEF in the same way. The SPEF is read once more behind the SDC,
because the SDC's ``set_load`` is timed wrongly until it is. The repair
then saw the routed wires and repaired what they showed:

.. code-block:: text

   worst slack min -5.7
           0 |       0 |       0 |            0 |    +0.0% |  -5.666 |  -5.666 | ref_data_q\[31\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 703 hold buffers.
   Routed hold repair: 1344 nets to route again

The sign-off run on the new layout, ``signoff run signoff/fecht_dpd.toml
--only slack --out build/signoff/slack -j 4`` on commit ecf2e9d, read:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 699 s
   figures: period_ns=0.67817 setup_slack_ns=0.017985 hold_slack_ns=0.017666

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (cd7f2e1, layout of 67f3390)
     - After (ecf2e9d)
   * - Sign-off setup slack, SS
     - +17.95 ps
     - +17.99 ps
   * - Sign-off hold slack, FF
     - +2.59 ps (``ref_data[43]``)
     - +17.67 ps (``u_basis.u_terms.sample_delay[8][6]``)
   * - Sign-off worst hold on ``ref_data``, FF
     - +2.59 ps (``ref_data[43]``)
     - +22.1 ps (``ref_data[9]``)
   * - Router's final setup slack, slow
     - +13.7 ps
     - +13.7 ps
   * - Router's final hold slack, fast
     - +5.8 ps (``u_solve.coef_q[17]``)
     - +17.8 ps (``u_solve.coef_rdata[23]``)
   * - Router's worst hold on ``ref_data``, fast
     - +6.4 ps (``ref_data[43]``)
     - +26.2 ps (``ref_data[46]``)
   * - Buffers of the routed hold repair
     - 68
     - 703

The before figures of sign-off are those of the release run; the router's
come from the final report of the flow (``make final``). The router's worst
hold now lies within 0.2 ps of sign-off's, on the same two endpoints.

Two differences remain. In a session with both corners ``at_mean_arrival`` chooses
one register that lies nearest the mean at both corners, while sign-off
reads each corner in a session of its own and chooses the nearest at each.
At ``ref_data[9]`` the router's register is clocked 0.7 ps later at FF than
sign-off's (``u_solve.present[1][15]``). The router still reads that port
4.4 ps more optimistic than sign-off (+26.5 against +22.1 ps), so about
3.7 ps come from the two extractions and delay calculations on that path.
The routed hold margin of 10 ps covers both.

Capture registers of ``ref_data``
---------------------------------

The 128 capture registers stand 67 to 135 um from their pins. The pins
lie on the west edge between y = 118 and 209 um, and the registers at
x = 19 to 27 um and y = 231 to 265 um, pulled north towards the capture
unit's ``ref_early`` and ``ref_late`` registers and the reference SRAMs.
The long input wire adds to the data path and helps hold, so their
placement was left alone.

Of the 128 registers, 26 hang below ``clkbuf_4_15_0`` and arrive at the
mean (292 ps at SS against a mean of 293.6 ps). The other 102 hang below
``clkbuf_4_16_0``, a ``BUFx4f``, and arrive 16 ps late at SS and 8.6 ps late
at FF. After the tree is built, ``flow/cts.tcl`` hangs four SRAM clock
buffers on that buffer's net (basis SRAMs 4 and 5 and both reference
SRAMs), with wire up to the north row at y = 293 um. On sign-off's FF
parasitics that buffer drives 25 fF at 37 ps of slew and takes 28 ps,
against 23 ps for its neighbour ``clkbuf_4_15_0``.

Sizing up the driver of each net that takes a macro buffer, until the
registers behind it are back within 1 ps, was tried in ``flow/cts.tcl``. It
moved the macros up to 13.6 ps ahead of the mean, and the routed hold
repair then put a 40 ps hold buffer on the accumulate path of MAC lane 1
(``im_sum_m2[13]`` to ``acc1_im[23]``), where the router's final setup slack
fell to -3.6 ps. The change was not kept. The late branch therefore
remains, and a fix has to weigh the registers behind a net when the step
chooses where a macro buffer hangs.

Not checked
-----------

Only the ``slack`` check of sign-off ran on the new layout. The electrical
limits, the clocks check and the rest of sign-off were not run, nor the
project's own checks or the equivalence check on the routed netlist with
its 703 hold buffers. The routed hold repair places ``HB1xp67`` and
``HB2xp67`` cells (68 before, 702 now), although the flow's list of cells
not to use names ``*xp*``, because the routing stage does not apply that
list. The decomposition figures above come from router sessions on the
released layout, which are not part of the flow.
