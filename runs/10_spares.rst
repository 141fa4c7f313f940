Spare cells
===========

The flow gained a stage that places 120 clusters of spare cells after
global placement (``flow/spares.tcl``, commit c301e69), and then the timed
routed hold repair of ``runs/09_ref_data_hold.rst`` and a setup recovery by
threshold swaps on the routed wires (commit 72c2482). These runs judged the
layouts with part of sign-off and with the router's own timing. No whole
sign-off has run on a layout with spares yet.

Stage
-----

The stage printed, on the frozen outline:

.. code-block:: text

   Spares: 67045 row samples, 9 of 1548 density bins over 85% full
   Spares: 120 clusters (59 lattice, 42 gap, 19 focus), 1560 cells, reach 22.5 um, focus reach 12.5 um for 854 registers

A first version placed the clusters as movable cells in two rows and
covered every focus cell, not only the focus registers. It made 301
clusters of 5,117 cells, and legalization moved its spares by 6 um at the
median and 22 um at most, which broke the pattern. The clusters are now
placed firm in three rows, clear of taps, and the focus reach applies to the
registers. ``make spare-report`` on the routed layout of c301e69:

.. code-block:: text

   spare_report: 119367 standard cells, 854 focus registers, 1560 spares
   spare_report: 3240 spare pins on their cluster's tie, 0 elsewhere
   spare_report: or2      120      23.1      14.1  at 34.3 2.8
   spare_report: low      120      23.3      13.6  at 113.9 69.8
   spare_report: PASS reach 25.0 um, focus reach 15.0 um

With the lattice cluster nearest the middle dropped (``make
spare-report-bad``) the worst distance rose to 26.9 um, and the report
failed.

Sign-off on the layout of c301e69
---------------------------------

``signoff run signoff/fecht_dpd.toml --only
structure,equiv,crossings,constrained,slack,electrical,placement,routing,clocks``
passed all nine checks (``SIGNOFF PARTIAL``, 9 passed). The spares needed no
entry: structure, equivalence and crossings passed with the open outputs,
the tied inputs and the spare flops on no clock.

Slack before and after
----------------------

Each endpoint's slack in sign-off's timing tables was compared with the
release run's (``runs/08_release_signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (67f3390)
     - Spares (c301e69)
   * - Setup slack, SS
     - +18.0 ps
     - +14.9 ps
   * - Hold slack, FF
     - +2.6 ps
     - +7.5 ps
   * - Setup endpoints under 60 ps that lost over 5 ps
     -
     - 837 of 50,082
   * - Hold endpoints under 60 ps that lost over 5 ps, FF
     -
     - 4,605 of 50,021

Setup and hold moved in both directions at many endpoints, by up to 20 ps,
because the spares changed legalization, repair and the tree. The worst new
setup path, ``u_mac_array.g_lane[1].u_lane.rr_code_s[9]`` to ``rr_m1[79]``
(34.8 to 14.9 ps), was read in both layouts. Its cells stand where they
stood, within 0.6 um, and more than 10 um from the nearest cluster. The
loss is in the data path: the repair had left a ``NOR2x1`` and an ``INVx1``
on it at RVT that the release had at SLVT and LVT (22 ps), and the launch
and capture registers moved to different leaf buffers.

Setup is therefore recovered on the routed wires by threshold swaps that
keep every footprint and wire (``ROUTED_SETUP_MARGIN`` = 20 ps), and the
routed hold repair uses the flow's list of barred cells. The router's own
figures of ``make final`` at 72c2482:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (67f3390)
     - Spares, timed hold repair (before 72c2482)
     - Spares, setup recovery (72c2482)
   * - Router's setup slack, slow
     - +13.7 ps
     - +9.6 ps
     - +20.0 ps
   * - Router's hold slack, fast
     - +5.8 ps
     - +10.2 ps
     - +10.2 ps
   * - Threshold swaps, routed
     -
     -
     - 53
   * - Routed hold buffers
     - 68 (``xp`` cells)
     - 483
     - 483 (no ``xp`` cells)

``make design-figures`` on the layout of 72c2482: 120,904 standard cells
(19,566.8 um2) and 1,560 spares (211.7 um2) counted apart, utilization
65.97%, SLVT share 4.01%.

Not run
-------

Sign-off has not judged the layout of 72c2482. The whole sign-off with
``make signoff-record``, which records the figures after the spares, and
``make release`` are still to run, as are the own checks other than
``spare-report`` and ``design-figures`` and the hand-off views with the spare
list and the shift-mode models on this layout. The slack comparison above
rests on a one-off script over the two runs' timing tables, which is not in
the repository.
