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
   * - ``06_third_signoff``
     - f99595d
     - whole sign-off, stopped before DRC
     - +7.2
     - 0
     - +13.9
     - 0 (detailed)
     - not run
     - 19,486 cells
   * - ``07_review_fixes_layout``
     - 79ed326 to 2174fa8
     - sign-off layout checks, three rounds
     - +15.5, +18.0
     - 0
     - +4.8, -4.9, +2.6
     - 0 (detailed)
     - 0 judged
     - 19,487 cells
   * - ``08_release_signoff``
     - 4b4b94b
     - whole sign-off from a clean checkout
     - +18.0
     - 0
     - +2.6
     - 0 (detailed)
     - 0 judged
     - 19,475 cells
   * - ``08_release_signoff`` (release)
     - 67f3390
     - whole sign-off from a clean checkout
     - +18.0
     - 0
     - +2.6
     - 0 (detailed)
     - 0 judged
     - 19,475 cells
   * - ``09_ref_data_hold``
     - ecf2e9d
     - sign-off slack on a rebuilt layout
     - +18.0
     - 0
     - +17.7
     - 0 (detailed)
     - not run
     - not measured
   * - ``10_spares``
     - c301e69
     - nine sign-off checks, layout with spares
     - +14.9
     - 0
     - +7.5
     - 0 (detailed)
     - not run
     - not measured
   * - ``10_spares`` (router)
     - 72c2482
     - GDS, router's own timing
     - +20.0
     - 0
     - +10.2
     - 0 (detailed)
     - not run
     - 19,567 cells and 212 spares
   * - ``11_release_1_1``
     - 72c2482
     - whole sign-off, layout with spares
     - +24.3
     - 0
     - +14.1
     - 0 (detailed)
     - 0 judged
     - 19,779 cells
   * - ``11_release_1_1``
     - 7d2e59f
     - whole sign-off, port buffers at the pins, recorded
     - +16.5
     - 0
     - +17.6
     - 0 (detailed)
     - 0 judged
     - 19,780 cells
   * - ``11_release_1_1`` (release)
     - 53d3807
     - release sign-off from a clean checkout
     - +16.5
     - 0
     - +17.6
     - 0 (detailed)
     - 0 judged
     - 19,780 cells
   * - ``11_release_1_1`` (release)
     - e8bfe89
     - release sign-off from a clean checkout, documents' commit
     - +16.5
     - 0
     - +17.6
     - 0 (detailed)
     - 0 judged
     - 19,780 cells
   * - ``12_release_1_2``
     - 5cafa50
     - whole sign-off, ECO with nine spares (not recorded)
     - +16.5
     - 0
     - +5.4
     - 0 (detailed)
     - 0 judged
     - 19,780 cells
   * - ``12_release_1_2``
     - 579971e
     - whole sign-off, ECO with ten spares, recorded
     - +16.5
     - 0
     - +14.7
     - 0 (detailed)
     - 0 judged
     - 19,780 cells
   * - ``12_release_1_2`` (release)
     - 35ba323
     - release sign-off from a clean checkout; frozen failed (no start DEF)
     - +16.5
     - 0
     - +14.7
     - 0 (detailed)
     - 0 judged
     - 19,780 cells
   * - ``12_release_1_2`` (release)
     - 6616998
     - release sign-off of the ECO from a clean checkout
     - +16.5
     - 0
     - +14.7
     - 0 (detailed)
     - 0 judged
     - 19,780 cells
   * - ``13_release_1_3``
     - 3b6513a
     - selected sign-off checks of the second ECO (frozen, equiv, rtl,
       structure, slack, electrical, routing, clocks); goals lacked the
       bench and placement figures
     - +16.5
     - 0
     - +14.7
     - 0 (detailed)
     - not run
     - 19,780 cells
   * - ``13_release_1_3``
     - 7ff979c
     - whole sign-off, second ECO, recorded
     - +16.5
     - 0
     - +14.7
     - 0 (detailed)
     - 0 judged
     - 19,780 cells
   * - ``13_release_1_3`` (release)
     - 36d9f46
     - release sign-off of the second ECO from a clean checkout
     - +16.5
     - 0
     - +14.7
     - 0 (detailed)
     - 0 judged
     - 19,780 cells
   * - ``13_release_1_3`` (release)
     - 8e286d1
     - release sign-off of the second ECO from a clean checkout, with the
       20 later CRC rounds
     - +16.5
     - 0
     - +14.7
     - 0 (detailed)
     - 0 judged
     - 19,780 cells
   * - ``14_release_2_0``
     - c4040cb
     - whole sign-off of release 2.0's first layout, recorded; failed the
       clock slew bar at ``ref_valid_q``
     - +25.9
     - 0
     - +17.1
     - 0 (detailed)
     - 0 judged
     - 19,844 cells
   * - ``14_release_2_0``
     - 256c181
     - whole sign-off of release 2.0, recorded, SIGNOFF PASS
     - +26.7
     - 0
     - +17.4
     - 0 (detailed)
     - 0 judged
     - 19,829 cells
   * - ``14_release_2_0`` (release)
     - 7620809
     - release sign-off of release 2.0 from a clean checkout
     - +26.7
     - 0
     - +17.4
     - 0 (detailed)
     - 0 judged
     - 19,829 cells
   * - ``15_release_2_1``
     - 622fbb5
     - first routed layout of the gated RTL: ``power``, ``ir``, ``slack``,
       ``electrical`` and ``clocks`` checks; 100.3 mW; failed
       ``electrical`` at the ``ref_valid`` port
     - +25.8
     - 0
     - +17.1
     - 0 (detailed)
     - not run
     -
   * - ``15_release_2_1``
     - 96c393f
     - ``electrical``, ``slack``, ``clocks`` and ``power`` passed
       (100.4 mW); two macro clocks 43 and 47 ps after the mean in the tree
       stage
     - +23.6
     - 0
     - +15.8
     - 0 (detailed)
     - not run
     -
   * - ``15_release_2_1``
     - 1fc5886
     - routed; ``make clock-report`` on the flow's extraction: ``core_clk``
       70.0 ps of skew at SS, over the 60 ps target
     - +20.2 (router)
     - 0
     - +16.2 (router)
     - 0 (detailed)
     - not run
     -
   * - ``15_release_2_1``
     - 9eab9a3
     - whole sign-off of release 2.1, recorded, SIGNOFF PASS, 101.0 mW
     - +30.7
     - 0
     - +16.1
     - 0 (detailed)
     - 0 judged
     - 19,767 cells
   * - ``15_release_2_1`` (release)
     - e8a8844
     - release sign-off of release 2.1 from a clean checkout, SIGNOFF PASS
     - +30.7
     - 0
     - +16.1
     - 0 (detailed)
     - 0 judged
     - 19,767 cells
   * - ``15_release_2_1`` (release)
     - d25079d
     - release sign-off of release 2.1 again from a clean checkout, SIGNOFF PASS,
       same final DEF
     - +30.7
     - 0
     - +16.1
     - 0 (detailed)
     - 0 judged
     - 19,767 cells
   * - ``16_release_2_2``
     - c1e08e6
     - first routed layout of the mended RTL: ``slack``, ``electrical`` and
       ``clocks`` passed
     - +25.5
     - 0
     - +15.4
     - 0 (detailed)
     - not run
     -
   * - ``16_release_2_2``
     - c07f6eb
     - whole sign-off of release 2.2, recorded, SIGNOFF PASS, 100.5 mW
     - +25.5
     - 0
     - +15.4
     - 0 (detailed)
     - 0 judged
     - 19,544 cells
   * - ``16_release_2_2`` (release)
     - c671468
     - release sign-off of release 2.2 from a clean checkout, SIGNOFF PASS,
       same final DEF
     - +25.5
     - 0
     - +15.4
     - 0 (detailed)
     - 0 judged
     - 19,544 cells
