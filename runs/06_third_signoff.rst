Third sign-off, stopped before DRC
==================================

``signoff run signoff/fecht_dpd.toml -j 4 --record`` ran on the routed
design of commit f99595d, the first layout with the five-row via stacks, the
10.8 um mesh and the scan-enable tree at drive 6. It was stopped after 16
checks, when the review fixes to the reset synchronizers and the elastic
buffer had landed, because the layout it judged was then out of date. DRC,
drop, power and mutants had not reported.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row fecht_dpd:electrical: remove the row
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed

The electrical failure is only the stale pending row: slew passed at every
corner and mode, at most 0.2513 ns against 0.32 ns, and capacitance at most
12.22 fF against 23.04 fF. The row was taken off the list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (bf9e283)
     - Run 06 (f99595d)
   * - Worst slew, SS
     - 0.3562 ns, 69 pins over
     - 0.2513 ns, none over
   * - Setup slack, func SS
     - +21.9 ps
     - +7.2 ps
   * - Hold slack, FF
     - +11.5 ps
     - +13.9 ps

The clock report on this layout with sign-off's parasitics gave core_clk
347.2 ps of insertion and 58.5 ps of skew at SS (limit 60), 243.0 ps and
42.9 ps at FF, the same in shift mode now that the scan enable is left free
for that measurement (``make icg-probe`` shows why).
