Release 2.1, power recovery
===========================

Release 2.1 builds ``fecht_dpd`` again from its RTL on release 2.0's
outline, macro and pin placement, power grid and spare plan, with clock
gates in front of every SRAM macro, every SRAM wrapper's read hold register
and the present coefficient set. Its own target is at most 115 mW in
sign-off's power check on the workload test, against release 2.0's
145.3 mW. This record holds the runs that built and judged it, each figure
beside release 2.0's.

Release 2.0's power
-------------------

Release 2.0's figures below come from sign-off's power check in its release
run of 7620809, whose final DEF is the record run's (256c181). The unit
table sums ``power/instances.tsv`` by the first level of the hierarchy,
which leaves out the specification's fixed allowance of 40 mW for the
macros (``make power-report``). The duties come from ``make sram-duty``, a
probe bound into the three SRAM wrappers over the workload test at seed 1,
on release 2.0's RTL and again on release 2.1's, with the same counts.

Power by kind (mW)

======================  ======
figure                  mW    
======================  ======
power_mw                145.30
internal_power_mw       88.61 
switching_power_mw      14.67 
leakage_power_mw        2.03  
clock_power_mw          10.60 
sequential_power_mw     24.66 
combinational_power_mw  9.30  
macro_power_mw          100.75
======================  ======

Instance power by unit (mW, the fixed macro allowance excluded)

===================================  ======
unit                                 mW    
===================================  ======
u_basis                              37.31 
u_capture                            17.46 
u_mac_array                          14.86 
top level (clock tree, ports, fill)  13.85 
u_solve                              12.48 
u_sequencer                          5.50  
u_lane0                              0.74  
u_lane3                              0.74  
u_lane2                              0.74  
u_lane1                              0.73  
u_apb                                0.57  
u_deskew                             0.30  
u_core_reset_sync                    0.01  
lane reset synchronizers             0.01  
u_pclk_reset_sync                    0.00  
sum                                  105.30
===================================  ======

Macros (mW of the instance table; duty over the window's core cycles)

=====================  ===============  ============  ========  ======  =====  ======
macro                  cell             clock pin mW  total mW  writes  reads  duty %
=====================  ===============  ============  ========  ======  =====  ======
u_basis.u_basis_sram0  fakeram_256x128  3.965         4.179     512     32640  50.15 
u_basis.u_basis_sram1  fakeram_256x128  3.965         4.168     512     32640  50.15 
u_basis.u_basis_sram2  fakeram_256x128  3.965         4.178     512     32640  50.15 
u_basis.u_basis_sram3  fakeram_256x128  3.965         4.189     512     32640  50.15 
u_basis.u_basis_sram4  fakeram_256x128  3.965         4.130     512     32640  50.15 
u_basis.u_basis_sram5  fakeram_256x128  3.965         4.130     512     32640  50.15 
u_basis.u_basis_sram6  fakeram_256x128  3.965         4.161     512     32640  50.15 
u_basis.u_basis_sram7  fakeram_256x128  3.965         4.153     512     32640  50.15 
u_capture.u_obs0_sram  fakeram_256x64   3.966         4.096     1008    15952  25.65 
u_capture.u_obs1_sram  fakeram_256x64   3.966         4.097     1008    15952  25.65 
u_capture.u_ref0_sram  fakeram_256x128  3.967         4.099     512     2515   4.58  
u_capture.u_ref1_sram  fakeram_256x128  3.967         4.098     512     2515   4.58  
u_sequencer.u_ucode    fakeram7_128x64  3.965         4.094     10      20     0.05  
u_solve.u_factor       fakeram_256x64   3.359         3.488     304     2544   4.31  
u_solve.u_gram         fakeram_256x64   3.359         3.490     672     2304   4.50  
=====================  ===============  ============  ========  ======  =====  ======

``gram`` and ``factor`` were already behind the solve unit's gate, which
passed 55,993 of the 66,110 edges, so their clock pins drew 3.36 mW where
every other macro drew 3.97 mW. Each macro's timing view charges 1.345 pJ
at every rising and every falling clock edge, enabled or not.

Sources
-------

The RTL changed for the power changes only (deee228): the three SRAM
wrappers gained ``test_en`` and their two gates, the solver's present set
moved behind ``u_present_gate``, and the sequencer gained the ``test_en``
input that its microcode store's wrapper needs. ``tb/``, ``design.json``
and ``models/`` are release 2.0's exactly (``git diff 533b26f`` over them is
empty), as the locked bench requires.

The flow changed in the tree stage (``flow/cts.tcl``: 622fbb5, 1fc5886,
95c6fb6) and in the port buffer step (``flow/port_buffers.tcl``: 96c393f),
each for a failing figure named below. ``signoff/fecht_dpd.toml`` gained the
power goal. Nothing else that builds the layout changed.

Layouts
-------

Four layouts came before the recorded one. Each was judged with sign-off's
``--only`` runs, each with its own ``--out``, or with ``make clock-report``
on the flow's own extraction (``6_final.spef``, read at both corners).

.. list-table::
   :header-rows: 1

   * - Layout
     - Finding
     - Fix
   * - 622fbb5 (first routed)
     - ``power`` 100.30 mW, ``ir`` passed; ``electrical`` failed: placement's
       timing repair had rebuilt ``ref_valid``'s port buffer and the gate
       behind it into one ``AND2`` at the port. Setup +25.8 ps, hold
       +17.1 ps. The tree stage had hung the macro gates with their
       ``BUFx16f`` at up to +30.0 ps from the mean.
     - 96c393f: the port buffer step puts a ``BUFx2`` back on such a port
       (``ref_valid`` and ``scan_en``).
   * - 96c393f
     - ``electrical``, ``slack``, ``clocks`` and ``power`` passed (100.43 mW,
       setup +23.6 ps, hold +15.8 ps). The tree stage put ``u_ref0_sram``
       and ``u_ref1_sram`` 43.2 and 46.8 ps after the mean, because the
       ``ICGx1`` took about 60 ps to drive the ``BUFx16f`` at the pin and few
       tree nets lie near these macros. The flow's report gave 75.0 ps of
       ``core_clk`` skew at SS.
     - 1fc5886: the macro gate becomes an ``ICGx8DC`` SLVT that drives the
       pin alone; every tree net within 120 um is tried; on early nets
       slower gates and a delay buffer are tried.
   * - 1fc5886
     - ``make clock-report``: ``core_clk`` 70.0 ps of skew at SS (fails).
       The latest sinks were the read hold branches behind the ``ICGx1``
       gates, up to +29.2 ps from the mean, and the earliest
       ``u_ref1_sram``'s clock pin at -40.8 ps, where the tree stage's
       estimate had put it at -7.8 ps.
     - 95c6fb6: the 16 read hold and present gates become ``ICGx8DC``
       SLVT before the tree is built, and the tree stage reads a leaf's
       arrival at a gate's ``GCLK`` where a small branch hangs on it.
   * - 95c6fb6
     - ``make clock-report``: 48.3 ps and 349.8 ps at SS, 37.8 ps and
       240.9 ps at FF (``func``). The flow's report: 61.0 ps at SS, where
       release 2.0's read 60.0 ps.
     - recorded below

Power changes
-------------

Release 2.1's figures come from its record run, ``make signoff-record`` on
the layout of 9eab9a3, against release 2.0's above (``make power-report
POWER_BEFORE=...``). The workload, the corner (TT) and the activity window
are the same in both. No register, stage or cycle was added, and the
duty probe counts the same accesses on both RTLs.

Power by kind (mW)

======================  ======  ======  ======
figure                  mW      before  change
======================  ======  ======  ======
power_mw                101.02  145.30  -44.28
internal_power_mw       45.32   88.61   -43.29
switching_power_mw      13.63   14.67   -1.03 
leakage_power_mw        2.07    2.03    +0.04 
clock_power_mw          9.47    10.60   -1.12 
sequential_power_mw     21.45   24.66   -3.21 
combinational_power_mw  9.02    9.30    -0.27 
macro_power_mw          61.07   100.75  -39.68
======================  ======  ======  ======

Instance power by unit (mW, the fixed macro allowance excluded)

===================================  =====  ======  ======
unit                                 mW     before  change
===================================  =====  ======  ======
u_basis                              20.78  37.31   -16.53
u_mac_array                          14.58  14.86   -0.28 
top level (clock tree, ports, fill)  12.64  13.85   -1.21 
u_solve                              4.34   12.48   -8.13 
u_capture                            3.42   17.46   -14.05
u_sequencer                          1.43   5.50    -4.07 
u_lane0                              0.74   0.74    -0.01 
u_lane3                              0.74   0.74    -0.01 
u_lane2                              0.74   0.74    -0.00 
u_lane1                              0.73   0.73    -0.00 
u_apb                                0.58   0.57    +0.01 
u_deskew                             0.30   0.30    -0.00 
u_core_reset_sync                    0.01   0.01    +0.00 
lane reset synchronizers             0.01   0.01    -0.00 
u_pclk_reset_sync                    0.00   0.00    -0.00 
sum                                  61.02  105.30  -44.28
===================================  =====  ======  ======

Each change's estimate, from the plan (``doc/plan.rst``, Power), beside its
measured saving. The measured figures split ``power/instances.tsv`` of both
runs by instance: the macros' clock-pin internal power, the wrappers' cells
other than the macro (read flags, hold registers and their gates, and in
2.0 the hold multiplexers), the present set's registers with their gate,
and the top level's clock tree buffers.

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate (mW)
     - Measured (mW)
   * - Macro clocks gated by ``ce``
     - 39.6
     - 39.60 (clock pins 58.27 -> 18.66); the macros' other power 2.48 ->
       2.41
   * - Read hold registers gated by the read flag
     - 1.8
     - 1.41 (3.04 -> 1.63)
   * - Present set gated on its writes
     - 1.6
     - 1.68 (1.69 -> 0.01)
   * - Clock tree buffers (not estimated)
     - none
     - 1.42 (10.57 -> 9.14): the leaves behind the new gates, and the 15
       ``BUFx16f`` macro buffers, which are gone
   * - Everything else
     - none
     - 0.09

The total fell by 44.28 mW to 101.02 mW, 13.98 mW under the goal of
115 mW. Note that the macros' saving is measured with the kit's SRAM views,
which charge 1.345 pJ at every rising and every falling clock edge whether
the macro is enabled or not. A memory whose view charges its clock only in
enabled cycles would show much less of the 39.6 mW, and its release 2.0
figure would have been lower by as much.

Targets
-------

Every figure of release 2.1 comes from its record run (sign-off and the
project checks of ``make checks`` with sign-off's parasitics), release
2.0's from its record run of 256c181 (``runs/14_release_2_0.rst``). ``make
clock-report`` read every clock alike in the ``func`` and ``shift`` modes
at each corner, in both releases. The constraints and their twelve
exceptions are release 2.0's, and no exception was added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Source
   * - Power on the workload (mW)
     - 145.3
     - 101.0 (goal at most 115)
     - sign-off ``power``, ``goals``
   * - Setup, ``func``, SS / TT / FF (ps)
     - +26.7 / +133.5 / +185.2
     - +30.7 / +137.8 / +188.6
     - sign-off ``slack``
   * - Setup, ``shift``, SS / TT / FF (ps)
     - +237.4 / +360.4 / +415.4
     - +231.1 / +353.8 / +416.4
     - sign-off ``slack``
   * - Hold, both modes, SS / TT / FF (ps)
     - +32.8 / +27.7 / +17.4
     - +38.6 / +26.5 / +16.1
     - sign-off ``slack``
   * - Gate enables / macro ``ce_in``, setup at SS, ``func`` (ps)
     - not measured / +95.8 (row 46)
     - +61.5 over 53 gates / +97.0 over 15 macros
     - ``make gate-enable-slack``
   * - ``core_clk`` insertion / skew, SS, both modes (ps)
     - 341.4 / 46.5
     - 353.2 / 48.7
     - ``make clock-report``
   * - ``core_clk`` insertion / skew, FF, both modes (ps)
     - 225.6 / 28.3
     - 244.1 / 38.3
     - ``make clock-report``
   * - Macro clock pins from the ``core_clk`` mean, SS / FF (ps)
     - not measured
     - -14.6 to +13.5 / -2.7 to +23.8
     - ``make clock-report``
   * - Read hold branches from the mean, SS / FF (ps)
     - none
     - -6.5 to +29.9 / -4.9 to +25.5
     - ``make clock-report``
   * - ``ref_data`` capture registers' mean from the domain's, SS / FF (ps)
     - not measured
     - -13.7 / +12.9 (``ref_valid_q`` +13.1 / +13.2)
     - ``make clock-report``
   * - Lane clocks, worst insertion / skew, SS, both modes (ps)
     - 142.1 / 7.5
     - 140.8 / 6.7
     - ``make clock-report``
   * - Lane clocks, worst insertion / skew, FF (ps)
     - 90.3 / 6.5
     - 89.4 / 5.0
     - ``make clock-report``
   * - ``pclk`` insertion / skew, SS and FF (ps)
     - 75.2 / 1.8 and 47.9 / 1.4
     - 74.9 / 2.7 and 48.0 / 3.0
     - ``make clock-report``
   * - Gray buses, worst delay / spread, SS and FF (ps)
     - 188.2 / 47.0 and 88.3 / 23.8
     - 220.0 / 53.6 and 105.5 / 23.8
     - ``make gray-report``
   * - Lane-to-capture latency
     - 30 core cycles in 21 captures
     - 30 core cycles in 21 captures
     - ``make latency-report`` at 1fc5886
   * - Lane pin to buffer
     - at most 1 lane cycle
     - at most 1 lane cycle (all four lanes)
     - ``make pin-buffer-latency`` at 1fc5886
   * - Accumulate loop slack, SS (ps)
     - +35.6
     - +30.7
     - ``make loop-slack``
   * - Iteration
     - 27,858 core cycles
     - 27,858 core cycles
     - sign-off ``bench``
   * - Static IR drop, VDD / VSS
     - 1.37% / 1.43%
     - 1.01% / 1.03%
     - sign-off ``ir``
   * - SLVT share
     - 3.63%
     - 5.77%
     - ``make design-figures``
   * - Cells at ``LANES`` = 6
     - 102,968 from synthesis, 121,136 placed, and 1,729 spares
     - 99,828 from synthesis, 120,462 placed, and 1,690 spares
     - sign-off ``size``, ``make design-figures``
   * - Clock gates
     - 22 ``ICGx1`` RVT
     - 53: 22 ``ICGx1`` RVT, 30 ``ICGx8DC`` SLVT, 1 ``ICGx8DC`` RVT
     - final netlist
   * - Cell area / wire
     - 19,829.4 um2 / 890,117 um
     - 19,766.9 um2 / 895,352 um
     - sign-off ``size``, ``routing``
   * - Die area
     - 58,597 um2, outline unchanged
     - 58,597 um2, outline unchanged
     - sign-off ``goals``
   * - Spares
     - 133 clusters, 1,729, none used, reach 24.3 um, focus 11.6 um
     - 130 clusters, 1,690, none used, reach 23.5 um, focus 11.3 um
     - ``make spare-report``
   * - Scan
     - 16 chains flush, chain 15 of 90 flops
     - 16 chains flush (1,960 or 1,961 flops on each ``core_clk`` chain,
       747 on each lane chain, 90 on chain 15), 260 spare flops on no chain
     - ``make scan-flush``

The worst setup path at SS is now an accumulate loop of MAC lane 3 (+30.7
ps, the same path as the loop check's), where release 2.0's was a
multiplier stage. The IR drop fell with the power, and its worst point
moved from the microcode SRAM to a clock buffer of the tree
(``clkbuf_6_2__f_core_clk_trunk_net_2``). The SLVT share rose by 2.1 points
(6,946 SLVT cells), of which the 31 sized gates are a small part; the rest
are the router's repair choices, which this record did not trace one by
one. The spare step placed 130 clusters where it placed 133: the same 59
lattice and 42 gap clusters, and 29 focus clusters in place of 32, which
the step adds until every focus register lies within its reach on the
placement it is given. The plan's kinds, reach and focus reach are met. The Gray buses' worst delay rose by 31.8 ps, within the 600 ps
limit, and their worst spread by 6.6 ps, within 100 ps.

Equivalence
-----------

Sign-off's ``equiv`` proved the final netlist equal to the synthesis of
the RTL: 24,668 registers' next states, 77 outputs and 1,764 macro inputs.
The tree stage gave 31 gates other cells, and the proof of the registers'
clocks and edges (24,652 of 24,652) runs through them.
Its ``rtl`` check proved 24,672 of 24,680 registers' next states equal to
the RTL and rested 8 compare points on 64 random runs of 20,000 cycles with
no difference: ``u_lane0.crc[0]``, ``crc[2]``, ``crc[11]``,
``crc_kept[0]``, ``u_lane1.crc[0]``, ``crc[2]``, ``crc[11]`` and
``crc_kept[0]`` (``rtl/points.txt``). Release 2.0's 8 undecided points lay
in lanes 1 to 3; the set follows the synthesis of the lane CRC cones.

Bench
-----

The locked bench (release 2.0's ``tb/``) judged release 2.1 unchanged. In
the record run: bench 20 of 20, gatesim 24 of 24 (the twelve runs on the
synthesis and on the routed netlist, from three random starts and from
ones), coverage 99.756% of lines and 98.925% of branches, mutants 29 of 30
and 19 of 20 with survivors 1 and 98.

A new draw with seed 97 (``signoff run signoff/fecht_dpd.toml --only
mutants --seed 97 -j 4``, own ``--out``) caught 27 of 30 and 19 of 20, over
both bars, and left survivors 14, 21, 29 and 96. Their reasons, and the
check of survivors 1 and 98 on release 2.1's RTL, are in
``tests/mutants/README.rst``. Survivor 21 (lane 1's ``acc0`` gate clock
inverted) is caught by the RTL's accumulate assertion, which sign-off
strips before mutating; ``make mac-accumulate`` runs the workload with the
assertions and passes, and ``make mac-accumulate-bad`` fails it with that
mutant as a patch. The others change no port: 14 only at a ``pclk`` far
above the interface's 100 MHz, 29 in a configuration that no pass uses,
and 96 in basis-store words that the same pass rewrites before any read.

The gated macros' cases are driven by project checks, each with a bad case
that was seen to fail (``scripts/power_checks.mk``, ``make sram-gates``):

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Bad case
   * - First access after a long shut spell, read data held while the
       macro's clock is stopped
     - ``sram-gate-idle``: the three wrappers against an ungated reference,
       six idle spells of 2,000 to 6,000 cycles a wrapper, seeds 1 to 3
     - hold gate tied open; macro gate enabled a cycle late
   * - Core reset and APB microcode writes with the gates shut, every
       access on an open gate
     - ``sram-gate-design``: a probe in all 15 wrappers over the bench runs
       ``workload``, ``reset`` and ``apb``
     - macro gate enabled a cycle late
   * - Scan shift and capture with the gates
     - ``sram-gate-scan`` (unit bench, ``test_en`` stretches and capture
       cycles) and ``sram-gate-shift`` (``scan_en`` through the whole
       design to all 15 wrappers)
     - ``test_en`` tied low at a gate; the microcode wrapper's ``test_en``
       tied low
   * - Duty of each macro
     - ``sram-duty``
     - a run without the probe

These run on the RTL in zero-delay simulation, so the gates' enable timing
rests on ``make gate-enable-slack`` and sign-off's ``slack``. The present
set's gate is covered by the bench's coefficient checks only, not by a
probe of its own.

DRC draws
---------

Sign-off's ``drc`` runs the deck on 120 of the die's 600 windows. Besides
the record run's default draw, two further draws ran on release 2.1's GDS,
each ``signoff run signoff/fecht_dpd.toml --only drc --seed N -j 3`` with
its own ``--out`` (seeds 21 and 22). Every draw passed with no marker of a
judged rule; the markers below lie in rules that stock blocks break too,
which sign-off does not judge. Counts come from each run's
``drc/violations.txt`` (``cut -d' ' -f1 | sort | uniq -c``).

.. list-table::
   :header-rows: 1

   * - Rule
     - 2.0 default
     - 2.1 default
     - seed 21
     - seed 22
   * - GATE.S.1
     - 44
     - 0
     - 0
     - 0
   * - GATE.ACTIVE.S.4
     - 0
     - 0
     - 1
     - 0
   * - LIG.LISD.S.7
     - 1,398
     - 1,376
     - 890
     - 1,202
   * - LIG.S.4-5
     - 7,776
     - 8,121
     - 8,153
     - 8,362
   * - LIG.SDT.S.8
     - 2
     - 0
     - 2
     - 2
   * - M1.S.2
     - 7,757
     - 8,250
     - 8,280
     - 8,481
   * - M4.S.3 / M4.S.4 / M4.S.5
     - 58 / 15 / 2,046
     - 37 / 17 / 2,051
     - 51 / 19 / 2,177
     - 34 / 18 / 2,291
   * - M5.S.5
     - 511
     - 536
     - 498
     - 607
   * - V0.S.1
     - 363
     - 353
     - 234
     - 324
   * - V1.S.4
     - 4
     - 0
     - 4
     - 4
   * - V2.M3.AUX.2
     - 6,899
     - 6,960
     - 7,134
     - 7,207
   * - V4.M5.AUX.2
     - 14,926
     - 14,932
     - 15,300
     - 15,264
   * - V5.M6.AUX.2
     - 12,933
     - 13,429
     - 14,442
     - 14,734
   * - V7.M8.AUX.2
     - 1,949
     - 1,947
     - 2,041
     - 1,907

Every V1.S.4 marker of release 2.1 lies inside a reset synchronizer's
``DFFASRHQNx1``: seed 21's four in lane 0's ``stage[0]`` and ``stage[1]``,
seed 22's four in lane 2's, found by the markers' places against the
placed flops. The kit has no other flop with an asynchronous set and
reset. The three draws cover at most 360 windows with repeats; windows that
no draw picked were not checked.

Release run
-----------

``make release TOOL_THREADS=8 FLOW_THREADS=8`` in a clean checkout of
e8a8844, with the locked limits and testbench beside it, built the block
from the RTL to the GDS. Its final DEF has the digest in
``doc/release.rst`` (1b0b02c4...), equal to the record run's, and its
figures equal the record's. Sign-off gave SIGNOFF PASS for ``fecht_dpd``
under ``--release``, 29 passed: the lock judged (limits and testbench), the
record compared (17 of 17), and the goals met (power 101.02 mW of at most
115, die area 58,597 um2 of at most 58,600, iteration 27,858 of at most
28,000 cycles). Every own check of ``make checks`` then passed with
the run's parasitics: ``gray-report``, ``clock-report`` (both modes, SS and
FF), ``design-figures``, ``scan-flush``, ``xprop``, ``reset-reach``,
``loop-slack``, ``spare-report`` and ``gate-enable-slack``. The run took
75 minutes, with the two DRC draws and the hand-off run beside it.

The same command on a clean checkout of d25079d, the commit that records
the runs above and leaves coverage and mutants out of CI, gave the same:
final DEF 1b0b02c4..., SIGNOFF PASS for ``fecht_dpd`` under ``--release``
with 29 passed (record 17 of 17, goals 3 of 3, power 101.02 mW), and every
check of ``make checks`` passed. It ran alone on the machine and took
6,691 s; sign-off's own checks took 4,733 s of it. The regenerated Gray
page differs from the committed one only in the commit that it names.

Hand-off
--------

``make handoff handoff-check-bad
HANDOFF_SPEF_DIR=build/signoff/full/parasitics TOOL_THREADS=4`` on the
record layout passed after the shift check's ``core_clk`` ports moved to
chain 9 (81b1f73), because chain 8 now ends behind a clock gate, where flat
OpenSTA timing in shift mode has no path. The pins pass (568 signal pins,
``VDD`` and ``VSS`` on M8 and M9), the ``func`` models agree with flat
timing within 0.56, 0.26 and 0.16 ps at SS, TT and FF and the ``shift``
models within 0.68, 0.38 and 0.25 ps, each corner's model written in a
session of its own, and every bad case failed. The spare list holds 1,690
rows, all free. A comparison of the Liberty files found the shift model's
setup arcs at ``scan_in[8]`` up to 7.2 ps below the ``func`` model's, where
release 1.1's models agreed within 0.01 ps. A later trace with the router's
timer at SS, one session for each mode, on the final DEF and the flow's
parasitics of the CI build of fdd6b92 (same digest), found the cause: chain
8's first flop has its D pin tied low, and its SI setup arc for ``!D *
SE`` (4.45 ps), which holds in shift mode, replaces the arc without a
condition (11.47 ps) that ``func`` mode leaves; clock and data paths are
equal in both modes (``doc/integration.rst``).

Continuous integration
----------------------

``env -u HOME bash .ci/run`` on a clean clone of b64be07 passed every step
but took 2,166 s, over CI's 30 minutes. Each of its three bench builds
(the bench check's, coverage's and the mutant draw's) spent 967 to
1,016 s in Verilator's conversion, and coverage (1,679 s) and the mutant
draw ran one after the other. A timed rerun of the bench check's Verilator
command with ``--stats`` spent 1,074 of 1,158 s in its gate optimization
stage (``059_gate``); the same command on release 2.0's RTL and bench
(7620809) took 1,137 s, and ``fecht_dpd`` alone, without the bench,
7.5 s, so the time comes from the bench together with the design, not from
release 2.1's clock gates. The same command without sign-off's probe file,
or with ``--x-initial fast --x-assign fast``, spent 1,069 and 1,104 s in
conversion, so neither is the cause. Release 2.0's CI had passed in 1,071 s with the
same targets, so the machine now runs that stage more slowly than it did
then; the cause inside Verilator was not traced.

CI therefore leaves coverage and mutants to ``make test`` and the sign-off
runs (fdd6b92); they pass in the record and release runs above. On a clean
clone of fdd6b92 the same command passed in 1,290 s: it built release 2.1
from the RTL through its routed database (final DEF 1b0b02c4..., equal to
the digest in ``doc/release.rst``, ``make eco-start`` and
``eco-start-bad`` as they must), proved the routed netlist equal to the
RTL, and ran sign-off's lock, design and bench checks on ``fecht_dpd``
(bench 20 of 20, 1,283 s, the critical path), the early sign-off, the
floorplan, reset, Gray and spare checks with their bad cases,
``crc-bad``, ``apb-order`` and ``apb-order-bad``, ``sram-gates`` with its
bad cases, ``sram-duty``, ``sram-duty-bad``, ``mac-accumulate`` and
``mac-accumulate-bad``.

After the second release run, the same command on a clean clone of
339198f passed in 1,025 s (bench 1,020 s), with the same final DEF; the
commit that records it changes this record only.

What stays open
---------------

- The macros' saving is measured with the kit's SRAM views, which charge
  every clock edge; a memory whose view charges only enabled cycles would
  show much less.
- The read hold branches arrive up to 29.9 ps after the ``core_clk`` mean
  at SS, which the skew target holds but the tree builder does not even
  out. The tree stage's estimates of the macro gates' long wires differed
  from the routed arrivals by up to 33 ps in the layout of 1fc5886; the
  recorded layout's macros lie within 14.6 ps of the mean at SS.
- Sign-off's ``rtl`` check rests 8 compare points on random runs.
- The gated macros' checks run on the RTL in zero-delay simulation, and the
  present set's gate has no probe of its own.
- Mutant survivors 1 and 98 (default) and 14, 21, 29 and 96 (seed 97),
  with reasons in ``tests/mutants/README.rst``; survivor 21 is caught only
  by the RTL's assertion, which the mutant draw strips.
- The shift model's ``scan_in[8]`` arcs differ from the ``func`` model's by
  up to 7.2 ps, traced at SS to the SI arcs of a flop with its D tied low
  (the shift figure is the right one for shift); TT and FF not traced.
- V1.S.4 in the synchronizer flops, not judged; the three DRC draws leave
  windows unchecked.
- The SLVT share rose from 3.63% to 5.77%; the repair choices behind it
  were not traced one by one.
- Row 51's chain-join timing, the models' crossing bounds and capture cycle,
  as in release 2.0.
- CI runs no coverage or mutant draw: each bench build spends about 17
  minutes in Verilator's gate optimization on this machine, for reasons not
  traced, and CI leaves them to ``make test`` and the sign-off runs.

``signoff/pending`` holds no row: nothing that sign-off judges fails. No
locked limit was found to misstate the requirements.
