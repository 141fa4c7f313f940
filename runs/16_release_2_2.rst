Release 2.2, three RTL faults mended
====================================

Release 2.2 mends three faults of release 2.1's RTL and builds ``fecht_dpd``
again from the RTL on release 2.1's outline, macro and pin placement, power
grid and spare plan. No feature, port, register or constraint changed. This
record holds the tests that showed the faults, the mends, and the runs that
built and judged the new layout, each figure beside release 2.1's.

Faults and tests
----------------

Each fault got a case in an existing run of the top-level testbench, since
the bench takes twelve runs at most. Each case was first run in the
four-state simulator against release 2.1's RTL (``rtl/`` of e8a8844) with
the new bench, where it failed, and then against c1e08e6's RTL, where it
passed (``poppy sim`` from the checkout, seed 1, the run's own plusargs).

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - On release 2.1's RTL
     - Cause and mend (c1e08e6)
   * - The iteration committed and ended while coefficients still waited
       for ``coef_ready``
     - ``backpressure``: ``coef_ready`` stops after 15 and after 14
       transfers and stays low for 300 cycles, then rises
     - 38 errors: ``STATUS.BUSY`` 0 and ``IRQ_STATUS.DONE`` 1 with a term
       held, all 16 present coefficients already new, ``irq`` high
     - The solve unit's handshake ended when a coefficient entered the pin
       and spare registers. A new state ``S_SEND_DRAIN`` holds the commit
       until both are empty (``coef_sent``, from the two valid flops), so
       ``coef_ready`` still reaches only the pin registers. Two more cycles
       an iteration.
   * - ``GRAM`` over a one-word range stored wrong entries
     - ``lag``: two programs with one-word ``GRAM`` jobs on the last model
       round's stores, against ``tests/cases/gram_one_word`` (made by its
       ``make_case.py`` from the reference model)
     - 32 errors: every coefficient of both programs, coefficient 0
       0x7fffe0000 against the model's 0x21177fb91
     - The next job's last issue reloaded the drain while the drain before
       it still had two lanes to read. The settle now holds a job whose
       last issue would not follow that drain's last read, which only a
       one-word job meets, so the default program keeps its cycles.
   * - A 45 ns core reset could arm the deskew on a lane still returning
       its write pointer
     - ``reset``: a 45.0 ns core reset at every core cycle of a multiblock
       after a release, and at cycles 24 to 40 with a reset one edge
       longer and with the lanes in another order (162 resets);
       ``+test=short_core_resets`` runs the sweep alone
     - 4 errors: ``LANE_ERR`` 0x0001 and 0x1000 with ``LANE_FAULT`` for
       resets 31.3 cycles after a release, in the first and third pass
     - ``avail_last`` loaded ``rd_avail``'s reset value in the first cycle
       out of reset, so a lane whose write pointer was still returning
       showed a rise. The deskew now compares from the second cycle. The
       minimum length stays 45 ns (``doc/plan.rst``, Minimum lengths).

Lines from the runs on release 2.1's RTL::

   BENCH FAIL: coef_ready low after 15 transfers: STATUS.BUSY is 0x0, expected 0x1 (at 74163000)
   BENCH FAIL: coef_ready low after 15 transfers: IRQ_STATUS.DONE is 0x1, expected 0x0 (at 74223000)
   BENCH FAIL: 38 errors in backpressure
   BENCH FAIL: one-word Gram program 0 coefficient 0 is 0x7fffe0000, expected 0x21177fb91 (at 167673000)
   BENCH FAIL: 32 errors in lag
   BENCH FAIL: core reset 31.30 cycles after a release: LANE_ERR is 0x0001 (at 129353000)
   BENCH FAIL: core reset 31.30 cycles after a release: LANE_ERR is 0x1000 (at 178233000)
   BENCH FAIL: 4 errors in reset

The failures on release 2.1 were seen in the four-state simulator only, not
in Verilator. Sign-off's bench check (Verilator) passed all twelve runs
with the new cases on the mended RTL (``--only lock,design,bench``, own
``--out``; 54 s of simulation in all, where sign-off notes that over 40 s
slows gatesim and mutants). The reset sweep takes every core cycle of the
multiblock at one fraction of a cycle and one lane placement only; on
release 2.1 the failing window is one core cycle wide and depends on the
lane phases (4 of 24 sweeps with random phases failed), and the chosen
placements fail for every fall up to about 0.64 of a cycle after the edge,
not at 0.85. The coefficient case uses one release after the start and
checks only ``STATUS.BUSY`` of ``STATUS`` while the term is held.

The engine unit test drives the solve unit without pin registers and ties
``coef_sent`` high. ``tests/unit/engine/run_engine.py`` passed at ``LANES``
= 6, 7 and 8 with 27,112, 24,670 and 22,714 cycles, one more than before.

Layout
------

The mends were laid out by a new run from the RTL, not by a metal-only
fix. The send wait adds a state to the solve unit's state machine, whose
next-state logic synthesis had spread over many gates, the sequencer's
hold adds a four-bit comparison to its settle logic, and the deskew adds a
flop. Built from spares, these would take many gates and long wires between
clusters, and the flow rebuilds the block in ten minutes on the same
outline, macros, pins, grid and spare plan. The flow, constraints and
sign-off configuration are release 2.1's, unchanged.

The first routed layout, from c1e08e6 in the main checkout, passed
sign-off's ``slack``, ``electrical`` and ``clocks`` (``--only``, own
``--out``) with setup +25.5 ps at SS and hold +15.4 ps at FF, and its
final DEF (143144c5...) was rebuilt byte for byte by the record run from a
clean clone of c07f6eb and by the release run. It was recorded as it was.

Targets
-------

Release 2.2's figures come from ``make signoff-record TOOL_THREADS=8
FLOW_THREADS=8`` in a clean clone of c07f6eb (SIGNOFF PASS, 28 passed, and
every check of ``make checks`` passed with sign-off's parasitics), release
2.1's from its record run of 9eab9a3 (``runs/15_release_2_1.rst``). The
record run's bench was c07f6eb's, without the three new cases; the release
run below ran them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
     - Source
   * - Power on the workload (mW)
     - 101.02
     - 100.46 (goal at most 115)
     - sign-off ``power``, ``goals``
   * - Setup, ``func``, SS / TT / FF (ps)
     - +30.7 / +137.8 / +188.6
     - +25.5 / +133.8 / +182.0
     - sign-off ``slack``
   * - Setup, ``shift``, SS / TT / FF (ps)
     - +231.1 / +353.8 / +416.4
     - +222.4 / +348.6 / +413.3
     - sign-off ``slack``
   * - Hold, both modes, SS / TT / FF (ps)
     - +38.6 / +26.5 / +16.1
     - +41.1 / +25.0 / +15.4
     - sign-off ``slack``
   * - Gate enables / macro ``ce_in``, setup at SS, ``func`` (ps)
     - +61.5 over 53 gates / +97.0 over 15 macros
     - +66.0 over 53 gates / +88.8 over 15 macros
     - ``make gate-enable-slack``
   * - ``core_clk`` insertion / skew, SS, both modes (ps)
     - 353.2 / 48.7
     - 333.6 / 39.9
     - ``make clock-report``
   * - ``core_clk`` insertion / skew, FF, both modes (ps)
     - 244.1 / 38.3
     - 223.9 / 29.0
     - ``make clock-report``
   * - Macro clock pins from the ``core_clk`` mean, SS / FF (ps)
     - -14.6 to +13.5 / -2.7 to +23.8
     - -15.7 to +5.5 / -5.2 to +8.0
     - ``make clock-report``
   * - Read hold branches from the mean, SS / FF (ps)
     - -6.5 to +29.9 / -4.9 to +25.5
     - -9.2 to +19.8 / -5.7 to +11.4
     - ``make clock-report``
   * - Lane clocks, worst insertion / skew, SS, both modes (ps)
     - 140.8 / 6.7
     - 121.9 / 7.6
     - ``make clock-report``
   * - Lane clocks, worst insertion / skew, FF (ps)
     - 89.4 / 5.0
     - 78.6 / 5.6
     - ``make clock-report``
   * - ``pclk`` insertion / skew, SS and FF (ps)
     - 74.9 / 2.7 and 48.0 / 3.0
     - 78.8 / 2.3 and 50.0 / 2.3
     - ``make clock-report``
   * - Gray buses, worst delay / spread, SS and FF (ps)
     - 220.0 / 53.6 and 105.5 / 23.8
     - 222.5 / 67.2 and 104.3 / 31.9
     - ``make gray-report``
   * - Lane-to-capture latency
     - 30 core cycles in 21 captures
     - 30 core cycles in 21 captures
     - ``make latency-report`` at c671468
   * - Lane pin to buffer
     - at most 1 lane cycle
     - at most 1 lane cycle (all four lanes)
     - ``make pin-buffer-latency`` at c671468
   * - Accumulate loop slack, SS (ps)
     - +30.7
     - +28.6
     - ``make loop-slack``
   * - Iteration
     - 27,858 core cycles
     - 27,860 core cycles
     - sign-off ``bench``
   * - Static IR drop, VDD / VSS
     - 1.01% / 1.03%
     - 1.00% / 0.94%
     - sign-off ``ir``
   * - SLVT share
     - 5.77%
     - 4.19%
     - ``make design-figures``
   * - Cells at ``LANES`` = 6
     - 99,828 from synthesis, 120,462 placed, and 1,690 spares
     - 99,598 from synthesis, 119,864 placed, and 1,755 spares
     - sign-off ``size``, ``make design-figures``
   * - Clock gates
     - 53: 22 ``ICGx1`` RVT, 30 ``ICGx8DC`` SLVT, 1 ``ICGx8DC`` RVT
     - 53: 22 ``ICGx1`` RVT, 31 ``ICGx8DC`` SLVT
     - final netlist
   * - Cell area / wire
     - 19,766.9 um2 / 895,352 um
     - 19,543.9 um2 / 880,154 um
     - sign-off ``size``, ``routing``
   * - Die area
     - 58,597 um2, outline unchanged
     - 58,597 um2, outline unchanged
     - sign-off ``goals``
   * - Spares
     - 130 clusters, 1,690, none used, reach 23.5 um, focus 11.3 um
     - 135 clusters, 1,755, none used, reach 23.5 um, focus 12.0 um
     - ``make spare-report``
   * - Scan
     - 16 chains flush, 260 spare flops on no chain
     - 16 chains flush (1,960 or 1,961 flops on each ``core_clk`` chain,
       747 on each lane chain, 90 on chain 15), 270 spare flops on no chain
     - ``make scan-flush``

The worst setup path at SS lost 5.2 ps and the worst hold at FF 0.7 ps,
both within their bars; the layout is a new run, and the RTL change
touches none of the worst paths. The spare step placed 135 clusters (59
lattice, 42 gap and 34 focus), five more focus clusters than in release 2.1,
which the step adds until every focus register lies within reach on the
placement it is given. The tree stage's gate sizing and searches are
release 2.1's steps on a new placement, so the clock figures moved with it.

Equivalence
-----------

Sign-off's ``equiv`` in the record run proved the final netlist equal to
the synthesis of the RTL: 24,669 registers' next states, 77 outputs and
1,764 macro inputs, and 24,653 registers' clocks and edges. Its ``rtl``
check proved 24,675 of 24,681 registers' next states equal to the RTL and
rested 6 compare points on 64 random runs of 20,000 cycles with no
difference: ``u_lane2.crc[0]``, ``crc[2]``, ``crc[11]``, ``crc_kept[0]``,
``crc_kept[2]`` and ``crc_kept[11]`` (``rtl/points.txt``). Release 2.1's
eight lay in lanes 0 and 1; the set follows the synthesis of the lane CRC
cones. ``make equiv`` proved the synthesized netlist of c1e08e6 equal to
its RTL (exit 0).

DRC
---

The record run's default draw of 120 windows passed with no judged marker.
``signoff run signoff/fecht_dpd.toml --only drc --seed 31 -j 3`` with its
own ``--out`` on the same layout passed as well (1,766 s). Both draws hold
four V1.S.4 markers, which sign-off does not judge, at x 194.5 to 195.6 um,
y 263.1 to 263.4 um, inside lane 0's reset synchronizer flops
(``g_lane[0].u_lane_reset_sync.stage[0]`` and ``stage[1]``,
``DFFASRHQNx1``), as in release 2.1's draws. Windows that neither draw
picked were not checked.

Hand-off
--------

``make handoff handoff-check-bad
HANDOFF_SPEF_DIR=build/signoff/full/parasitics TOOL_THREADS=4`` in the
record run's clone, with its parasitics, passed: 568 signal pins and
``VDD`` and ``VSS`` on M8 and M9, the ``func`` models within 0.43, 0.32
and 0.23 ps of flat timing at SS, TT and FF and the ``shift`` models within
0.63, 0.51 and 0.38 ps, each corner's model written in a session of its
own, and every bad case failed. The spare list holds 1,755 rows, all free.
A comparison of the Liberty files of both modes found the ``scan_in[8]``
arcs up to 2.5, 3.4 and 3.2 ps apart at SS, TT and FF (release 2.1: up to
7.2 ps) and every other table within 0.01 ps. Chain 8 now begins at
``u_basis.u_fir.g_part[0].g_tap[1].u_tap_mult.saved_rows[0][34]``, whose D
pin is tied high, so shift mode takes the cell's ``D * SE`` arcs; this was
read from the netlist and not traced with the timer.

Bench
-----

In the release run below, with the three new cases: bench 20 of 20 (47 s
of simulation in the twelve runs, where sign-off notes that over 40 s slows
gatesim and mutants), gatesim 24 of 24, coverage 99.757% of lines (2,055
of 2,060) and 98.930% of branches (832 of 841), the same five lines and
nine branches uncovered as on release 2.1, and mutants 29 of 30 (one of
them proved equivalent) and 19 of 20 with survivors 1 and 98. Mutant 21 of
this draw, ``coef_sent`` stuck at 1, survived the record run, whose bench
lacked the new cases, and is caught in the release run. The survivors'
reasons were read again against release 2.2's RTL
(``tests/mutants/README.rst``).

Release run
-----------

``make release TOOL_THREADS=8 FLOW_THREADS=8`` in a clean clone of c671468,
with the locked limits beside it and CI's run sharing the machine for its
first 16 minutes, built the block from the RTL to the GDS in 85 minutes.
Its final DEF has the digest in ``doc/release.rst`` (143144c5...), equal to
the record run's. Sign-off gave SIGNOFF PASS for ``fecht_dpd`` under
``--release``, 29 passed: the lock judged (9 locked files, the limits and
the remaining locked testbench files), the record compared (17 of 17) and
the goals met (power 100.46 mW of at most 115, die area 58,597 um2 of at
most 58,600, iteration 27,860 of at most 28,000 cycles). Every check of
``make checks`` then passed with the run's parasitics: ``gray-report``,
``clock-report`` (both modes, SS and FF), ``design-figures``,
``scan-flush``, ``xprop``, ``reset-reach``, ``loop-slack``,
``spare-report`` and ``gate-enable-slack``. The regenerated Gray page
differs from the committed one only in the commit that it names.

Continuous integration
----------------------

``env -u HOME bash .ci/run`` in a clean clone of c671468, beside the
release run, passed in 986 s: it built release 2.2 through its routed
database (final DEF 143144c5..., ``make eco-start`` against the digest and
``eco-start-bad``), proved the routed netlist equal to the RTL, and ran
sign-off's lock, design and bench checks (20 of 20, 980 s), the early
sign-off, the floorplan, reset, Gray and spare checks with their bad cases,
``crc-bad``, ``apb-order`` and its bad case, ``sram-gates`` with its bad
cases, ``sram-duty`` with its bad case, and ``mac-accumulate`` with its
bad case.

The same command in a clean clone of 9f0b49f, which records the runs
above and changes records, documents and the survivors' notes only, passed
in 912 s with the machine to itself and the same final DEF.

What stays open
---------------

- The macros' saving is measured with the kit's SRAM views, which charge
  every clock edge; a memory whose view charges only enabled cycles would
  show much less.
- Sign-off's ``rtl`` check rests 6 compare points on random runs.
- The gated macros' checks run on the RTL in zero-delay simulation, and the
  present set's gate has no probe of its own.
- The three new cases were seen failing on release 2.1's RTL in the
  four-state simulator only. The reset sweep covers every core cycle of a
  multiblock at one fraction of a cycle and one lane placement, and two
  shorter sweeps; on release 2.1 its failures fell in one core cycle.
- Mutant survivors 1 and 98, with reasons and no proof; the seed 97 draw of
  release 2.1 was not repeated on release 2.2's RTL.
- The shift model's ``scan_in[8]`` arcs differ from the ``func`` model's by
  up to 3.4 ps; the cause was read from the netlist, not traced with the
  timer.
- V1.S.4 in lane 0's synchronizer flops, not judged; the two DRC draws
  leave windows unchecked.
- Row 51's chain-join timing, the models' crossing bounds and capture
  cycle, as in release 2.0.
- CI runs no coverage or mutant draw, as in release 2.1.

``signoff/pending`` holds no row: nothing that sign-off judges fails. No
locked limit was found to misstate the requirements.
