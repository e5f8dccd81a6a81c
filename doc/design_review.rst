Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who looked for faults they could show with a
concrete case. A second set of cases (C1, C2) was raised later against the
plan and the requirements, and the change to five own taps and the final
revision was reviewed in the same way (R7 to R11), as were the output band,
the spare cells and the port buffers of release 1.1 (R12 to R18), metal change 1 of release 1.2
(R19 to R23), revision B of release 2.0 (R24 to R28), the 112G grade of release 3.0 (R29 to
R33) and the timing views and flow correlation of release 3.1 (R34 to R38). Each finding below has changed the specification, and each has
the test or run that covers it. Tests are named as ``BENCH:RUN`` (the lane
bench is ``lane_tb``, the top bench ``txffe_tb``). The tests of R19 to R23 name release 1.2's
configurations and make targets, which are built from its release commit; in
revision B the main-tap hold is ordinary RTL, covered by ``lane_tb:hold`` and
``lane_tb:hold_timing``, the proofs and the hand mutants.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Output 49 of word t needs symbol 0 of word t+1 (pre-cursor and offset +1). Read through the window stage it arrives one edge late, so codes would leave at the seventh edge, and a 125 um path would run the lane's length.
     - Stage 4 of slices 48 and 49 reads the south-end copies of own symbols 0 and 1 and the neighbours' symbol 0 in stage 2. Symbols that cross the word boundary are captured again at the far end of the slice rows.
     - ``lane_tb:r1``, ``txffe_tb:r1`` (both pre-cursors non-zero, offsets +1, codes 48 and 49 checked; own symbol 0 of word t+1 changes only codes 48 and 49 of word t, own symbol 1 only code 49, a neighbour's symbol 0 only code 49); latency figures 6 and 0
   * - R2
     - high
     - Registers behind clock gates never see the synchronous reset when no traffic opens the gates, so coefficients and PRBS states keep power-up or scan values.
     - Every clock gate is enabled while its domain is in reset. The minimum reset lengths count the gate's latch cycle.
     - ``lane_tb:r2``; ``txffe_tb:r2`` (training after a minimum reset follows the PRBS from word 0); ``make xreset-lane`` and ``make xreset-txffe`` (four-state, from all unknown, each reset alone at its minimum length, RTL and synthesized netlists)
   * - R3
     - high
     - A report within 128 cycles of reset reads a history word never written, and a load of a set never stored reads unknown data, so coefficients and codes become unknown.
     - Reports are dropped until all 128 history words have been written since reset; one valid bit a set turns a load of a never-stored set into a load of the reset set.
     - ``lane_tb:r3`` (reports in every cycle from the first after reset to the fill, at written and unwritten stamps, loads of never-stored sets); ``make xreset-lane``; ``make proof``, whose memory model relies on these rules
   * - R4
     - medium
     - Resetting one half of a back-channel FIFO while the partner's clock is stopped replays stale entries, and the partner's pointer then jumps by several Gray steps.
     - Each half blocks at its own reset or its partner's request, clears its pointer only after the partner acknowledges, and resumes only when both pointers read zero.
     - ``txffe_tb:r4_bc`` and ``txffe_tb:r4_cfg`` (clk_bc or clk_cfg stopped before each reset, at several fill levels, restarted at a random phase); ``make formal-fifo``
   * - R5
     - medium
     - A two-word bank store or load tears against an LMS step, so a stored or loaded set differs from every shadow state by a whole step.
     - A store writes both words from a one-cycle snapshot. A load fills a holding register and writes the shadow in one cycle, and a step in that cycle is applied to the loaded set.
     - ``lane_tb:r5`` (store and load at every cycle offset from a report, coefficients one step below an integer boundary, and a load one step either side of a boundary that an untruncated or rounded load would cross)
   * - R6
     - medium
     - A reserved M6 band as tall as a third of the lane drops 26 mV across the M5 straps that bridge it, against the lane's 7 mV share.
     - The reserved third is spread as bands of at most 18 um, interleaved with the lane's M6 straps, and the grid is sized for 25 mW.
     - ``make band-ir`` on the lane's sign-off IR run: 0.33% on VDD and 0.37% on VSS at the band centres, against 1.0%
   * - C1
     - high
     - rst_cfg_n alone during traffic: the write half clears its pointer while its reset request is in flight, the cleared pointer reaches clk_tx a cycle before the request, and the read half pops and replays an old register write.
     - Pointers freeze at the start of a reset and clear only after the partner's acknowledge; both halves resume only when each reads the other's pointer at zero.
     - ``txffe_tb:r4_cfg`` and ``txffe_tb:r4_bc`` (the first handshake failed ``r4_cfg`` with clk_cfg stopped); ``make formal-fifo`` (unbounded proof with synchronizer delays of two or three edges chosen per bit)
   * - C2
     - high
     - A report on a word sent before a transmit reset arrives after the reset, when the fill count already marks its address valid, and steps the coefficients with unrelated symbols.
     - The same fill rule as R3: every report is dropped until the history has been filled since reset, which outlasts the round trip.
     - ``lane_tb:stale`` (report on a word sent before reset, arriving after the fill count of the old rule)
   * - R7
     - high
     - The proof pairs the revisions from their own power-up states. Stages 1 to 5 have no reset and the history writes every cycle, so at the first edges the two copies write different words at different addresses, and the bank's controls are free.
     - Both memories' enables are gated by the lane reset, and the lane's minimum reset is four cycles, which refills stages 1 to 3 from the ports. The proof assumes such a reset from its first step.
     - ``make xreset-lane`` (a check bound into both macros fails any access in a reset cycle and any unknown input after it; it fails with a three-cycle reset); ``make proof`` (memory inputs proved equal every cycle)
   * - R8
     - high
     - Plain k-induction fails at every depth: with the shadow's main tap one apart in the two copies and no traffic, a commit after k-6 cycles makes the codes differ at step k.
     - The proof states and proves, in one run, that every matched register is equal and every register of the final revision alone holds its disabled value.
     - ``make proof`` (closes; a copy with one invariant dropped does not close by induction at the same depth)
   * - R9
     - high
     - A seventh term registered unreduced in stage 4 adds a carry-save level to stage 5 in the base and two in the final, 90 to 140 ps each at SS against a 49 ps margin, and eight terms fell silently into the six-term branch.
     - One eight-input tree for both revisions, split two levels and two over stages 4 and 5; absent terms are the zero term. A term count the tree does not hold stops elaboration.
     - Placed and routed timing of the base and of the final's trial in the frozen outline (run record lane-five-taps); elaboration fails at OWN_TAPS 2 and 6; ``make proof`` (stage-4 registers equal)
   * - R10
     - medium
     - The step from four to five taps added 450 term registers, and the same step again for the drop would bring the base outline to 49%, not about 47%.
     - The shared tree removes the per-slice term register. The final's utilization is measured in the frozen outline.
     - Synthesis of both revisions (Sizes and margins) and ``make target-checks-final`` on the final layout
   * - R11
     - medium
     - With the third post-cursor committed at -4.0, a write that clears the enable zeroes the shadow field but commits nothing, so every code keeps the tap.
     - The enable rides on every snapshot to the replicas, the slices take the term from the replica's copy, and a CTRL write that changes the enable commits.
     - Final revision: ``lane_tb:regs`` (enable set and cleared with and without pending changes and commits, all 50 codes checked cycle by cycle), ``txffe_tb`` broadcast run (all lanes switch on one word)
   * - R12
     - high
     - The DAC spread was given as the late delays' spread and the early delays' spread apart, each from its own register's clock pin. A sampler on one clock sees everything from the earliest change to the latest settle: 108 ps at SS on those figures, more with the clock spread over eight lanes.
     - The window is stated from the top's clock port, from the earliest change to the latest settle over all 2,800 code bits, with the constraints' 5% on-chip variation. ``make dac-timing`` fails above the specification's window.
     - ``make dac-timing`` and ``make dac-timing-final`` in ``make signoff`` (run record release-1.1)
   * - R13
     - medium
     - The exchange budgets add to 900 ps, but a flat path needs 913 ps plus the channel: a lane that uses 462 ps on each side meets both budgets, and the flat path misses by about 12 ps.
     - Releases 1.0 to 1.2 kept the budgets and relied on flat timing. Revision B derives the exchange budgets from measured paths (490 ps each way) with the clock term of R28 (specification, Port budgets).
     - ``make budget-check`` and ``make budget-check-final``, which fail on release 1.2's budgets; ``make flat-timing`` and ``make flat-timing-final``
   * - R14
     - medium
     - The lane's DAC budget leaves the top 20 ps, but the top's port buffer and wire take at least 30 ps at SS on the measured figures, so a lane that uses all of its 350 ps misses at the top by about 10 ps.
     - Revision B derives the DAC budget from the top's measured buffers and wire and the clock offset of R28 (470 ps, which also covers the hold buffers that keep the DAC window).
     - ``make budget-check`` and ``make budget-check-final``; top sign-off (DAC output budget at SS); ``make dac-timing``
   * - R15
     - medium
     - A metal change that takes a spare flip-flop into use adds a register without scan or reset, and the floorplan check, which exempted spares by name, still passes.
     - A spare flip-flop is exempt only while its D input is on its group's tie net. The specification says what a change that uses one must add.
     - ``make check-floorplan`` (fails on a copy with ``spare_00_flop``'s D moved to ``rst_n``)
   * - R16
     - low
     - At the top the spare flip-flops took the three clocks in turn along the strip, so ``clk_cfg`` and ``clk_bc`` trees ran about 400 um to spares that no change in those domains could use, and balanced the west-end sinks to them.
     - The spares over the deframer are on ``clk_bc``, those over the decoder on ``clk_cfg``, the rest on ``clk_tx``.
     - Top layout and sign-off (run record release-1.1)
   * - R17
     - low
     - The specification counted 2,800 codes where it meant code bits (400 codes of seven bits).
     - The text says code bits.
     - Reading of the specification
   * - R18
     - low
     - Each spare tie net drives 23 inputs, and the group has no TIEHI, so a change that needs a logic 1 uses up a gate.
     - The tie net passes sign-off's electrical check, which has no fanout limit here. A logic 1 comes from one of the group's two inverters.
     - Sign-off electrical check at both levels (run record release-1.1)
   * - R19
     - high
     - With ``main_hold`` on ``CTRL`` bit 6, the change wires the lane pin ``reg_data[6]`` to a spare gate. The base registers only the data bits that a field uses, so bits 5 to 7 reach nothing and have no port buffer, and sign-off's electrical check fails on the pin. A metal change cannot add a buffer.
     - ``main_hold`` is ``CTRL`` bit 8, which both revisions already register behind a buffered pin (the low bit of ``COEF``'s integer part and the ``BANK`` operation bit). The change reads that register's output.
     - Sign-off electrical check of ``lane_eco1`` and ``lane_final_eco1``; ``lane_tb:hold`` (bit 8 written both ways alone and with the other fields, reserved bits, a ``COEF`` write whose bit 8 falls between the ``CTRL`` write and the step)
   * - R20
     - high
     - ``main_hold`` is 1 and a used report arrives with ``lms_shift`` 2. Gating ``step`` stops every slot; zeroing slot 1's own sign and magnitude registers still moves it by 4/64, since its magnitude carries the unit bit shifted by the shared ``lms_shift``, and a zeroed sign can move it the wrong way.
     - Every net that carries a step term into slot 1's adder is forced to its no-step value while held, so a ``COEF`` write or a bank load at the same edge still lands. ``scripts/eco_cut_points.py`` finds the nets in each revision's netlist (10 in the base, 12 in the final) and evaluates their no-step values.
     - ``lane_tb:hold`` (every ``lms_shift``, both signs, symbols of 1 and 3, slot 1 unchanged and the other slots stepping, ``COEF`` writes and bank loads at the step's edge), ``lane_tb:hold_timing``; ``make mutants-eco1``; ``make proof``
   * - R21
     - high
     - A plain flip-flop behind an AO22 scan multiplexer is stitched into a lane chain. The chain tracer follows only scan flip-flops, buffers and inverters, so the scan-shift runs report the chain broken, the floorplan check fails a spare that has left its tie net, and two new flip-flops in one chain break the rule that lengths differ by at most one.
     - One new flip-flop, in a shortest chain. The tracer and the floorplan check accept the spare link (a plain flip-flop whose D comes from an AO22 selected by ``scan_en`` and its inverse) and take the chain lengths from the change's log; a spare flip-flop in use off a chain fails.
     - ``make scan-sim-eco1`` and ``scan-sim-final-eco1`` (every chain shifted, lengths from the change's log); ``make check-floorplan-eco1`` and ``check-floorplan-final-eco1``; the floorplan check failed on a copy whose new flip-flop is left off its chain (run record metal-change-1)
   * - R22
     - medium
     - The final revision's change disturbs slot 4's step or the commit that a change of ``post3_enable`` makes. The changed base against release 1.1's base, and the changed pair with ``post3_enable`` at 0, both still prove.
     - A third proof: the changed final against release 1.1's final, with bit 8 of every ``CTRL`` write at 0 and ``post3_enable`` free, with a faulty change of its own.
     - ``make proof`` (four proofs and their negative runs; the faulty changed final gives a counterexample)
   * - R23
     - medium
     - A tool or thread-count change makes the rebuild of release 1.1 move one cell or rename a filler. The change's ``base_layers`` check passes against that rebuild, and the new metal no longer fits the masks already made.
     - A digest of release 1.1's cells, places, orientations, fill and rows, computed from a build of the release commit, is committed as a generated file, and the change's stage checks the rebuild against it before it runs.
     - The change's stage in every build of release 1.2; the check failed on a lane with one cell moved by one site (run record digest-check in commit ``d723250``)
   * - R24
     - high
     - The bank's clock is gated with ``busy``, which is 0 in the cycle of ``start_load``. A load presented in cycle ``w`` gets no bank edge at ``w+2``, word 0 is never read, and the holding register takes the previous access's output. A proof that gives both copies one free read-data input without proving their memory operations equal still closes.
     - Revision B gates no memory clock. The proofs compare every memory input as an effective operation (access enable with any gate enable): both copies write alike, the revision reads only where release 1.2 reads, and where both act the address and write data are equal; after a read that only release 1.2 makes, the revision's read data is free, so it passes only if that data is unused.
     - ``make proof``: revision B against release 1.2 in both revisions, and a negative run that adds a bank clock gate missing the first read of a load, which gives a counterexample
   * - R25
     - high
     - The memory views charge their clock-pin energy at every edge whatever the enable, about 2.9 mW a pin, so gating the bank's clock and the history's read clock would meet a 10% block target on the views alone at a stress workload, while real deselected memories draw less. The engine's operating point, about 2.5% of cycles with a report, is not measured.
     - The target falls on the standard cells: sign-off's power less its macro part, at most 90% of release 1.2's in each revision. Both releases are measured at the locked workload and at the operating point by the project's own power run, and the operating point's power may not rise. No memory clock is gated, so no memory estimate enters any figure.
     - Sign-off power with the standard-cell goal in ``lane`` and ``lane_final``; the block's figure in ``make target-checks`` and ``target-checks-final``; the operating-point power run; the breakdowns of both releases (run record revision-b-power)
   * - R26
     - medium
     - ``main_hold`` is written behind the ``CTRL`` clock gate. With ``scan_en`` at 1 for one cycle the gate opens and ``main_hold`` loads a data bit, while release 1.2's register, on the free-running clock, stays 0, and the next used report holds slot 1 in one copy only.
     - The proofs leave every functional input free, ``reg_data`` bits 5 and 8 included, and hold ``scan_en`` and ``test_mode`` at 0, the lane reset at its minimum length from the first step and the edge straps constant. Scan and test modes rest on the scan-shift runs and sign-off's equivalence. ``main_hold`` stays on the free-running clock.
     - The proofs' stated assumptions (verification document, Lane revision proofs); ``make scan-sim-lane``, ``scan-sim-final``; sign-off equivalence of both lanes
   * - R27
     - medium
     - The lane's tree step detaches every memory clock pin and hangs it on a buffer of its own from an ungated leaf. An RTL gate on a memory clock would be left without a load, equivalence still passes because the wrapper's enable covers the macro's own, and the only symptom is a power figure that does not move.
     - The floorplan check, on the routed lane, holds every memory clock pin to a buffer of its own and to the RTL's gating: behind a clock gate exactly where the RTL gates it (nowhere in revision B). A gated pin would need a separate read and write clock, a gate and buffer of its own hung from an ungated leaf, and its inputs' hold timed at FF against the later clock.
     - ``make check-floorplan-routed`` and ``check-floorplan-routed-final``; ``make check-floorplan-fault`` (a copy with the bank's clock pin behind a clock gate fails); hold at FF on the memory inputs in sign-off
   * - R28
     - medium
     - Each lane's budgets count from its own mean register arrival. A flat exchange path also carries the difference between the two lanes' clock pins and the derate on the clock paths each lane credited, 10 to 25 ps together, so two lanes that use corrected budgets exactly pass the planned sum and miss flat by up to 20 ps. The DAC sum has a like gap of about 13 ps between the code registers' mean arrival and the top's reference.
     - Both sums carry a clock term measured flat at SS, the worst over the seven lane pairs for the exchange and over the eight lanes for the DAC (specification, Port budgets). Measured on release 1.2 the exchange term reached 29.5 ps (final) and the DAC offset 19.0 ps.
     - ``make budget-check`` and ``make budget-check-final`` in ``make signoff``; they fail on release 1.2's budgets
   * - R29
     - high
     - The lane's and top's constraints write the 941 ps period as a number, the slices' placement sits in the lane's placement script, which the final lane also reads, and ``dac_window_pad`` sits in the top's setup file. Every 112G lever would also rebuild the standard grade as a different layout, and a re-record for the DAC constraint would sign that drift off under release 2.0's name.
     - The standard grade's period is a variable with 941 ps as its default, and the 112G grade has its own constraints (``constraints/*_112g_*.sdc``) and setup and stage files (``flow/*_112g/``), so that each file gives the standard grade exactly what it gave release 2.0. A committed digest of release 2.0's four routed layouts (cells, places, rows, wiring, fill) is checked after every rebuild, and the standard grade is recorded again only once it passes.
     - ``make digest-check`` and ``make digest-fault`` in ``make signoff`` (a copy of the lane with one cell moved by one site fails on that cell's band; run record digest-check); the standard grade rebuilt from the two-grade files matched the digest at all four levels
   * - R30
     - high
     - Release 2.0's tops pad the codes against -40 ps in the layout stages, while sign-off, flat timing and the delivered constraints hold a minimum output delay of 0, so an ECO or an integrator timing with the delivered constraints would not keep the window's early edge.
     - The delivered constraints hold the codes after the top's reference by the most negative 5 ps step that the grade's tops meet with at least +5 ps flat at FF and that bounds the window at FF under 90 ps: 65 ps in the standard grade (+8.8 ps flat, final; its layout stages keep their 40 ps, so its layouts stay as released) and 50 ps in the 112G grade, whose layout stages held the codes to 20 ps in the flow's own timing, about 30 ps pessimistic, and padded by the hold margin beyond it (release 3.0; release 3.1 holds them to the edge as sign-off times it, R35).
     - Flat timing of both grades at FF with the delivered minimum (``make flat-timing``, ``flat-timing-final`` and their ``-112g`` runs); ``make dac-timing`` on both grades; run record dac-minimum
   * - R31
     - medium
     - The plan's section asked for +5 ps of setup at SS in both grades, while revision B holds every level and flat to +10 ps, so a 112G layout at +6 ps flat would pass one and fail the other.
     - One band for every level and flat in both grades: +10 ps of setup at SS and +5 ps of hold at FF.
     - Goals on setup at SS and hold at FF of both modes in each of the eight sign-off configurations; ``make flat-timing``, ``flat-timing-final`` and their ``-112g`` runs fail below the band, and ``make flat-timing-fault`` (a hold band of 12 ps at FF) must fail, in ``make signoff``; the figures of both grades in the README's table
   * - R32
     - medium
     - The history's 128 words are 120.4 ns at 0.941 ns and 114.3 ns at 0.8928 ns, while the back channel's part of the round trip is fixed in nanoseconds. A report older than 128 cycles reads the newer word of its stamp and steps with unrelated symbols, so a round trip that works in the standard grade can mis-adapt in the 112G grade with no check failing.
     - The interface document states the round trip for each grade: the block's own part (11 ``clk_tx`` and five ``clk_bc`` cycles) and the engine's allowance (94.1 ns and 88.5 ns), which the integration notes repeat.
     - ``make roundtrip-112g`` and ``roundtrip-standard`` (the top at each grade's clocks with reports at the longest round trip allowed, codes checked against the model) and ``make roundtrip-fault`` (three cycles late, must fail), in ``make signoff``
   * - R33
     - medium
     - The views are named by corner (``txffe_lane_fast.lib``) and both grades keep the cell names, so a hand-off of eight levels would hold the standard grade's FF view beside a folder of the fast grade's SS view, with nothing inside either file to tell the grade.
     - The grade is named by its rate: configurations and limits ``*_112g``, build and hand-off folders ``lane_112g`` and so on, hand-off files ``txffe_lane_112g_slow.lib`` and the like, and each 112G Liberty view's library name carries ``112g``. The integration notes list each view's grade and period.
     - ``make handoff`` of both grades; the integration notes' table of views
   * - R34
     - high
     - The 112G grade's functional scan exception was to rest on a top-bench assertion that random ``scan_in`` values with ``scan_en`` at 0 change no code. In the RTL the scan ports lead nowhere (the lane drives ``scan_out`` with 0 and the chains are stitched after placement), so the assertion passes whatever the exception hides.
     - The exception is shown on the routed, stitched netlists of each 112G top with its eight lanes in ``func``: codes with random values on every ``scan_in`` port equal the codes with them at 0, cycle by cycle.
     - ``make scan-exception-112g`` and ``scan-exception-final-112g`` in ``make signoff``; ``make scan-exception-fault`` (one scan multiplexer broken in one lane's copy) must see that lane's codes differ (verification document, Scan ports in func)
   * - R35
     - high
     - Comparing only the flow's routed timing with sign-off's leaves out the stages that pad the codes. After global routing the top's clock tree is timed on estimated wires (``dac_code_1[177]`` at FF: reference register clock 248.4 ps against 190.7 ps routed), so global routing would pad about 36 ps too much and the code-register lever would be judged on the same misreading.
     - Every stage that repairs hold (clock tree, global routing, recovery, ECO) is compared with sign-off's timing of the routed layout. The 112G tops hold the codes only on extracted wires, to the delivered edge as sign-off times it, and the lever is judged there.
     - The correlation table of run record flow-correlation, per stage, class and grade; the 112G tops' hold buffers on code bits before and after (run record release-3.1)
   * - R36
     - high
     - Every candidate cause of the flow's 30 ps lives in files that also build the standard grade. Its stages pad to 40 ps and count on the offset, so removing it there would move release 2.0's padding and fail its digest. The corrected lane views would also rebuild the standard tops.
     - The flow's change is switched on from the 112G grade's setup file (``dac_hold_as_signoff``). The standard tops keep reading the lane's models as written (built views), while sign-off, flat timing, the correlation check and the hand-off read the corrected views.
     - ``make digest-check`` after the standard grade's rebuild from release 3.1's files; the standard rows of the flow-correlation table
   * - R37
     - medium
     - Host-symbol and DAC port delays count from a reference register that each timing session picks again, a lane register flat and a top register on the views, which alone moves a hold requirement by up to 4.2 ps, more than the 3 ps bound. The block's views against flat timing of the whole block have the same fault.
     - The flat session counts every port delay from the register that the views' session names. The block's views and the whole block count every port from its clock pin. Both sides time without clock reconvergence credit, which a pin inside a path does not take.
     - ``make view-correlation``, ``view-correlation-final`` and their ``-112g`` runs in ``make signoff``; on release 3.0's views the check fails (host symbols 34.4 ps), on the corrected views it passes on release 3.0's 112G base layout (run record view-correlation); on release 3.1's layouts, with each clock pin at its effective capacitance for the BUFx8 that the 112G tops put at every lane clock pin, the standard tops pass and the 112G tops read up to 3.4 ps (block ports) and 3.0 ps (lane pins), both open; ``make view-correlation-fault``
   * - R38
     - medium
     - Returning the 112G tops to repair margins of 30 and 10 ps could land flat hold at FF at +4 ps, with up to 3 ps of view optimism and 3 ps between the flow and sign-off, and release 3.0's 15 ps hold margin was set for the strip's own paths, which the view check does not compare.
     - The margins come down only as far as flat timing keeps the guard bands. Hold repair keeps 11 ps, and the strip's own register paths are in the flow-correlation table.
     - Flat timing of the 112G tops at SS and FF after each margin, with the margin and the result in run record release-3.1
