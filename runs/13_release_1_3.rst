Release 1.3, the CRC error ECO
==============================

Release 1.3 makes a CRC error on any lane close a capture with a link
error, also when another lane has no CRC result for that multiblock
(``doc/design_review.rst``, row 29). The change is a second metal-only ECO,
on release 1.2's routed database: three spare cells beside the deskew feed
the ``obs_crc_err`` register, and 8 nets are routed again. This record
holds the runs that made and judged it, and the findings of the reviews of
the new rule and of release 1.2.

The change
----------

The rule is the interface's *CRC results of a capture* (``doc/interface.rst``,
Capture timing), with the deskew's text in ``doc/units/10_lane.rst`` and the
link status in ``doc/units/20_capture.rst``. The RTL change is
``eco/crc_any_lane.patch`` (one line of ``dpd_deskew.sv``: ``obs_crc_err``
no longer needs ``crc_done`` on all four lanes). The bench changes are three
further patches: ``eco/apb_reset_order_tb.patch``,
``eco/crc_any_lane_tb.patch`` and ``eco/mutant_tests_tb.patch``. ``make
eco2-source`` applies release 1.2's two patches and these four, in that
order, to a copy in ``build/eco2/source``; ``rtl/`` and release 1.2's
patches stay as locked.

A review of the rule, by reading the patched RTL and in a unit simulation
of the deskew and the capture that is not part of the repository, found no
fault in the patched RTL and eleven places where the documents were wrong,
silent or unclear. They are rows 32 to 42 of ``doc/design_review.rst``, all
fixed in the documents. The cases in which rule and RTL agreed: a single
lane's error in the window; the error in the word that would close clean
(the error wins); a report in the window's first cycle counts and one a
cycle before does not; a report in the last window cycle and the cycle after
it both count; an error after the clean close does not count; a lane fault
in the cycle after the closing word leaves the status clean; a CRC error
cannot be lost while the status is open (a masked report is followed by the
lane fault); ``cap_arm`` together with the release or a report; no report
can come with ``obs_valid`` low or during a rewind; the sticky bits, the
clearing race and the suppression of events during resets.

The bench
---------

The run list holds 12 runs, sign-off's most, so the rule's cases are 39
captures in rounds of the listed run ``link_hold +crc_rounds``, after its
own checks. The last 20 (``eco/crc_cases_tb.patch``) came after the first
release run and drive the cases of rows 34 to 37, which that run left to a
unit simulation outside the repository.
Each round checks ``STATUS``, ``IRQ_STATUS``, the whole of ``LANE_ERR``, the
coefficient port and the present set as the table gives them.

.. list-table::
   :header-rows: 1

   * - Round
     - Case (the table in *CRC results of a capture*)
   * - ``crc_window_start``
     - an error reported in the window's first block-15 word, every lane
       with a result (the multiblock before the run)
   * - ``crc_partial``
     - lane 2 fails while lane 1, aligned on the block 31 before the
       release, has no result in that word
   * - ``crc_last_multiblock``
     - the error in the word that would close clean
   * - ``crc_before_release``, ``crc_before_window``, ``crc_after_close``
     - errors reported outside the counted span: clean close, 16
       coefficients equal to the model's
   * - ``crc_lanes_one_word``, ``crc_lanes_two_words``
     - errors on two lanes, in one word and in two
   * - ``crc_partial_clean``, ``crc_no_result``
     - partial results that pass, and a word with no result
   * - ``misalign_in_window``, ``lock_in_window``
     - a misaligned multiblock and a lock loss in the window
   * - ``lane_reset_fault_first``, ``lane_reset_crc_first``
     - a lane reset after the lane's error, reaching the deskew before and
       after its read
   * - ``faults_after_close``, ``faults_after_clean_close``
     - misalignment and a lane reset after an error close and a clean close
   * - ``core_reset_before_read``, ``core_reset_after_error``,
       ``start_after_core_reset``
     - core resets around an error, then a new ``START``
   * - ``release_lane_in_reset``, ``release_lane_unaligned``
     - a release that the deskew ignores, with lane 1 in reset and a later
       release before the window (clean close), or hunting for lock with
       none (link error)
   * - ``lane_reset_step_1`` to ``lane_reset_step_15``
     - lane 2's reset stepped by a core cycle against the deskew's read of
       its failed block-15 word (the release moved up to three cycles); step
       12 puts the lane fault in that word's cycle
   * - ``fault_in_cycle_0``, ``fault_in_cycle_1``
     - a lane fault (an eight-word gap on lane 1) in capture cycle 0, which
       does not count, and in cycle 1, which does
   * - ``slip_in_closing_multiblock``
     - lane 2 slips by a word at block 6 of the closing multiblock; either
       outcome of the rule is accepted if ``LANE_ERR`` agrees, and the
       bench's stream gives a link error with lane 2's ``CRC`` bit

``make eco2-crc-bad`` runs that list entry on release 1.2's patched RTL with
release 1.3's bench, in the four-state simulator. It fails in round
``crc_partial`` as it must:

.. code-block:: text

   BENCH FAIL: IRQ_STATUS.LINK_ERROR is 0x0, expected 0x1
   BENCH FAIL: STATUS.LINK_ERROR is 0x0, expected 0x1
   BENCH FAIL: crc_partial: 16 coefficients sent after a link error
   eco2-crc-bad: PASS round crc_partial failed on release 1.2's RTL, as it must

The only other check that fails there is the start check of the next round,
which expects ``crc_partial``'s link error to be held; none of the 20 later
rounds fails on release 1.2's RTL, since none needs partial results. On
release 1.3's RTL every round passes. Not driven: the lane reset at the very
edge of the failed write (row 42, a race of the simulator's time step), and
C + B of exactly 61 and 62. The sweep of ``lane_reset_step_*`` cannot tell
which event closed the capture, because the ports show the same outcome:
a scratch deskew that reports the CRC error in a faulted word cycle passes
it. Five scratch copies of the RTL with one planted fault each failed at
least one of the first 19 rounds, and four more each failed one of the
later rounds (``release_lane_in_reset``, ``release_lane_unaligned``,
``fault_in_cycle_0``, ``slip_in_closing_multiblock``); none is part of the
repository. In probe runs of the four-state simulator, also outside the
repository, the capture took its start at the ignored release and the
deskew's later one in ``release_lane_in_reset``, the lane fault fell in
capture cycle 0 in ``fault_in_cycle_0``, and the sweep's faults fell at
positions 49 to 63 of the multiblock, the failed word's read at 60.

The review of release 1.2 asked for both orders of an APB reset against a
transfer opened at edge 2, and for two wait states. A unit testbench
(``tb/apb_order_tb.sv``, in ``eco/apb_reset_order_tb.patch``; ``make
apb-order``) joins the bridge and the register block with the request
toggle delayed against the APB reset status by -2 to +2 ns. All 648 rounds
ran exactly once, with ``pready`` at R, ``pslverr`` 1 and ``prdata`` 0, in
every order from the toggle three core edges before the status to three
after; ``make apb-order-bad`` fails on release 1.1's bridge (1,134 errors).
The register block's ``accept`` has no term of the APB reset status, which
is why the transfer is never dropped; the interface now says "once" (row
30). Two wait states cannot occur: the answer crosses two ``pclk`` stages
into a registered ``pready``. The ``apb`` run now sweeps six paths over
eight ``core_clk`` phases (231 accesses, all three wait states) and the
bench requires three of every core access (row 31).

Mutant draws
------------

Each draw ran as ``signoff run CONFIG --only mutants --seed N -j 4``, the
seed 23 draws with release 1.2's patched sources and the mutant patch, the
first two seed 41 draws with release 1.3's RTL and the mutant patch alone,
and the last with every patch of release 1.3.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - seed 23, release 1.2's bench
     - 28 of 30
     - 15 of 20
     - 4, 10, 90, 94, 100, 103, 109
   * - seed 23, with the mutant patch
     - 29 of 30
     - 18 of 20
     - 10, 94, 100 (reasons in ``tb/runs.txt``)
   * - seed 41 (new), first version of the patch
     - 26 of 30
     - 15 of 20
     - 1, 5, 24, 26, 91, 92, 100, 101, 108
   * - seed 41, with the final mutant patch
     - 29 of 30
     - 17 of 20
     - 26, 92, 100, 108 (reasons in ``tb/runs.txt``)
   * - seed 41, release 1.3's whole bench (``signoff run
       signoff/fecht_dpd_eco2.toml --only mutants --seed 41 -j 4`` at
       commit 3989f8c, 17 minutes)
     - 29 of 30
     - 17 of 20 (2 proved equivalent, 1 set aside by the draw's rule)
     - 26, 92, 100, 108
   * - seed 41, with the 20 later CRC rounds (the same command with
       ``-j 6`` at commit 8e286d1, 15 minutes)
     - 29 of 30
     - 17 of 20 (2 proved equivalent, 1 set aside)
     - 26, 92, 100, 108

The new checks are rounds of the listed runs ``apb`` (the FIR taps read back
after refused writes), ``lane_faults`` (15 invalid headers in a row, two
lock losses, ``ref_valid`` low outside the reference window) and ``lag``
(four rounds compared bit for bit with the reference model, their expected
values printed by ``tb/model_rounds.py``). Each was seen to fail on its
mutant. The reasons for the survivors that no port can see come from
reading the RTL; no proof was run for them.

The start
---------

``make eco2`` rebuilds release 1.1, checks its DEF against its digest,
applies release 1.2's ECO, and compares that final DEF with the digest of
release 1.2 in ``doc/release.rst``:

.. code-block:: text

   check-start: build/flow/results/asap7/fecht_dpd/eco1/6_final.def sha256 c90f74f5fb809c7d7a907e206e301326272a494b4c13d25931ac70c09085f286
   check-start: release 1.2 sha256 c90f74f5fb809c7d7a907e206e301326272a494b4c13d25931ac70c09085f286
   check-start: PASS

``make eco2-start-bad`` moves one cell of that DEF by one site:

.. code-block:: text

   check-start: build/eco2/start_moved.def sha256 b3fa00ed12a63444d8db77433b373f45ad2a1c2c40af144fd626942e59499692
   check-start: FAIL, the rebuilt start differs from the release
   eco2-start-bad: the moved start failed, as it must

The ECO
-------

``flow/eco_crc_any_lane.tcl`` checks that the three spares of cluster
``f109`` are still on their tie and that the AND into ``obs_crc_err`` reads
``obs_crc_done``'s next state, then builds the word's first cycle out of
reset from ``obs_valid``'s next state, ``position[0]``'s next state and
``position[1]`` (NAND2, inverter, NOR2) and moves the AND's input to it
(``doc/plan.rst``, The fix of release 1.3). It routed 8 nets again, with no
DRC violation left, in about a minute. No flop was added, so no scan chain
or clock tree changed.

.. image:: ../doc/images/fecht_dpd_eco2.png
   :width: 260

The picture (``make eco2-image``) shows 156 to 176 um by 152 to 170 um,
with the wires of the rerouted nets.

.. code-block:: text

   eco: 8 nets to route again: _2741_ eco_spare_f109_low u_deskew._0160_ u_deskew._0266_ u_deskew._0267_ u_deskew.eco_first u_deskew.eco_first_n u_deskew.eco_position1

Masks, from ``make eco2-masks`` (``scripts/gds_layers.py``), with every cell
and placed instance equal in both comparisons:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Masks that differ
   * - Release 1.2 against 1.3
     - M1, M2, M3, M4, V1, V2, V3 (7)
   * - Release 1.1 against 1.3
     - M1, M2, M3, M4, M5, V1, V2, V3, V4 (9)

V4 and M5 therefore join the frozen layers of ``fecht_dpd_eco2``, which
holds V4 to M9 as release 1.2 had them.

Spares, from ``make spare-report`` on the ECO's layout: 13 used (10 by
release 1.2, 3 by 1.3) and 1,664 free.

.. list-table::
   :header-rows: 1

   * - Kind
     - Used by 1.2
     - Used by 1.3
     - Free of 129
   * - inverter, NAND2, NOR2
     - 1 each
     - 1 each (``f109``)
     - 127 each
   * - OR2
     - 2
     - 0
     - 127
   * - buffer, AND2, AOI21, OAI21, plain flop
     - 1 each
     - 0
     - 128 each
   * - XOR2, XNOR2, scan flop, tie
     - 0
     - 0
     - 129 each
 The reach over the free spares stays
within 25 um (23.2 um at most). The focus reach of the kinds that a fix used
is measured over every spare of the kind (within 15 um) and, over the free
ones, is 15.8 um for the inverter, 16.3 um for the NAND2 and 16.7 um for the
NOR2 (at ``u_deskew.obs_crc_err``, nearest free cluster ``b035``) and still
20.8 um for the OR2 at the bridge.

Equivalence
-----------

``make eco2-equiv`` proved, with the equivalence checker, the synthesis of
the RTL with both patches against that RTL, and the incremental netlist
(release 1.2's incremental synthesis with the deskew's 302 cone cells of the
patched synthesis, 270 of its own swept) and the ECO's routed netlist
against that synthesis, register by register, all equivalent (exit 0), in
51 s with ``make eco2-start-bad``. Sign-off's ``equiv`` passed against the
incremental netlist. Its ``rtl`` check passed with the note that 5 of 75,891
compare points (CRC bits of lanes 1 and 2) rest on 20,000 random cycles and
not on a proof.

Sign-off
--------

``make signoff-record TOOL_THREADS=8 FLOW_THREADS=8`` on the ECO of commit
7ff979c gave SIGNOFF PASS for ``fecht_dpd_eco2`` with 29 checks passed (the
lock judged, the record not applicable because the run wrote it), and wrote
its rows in ``runs/signoff.csv``; it took 66 minutes with the own checks.
The bench of that run held the CRC and APB patches; the mutant patch landed
during the run, and the release run judges the final bench.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 329 s
   PASS  goals        7 of 7 items passed, 0 s
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 8 (at most 16)
   SIGNOFF PASS fecht_dpd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (release run, 6616998)
     - Release 1.3 (this run)
   * - Setup slack, SS
     - +16.5 ps (``ref_data[13]``)
     - +16.5 ps (``ref_data[13]``)
   * - Hold slack, FF
     - +14.7 ps
     - +14.7 ps (``eco_spare_f108_dff_1/D``)
   * - Workload power, TT
     - 145.3 mW
     - 145.3 mW
   * - Wire length
     - 880,068 um
     - 880,083 um
   * - Static drop, worst rail
     - 1.42%
     - 1.42%
   * - Cells of ``files.synth``
     - 102,155
     - 102,187 (the incremental synthesis)
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 1, 98)
   * - Coverage, lines and branches
     - 99.76%, 98.93%
     - 99.76%, 98.93%
   * - Nets rerouted
     - 19
     - 8

Sign-off's ``gatesim`` ran the run list, the CRC rounds included, on the
ECO's routed netlist from three random starts and from all ones (24 of 24
items). Every own check passed on the ECO's layout with the run's parasitics:
Gray buses (8 at SS and FF), clock report (``core_clk`` 39.8/335.3 ps at SS
and 32.6/229.5 ps at FF), design figures (SLVT 4.31%), 16 scan chains
flush, xprop, reset reach, loop slack (+26.7 ps), the spare report and both
mask comparisons.

Slack of the deskew and the capture, from ``scripts/slack_compare.py`` on the
``func`` tables of release 1.2's release run and this run:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup SS before, after
     - Hold FF before, after
   * - ``u_deskew*`` (174)
     - +70.2, +70.2 ps
     - +19.6, +19.6 ps
   * - ``u_capture*`` (2,151)
     - +42.8, +42.8 ps
     - +18.9, +18.9 ps
   * - ``u_deskew.obs_crc_err`` D
     - +124.8, +113.2 ps
     - +57.9, +58.3 ps

At SS, 83 setup endpoints lost more than 5 ps, at most 16.2 ps, all in the
deskew and the lanes' read sides, whose select and pointer logic reads
``position[1]``, which gained the spare inverter's pin and a new route. The
least slack left among them is +112.2 ps (``obs_sob``). No hold endpoint
lost more than 5 ps.

Release run
-----------

The release is commit 8e286d1. ``make release TOOL_THREADS=8
FLOW_THREADS=8`` from a clean checkout of it, with the locked limits beside
it, took 66 minutes and gave the result below, with the bench patch of the
20 later CRC rounds (``eco/crc_cases_tb.patch``) in the sources:

.. code-block:: text

   check-start: release 1.1 sha256 cf42a9f29a2ecccbe767dd430a82c052a107456a6a86d279875ddf64231a0f54
   check-start: PASS
   check-start: release 1.2 sha256 c90f74f5fb809c7d7a907e206e301326272a494b4c13d25931ac70c09085f286
   check-start: PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       16 of 16 items passed, 318 s
   PASS  bench        20 of 20 items passed, 1214 s
   PASS  coverage     3 of 3 items passed, 1852 s
   PASS  mutants      2 of 2 items passed, 2874 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fecht_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second ECO's final DEF equals the record run's byte for byte (sha256
77d9a35c...), so every layout figure of the record run stands. Gate
simulation passed all 12 runs on both netlists from four starts each
(``link_hold +crc_rounds`` now 415 us of simulated time), mutants 29 of 30
and 19 of 20 (survivors 1 and 98), coverage 99.76% of lines and 98.93% of
branches. Every own check passed, as in the first release run below, and
``make eco2-masks`` again listed 7 layers against release 1.2 and 9 against
release 1.1, with ``gds-layers-bad`` failing. Later commits change records
and documents only.

The first release run, of commit 36d9f46, came before the 20 later CRC
rounds. ``make release TOOL_THREADS=8 FLOW_THREADS=8`` from a clean
checkout of commit 36d9f46, with the locked limits beside it, took 72
minutes. It rebuilt release 1.1 and release 1.2 and confirmed both digests, applied the
ECO, whose final DEF equals the record run's byte for byte (sha256
77d9a35c...), and judged the bench of that commit, its three bench patches
included:

.. code-block:: text

   check-start: release 1.1 sha256 cf42a9f29a2ecccbe767dd430a82c052a107456a6a86d279875ddf64231a0f54
   check-start: PASS
   check-start: release 1.2 sha256 c90f74f5fb809c7d7a907e206e301326272a494b4c13d25931ac70c09085f286
   check-start: PASS
   PASS  frozen       16 of 16 items passed, 272 s
   PASS  bench        20 of 20 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 2996 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fecht_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the record run's in the table above: mutants 29 of 30 and
19 of 20 (survivors 1 and 98), coverage 99.76% and 98.93%, gatesim 24 of
24. Every own check passed: Gray (8 buses), clock report in both modes at
SS and FF, SLVT 4.31%, 16 chains flush, xprop, reset reach, loop slack
+26.7 ps, the spare report, and the masks against release 1.2 (7 layers) and
1.1 (9 layers) with ``gds-layers-bad`` failing as it must. Later commits
change records and documents, and commit 0ea74a4 runs the flow's stage
targets of one call in order under ``make -j``, which changes no layout
(see CI below).

CI
--

``env -u HOME bash .ci/run`` on a clean clone of 9521d66 failed after 885 s:
under ``make -j3`` the flow's fill stage ran beside the detailed route of
the same call and found no routed database. Commit 0ea74a4 gives that call
``-j1``. On a clean clone of 0ea74a4 the same command passed in 864 s; it
built both ECOs through their routed databases (final DEFs equal to the
release run's), ran ``signoff run --only lock,design,bench`` on
``fecht_dpd_eco1`` and ``fecht_dpd_eco2`` (20 of 20 items each), proved
the second ECO's netlist equal to release 1.3's RTL (``make eco2-equiv``),
and ran ``eco2-start-bad``, ``eco2-crc-bad``, ``apb-order`` and
``apb-order-bad``.

CI on commit ad7904b stopped after 643 s with no space left on the
machine's disk, while the flow wrote the first ECO's final database. Old
build folders outside the repository had filled it. Once they were
removed, the same command on a clean clone of ad7904b passed in 12
minutes. ``.ci/run`` now stops at its start when less than 15 GB are free
under ``build/`` (commit ccd9f16; seen failing with ``CI_MIN_FREE_GB`` set
above the free space). On a clean clone of d374f8a, with the 20 later CRC
rounds, the same command passed in 698 s; both ECOs' final DEFs equal the
release run's, and the bench of ``fecht_dpd_eco2`` passed 20 of 20 items.

Hand-off
--------

``make handoff handoff-check-bad HANDOFF_SPEF_DIR=build/signoff/full/parasitics
TOOL_THREADS=4`` in the checkout of the release run of 8e286d1, on the
second ECO's database with that run's parasitics:
the pin check passed (568 signal pins, ``VDD`` and ``VSS`` on M8 and M9),
the models agreed with flat timing within 0.45 ps in ``func`` and 0.67 ps in
``shift`` at SS, TT and FF, and the spare list holds 1,677 spares with the
13 of both fixes marked used. Every bad case of ``handoff-check-bad``
failed, as it must. Each corner's model is written in a session with only
that corner loaded, so the fast view carries fast delays (``coef_valid``
clock to output at most 304.0 ps at FF against 493.4 ps at SS, flat and
model within 0.45 ps at each).

What stays open
---------------

- The rounds not driven, listed under *The bench*.
- Mutant survivors 1 and 98 of the default draw, 10, 94 and 100 of seed 23,
  26, 92, 100 and 108 of seed 41, each with its reason in ``tb/runs.txt``.
- The free focus reach of the inverter, NAND2 and NOR2 at the deskew
  (15.8 to 16.7 um) and of the OR2 at the bridge (20.8 um).
- Release 1.2's base-layer items (``doc/release.rst``).
