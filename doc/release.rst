Releases
========

Each release of ``fecht_dpd`` is a commit of the main branch. The
repository holds no tags, so check a release out by its commit.

To rebuild a release, clone the repository, check out the release's commit
in a clean folder with the locked limits beside it, make ``build`` a link
to an empty folder if you want, and run ``make release`` there. Each
commit's own Makefile builds that release: releases 2.2, 2.1, 2.0 and 1.1
from their RTL, release 1.2 by rebuilding release 1.1, checking its DEF digest and
applying the first ECO, and release 1.3 by doing the same and applying the
second ECO on release 1.2's database. Release 1.0 predates ``make
release`` and is rebuilt with ``make signoff``. The ECO stages, patches and
sign-off configurations of releases 1.2 and 1.3 exist only in their own
commits; main keeps their limits in ``signoff/`` and their run records in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
   * - 1.0
     - cd7f2e1
     - ``runs/08_release_signoff.rst``
   * - 1.1
     - 53d3807
     - ``runs/11_release_1_1.rst``
   * - 1.2
     - 6616998
     - ``runs/12_release_1_2.rst``
   * - 1.3
     - 8e286d1
     - ``runs/13_release_1_3.rst``
   * - 2.0
     - 7620809
     - ``runs/14_release_2_0.rst``
   * - 2.1
     - e8a8844
     - ``runs/15_release_2_1.rst``
   * - 2.2
     - c671468
     - ``runs/16_release_2_2.rst``

Release 1.0
-----------

Release 1.0 is commit cd7f2e1. ``make signoff`` rebuilt the block from the
RTL to the GDS in clean checkouts of commits 4b4b94b and 67f3390 and gave
SIGNOFF PASS both times, with the same layout and figures, and every
project check of ``make checks`` passed (``runs/08_release_signoff.rst``).
Commit cd7f2e1 differs from 67f3390 in documents, records and an unused
unit testbench only.

What it holds
~~~~~~~~~~~~~

- The RTL (``rtl/``), frozen at commit 239a6ba and changed since only for
  the three cases of the plan's second review (rows 15 to 17 of
  ``doc/design_review.rst``): 102,077 cells at ``LANES`` = 6 and 15 SRAMs.
- The self-checking testbench (``tb/``) with its twelve runs, the latency
  page (``doc/latency.rst``) and the lane-pin-to-buffer probe.
- Constraints for the functional and the scan-shift mode
  (``constraints/fecht_dpd.sdc``), and the flow with its own floorplan,
  power grid, scan, clock-tree and repair scripts (``flow/``).
- The frozen outline of 198.018 x 295.920 um and the routed layout that the
  flow rebuilds from these files, with the Gray-bus page
  (``doc/gray_report.rst``) and the hand-off views of ``make handoff``.

Figures
~~~~~~~

The README's target table gives every figure with its source. The main
ones: setup slack +18.0 ps at SS, hold slack +2.6 ps at FF, ``core_clk``
skew 30.4 ps and insertion 333.3 ps at SS, static drop 1.42% at most,
Gray buses at most 184.5 ps and 38.5 ps of spread, 27,858 core cycles an
iteration and 30 core cycles of lane-to-capture latency after every reset.
Timing and power rest on the SRAMs' typical-only views and are estimates.

What stays open
~~~~~~~~~~~~~~~

- Hold at FF has 2.6 ps in hand at the ``ref_data`` inputs, whose
  capturing registers are clocked late at the west edge. A top-level flat
  timing run should confirm it with the chip's own clock arrival at the
  block's pin.
- The Liberty models leave out the crossing bounds (exceptions with
  ``-to``), and only the functional mode has a model.
- The testbench misses the mutants listed in ``tb/runs.txt`` with the
  reasons given there, and it shows the buffer fill check only through the
  link error and the coefficients not sent, not on the captured words.
- An APB master that keeps its transfer through ``presetn`` can have one
  write run twice (row 15 of ``doc/design_review.rst``). The interface
  requires the master to be reset with the bus.
- The sign-off DRC deck ran on 120 of the die's 600 windows, the draw of
  the default seed.

Release 1.1
-----------

Release 1.1 is commit 53d3807. ``make release`` rebuilt the block from the
RTL to the GDS in a clean checkout of that commit, with the locked limits
beside it, and gave SIGNOFF PASS under the release bars with 29 checks
passed, the lock judged and the record compared with ``runs/signoff.csv``;
every project check of ``make checks`` passed, the spare report included,
and ``make handoff`` with its bad cases passed on that layout
(``runs/11_release_1_1.rst``). Commit e8bfe89 adds the run record and
the documents' figures, and ``make release`` from a clean checkout of it
gave the same verdict, figures and layout; later commits change records
and documents only. Release 1.0's RTL is unchanged.

Release 1.1's final DEF (``build/flow/final/fecht_dpd.def``) has this
SHA-256 digest, and every metal-only change starts from a database whose
DEF has it:

.. code-block:: text

   release 1.1 final DEF sha256 cf42a9f29a2ecccbe767dd430a82c052a107456a6a86d279875ddf64231a0f54

What it holds
~~~~~~~~~~~~~

- 129 clusters of 13 spare cells (1,677 cells, 227.6 um2), placed by
  ``flow/spares.tcl`` after global placement on a lattice, in the gaps
  that it leaves, and over the logic most likely to change, within 25 um
  of every standard cell and 15 um of the focus registers
  (``doc/plan.rst``, Spare cells), and the spare list in the hand-off
  views (``doc/integration.rst``).
- Each port's buffer beside its pin (``flow/port_buffers.tcl``), so that
  the timing models agree with flat timing at the ports.
- The routed hold repair timed on the routed wires with the port budgets
  referred to the routed tree (``runs/09_ref_data_hold.rst``), the flow's
  barred cells kept out of it, and a routed setup recovery by threshold
  swaps (``runs/10_spares.rst``).
- Shift-mode timing models at SS, TT and FF beside the functional ones.
- ``make signoff`` compares its figures with ``runs/signoff.csv``,
  ``make signoff-record`` records them, and ``make release`` runs the
  release bars.

Figures
~~~~~~~

The README's target table gives every figure with its source. The main
ones: setup slack +16.5 ps at SS, hold slack +17.6 ps at FF, ``core_clk``
skew 39.8 ps and insertion 335.3 ps at SS, static drop 1.42% at most,
Gray buses at most 182.7 ps and 38.9 ps of spread, 145.3 mW, worst spare
reach 23.2 um (12.9 um at the focus registers), 27,858 core cycles an
iteration. Timing and power rest on the SRAMs' typical-only views and are
estimates.

What stays open
~~~~~~~~~~~~~~~

- Setup at SS has 16.5 ps in hand, 1.5 ps less than in 1.0, at the
  ``ref_data`` inputs: the router and sign-off differ by about 9 ps there,
  and the hold repair pads these paths to +19 ps at FF against its 10 ps
  aim (``runs/11_release_1_1.rst``).
- DRC rule V1.S.4, which sign-off does not judge, has 29 markers in the
  drawn windows at spare flops and OAI gates beside their tie cells' vias,
  which 1.0 did not have. The deck ran on 120 of the die's 600 windows.
- 102 of the 128 ``ref_data`` capture registers hang below a clock buffer
  that also drives four SRAM clock buffers, and arrive 16 ps late at SS,
  as read on the layout of ``runs/09_ref_data_hold.rst``; this was not
  read again on 1.1's layout.
- The models leave out the crossing bounds (exceptions with ``-to``), and
  do not cover the capture cycle of scan.
- The testbench misses mutants 1 and 98 (``tb/runs.txt``); an APB master
  that keeps its transfer through ``presetn`` can have one write run twice
  (fixed in release 1.2).

Release 1.2
-----------

Release 1.2 is commit 6616998. It is a metal-only change of release
1.1: the APB master need no longer be reset with ``presetn``
(``doc/interface.rst``, APB reset during a transfer). ``make release`` in a clean checkout of that
commit, with the locked limits beside it, rebuilt release 1.1's database,
confirmed its DEF's digest, applied the ECO and gave SIGNOFF PASS for
``fecht_dpd_eco1`` under the release bars with 30 checks passed, the frozen
check passing against release 1.1's layout, the ECO's own targets met and
the record compared with ``runs/signoff.csv``; every project check of
``make checks`` passed on the ECO's layout, the spare report included, and
``make eco-masks`` listed the masks (``runs/12_release_1_2.rst``). An
earlier release run of 35ba323 failed the frozen check, whose start DEF
that commit did not build. Later commits change records and documents,
the package list of CI and the order in which two checks wait under ``make
-j``, and no input of the layout or of sign-off. Release 1.1 stays
buildable as the ECO's start.

Release 1.2's final DEF (``build/eco/final/fecht_dpd.def``) has this
SHA-256 digest, and the next metal-only change starts from a database
whose DEF has it:

.. code-block:: text

   release 1.2 final DEF sha256 c90f74f5fb809c7d7a907e206e301326272a494b4c13d25931ac70c09085f286

What it holds
~~~~~~~~~~~~~

- Release 1.1's RTL (``rtl/``, locked) and scripts, which make rebuilds
  into release 1.1's database, checked against its DEF's digest above.
- The RTL and bench changes as patches (``eco/``), applied to a copy in
  ``build/eco/source``: the bridge's ``held`` mark and the held-master
  bench run ``apb_replay +master_holds``.
- The ECO (``flow/eco_apb_held.tcl``): ten spares rewired, 19 nets routed
  again, no cell added, removed, resized or moved, the layers from V5 up
  unchanged, and the masks M1 to M5 and V1 to V4 changed
  (``make eco-masks``).
- The sign-off configuration ``signoff/fecht_dpd_eco1.toml`` with the
  locked limits, its ``[frozen]`` table and its own targets, and the
  patched RTL's incremental synthesis as ``files.synth``.
- The hand-off views of ``make handoff``, from the ECO's layout, with the
  spare list marking the ten used spares.

Figures
~~~~~~~

The README's target table gives every figure with its source. The main
ones: setup slack +16.5 ps at SS, hold slack +14.7 ps at FF (at the held
mark's flop, +17.6 ps in release 1.1), ``core_clk`` skew 39.8 ps and
insertion 335.3 ps at SS, static drop 1.42% at most, Gray buses at most
182.7 ps and 38.9 ps of spread, 145.3 mW, 19 nets rerouted, ten spares
used and 1,667 free, 27,858 core cycles an iteration. Timing and power rest
on the SRAMs' typical-only views and are estimates.

What stays open
~~~~~~~~~~~~~~~

- The bench run ``crc_partial`` fails on the design: a lane's CRC error in
  a multiblock for which another lane has no CRC result does not close the
  capture with a link error, which the interface requires
  (``doc/design_review.rst``, row 29). It needs a change of the deskew's
  RTL. The run is outside the run list and stands in ``signoff/pending``.
  Release 1.3 fixes it.
- Sign-off's equivalence check cannot decide three CRC next states of lane
  2 against a whole synthesis of the patched RTL, so ``files.synth`` is the
  incremental synthesis, and the equivalence checker proves it and the
  ECO's netlist against the patched RTL's synthesis
  (``runs/12_release_1_2.rst``).
- DRC rule V1.S.4, which sign-off does not judge, marks the die 155 times,
  inside the masters of the 129 spare ``DFFHQNx1`` and of the 13 reset
  synchronizer flops; the spare kind's master must change in the next
  base-layer release. The deck ran on 120 of the die's 600 windows.
- Setup at SS has 16.5 ps in hand at the ``ref_data`` inputs, whose paths
  carry hold cells placed before routing; the fixes are for the next
  base-layer release (``runs/12_release_1_2.rst``).
- The free OR2 spares are up to 20.8 um from the bridge's focus registers,
  because the fix used both OR2s beside them. The spare flop of the held
  mark is in no scan chain.
- The testbench misses mutants 1 and 98 of the default draw, 94 of the
  draw with seed 17 and 19 of the draw with seed 5 (``tb/runs.txt``).
- The models leave out the crossing bounds (exceptions with ``-to``), and
  do not cover the capture cycle of scan.

Release 1.3
-----------

Release 1.3 is commit 8e286d1. It is a metal-only change of release 1.2:
a CRC error on any lane that the deskew reports from the first observation
window cycle until the capture's link status closes ends the iteration with
a link error, also when another lane has no CRC result for that multiblock
(``doc/interface.rst``, CRC results of a capture; ``doc/design_review.rst``,
row 29). ``make release`` in a clean
checkout of that commit, with the locked limits beside it, rebuilt release
1.1 and 1.2 and confirmed both DEF digests, applied the ECO and gave
SIGNOFF PASS for ``fecht_dpd_eco2`` under the release bars with 30 checks
passed, the frozen check passing against release 1.2's layout, the ECO's
own targets met and the record compared with ``runs/signoff.csv``. Every
project check of ``make checks`` passed on the ECO's layout, the spare
report included, and ``make eco2-masks`` listed the masks against both
earlier releases (``runs/13_release_1_3.rst``). Later commits change records
and documents only. A first release run, of commit 36d9f46, gave the same
result and the same final DEF before the bench gained 20 CRC rounds and
``make -j`` ran a flow call's stages in order. Release 1.2 stays buildable
as the ECO's start.

Release 1.2's final DEF (``build/eco/final/fecht_dpd.def``) is the start,
and release 1.3's (``build/eco2/final/fecht_dpd.def``) has this digest:

.. code-block:: text

   release 1.3 final DEF sha256 77d9a35cdec83e6a86addb944f9f8164504501a18be03d132aeb301f34745184

What it holds
~~~~~~~~~~~~~

- Release 1.1's RTL and scripts and release 1.2's patches and ECO, which
  make rebuilds and checks against both digests above.
- The deskew's RTL change (``eco/crc_any_lane.patch``) and four bench
  patches (``eco/apb_reset_order_tb.patch``, ``eco/crc_any_lane_tb.patch``,
  ``eco/mutant_tests_tb.patch``, ``eco/crc_cases_tb.patch``), applied after
  release 1.2's to a copy in ``build/eco2/source``: the rule's 39 captures
  in the listed run ``link_hold +crc_rounds``, the APB reset order testbench
  (``make apb-order``), the wait-state sweep, and the tests for the
  survivors of the draws with seeds 23 and 41.
- The ECO (``flow/eco_crc_any_lane.tcl``): three spares of cluster
  ``f109`` (NAND2, inverter, NOR2) rewired, 8 nets routed again, no cell
  added, removed, resized or moved, the layers from V4 up unchanged, and
  the masks M1 to M4 and V1 to V3 changed against release 1.2 (M1 to M5 and
  V1 to V4 against release 1.1, ``make eco2-masks``).
- The sign-off configuration ``signoff/fecht_dpd_eco2.toml`` with the
  locked limits, its ``[frozen]`` table against release 1.2's layout and
  its own targets (``nets_rerouted`` at most 16, the plan's estimate), and
  the incremental synthesis of the RTL with both patches as
  ``files.synth``.
- The hand-off views of ``make handoff``, from the second ECO's layout,
  with the spare list marking the 13 used spares of both ECOs.

Figures
~~~~~~~

The README's target table gives every figure with its source. The main
ones: setup slack +16.5 ps at SS, hold slack +14.7 ps at FF, ``core_clk``
skew 39.8 ps and insertion 335.3 ps at SS, static drop 1.42% at most, Gray
buses at most 182.7 ps and 38.9 ps of spread, 145.3 mW, 8 nets rerouted, 13
spares used and 1,664 free, 27,858 core cycles an iteration and 30 core
cycles from the lane pins to the capture. The deskew's worst setup slack
stays +70.2 ps; ``obs_crc_err``'s own path went from +124.8 to +113.2 ps at
SS (``runs/13_release_1_3.rst``).

What stays open
~~~~~~~~~~~~~~~

- Sign-off's ``rtl`` check rests 5 of 75,891 compare points (CRC bits of
  lanes 1 and 2) on 20,000 random cycles, not on a proof, and its
  ``equiv`` is judged against the incremental synthesis, as in release 1.2.
- Bench cases of the CRC rule that no listed round drives: a lane reset
  at the very edge of the failed write (``doc/design_review.rst``, row 42),
  and C + B of exactly 61 and 62. The rounds that put a lane fault in the
  word cycle of a failed block-15 word (row 34) cannot show at the ports
  whether the fault or the CRC error closed the capture.
- Mutant survivors 1 and 98 of the default draw, 10, 94 and 100 of the
  draw with seed 23 and 26, 92, 100 and 108 of the draw with seed 41, with
  their reasons in ``tb/runs.txt``, which come from reading the RTL.
- The free focus reach after both fixes: inverter 15.8 um, NAND2 16.3 um
  and NOR2 16.7 um at the deskew, OR2 20.8 um at the bridge, against the
  plan's 15 um (which holds over every spare of those kinds). The flop of
  the bridge's ``held`` mark is in no scan chain (``doc/integration.rst``,
  Test).
- For the next base-layer release, unchanged by this ECO: the hold cells
  placed before routing on the ``ref_data`` inputs, which leave setup at
  +16.5 ps, and the capture registers' late clock branch; the spare flop
  kind, whose ``DFFHQNx1`` master, with the reset synchronizers' flops,
  carries the 155 V1.S.4 markers and which becomes ``SDFHx1`` so that a
  later fix can join a chain by metal (``doc/plan.rst``, Metal-only fixes).
  The DRC deck ran on 120 of the die's 600 windows.
- The models leave out the crossing bounds (exceptions with ``-to``), and
  do not cover the capture cycle of scan.

Release 2.0
-----------

Release 2.0 is commit 7620809. It is a base-layer release, built again
from the RTL, which holds the fixes of releases 1.2 and 1.3, on release
1.1's outline, macro and pin placement and power grid (``doc/plan.rst``,
Release 2.0 changes). ``make release`` in a clean checkout of that commit,
with the locked limits beside it, built the block from the RTL to the GDS
and gave SIGNOFF PASS for ``fecht_dpd`` under the release bars, with the
lock judged and the record compared with ``runs/signoff.csv``, the
die-area goal met, and every project check of ``make checks`` passed
(``runs/14_release_2_0.rst``). Later commits change records and
documents only.

Release 2.0's final DEF (``build/flow/final/fecht_dpd.def``) has this
SHA-256 digest, and the next metal-only change starts from a database whose
DEF has it (``make eco-start``):

.. code-block:: text

   release 2.0 final DEF sha256 73c3c7294d43e91749523a9a04f7284cde7fb885951aa2db0bc1809ecac8f90a

What it holds
~~~~~~~~~~~~~

- The RTL with the bridge's held mark and the deskew's any-lane CRC rule,
  and the bench with release 1.3's rounds and five more CRC rounds (the
  lane reset at the failed write, C + B of exactly 61 and 62), 44 captures
  in ``link_hold +crc_rounds``.
- The ``ref_data`` inputs kept from the early hold repairs and repaired on
  the routed wires (``flow/reference_inputs.tcl``), and their 128 capture
  registers on a clock branch of their own (``flow/cts.tcl``).
- 133 clusters of 13 spare cells (1,729 cells, 244.3 um2), both flops of a
  cluster ``SDFHx1``, all free, and the bridge's ``held`` flop in chain 15.
- The support for the next metal-only fix, pointed at this release: ``make
  eco-start`` and ``eco-start-bad``, ``make eco-source ECO_PATCHES=...``,
  ``make eco-masks ECO_GDS=...`` and ``make spare-report``.

Figures
~~~~~~~

The README's target table gives every figure with its source. The main
ones: setup slack +26.7 ps at SS, hold slack +17.4 ps at FF, ``core_clk``
skew 46.5 ps and insertion 341.4 ps at SS, static drop 1.43% at most, Gray
buses at most 188.2 ps and 47.0 ps of spread, 145.3 mW, worst spare reach
24.3 um (11.6 um at the focus registers), 27,858 core cycles an iteration
and 30 core cycles from the lane pins to the capture. Timing and power
rest on the SRAMs' typical-only views and are estimates.

What stays open
~~~~~~~~~~~~~~~

- Sign-off's ``rtl`` check rests 8 of 75,891 compare points
  (``u_lane1.crc[0]``, ``crc[2]``, ``crc[11]``, ``u_lane2.crc[0]``,
  ``crc[2]``, ``crc[11]``, ``u_lane3.crc[0]``, ``crc[11]``) on 64 random
  runs of 20,000 cycles, not on a proof.
- The block's worst setup gained 10.2 ps, under half of the 41 ps
  estimated for the ``ref_data`` paths, because the multiplier stages of
  the basis unit and the MAC lanes at +26.7 to +29 ps now bind; the
  ``ref_data`` paths themselves gained 42.2 ps.
- The capture branch is chosen on placement estimates; routed, its
  registers' late arrival spreads over 10.8 ps at SS, and no project check
  compares it with the domain's mean. The reference SRAMs' clock buffers
  stand 16 to 22 ps after the mean in the tree stage's estimate, with hold
  met at their pins.
- DRC rule V1.S.4, which sign-off does not judge, marks the 13 reset
  synchronizer flops (``DFFASRHQNx1``), two markers each; the kit has no
  other flop with an asynchronous set and reset. Five draws of 120 windows
  ran, and windows that none drew were not checked.
- Bench: the race round at the failed write accepts either CRC bit, the
  round at the writing edge rests on RTL simulation's zero-delay crossing,
  and the fault-timing sweep (``doc/design_review.rst``, row 34) cannot
  show which event closed a capture.
- Mutant survivors 1 and 98 of the default draw and 8, 99 and 111 of the
  draw with seed 73, and those of the earlier draws, with reasons in
  ``tb/runs.txt`` that come from reading the RTL. Survivor 99 changes
  ``coef_data`` while ``coef_valid`` is low, which the interface leaves
  undefined.
- A fix's chain join needs its two new links timed in shift mode, which no
  project check does yet (``doc/design_review.rst``, row 51).
- The models leave out the crossing bounds (exceptions with ``-to``), and
  do not cover the capture cycle of scan.

Release 2.1
-----------

Release 2.1 is commit e8a8844. It recovers power on release 2.0's outline,
macro and pin placement, power grid and spare plan, with a clock gate in
front of every SRAM macro, every SRAM wrapper's read hold register and the
present coefficient set (``doc/plan.rst``, Power). ``make release`` in a
clean checkout of that commit, with the locked limits and testbench beside
it, built the block from the RTL to the GDS and gave SIGNOFF PASS for
``fecht_dpd`` under the release bars, with the lock judged, the record
compared with ``runs/signoff.csv``, the power goal (101.0 mW, at most
115 mW) and the die-area goal met, and every project check of ``make
checks`` passed (``runs/15_release_2_1.rst``). The same command on a clean
checkout of d25079d gave the same final DEF and verdict. Later commits change records,
documents, the hand-off check's shift ports, the release that ``make
eco-start`` checks against, and CI's targets, which leave coverage and
mutants to ``make test`` and the sign-off runs.

Release 2.1's final DEF (``build/flow/final/fecht_dpd.def``) has this
SHA-256 digest, and the next metal-only change starts from a database whose
DEF has it (``make eco-start``):

.. code-block:: text

   release 2.1 final DEF sha256 1b0b02c48c7707008256d5f7a2656671de8a6eff06a2d5fc4a8a2404e10ed787

What it holds
~~~~~~~~~~~~~

- Release 2.0's RTL with two clock gates in each SRAM wrapper (the macro's,
  enabled by ``ce``, and the read hold register's, enabled by the read
  flag), the present set behind ``u_solve.u_present_gate``, and release
  2.0's testbench unchanged.
- The tree stage's gate sizing (``ICGx8DC`` at each macro's clock pin and
  at the 16 register gates) and its search for each macro gate's tree net,
  with slower gates and a delay buffer for early nets (``flow/cts.tcl``),
  and the port buffer step that restores a buffer on a port that repair
  folded into logic (``flow/port_buffers.tcl``).
- 130 clusters of 13 spare cells (1,690 cells), all free.
- The checks of the gated macros (``make sram-gates``), the duty probe
  (``make sram-duty``), the gate enable slack (``make gate-enable-slack``),
  the gated branches in ``make clock-report``, and ``make power-report``.

Figures
~~~~~~~

The README's target table gives every figure with its source. The main
ones: 101.0 mW on the workload (release 2.0: 145.3 mW), setup slack
+30.7 ps at SS, hold slack +16.1 ps at FF, ``core_clk`` skew 48.7 ps and
insertion 353.2 ps at SS, static drop 1.03% at most, Gray buses at most
220.0 ps and 53.6 ps of spread, worst spare reach 23.5 um (11.3 um at the
focus registers), 27,858 core cycles an iteration and 30 core cycles from
the lane pins to the capture. Timing and power rest on the SRAMs'
typical-only views and are estimates, and the macros' saving rests on
views that charge every clock edge.

What stays open
~~~~~~~~~~~~~~~

- The macros' 39.6 mW saving is measured with the kit's SRAM views, which
  charge 1.345 pJ at every clock edge, enabled or not. A memory whose view
  charges its clock only in enabled cycles would show much less.
- Sign-off's ``rtl`` check rests 8 compare points (``u_lane0.crc[0]``,
  ``crc[2]``, ``crc[11]``, ``crc_kept[0]`` and the same four of
  ``u_lane1``) on 64 random runs of 20,000 cycles, not on a proof.
- The read hold branches arrive up to 29.9 ps after the ``core_clk`` mean
  at SS, which the skew target holds but the tree builder does not even
  out, and the tree stage's estimates of the macro gates' long wires
  differed from the routed arrivals by up to 33 ps in an earlier layout.
- The gated macros' checks run on the RTL in zero-delay simulation; the
  present set's gate has no probe of its own.
- Mutant survivors 1 and 98 of the default draw and 14, 21, 29 and 96 of
  the draw with seed 97, with reasons in ``tests/mutants/README.rst``;
  those of earlier draws stay in ``tb/runs.txt``.
- DRC rule V1.S.4, which sign-off does not judge, marks the reset
  synchronizers' ``DFFASRHQNx1`` flops (four markers in each of the seed 21
  and 22 draws, none in the default draw); the kit has no other flop with
  an asynchronous set and reset. Each draw leaves four fifths of the
  windows out.
- A fix's chain join needs its two new links timed in shift mode, which no
  project check does yet (``doc/design_review.rst``, row 51). The models
  leave out the crossing bounds and do not cover the capture cycle of scan.
- The shift model's setup arcs at ``scan_in[8]`` lie up to 7.2 ps below
  the ``func`` model's (hold up to 1.2 ps), because chain 8's first flop has
  its D pin tied low and its SI arcs depend on D and SE; the shift model's
  figure is the right one for shift, traced at SS only
  (``doc/integration.rst``). The hand-off check cannot compare that chain
  end, because it lies behind a clock gate.
- CI runs no coverage or mutant draw: each bench build spends about 17
  minutes in Verilator's gate optimization on this machine (cause not
  traced), and with them CI ran over its 30 minutes; they run in ``make
  test`` and the sign-off runs (``runs/15_release_2_1.rst``).

Release 2.2
-----------

Release 2.2 is commit c671468. It mends three faults of release 2.1's RTL
and is built again from the RTL on release 2.1's outline, macro and pin
placement, power grid and spare plan: an iteration commits and ends only
after the last coefficient has been transferred at the pins, a ``GRAM`` job
over one word stores the right entries, and a core reset of the minimum
length no longer lets the deskew count a lane that is still returning its
write pointer. ``make release`` in a clean checkout of that commit, with
the locked limits beside it, built the block from the RTL to the GDS and
gave SIGNOFF PASS for ``fecht_dpd`` under the release bars, with the lock
judged, the record compared with ``runs/signoff.csv``, the goals met
(power 100.5 mW, iteration 27,860 cycles) and every project check of
``make checks`` passed (``runs/16_release_2_2.rst``). Later commits change
records and documents only.

Release 2.2's final DEF (``build/flow/final/fecht_dpd.def``) has this
SHA-256 digest, and the next metal-only change starts from a database whose
DEF has it (``make eco-start``):

.. code-block:: text

   release 2.2 final DEF sha256 143144c5c11605cfb58917770b864e46364132fdaf975716357c614c6fb778b2

What it holds
~~~~~~~~~~~~~

- Release 2.1's RTL with the three mends: the solve unit's
  ``S_SEND_DRAIN`` state, which waits for the pin and spare registers to
  empty (``coef_sent``), the sequencer's hold of a one-word ``GRAM`` job
  until the drain ahead of it has read its last lane, and the deskew's
  ``avail_known`` flop, which keeps the first cycle out of a core reset
  from counting as a slot-0 write.
- A case for each fault in the testbench runs ``backpressure``, ``lag``
  and ``reset``, each seen to fail on release 2.1's RTL, and
  ``tests/cases/gram_one_word`` with its generator.
- Release 2.1's flow, constraints and sign-off configuration, unchanged.

Figures
~~~~~~~

The README's target table gives every figure with its source. The main
ones: 100.5 mW on the workload, setup slack +25.5 ps at SS, hold slack
+15.4 ps at FF, ``core_clk`` skew 39.9 ps and insertion 333.6 ps at SS,
static drop 1.00% at most, Gray buses at most 222.5 ps and 67.2 ps of
spread, worst spare reach 23.5 um (12.0 um at the focus registers), 27,860
core cycles an iteration and 30 core cycles from the lane pins to the
capture. Timing and power rest on the SRAMs' typical-only views and are
estimates, and the macros' saving rests on views that charge every clock
edge.

What stays open
~~~~~~~~~~~~~~~

- The macros' saving rests on the kit's SRAM views, which charge every
  clock edge, enabled or not.
- Sign-off's ``rtl`` check rests 6 compare points (``u_lane2.crc[0]``,
  ``crc[2]``, ``crc[11]``, ``crc_kept[0]``, ``crc_kept[2]`` and
  ``crc_kept[11]``) on 64 random runs of 20,000 cycles, not on a proof.
- The gated macros' checks run on the RTL in zero-delay simulation; the
  present set's gate has no probe of its own.
- The three new testbench cases were seen failing on release 2.1's RTL in
  the four-state simulator only, and the reset sweep takes one fraction of
  a core cycle and one lane placement over the whole multiblock.
- Mutant survivors 1 and 98 of the default draw, with reasons in
  ``tests/mutants/README.rst``; the seed 97 draw was not repeated.
- The shift model's ``scan_in[8]`` arcs lie up to 3.4 ps from the ``func``
  model's, because chain 8's first flop has its D pin tied high; read from
  the netlist, not traced with the timer (``doc/integration.rst``).
- DRC rule V1.S.4, which sign-off does not judge, marks lane 0's reset
  synchronizer flops (four markers in the default and the seed 31 draw);
  each draw leaves four fifths of the windows out.
- A fix's chain join needs its two new links timed in shift mode, which no
  project check does yet (``doc/design_review.rst``, row 51). The models
  leave out the crossing bounds and do not cover the capture cycle of scan.
- CI runs no coverage or mutant draw; they run in ``make test`` and the
  sign-off runs.
