Runs
====

One line for each run that decided something. Slack figures before sign-off
are the router's own timing at SS (setup) and FF (hold) and rest on the
SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``01_first_synthesis``
     - 2697cd7
     - synthesis
     - -212 (ideal wires)
     - -197
     -
     -
     -
     - 15,303 cells
   * - ``02_first_placement``
     - 2697cd7
     - placement
     - -206
     - -73.7
     - +18.8
     -
     -
     - 55,861 core
   * - ``03_first_route``
     - 0f09f6d
     - GDS
     - -111.5 placed, +20.5 routed
     - 0 routed
     - +14.2
     - 232
     - 0
     - 36,969 cells
   * - ``04_first_signoff``
     - 90a8dd3
     - whole sign-off
     - +23.8
     - 0
     - +13.5
     - 0 (detailed)
     - 208 (M6.W.2)
     - 19,485 cells
   * - ``05_second_signoff``
     - bf9e283
     - whole sign-off
     - +21.9
     - 0
     - +11.5
     - 0 (detailed)
     - 382 (M6.W.3)
     - 19,402 cells
