Release sign-off
================

``make signoff TOOL_THREADS=8 FLOW_THREADS=8`` ran from a clean checkout of
commit 4b4b94b: synthesis, the flow to GDS, the whole sign-off with
``--record`` and the project's own checks, in 61 minutes on 8 threads. Its
layout is byte-identical to the one judged in the third round of
``runs/07_review_fixes_layout.rst``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS fecht_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not compared, because the checkout had no locked limits beside
it (``signoff/fecht_dpd.limits.toml`` is the lock's copy), and the record
was written rather than compared, since the earlier figures were those of
run 05. The DRC deck ran on 120 of the die's 600 windows (the default
draw), and 55,426 markers lie in 13 rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +18.0 ps
   * - Hold slack, FF
     - +2.6 ps
   * - ``core_clk`` insertion and skew, SS
     - 333.3 ps, 30.4 ps
   * - ``core_clk`` insertion and skew, FF
     - 227.7 ps, 26.7 ps
   * - Static drop
     - 1.37% (VDD), 1.42% (VSS)
   * - Workload power, TT
     - 145.1 mW
   * - Iteration
     - 27,858 core cycles
   * - Lane-to-capture latency
     - 30 core cycles
   * - Cells (synthesis, sign-off's count without buffers)
     - 102,062, 101,850
   * - Cell area after routing
     - 19,475 um2, 65.4% of the core
   * - SLVT share
     - 4.44%
   * - Coverage
     - 99.8% of lines, 98.9% of branches
   * - Mutants
     - 27 of 30 (90%), control 18 of 20 (90%)

The own checks all passed: every Gray bus at SS and FF (at most 184.5 ps of
delay and 38.5 ps of spread), the clock report in both modes, the design
figures, the flush of all 16 chains, the four-state reset check, the reach
of the reset inputs, and the accumulate loops (worst +28.1 ps at SS).

The hold slack of 2.6 ps is at the ``ref_data`` inputs, whose capturing
registers are clocked about 37 ps after the register that the port budget
refers to. It passed; the routed hold repair keeps 10 ps in the router's
own timing, and the two timers choose different reference registers.

Release run
-----------

The same command ran again from a clean checkout of commit 67f3390, after
the testbench gained the port checks that catch mutants 5, 9 and 100. The
layout was byte-identical, and so were every layout and timing figure
above. The run gave SIGNOFF PASS with 27 checks passed, the gate-level
bench passed all its runs on both netlists, and the own checks all passed
again. Mutants rose to 29 of 30 (96.7%) and 19 of 20 in control logic
(95%); the two survivors are explained in ``tb/runs.txt``. Coverage stayed
at 99.8% of lines and 98.9% of branches.

The commits after 67f3390 up to cd7f2e1, release 1.0, change only documents,
run records, the latency page and a unit testbench that the build does not
use. CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of
commit 8c53a08 in 19.5 minutes.
