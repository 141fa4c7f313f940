Release 1.2, the held-transfer ECO
==================================

Release 1.2 lets an APB master keep its transfer through ``presetn``. The
change is a metal-only ECO on release 1.1's routed database: ten spare
cells serve the bridge's new ``held`` mark, and 19 nets are routed again.
This record holds the runs that made and judged it, and the findings of the
review of release 1.1.

The change
----------

The rule is in ``doc/interface.rst`` (*APB reset during a transfer*) and in
the APB section of the plan (``doc/units/50_apb.rst``, Bridge). The RTL
change is ``eco/apb_held_transfer.patch`` (the ``held`` register, the
``replay`` term that keeps the bridge from opening a transfer again, and
the answer with ``pslverr`` to a replayed access), and the bench change is
``eco/apb_held_transfer_tb.patch``. ``make eco-source`` applies both to a
copy in ``build/eco/source``; ``rtl/`` stays release 1.1's and equals the
locked copy.

A review of the rule worked its commonest cases through the patched RTL in
the bench before the layout was changed (``doc/design_review.rst``, rows 18
to 28). The rule and the RTL held at every case; the review found three
faults in the interface's text, which were fixed. The listed run
``apb_replay +master_holds`` sweeps an APB reset over 123 phases of a held
``START``, ``UC_DATA_HI`` write and ``UC_DATA_HI`` read, and over a reset
that ends at the setup phase, two transfers back to back, a core reset
inside the APB reset, a 55 ns reset, ``ID`` reads and two resets in a row.

.. list-table::
   :header-rows: 1

   * - Run (``signoff run ... --only bench``)
     - Release 1.1's RTL
     - Patched RTL
   * - ``apb_replay +master_holds`` (listed)
     - FAIL, 251 checks
     - PASS, 8.8 to 9.8 s
   * - ``apb_replay`` (release 1.1's sweeps only, unlisted)
     - PASS
     - PASS
   * - The other eleven listed runs
     - PASS
     - PASS
   * - Whole run list
     - FAIL, only the held run
     - PASS, 20 of 20 items, 114 s

The start
---------

``make eco`` rebuilds release 1.1 from the unchanged RTL and scripts and
compares its final DEF with the digest that ``doc/release.rst`` records.
The rebuild of commit 07032c5 matched:

.. code-block:: text

   check-start: build/flow/results/asap7/fecht_dpd/base/6_final.def sha256 cf42a9f29a2ecccbe767dd430a82c052a107456a6a86d279875ddf64231a0f54
   check-start: release 1.1 sha256 cf42a9f29a2ecccbe767dd430a82c052a107456a6a86d279875ddf64231a0f54
   check-start: PASS

``make eco-start-bad`` moves one cell of that DEF by one site and shows the
check failing:

.. code-block:: text

   <     - FILLER_0_120 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 8640 2160 ) N ;
   >     - FILLER_0_120 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 8694 2160 ) N ;
   check-start: FAIL, the rebuilt start differs from the release
   eco-start-bad: the moved start failed, as it must

The ECO
-------

``flow/eco_apb_held.tcl`` maps the patch onto the spares of the focus
cluster ``f108`` beside the bridge's setup gate and the OR2 of ``f103``
(``doc/plan.rst``, The fix of release 1.2). It checks that every spare is
still on its tie, moves the pins, takes the wires off the touched nets and
routes them again on M2 to M7. The stage ran in 46 s, and the router left
no DRC violation. The spare flop is clocked from ``clknet_leaf_1_pclk`` and
is in no scan chain.

.. image:: ../doc/images/fecht_dpd_eco1.png
   :width: 260

The picture (``make eco-image``) shows the bridge's corner of the die, 150
to 176 um by 258 to 296 um, with the wires of the 19 nets that the ECO
routed again and no other signal wire; the long vertical wire is the
``pclk`` leaf net, and the APB pins lie on the north edge.

The first layout used nine spares, with ``penable`` straight into the new
terms. A whole sign-off of it (``signoff run signoff/fecht_dpd_eco1.toml -j 8``
at commit 5cafa50)
passed every check but the record, which had no row yet, and read the
block's worst hold there: +5.4 ps at FF at the spare flop's ``D`` from
``penable``, against +17.6 ps for release 1.1. The cluster's spare
``BUFx2`` now delays ``penable`` into the new terms, which the plan allows
for a hold repair. The router's own timing:

.. list-table::
   :header-rows: 1

   * - Figure (router)
     - Release 1.1
     - Nine spares
     - Ten spares (release 1.2)
   * - Setup, SS
     - +20.1 ps
     - +20.1 ps
     - +20.1 ps
   * - Hold, FF
     - +18.1 ps
     - +6.2 ps, at ``eco_spare_f108_dff_1/D``
     - +15.5 ps, at ``eco_spare_f108_dff_1/D``

Equivalence
-----------

Sign-off's ``equiv`` compares the final netlist with ``files.synth``. With
the whole patched RTL synthesized as the base was (``build/eco/synth``), it
left three next states undecided and failed:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 306 s
           error registers: 3 of 24688 registers' next states are undecided: u_lane2.crc[0], u_lane2.crc[11], u_lane2.crc[2]

The patch changes only the bridge, but synthesis of the patched RTL built
the lanes' CRC trees in other forms (lane 2's CRC cone went from 142 to
147 cells, with other XOR and full-adder covers), and the check's solver
cannot pair those trees with the released layout's. A run with the
configuration's patience raised from 3 to 12, and one against a synthesis
that built its operators as release 1.1's had, gave the same three
points. The equivalence checker proved the same two netlists equal, register by
register, in under a minute, so the points are equal and the check's solver
gives up on them.

``files.synth`` is therefore the patched RTL's incremental synthesis
(``scripts/eco_synth.py``): release 1.1's synthesis with the fan-in cones
of the bridge's 88 registers replaced by those of the patched RTL's
synthesis, and the new ``held`` register added (236 gates and the register
copied, 144 gates of release 1.1's cones swept).
With it, sign-off's ``equiv`` passes. ``make eco-equiv`` proves the chain
with the equivalence checker in 35 s: the patched RTL's synthesis against the patched RTL
(with its own stages), and the incremental netlist and the ECO's routed
netlist against that synthesis, register by register. The checker pairs
``eco_spare_f108_dff_1`` with the RTL's ``u_apb.u_bridge.held`` by itself
and leaves the 257 free spare flops unpaired (``tools/README.rst``).

Sign-off
--------

``make signoff-record TOOL_THREADS=8 FLOW_THREADS=8`` on the ECO of commit
579971e gave SIGNOFF PASS for ``fecht_dpd_eco1`` with 29 checks passed
(the lock judged; record not applicable, because the run wrote it) in 42
minutes, and wrote the configuration's rows in ``runs/signoff.csv``. The
``frozen`` check passed its 15 items against release 1.1's DEF: base
layers, placement, pins, pin order, outline, the clock tree with one
change (the spare flop on the ``pclk`` leaf, the listed exception), and
the layers V5 to M9. Its figures and the ECO's own targets:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 316 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        7 of 7 items passed, 0 s
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 19

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (release run, 53d3807)
     - Release 1.2 (this run)
   * - Setup slack, SS
     - +16.5 ps (``ref_data[13]``)
     - +16.5 ps (``ref_data[13]``)
   * - Hold slack, FF
     - +17.6 ps
     - +14.7 ps (``eco_spare_f108_dff_1/D`` from ``penable``)
   * - Workload power, TT
     - 145.3 mW
     - 145.3 mW
   * - Cell area
     - 19,779.7 um2
     - 19,779.7 um2 (the spares were counted before)
   * - Wire length
     - 880,020 um
     - 880,068 um
   * - Static drop, worst rail
     - 1.42%
     - 1.42%
   * - Cells of ``files.synth`` (sign-off's count)
     - 102,062
     - 102,155 (the incremental synthesis)
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 on the patched RTL (survivors 1, 98)
   * - Coverage, lines and branches
     - 99.76%, 98.93%
     - 99.76%, 98.93% (the patched RTL and bench)
   * - Bench, gate-level runs
     - passed
     - 20 of 20 items, 24 of 24 gate-level items on the ECO's netlist

Sign-off's timing tables of both runs, compared by
``scripts/slack_compare.py --endpoints 'u_apb*'``: the APB unit's worst
setup slack stayed at +69.1 to +69.2 ps at SS (a core register) and its
worst hold slack at +19.4 ps at FF. Two endpoints lost more than 5 ps of
hold at FF, ``pready`` (+48.8 to +41.3 ps) and ``pslverr`` (+48.2 to
+42.4 ps), whose next state now passes a spare OR2. Fifty bridge endpoints
behind the gated setup term lost more than 5 ps of setup, all with over
4 ns left. The new endpoint, the spare flop's ``D``, has +4,680 ps of setup
at SS and +14.7 ps of hold at FF. The APB ports' own slack did not move by
more than 0.6 ps.

The project's own checks of ``make checks`` on the ECO's layout, netlist
and patched RTL, with that run's parasitics, all passed:

.. code-block:: text

   gray_report: PASS all 8 buses at ss and ff
   clock-report: PASS
   design_figures: PASS SLVT share 4.31% within 32%
   scan_flush: PASS 16 chains flush
   xprop_check: PASS
   reset_reach: PASS
   loop_slack: PASS every loop closes in one cycle, worst slack 26.7 ps at SS
   spare_report: 10 spares used, 1667 free, 0 with an open pin
   spare_report: PASS reach 25.0 um over the free spares, focus reach 15.0 um over the free spares of the kinds that no fix used and over every spare of the others
   gds_layers: PASS cells and placed instances are the same, 9 layers differ (45 s)
   gds-layers-bad: PASS the moved instance failed, as it must

The clock report read ``core_clk`` at 39.8/335.3 ps (skew/insertion) at
SS and 32.6/229.5 ps at FF, as in release 1.1, and ``pclk`` at 1.6/60.8 ps
at SS with 92 sinks, one more than before. The Gray buses stayed at 182.7
ps at most with 38.9 ps of spread. The spare report's focus reach over the
free spares rose for each kind that the fix used (13.2 um at most), and for
OR2, whose two spares beside the bridge it used, to 20.8 um at
``u_apb.u_bridge.u_irq_sync.stage[1]``, with 12.9 um over every OR2 spare.

``make handoff HANDOFF_SPEF_DIR=build/signoff/full/parasitics`` on that
layout passed its checks: 568 signal pins and both supplies, the models
within 0.45 ps (``func``) and 0.67 ps (``shift``) of flat timing at SS, TT
and FF, and a spare list of 1,677 rows with 10 marked used.
``make handoff-check-bad`` there showed every bad case failing: an
abstract without its M8 supply, the fast models timed as the slow corner in
both modes, and a timed ``scan_en``.

Release run
-----------

The first ``make release TOOL_THREADS=8 FLOW_THREADS=8`` from a clean
checkout of 35ba323, with the locked limits beside it, failed two checks:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/flow/final/fecht_dpd.def
   ERROR goals        2 of 7 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   SIGNOFF FAIL fecht_dpd_eco1 (not signed off): 28 passed; failed: frozen, goals

The frozen start is the copy of release 1.1's final DEF that ``make final``
writes, and the ECO's targets had built only the flow's own
``6_final.def``; in the build of the record run that copy stood from an
earlier ``make final``. The ECO's goals failed because the frozen check
measured nothing. Every other check passed with the record run's figures,
and the record compared 17 of 17 equal. Commit 6616998 makes ``make eco``
build the copy.

The second ``make release TOOL_THREADS=8 FLOW_THREADS=8``, from a clean
checkout of 6616998 with the locked limits beside it, rebuilt release 1.1
(its DEF's digest matched), applied the ECO and gave SIGNOFF PASS for
``fecht_dpd_eco1`` under the release bars:

.. code-block:: text

   check-start: release 1.1 sha256 cf42a9f29a2ecccbe767dd430a82c052a107456a6a86d279875ddf64231a0f54
   check-start: PASS
   PASS  frozen       15 of 15 items passed, 326 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fecht_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock was judged and the record compared with ``runs/signoff.csv``.
The figures equal the record run's, and the ECO's final DEF is byte for
byte the record run's (SHA-256 c90f74f5fb809c7d7a907e206e301326272a494b
4c13d25931ac70c09085f286). Every project check of ``make checks`` passed
on the ECO's layout with the run's parasitics (Gray buses, clock report,
design figures, 16 chains flushed, four-state check, reset reach, loop slack
+26.7 ps, spare report with 10 used and 1,667 free), and ``make eco-masks``
listed the same nine masks with every cell and placed instance equal. The
release run took 57 minutes on eight threads.

CI
--

``.ci/run`` with no ``HOME`` on a clean clone of 055a2e4 passed in 463 s.
It runs ``make -j3 ci``, which now also builds the ECO through its routed
database, runs ``signoff run signoff/fecht_dpd_eco1.toml --only
lock,design,bench`` (20 of 20 bench items) and proves the ECO's netlist
equal to the patched RTL (``make eco-equiv``). A first try under ``make
-j3`` failed at ``gray-report-bad``, which had started before the placed
layout existed (ORD-0003); commit 055a2e4 makes it and ``reset-reach`` wait
for what they read.

Masks
-----

``make eco-masks`` compares release 1.1's GDS with the ECO's
(``scripts/gds_layers.py``). Every cell and every placed instance is the
same (259 cells, 273,370 instances), and the shapes of nine layers differ,
all within 158.7 to 167.6 um in x and 267.0 to 292.5 um in y:

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes only in 1.1
     - Shapes only in 1.2
   * - M1
     - 18
     - 28
   * - V1
     - 18
     - 28
   * - M2
     - 91
     - 138
   * - V2
     - 32
     - 54
   * - M3
     - 92
     - 133
   * - V3
     - 18
     - 26
   * - M4
     - 33
     - 43
   * - V4
     - 2
     - 0
   * - M5
     - 3
     - 0

The change therefore needs nine masks, M1 to M5 and V1 to V4. The M1
shapes are the landing pads of the new and removed pin vias. V5 and every
layer above it are unchanged, and sign-off's ``frozen`` check holds them.
``make gds-layers-bad`` moves one cell by a site and shows the comparison
failing on that instance.

Findings of the review of release 1.1
-------------------------------------

1. DRC rule V1.S.4
~~~~~~~~~~~~~~~~~~

Every marker of the release run's draw (29) and of the draw with ``--seed
17`` (51) lies between two V1 shapes inside a flop master's own layout,
read on release 1.1's GDS; no router via takes part, neither of the tie
nets nor of any other net. The spare ``OAI21x1`` is near every marker only
because it starts the cluster's third row just above the flop. In
``DFFHQNx1`` the two vias are the cell's internal wiring. The deck finds
an M2 end-cap by sizing the M2 beside a via down and up by 2.5 nm, which
leaves nothing of the cell's strip of exactly 5 nm, so it reads one edge
as having no end-cap and applies the 27 nm of V1.S.4 to corners 26.9 nm
apart. The design rule manual (V1 to V3 rules) gives the same 27 nm. Of
the 51 markers of the second draw, 43 are in spare ``DFFHQNx1`` and 8 in
the ``DFFASRHQNx1`` of the reset synchronizers, which have the same
pattern. Every instance of these masters carries it, so the die holds one
marker in each of the 129 spare flops and two in each of the 13
synchronizer flops, 155 in all. Sign-off lists V1.S.4 among the rules that
stock blocks break too and does not judge it.

The cause lies in the cell, not in the tie nets' routing, so this ECO's
routing clears nothing. The next base-layer release must give the ``dff``
kind the design's own register master: in ``flow/spares.tcl`` the entry
``dff DFFHQNx1_ASAP7_75t_R 1`` becomes ``dff SDFHx1_ASAP7_75t_R 1``, with
``SE`` and ``SI`` tied as every other input. The cluster's second row then
grows from 2.160 to 2.430 um, every cluster gains 0.073 um2 (9.4 um2 in
all), and the farthest kind lies 1.27 um from the cluster's middle, within
the placement margin's 1.4 um. The 26 markers of the synchronizers stay,
because the kit has no other flop with an asynchronous set and reset.

2. The plan's layout figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``doc/plan.rst``, Layout results, now points to the README's target table,
which gives the latest release's signed-off figures, and to
``doc/release.rst``.

3. The ``ref_data`` capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ref_data_capture.tcl``, one OpenROAD session a corner on release
1.1's final DEF with the release run's SPEF, timed every capture register;
its worst paths equal sign-off's tables to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Distance from the pin
     - 67 to 136 um (median 108.5)
     -
   * - Clock arrival against the reference register (midway)
     - +9.9 to +11.9 ps
     - +16.0 to +18.5 ps
   * - Setup slack
     - +16.5 to +95.2 ps
     - +198.9 to +229.8 ps
   * - Hold slack
     - +103.6 to +180.9 ps
     - +27.5 to +56.5 ps
   * - Hold cells on the path (2 to 6 a path, 543 in all)
     - 59.1 to 224.1 ps
     - 28.1 to 97.1 ps

All 128 registers now hang on six leaves below one buffer
(``clkbuf_6_18__f``), whose driving net also carries the clock buffers of
both reference SRAMs and basis SRAMs 4 and 5; release 1.0's split into 26
on time and 102 late is gone, and all arrive about 11 ps (SS) and 18 ps
(FF) after the reference register. Hold at FF asks each path for 55.5 to
65.1 ps: 29.3 ps of derate without reconvergence credit, because the launch
is an input delay, 17.6 ps for the late capture clock, and the uncertainty
and hold time. Wire and repeaters give about 21.5 ps, and distance is not
the cause (the nearer registers carry more hold cells). All 543 hold cells
were placed before routing, 333 by the tree stage's repair and 210 by the
global-route stage's, each to its 20 ps margin on estimates; the routed
repair added none. They leave the paths 17.5 to 46.5 ps above the routed
10 ps aim at FF, which costs about 2.3 ps of SS setup for each ps. On
``ref_data[13]`` four hold cells take 184.7 of the path's 288.7 ps.

For the next base-layer release, by subtracting stage delays (upper
bounds): keep these ports out of the two early hold repairs and leave them
to the routed repair at 10 ps, which lifts the worst setup from +16.5 to at
most +28.5 ps; and clock the capture registers at the mean by keeping the
four SRAM clock buffers off their branch, about +29 ps more. Moving the
registers to their pins gains under 10 ps. The constraints need no change.
This ECO changes nothing there. The 1.1 record's +19.1 ps of FF hold for
these registers was not found on the port paths, whose worst is +27.5 ps.

4. Mutants
~~~~~~~~~~

Draws on release 1.1's RTL with the base bench, each with ``signoff run
signoff/fecht_dpd.toml --only mutants --seed N -j 4`` (490 to 670 s each).
The seed 5 draw was made after the seed 17 tests were in.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All
     - Control
     - Survivors
   * - default
     - release 1.1's
     - 29 of 30
     - 19 of 20
     - 1, 98
   * - default
     - with the new tests
     - 29 of 30
     - 19 of 20
     - 1, 98
   * - ``--seed 17``
     - release 1.1's
     - 26 of 30
     - 19 of 20
     - 4, 8, 9, 11, 94
   * - ``--seed 17``
     - with the new tests
     - 30 of 30
     - 19 of 20
     - 94
   * - ``--seed 5``
     - with the seed 17 tests
     - 28 of 30
     - 18 of 20
     - 19, 27, 93, 111
   * - ``--seed 5``
     - with all new tests
     - 29 of 30
     - 20 of 20
     - 19

The better tests, written from the specification:

- 4, a Booth digit's ``one`` flag in FIR tap 3: ``lag_high`` now has a
  second low-pass tap set with the same DC gain, whose digits take the other
  flag, and ``lag`` compares its coefficients with the model.
- 8, the deskew ignoring lane 3's ``rd_avail``: ``overflow`` slows lane 3
  until its buffer runs dry and requires ``STATUS.RUNNING`` low and only
  lane 3's LAP bit in ``LANE_ERR``.
- 9, ``spare_addr[1]``: ``lag`` takes the ``lag_low`` coefficients with
  ``coef_ready`` high one cycle in eight, so that they queue in the port's
  spare register.
- 11, ``~it_path`` in ``u_capture.obs0_ce``: ``overflow`` runs a basis pass
  on path 1 between two correlations of path 0 and requires the same
  ``PEAK``.
- 27, bit 0 of ``sum_im``: a real-valued case (``real_signal``, stream 3 of
  ``model/gen_vectors.py``), whose coefficients have no Q part.
- 93, ``ITER_CYCLES`` saturation: ``apb`` releases a waiting iteration
  65,600 cycles after its start and requires 0xFFFF.
- 111, the Gram cursor: the split program of ``backpressure`` starts with a
  Gram pass over entries 0 to 17.

Mutant 94 (the reset term of ``u_apb.u_regs.req_seen`` inverted) changes
nothing that a port can see at the stated clocks, because the two versions
differ only for a request toggle that finds the register block busy, which
lasts at most six core cycles, while two toggles reach the core at least 13
core cycles apart (``tb/runs.txt``). Mutant 19 (``crc_done == 4'hF`` stuck
at 1 in ``u_deskew.obs_crc_err``) behaves as the interface requires where
the design does not: the new run ``crc_partial`` makes lane 2 report a CRC
error for the multiblock that the observation window starts in while lane
1, aligned on the block before the release, has no CRC result there. The
design closes the capture clean and sends 16 coefficients, where the
interface requires a link error (``doc/design_review.rst``, row 29). The
run fails on the design, so it stays outside the run list, which holds the
twelve runs that sign-off takes, and stands in ``signoff/pending``.

The bench's twelve runs took 9.6 s of simulation against 8.0 s before, and
the bench check 89 s against 86 s. The patched configuration's own draw is
in the sign-off run above.

What was not run or stays open
------------------------------

- ``crc_partial`` fails on the design: a CRC error on one lane in a
  multiblock for which another lane has no CRC result does not close the
  capture with a link error (``doc/design_review.rst``, row 29). It needs a
  change of the deskew's RTL and the lane unit's section. The run stays out
  of the run list and in ``signoff/pending``.
- Sign-off's ``equiv`` cannot decide three CRC next states of lane 2 against
  a whole synthesis of the patched RTL, so ``files.synth`` is the
  incremental synthesis, and the equivalence checker carries the proof from it to the
  patched RTL (``make eco-equiv``).
- The die holds 155 V1.S.4 markers, inside the masters of the spare
  ``DFFHQNx1`` (129) and of the reset synchronizers' ``DFFASRHQNx1`` (26).
  Sign-off does not judge the rule, and the deck ran on 120 of 600 windows.
  The spare stage's fix is for the next base-layer release.
- Setup at SS keeps +16.5 ps at the ``ref_data`` inputs; the fixes found
  above are for the next base-layer release.
- Over the free spares, the focus registers of the bridge are up to 20.8 um
  from an OR2, because the fix took both OR2s beside them; every other kind
  stays within 15 um, and every kind within 25 um of every cell.
- The spare flop that holds ``held`` is in no scan chain, so scan tests
  cannot set or observe it.
- Mutants 1 and 98 survive the default draw on the patched RTL as on 1.1's,
  94 survives the draw with seed 17 and 19 the draw with seed 5, each with
  its reason in ``tb/runs.txt``. The seed 17 and seed 5 draws were made on
  release 1.1's RTL only.
- The interface's "two or three wait states" was seen only as three in the
  held-master sweeps, and a transfer opened at edge 2 of a reset races the
  reset into the core, which RTL simulation resolves one way only.
- Not rerun for this release: ``make latency-report`` and ``make
  pin-buffer-latency`` (the lanes are release 1.1's), and the fixes for
  V1.S.4 and the ``ref_data`` paths, which were estimated and not built.
