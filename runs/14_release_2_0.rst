Release 2.0, the base-layer release
===================================

Release 2.0 builds ``fecht_dpd`` again from its RTL, which now holds the
fixes of releases 1.2 (the APB bridge's held mark) and 1.3 (a CRC error on
any lane), on release 1.1's outline, macro and pin placement and power
grid. It clears the findings that a metal-only fix could not reach: the
hold cells on the ``ref_data`` inputs, the late clock branch of their
capture registers, the spare flop master, the unscanned ``held`` flop, the
spare reach after two fixes, the incremental synthesis and the DRC
windows. This record holds the runs that built and judged it, each figure
beside release 1.3's.

Sources
-------

``rtl/`` is release 1.3's patched RTL exactly. ``diff -r`` of ``rtl/``
against the patched copy of the release run of 8e286d1
(``build/eco2/source/rtl``) is empty, at commit 4fb3816 and at the final
commit. ``tb/`` and ``design.json`` were equal to that copy at 4fb3816, the
design file but for its paths into the copy. Since then ``tb/`` differs by
additions only:

- ``fecht_dpd_tb.sv``: five rounds of ``link_hold +crc_rounds``
  (``crc_window_edge_61`` and ``_62``, which drive C + B of exactly 61 and
  62; ``lane_reset_before_failed_write``, ``lane_reset_at_failed_write``
  and ``lane_reset_race_failed_write``, the lane reset at the edge of the
  failed block-15 write, design review row 42), and an optional argument
  of ``end_crc_round`` for LANE_ERR bits that may take either value, whose
  default of none leaves every earlier round's check as it was.
- ``runs.txt``: the seed 73 survivors' reasons and the note on the run.
- ``apb_order.mk``, ``latency.mk``, ``latency_report.tcl``: the rules now
  read ``rtl/`` and ``tb/`` in place of the patched copy, and the bad case
  of ``apb-order`` applies ``tests/cases/bridge_without_held_mark.patch``
  (release 1.1's bridge) to a copy.

No other RTL change was made. The ECO stages, patches and sign-off
configurations of releases 1.2 and 1.3 left main; their limits stay in
``signoff/`` and both releases build from their own commits
(``doc/release.rst``).

Base-layer changes
------------------

The plan gives each change with its estimate (``doc/plan.rst``, Release 2.0
changes). Sign-off figures below come from release 1.3's release run and
from release 2.0's record run, ``make signoff-record`` on the layout of
256c181 (the same DEF as the release run below).

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate
     - Measured
   * - Reference input hold repaired on routed wires only
       (``flow/reference_inputs.tcl``)
     - up to +12 ps of setup at SS on ``ref_data``
     - together with the branch below: worst ``ref_data`` setup at SS
       +16.5 -> +58.7 ps; hold at FF 27.5 -> 23.0 ps worst, 44.5 -> 31.4 ps
       median; hold cells on the 128 paths 543 -> 445, hold-cell delay on
       a path at SS 184.7 -> 144.7 ps median
   * - Capture registers on a branch of their own (``flow/cts.tcl``)
     - about +29 ps on ``ref_data``
     - median late clock arrival at the 128 registers 325.7 -> 302.7 ps at
       SS and 228.5 -> 220.5 ps at FF, with the domain's mean 291.8 ->
       292.6 ps and 195.7 -> 196.0 ps; arrival spread 2.1 -> 10.8 ps at
       SS; no SRAM clock buffer on the branch's source net
   * - Spare flops ``SDFHx1``
     - V1.S.4 markers in spare ``DFFHQNx1`` go
     - no ``DFFHQNx1`` on the die; V1.S.4 markers only in the reset
       synchronizers' ``DFFASRHQNx1`` (below)
   * - ``held`` scanned
     - one more flop in chain 15
     - chain 15 holds 90 flops (89 in release 1.1's layout); 16 chains flush
   * - Spares placed afresh
     - 25 um and 15 um for every kind
     - 133 clusters, 1,729 spares, all free; worst reach 24.3 um, focus
       reach 11.6 um (deskew 11.6 um, bridge 10.7 um)
   * - Equivalence against the whole synthesis
     - no incremental synthesis
     - ``equiv`` proved 24,688 registers' next states, 77 outputs and 1,764
       macro inputs of the final netlist equal to the synthesis of the RTL
   * - Four further DRC draws
     - no marker of a judged rule
     - none in any draw (below)

The ``ref_data`` paths gained 42.2 ps of setup at SS, about the 41 ps of
the two estimates together. The block's worst setup gained only 10.2 ps
(+16.5 -> +26.7 ps), because the ``ref_data`` paths no longer bind: the
next paths are the multiplier stages of the basis unit and the MAC lanes
(``u_basis.u_terms.g_part[0].u_weight_mult.saved_rows[0][15]`` at
+26.7 ps, ``u_mac_array.g_lane[1].u_lane.ri_m1[82]`` at +28.2 ps), which
the routed setup recovery brings to its 20 ps margin in the router's
timing and no further. In release 1.3's tables the first path after the
``ref_data`` inputs was already at +24.8 ps (``u_solve.peak_den[23]``).

The first record run, on the layout of c4040cb, failed sign-off's clock
slew bar: ``ref_valid_q`` had joined the branch, but it lies among the
logic that it feeds, 115 um from the ``ref_data`` column, and its leaf
buffer drove 165 um of wire to it (82.1 ps at TT against 60 ps,
``doc/design_review.rst``, row 45). Commit 256c181 leaves it on the tree
and tries every upper net of the ungated tree for the branch; the nets near
the column alone clocked it 10 ps late or more.

.. code-block:: text

   FAIL  clocks       38 of 40 items passed, 2722 s
           fail slew/func/TT: 82.051 ps (at most 60), ref_valid_q$_DFF_P_/CLK; 1 of 24687 pins over
   Clock trees: 128 reference capture registers on 9 leaves, driver none,
     from clknet_leaf_6_core_clk_trunk_net_2, -0.1 ps from the mean (37 nets tried)

Targets
-------

Every figure of release 2.0 comes from the record run (sign-off and the
project checks of ``make checks`` with sign-off's parasitics), and the
release run gave the same, release 1.3's from its release run of 8e286d1
(``runs/13_release_1_3.rst``). ``make clock-report`` read every clock alike
in the ``func`` and ``shift`` modes at each corner, in both releases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
     - Source
   * - Setup, ``func``, SS / TT / FF (ps)
     - +16.5 / +126.1 / +178.4
     - +26.7 / +133.5 / +185.2
     - sign-off ``slack``
   * - Setup, ``shift``, SS / TT / FF (ps)
     - +223.4 / +352.0 / +414.2
     - +237.4 / +360.4 / +415.4
     - sign-off ``slack``
   * - Hold, both modes, SS / TT / FF (ps)
     - +41.6 / +26.9 / +14.7
     - +32.8 / +27.7 / +17.4
     - sign-off ``slack``
   * - ``core_clk`` insertion / skew, SS, both modes (ps)
     - 335.3 / 39.8
     - 341.4 / 46.5
     - ``make clock-report``
   * - ``core_clk`` insertion / skew, FF, both modes (ps)
     - 229.5 / 32.6
     - 225.6 / 28.3
     - ``make clock-report``
   * - Lane clocks, worst insertion / skew, SS, both modes (ps)
     - 117.6 / 8.9
     - 142.1 / 7.5
     - ``make clock-report``
   * - Lane clocks, worst insertion / skew, FF (ps)
     - 75.0 / 6.0
     - 90.3 / 6.5
     - ``make clock-report``
   * - ``pclk`` insertion / skew, SS and FF (ps)
     - 60.8 / 1.6 and 37.2 / 1.8
     - 75.2 / 1.8 and 47.9 / 1.4
     - ``make clock-report``
   * - Gray buses, worst delay / spread, SS (ps)
     - 182.7 / 38.9
     - 188.2 / 47.0 (FF: 88.3 / 23.8)
     - ``make gray-report``
   * - Lane-to-capture latency
     - 30 core cycles in 21 captures
     - 30 core cycles in 21 captures
     - ``make latency-report`` at 9d6ceec
   * - Lane pin to buffer
     - at most 1 lane cycle
     - at most 1 lane cycle (all four lanes)
     - ``make pin-buffer-latency`` at 256c181
   * - Accumulate loop slack, SS (ps)
     - +26.7
     - +35.6
     - ``make loop-slack``
   * - Iteration
     - 27,858 core cycles
     - 27,858 core cycles
     - sign-off ``bench``
   * - Static IR drop, VDD / VSS
     - 1.37% / 1.42%
     - 1.37% / 1.43%
     - sign-off ``ir``
   * - SLVT share
     - 4.31%
     - 3.63%
     - ``make design-figures``
   * - Cells at ``LANES`` = 6
     - 102,155 (incremental synthesis), 121,120 placed
     - 102,968 from synthesis, 121,136 placed, and 1,729 spares
     - ``make synth``, ``make design-figures``
   * - Cell area / wire / power
     - 19,779.7 um2 / 880,083 um / 145.3 mW
     - 19,829.4 um2 / 890,117 um / 145.3 mW
     - sign-off ``size``, ``routing``, ``power``
   * - Die area
     - 58,597 um2 (goal at most 58,600)
     - 58,597 um2, outline unchanged
     - sign-off ``goals``
   * - Spares
     - 1,677, 13 used, free reach 23.2 um
     - 1,729, none used, reach 24.3 um, focus 11.6 um
     - ``make spare-report``

DRC draws
---------

Sign-off's ``drc`` runs the deck on 120 of the die's 600 windows. Besides
the record run's default draw, four further draws ran on release 2.0's
GDS, each ``signoff run signoff/fecht_dpd.toml --only drc --seed N -j 3``
with its own ``--out`` (seeds 11 to 14). Every draw passed with no marker
of a judged rule; the markers below lie in rules that stock blocks break
too, which sign-off does not judge. Counts come from each run's
``drc/violations.txt`` (``cut -d' ' -f1 | sort | uniq -c``).

.. list-table::
   :header-rows: 1

   * - Rule
     - 1.3 default
     - 2.0 default
     - seed 11
     - seed 12
     - seed 13
     - seed 14
   * - GATE.S.1
     - 22
     - 44
     - 11
     - 66
     - 22
     - 55
   * - GATE.ACTIVE.S.4
     - 0
     - 0
     - 0
     - 2
     - 0
     - 0
   * - LIG.LISD.S.7
     - 1,564
     - 1,398
     - 1,276
     - 1,150
     - 1,402
     - 1,418
   * - LIG.S.4-5
     - 7,675
     - 7,776
     - 8,797
     - 8,428
     - 8,264
     - 7,804
   * - LIG.SDT.S.8
     - 0
     - 2
     - 0
     - 2
     - 0
     - 0
   * - M1.S.2
     - 7,669
     - 7,757
     - 8,831
     - 8,474
     - 8,259
     - 7,843
   * - M4.S.3 / M4.S.4 / M4.S.5
     - 42 / 20 / 1,864
     - 58 / 15 / 2,046
     - 41 / 23 / 2,333
     - 47 / 17 / 2,121
     - 43 / 22 / 2,108
     - 38 / 20 / 2,345
   * - M5.S.5
     - 443
     - 511
     - 487
     - 459
     - 470
     - 596
   * - V0.S.1
     - 405
     - 363
     - 326
     - 302
     - 360
     - 361
   * - V1.S.4
     - 29
     - 4
     - 0
     - 4
     - 0
     - 0
   * - V2.M3.AUX.2
     - 6,969
     - 6,899
     - 7,638
     - 7,235
     - 7,449
     - 7,282
   * - V4.M5.AUX.2
     - 14,994
     - 14,926
     - 15,805
     - 15,359
     - 15,550
     - 15,654
   * - V5.M6.AUX.2
     - 12,447
     - 12,933
     - 13,528
     - 13,516
     - 13,055
     - 15,082
   * - V7.M8.AUX.2
     - 1,939
     - 1,949
     - 1,999
     - 2,052
     - 1,994
     - 2,053

Every V1.S.4 marker of release 2.0 lies inside a reset synchronizer's
``DFFASRHQNx1``: the default draw's four in lane 0's ``stage[0]`` and
``stage[1]``, seed 12's four in lane 2's. The die holds no ``DFFHQNx1``, so
of release 1.3's 155 markers (one in each spare flop, two in each of the
13 synchronizer flops) the 26 of the synchronizers stay. The kit has no
other flop with an asynchronous set and reset. The five draws cover at
most 600 windows with repeats; windows that no draw picked were not
checked.

Equivalence
-----------

``files.synth`` is the whole synthesis of release 2.0's RTL, and ``equiv``
judged the final netlist against it (all registers, outputs and macro
inputs proved). Sign-off's ``rtl`` check, RTL against that synthesis,
passed with 8 of 75,891 compare points resting on 64 random runs of
20,000 cycles instead of a proof: ``u_lane1.crc[0]``, ``crc[2]``,
``crc[11]``, ``u_lane2.crc[0]``, ``crc[2]``, ``crc[11]``,
``u_lane3.crc[0]`` and ``crc[11]`` (``rtl/points.txt``). Release 1.3's run
rested 5 on random cycles.

Bench
-----

The record run: bench 20 of 20, gatesim 24 of 24 on release 2.0's
synthesis and routed netlist, coverage 99.76% of lines and 98.93% of
branches, mutants 29 of 30 and 19 of 20 (survivors 1 and 98, as before).
``link_hold +crc_rounds`` now has 44 captures (448 us simulated). The new
draw with seed 73 (``--only mutants --seed 73 -j 6``, before and after the
new rounds) caught 29 of 30 and 18 of 20; survivors 8, 99 and 111 have
reasons in ``tb/runs.txt``, from reading the RTL and without proof.
Survivor 99 is visible at a port: ``coef_data`` changes while
``coef_valid`` is low, which the interface leaves undefined, so no check
written from the interface can catch it. The reasons for survivors 1 and
94 were read again against this RTL and hold, 19's expression no longer
exists, and 98 and the survivors of seeds 23 and 41 lie in modules that
did not change; the draws with seeds 5, 17, 23 and 41 were not run again.
Each new round was seen to fail on a scratch RTL with a fault (none
committed).

Release run
-----------

``make release TOOL_THREADS=8 FLOW_THREADS=8`` from a clean checkout of
7620809 with the locked limits beside it took 62 min. It built the block
from the RTL; its final DEF has the digest of ``doc/release.rst``
(73c3c729...), equal to the record run's, and its figures equal the
record's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       40 of 40 items passed, 2249 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fecht_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check of ``make checks`` passed in it: ``gray-report``,
``clock-report``, ``design-figures`` (SLVT 3.63%), ``scan-flush`` (16
chains), ``xprop``, ``reset-reach``, ``loop-slack`` (+35.6 ps) and
``spare-report``. ``doc/gray_report.rst`` is that run's page.

Continuous integration
----------------------

``env -u HOME bash .ci/run`` on a clean clone of a1db848 passed in
1,206 s, beside the release run: it built release 2.0 from the RTL through
its routed database (final DEF 73c3c729..., ``make eco-start`` passed) and
ran sign-off's lock, design and bench checks on ``fecht_dpd``, coverage and
mutants, the equivalence proof of the routed netlist, the early sign-off,
the floorplan, reset, Gray and spare checks with their bad cases,
``eco-start-bad``, ``crc-bad``, ``apb-order`` and ``apb-order-bad``. The
same on a clean clone of d485f30, with the machine to itself, passed in
1,071 s with the same final DEF; the commit that records it changes this
record only.

Hand-off
--------

``make handoff handoff-check-bad HANDOFF_SPEF_DIR=build/signoff/full/parasitics
TOOL_THREADS=4`` on the layout of 256c181 with the record run's parasitics
(9 min) wrote the views from release 2.0's routed database and GDS, each
corner's timing view in a session of its own and without the clock ports'
driving cell. ``handoff-check-pins`` passed (568 signal pins, VDD and VSS
on M8 and M9) and ``handoff-check-model`` passed in both modes at SS, TT
and FF: the ``func`` models within 0.33 ps (``coef_valid`` clock-to-output
at SS) and the ``shift`` models within 0.57 ps (``scan_out[8]``). Every bad
case failed: a turned pin, a missing M8 supply, the fast models at SS in
each mode and a timed ``scan_en``. The spare list holds 1,729 spares, every
one free.

.. code-block:: text

   handoff_check_pins: PASS 568 signal pins and 2 supplies (VDD, VSS) on M8 M9
   handoff_check_model: PASS 10 figures at SS in func mode within 5 ps
   handoff_check_model: PASS 13 figures at FF in shift mode within 5 ps
   handoff-check-model-static-bad: PASS the timed scan_en failed, as it must

What stays open
---------------

- The race round ``lane_reset_race_failed_write`` accepts either CRC bit,
  and ``lane_reset_at_failed_write`` rests on RTL simulation's zero-delay
  crossing. The fault-timing sweep (row 34) still cannot show which event
  closed a capture.
- Mutant survivors 1, 98 (default), 8, 99, 111 (seed 73) and the earlier
  draws' survivors, with reasons and no proof.
- The capture branch is chosen on placement estimates at SS; routed, its
  registers' arrival spreads over 10.8 ps at SS, and the choice was not
  compared with the routed mean by any project check (row 44).
- The reference SRAMs' clock buffers were placed 16.1 and 21.8 ps after
  the mean in the tree stage's estimate, because the branch's source net is
  barred to them; hold at their pins is met.
- V1.S.4 markers in the 13 synchronizer flops; about four fifths of the
  die's windows were left out of each DRC draw.
- The models leave out the crossing bounds and the capture cycle of scan.
