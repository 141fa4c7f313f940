First whole sign-off
====================

``signoff run signoff/fecht_dpd.toml -j 4`` ran on the routed design of
commit 90a8dd3 (``make flow-ci``), in both modes at SS, TT and FF, in 57
minutes. 24 checks passed and five failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 2326 crossings with no [[crossing]] entry: ...
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 73 pins over; worst u_mac_array.g_lane[4].u_lane.re_carry_m2[15]$_DFF_P_/SE 0.3636 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 208 of 'Max. vertical width of M6 : 640nm' ...; stock blocks have none
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for fecht_dpd: run once with --record, and commit it
   SIGNOFF FAIL fecht_dpd (not signed off): 24 passed; failed: structure, crossings, drc, electrical, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func, SS)
     - +23.8 ps
   * - Hold slack, worst (FF)
     - +13.5 ps
   * - Clock latency and skew at the registers
     - 303 ps and 26.9 ps (``core_clk``, SS)
   * - Static IR drop
     - 1.85% (12.9 mV), limit 2%
   * - Power of the workload at TT
     - 145.7 mW, of which 100.8 mW in the macros
   * - Coverage of lines and branches
     - 99.4% and 98.5%
   * - Mutants caught
     - 90% of all, 90% of control
   * - Die
     - 198.018 x 295.920 um, utilization 65.5%

Causes and fixes:

- ``paddr[1:0]`` select nothing, since every register is a word and the
  port has no byte strobes. They are listed under ``[[allow]]`` with that
  reason.
- The crossings were not yet listed. Each synchronizer, reset and held word
  now has an entry with its reason, taken from the drafts the check wrote.
- The ``scan_en`` tree was built on placement's wire estimates and its flop
  pins reached 0.364 ns of slew against 0.32 ns once routed. Repair now aims
  20% inside the slew and capacitance limits (``SLEW_MARGIN``,
  ``CAP_MARGIN``).
- The M5-to-M8 via stacks spanned the whole 1.6 um M8 strap and left M6 pads
  over M6's 0.64 um vertical-width limit. The stacks are held to four rows.

The project's own checks on this layout, with sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make gray-report``
     - every bus met: largest delay 292.8 ps (write) and 449.0 ps (read) at
       SS, largest spread 56.6 ps (lane 1 write pointer, SS). These delays
       counted the launch clock's insertion delay, which the constraints'
       maximum delay leaves out; the report was corrected later
       (``doc/gray_report.rst``)
   * - ``make clock-report``, func
     - met: ``core_clk`` 339.4 ps insertion and 37.6 ps skew at SS, 228.4 and
       20.1 ps at FF; lane clocks at most 108.5 and 7.5 ps; ``pclk`` 74.5 and
       1.1 ps
   * - ``make clock-report``, shift
     - failed: 16,824 ``core_clk`` sinks behind clock gates unreached, because
       OpenSTA passes no clock edge through an integrated clock gate whose
       test enable is held at 1
   * - ``make design-figures``
     - utilization 65.45%, SLVT 4.36% of 120,624 cells
