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
