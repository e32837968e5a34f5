Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. A second
reading of the plan added cases R15 to R18. Each finding is listed with its failing case, the fix that the design
carries and the test or run that covers it. Bench runs are those of the top-level testbench (``+test=NAME``); cases
are the reference model's, in tests/cases/.

.. list-table::
   :header-rows: 1
   :widths: 4 22 30 8 22 14

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM model ORs a write into the old word.
     - Target row 24 written into slot 0 reads back as row 0 OR row 24. From an X start every zero bit stays X.
     - serious
     - The project's own macro model (overwrite, old word in a write cycle, X while not enabled) in every RTL and
       netlist simulation, named as the macro's model in the sign-off configuration.
     - unit test ``unit-sram-model`` (one word written twice with complementary data); every bench run
   * - R2
     - Row and frame ends were carried only by points.
     - The last point of row 0 is rejected, row 0 never counts as read and the band deadlocks. A rejected last point
       of the frame leaves ``iter_done`` low.
     - serious
     - End of row and end of frame are markers with their own valid bits that survive a reject.
     - case ``markers`` in bench runs ``cases`` and ``stalls``
   * - R3
     - A reset of one domain alone broke the START and done toggles.
     - ``rst_ring_n`` alone clears START and the core starts with defaults. ``rst_core_n`` alone in mid-iteration
       lets the ring serve cleared accumulators as results.
     - serious
     - Each reset is synchronized into the other domain. While either is in reset both receivers follow their
       toggle and ignore edges, the core ends any iteration, and a core reset clears ``BUSY`` and
       ``RESULTS_VALID``.
     - bench runs ``resets``, ``reset_start``, ``reset_done``
   * - R4
     - Ring packets were framed by position only.
     - ``rst_ring_n`` released between a header and its data word misframes every later packet.
     - serious
     - ``sop`` marks headers. A packet is a header and a data word in consecutive cycles, and anything else is
       passed on unchanged and ignored.
     - bench run ``ring``
   * - R5
     - Stream lengths that disagree hung the block or corrupted the next iteration.
     - The target stream ends after row 199 with H = 240 and source row 189 waits forever. The next target frame
       overwrites rows still in use.
     - serious
     - A source row starts when its rows are complete or the target frame has ended, missing rows count as no data,
       target words after the source end of frame are discarded up to the target end of frame, and no word of the
       next frame is taken before START. ``FRAME_STATUS`` records the mismatch.
     - cases ``short``, ``short_row`` and ``long`` in bench runs ``cases`` and ``stalls``
   * - R6
     - The throughput figure could not reach 250.
     - Counting accepted points only gives 245. The band fill inside the window gives 247.
     - serious
     - The workload sends LEAD + 1 target rows before the first source word, and the figure counts every source
       transfer.
     - bench run ``workload`` (``FIGURE points_per_kcycle``)
   * - R7
     - A two-stage multiplier does not close at SS.
     - Booth, compression and the 48-bit add were estimated at 1.62 to 1.67 ns against 1.428 ns.
     - serious
     - ``icp_mac_cell`` has three multiplier stages, with the final carry-propagate add in its own stage.
     - placed timing at SS (runs/)
   * - R8
     - 64-bit accumulators can wrap on a legal frame.
     - Saturated rows at weight 65535 reach 1.08e19 over a full frame.
     - moderate
     - Wrap modulo 2^64 in model and RTL, a sticky overflow bit per entry, and the wrap-free bound in
       :doc:`arithmetic`.
     - case ``wrap`` in bench run ``cases``; unit test ``unit-mac-cell``
   * - R9
     - Gates enabled by input valid kept synchronous reset from valid flops.
     - A valid flop that powers up at 1 behind a closed gate feeds phantom points.
     - moderate
     - Valid, marker and control flops are on an ungated clock or behind a gate whose enable includes reset.
     - four-state reset simulation (``make reset-x``); gate-level simulation from random starts
   * - R10
     - Gating the port registers by the port's valid fails the input budget.
     - 714 - 320 - 217 - 140 - 45 - 21 leaves -29 ps.
     - moderate
     - Port registers are on an ungated clock.
     - port timing at SS (runs/)
   * - R11
     - The 380 ps insertion delay was at risk.
     - SRAM clock pins at the top of the macros at the platform's wire estimate give 410 to 435 ps.
     - moderate
     - Macros are flipped so that clock pins sit at the bottom of the row, and the trunk runs on M6 and M7 at double
       spacing. ASAP7 allows only fixed widths there, so the trunk keeps single width.
     - clock tree measurement on the routed database
   * - R12
     - The logic strip was overfilled east of the sampler.
     - 58 to 84% local density in the strip with the west column near 5%.
     - moderate
     - The front end moves into the west column, and the floorplan script prints each region's density.
     - floorplan run (runs/)
   * - R13
     - Ready stayed high during the reset synchronizer's delay.
     - ``src_ready`` stays high for up to three cycles after ``rst_core_n`` falls.
     - minor
     - One more synchronizer stage for the ports.
     - bench run ``resets``
   * - R14
     - LEAD at 0 or 22 rejects a static scene.
     - At LEAD = 0 the window's second row is never resident.
     - minor
     - LEAD is limited to 1 to 21 and other writes are refused.
     - cases ``lead1``, ``lead11``, ``lead21`` in bench run ``cases``; refused LEAD writes in case ``lead1``
   * - R15
     - One narrowing shift per row leaves the translation entries with about two bits.
     - A point at 1 m with normals (0.6, 0, -0.8) needs a shift of 14 for its rotation entry, which turns the
       translation entries into 1 and -2, about 10 degrees off.
     - serious
     - Translation entries of both rows are multiplied by 2^13 before the common shift, and the translation unit is
       stated in :doc:`arithmetic`.
     - model test ``test_pose_matches_float_solution`` (solved pose against a floating-point solution)
   * - R16
     - A START written around a core reset hangs the block or runs unseen.
     - START accepted while the core is in reset sets ``BUSY`` and never completes. If ``BUSY`` is held clear
       instead, a START just after the release runs while the ring accepts a second START.
     - serious
     - START is refused while the ring's synchronized copy of the core reset is active, shown as
       ``STATUS.CORE_RESET``.
     - bench runs ``resets`` and ``reset_start`` (START refused while ``CORE_RESET``, reset swept over the START crossing)
   * - R17
     - After a ring reset, a data word whose header was lost could be written into another node's register.
     - Packets H1 D1 H2 D2 H3 D3 pass back to back. H1, a write to a downstream node, has left ``ring_out`` when
       ``rst_ring_n`` resets this block alone, and D1 to H3 are lost. D3 leaves without start of packet, and the
       downstream node, still waiting for H1's data, writes D3 into H1's register.
     - serious
     - After its reset the node forwards and acts on no word until the first header, so the downstream node sees
       a new header and drops H1.
     - bench run ``ring``: the reset swept over a back-to-back packet stream, no data word may leave before the first
       header after the reset (this check fails on the RTL without the fix), and a second node behind the block
       takes no cut packet
   * - R18
     - A ring reset in mid-frame left old stream words for the next iteration.
     - ``rst_ring_n`` is pulsed at source row 100. Neither the core's streams nor the SoC's streamer are reset, so
       the rest of both frames would be taken as rows 0 and up of the next iteration.
     - serious
     - The core's reset on either domain's reset clears every input and pair buffer and holds both ready outputs at
       0 until the next START reaches the core. The SoC restarts both streams at their first word before START, as
       :doc:`interface` states.
     - bench run ``resets`` (each reset at source row 100 of a tall frame, ready held at 0, both frames restarted,
       every result word compared)

Release 1.3
-----------

The plan for release 1.3's change to ``STATUS`` (the specification, STATUS change of release 1.3) was reviewed in
the same way, against the requirements and the interface, before the layout change was made. The review found no
fault in the patched RTL. Its findings on the interface text and the plan:

.. list-table::
   :header-rows: 1
   :widths: 4 22 30 8 22 14

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A read can be cut inside the ring reset's synchronizer window, which the text called "handled whole or
       dropped".
     - A refused write, then a ``STATUS`` read whose header enters in cycle c and whose data word enters in c+1,
       with the ring reset acting in c+2. The header leaves the block and the data word is dropped.
     - medium
     - The interface lists a cut read as the third outcome, and states that only a read handled whole returns a
       data word and that ``REFUSED`` is 0 once the reset acts.
     - bench run ``status`` (reset in the middle of a ``STATUS`` read packet, and a read in the reset's
       synchronizer window at two timings)
   * - R20
     - ``CORE_RESET`` can read 1 together with ``RESULTS_VALID`` and ``OVERFLOW``.
     - Results valid with an entry wrapped, then ``rst_core_n`` falls. The first read with ``CORE_RESET`` = 1
       returns 0x16. A checker built on "``CORE_RESET`` implies ``RESULTS_VALID`` = 0" fails.
     - medium
     - The interface states that the first such read may show the earlier ``BUSY``, ``RESULTS_VALID`` and
       ``OVERFLOW``, and that a read whose data word enters 5 or more ``clk_ring`` cycles after ``rst_core_n``
       falls shows them as 0.
     - bench run ``cases`` with ``wrap`` (reads across the core reset: 0x1A, 0x16, then 0x4)
   * - R21
     - A lost reply loses ``REFUSED``.
     - A refused write, then a ``STATUS`` read whose reply a downstream reset cuts. The read has cleared
       ``REFUSED``, and the next read returns 0.
     - medium
     - The interface tells the driver to write the configuration again when a ``STATUS`` read returns no data
       word, and to let one agent alone read ``STATUS``.
     - no bench case: the loss is outside the block; the clear on read is covered by run ``status``
   * - R22
     - The plan gave no figure for slew, load and the crossing of the new nets.
     - An x1 spare driving over 100 um of the lowest layers may break the slew limit, and the 28-source OR in
       front of a ``clk_ring`` flop needs a listed crossing scheme.
     - medium
     - Each cell's four overflow bits meet in the island beside the cell, so that the branch on each x1 flop's net
       stays short, and two spare ``BUFx2`` repeat the long spans toward the ring node. A mapping that met seven
       bits away from their cells failed sign-off at 342 ps of slew on two flop nets; this one gives at most
       166 ps on the new nets and 259 ps on the nets they read, at SS. The crossing stays under the qualified
       scheme of the result reads, with its reason extended, and sign-off's crossings check passed.
     - make eco-timing (every new net at SS and FF, both modes); sign-off's crossings and electrical checks
   * - R23
     - "``STATUS`` is reset to 0 by a ring reset" was not exact.
     - With ``rst_core_n`` held low, a ring reset pulse, then a ``STATUS`` read, returns 0x4.
     - low
     - The interface states that a ring reset clears every bit but ``CORE_RESET``.
     - bench run ``status`` (ring reset with results valid)
   * - R24
     - The one-read flow could show an older refusal.
     - A refused write that was never read, then an accepted configuration and START, then one read: ``REFUSED``
       = 1.
     - low
     - The interface tells the driver to read ``STATUS`` once before the writes.
     - bench run ``status`` (every order of refused and accepted writes, each followed by two reads)
   * - R25
     - "``OVERFLOW`` is 0 in every read after an accepted START" was false once that iteration ends.
     - START, the iteration wraps an entry and ends; ``OVERFLOW`` then reads 1.
     - low
     - Reworded: 0 from an accepted START until that iteration ends.
     - bench run ``cases`` with ``wrap`` (0 while ``BUSY`` after the wrap, 1 with the results)

The review also traced the claim that the next state of ``REFUSED`` built from the old next-state net is the same
function as the patched RTL's, over all 512 values of its primary inputs, and found it held. Sign-off's equivalence
check proves the routed netlist of release 1.3 equal to the synthesized patched RTL.

Release 2.0, the 1.60 GHz grade
-------------------------------

The plan of the grade was reviewed before its limits were locked, against the requirements and the limits (R26 to
R30), and the re-planned design was reviewed again, against the requirements, the interface and the specification's
section on the grade, with the clocking, power grid and spare sections it relies on (R31 to R34). A third review,
by a reviewer new to the design, read the power plan that met the goal (the isolated entry adders, the gated-net
roots sized by load and the workload's name) against the requirements and the interface (R35 to R39).

.. list-table::
   :header-rows: 1
   :widths: 4 22 30 8 22 14

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - The outline and pins of the grade were not held.
     - A die of 380 x 232.9 um (88,502 um2), a smaller die, or release 1.2's die with pins moved or reordered all
       passed an upper bound on die area, yet the grade must drop into release 1.2's place.
     - serious
     - The die area is locked between 88,533 and 88,534 um2, and sign-off's frozen check holds ports, pins, pin
       order and outline to a pin-and-outline DEF of release 1.2's layout (signoff/release12_outline.def).
     - sign-off frozen: passed on release 1.2's own DEF, and failed on a copy with ``src_data[0]`` moved (pins and
       pin order); every sign-off run of the grade
   * - R27
     - The spare reach was kept at 55 um.
     - The reach came from a quarter of 714 ps (74 ps a wire). At 625 ps a wire may take 63 ps, and a fix at 55 um
       takes 169 ps against a 156 ps quarter period.
     - serious
     - Reach derived again at 625 ps by the same rule, 48 um, with islands and spare flops added until every
       register is within it, and a ``clk_ring`` spare flop in the ring node's islands.
     - ``make spares`` (reach, flop reach on each clock; failed on a copy with a ring spare flop's clock cut)
   * - R28
     - The setup margin goal scaled with the period would be 13 ps.
     - The errors that the margin covers are absolute: flow against sign-off extraction 2 to 4.7 ps (32.5 ps on
       one path), detailed routing up to 12 ps, a typical-only SRAM view.
     - serious
     - The goal stays at 15 ps.
     - sign-off goals, ``setup_slack_ns``
   * - R29
     - The power window was left to the configuration.
     - The 106 mW goal is a mean over the full-load window, and a window that took in the drain or idle time
       would lower it.
     - moderate
     - The locked limits set the workload and its window; the configuration does not repeat them.
     - sign-off power
   * - R30
     - The cell ceiling could be read as a target.
     - Sign-off allows 1.5 times the setting, 255,000 cells at 170,000.
     - noted
     - No change; the grade's cell counts are recorded against release 1.3 (specification, Size).
     - sign-off size
   * - R31
     - The first stage of the MAC cells' multiplier was left to repair.
     - It placed about 50 ps short (8% of the period), more than the 5% rule that re-planned every other class.
     - serious
     - A fourth stage was built and measured: 1,120 more flops and 350 um2 more on the global routes, which took
       the routed cell area to about 16,190 um2 against the 16,000 um2 goal. The cell keeps three stages, and the
       stage is closed by the repair after the clock tree; its routed slack is in the sign-off run.
     - runs/trial_1600.rst (both variants); sign-off slack
   * - R32
     - The SRAM's derate replaced the on-chip variation instead of adding to it, and its checks were not derated.
     - OpenSTA takes the most specific derate, so the SRAM's 218 ps clock-to-output got 1.10 where 1.155 was owed,
       12 ps short, and its 50 ps setup requirement was taken as typical.
     - moderate
     - The constraints multiply the two derates on the SRAM (0.855 and 1.155) and derate its setup requirement by
       10%, in both modes.
     - sign-off sdc and slack (the SRAM's read and write paths)
   * - R33
     - The power-grid notes and power figures were those of 1.40 GHz.
     - Scaled to 1.60 GHz every current grows by 1.14: an integrator who kept the notes' 13.1 mV for the block would
       leave 4.4 mV for the SoC grid, 19.4 mV (2.77%) in all.
     - moderate
     - The static drop and the power are measured again on the grade's layout with 3.43 mW per SRAM, and the
       integration notes and power report quote that run. The idle-power report takes 3.43 mW per SRAM.
     - sign-off ir and power; ``make idle-power``
   * - R34
     - Some figures of the plan were left from 714 ps.
     - The clock-gate argument at the port still read 714 - 320 - ... = -29 ps (at 625 ps it is -116 ps), and the
       gated-share count of the spare flops used release 1.2's flop count.
     - minor
     - Both figures are stated at 625 ps.
     - the specification; ``make gated-share``
   * - R35
     - The select copies might sit far from the adder bits that they gate.
     - The 112 copies are accumulator registers, so the slice plan places them, and a copy planned by its index
       lies in the lowest 16 bands of its cell's column while it gates 16 adder bits that may lie up to 70 um
       higher, which would cost time on a path that carries the AND and the 64-bit add.
     - moderate
     - No change: the plan holds all 112 copies in their cell's column, and the copies' worst routed path keeps
       17.0 ps of setup at SS by the flow's timing, the same as the loop.
     - ``make slice-check`` (every planned register within 2 um); sign-off slack of signoff_1600_04
   * - R36
     - The layout with the power changes had not been timed by sign-off.
     - The probes ran the power check alone, the global-route repair of the probe's layout left -56.3 ps that only
       the ECO closed, and the smaller gated-net roots change the tree's spread between corners.
     - serious
     - The whole sign-off and the project's checks were run on the layout from a clean checkout.
     - signoff_1600_04: slack at every corner in both modes, ``make clock-check``
   * - R37
     - Mutants of the isolation gates cannot be caught.
     - Removing an AND gate or holding a select copy at 1 changes no loaded value, because an entry loads only
       when selected or cleared, so such a mutant survives any bench and only costs power.
     - moderate
     - No change to the design. Such mutants are equivalent in function. No isolation mutant was drawn in
       signoff_1600_03 or 04; should one be drawn, it survives and is listed as equivalent, as the START
       reset term is.
     - sign-off mutants
   * - R38
     - The idle-power report might run the workload at the bench's default period.
     - The bench runs' entries no longer name the period, so a runner that builds its command from them alone
       would run at 714 ps and read every figure 12.5% low.
     - moderate
     - ``make idle-power`` gives the workload its own plusargs with ``+period_ns=0.625``, and sign-off appends the
       first clock's period to every run. The full-load window of both runs from 2,963 to 54,232 ns, as at 625 ps.
     - ``make idle-power`` (window in its report); sign-off bench figures
   * - R39
     - The copies are clocked every cycle and lengthen the chains.
     - 112 ungated flops lower the gated share by about 0.6 points and add to idle power, and the chain lengths
       and flop counts in the integration notes and the specification were those of 19,338 flops.
     - minor
     - The gated share, the idle share and the chains are measured on the final layout, and the documents quote
       them.
     - ``make gated-share``, ``make idle-power``, ``make scan-shift`` in signoff_1600_04
