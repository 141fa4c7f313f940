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

Release 1.1 (in progress)
-------------------------

Release 1.1 adds spare cells for metal-only fixes to release 1.0's RTL, which
is unchanged. It has no commit yet, because no whole sign-off has judged a
layout with spares.

What it holds
~~~~~~~~~~~~~

- 120 clusters of 13 spare cells, placed by ``flow/spares.tcl`` after
  global placement, within 25 um of every standard cell and 15 um of the
  registers most likely to change (``doc/plan.rst``, Spare cells), and the
  spare list in the hand-off views.
- The routed hold repair timed on the routed wires with the port budgets
  referred to the routed tree (``runs/09_ref_data_hold.rst``), the flow's
  barred cells kept out of it, and a routed setup recovery by threshold
  swaps (``runs/10_spares.rst``).
- Shift-mode timing models at SS, TT and FF beside the functional ones.
- ``make signoff`` compares its figures with ``runs/signoff.csv``,
  ``make signoff-record`` records them, and ``make release`` runs the
  release bars.

What is still to run
~~~~~~~~~~~~~~~~~~~~

- ``make signoff-record`` on the layout with spares, whose record is then
  committed, and ``make release`` from a clean checkout where the sign-off
  command finds the locked limits. Only nine sign-off checks have run on a
  layout with spares (commit c301e69), all passed.
- The hand-off views, with the spare list and the shift models, have not
  been built from a layout with spares.

What stays open
~~~~~~~~~~~~~~~

- The shift model was compared with flat timing only at chain ends outside
  the clock gates, and at ``scan_in[0]`` the functional and shift models are
  7.8 ps from flat timing at SS, over the check's 5 ps
  (``doc/integration.rst``). The models leave out the crossing bounds.
- 102 of the 128 ``ref_data`` capture registers hang below a clock buffer
  that also drives four SRAM clock buffers, and arrive 16 ps late at SS
  (``runs/09_ref_data_hold.rst``). Hold there is now repaired on the
  routed wires.
- The open items of release 1.0 on mutants, the APB master reset and the
  DRC windows stand.
