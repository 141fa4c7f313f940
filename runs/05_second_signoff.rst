Second whole sign-off
=====================

``signoff run signoff/fecht_dpd.toml -j 4 --record`` ran on the routed
design of commit bf9e283 (slew repair margin, crossing entries, the allowed
APB address bits, via stacks of four rows). Its figures are in
``runs/signoff.csv``. 25 checks passed and three failed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 69 pins over; worst u_mac_array.g_lane[1].u_lane.ir_a_s[14]$_DFF_P_/SE 0.3562 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.4189 % (at most 2), 16.9 mV at sram_clock_buffer_11 (32.724, 293.49)
           fail drop/VSS: 2.2824 % (at most 2), 16 mV at u_sequencer.u_ucode.u_macro (138.67, 198.144)
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.3: 382 of 'M6 vertical width may not be an even integer multiple of its minimum width' ...
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL fecht_dpd (not signed off): 25 passed; failed: ir, drc, electrical

Setup slack was +21.9 ps (func, SS) and hold slack +11.5 ps (FF); the
workload drew 145.3 mW.

Causes and fixes:

- The slew margin did not reach the scan-enable pins. Case analysis holds
  ``scan_en`` in both modes, so repair sees no slew on its nets, and timing
  repair's rebuffering after the tree left small inverters (for example
  ``rebuffer2468``, an ``INVx2`` driving 16 pins) on them. The tree step now
  makes every driver of scan-enable pins at least drive 6 (1,295 drivers).
- Holding the M5-to-M8 stacks to four rows cut the vias between the straps
  and the mesh, and the drop rose from 1.85% to 2.42%. The M8 and M9 straps
  now stand 10.8 um apart instead of 21.6 um.
- Four rows give M6 pads 0.448 um tall, an even multiple of M6's 32 nm
  minimum width, which rule M6.W.3 forbids. The stacks now have five rows.

What was run on the mended layout, and what was not: the flow with these
changes routes with no violation and positive slack in the router's own
timing (``make flow-ci``). Sign-off's electrical, drop and DRC checks were
run alone on it, as ``signoff/pending`` and the closing record state. The
whole sign-off has not been run again on it.

Sign-off's drop check, run alone (``--only drc,ir``) on the layout of the
flow at commit 93564c8 (five-row stacks, 10.8 um mesh pitch), passed:
1.37% on VDD and 1.42% on VSS. Its DRC and the electrical check of the later scan-enable
sizing (commit dcf2de5) had not ended when this record was written.
