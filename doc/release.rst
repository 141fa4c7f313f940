Releases
========

Each release of ``fecht_dpd`` is a commit of the main branch. The
repository holds no tags, so check a release out by its commit.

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
  that keeps its transfer through ``presetn`` can have one write run twice.
