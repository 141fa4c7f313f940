Release 1.1 sign-off
====================

Release 1.1 adds spare cells for metal-only fixes (``runs/10_spares.rst``)
and the fixes found in the review of release 1.0. This record holds the
two whole sign-offs that decided it, what they found, and the release run.

Whole sign-off of the first layout with spares (72c2482)
--------------------------------------------------------

``make signoff-record TOOL_THREADS=8 FLOW_THREADS=8`` on the layout of
72c2482 (spares, routed hold repair on the routed wires, routed setup
recovery by threshold swaps) gave SIGNOFF PASS with 28 checks passed, the
lock judged, and every own check passing, in 43 minutes for sign-off. Its
figures: setup +24.3 ps at SS, hold +14.1 ps at FF, 144.8 mW, cell area
19,778.5 um2. They were not kept in ``runs/signoff.csv``, because the
hand-off check that followed failed.

``make handoff`` on that layout built every view, but its model check
failed in the functional mode: the timing model and flat timing differed
at ``ref_data[0]`` by 6.0 ps (setup) and 5.4 ps (hold) at SS, and at
``release_pulse`` by 9.1 and 8.5 ps, against a 5 ps tolerance, with the
model's hold requirement the lower, so that a top would have read hold at
these pins up to 8.5 ps better than flat timing. Release 1.0's check had
passed at ``release_pulse`` by 4.1 to 4.6 ps and at ``ref_data[0]`` by
0.8 ps.

Cause, read in a path report of each view: the port net of ``ref_data[0]``
ran 134 um from the pin to its input buffer (16.8 fF), and the model lumps
that wire into one pin capacitance, so the slew at which it looks up the
port's setup and hold arcs (54 ps) was not the slew that the real wire
gives at the buffer (76 ps). Global placement had pulled the port buffers
toward their logic: 125 data ports stood more than 50 um from their
buffer, in release 1.0 too (96), where ``ref_data[0]`` happened to drive a
repair buffer near its pin.

Port buffers at their pins (222adb5) and the focus margin (7d2e59f)
-------------------------------------------------------------------

``flow/port_buffers.tcl`` now moves each buffer or inverter alone on a port
net to the nearest point of the core, after global placement, after
placement's repair and after the tree step's repairs (``doc/plan.rst``,
Port buffers). Its first run moved 540 buffers, and the inverters that
repair put on 19 ``ref_data`` nets and ``ref_valid`` were then added to the
rule. On the final layout every data port's net ends within 4.3 um of its
pin; ``scan_en`` (three loads, held by case analysis), the unread
``paddr[1:0]`` and the clock ports are left as they are.

With the buffers at the edges, legalization moved a focus register
(``u_solve.commit_q``) 3.1 um after the spares were placed, and
``make spare-report`` failed at 15.6 um against the 15 um focus reach. The
focus clusters now keep a 4.5 um margin (``SPARE_FOCUS_MARGIN``): 129
clusters, 28 of them over the focus logic, 1,677 cells. The router's own
slack on this layout: setup +20.1 ps, hold +18.1 ps.

A trial with ``ROUTED_SETUP_MARGIN`` = 25 ps raised the router's setup to
+24.5 ps, but sign-off read +15.7 ps (``signoff run --only slack``), 0.8 ps
worse than with 20, because sign-off's worst path, at ``ref_data_q[13]``,
already read above 24 ps in the router. The setting stayed at 20 ps.

Whole sign-off of the layout of 7d2e59f
----------------------------------------

``make signoff-record TOOL_THREADS=8 FLOW_THREADS=8`` on the layout of
7d2e59f (equal, byte for byte, to one built with four threads) gave SIGNOFF
PASS with 28 checks passed, the lock judged, and every own check passing;
it wrote the figures now in ``runs/signoff.csv`` (commit 53d3807). They
moved from release 1.0's as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 1.1 (7d2e59f)
     - Why
   * - Setup slack, SS
     - +18.0 ps
     - +16.5 ps
     - the worst path is now ``ref_data[13]`` to ``ref_data_q[13]`` (below)
   * - Hold slack, FF
     - +2.6 ps
     - +17.6 ps
     - ``ref_data`` repaired on its routed wires (``runs/09_ref_data_hold.rst``)
   * - Cell area (sign-off)
     - 19,475.1 um2
     - 19,779.7 um2
     - 1,677 spares (227.6 um2), port buffers' wire repair, hold buffers
   * - Workload power, TT
     - 145.1 mW
     - 145.3 mW
     - new cells' leakage and wire
   * - Wire length
     - 878,753 um
     - 880,020 um
     - spares' tie nets and moved port buffers

The other recorded figures (iteration, latency, cell count from synthesis,
outline, endpoints and exceptions) did not move.

Slack before and after
----------------------

``python3 scripts/slack_compare.py`` compared each endpoint of sign-off's
timing tables (``timing/MODE/CORNER/sta.tsv``) of release 1.0's release
run with this run's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (67f3390)
     - 1.1 (7d2e59f)
   * - Setup slack, SS, worst
     - +18.0 ps
     - +16.5 ps
   * - Setup endpoints left under 60 ps that lost over 5 ps, SS
     -
     - 773 of 50,082
   * - Hold slack, FF, worst
     - +2.6 ps
     - +17.6 ps
   * - Hold endpoints left under 60 ps that lost over 5 ps, FF
     -
     - 4,842 of 50,021

The 773 setup endpoints are in ``u_mac_array`` (326), ``u_solve`` (158),
``u_basis`` (138), ``ref_data_q`` (102), the ``coef`` outputs (41) and four
others. Read:

- ``ref_data[13]`` to ``ref_data_q[13]`` (124.4 to 16.5 ps), sign-off's
  report: the port's buffer now stands at the pin, and the path carries
  four hold buffers (about 190 ps at SS) and an inverter pair across the
  130 um to the register. Across the 128 ``ref_data`` registers, setup fell
  from 94.9 to 16.5 ps at worst and hold rose from 2.6 to 19.1 ps at FF:
  the hold repair, now timed on the routed wires, pads these paths beyond
  its 10 ps aim.
- The worst fifteen other endpoints (``u_solve.peak_den[23]``,
  ``u_basis.u_fdelay.ref_ce``, ``rr_m1[79]``, ``u_solve.pivot[1:0]`` and
  others, 25 to 29 ps after) moved by 0.6 um at most, and ten of them
  stand more than 7 um from the nearest spare.
  The path to
  ``u_solve.peak_den[23]`` (46.3 to 24.8 ps) was read in an own OpenROAD
  session with sign-off's SS parasitics, whose slack equalled sign-off's:
  its capture clock arrives 10.8 ps earlier (270.4 to 259.6 ps), the
  pessimism removed is 3.0 ps smaller, the launch clock is 3.8 ps later,
  and two of its cells were given slower threshold flavours by repair (a
  MAJx2 from LVT to RVT, +9.9 ps; an AO32 from SLVT to LVT, +4.3 ps). The
  loss comes from repair's choices and the tree's leaf assignment, not
  from displacement by the spares. The second path,
  ``u_basis.u_fdelay.ref_ce``, starts at a different register in the two
  runs and was not compared.

The spares alone cost no setup margin: the layout of 72c2482, with spares
and without the moved port buffers, read +24.3 ps.

Release run
-----------

``make release TOOL_THREADS=8 FLOW_THREADS=8`` from a clean checkout of
commit 53d3807, with the locked limits beside the checkout and ``build`` a
link to an empty folder, rebuilt the block from the RTL to the GDS and
gave, in 57 minutes (synthesis and layout 6, sign-off 37, own checks 14):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fecht_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was under the release bars (``release: true`` in its report, with
nothing open and nothing left unrun), the lock check was judged, and the
record check compared every figure with ``runs/signoff.csv`` and found
them equal to the record of 7d2e59f: setup +16.51 ps at SS
(``ref_data[13]`` to ``ref_data_q[13]``), hold +17.6 ps at FF, cell area
19,779.7 um2, 145.3 mW, wire 880,020 um. Every own check of
``make checks`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``gray-report``
     - all 8 buses met at SS and FF; at most 182.7 ps, spread 38.9 ps
   * - ``clock-report``
     - ``core_clk`` 335.3 ps insertion, 39.8 ps skew at SS; 229.5 and
       32.6 ps at FF; lane clocks at most 117.6/8.9 ps; ``pclk``
       60.6/1.8 ps; both modes
   * - ``design-figures``
     - 121,120 cells (1,677 of them spares, 227.6 um2), 65.97% utilization,
       SLVT 4.31%
   * - ``scan-flush``
     - 16 chains flush
   * - ``xprop``, ``reset-reach``
     - pass
   * - ``loop-slack``
     - every accumulate loop in one cycle, worst +26.7 ps at SS
   * - ``spare-report``
     - 129 of each of 13 kinds; worst reach 23.2 um (25 um), focus
       12.9 um (15 um); 3,483 spare inputs on their cluster's ties

Other figures of the run: static drop 1.37% on VDD and 1.42% on VSS;
mutants 29 of 30 and 19 of 20 caught (survivors 1 and 98, as before);
line coverage 99.8%, branch coverage 98.9%; 0 DRC markers in the judged
rules on the 120 windows that the deck drew, 56,082 markers in the 14
rules that sign-off does not judge.

``make -j2 handoff handoff-check-bad HANDOFF_SPEF_DIR=build/signoff/full/parasitics``
in the same checkout then built the views from the release run's
parasitics. The pin check passed (568 signal pins, supplies on M8 and M9),
the model check passed in both modes at every corner (largest difference
0.45, 0.28 and 0.19 ps in ``func`` and 0.68, 0.37 and 0.27 ps in
``shift`` at SS, TT and FF), every bad case failed as it must, and the
spare list holds 1,677 rows. The gated chain ends compared in the ``func``
mode (``HANDOFF_CHECK_PORTS_func`` as in ``doc/integration.rst``) agreed
within 0.67 ps, ``scan_in[0]`` within 0.19 ps, since its port buffer now
stands at its pin. ``make latency-report pin-buffer-latency`` there
passed: 30 core cycles in all 21 captures, and at most 1 lane cycle from
the pins to the elastic buffer for every word. The TT column of the
clock table in ``doc/integration.rst`` comes from
``scripts/clock_report.tcl`` at ``CORNER=TT`` with the run's TT parasitics
(``core_clk`` 264.1 ps insertion, 29.8 ps skew).

Release run of the documents' commit (e8bfe89)
----------------------------------------------

Commit e8bfe89 adds this record and takes the documents' figures from the
run above; it changes no build input. ``make release TOOL_THREADS=4
FLOW_THREADS=4`` from a clean checkout of it, with the locked limits beside
it, gave the same verdict, ``SIGNOFF PASS fecht_dpd: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with the record
compared and every own check passing, in 86 minutes while continuous
integration ran beside it. Its final DEF equals, byte for byte, that of the
run from 53d3807, and its recorded figures are the same. Later commits
change this record and the release page only.

What stays open
---------------

- DRC rule V1.S.4, which sign-off does not judge: 29 markers in the drawn
  windows that release 1.0 did not have, each at a spare cluster's
  ``DFFHQNx1`` or ``OAI21`` beside its tie cell's vias; 14 unjudged rules
  against 13 in 1.0. The deck ran on 120 of 600 windows.
- The router and sign-off differ by about 9 ps in setup at the ``ref_data``
  inputs, and hold repair pads those paths to +19 ps against its 10 ps
  aim, which sets the worst setup slack (+16.5 ps, 1.5 ps below 1.0).
- Mutants 1 and 98 survive; an APB master that keeps its transfer through
  ``presetn`` can repeat one write; ``scan_en``'s port net is 72 um long
  (three loads, static in each mode).
