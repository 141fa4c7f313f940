Design review
=============

The plan was reviewed before the RTL was written, by working concrete cases
through it: the floorplan against macro sizes, the timing budgets across the
crossings, the sizing parameter against the cell estimate, the capture
windows against the loop delay, and the resets and pointers across the clock
domains. A second reading of the plan found the link-status, APB reset,
reset synchronizer and buffer-fill cases at the end of the table. Rows 18
to 28 come from a review of the rule for an APB reset during a held
transfer (interface, *APB reset during a transfer*), which release 1.2
added. It worked the commonest cases through the RTL with the bridge's
``held`` mark in the testbench before the layout was changed. Rows 30 and
31 come from the review of release 1.2, and rows 32 to 42 from a review of
the rule for a capture's CRC results (interface, *CRC results of a
capture*), which release 1.3 added. That review worked the commonest cases
through the RTL by reading and in a unit simulation, and the cases in which
rule and RTL agreed are in ``runs/13_release_1_3.rst``. Rows 44 to 52 come
from a review of release 2.0's base-layer changes on its routed layout
(c4040cb), timed with sign-off's parasitics of its record run. Rows 53 to
62 come from a review of release 2.1's power changes, which read the RTL of
deee228, the tree stage of 622fbb5 and the plan of 863113b, and ran a
lockstep simulation of the three SRAM wrappers against release 2.0's, the
locked bench's twelve runs and ``make xprop`` in four-state simulation, and
the scan flush of the 2.1 layout's netlist.

Releases 1.2 and 1.3 made both changes in metal on release 1.1's base
layers. Since release 2.0 they are part of the RTL: the ``held`` mark in
``rtl/dpd_apb_bridge.sv`` and the any-lane ``obs_crc_err`` in
``rtl/dpd_deskew.sv``. Where a row names the RTL of release 1.1 or 1.2, it
means the RTL before the change. The bench runs named below are those of
``tb/runs.txt`` on ``rtl/``. They last passed in release 1.3's release run
(``runs/13_release_1_3.rst``, commit 8e286d1), whose patched RTL and bench
commit 4fb3816 took into ``rtl/`` and ``tb/`` unchanged. Each finding names
the test or run that covers it. A test that is written but has not yet
passed is marked as open, with the entry in ``signoff/pending`` or in the
run record that says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Test or run
   * - 1
     - With the reference-capture pair in the middle band, the west column
       needs 268 um in a core of 258 um, and the edge strips left over are
       too narrow for tapped rows.
     - high
     - The reference pair joins the basis macros in the north row. Only the
       42 um pairs (observation, Gram and factor) stand in the middle band.
       Macros are flush with the core edges, pins sit only on edge spans that
       face rows, and the clock root has a 14 um strip at the south-west.
     - ``make check-floorplan`` in CI on the floorplan and the placed
       design (macro legality, keep-outs, pin sides, orientation), and
       sign-off's placement and macros checks.
   * - 2
     - A Gray-bus bound written in ns in a ps SDC bounds nothing useful, and
       unbounded crossings fail the constrained check.
     - high
     - Every Gray bus has ``set_max_delay 600 -ignore_clock_latency`` and
       ``set_false_path -hold``. Every other crossing and asynchronous reset
       input has a bound of the same form. There are no clock groups.
     - ``signoff run --early`` in both modes in CI, the whole sign-off's
       timing checks, and ``make gray-report``.
   * - 3
     - Choosing ``LANES`` nearest the cell estimate over two to eight lanes
       picks five lanes when six come out a few percent high, and five lanes
       miss the iteration target.
     - high
     - ``LANES`` is chosen from 6 to 8 at the first synthesis.
     - ``runs/01_first_synthesis.rst`` (103,223 cells at six lanes), and
       the workload run's ``iteration_cycles`` (27,789).
   * - 4
     - With both windows over the same cycles, the loop delay pushes the
       correlation peak out of the lag range, and the end samples lack
       reference support for the interpolator, memory and FIR taps.
     - high
     - The observation window starts ``BULK_DELAY`` cycles after the
       reference window. Every sum runs only over the samples whose whole
       reference support lies inside the windows.
     - Bench run ``lag``: the loop delay at both ends of the lag range,
       coefficients compared with the model bit for bit.
   * - 5
     - After a core reset alone, a held APB toggle is taken as a new request
       and repeats a start. An access refused during a core reset is still
       carried out afterwards.
     - high
     - A receiver's handshake state follows the synchronized request during
       its own or the sender's reset. A request pending across a core reset
       is dropped with ``pslverr``. The core reset lasts at least 45 ns.
     - Bench run ``reset`` (from a random start state): each reset alone in
       mid-traffic, in each cycle of an APB transfer, and an access in the
       first cycle after each reset.
   * - 6
     - A reset of one side makes a Gray pointer jump several bits, so the far
       side can sample a mixed code and see false words or an overflow.
     - medium
     - Gray registers step by one. A receiver ignores the pointer during the
       sender's synchronized reset, the sender holds zero until the far side
       has seen its reset end, and a pointer returns to zero by steps.
     - Bench runs ``reset`` and ``latency`` (twenty resets with random
       lane phases), with a core or lane reset in each cycle of a pointer
       transfer.
   * - 7
     - A CRC error in the capture's last multiblock is reported in the next
       multiblock, after the capture ends, so coefficients from a bad window
       could be sent.
     - medium
     - The capture's link status stays open until every lane has checked the
       CRC of the multiblock that holds the last word. Send waits on it.
     - Bench run ``lane_faults``: a CRC error in the last word of the
       window, no coefficients sent.
   * - 8
     - At a three-word lane offset the lane's lagging view of the read
       pointer reports a healthy buffer as full, and a held-off write would
       slip the path's lanes by one word.
     - medium
     - A lane never holds off a write. Overflow and underflow are judged on
       the read side from a lap bit stored with each word.
     - Bench runs ``latency`` (offsets 0 to 3 words, random phases, twenty
       resets, 30 core cycles every time) and ``overflow`` (a fast lane
       clock, judged on the read side).
   * - 9
     - Six lags need six consecutive reference samples a cycle, which span
       two SRAM words, so a single broadcast register feeds two lags and the
       correlation takes 8,192 cycles.
     - medium
     - A shift register of reference samples in the broadcast stage, loaded
       four at a time and shifted by two a cycle.
     - Bench run ``workload``: ``iteration_cycles`` 27,789, with the peak
       register compared with the model's correlation peak.
   * - 10
     - A spectral FIR without a tap count, at one complex output a cycle,
       can need 32 multipliers and force fewer lanes.
     - medium
     - Eight real taps with even symmetry, so eight multipliers.
     - The per-unit cell count at the first synthesis.
   * - 11
     - A clock trunk on M7 at double width is illegal: M7 runs only
       vertically and its legal widths skip 0.064 um.
     - medium
     - East-west on M6 and north-south on M7, single width with double
       spacing.
     - Router DRC (no violation in ``runs/03_first_route.rst``), the
       trunk's layers checked in the final DEF, and ``make clock-report``.
   * - 12
     - The locked cell ceiling is twice the estimate, so the size check
       alone would pass a netlist far over the machine's limit.
     - low
     - None. The ceiling covers what synthesis settings alone can swing. The
       estimate and the sign-off limit are held by the first-synthesis count
       and by finding 3.
     - The first-synthesis cell count in ``runs/``.
   * - 13
     - A window with a link error still changes the coefficients that the
       next iteration starts from, because the update is made before the
       Send pass that the link status gates.
     - high
     - The update goes to a candidate set, which becomes the present set only
       when the link status closed clean and all 16 coefficients were sent.
     - Bench run ``link_hold``: an iteration with a CRC error, then a clean
       one whose coefficients equal the model's from the unchanged present
       set.
   * - 14
     - A lane reset, alignment loss or underflow while a capture's link
       status is still open leaves the CRC of the last multiblock unchecked,
       and Send waits for ever.
     - high
     - An open link status closes as a link error on any lane fault.
     - Bench run ``late_fault``: a lane reset, a misaligned multiblock and
       an underflow, each inside the open interval; each iteration ends
       with a link error and nothing sent.
   * - 15
     - An APB reset during an access could leave the bridge's request toggle
       changed while the core still holds the request, so that the core runs
       the last access a second time after the reset.
     - medium
     - Already handled: ``presetn`` does not clear the request toggle, and
       it is held at zero only during a core reset. With the reset retimed
       (row 16) this still holds for an APB master that is reset by
       ``presetn``. A master that keeps its transfer through an APB reset
       could have one write run twice, because the bridge may open the
       transfer in the two ``pclk`` edges before the reset takes effect and
       again after it. Release 1.1 required the master to be reset with the
       bus. Release 1.2 added the bridge's ``held`` mark (rows 18 to 28),
       which is in ``rtl/dpd_apb_bridge.sv`` (``held`` and ``replay``,
       lines 57 to 67, and the replayed answer, lines 114 to 116).
     - Bench run ``apb_replay``: an APB reset at each of 123 ``pclk``
       phases around a START and a microcode data write; no START and no
       write runs twice. The held-master variant (``+master_holds``) failed
       at 15 phases on release 1.1's RTL, and it is the listed run
       ``apb_replay +master_holds`` (row 18).
   * - 16
     - Each reset synchronizer's output came straight from its
       asynchronously cleared stages, so the assertion reached every
       synchronous reset's D input untimed, and registers or ports could
       clear a cycle apart or go metastable.
     - high
     - Two plain flops (``retime``) follow each synchronizer, so assertion
       and release both leave from a clock edge. The plan gives the edges at
       which each reset takes effect and what each port does before then,
       and the minimum lengths are derived again (45 ns, 20 ns, 3 lane
       cycles).
     - ``make reset-reach``: the reset inputs' exceptions reached 3,423
       endpoints of ``core_rst_n``, 41 of ``presetn`` and 571 of each lane
       reset before the fix, and 6, 4 and 4, all in the synchronizers,
       after it. Bench run ``reset``: every output port checked at each edge
       after each reset input.
   * - 17
     - The lap bit cannot show a word that is overwritten while it is read,
       because the read side judged only ``rd_avail`` and the lap bit.
     - high
     - A read-side fill check: the synchronized write pointer, two core
       cycles later, less the read pointer. A fill of 7 or more marks the
       word bad, which ends the capture with a link error before an
       overwritten or unsettled sample is marked valid. The lane unit's
       section derives the bound.
     - Bench run ``fill_check``: a lane 28.9 T ahead closes clean; at
       31.5 T, and with a lane clock 3% fast through a lap, the capture
       closes with a link error and nothing is sent. With the check removed
       from the RTL the 31.5 T case closed clean.
   * - 18
     - A master that holds a START, a ``UC_DATA_HI`` write or a
       ``UC_DATA_HI`` read through a 20 ns APB reset that starts at any of
       123 phases, from three ``pclk`` cycles before the setup phase to
       four core cycles after the latest answer. On release 1.1 the bridge
       opens the held transfer again at R. The write then steps ``UC_ADDR``
       twice, and the answer comes at edge 10 with ``pslverr`` 0.
     - high
     - The ``held`` register, a metal-only change in release 1.2 and in
       the RTL since release 2.0 (``rtl/dpd_apb_bridge.sv``, lines 57 to
       67 and 114 to 116). Holds at all 123 phases for each kind. 64
       phases answer before the reset (row 1 of the table). 29 have S at
       edge 0 or 1 and 15 have S at edge 2, and all of these get
       ``pready`` at R (edge 7) with ``pslverr`` 1 and ``prdata`` 0 and
       ran once. 15 have S at edge 3 and are answered at edge 10 as
       without the reset. On release 1.1 the run fails at 44 of the 123
       phases for each kind, all of them with S at edge 0, 1 or 2.
     - Bench run ``apb_replay +master_holds``: fails on release 1.1's RTL
       and passes on ``rtl/``.
   * - 19
     - A held transfer whose setup phase falls in the reset or at its end,
       from one to six edges after edge 3 (R at S + 3 down to S - 2). The
       rule requires release 1.1's behaviour for these cases.
     - medium
     - None needed. Holds, and matches release 1.1. A transfer whose setup
       phase is sampled before R is opened at R and answered at R + 3. An
       ``ID`` read is answered at R. A transfer with S at R or later is
       served as without the reset. Release 1.1's RTL passes the same 90
       points.
     - Bench run ``apb_replay +master_holds``, sweeps marked "early
       reset" (30 points each for a ``UC_DATA_HI`` write, a
       ``UC_DATA_HI`` read and ``ID``).
   * - 20
     - Two held ``UC_DATA_HI`` writes back to back, with the reset swept
       across both (65 points). Release 1.1 repeats the first write at 31
       points and shifts the second one word up.
     - high
     - None needed. Holds. Each write is answered as the table gives for
       its own S. ``UC_ADDR`` steps once for each write that ran, and where
       both ran the two words hold the two writes in order.
     - Bench run ``apb_replay +master_holds``, back-to-back sweep.
   * - 21
     - A core reset (45 ns) inside a 100 ns APB reset, swept over a held
       START at 56 points. On release 1.1 the bridge sends a START again
       after the core reset at 8 points, and an iteration runs that no
       master asked for.
     - high
     - None needed. Holds. A START sent before the APB reset gets
       ``pslverr`` at R, and the core reset clears it, so ``STATUS.BUSY``
       is 0. A START that waited in the reset is opened at R, served
       normally and begins exactly one iteration.
     - Bench run ``apb_replay +master_holds``, sweep "100 ns reset with a
       core reset from 25 to 70 ns".
   * - 22
     - An APB reset longer than the minimum (55 ns), swept over a held
       ``UC_DATA_HI`` write at 54 points, with R at edge 10 or 11. Release
       1.1 repeats the write at 11 points.
     - medium
     - None needed. Holds. Each row of the table occurs and is answered as
       it gives.
     - Bench run ``apb_replay +master_holds``, sweep "55 ns reset".
   * - 23
     - A held ``ID`` read at each of the 123 phases. A reset during the
       answer edge, where a core transfer's ``pready`` rises at edge 2 and
       the master samples it at edge 3, the edge at which the reset takes
       effect.
     - low
     - None needed. Holds. The answer at edge 2 reaches the master as
       without the reset (15 phases of each kind). ``ID`` is answered at S
       for S up to edge 2 and at R for S in the reset, always with ``ID``
       and ``pslverr`` 0. The new assertion that no ``pready`` is high
       outside an access phase never fired on the RTL with the ``held``
       mark. It fired on a bridge copy that does not clear ``pready`` when
       ``psel`` falls.
     - Bench run ``apb_replay +master_holds`` (sweep "ID read" and the
       assertion ``apb_ready_in_access``).
   * - 24
     - A held ``UC_DATA_HI`` write through two 20 ns resets in a row, the
       second 1.3 to 91.2 ns after the first ends. The write's S is at edge
       1 (sent before the first reset) or at edge 4 (waiting in it), 60
       points in all. Release 1.1 repeats the write at 40 points.
     - medium
     - None needed. Holds. The write runs once and gets one ``pready``. If
       the second reset falls within two edges of the first one's end, the
       bridge never leaves reset, and the two act as one long reset.
     - Bench run ``apb_replay +master_holds``, two-reset sweep.
   * - 25
     - The Reset table's ``presetn`` row says that the core carries out a
       transfer whose setup phase is sampled at edge 1 or 2 after the fall.
       The new table gives "once or not at all" for S at edge 2. At edge 2
       the request toggle and the bridge's reset status leave on the same
       ``pclk`` edge, through three-stage synchronizers each with a
       1,000 ps bound. The register block can therefore see the APB reset
       first and absorb the toggle. The Reset row holds only for edge 1.
     - medium
     - Fixed in the interface: the Reset row now says that the core
       carries out a transfer opened at edge 1, and that one opened at
       edge 2 races the reset and may be dropped. The RTL simulation cannot
       show the race, because both signals reach the core on the same edge.
       The release 1.1 check ``replay_opens`` still requires the START to
       run for S at edge 2, which is stricter than the table.
     - Reasoned from ``dpd_regs`` and the crossing bounds. Bench run
       ``apb_replay +master_holds`` accepts either outcome for S at edge 2.
       In simulation all 15 such phases ran once.
   * - 26
     - The ports table defines ``pslverr`` as "the access failed and
       changed nothing", and *APB access* says that a failed write changes
       nothing. Rows 2 and 3 of the new table answer with ``pslverr`` a
       transfer that ran. Row 2 also says "once", while the note under the
       table says that such a transfer "may have run".
     - medium
     - Fixed in the interface: the ``pslverr`` definition and *APB access*
       name the exception for a held transfer, and the note under the table
       says that a row 2 transfer has run and a row 3 transfer may have
       run.
     - Bench run ``apb_replay +master_holds``: all 29 row 2 phases ran once
       with ``pslverr`` 1 for each kind.
   * - 27
     - The table keys each case on the setup phase. A transfer that waited
       in one reset is opened at that reset's R. If R is edge 2 of a second
       reset, its setup phase comes long before the second reset, so the
       table gives row 2 ("once"). However, the request leaves at edge 2
       of the second reset and races that reset into the core as in row 3.
     - low
     - Fixed in the interface: the table keys on the edge at which the
       bridge opens the transfer, its setup phase or R of an earlier reset
       for one that waited in that reset. The bench judges a second reset
       this way. In simulation the three points of this case ran once, with
       ``pslverr`` at the second R.
     - Bench run ``apb_replay +master_holds``, two-reset sweep from S at
       edge 4.
   * - 28
     - ``held`` has no reset and can start at 1 after power-up, or from a
       random start in gate-level simulation. It would stop an access phase
       from opening a transfer.
     - low
     - None needed. ``held`` takes ``pending``, which the APB reset clears,
       at the first edge with ``penable`` low (``rtl/dpd_apb_bridge.sv``,
       line 61). Every transfer's setup phase has ``penable`` low, and so
       does the idle bus after power-up. This
       was reasoned first. The bench's own runs were RTL runs with
       Verilator's random initial values.
     - Sign-off's ``gatesim``, which repeats the runs on the netlists from
       random starts and from all ones. It passed 24 of 24 items on the
       netlists of release 1.2 (``runs/12_release_1_2.rst``) and of release
       1.3 (``runs/13_release_1_3.rst``). Release 2.0's netlists, built from
       ``rtl/``, get it in that release's sign-off run.
   * - 29
     - A lane reports a CRC error for the multiblock that the observation
       window starts in, while another lane has no CRC result for it,
       because it aligned on the block just before the release. The deskew
       raises ``obs_crc_err`` only when all four lanes carry ``crc_done``,
       so the capture closes clean and sends 16 coefficients, where the
       interface (*Capture timing*) requires a link error. The lane unit's
       section states the deskew's rule, so the specification disagrees
       with itself. Found by the mutant draw with seed 5 (mutant 19, which
       drops the all-lanes term and behaves as the interface requires).
     - high
     - Fixed in release 1.3 by a metal-only change, and in the RTL since
       release 2.0: the deskew raises ``obs_crc_err`` on any lane's failed
       result, whatever the other lanes carry
       (``rtl/dpd_deskew.sv``, the load of ``obs_crc_err`` near line 158).
       The interface's *CRC results of a capture* and the lane unit's
       section now state one rule. Releases 1.2 and earlier do not have the
       fix.
     - Bench run ``link_hold +crc_rounds``, round ``crc_partial``: passes
       on ``rtl/``. It failed on release 1.2's RTL (``STATUS.LINK_ERROR``
       0 and 16 coefficients sent, ``runs/13_release_1_3.rst``), and
       ``make crc-bad`` runs it on the deskew with the all-lanes term put
       back, where it must fail.
   * - 30
     - Row 3 of the table in *APB reset during a transfer* and the *Reset*
       row for ``presetn`` gave "once or not at all" for a held transfer
       that the bridge opens at edge 2, on the ground that the register
       block can see the APB reset first and absorb the toggle (row 25).
       The RTL simulation takes the toggle and the reset status at the same
       core edge and never shows the other orders.
     - low
     - None needed in the RTL. ``accept`` in the register block has no term
       of the APB reset status, so the block takes a new toggle in its
       first cycle whenever it is idle, and a held transfer's toggle always
       finds it idle. With the toggle taken before, with or after the reset
       status, the transfer runs once, ``pready`` rises at R with
       ``pslverr`` 1 and ``prdata`` 0, and ``held`` keeps it from being
       opened again. The interface now says "once" for S at edge 2, and the
       bench requires it.
     - ``make apb-order``: the bridge and the register block with the
       request toggle delayed against the reset status by -2 to +2 ns, 648
       rounds of a DAMPING write, a START and ``UC_DATA_HI`` writes and
       reads, every round ran once. ``make apb-order-bad`` fails on release
       1.1's bridge. Bench run ``apb_replay +master_holds``, sweep of a
       held DAMPING write: 15 points with S at edge 2, all ran once.
   * - 31
     - *APB access* promised two or three ``pclk`` wait states for a core
       register, and the held-transfer table gave the answer two or three
       edges after S or R. The bench saw three only. The answer toggle
       crosses back through two ``pclk`` stages into a registered
       ``pready``, so ``pready`` cannot rise before S + 3.
     - low
     - The interface and the bridge's section now say three. The slowest
       answer, a ``UC_DATA_LO`` read, toggles ``ack_toggle`` at most nine
       core cycles (6.1 ns) after S, or 7.1 ns with the 1,000 ps crossing
       bound, so it is always caught at S + 1 and no access takes four.
     - Bench run ``apb``, wait-state sweep: six paths through the core over
       eight ``core_clk`` phase bins, 231 accesses, all with three wait
       states, which the bench now requires of every core access. Bench
       run ``apb_replay +master_holds``: every held transfer that the core
       answered got ``pready`` three edges after S or R.
   * - 32
     - The bench run that tells release 1.3 from 1.2 (``crc_partial``) was
       outside sign-off's run list, so no sign-off run would have shown
       the fault or its fix.
     - medium
     - Fixed: the cases of *CRC results of a capture* are rounds of the
       listed run ``link_hold +crc_rounds`` (44 captures on release 2.0's
       bench), after its own checks.
     - Bench run ``link_hold +crc_rounds``: every round passes on the RTL;
       with release 1.2's deskew term (``make crc-bad``), ``crc_partial``
       fails and so does one check of the next round, which reads the
       previous round's link error.
   * - 33
     - The multiblock before the window whose result counts can lie before
       the run: the lanes that were aligned before the release report, in
       the run's first multiblock, the CRC of a multiblock that the deskew
       never read, and the capture then discards a window whose own data
       passed. The rule did not say so.
     - low
     - Fixed in the interface: the rule names this case. The design keeps
       it, because the capture cannot tell which multiblock a result
       belongs to.
     - Bench run ``link_hold +crc_rounds``, round ``crc_window_start``.
   * - 34
     - A lane fault in the word cycle of a failed block-15 word masks the
       CRC report (``word_first`` needs no fault), and the capture closes
       one cycle later on the lane fault. The rule did not decide this.
     - low
     - Fixed in the interface: a faulted word cycle reports nothing, and
       the lane fault closes the capture.
     - Bench run ``link_hold +crc_rounds``, rounds ``lane_reset_step_1``
       to ``lane_reset_step_15``. They step lane 2's reset one core cycle at
       a time against the deskew's reads, between ``lane_reset_fault_first``
       and ``lane_reset_crc_first``, by moving the release up to three
       cycles, and every step closes with a link error, nothing sent and
       lane 2's ``CRC`` bit set. In a probe run of the four-state
       simulator (not part of the repository), step 12 put the deskew's
       fault in the failed word's own cycle. The ports show the same
       outcome whichever event closes the capture, so the order itself is
       not checked: a scratch copy of the deskew that reports the CRC error
       in a faulted word cycle passes the sweep.
   * - 35
     - A lane fault in capture cycle 0 (the release cycle) is ignored and
       one in cycle 1 counts. The interface said "between the release and
       that point" and the capture section "between ``cap_arm`` and cycle
       0", which leave cycle 0 open.
     - low
     - Fixed in the interface and the capture section: faults count from
       cycle 1.
     - Bench run ``link_hold +crc_rounds``, rounds ``fault_in_cycle_0`` and
       ``fault_in_cycle_1``. A gap of eight words on lane 1 makes the
       running deskew fault, and the capture is released in the cycle of
       the lane fault or in the cycle before it. The first closes clean
       with 16 coefficients and lane 1's ``LAP`` bit, the second with a
       link error.
   * - 36
     - *Where requests meet* said that a capture whose release the deskew
       ignores (a lane in reset or not aligned) ends with a link error. A
       later release that starts the deskew before the window fills the
       window, and the capture can close clean.
     - medium
     - Fixed in the interface: the row gives both outcomes. The design is
       unchanged, because the later release keeps the samples aligned to
       the transmitter's multiblock.
     - Bench run ``link_hold +crc_rounds``, rounds
       ``release_lane_in_reset`` and ``release_lane_unaligned``. In the
       first, the capture is released with lane 1 in reset and a later
       release starts the deskew before the window, so the capture closes
       clean with 16 coefficients. In the second, lane 1 still hunts for
       lock at the release and no later release comes, so the capture ends
       with a link error, nothing sent and the present set unchanged.
   * - 37
     - The rule's row for a lost lock or alignment said "``RUNNING`` low",
       which holds only until the deskew is armed and released again; a
       loss of lock sets only ``LOCK``; and a slip inside the closing
       multiblock was not decided.
     - low
     - Fixed in the interface: the row names the bits, ``RUNNING`` until
       the next release, and a row for the slip, which the lane finds at
       block 31, after the close.
     - Bench run ``link_hold +crc_rounds``, rounds ``misalign_in_window``,
       ``lock_in_window`` and ``slip_in_closing_multiblock``. The last slips
       lane 2 by a word at block 6 of the closing multiblock and accepts
       either outcome of the rule if ``LANE_ERR`` agrees with it and
       ``MISALIGN`` is set. With the bench's stream it closes with a link
       error and lane 2's ``CRC`` bit set.
   * - 38
     - The rule had no row for a lane reset or a loss of alignment after a
       clean close, and its row after an error close said that the lane's
       bits are set, while a lane reset sets no ``LANE_ERR`` bit.
     - low
     - Fixed in the interface: a row for the clean close, and both rows
       say that a lane reset sets no ``LANE_ERR`` bit.
     - Bench run ``link_hold +crc_rounds``, rounds ``faults_after_close``
       and ``faults_after_clean_close``.
   * - 39
     - The rule's row for a core reset said that ``STATUS`` is clear, but
       its ``ALIGNED`` bits show the lanes, and it did not say that
       ``CAP_START`` and ``BULK_DELAY`` return to 0 before the next
       ``START``.
     - low
     - Fixed in the interface.
     - Bench run ``link_hold +crc_rounds``, rounds ``core_reset_before_read``,
       ``core_reset_after_error`` and ``start_after_core_reset``.
   * - 40
     - The lane unit's section said that the CRC result of a slipped
       multiblock is wrong. The failed check at block 31 ends the
       alignment, so that multiblock gets no result at all; only the
       result that it carries for the multiblock before can be wrong.
     - low
     - Fixed in the lane unit's section.
     - Reasoned from ``dpd_lane_rx`` (``crc_valid``). Bench run
       ``late_fault`` slips a lane and closes with a link error; it does
       not check the lane's ``CRC`` bit.
   * - 41
     - Partial results that all pass (a lane without a result, the others
       passing) had no row in the rule's table.
     - low
     - Fixed in the interface: a row, nothing is reported and the capture
       goes on.
     - Bench run ``link_hold +crc_rounds``, round ``crc_partial_clean``.
   * - 42
     - A lane reset that falls at the lane edge of the failed block-15
       write crosses in the same synchronizer as the CRC event, so the
       lane's ``CRC`` bit can go either way there.
     - low
     - None needed: the rule says that the bit is set only if the event
       reached the core first, and the capture closes with a link error
       in either order.
     - Bench run ``link_hold +crc_rounds``, rounds ``lane_reset_fault_first``
       and ``lane_reset_crc_first``, with the reset a quarter lane cycle
       after an edge, and on release 2.0's bench
       ``lane_reset_before_failed_write`` and ``lane_reset_at_failed_write``
       (the synchronized reset at the edge that samples the failed word and
       at the edge that writes it, both with the CRC bit clear) and
       ``lane_reset_race_failed_write`` (the reset input in the time step of
       the sampling edge, either bit accepted; the simulator set it). C + B
       of exactly 61 and 62 is driven by ``crc_window_edge_61`` and
       ``crc_window_edge_62``. The race round depends on the simulator's
       order of events, and ``lane_reset_at_failed_write`` rests on the
       zero-delay crossing of RTL simulation.
   * - 43
     - The APB unit's section said that a master leaving reset with
       ``presetn`` can start a transfer while the bridge "still waits two
       ``pclk`` edges in its reset synchronizer", and that opening it in
       the access phase "adds one wait state". Since the retime flops of
       row 16, ``u_pclk_reset_sync`` (``rtl/fecht_dpd.sv``, two stages,
       with the two ``retime`` flops of ``rtl/dpd_reset_sync.sv``) holds
       the bridge in reset up to the fourth ``pclk`` edge after
       ``presetn`` rises. A transfer that waited is opened at the fifth
       (R), with one more wait state for each edge between its setup phase
       and R, as the interface's *Reset* table already gave.
     - low
     - Fixed in the APB unit's section, which now gives R and the wait
       states as the interface does. The RTL is unchanged.
     - Read from ``rtl/dpd_reset_sync.sv`` and ``rtl/dpd_apb_bridge.sv``.
       Bench run ``apb_replay +master_holds``, sweeps marked "early reset"
       (row 19), in which a transfer whose setup phase falls in the reset
       is opened at R and answered at R + 3.
   * - 44
     - The reference capture branch is chosen to clock its registers at the
       tree's mean late arrival at SS, and the tree stage reported +1.0 ps
       (``BUFx8`` from ``clknet_4_9_0_core_clk_trunk_net_2``). On the
       routed layout of c4040cb with sign-off's parasitics of its record
       run, the 129 registers arrive at 295.9 to 333.8 ps (mean 300.5) at
       SS, against 313.4 ps for the mean of the domain's register clock
       pins and 314.3 ps at the port reference register, so the
       branch is 12.9 ps early. At FF it is 5.7 ps early (203.7 against
       209.4 ps). The choice compares leaf-buffer outputs on placement
       estimates, which leave out the leaf wires and the routed RC.
     - low
     - None needed for release 2.0, because every path at the branch meets
       its setup and hold with margin (rows 47 and 50). The early clock costs the port paths
       setup and the launches into ``u_capture`` hold (row 47). The plan's
       *Tree* and *Reference inputs* should give the measured offset, and a
       later build can compare the register clock pins instead.
     - ``scripts/ref_data_capture.tcl`` at SS and FF on that layout
       (``ref_data`` registers late 295.9 to 313.4 ps at SS, 200.3 to
       211.0 ps at FF). On 256c181's final layout, where the branch hangs
       straight on a tree leaf net, the registers' late arrival is 297.4
       to 308.2 ps at SS and 215.4 to 225.1 ps at FF, against the script's
       mean core_clk arrival of 292.6 and 196.0 ps
       (``runs/14_release_2_0.rst``). ``make clock-report`` now compares
       the branch with the mean of the domain's 21,614 register and SRAM
       clock pins. On that layout with its release run's parasitics it
       gives a branch mean of 302.2 ps against 315.0 ps at SS (12.9 ps
       early) and 219.8 ps against 210.0 ps at FF (9.8 ps late), in both
       modes.
   * - 45
     - ``ref_valid_q`` stands at (138.7, 149.9) um, 171 um from its pin,
       while the 128 ``ref_data`` registers stand at x 10.5 to 26.9 um. The
       split by strips puts it on ``capture_clock_leaf_2`` with 12
       ``ref_data`` registers at x 13 to 17 um, whose buffer sits at the
       group's centre (24.0, 200.1) and drives 165 um of leaf wire to it.
       Its clock pin's slew at TT is 82.1 ps, over the kit's 60 ps, so
       sign-off's ``clocks`` check fails in both modes. At SS it arrives at
       333.8 ps, 21 ps after its leaf mates and 1.5 ps under the domain's
       latest register, and it is the worst of the 194 port registers in
       port skew (21.3 ps of the 33.9 ps allowed). At FF it is the latest
       ``core_clk`` register (229.9 ps) and sets the domain's insertion and
       skew. The other 12 registers of that leaf arrive about 14 ps after
       those of the other eight leaves. The tree stage's report read
       93.0 ps of estimated skew and 372.2 ps of insertion at SS (release
       1.3's tree stage 45.6 and 331.0 ps), and its hold repair started
       from -75.5 ps at ``ref_valid_q``'s ``SI``.
     - high
     - Fixed in 256c181: ``ref_valid_q`` stays on the tree and the branch
       takes the 128 ``ref_data`` registers only. ``make clock-report``
       reads no clock slew, because the constraints set no clock-path
       limit, so only sign-off sees such a miss.
     - Sign-off's record run of c4040cb's layout: FAIL, ``clocks`` items
       ``slew/func/TT`` and ``slew/shift/TT`` (82.051 ps at
       ``ref_valid_q$_DFF_P_/CLK``, 1 of 24,687 pins). ``make
       clock-report`` with sign-off's parasitics: ``core_clk`` 335.3 ps and
       39.8 ps at SS, 229.9 ps and 31.4 ps at FF, in both modes (passes). A
       placement-estimate query on the final layout put ``ref_valid_q``
       22.7 ps after the next register; the cause of the rest of the tree
       stage's 93 ps was not found. Record run of 256c181's layout:
       ``clocks`` 40 of 40 passed, worst clock-pin slew 34.5 ps.
   * - 46
     - With the branch's source net barred to SRAM clock buffers, the
       buffers of ``u_ref0_sram`` and ``u_ref1_sram`` hang on
       ``clknet_5_2__f_core_clk_trunk_net_2``, the branch's sibling below
       the same net, at +14.2 and +17.6 ps from the mean in the tree stage
       (release 1.3: -3.1 and 0.0 ps). Routed, they are the latest of the
       15 macros at SS (319.7 and 318.9 ps, 6 ps after the register mean).
     - none
     - The rule of *Tree* holds as written, and the late macro clock
       leaves hold at the macro pins met: 24.2 ps at FF (release 1.3:
       27.0 ps) on ``wd_in[15]`` from ``u_capture.ref_late[15]``. Setup
       into the macros at SS went from 69.3 to 95.8 ps.
     - Sign-off's slack in the record run of c4040cb's layout (func and
       shift, SS and FF), read from its tables.
   * - 47
     - Reference input hold is repaired only on the routed wires. The
       routed repair started from -19.9 ps at ``ref_data_q[68]``, put 881
       hold buffers on 127 endpoints and routed 1,600 nets again. Sign-off
       reads 23.7 to 44.0 ps of hold at FF on the 129 paths (median 30.4),
       so the 10 ps aim is overshot by 13.7 ps and more on sign-off's
       extraction. The 128 ``ref_data`` paths carry 286 hold cells, 1 to 4
       each (release 1.1: 543, 2 to 6).
     - none
     - The change holds. Setup at SS on these paths is now 92.4 ps
       (``ref_valid``) and 101.7 to 140.2 ps (``ref_data``), against 16.5
       to 137.1 ps in release 1.3. Nothing else lost its margin: the
       block's worst hold at FF is 17.1 ps (release 1.3: 14.7 ps) and its
       worst setup at SS 25.9 ps (16.5 ps). The launches from the early
       branch (row 44) into ``u_capture.ref_late`` lost 10.5 ps of hold at
       FF, to 24.3 ps.
     - ``scripts/ref_data_capture.tcl`` at SS and FF, and sign-off's slack
       in the record run of c4040cb's layout, against release 1.3's
       release run. On 256c181's final layout: ``ref_data`` setup at SS
       +58.7 to +106.3 ps, hold at FF +23.0 to +39.8 ps, 445 hold cells;
       the block's worst setup +26.7 ps and hold +17.4 ps.
   * - 48
     - *Reference inputs* says that each path needs about 55 ps of hold at
       FF before any wire, which is release 1.1's 55.5 to 65.1 ps with
       17.6 ps of late capture clock; release 2.0's paths need 29.4 to
       46.6 ps. It refers to *Release 2.0 changes* for the measured
       effect, but that table gives only estimates: the worst setup went
       up by 75.9 ps, against 41 ps estimated. It says that the 129
       registers stand 47 to 120 um from their pins, which holds for the
       128 ``ref_data`` registers (46.9 to 120.2 um) and not for
       ``ref_valid_q`` (171 um). *Placement* cites a run record of release
       2.0 that does not exist yet. With two ``SDFHx1`` (1.35 um, against
       1.08 um for ``DFFHQNx1``) a cluster takes 6.8 um of row and
       1.84 um2, not 6.5 um and 1.8 um2.
     - low
     - Fixed in the plan (*Reference inputs*, *Tree*, *Kinds*) and in
       ``runs/14_release_2_0.rst``, which now exists.
     - Read from the plan, the cell LEFs and the figures of rows 45 and 47.
   * - 49
     - The bridge's ``held`` flop must be scanned and the spare flops must
       stay out of the chains.
     - none
     - ``u_apb.u_bridge.held`` is an ``SDFHx1`` with ``SE`` and ``SI`` on
       the chain, and chain 15 holds 90 flops (release 1.1's layout: 89).
       The chains are stitched at global placement, before the spares are
       placed, and all 266 spare ``SDFHx1`` keep ``D``, ``SE``, ``SI`` and
       ``CLK`` on their cluster's tie.
     - ``make scan-flush`` on the final netlist of c4040cb: 16 chains
       flush with no mismatch, and 266 scan flops, the spares, are on no
       chain. ``make spare-report``: 3,857 spare pins on their ties, none
       elsewhere.
   * - 50
     - Chain links into and out of the reference capture registers cross
       from the tree to the branch, so their hold at FF in the ``shift``
       mode depends on the branch's offset (row 44).
     - none
     - Met: the worst hold at a capture register's ``SI`` is 19.8 ps
       inside the branch (``ref_data_q[118]`` into ``ref_data_q[58]``) and
       22.9 ps from the tree (``u_capture.u_ref0_sram.rdata[28]`` into
       ``ref_data_q[80]``), in both modes. Release 1.3 read 18.9 ps out
       of these registers and 19.8 ps into them.
     - Sign-off's slack at FF in the ``shift`` and ``func`` modes in the
       record run of c4040cb's layout.
   * - 51
     - *Metal-only fixes* says that a link with both flops in the same leaf
       net keeps the shift-mode hold as it was. The fix makes two new
       links, A into the spare and the spare into B, and clocks the spare
       from the leaf of the registers that it works with, which need not
       be the leaf of A and B. Both links then cross leaves, and their
       hold at FF in both modes is new. The rule also ties the spare's
       ``SE`` to "the ``scan_en`` net of A and B", which can be two nets.
     - medium
     - The plan now asks for a link whose flops share the spare's own
       leaf, takes ``SE`` from B's ``scan_en`` net, and has both new links
       timed for hold at FF in both modes before the fix is accepted.
     - Open: no fix uses a spare flop on release 2.0 yet, and no project
       check times a new link.
   * - 52
     - Spare reach on the new placement, with two ``SDFHx1`` a cluster, for
       every kind and the focus logic, the deskew and the bridge included.
     - none
     - Met: 133 clusters of 1,729 spares, all spare flops
       ``SDFHx1_ASAP7_75t_R``. The worst distance from a standard cell is
       24.3 um (``oai21``) and from a focus register 11.6 um (``inv``).
       Over ``u_deskew.*`` (87 registers) the worst is 11.6 um and over
       ``u_apb.u_bridge.*`` (88 registers) 10.7 um, both to an ``inv``.
     - ``make spare-report`` on the final layout of c4040cb (passes). The
       deskew and bridge figures come from a query over the same DEF that
       is not kept.
   * - 53
     - A macro whose gate has been shut for a long spell is read or written
       in the first cycle after it, and its hold register must give the
       read word in the next cycle and keep it, unclocked, until the next
       read.
     - none
     - None needed. The gate's enable is ``ce`` of the same cycle, which
       the ``ICGx1`` latches in the low phase before the edge, so the first
       edge after a spell is the access itself. The read flag opens the hold
       gate at the next edge, where release 2.0 loaded the register through
       its multiplexer.
     - A lockstep simulation, not kept: each of the three wrappers beside
       release 2.0's wrapper on the same random traffic (400 rounds, idle
       spells of 0 to 20,000 cycles, back-to-back reads and writes), seeds
       1 and 2. Both ``rdata`` equalled a copy of the array in every cycle
       after a read (63,052 to 80,589 cycles a wrapper), and no macro edge
       came without ``ce`` while ``test_en`` was low. With the 256x64 hold
       gate tied open it failed in 47,986 cycles. ``make sram-gate-idle``
       (three wrappers against an ungated reference, idle spells of 2,000
       to 6,000 cycles, seeds 1 to 3) passes on 2.1's RTL, and
       ``sram-gate-idle-bad`` fails it with the hold gate tied open and with
       a late macro gate.
   * - 54
     - The macro models leave ``rd_out`` unknown after a cycle without
       ``ce_in``, so that a stale read shows in four-state simulation.
       Behind its gate a macro sees no such cycle outside shift, so a hold
       register loaded in the wrong cycle after an idle spell would still
       pass. The plan also said that the output holds the last word read.
       After a write it holds the word that the write replaced, in the
       model and in the kit's view, whose ``rd_out`` arc runs at every edge.
     - low
     - The plan (*Macro gates*) now says that the output holds the word of
       the last access. The RTL is unchanged, because only the hold register
       reads the macro output, and its clock runs only in the cycle after a
       read.
     - ``make sram-gate-design``, whose probe checks that ``rdata``
       changes only in the cycle after a read in all 15 wrappers over the
       ``workload``, ``reset`` and ``apb`` runs, passes on 2.1's RTL;
       ``sram-gate-design-bad`` fails it with a late macro gate.
   * - 55
     - A core reset, or an APB access to the microcode store, while the
       store's gate is shut. A coefficient write or a core reset while the
       present set's gate is shut. Unknown ``ce`` before the reset.
     - none
     - None needed. ``uc_req`` is a one-cycle pulse that the core reset
       clears, and the gate's enable is ``uc_ce`` itself, so a store access
       opens the gate in its own cycle and the store sees no edge during the
       reset, as release 2.0 wrote nothing then. A read's word stays in the
       hold register until the register block takes it two edges later. The
       present gate and the solve unit's gate both carry ``!rst_n`` in their
       enables, so the set clears at the same edges as before, and a write
       opens the gate with the same term that selects it. An unknown ``ce``
       reaches a macro as unknown clock edges, which leave the array as it
       is and spoil only ``rd_out``, as in release 2.0.
     - The locked bench's twelve runs in four-state simulation on the RTL
       of deee228 (unchanged since), among them ``reset``, ``apb`` and
       ``apb_replay +master_holds``: all pass, with 27,858 cycles an
       iteration and 30 core cycles of latency. ``make xprop`` passes on the
       same RTL.
   * - 56
     - The plan said that the macros stay quiet during shift because ``ce``
       is low then. Nothing holds ``ce`` low with ``scan_en``, so in shift
       ``ce``, ``we`` and the address follow the shifting flops, the open
       gate passes every edge, and every macro is read and written at
       random, the microcode store too, as in release 2.0.
     - low
     - The plan (*Macro gates*) now says so, and that the microcode must be
       loaded again after a scan test. Keeping the macros quiet would need
       ``ce`` gated by ``scan_en`` in the RTL, which is unchanged. In a
       capture cycle the gates follow ``ce`` and the read flag, which come
       from scan flops.
     - The lockstep simulation of row 53 with ``test_en`` high for 80
       cycles of random accesses: the macro and hold gates passed every
       edge, and afterwards both wrappers read back every word as written.
       ``make sram-gate-scan`` and ``make sram-gate-shift`` (``scan_en``
       through the units to all 15 wrappers) pass, and each ``-bad`` case
       fails with a ``test_en`` tied low.
   * - 57
     - The plan said that the chains hold the same flops as in release 2.0.
       Each wrapper now keeps one read flag where release 2.0 kept two or
       four copies, so 35 flops leave the ``core_clk`` chains (15
       ``read_pending`` flops in the 2.1 layout, 50 in release 2.0's final
       netlist).
     - low
     - Fixed in the plan (*Scan and latency*). The gate latches are no scan
       cells, and every gate has ``scan_en`` on its test enable, so the
       gated registers shift at every edge.
     - The scan flush of ``make scan-flush`` on the final netlist of the
       2.1 layout (RTL of deee228, tree stage of 622fbb5): 16 chains flush,
       21,561 flops on chains 0 to 10, 747 on each lane chain, 90 on chain
       15, and 260 spare scan flops on no chain.
   * - 58
     - The enable of a macro gate is timed at ``ENA``, whose clock arrives a
       gate and a ``BUFx16f`` before the macro's, with the gate's own setup
       in place of the macro's 50 ps at ``ce_in``. In the 2.1 layout each
       gate stands by its macro's clock pin, and ``ce`` reaches ``ENA`` and
       ``ce_in`` on one net. Where hold cells pad it at FF
       (``u_obs1_sram``), they sit on the ``ce_in`` side only.
     - low
     - None needed in the RTL. The flow's routed timing of the 2.1 layout
       reads a worst setup slack of +20.2 ps over all endpoints, so every
       ``ENA`` path meets on the flow's extraction. The worst setup into the
       macros was 95.8 ps on release 2.0's layout of c4040cb (row 46).
     - Met: ``make gate-enable-slack`` with sign-off's parasitics of the
       record run of 9eab9a3's layout reads +61.5 ps at SS over the 53 gate
       enables (``u_ref0_sram``'s macro gate) and +97.0 ps over the 15
       ``ce_in`` pins in ``func``. The tree stage now gives each macro gate
       an ``ICGx8DC`` at the pin with no ``BUFx16f`` (1fc5886).
   * - 59
     - The present set's enable also takes the sequencer's ``busy``
       register (a write needs ``!iter_busy``), which the plan did not name.
       It is timed at the present gate's ``ENA``, whose clock leads the
       1,152 registers by the subtree below the gate, and ``busy`` comes from
       another unit.
     - low
     - Fixed in the plan (*Register gates*). The RTL is unchanged. On the
       flow's extraction this path meets with the rest (worst +20.2 ps).
     - Met: +251.6 ps at SS from ``u_sequencer.busy`` in the same run of
       ``make gate-enable-slack``.
   * - 60
     - The plan said that the search makes up the gate's and the buffer's
       delay by hanging the gate higher. The tree stage of the 2.1 layout
       put the macros -12.0 to +30.0 ps from the mean, with the north row
       late: ``u_ref0_sram`` +30.0, ``u_ref1_sram`` +29.0,
       ``u_basis_sram5`` +29.9, and ``u_basis_sram4``, ``u_basis_sram6``
       and ``u_basis_sram7`` +16.5 to +17.2 ps. In release 2.0's release
       run the same six stood at +0.3 to +21.8 ps. A late
       macro clock costs hold at its inputs, where the kit's view asks
       50 ps, and setup from the macro into its hold register.
     - low
     - Fixed in the flow and the plan (*Macro gates*, *Tree*): a faster
       gate at the pin, a wider search, and slower gates or a delay buffer
       on early nets give finer steps than a tree level.
     - The tree stage now swaps each macro gate for an ``ICGx8DC`` that
       drives the pin alone, and tries every tree net within 120 um, slower
       gates and a delay buffer (1fc5886). ``make clock-report`` in the
       record run of 9eab9a3's layout puts the macro pins -14.6 to
       +13.5 ps from the mean at SS and -2.7 to +23.8 ps at FF, with
       ``core_clk`` at 48.7 ps of skew at SS. Sign-off's hold is met
       everywhere (+16.1 ps at FF).
   * - 61
     - The hold and present gates add 16 gated branches to ``core_clk``.
       The reference capture branch is chosen (+0.0 ps) before the macro
       gates are hung, and the gates of ``u_ref0_sram``, ``u_ref1_sram``
       and ``u_basis_sram4`` then hang on ``clknet_leaf_12_core_clk_trunk_net_2``, which drives
       the branch's source buffer. Their load moves the branch after the
       choice, while *Tree* bars only the branch's own source net.
     - low
     - Fixed in the flow and the plan (*Tree*). The flow's routed report
       of the first 2.1 layout read
       ``core_clk`` at 325.5 ps and 55.1 ps of skew at SS, 211.9 and
       32.4 ps at FF. The same report read 322.8 and 60.0 ps at SS in
       release 2.0's release run, whose ``make clock-report`` with
       sign-off's parasitics gave 341.4 and 46.5 ps, so the new branches
       do not widen the skew on this measure.
     - The tree stage now also bars the net above the branch's source
       (1fc5886). ``make clock-report`` in the record run of 9eab9a3's
       layout: ``core_clk`` 48.7 ps and 353.2 ps at SS, 38.3 ps and
       244.1 ps at FF, both modes; the ``ref_data`` registers -13.7 ps from
       the mean at SS and +12.9 ps at FF; the read hold branches up to
       +29.9 ps at SS.
   * - 62
     - The estimates of *Power*, recomputed. The kit's macro views charge
       1.345 pJ at every rising and every falling clock edge (2.69 pJ a
       cycle, 3.97 mW), not at the rising edge alone. The duties give
       39.6 mW of idle macro clock energy. Release 2.0's power table gives
       2.85 mW for the 1,572 hold registers and 1.69 mW for the 1,152
       present registers, which, weighted by the cycles without a load,
       give about 1.8 and 1.6 mW. The duty window (66,110 cycles) is
       30 cycles shorter than sign-off's. The 31 new gates (about 1.5 uW
       each) and the 15 macro clock buffers now behind the gates (about
       34 uW each) are left out, which understates the saving by about
       0.3 mW. The 17 gated branches a lane given for an elastic buffer of
       eight slots with one enable a slot do not follow. The plan cites
       ``runs/15_release_2_1.rst`` for the measured savings and the
       ``ENA`` slack, and that record does not exist yet.
     - low
     - The clock energy and the window are fixed in the plan (*Power*).
       The total of about 43 mW stands. The 17 branches are left to the
       plan's author, and the run record must exist before the release.
     - Sign-off's power check of release 2.0's record run (145.3 mW, its
       per-instance table), read. Release 2.1's record run measured
       101.0 mW (``runs/15_release_2_1.rst``), and the plan now counts eight
       branches a lane.
