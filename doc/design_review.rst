==========================
Matelasse-CE design review
==========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. DR-15 to DR-18
are later faults of the plan, each with a worked failing case, that the
specification fixes. The change to five lanes that the sizing rule called for
was reviewed in the same way. DR-19 gives the outcome, and DR-20 a fault of
the floorplan that this review found and that holds at four lanes as well. DR-21 and DR-22
are the reviews of two later RTL changes, which hold the registers of
disabled antennas and the sample operand of disabled taps. DR-23 to DR-28 come
from the review of the SATURATED bits of release 1.1, which worked cases
through the requirements, the specification and the change alone. DR-29 is
the review of the release 1.2 change that removes the first lane's
delay-match register for path 1.
DR-30 to DR-39 come from the review of the spare plan of release 1.2, which
worked cases through the requirements, the plan and the specification
alone. DR-40 is a fault of the interface that the placed enable writes of
release 1.2 found. DR-41 to DR-49 come from the review of the metal-only
change of release 1.3, which worked cases through the requirements, the
specification and the interface alone, before the recorded run. DR-50 to
DR-57 come from the review of the power plan of release 1.4, which worked
cases through the requirements, the specification, the power trace of the
1.3 layout and the plan with its estimate (run R19) alone, while the first
run of the plan was made. DR-58 to DR-62 come from the review of the three
RTL changes that the runs of R20 added to the plan (the sample operand
loaded once a path, the gated output data and the complex partial sums),
which worked cases through the requirements, the specification and the
run records alone. DR-63 to DR-68 come from the review of the floorplan
plan of release 1.5 (the outline at 52% of the 1.4 netlist, its macro
columns, pins, mesh pitch and spare grid), which worked cases through the
requirements and the specification with the plan alone, before its first
layout run. DR-69 to DR-77 come from the review of the plan of the 1.25 GHz
grade of release 1.6 (specification, sections 16 and 20), which worked
cases through the requirements, the architecture plan and the
specification alone. The trial of run R27 had been placed, routed and
timed when the review reported, and no sign-off run of the release had
been made. DR-78 to DR-84 come from the review of the plan of release 1.7
(the carrier table of 156.25 MS/s and the outline at 52% of its netlist,
specification, section 21), which worked cases through the requirements,
the architecture plan, the specification and the interface alone. The trial
of run R30 had been placed, routed and timed when the review reported, and
its bench cases were being written. DR-85 to DR-93 come from the review of
the plan of the deep-history derivative of release 1.8 (specification,
section 22.1), which worked cases through the requirements, the
architecture plan's section on the derivative, the specification and the
interface alone. The derivative's RTL had been written and synthesized
once, and no layout of it had been made.
Each row of the next table gives the failing case, its severity, the fix now in
the Matelasse-CE specification, interface or floorplan script, and the run or
check that covers it. The last column says which of these covers exist now and
which come later.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Exists
   * - DR-01
     - The schedule is started before any strobe. The engine, gated on step
       activity, never fills entry 0, so the first strobe meets an
       incomplete bank. A 100-sample step (800 cycles) also froze a fill
       that needs up to 1,024 cycles.
     - high
     - The engine runs on a separate fill-pending flag, set by START and each
       swap and cleared by the last coefficient write.
     - ``swaps`` (start, strobe after the fill, steps shorter than the fill)
     - now
   * - DR-02
     - The synchronized reset clears the step, the coarse gates close, and
       the registers behind them keep their power-up values. ``dac_valid``
       is unknown after reset.
     - high
     - Each clock gate is held open while its domain's synchronized reset
       is asserted, and the minimum reset length covers that edge.
     - four-state simulation, ``reset_core``, ``reset_reg`` and
       ``reset_both`` from a random start state
     - reset runs now, from random starts at gate level (sign-off
       gatesim, run R03); four-state run of the final netlist (own check,
       run R03)
   * - DR-03
     - The last samples of a step stay in the lanes and the combiner and
       leave at the next strobe as extra ``dac_valid`` pulses, with taps
       from a refilled bank.
     - high
     - A valid bit travels with each sample, a step ends at the input, and
       the lane and combiner clocks run until the last valid sample has
       left. A lane disabled at a swap drains the same way.
     - ``workload``, ``swaps`` (one output for every taken sample across
       step ends)
     - now
   * - DR-04
     - A core reset alone after the core has committed a path-table high
       half, before the register side saw done, makes the core commit again
       with a cleared low half. A register reset alone while a request
       waits lets the core act on changing holding registers.
     - high
     - The core latches the request in its first synchronized cycle and
       serves only a request edge seen since its reset ended. A
       core-in-reset level ends open transfers and answers new ones with
       ``reg_error``. After its reset the register side waits for done low.
     - ``reset_core``, ``reset_reg``, ``reset_both`` in each cycle of a
       transfer, and an access in the first cycle after each reset
     - now
   * - DR-05
     - A stored gain of 0x4DBB at phase 0 gives 32768.9, which truncates to
       0x8000 and inverts the path. A half-turn correction of 0x8000 also
       wraps.
     - medium
     - Two integer guard bits, saturation to the Q1.15 range, and a stated
       exact gain range.
     - ``arith`` (full-scale gains, quadrant boundaries)
     - now
   * - DR-06
     - Tap 0 of every lane was slotted before its sample was read, and path
       1 met the next sample, a delay off by one.
     - medium
     - Each lane takes its taps, path-major, after its samples are read.
       Both lanes of a pair run their taps in the same cycles, and the first
       lane held its path-1 sample in a delay-match register up to release
       1.1 (DR-29).
     - ``delays`` (every tap at delays 0, 1 and 255)
     - now
   * - DR-07
     - A ``path_enable`` written after a fill took effect one hop late, and
       a write during a fill split the lanes.
     - medium
     - The enables are shadowed at each swap and travel with the sample. The
       coefficient word holds no enable.
     - ``swaps`` (enables changed between hops and during a fill)
     - now
   * - DR-08
     - With path 0 of every lane disabled, the held operands repeated the
       previous product into each sum, about 500 LSB of error. A lane
       stopped at a swap kept adding its last sums.
     - medium
     - The tap enable travels down the multiplier, and a disabled tap or a
       stopped lane adds zero. Operands stay still.
     - ``partial``, ``swaps`` (alternating path mask)
     - now
   * - DR-09
     - At the first sample of a step, a path of delay 1 read the last sample
       of the previous step.
     - low
     - A path contributes zero when its delay is at least the number of
       samples taken in the step, the current one included.
     - ``delays`` (steps starting with delays 0, 1 and 2)
     - now
   * - DR-10
     - The register-path budget of 720 ps is 627 ps after skew and clock-path
       OCV. The SRAM path is 446 ps rather than 550 once OCV applies to the
       macro, and a gate enable has about 528 ps.
     - high
     - The budgets are about 625, 445 and 525 ps (specification, section
       16), and the RTL is pipelined to them.
     - placed timing of the trial netlist at SS within 5% of the period,
       sign-off slack after routing
     - placement run R02 (+1.1 ps); sign-off slack of run R03 (+27.6 ps)
   * - DR-11
     - Counted to the last tap's coefficient read, the swap takes 20 to 22
       cycles, and the plan did not say where it is measured. The engine
       could also overwrite the released bank while earlier samples still
       read it.
     - high
     - ``swap_cycles`` is counted from the strobe to the ``adc_valid`` of the
       first sample using the new bank. The bank bit travels with the sample,
       and the released bank is written only after its last reader is done.
     - ``workload`` (``FIGURE swap_cycles`` against its goal), ``swaps`` (no
       output mixes banks)
     - now
   * - DR-12
     - The unit estimates added up to 33.7k to 40.7k cells against 48,000.
     - medium
     - The table carries the physical additions and adds up to about 47,800,
       and the outline is sized from the synthesized area. The size check
       stays a ceiling of twice the estimate, and the placed count is
       reported against 48,000.
     - cell count at the first synthesis, ``NUM_LANES`` decision in the
       specification, section 19
     - trial placement run R01 now
   * - DR-13
     - Four stores in one column with 14 um gaps need 109.2 um of a 101.4 um
       core, the 42 um hop schedule did not fit the middle band, and the
       drawing and the text disagreed.
     - medium
     - A coordinate table with abutting store pairs flush north and south,
       the path table and the hop schedule 15 um apart in the middle band,
       and a drawing that matches.
     - floorplan check in CI, sign-off placement and macro checks
     - floorplan check in the CI run; sign-off placement and macro checks
       passed in run R03
   * - DR-14
     - A macro clock-to-output of 240 ps used for hold is 54 ps optimistic
       against 218 x 0.90 x 0.95 = 186 ps.
     - low
     - 252 ps for setup and 186 ps for hold, with figures on macro paths
       marked as estimates.
     - sign-off hold at SS and FF on the macro paths
     - sign-off slack of run R03 (hold +8.3 ps at FF)
   * - DR-15
     - With a fixed converter LO the tone sits at a baseband offset, so the
       history delay rotates it as well and the carrier phase is applied
       twice.
     - high
     - The converter's LO follows each hop, so the tone arrives at 0 Hz and
       the coefficient phase is the only carrier-phase term.
     - reference model, ``delays`` and ``arith`` against it
     - now
   * - DR-16
     - A core reset during a register read can return cleared data with
       ``reg_ack`` and no error, because the response crossing races the
       core-in-reset crossing.
     - high
     - The register side holds the captured response (interface, section 3)
       and answers ``reg_error`` if it sees the core in reset by the end of
       the hold.
     - ``reset_core`` in each cycle of a read
     - now
   * - DR-17
     - Restarting the schedule during a fill can leave the aborted fill's
       coefficients marked complete.
     - high
     - START aborts the running fill. ``bank_ready`` is cleared by reset,
       START and swap and is set only by the last write of the current fill.
     - ``swaps`` (START during a fill)
     - now, with START swept from 0 to 168 cycles after a swap, across
       the fill's last write
   * - DR-18
     - A write ended by a core reset was promised no effect, although the
       table may already hold the new word.
     - medium
     - No effect is promised only for requests first made while the core is
       seen in reset. An open write ended by a core reset may leave the old
       or the new value.
     - ``reset_core`` in each cycle of a write
     - now
   * - DR-19
     - Five lanes, as the sizing rule asks at 26,237 placed cells, need
       eleven macros against the eight of the requirements. The third
       history copy, the second path-table macro and the fifth store do not
       fit the planned floorplan as drawn; a trial floorplan found another
       legal place for all eleven, so the macro count decides. At five
       lanes the placed count is still about 16,500 cells short of 48,000,
       so the rule is still not met.
     - high
     - Change withdrawn. Four lanes are kept, and the planned size is
       corrected to the measured count (specification, section 19).
     - trial placement, floorplan check
     - trial placement run R01, and the floorplan check passed on it
   * - DR-20
     - Two 42 um history macros in the west column need 98 um of core
       height with the 14 um rule, and the core at 52% is about 86 um high
       (86.13 um in run R01).
     - high
     - The floorplan script places history copy B outside the west column,
       flush south and east of the column of copy A (specification, section
       13.2).
     - floorplan check in CI
     - floorplan check in the CI run, passed on runs R02 and R03
   * - DR-21
     - The change that holds the registers of a disabled antenna in the
       lanes and the combiner (run R06) was reviewed against the
       specification alone, with a cycle model of the masks over 3,000
       random sequences and the cases of an enable change at a swap with
       samples in flight, the pre-step zero rule, a lane with no enabled
       tap, all antennas disabled, a core reset within a step and the
       output's clear after nine cycles. No port output changed. The
       specification's figures of section 19 predated the change, and two
       sentences of sections 6.3 and 12 named the condition of a held
       register less generally than the RTL applies it.
     - medium
     - Sections 6.3 and 12 now give the conditions as the RTL applies them,
       and section 19 takes its figures from the sign-off run of the
       changed RTL.
     - every bench run, the ``antenna_zero`` and ``output_hold``
       assertions, equivalence through global placement
     - now
   * - DR-22
     - The change that registers each lane's sample operand with its
       coefficient, so that a disabled tap holds both multiplier inputs
       (run R08), was reviewed against the specification alone, with an
       edge model of both lane kinds over 3,000 random enable patterns
       and sample gaps of 8 to 28 cycles. The second lane's tap 0 loads in
       the edge that loads its path-0 sample register; without the bypass
       from the memory output the model found 61,250 wrong operands, and
       with it none. No port output changed. The first lane's
       delay-matching register for path 1 is no longer needed for its
       stated reason, since tap 7 loads its operand in the same edge that
       reloads the path-1 register; it costs area and power only.
     - low
     - None at the time, and the register was kept. Release 1.2 removes it
       (DR-29).
     - every bench run, the ``input_still`` and ``operand_still``
       assertions, equivalence through global placement
     - now
   * - DR-23
     - The write-timing rule counted from "the ``clk_reg`` edge that samples
       ``reg_req`` high in step 1", which could mean the pin's first
       sampling edge or the edge at which the step-1 conditions hold; a
       write re-served after a register reset starts at an edge that the
       ports do not show, so its clear cannot be placed against a
       saturation.
     - medium
     - Interface section 3 counts from the ``clk_reg`` edge that first
       samples the pin high while the register side is idle and sees the
       done level low, and says that a re-served transfer's edge is not
       shown at the ports.
     - ``saturation`` run (saturation at the edge of the clearing write,
       and one edge before it)
     - with release 1.1
   * - DR-24
     - In a timed netlist run the request level can reach the first
       synchronizer stage after the first ``clk_core`` edge that follows
       the ``clk_reg`` edge (700 ps of clock insertion, clock-to-output and
       wire against a core edge 540 ps after it), so the write acts one
       edge later than the zero-delay rule.
     - medium
     - The rule is stated for zero-delay simulation, which is what the
       sign-off bench runs, and the interface allows one edge either way
       with delays.
     - ``saturation`` run on RTL and on both netlists (zero delay)
     - with release 1.1
   * - DR-25
     - Section 18 still said that clearing an ERRORS bit in the cycle of a
       recurring error cannot be shown from the ports. With the write
       timing fixed, a clear-first design reads 0 where the specification
       requires 1 (clear at W, saturating sample at W-20), and no run named
       the new bits.
     - medium
     - Section 18 limits that sentence to LATE_STROBE and SAMPLE_ERROR and
       lists the ``saturation`` run with its cases.
     - ``saturation`` run
     - with release 1.1
   * - DR-26
     - The change added flip-flops to a fully scanned, balanced layout
       without saying how they are scanned, and section 19's register
       count, chain lengths and gated share were not marked as those of
       release 1.0.
     - medium
     - Section 17 makes every new flip-flop a scan flip-flop in the chain
       of its clock neighbour, and section 19 gives the release 1.1
       figures beside those of 1.0.
     - scan shift simulation on the ECO netlist, own clock-gating check
     - with release 1.1
   * - DR-27
     - A write to ANTENNA_ENABLE taking effect at edge W = E-1, E or E+1
       around a swap at edge E: "in the cycle of a swap" did not say which
       of these is free, so two designs could differ in the antenna's
       fields and its SATURATED bit.
     - low
     - Interface section 8 gave the new value for W up to E-1, the old
       value from E+1, and a free order at W = E. Release 1.2 corrects the
       edge (DR-40): the new value for W up to E-2, the old from E-1 on.
     - ``swaps`` (ANTENNA_ENABLE and PATH_ENABLE writes placed by the
       write-timing rule to take effect at W = E-2, E-1, E and E+1, with
       the first outputs of the new step checked against the value
       allowed)
     - now
   * - DR-28
     - "A write to one of the registers at addresses 0x000 to 0x005 takes
       effect" included STATUS, whose write has no effect, and "first
       samples high" could be read as the first transfer after reset.
     - low
     - Interface section 3 names the five writable registers and counts in
       each transfer.
     - text only
     - now
   * - DR-29
     - The first lane of each pair (lanes 0 and 2, one generate branch)
       copies its path-1 sample into a delay-match register at edge 6 and
       takes the operands of taps 4 to 7 from the copy at edges 9 to 12.
       Worked edge by edge from the slot table, with samples 8 cycles
       apart the path-1 register reloads at edge 12, the edge at which tap
       7 loads its operand from the value before the edge, so the copy
       equals the register at every operand load. Larger gaps, disabled
       taps and paths (neither register loads), a core reset at any edge
       of a sample (the tap sequencer and start delay clear together), a
       bank swap and a lane stopped at a swap (the bank and enables travel
       in the lane context and the lane clock runs to edge 16) change
       none of this, and copy B runs the same schedule as copy A. On the
       release 1.1 RTL an assertion in all 12 bench runs found the two
       equal at about 77,000 path-1 operand loads, 18,000 of them in the
       edge of a reload, and a property check of one lane, run outside the
       project, proved them equal for every input with starts at least 8
       cycles apart and found a failing trace when the reload comes one
       edge earlier. The register costs 48 flip-flops and 2 clock gates.
     - low
     - Release 1.2 removes the register and its ``matched_still``
       assertion from both first lanes, and taps 4 to 7 take the path-1
       sample register (specification, sections 6.1, 6.5 and 19). The
       reload at the operand edge leaves no cycle to spare, which section
       6.1 states.
     - every bench run against the model (``workload`` at 8-cycle spacing,
       ``delays``, ``swaps``, ``reset_core``), the ``path1_still``
       assertion with its planted faults, synthesis counts
     - bench and planted faults now; layout, sign-off and power of
       release 1.2 not run
   * - DR-30
     - Nine of the twelve kinds have one cell in each cluster, and a used
       spare leaves its cluster incomplete. Using the XNOR2 of x7y2 leaves
       a cell at the east edge (127.7, 42.5 um) 24.9 um from x7y1 and
       x7y3. Removing each cluster in turn, 21 of the 40 (rows 0 and 4,
       column 7, x0y1 and x0y2) leave cells beyond 20 um, worst 32.3 um
       at x7y0 and x7y4. Doubling the single kinds in the edge clusters
       would take 1,005 cells, 3.54%.
     - high
     - The 20 um bar is a bar on the release 1.2 base. A later release
       lists its used spares, and the spare check holds the unused ones
       to the table, keeps each used one at its master and place, and
       reports the share and the cells beyond 20 um. A change draws
       first from the safe clusters, which the check lists (22 on the
       final layout of run R13, where 18 clusters uncover cells). The mix
       is unchanged (specification, section 13.3).
     - planted change that uses the XNOR2 of spare_x7y2: the check
       passes with 71 cells (13.3 um2) reported beyond 20 um, worst
       24.54 um, and fails while the spare is not listed (own fault
       checks)
     - now
   * - DR-31
     - A used spare flip-flop clocked from a coarse gate, on a trunk tap
       near the core centre, sees its clock about 115 ps before its
       neighbours behind fine gates (225 against 340 ps), a skew of about
       112 ps against 80, and a hold path to a neighbour about 44 ps short
       at SS. The three inverters of a cluster cannot make up the delay.
     - medium
     - The clock of a used flip-flop comes from a fine gate or leaf buffer
       at the level of its neighbours, never a coarse gate or the trunk
       and H-tree. A flip-flop with an enable of its own takes a hold
       multiplexer (AO22 and an inverter), since the mix holds no clock
       gate.
     - planted case: spare_x7y2_flop_0 on the output of the combiner's
       coarse gate at the clock-tree stage arrives at 195.2 ps against
       311.8 ps, skew 116.7 ps, and the clock-tree check fails with that
       flop as the earliest sink (own fault checks); the check on the
       changed layout
     - planted case now; changed layout with the first change
   * - DR-32
     - The extra load on a leaf can use up the 10 ps reserve of the
       insertion budget. A 25 um stub and the clock pin add about 4.1 fF,
       and an ICGx1 or ICGx2 leaf at 5.1 ps a fF moves its whole group by
       about 21 ps, to 361 ps on the plan's 340 ps (estimate).
     - medium
     - The leaf is chosen by its measured insertion delay plus the delay
       of the added load, a stub of more than about 10 um goes on an
       ICGx3 or stronger leaf, and the insertion and skew check is rerun
       with the new sink. From the kit's SS Liberty the gates add 5.2
       (ICGx1), 2.6 (ICGx2), 1.8 (ICGx3) and 0.8 ps a fF (ICGx8DC).
     - clock-tree check on the changed layout, which counts a wired spare
       flip-flop as a sink; in a trial at the clock-tree stage a spare on
       an ICGx8DC combiner leaf 18.5 um away moved that group by 3.0 ps,
       and the skew stayed at 34.1 ps
     - check now; changed layout with the first change
   * - DR-33
     - No point of the combiner column (x 111.3 to 127.8 um) has more
       than three clusters within 20 um (6 flip-flops and 42 gates)
       against the 7 flip-flops and 59 gates of the 1.1 change. From the
       east edge (127.5, 42.5 um) the nearest clusters lie at 7.7, 24.7,
       24.8, 28.1, 39.7 and 41.7 um, so 7 flip-flops need four clusters
       and 59 gates five. The stated five clusters within 10 um did not
       hold.
     - medium
     - The claim is dropped. Section 13.3 states that a combiner change
       of the 1.1 size draws on 4 to 6 clusters with wires of up to
       about 42 um (7.3 fF, about 25 to 47 ps and 5 ps of wire at SS
       against the 625 ps budget). Each cluster of column 7 holds a
       third flip-flop, so 11 flip-flops lie within 20 um of the middle
       of the column (four clusters on the layout, three of them at 19.1
       to 19.6 um), for 805 spare and tie cells.
     - spare check on the final layout: 2.86% with the tie cells, 33 of
       36 tie-low inputs used in column 7 (run R13)
     - now
   * - DR-34
     - Section 13.3 let a used flip-flop keep SE and SI tied and count as
       unscanned, which breaks the full scan of the requirements.
     - medium
     - Every used spare flip-flop is stitched on metal (SE to a nearby
       ``scan_en`` buffer net, SI from a neighbour's QN, its QN to that
       neighbour's old successor). The scan shift check, which already
       failed on a clocked flop on no chain, now names each such spare.
     - planted netlist with the clock of spare_x7y2_flop_0 on a combiner
       leaf net: the scan shift check fails with that flop named (own
       fault checks)
     - now
   * - DR-35
     - Tied-high AND inputs stick AND-OR spares used as narrower gates.
       An AO22 used as an AND2 (B1 and B2 still high) gives 1, an AO21
       used with B alone gives 1, and an OA21 used with B alone gives 0.
     - low
     - When a whole term goes unused, one of its inputs moves to the
       cluster's tie net of the opposite value (tie-low 29 of 36, or 33
       of 36 in column 7, and tie-high 11 of 12 leave room).
     - equivalence of the changed netlist with the patched RTL
     - with the first change
   * - DR-36
     - The spare flip-flop has only a QN output and no reset pin, so
       every used one needs an inversion and a synchronous reset term.
       Release 1.1 used 27 inverters for its 11 flip-flops.
     - low
     - Section 13.3 states the QN output and the pattern D =
       NAND2(next, reset_n), which gives QN = next and clears it to 0.
       A second NAND2 in place of an inverter is not taken, since its
       tied-high inputs need a second tie-high cell in every cluster,
       845 cells or 3.01% of the final layout's cells.
     - equivalence of the changed netlist with the patched RTL, and the
       bench reset runs on it
     - with the first change
   * - DR-37
     - The share bar said neither at which stage it is judged nor whether
       the tie cells count. The spares alone were 2.26% and 2.82% with
       the tie cells on the final 28,369 cells, but before the tree there
       are about 25,860 cells, and 800 of them would be 3.09%.
     - low
     - The share is judged on the final routed layout, the spare cells
       alone against 1.5% and with the tie cells against 3%. The spare
       check prints both, reports the share of the earlier stages (3.12%
       with the tie cells after the spare stage) and counts every cell
       with the spare prefix.
     - planted DEF with 80 cells of four clusters copied: 3.15% with the
       tie cells (2.52% alone) fails the check (own fault checks)
     - now
   * - DR-38
     - Two distance figures were off. A cell against the hop schedule's
       east halo (111.36, 50.9 um) lies 16.8 um from x7y2 and x7y3, not
       16.45, so the margin is 3.2 um. In the rejected 7 by 5 grid the
       column at x = 27.38 um meets History B at all three of y = 8.5,
       25.5 and 42.5 um, and the worst cell lies 20.45 um from a cluster
       at (33.6, 16.9 um), not 19.84. Section 13.3 also named History A
       and B as copies 0 and 1.
     - low
     - Section 13.3 gives 16.8 um and the 3.2 um margin, the three lost
       points with 19.8 um (clusters at the macro's west edge) and 20.45
       um (left out), and History A and B.
     - text; the spare check measures 17.47 um on the final layout (run
       R13)
     - now
   * - DR-39
     - Worked and held: the tie values and output levels (every output
       static and known, partial uses correct apart from DR-35); the
       distance with all clusters present (16.49 um within a tile, 16.8
       um with the moved clusters, 16.3 and 16.4 um at the corners); the
       clusters at macro pin faces (7 of 10 moved clusters, 2.16 um2
       each against 655 um2 channels, pins on M4 and ties on M1 and M2);
       an 8-bit control-register field (6 clusters within 23.2 um, with
       12 flip-flops, 84 gates and 18 inverters against about 8 and 30);
       the gated, SLVT and scan figures (97.6% gated with the spares as
       ungated, 97.46% on the final layout, chains summing to the
       function's flip-flops); idle power (about 0.13 uW of leakage,
       under 1%, and 0.3 uW in each power run of run R13); antennas (no antenna data or
       diode cell in the kit); the metal-only steps (release of
       dont_touch, reconnection of the remaining tie loads, LVS of the
       changed layout); the clock tree builder and the four-state run
       (a tied clock pin is unreachable from the source, and an unknown
       QN drives nothing). Sign-off timing and equivalence with 85
       registers on a constant clock were left to the run.
     - none
     - Section 13.3 now states the antenna and metal-only points.
     - route stage of run R13 (no DRC or antenna violation), own
       cell-share, scan and clock-tree checks; sign-off run R14, whose
       equivalence, timing, constraint and netlist-simulation checks
       passed with the spares in place
     - now
   * - DR-40
     - A write to ANTENNA_ENABLE or PATH_ENABLE placed by the write-timing
       rule to take effect at W = E-1 before a swap at edge E: interface
       section 8 gave the new value, but the sequencer copies the enables
       at s+1 = E-1 and the input port takes that copy at E, so the RTL of
       every release shadows the old value. The ``swaps`` run failed with
       22 output errors, all at the two W = E-1 writes.
     - medium
     - The RTL is kept, since releases 1.0 and 1.1 behave the same. The
       interface gives the new value for W up to E-2 and the old value
       from E-1 on, and specification section 7.3 the edge of the copy.
     - ``swaps`` (writes at W = E-2, E-1, E and E+1, outputs checked
       against the one value allowed)
     - now
   * - DR-41
     - The seven clusters of the change are each safe alone, but together
       they spend every complete cluster around the control registers.
       A cell at (88, 42.5 um) then lies 31.8 um from the nearest complete
       cluster (x7y2), and the whole channel between the path table and
       the hop schedule lies beyond 20 um, so the next change in the
       control registers starts about 30 um from its spares.
     - medium
     - None in this layout, since the 14 flip-flops need seven clusters
       within reach of the six free-running leaves, which all lie in that
       channel. Specification sections 13.3 and 13.4 state the hole and
       correct the mix for the next base (more flip-flops and second
       copies of the single kinds in the clusters of the register block).
     - spare check with the used list on the 1.3 DEF (run R16b: 1,695
       cells beyond 20 um, worst 33.45 um, reported)
     - now
   * - DR-42
     - A used pair joined to the chain behind the nearest functional
       flip-flop of another leaf: the direct QN to SI hop misses hold by
       the skew between the leaves (about 10 ps at FF).
     - medium
     - Each pair follows a flip-flop of its own free-running leaf, chosen
       by the map's generator, so the hop and the old successor's hop
       keep their launch clock.
     - run R16a missed hold by 14.1 ps at FF on
       ``spare_x5y1_flop_0/SI``; run R16b and the sign-off run pass hold
     - now
   * - DR-43
     - The estimate names only the capture-enable path. The read-data
       bits of the clusters west of the path table and the select net
       across seven clusters lengthen 1.2 paths into
       ``access_read_data`` that the estimate does not cover.
     - medium
     - The decode of 0x005 and 0x006 was cut to three gates behind the
       address register, with a local select inverter in each cluster.
       The record gives the measured slack of every new endpoint.
     - run R16a lost 10.6 ps on ``access_address[4]`` to
       ``access_read_data[10]`` (+16.6 ps); run R16b and the sign-off run
       keep +27.2 ps at SS, the new endpoints at +205.5 ps or more
     - now
   * - DR-44
     - The synthesized 1.3 reference puts a clock gate on E, while the
       layout holds E through a multiplexer on a free-running leaf, and
       the used flip-flops keep their spare names.
     - medium
     - None needed. The equivalence check takes clock gates as enables
       and matches renamed registers.
     - sign-off equivalence (runs R16a, R16b and the sign-off run)
     - now
   * - DR-45
     - A failed access whose transfer a register reset drops: the core may
       have served it, so ERROR_ADDRESS can hold an access for which the
       host never saw ``reg_error``. The core-reset row of interface
       section 8 also lacked the case of a reset before step 3.
     - low
     - Interface section 8 gives both rows, the first as an order that is
       free.
     - text only; the bench does not place a register reset inside a
       failed access
     - now
   * - DR-46
     - Chain growth cannot be read from the splice rule. Clusters near
       one another can pick one chain, or one splice point.
     - low
     - The spare map gives each pair's predecessor, successor and scan
       enable net, the generator never takes one flip-flop twice, and the
       record gives the chain lengths from the scan check.
     - own scan shift check on the 1.3 netlist
     - now
   * - DR-47
     - Checks that recognise spares by name would count a used spare as a
       spare, which gives a gated share of 98.91% where 98.67% is true, and
       a scan check would expect chains two flip-flops short.
     - low
     - None needed. The cell-share, scan and clock-tree checks take a
       spare apart only while its inputs are tied, so a used spare counts
       as a function cell and a sink.
     - own checks on the 1.3 layout (gated 98.67%, every chain shifted)
     - now
   * - DR-48
     - The source of a and w is not named. Taken from the register side's
       holding registers, E would cross from ``clk_reg`` unsynchronized.
     - low
     - Section 13.4 names the core's latched access registers on
       ``clk_core``.
     - sign-off crossing check on the 1.3 layout
     - now
   * - DR-49
     - Worked and held: the equations against interface section 4 (each
       kind of failed access, the first-failure rule, clear and recapture,
       reads of 0x006 with the flag clear and set, the write to 0x006,
       ERRORS bit 6, writes reading zero, other reads unchanged); the
       reset value (F cleared through its OA21, E masked by F, no unknown
       at the outputs); the races with a clearing write and a core reset;
       free-running leaves rather than gated ones; the capture-enable
       setup; the gated, SLVT and spare shares; antennas and emptied tie
       nets (the kit has no antenna data); the held masks, given the
       generator's layer check; idle power (14 flip-flops, tens of uW).
     - none
     - none
     - bench cases of the 1.3 copy, sign-off run of the change, own
       power-ratio check on the 1.3 layout
     - now
   * - DR-50
     - Barring the DC clock gates spends skew: the tree-stage trial of
       the plan gave 74.8 ps of plain skew against 69.9 ps, and worked
       with 5% OCV below the split points that implies a derated skew at
       SS near 85 ps, over the 80 ps limit.
     - high
     - Every gate is ICGx5, held there by the dont-use list, and the
       leaves aim at 70 ps, so no gate needs a buffer behind it. The
       derated skew is measured on each layout, not derived.
     - own clock-tree check at SS and FF in both modes (run R20b, 73.0 ps
       derated at SS; recorded run R21)
     - now
   * - DR-51
     - A new base built from a source that still held release 1.2 would
       lose ACCESS_ERROR and ERROR_ADDRESS, and the 13.74 mW baseline
       would no longer compare like with like.
     - high
     - The RTL holds the 1.3 function (commit e06fa4f), the testbench
       and model are the locked 1.3 files, and specification section
       13.4 tells release 1.3 as history. The review read the
       specification before that section was rewritten.
     - locked bench (``registers`` cases) on the 1.4 RTL and netlists
     - now
   * - DR-52
     - A smaller netlist would move the outline, since section 13.1
       derives it from the synthesized area, and with it the pins and the
       abstract.
     - medium
     - The floorplan keeps the core of release 1.0, so the die, pins and
       rows stay as they are, and the floorplan check holds the start
       utilization at no more than the target in that core, where the 1.4
       netlist starts at 48.8%. The check had held it within 1% of 52%
       and failed on the 1.4 netlist.
     - abstract check against the 1.0 table, floorplan check and its
       planted fault
     - now
   * - DR-53
     - Scan hops are timed in ``shift`` alone, and downsizing a cell on a
       flip-flop's output or a wider spread of the leaves makes a hop to
       the next scan input faster, so hold at FF in ``shift`` can miss.
     - medium
     - Every repair stage runs with ``scan_en`` free, so the hops get
       hold buffers, and sign-off times hold in both modes at FF.
       Power recovery by downsizing (F4) was not needed.
     - sign-off hold at FF in ``shift``, own scan shift check
     - now
   * - DR-54
     - F2's saving at partial load was read at the full-load rate. In
       the partial run lanes 0 and 1 run half their taps, and the
       real-product registers load only for enabled taps.
     - low
     - The estimate is replaced by measurement.
     - partial-load power of each run (run R20)
     - now
   * - DR-55
     - F1 and F2 both count the real-product stage's fine gates, about
       0.05 mW, so the estimate of the two together was too good.
     - low
     - The saving is measured by power runs of each layout.
     - run R20a to R20d
     - now
   * - DR-56
     - F4's 0.2 to 0.3 mW is not in the class table: logic above drive 2
       draws 0.04 mW, and the cells that could shrink draw about 0.7 mW.
     - low
     - F4 is re-estimated at about 0.1 mW and was not used.
     - none needed
     - now
   * - DR-57
     - The documents and assertions of the lane and combiner follow the
       old pipeline: the held early fields for a < 3, the clocking rule,
       the edge table, the planted faults of the removed stage.
     - low
     - Specification sections 5.3, 6.5 and 12 give the new stages and
       edges, the lane assertions moved one edge, and each planted fault
       was rewritten for the new registers.
     - planted assertion faults (make check-own-faults), locked bench
     - now
   * - DR-58
     - A sample operand that loads only at taps 0 and 4, or a bypass
       taken at the first load rather than at tap 0, gives a stale sample
       to taps 1 to 3 when antenna 0 is off, and the partial run keeps
       antenna 0 on.
     - medium
     - Assertion ``sample_source`` holds the operand of every enabled tap
       to its path's sample. The locked bench's ``swaps`` run enables
       antennas 1 to 3 alone with paths 2 to 5 (0xE and 0x3C), where a
       planted fault that loads only at taps 0 and 4 fails the bench and
       fires the assertion.
     - planted fault ``sample_first_only`` (make check-own-faults)
     - now
   * - DR-59
     - The one-load rule was not in the specification, and a mutant that
       ignores its flag loads the same sample at every tap, so no port or
       register value can tell it apart.
     - low
     - Specification sections 6.1, 6.5 and 12 give the rule. Such a
       mutant changes power alone and is equivalent; neither draw on the
       1.4 RTL drew one.
     - mutant draws on the 1.4 RTL (runs R21 and the review draw)
     - now
   * - DR-60
     - Output data that loads at a reset edge in the cycle of a pulse
       would show the sample's values with ``dac_valid`` low for a cycle.
     - low
     - None needed. The data loads zero whenever the reset is asserted,
       which takes priority over the pulse.
     - four-state check after reset, ``reset_core`` run of the bench
     - now
   * - DR-61
     - Activity without cell delays counts no glitches, so merging the
       adds into fewer stages trades registers for glitch power that no
       figure shows, and the silicon saving is smaller than measured.
     - low
     - Stated with the figures (run R20, README).
     - none: no run with delay-annotated activity was made
     - not covered
   * - DR-62
     - Run c of R20 has no sign-off slack figure, and the runs list no
       bench, mutant, coverage or share figures.
     - low
     - The recorded run R21 gives every check on the final layout.
     - sign-off run R21
     - now
   * - DR-63
     - The plan first written stacked the hop schedule (y 0 to 42) and the
       path table (y 60.75 to 82.35) in a column at x 69.6 to 86.32, one
       channel east of the stores. The path table covered the band of
       store 0 and the hop schedule those of stores 2 and 3, and the four
       lanes (about 1,900 to 2,200 um2 of cells) did not fit in the channel
       and floor west of the column, so each lane would be split across a
       macro, with its coefficient wires at least 33 um long.
     - high
     - The release plan puts the path table flush north in the column of
       History B and the hop schedule flush south against the east edge,
       so no macro stands between the store pins and the lanes (section
       13.2). Four plans, the reviewer's with both tables west of History
       B among them, were placed, routed and timed, and the plan was chosen
       on measured slack.
     - run R23 (sign-off slack and clock checks on each plan)
     - now
   * - DR-64
     - The M9 straps, at 10.512 um a net, pass over the store column (x
       47.92 to 54.0) with VSS alone and over History A with VDD alone, so a
       macro whose M4 supply pins take their nets from M9 would miss one.
     - high
     - None needed in the grid. Each macro has its own grid of M5, M6 and
       M7 straps for both nets, joined to the M8 straps, and the pdn stage
       fails unless the M8 pitch brings a strap of each net over the
       lowest macro. Section 14 now says so.
     - sign-off grid check (every supply pin on the grid), static drop
     - now
   * - DR-65
     - The stores' pins and the pins of both tables faced one 15.6 um
       channel, with about 1,235 hold buffers to fit in front of stores 2
       and 3, and eight displaced spare clusters fixed on those pin edges
       before hold repair.
     - medium
     - The release plan gives every pin edge a channel of its own (section
       13.2).
     - hold buffers of each plan at global routing (run R23), floorplan
       check (no macro in a pin channel)
     - now
   * - DR-66
     - With the pitch rounded down to 0.008 um, the last M9 strap stood
       4.082 um from the east core edge and the last M8 strap 2.05 um from
       the north edge, beyond the margins of 4.0 and 2.0 um that section 14
       states.
     - low
     - The pitch is rounded up (10.520 and 10.448 um), which puts the last
       straps 3.994 and 1.99 um from the edges with every half pitch at or
       under 5.4 um.
     - pdn stage log (strap count and pitch), sign-off static drop
     - now
   * - DR-67
     - The core's 305 rows are 1,715.6 M4 tracks, so the macros flush north
       sit 0.03 um below the edge once their pins are on their tracks,
       neither abutting nor 14 um away by the letter of the rule.
     - low
     - None needed. A gap under one M4 track counts as flush, since no row
       fits into it, and the floorplan check allows 0.05 um; section 13.2
       states it.
     - floorplan check (clearances)
     - now
   * - DR-68
     - The plan said the 1.4 chain would leave 13.8 um at this width; it
       leaves 13.43 um.
     - low
     - Corrected in section 13.2.
     - none needed
     - now
   * - DR-69
     - The carrier words are those of 140.625 MS/s. At 1.25 GHz a delay word
       of 1.0 sample on channel 0 gives a phase of 5,301 where the emulated
       6.4 ns needs 24,431, 105 degrees off. The model shares the table, so
       the locked testbench cannot see it.
     - high
     - Release 1.6 made no RTL change and gave the host a conversion of the
       delay words. Release 1.7 adds the table of 156.25 MS/s, selected by
       TABLE of CARRIER (specification, sections 5.1 and 21), and the host
       writes every delay word in samples of its grade (interface, section
       9).
     - bench case of 40 channels on one snapshot at 800 ps with TABLE set,
       recorded failing on the 1.6 RTL (run R30)
     - now
   * - DR-70
     - 255 samples at 156.25 MS/s last 1.63 us, under the 1.8 us of the
       requirements, and 1.8 us would need 282 history words.
     - medium
     - None possible with 256-word history copies. Each grade's range is
       stated (specification, section 20.1, interface section 9) and the
       item is listed open.
     - none needed beyond the documents
     - now
   * - DR-71
     - Both configurations ran the workload at the bench's default 888.9
       ps, so the faster grade would read the slower grade's activity,
       power windows and drop, about 5.3 mW of macro power short.
     - high
     - The 1.25 GHz configuration and its own power runs pass
       ``+period_ns=0.8`` to the bench. The sign-off power check failed on
       the trial without it (the workload's clock against the mode's).
     - sign-off power check, item period/clk_core, in each configuration
       (run R28)
     - now
   * - DR-72
     - Section 13.1 said the outline is derived from each netlist, which
       would move the pins of the 1.5 table and the abstract, and section
       20.2 quoted a synthesis area that does not give its 52.9%.
     - medium
     - The floorplan keeps the pin table's outline while the netlist
       starts from 51% to 53% in it (section 13.1), and section 20.2 gives
       the floorplan's terms (3,570.6 + 1,823.1 um2 on 10,187.8 um2).
     - floorplan log and check, LEF check against the 1.5 pin table
     - now
   * - DR-73
     - No check held setup to +10 ps at SS or hold to +5 ps at FF. A path
       left at +7 ps would pass sign-off's slack check and miss the target.
     - medium
     - Goals on setup_slack_func_SS_ns (at least 0.010) and on
       hold_slack_func_FF_ns and hold_slack_shift_FF_ns (at least 0.005)
       in both configurations. The flow's repair margins stay, since the
       trial kept +29.4 ps of setup after routing.
     - sign-off goals of each configuration (run R28)
     - now
   * - DR-74
     - A metal-only change on the 1.6 base has the 540 ps register budget
       of the faster grade. The read select of the first 1.3 trial (+16.6
       ps at 888.9 ps, DR-43) would miss by 72 ps.
     - medium
     - The spare mix stays, since a change is signed off at both grades
       by its own configuration and its estimate takes the spare delays
       measured in run R16. Section 13.4 states the budget.
     - test change mapped on the 1.6 base (check-eco-map); it is not
       wired, routed or timed, which is listed open
     - later
   * - DR-75
     - The SRAM budget of 469.9 ps divided by 1.05 is 447.5 ps, not 445,
       and the output's 417 ps is after derating where every other budget
       is before it.
     - low
     - Section 16 gives 448 ps, and 417 ps after derating or 397 ps before
       it. Section 20.2 gives the mean arrival behind the DAC figure.
     - none needed
     - now
   * - DR-76
     - The bounds of one core period on the crossings, resets and scan
       ports tighten by 88.9 ps at 800 ps, and the trial table did not
       report them.
     - low
     - The bounds stay. The path-class report gives them (crossings +612.6
       ps, resets +425.4 ps, scan ports +312.3 ps after the trial's tree).
     - path classes of each grade (runs R27 and R28)
     - now
   * - DR-77
     - The plan did not say which hand-off constraints serve which grade,
       what supply the faster grade draws, or the reset length in cycles
       at 800 ps.
     - low
     - The views hold one functional SDC for each grade, and the
       integration notes (section 12.6) give the grade for the top. The
       reset of 40 ns is 50 cycles at 800 ps (section 20.1).
     - views target (both SDCs written and read back)
     - now
   * - DR-78
     - Section 13.4 called the 1.6 layers taped out and held the base to
       the 1.6 DEF (999c9282). A 1.7 build from RTL gives another DEF, so
       the base check fails and the test change names nets of the old
       layout.
     - high
     - Release 1.7 is stated as a new base (sections 13.4 and 21). The base
       check, the spare table and the test change follow the 1.7 final DEF.
     - ``make check-base`` and the metal-only test change on the 1.7 base
     - now
   * - DR-79
     - Interface section 3 gave the edge at which a write takes effect for
       five registers only, so the rule of a CARRIER write at E or E+1 had
       no W to count from.
     - medium
     - CARRIER joins the list of interface section 3.
     - bench writes of CARRIER placed at W = E and W = E+1
     - now
   * - DR-80
     - After ``rst_core_n`` alone at 1.25 GHz, a host that follows the
       restart steps of the integration notes leaves TABLE at 0. A delay of
       100 samples then plays phase 5,825 for 18,350 on channel 0 (291
       degrees off), and no error bit shows it. The interface also said a
       read returns the value last written.
     - medium
     - The restart steps write CARRIER at the faster grade, section 11.1
       names TABLE among the registers the core reset clears, and the read
       rule counts from that reset.
     - bench check of CARRIER after a core reset
     - now
   * - DR-81
     - The test plan had no case of CARRIER: no write at the swap, no reset
       value or read-back, no word of table 1, and 0x010 no longer an
       unmapped address. The model divided by 2250 alone.
     - medium
     - The model holds both tables, and the testbench places the cases of
       section 18.
     - bench runs ``registers``, ``swaps`` and ``delays``
     - now
   * - DR-82
     - The phase bound of interface section 9 left out the rounding of the
       delay word. Over 200,000 cases the phase error of words t x 156.25e6
       at table 1 ran from -1.132 to +0.140 LSB, outside the stated
       truncation and rounding of F.
     - low
     - The bound is -1.157 to +0.157 LSB, with its three terms.
     - bench phase check of the 40-channel case, within that bound
     - now
   * - DR-83
     - Sections 13.2 and 14 derive macro positions, room and strap pitches
       for the 1.5 core, which no longer hold at the 1.7 outline.
     - low
     - Section 21.2 gives each figure at the 1.7 core. The scripts place
       by query, so only the documents were stale.
     - floorplan and power-grid logs of run R30
     - now
   * - DR-84
     - Interface section 6 gave the bound of the crossings as 888.9 ps,
       while the constraints take the grade's period (800 ps at 1.25
       GHz).
     - low
     - The interface gives one core period of the grade.
     - sign-off constraint checks of both grades
     - now
   * - DR-85
     - The plan said each pin register loads one edge before an access of
       its macro and holds otherwise. Read so, a chip enable stays high
       after its access: with delays 100, 0, 20 and 50 the lower macro
       reads word 200 again at edge 3, both macros are enabled at edge 4,
       and an idle macro is accessed every cycle.
     - medium
     - The chip-enable registers load at every edge of the history clock
       and are reset; only write enable, address and data hold, and the
       read source has a register of its own, loaded at delay 0 too
       (section 22.1).
     - RTL assertions ``one_macro_enabled`` and ``macro_still`` with
       planted faults, and the derivative's bench runs of every path pair
       with delay 0
     - now
   * - DR-86
     - A sample count of the pointer's 9 bits saturates at 511, so a path
       of 511 samples in a step of 600 would never contribute.
     - medium
     - The register holds n - 1, the samples before the current one, and
       saturates at 511, so n saturates at 512 (section 22.1). The RTL was
       so already, and the plan now says it.
     - derivative bench: delays 511 and 255 in steps longer than 512
       samples, checked at samples 511 to 513
     - now
   * - DR-87
     - The interface gave only the 8.24 format, 255 samples, both grades
       and a phase bound of -1.157 to +0.157 LSB, which correct RTL breaks
       near 511 samples (+0.247 LSB at table 0, channel 12, D =
       4,286,576,511; -1.249 LSB at table 1, channel 0, D = 4,286,575,689).
     - medium
     - Interface section 10 gives the derivative's 9.23 words, 511 samples,
       800 ps with table 1, and a bound of -1.314 to +0.314 LSB.
     - derivative bench phase checks at 282 and 511 samples
     - now
   * - DR-88
     - The write and the delay-0 path take the input register at edges 3
       to 6, so they rely on its holding the sample until the next taken
       one. A stray ``adc_valid`` in slot 3 that loaded the data would put
       the wrong sample into the history for the rest of the step.
     - medium
     - The plan states that the sample register loads only on a taken
       sample, as section 6.1 and the RTL have it.
     - derivative bench run ``samples`` (off-slot pulses in a step with
       delay-0 and long paths)
     - now
   * - DR-89
     - The plan gave no macro plan for ten macros. No two 42 um macros can
       share a column (89.3 - 84 = 5.3 um, under the 14 um rule), the five
       tall macros take at least 97.8 um of the 133.9 um width, and the
       base's stacked store pair (33.6 um) no longer fits under a tall
       macro.
     - medium
     - The derivative's macro plan is drawn for ten macros and held to the
       floorplan rules by the floorplan check (section 22.2).
     - floorplan check of the derivative in CI, and its sign-off placement
       and macro checks
     - now
   * - DR-90
     - The read path described in the plan left out tap 0 of the second
       lane, which takes its operand from the memory output through the
       new multiplexer.
     - low
     - The plan names that path with the 363 ps budget.
     - sign-off setup at SS of the derivative
     - now
   * - DR-91
     - The minimum reset of 45 core cycles is 36 ns at 800 ps.
     - low
     - The derivative's minimum is 40 ns, 50 cycles at 800 ps, as at the
       base's 1.25 GHz grade (section 22.1).
     - derivative bench resets at 50 cycles (``reset_core``,
       ``reset_reg``, ``reset_both`` clocked at 800 ps)
     - now
   * - DR-92
     - The targets of 13.3 mW of standard cells and 70.0 mW in all lie in
       no locked limit, so no check would hold them.
     - low
     - The derivative's configuration has a goal of at most 70.0 mW on
       ``power_mw``, and the project's power script holds 13.3 mW.
     - sign-off goals and ``check-power-ratios`` of the derivative
     - now
   * - DR-93
     - The die of 138.2 x 93.6 um has an aspect of 1.476, not 3:2.
     - low
     - None needed: the core is 3:2 and the die adds the pin margin of
       2.16 um a side, as in the base. The plan says so.
     - floorplan check (aspect of the core)
     - now
