Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it.
A second set of cases was taken later, and the credit handshake that its case S4 added was reviewed again against
the requirements. Each row gives the failing case, its severity, the fix in the plan or the
specification, and the bench run (``+test=NAME``), model or flow run that covers it. A row whose test or run does
not exist yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A capture on tap set 2 runs while a packet reloads set 2. The stream cannot wait, so most tap words would be
       lost and set 2 marked loaded with mixed taps.
     - serious
     - A load that starts while its set is in use is dropped whole and counted in the trailer. A set is unloaded
       from the first segment of its load to the last, and a load cut short leaves it unloaded, so triggers on it
       are refused.
     - ``reload`` (drop count, unchanged outputs); ``reset_ing`` (load cut short by the ingest reset, then a
       refused trigger)
   * - R2
     - A capture waits on sample W, 40 frames are lost and the next header says W+40. Slot W mod 512 then holds
       W-512, which would be read as good. A backward step overwrites unread samples with no guard.
     - serious
     - Every restart of the valid window (forward gap, backward step, ingest reset) aborts the running capture with
       status 2 in its trailer.
     - ``restart`` (forward gap and backward step in mid-capture); the ring message model
   * - R3
     - The capture had no end, and the youngest channel, 25 samples behind the writer, stalls from step 58 on, so
       the measured rate is 1.10 and not 1.758.
     - serious
     - A configured length of N output steps ended by a trailer. The closing rate of 0.431 sample a step is stated
       and the rate is measured on a capture that never waits.
     - ``workload`` (``FIGURE realtime_ratio`` with a check that no step waits); ``catchup`` (a capture that
       reaches the writer gives correct, waiting output)
   * - R4
     - Reads started at t_c while the trigger check used t_min - 15 and the guard t_min, so a trigger with all its
       data present was refused, or the guard fired 15 samples late.
     - serious
     - Step n reads t_c - 15 + n, output starts at y_c(t_c), the check uses t_min - 15 and the guard
       t_min - 15 + n.
     - ``window`` (trigger on the oldest edge accepted, one sample beyond refused, and a credit-starved capture
       that the guard aborts at the first overwritten sample); the read pipeline model
   * - R5
     - The bound on core/out crossings was written as 0.8889 in a picosecond SDC, and only one direction had it.
     - serious
     - ``set_units`` in both SDCs, and ``set_max_delay -ignore_clock_latency 888.889`` with
       ``set_false_path -hold`` in both directions, each with its reason.
     - early sign-off on the synthesized netlist and the placed layout in CI; the crossings and constrained
       checks of the whole sign-off, passing in run r07
   * - R6
     - Rotated macros have their M4 supply bars running north-south, parallel to M5, so M5 straps would meet them
       only by chance.
     - serious
     - Superseded by R13: the macros stand upright, so their bars run east-west and M5 straps cross every bar
       clear of the pin edge, with M6 straps up to the M7 straps of the core grid.
     - the CI floorplan and power-grid stages (no unconnected supply); the sign-off grid and ir checks, run r05
   * - R7
     - With 8 credits preloaded, 8 words sent and 2 credits returned during an ``out_rst_n`` pulse, a reload to 8
       would overflow the formatter by 6 words.
     - moderate
     - The credit count is zero after reset, credits are granted by the formatter after its own reset, and the
       integration notes require ``out_rst_n`` to reset the formatter's receive side.
     - ``reset_out`` (output reset alone in mid-capture, with a formatter model that checks credits)
   * - R8
     - The ingest toggle is 1 and a core reset clears the core's copy, so the first cycle after reset applies a
       stale word again.
     - moderate
     - While either side is in reset, the receiver's copy of the toggle follows the sender's.
     - ``reset_ing`` and ``reset_core`` (an access in the first cycle after each reset ends)
   * - R9
     - A double error read in a capture corrupts up to 16 outputs and nothing leaves the block to say so.
     - moderate
     - The trailer carries corrected and uncorrectable counts and the abort cause.
     - ``secded`` (single and double errors injected by the diagnostic packet, outputs and trailer counts)
   * - R10
     - Trigger A completes in cycle 5 and trigger B is presented from cycle 6 with no new rising edge, so nothing
       bounds B.
     - moderate
     - The bound counts from the first cycle in which a trigger is presented with no handshake since the previous
       one.
     - an assertion on every trigger in every run; ``triggers`` (back-to-back triggers)
   * - R11
     - Inputs were driven from an RVT buffer while the flow loads LVT and SLVT.
     - moderate
     - ``BUFx4_ASAP7_75t_L``.
     - early sign-off in CI
   * - R12
     - About 15,000 direct register-to-register paths in the history array would spend the hold-cell budget if more
       than half needed a cell at the fast corner.
     - risk
     - The stages are placed in order under clock gates at one level of the tree, and the share is measured at the
       first tree.
     - the hold-cell share script: 1.78% of cell area in run r07, with the hold cells of both modes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Data words use all 64 bits, so a formatter cannot tell a trailer from data. After a guard abort at output
       step 50 of 200, a formatter that counts words takes the trailer and the next capture as data, and a capture
       cut off by ``core_rst_n`` has no trailer at all.
     - serious
     - A port ``out_ctrl``, high on headers and trailers. A header always starts a new capture, so it also ends one
       that a reset cut off.
     - ``reset_core`` and ``window`` (the formatter model finds every boundary by ``out_ctrl``)
   * - S2
     - After ``ing_rst_n`` ends in mid-frame, or after a bad header, the parser tests payload words as headers, and
       a payload word that looks like a scale header would change the configuration with no flag.
     - serious
     - The parser hunts after a reset or bad header, and applies nothing until three well-formed headers are found
       at the distances that their lengths declare.
     - ``resync`` (payload holding well-formed scale and delay headers at the resynchronization point; the outputs
       keep the right scales)
   * - S3
     - A trigger on set 2 is presented in cycle 1 and the core sees a new load of set 2 start in cycle 2. Checked
       only early, the set would pass, the load would be taken because the set is not in use yet, and the capture
       accepted at the handshake would read taps that the load is writing. A sample-index gap seen in cycle 2 would
       likewise find no capture to abort, and the capture would run on the restarted window.
     - serious
     - The set and the window are read in the decision cycle, the one before the handshake, so a load start or
       restart that the core sees up to it refuses the trigger. From the handshake on, the set is in use and such
       a load is dropped and counted, and a restart aborts the capture with status 2. The specification gives the
       cycle in which the core sees each event, counted from the ingest port.
     - ``reload`` (load start seen in cycles -4 to 11), ``restart`` (forward gap and backward step seen in
       cycles -5 to 10) and ``reset_ing`` (ingest reset seen in cycles -5 to 10), each refused up to cycle 5 and
       accepted from cycle 6, passing; the read pipeline model
   * - S4
     - The formatter and the block synchronize an asynchronous ``out_rst_n`` release one or more cycles apart. If
       the formatter leaves reset first, its first ``out_credit`` pulses reach a credit counter still held at
       zero, and those credits are lost until the next reset, slowing or stopping the output.
     - serious
     - A registered output ``out_credit_ready`` (the output reset synchronizer's second stage) is high exactly
       while the counter counts, and a credit is taken only at an edge that finds it high. This changed the
       interface after the RTL freeze.
     - ``credit_race`` (formatter release swept from before to after the block's, both orders, in mid-traffic):
       fails on the design before the change (32 credits granted, 27 words received), passes on it
   * - S5
     - After word 100 of a load of set 1, ``core_rst_n`` alone is pulsed. The ingest goes on with the same packet,
       so words after the reset would be written and the last one would mark the set loaded with mixed taps. The
       same would hold for a load that was being dropped because its set was in use.
     - serious
     - Already handled: a core reset cuts the load in progress, and a segment that continues no load in progress
       is ignored, so the set stays unloaded. The specification now states it, with the cycle by which a core
       reset must end for a first segment's load to start.
     - ``reset_load`` (resets within a load and a dropped load, each reset edge before, at and after a segment's
       fourth tap word, then triggers)

Findings from the first full pass
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - The macros' signal pins are 24 nm M4 squares on one long edge inside a full M4 obstruction. Rotated 90
       degrees, that edge runs along M4's preferred direction, so every access lies in the obstruction and the
       router left about 1,600 markers there (run r03). A wrong-way M4 stub to each pin breaks the kit's
       right-way and rectangle rules.
     - serious
     - Every macro stands upright with its pins facing a logic column. The outline keeps its area and the 52%
       starting utilization, and becomes about 510 x 168 um (3:1), so the aspect of about 5:1 is not met; at 5:1
       the same macros would need about 840 x 168 um at 32%. Banks face the centre column and the tap columns
       face the filter between them.
     - run r04: the router's markers fell from about 4,900 to 7 at the placed-and-routed trial, then to the
       count in the run table
   * - R14
     - Chains stitched by location before the clock tree exists put neighbours on different leaves, so most
       hops need delay at the fast corner, and shift hold took about 19,000 delay cells: 17.3% of cell area
       against 8% (run r03).
     - serious
     - After the tree, a stage puts each chain in order along the tree (flops of one leaf together, hops from a
       later leaf to an earlier one), ends every chain on a flop that reset sets, and then repairs hold in both
       modes on the ends that miss alone.
     - hold-cell share script: 1.37% in run r05

Review of the credit handshake
------------------------------

The change for S4 and the settled tap-load rules were reviewed again against the requirements. These rows are
its findings, all on the specification's wording. The RTL's handshake was found to take a credit at exactly the
edges at which the port shows ``out_credit_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A formatter whose ``out_credit`` register holds 1 through its reset, and which releases 3 cycles after the
       block, has 3 credits taken that its own count never saw. Its 255 grants after release wrap the block's
       8-bit count.
     - serious
     - The formatter keeps ``out_credit`` low while its receive side is in reset.
     - ``credit_race`` (the formatter model holds ``out_credit`` low in reset; the run checks credits taken against
       credits granted)
   * - C2
     - A formatter that registers ``out_credit_ready`` learns of each take one or two edges late. Offering while
       its count is below 255, it has two more credits taken and the block's count wraps.
     - moderate
     - The bound of 255 covers credits taken and not used together with an offer not yet seen taken.
     - specification only; the bench's formatter keeps within the bound
   * - C3
     - If the formatter's reset synchronizer is four or more cycles slower than the block's, its reset can take
       effect after the block's has ended, and a credit offered between is counted by the block alone.
     - minor
     - The formatter's reset must take effect before the block's ends, which a synchronizer of up to three
       stages does with the four-cycle minimum pulse.
     - specification only (integration notes)
   * - C4
     - ``out_valid`` can rise at the edge at which ``out_credit_ready`` falls, since the send was decided before
       the reset took effect, so a check that ``out_valid`` implies ``out_credit_ready`` fails.
     - minor
     - The specification gives that word as the last one sent and the count as zero from the next edge.
     - ``credit_race`` and ``reset_out``
   * - C5
     - The text left open whether a core reset that ends just before the core sees a first segment's tap h_3
       cuts the segment, whether a load is dropped by its header or its tap h_3, and the dropped-loads count
       after reset.
     - minor
     - Settled: the reset's last cycle must be j + 4 or earlier; a load's start is its tap h_3; the count is
       0 after ``core_rst_n``.
     - ``reset_load`` and ``load_cut``

Review of the history array and its scan paths
----------------------------------------------

Release 1.1 changed the history array's structure and the scan architecture (record r12 gives the reason). The
changed RTL, flow and plan were reviewed against the requirements and the plan by a review that had no part in
the change, before the layout of release 1.1 was built. These rows are its findings. The RTL was found to keep
the array's function at ``head`` and ``tail`` for any sequence of shifts, resets and ``scan_en``, and each chain's
polarity to follow the bench's rule of one inversion a register.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The mending of a hop that misses hold moved the capturing register to the launching register's clock net
       without looking at that net's gate. For the 16 hops from the sample register, whose gate opens on
       ``visit_stage[2]``, a tail register would load four cycles early.
     - serious
     - Only registers and gates of the history array, which all open on ``shift``, trade clock nets.
     - sign-off ``equiv`` and ``rtl`` on the final layout (run r14)
   * - H2
     - A hop whose registers hang on one leaf, or at the boundary between two leaves of a split column, cannot be
       mended by moving a register, and the flow left such misses to fail at sign-off.
     - serious
     - The 240 hops between two gates go through lockup latches on the launching register's clock, which hold
       by half a period. At the tree and after routing, hops within a column under 7.5 ps of hold are mended by
       sizing the two leaves' buffers, and where that runs out by a larger launching register (release 1.2);
       the last stages repeat this on the sign-off's extraction to 8 ps. A miss that stays is not hidden.
     - the tree and route stages' reports, the last stages' reports and the sign-off's hold in both modes at
       SS, TT and FF (run r14; release 1.2, runs r21 and r22)
   * - H3
     - A hop within a column holds by about 5 ps at the fast corner, the history's inputs are left out of every
       repair of hold, setup repair could swap a history register to SLVT, and the flow looks at FF and
       placement estimates only.
     - serious
     - The sign-off times every hop in both modes at all three corners with its own extraction; the route stage
       mends to a margin on extracted wires. Since release 1.2 the history registers are RVT flops, and the
       repairs may choose no other flop for them (LVT in r14, RVT in r22).
     - sign-off ``slack``; ``make history-hops`` on the final layout (runs r14 and r22)
   * - H4
     - The floorplan counted the history's plain flops at their scan twins' area, about 1,120 um2 too much, so
       the starting utilization would fall to about 50.7%.
     - serious
     - The floorplan counts the registers of the shift paths at their own area.
     - ``check-floorplan`` and the own starting-utilization check: 52.00% (run r14)
   * - H5
     - The leaf clusters of 64 registers within 80 um apply to every tree, and the 240 gates add loads to the
       ungated tree; skew, insertion and clock slew could move.
     - moderate
     - Kept, and measured: skew and insertion in each domain and at the crossing registers.
     - the own clock-tree check and the sign-off's ``clocks`` and ``electrical`` (run r14)
   * - H6
     - The clock power saved is not shown: 240 gates put about 0.4 pF on the ungated tree, and the registers'
       clock pins are the same as before.
     - moderate
     - The power on the workload is compared with release 1.0's, by unit and class.
     - ``make breakdown`` on runs r12 and r14
   * - H7
     - The mending ignores its effect on other paths, slew and skew, and re-times the whole array for each try.
     - moderate
     - A leaf's size stays only if the block's worst setup and hold stay; the tree's reports follow the
       mending; the stage's time is recorded.
     - the clock-tree stage and route stage reports (run r14)
   * - H8
     - The chain order file listed the history's plain registers as scan flops, and the integration notes said
       that every element of a chain is a scan flop.
     - moderate
     - The file lists them as ``path`` and their latches as ``lockup``; the integration notes say that they have
       no scan input and how they behave in a capture cycle.
     - ``check-floorplan`` and the own chain check, which trace every chain through them
   * - H9
     - The locked scan bench checks each chain's length and polarity in shift alone: not a capture cycle, not the
       gates' enables, not the order within a path.
     - moderate
     - Not fixed in release 1.1. After it, the own check ``own-scan-order`` reads every listed register in place
       after loads that carry each position in binary, then runs two capture cycles with ``visit_stage[6]`` loaded
       0 and 1 and unloads them: each history register must take its predecessor or hold as its gate's enable
       says, and all 240 gates must share that enable. It runs at zero delay and sets the macros' read data
       before each capture, so the macros' own reads and writes in a capture cycle stay unchecked.
     - ``make own-scan-order`` on the final layout of run r17 (record r18); its fault ``scan_order_flops_swapped``
       in the release run r19
   * - H10
     - The plan's figures named no run, left out the 16 hops from the sample register and the hops that cannot
       be mended, and its clock-tree section omitted the 240 gates; this table had no rows for the change.
     - minor
     - The plan's Budgets and Clock trees sections and this table.
     - reading of the plan against run r14
   * - H11
     - Units, integration notes, README and a flow comment still described the array as before.
     - minor
     - Rewritten from run r14.
     - reading of the documents

Review of release 1.2
---------------------

Release 1.2 changed the history's registers to RVT flops and the flow's mending of its hops, and added two last
layout stages that repair hold on the sign-off's extraction (records r20 and r21). The RTL and the clock tree's
structure (gates, leaves, latches) were not changed. The plan was reviewed against the requirements by a review
that had no part in the change and read the requirements and the plan alone. These rows are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The shift session of the last stages may size leaves and registers again after the func session, and
       nothing in the flow times func after it, so a change for shift could undo func.
     - serious
     - The hops are the same paths in both modes, so the shift session finds none left to mend (its report
       gives 0 changes); the sign-off times both modes at SS, TT and FF on the final layout after both sessions.
     - the last stages' reports and the sign-off's ``slack`` (runs r21, r23)
   * - V2
     - The last stages read an extraction that a sign-off run made, so a fresh build could pick up a stale file
       or fail to rebuild the layout.
     - serious
     - The extraction is a rule of the Makefile on the finished layout of the same build, remade whenever that
       layout changes; a build starts with an empty folder.
     - a fresh clone of the release commit rebuilt the same routed DEF (run r24)
   * - V3
     - The plan gave 4.8 ps in LVT plus about 4 ps from RVT, which cannot make hops of 10 to 12 ps.
     - minor
     - The RVT hold time is also up to 2 ps shorter on the sign-off's extraction; the plan gives the measured
       spread of the hops.
     - ``scripts/hold_paths.py`` histogram (run r21, trial t21e)
   * - V4
     - A larger launching register may not be slower, and a hop that no step mends has no planned outcome.
     - serious
     - By the kit's Liberty at FF the RVT ``DFFHQNx2`` is 5 ps slower from clock to output than ``x1``, and a size
       stays only where the hops' sum of shortfalls falls. A hop that no step mends is reported and fails the
       sign-off's hold goal; it is not padded.
     - the tree, route and last stages' reports (runs r21, r23)
   * - V5
     - Nothing keeps the history's registers RVT, and the setup of the paths out of the head and into the tails
       at SS has no budget.
     - minor
     - After the scan stage the repairs may choose only RVT plain flops; the Budgets table gives the two paths.
     - count of the history's cells by master and the sign-off's setup at SS (run r23)
   * - V6
     - The hold goal of 6 ps was not in the plan, and it was not said what measures it.
     - minor
     - The plan's Budgets table gives it once; the sign-off's ``goals`` check measures ``hold_slack_ns`` over both
       modes and the three corners.
     - sign-off ``goals`` (run r23)
   * - V7
     - Repairing other ends to 8 ps could spend the hold-cell budget near the macros.
     - minor
     - The last stages add a handful of cells; the share is counted with every stage.
     - own hold-cell share (run r23)
   * - V8
     - A chip team that times the block flat could pad the history's hops, and the abstract views cannot show
       their margins.
     - note
     - The integration notes give the hops' margins at each corner and ask that no hold cell be put on them.
     - reading of the integration notes

Review of release 1.3
---------------------

Release 1.3 makes the requantizer round half to even by an ECO on release 1.2's routed layout, with one new
register (``low_byte_zero``) and 54 cells of logic. The RTL patch, the ECO script, the ECO's sign-off
configuration and the trial layout t2 (run r26) were reviewed against the requirements, the specification and the
ECO's plan by a review that had no part in the change. The cone's gate equations were evaluated from t2's netlist
against the specification's formula: ``low_byte_zero``'s input over every operand and scale low byte with both
selects (131,072 patterns), ``quotient[0]``'s input over every value of ``product_low[16:8]``,
``product_high[8:0]`` and the flag (524,288 patterns), and the saturated level over 39,458 sums and scales with
10,030 ties. None differed, and release 1.2's netlist matched rounding half up on the same sums. That evaluation
was a script outside the repository. These rows are the review's findings, with the fixes that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Ties of both signs at S_c = 0x8000: sums 3, 5, -1, -3 and -5 (1.5, 2.5, -0.5, -1.5 and -2.5 steps) must
       give 2, 2, 0, -2 and -2, where release 1.2 gives 2, 3, 0, -1 and -2. Ties at other scales: sum 6 at 0xC000
       (4.5 steps, to 4) and sum -640 at the reset scale 0x0100 (-2.5 steps, to -2).
     - none
     - none needed. A tie clears bit 0 of ``rounded[39:16]``, which is the odd upper neighbour on both signs.
     - bench run ``+test=random,ties`` (416 to 492 ties of each sign and neighbour); the fault
       ``requantizer_even_negative_only``
   * - E2
     - Ties at the saturation edges: +126.5 must give 126, +127.5 127 after saturation, -127.5 -128 and -128.5
       -128. The filter's sums lie in [-8388480, 8388608], so neither the 32-bit product registers nor the 24-bit
       quotient wraps.
     - none
     - none needed. The tie test reads only bits 15:0 of the sum, which no wrap changes, and saturation follows
       the quotient as before.
     - run r25's model; bench run ``+test=random,ties`` (64 ties at each edge); the fault
       ``requantizer_tie_after_saturation``
   * - E3
     - The operand taps take the OAI22 that reads ``sum_i[k]`` and ``sum_q[k]``, and the script does not check
       its output's polarity. The scale and product taps assume that every register keeps the RTL's polarity.
     - none
     - none needed. The OAI22 reads the registers' inverted outputs, so its output is the true operand bit.
     - the project's equivalence check and the sign-off's ``equiv`` and ``rtl`` on the ECO's layout (runs r26,
       r27)
   * - E4
     - Chain 8 grows from 1,615 registers to 1,616. Every register inverts, so ``scan_out[8]`` now returns its
       input uninverted where release 1.2's returned it inverted, and patterns made for release 1.2 fail on
       chain 8. ``eco-scan-chains`` passed on any difference in the order file.
     - minor
     - The ECO's plan and the integration notes give chain 8's length and polarity and say that its patterns must
       be made again. ``eco-scan-chains`` now passes only on the new register's line and its chain's length.
     - ``eco-scan-chains`` (failed on a bad order file, run r26); own scan shift and scan order checks on the
       ECO's layout (run r27)
   * - E5
     - Hold of the new ends against the 6 ps goal, on the sign-off's extraction at FF (SS): ``half_q[13]`` scan
       input 20.1 ps (45.7 ps), ``low_byte_zero`` data 32.9 ps (84.3 ps) and scan input 42.5 ps (95.5 ps),
       ``quotient[0]`` data 52.8 ps (118.4 ps). The design's worst hold stays 8.0 ps, on the history's hops.
     - none
     - none needed
     - the ECO report and the sign-off's ``slack`` (runs r26, r27)
   * - E6
     - The taps load the operand select, the scale registers and the product registers, which the plan did not
       count. The path from ``scale[10]`` to ``product_high[31]`` falls from 85.3 to 82.2 ps and becomes the
       design's worst (83.4 ps in release 1.2).
     - minor
     - The plan and record r26 give the cost.
     - the sign-off's ``slack`` (runs r26, r27)
   * - E7
     - The new register is a 21st sink on the requantizer's clock leaf, whose wire is routed again. The clock
       reaches its sinks 1.0 ps later at FF and 1.8 ps later at SS. The frozen check of the clock tree compares
       cells, places and sinks, not wires.
     - none
     - none needed. The shift is within the margins of E5 and E6.
     - the sign-off's ``slack`` and ``clocks`` (runs r26, r27)
   * - E8
     - A scale table loaded during a capture waits for its trailer, and the flag must come from the same operand
       and scale as the products beside it. ``sum_q`` takes the next sum at the edge that loads the products, so
       the low byte cannot be formed a cycle later, and one register is needed.
     - none
     - none needed. ``low_byte_zero`` loads at the same edge as the products, from the same registers, behind the
       same clock gate.
     - bench run ``+test=random,ties`` (a scale table loaded during a capture, 968 ties after it)
   * - E9
     - The frozen check counts no fill cell, so goals of 204 cells added and 70 removed, derived with fill
       counted, left room for 148 unplanned cells, and the exception ``FILLER_*`` named every fill cell.
     - minor
     - Goals of 64 cells added and none removed, and no exception for fill.
     - the sign-off's ``frozen`` and ``goals`` (runs r26, r27)
   * - E10
     - The bench of t2's sign-off run was compiled before the last change to the testbench patch and ran without
       the run of ties, and the run of ties had not been seen to fail on a bad RTL.
     - minor
     - The sign-off of the ECO runs the patched bench, made by make alone. Five planted bugs of the new logic are
       release faults of the ECO's configuration, and the patched bench fails on each.
     - the ECO's sign-off and release run (run r27)
   * - E11
     - Equivalence of the ECO's netlist with the patched RTL as synthesized, which keeps ``low_byte_zero`` under
       the same name and has no ``product_low[7:0]``.
     - none
     - none needed
     - the project's equivalence check and the sign-off's ``equiv`` (runs r26, r27)
   * - E12
     - A chip team would expect an ECO of cells alone, but it adds a register and changes chain 8, and the README
       and integration notes named release 1.2 only.
     - minor
     - The README and the integration notes name release 1.3, its hand-off views and its run, and state the new
       register, the rounding rule and E4's change.
     - reading of the README and the integration notes

Review of release 1.4
---------------------

Release 1.4 aligns ``core_clk`` and ``ing_clk`` at the crossing registers, adds spare cells and takes rounding
half to even into the RTL, and a review that had no part in the change worked these cases through the plan, the
layout of trial t30f (run r30) and that layout's sign-off extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Crossing pairs on trial t30f's extraction. At SS ``u_trigger.cap_start`` (``core_clk``, 285.2 ps) against
       ``u_ing_to_core.core_in_reset_ing`` (``ing_clk``, 262.0 ps) give 23.1 ps, at TT the same pair gives
       18.2 ps, and at FF ``cap_start`` (190.8 ps) against ``u_ing_to_core.item_index[5]`` (174.0 ps) gives
       16.8 ps. The ``core_clk`` side spreads 31.3, 26.8 and 25.0 ps and the ``ing_clk`` side 10.3, 7.2 and
       7.5 ps, so no shift of one side can bring SS below half their sum, 20.8 ps. The stage after routing read
       17.1 ps at SS on its own extraction, 6.0 ps less than the sign-off's, and measures no TT.
     - none
     - none needed. One pad at ``ing_clk``'s root met the stage's 20 ps, so its delay of early leaves did not
       run, and 6.9 ps of the 30 ps remain at SS. The late end is ``cap_start`` on the trunk buffer of
       ``u_trigger``'s gate, which no delay of early registers moves, so the bound rests on the own check.
     - own check ``own-clock-tree`` on the sign-off's extraction at SS, TT and FF (goal 30 ps), trial t30f; the
       skew stage's report
   * - F2
     - The flow and the own check search the netlist alike and both find 171 crossing registers of each clock on
       the final layout. While ``ing_clk``'s root is padded at the clock tree, though, the macros' clock pins are
       off the tree, so no macro counts as ``core_clk``'s and the flow's set held 171 ``core_clk`` registers but
       82 ``ing_clk`` ones (first report of ``cts.rpt``). The registers that launch only into the tap macros
       were left out of that step.
     - minor
     - The tree pads ``ing_clk``'s root once the macros are back on the tree, so that the step uses the plan's
       set (trial t30i).
     - run r30 (t30i, t30j); the clock tree stage's report prints both counts
   * - F3
     - The plan has ``core_clk``'s pin drive one buffer, as ``ing_clk``'s does. The port net also drives the
       first clock buffers of ring banks 6 and 7 (``macro_clock_delay9113``, ``macro_clock_delay9125``), which
       took it as the nearest free net of the tree, so the pin carries 3.44 fF against 1.19 fF. The driving
       cell's delay that the latency leaves out is 6.6 ps on ``core_clk`` and 2.0 ps on ``ing_clk`` at SS, and
       counted from the pins the SS pair of F1 is 27.7 ps.
     - minor
     - The macros' branches leave the port net out of the free nets, so the pin drives the port buffer alone
       (trial t30j).
     - run r30 (t30j) and run r31; ``own-clock-tree`` prints each port's driving-cell delay
   * - F4
     - Setup at SS after the alignment moved hold onto paths from ``ing_clk``. Into the tap macros' inputs the
       worst of 542 paths has 174.1 ps and into ``core_clk`` registers 186.1 ps. The block's worst path,
       103.3 ps, runs from ``u_ing_to_core.item_index[0]`` to the enable of ``u_trigger.u_capture_gate`` through
       122 ps of hold cells. Hold in shift at FF is 10.4 ps into the macros and 11.7 ps into ``core_clk``
       registers.
     - none
     - none needed. Every path from ``ing_clk`` keeps more than the plan's 70 ps.
     - the sign-off's ``slack`` in both modes at SS, TT and FF, trial t30f
   * - F5
     - Reach from the requantizer and the overwrite guard. The full cluster ``spare_fir_7`` lies 22.0 um from the
       requantizer's centre and ``spare_fir_10`` 35.5 um, ``guard_abort`` lies 18.0 um from ``spare_centre_4``
       and ``guard_armed`` 15.5 um from ``spare_centre_5``, and setup at SS into ``low_byte_zero`` and
       ``guard_abort`` is 182.9 and 204.4 ps, enough for three gates and the detour. The spare register is
       clocked from the ungated tree, 20.4 ps ahead of the requantizer's leaf at SS, and loads in every cycle. A
       register that must load with the products behind ``u_pipe_gate``, as ``low_byte_zero`` does, needs a
       select on that gate's enable (AO22x1 and INVx1), and one like ``guard_abort`` a gate for its synchronous
       reset, so three gates and a register take five or six gates. A full kit has 16 gates but one AO22, so a
       fix whose own logic holds a select takes two clusters.
     - minor
     - The plan states that a spare register runs on the ungated clock, and that a register of a gated unit
       takes its enable select and its reset from spare gates, counted in the fix (plan, section "Spare cells").
     - the plan; a metal-only change's own sign-off
   * - F6
     - Loads of each tie cell in the layout. The 44 TIEHI of full kits drive 6 inputs each and the 12 of light
       kits 2. The 90 TIELO drive 8 to 10, 22 of them 10. Their 1,108 loads are exactly the spares' inputs.
     - none
     - none needed. The plan's bound of 10 holds and no tie reaches a cell outside the spares.
     - own check ``own-spare-cells`` (fails above 10 loads) and its fault ``spare_register_moved_and_retied``
   * - F7
     - A metal-only change that uses one spare NAND2xp5 and one spare register. No cell is added, moved or
       resized, fill and tie cells keep their places, and the register is already a sink of its leaf, so
       ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` stay unchanged. The project's own
       checks do not pass it. ``own-spare-cells`` fails on every spare whose input leaves its tie or whose output
       drives a net, the hand-off rule then deletes ``honfleur_drb_spare_cells.tsv`` and stops,
       ``own-scan-balance`` fails on a spare register whose scan input leaves its tie, and the fault
       ``spare_register_moved_and_retied`` expects ``untied 1``, which the change's own inputs raise.
     - moderate
     - The change lists the spares that it uses in a file given as ``OWN_SPARES_USED``. The spare cell check
       then holds those to cell and place alone, the scan balance check lets them into a chain, and the
       hand-off list marks them used. The fault's text stays that of an unused spare.
     - ``own-spare-cells`` with a used list (passes with a listed spare, fails on a name that is no spare),
       run r31
   * - F8
     - The locked scan bench and ``own-scan-order`` read the chain order file alone, and the 34 spare registers
       are in no chain, so both hold with the spares in and the chains keep 1,615 and 1,616 flops. A change that
       uses a spare register may, by the plan, leave it outside the chains, which breaks the specification's full
       scan. Joined in metal, the SDFHx1 adds one inversion, so its chain grows by one and its output's polarity
       turns, as chain 8's did in release 1.3 (E4).
     - moderate
     - A spare register that a change uses always joins the nearest chain of its domain, and the change gives
       that chain's length and polarity in the order file and the integration notes (plan, section "Spare
       cells").
     - locked scan bench (``own-scan-shift``) and ``own-scan-order`` on the change's layout, once the order file
       lists the register
   * - F9
     - Equivalence of a netlist that holds 34 unread spare registers and 448 spare gates with the synthesized
       netlist, which holds none. Trial t30f ran ``structure`` (passed with no entry for the spares),
       ``crossings`` and ``placement``, but not ``equiv`` or ``rtl``, and no equivalence run of this layout exists.
       The plan's statement that every sign-off check passes with the spares in rests on no run.
     - minor
     - none needed beyond the whole sign-off of release 1.4, which runs ``equiv`` and ``rtl`` on the layout
       with the spares.
     - the sign-off's ``equiv`` and ``rtl``, run r31
   * - F10
     - The spare budget recomputed. The full kit as listed is 22 cells, not 23. Its 1.895 um2, the light kit's
       1.050 um2, the 628 cells and 54.3 um2 agree with the spare stage's log, and the kit's Liberty at TT gives
       0.446 uW of leakage. The share is 0.47% of the layout's 11,616 um2 of standard cells, not 0.49% of
       11,060. Starting utilization is 52.06% with the spares. The hold-cell share counts the 34 spare HB1xp67
       once, as delay cells, and stays 0.84%.
     - minor
     - The kit table gives 22 cells, and the share names the run that it was read from (run r31).
     - reading of the plan against the spare stage's log and the final report
   * - F11
     - The 30 ``core_clk`` spare registers hang on the port's net across the strip, so the tree builder gave
       them 16 leaf buffers (BUFx8, SLVT) that drive spare registers alone, and ``ing_clk`` and ``out_clk`` one
       each. These 18 buffers and their 608 um of wire (75 fF at TT) switch in every cycle and are counted in
       neither the spares' area nor their power. They leak about 0.91 uW at TT, twice the spares' 0.45 uW, and
       the ``core_clk`` nets alone take about 40 uW at 0.7 V and 1.125 GHz.
     - minor
     - The plan's area and leakage table counts the spare registers' clock buffers and their switching power.
     - the plan; the sign-off's ``power`` on the workload counts them, run r31
   * - F12
     - The requantizer's RTL against the specification's rule. ``low_byte_zero`` flags operand[7:0] times
       scale[7:0] as zero modulo 256, which is ``product_low[7:0]`` and ``rounded[7:0]``, so the tie term is
       ``rounded[15:0]`` = 0, exactly a remainder of 32768. Bit 0 of ``rounded[39:16]`` is cleared only then,
       which gives r - 1 for an odd r and r for an even one. The interface text and its list of releases agree.
     - none
     - none needed
     - bench run ``+test=ties`` on the RTL; the sign-off's ``rtl`` (not yet run on this layout)

Review of release 1.5
---------------------

Release 1.5 clips the requantizer's level to [-127, 127] by a metal-only ECO on release 1.4's routed layout, with
six spare gates of cluster ``spare_fir_10`` (Release 1.5: symmetric clip). A review that had no part in the change
read the interface specification (section "Capture"), the plan (section "Spare cells"), the ECO's plan, the RTL
patch, the ECO script, its make rules and sign-off configuration. It also read the routed ECO layout against
release 1.4's (DEF, netlist, ECO report, list of spares used, layer compare) and a partial sign-off of the ECO's
layout (groups logic, timing, layout and decks, verdict PARTIAL). The cases below were evaluated as well as read.
The patched requantizer was simulated with every 24-bit quotient forced (16,777,216 values), and over 202,674 sums
and scales that take in the named cases and ties, against the specification's formula. The level cone from the
``quotient`` registers to the data inputs of ``res_data[31:24]`` was taken from three netlists (release 1.4's
routed one, the ECO's routed one and the patched RTL as synthesized) and evaluated over every quotient, with gate
functions read from the kit's Liberty. The six spares as wired were evaluated alone over all 256 levels, and the
two DEFs' NETS sections were compared net by net. That evaluation was a set of scripts outside the repository. The
netlist and RTL evaluations were each seen to fail on a bad input. Release 1.4's netlist judged against the new
clip gives 8,388,481 differences, and the NAND4's input A moved from bit 7 to bit 6 gives 1 of 256. Each of the
five planted clip bugs gives differences in the forced-quotient simulation: a short detection 127, the fix-up that
ignores bit 7 1, the high rail at 0x7E 8,388,480, the low rail left at 0x80 8,388,481, and the clip of saturated
quotients only 1. The bench was not run by this review. The partial run did not take in the bench, gate-level
simulation, goals or faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Quotients -128, -129, -2^23, -2^23 + 1 and -127 must leave as 0x81, and +127 and +128 as 0x7F. In the
       patched RTL, -128 (sum -256 at 0x8000, and -32768 at 0x0100) is caught by the new term of ``below``
       (bits 22:7 set, bits 6:0 clear) and gives 0x81. -129, -2^23 (operand -2^24 at 0x8000) and -2^23 + 1
       give 0x81, -127 passes through as 0x81, and +127 and +128 give 0x7F. Release 1.4's RTL gives 0x80 for
       the first four. The ECO's routed netlist gives the same levels. -2^23 and -2^23 + 1 are reachable at
       the requantizer's 25-bit operand but not from the filter's sums (at most -8,388,352 at 0xFFFF), so the
       bench cannot drive them.
     - none
     - none needed
     - bench run ``+test=clips`` (-127, -128, -129 and below -2^21, +127, +128; not run in the partial run);
       the sign-off's ``equiv`` and ``rtl`` (partial run, passed)
   * - G2
     - The six spares as wired in the ECO's netlist, over all 256 levels: AOI211 (A1 and A2 on bit 1, B on
       bit 2, C on bit 3), NOR2 (bits 4, 5), INV (bit 6), NAND4 (bit 7 and the three lows), INV (bit 0) and
       NAND2 onto ``res_data[24]``. Exactly 0x80 becomes 0x81, and no other level changes. The tapped nets are
       the data inputs of ``res_data[31:24]`` in release 1.4, each with its driver and register alone. Bit 2's
       is the output of hold buffer ``hold10981``, so the AOI211 reads it after that buffer. Evaluated from the
       ``quotient`` registers over every quotient, release 1.4's routed netlist saturates to [-128, 127] and
       the ECO's to [-127, 127] with no difference, so bit k on ``res_data[24 + k]`` is bit k of the level.
       The registers keep the RTL's polarity, since ``res_data[16 + k]`` loads ``res_data[24 + k]``'s QN
       through one inverter, as ``res_data <= {level, res_data[31:8]}`` requires.
     - none
     - none needed
     - the sign-off's ``equiv`` (partial run: 26,328 of 26,328 registers proved against the patched RTL as
       synthesized)
   * - G3
     - Ties that round to -128 must leave as -127, and +127.5 as +127. At 0x8000, sums -255 (-127.5) and -257
       (-128.5) round to -128 and give 0x81, and 255 (+127.5) rounds to +128 and gives 0x7F. The same ties at
       0x0100 (sums -32640, -32896, 32640) and -127.5 at 0xC000 (sum -170) agree. Ties at -126.5 and +126.5
       give 0x82 and 0x7E, and -129.5 gives 0x81. The rounding stage is untouched, so the tie is settled in the
       ``quotient`` register and the clip sees exactly -128.
     - none
     - none needed
     - bench run ``+test=clips`` (ties at -127.5, -128.5 and +127.5; not run in the partial run)
   * - G4
     - Spare inputs taken off shared ties. Four tie nets lose inputs. ``spare_fir_10_low0`` goes from 9 loads
       to 5 (NOR2 A and B, both INV inputs), ``spare_fir_10_low1`` from 9 to 5 (all four AOI211 inputs),
       ``spare_fir_10_high0`` from 6 to 4 (both NAND2 inputs) and ``spare_fir_10_high1`` from 6 to 2 (all four
       NAND4 inputs). ``spare_fir_10_low2`` is unchanged. The inputs that stay are the BUF, HB1, OR3, AO22 and
       AOI22 on the low ties and the AND2 and second NAND2 on the high ties, each at its non-controlling
       value. Every input of the six used spares left its tie, so no used gate is forced by a tie.
     - none
     - none needed
     - the sign-off's ``equiv`` and ``structure`` (partial run, passed); own check ``own-spare-cells`` with the
       list of used spares, not run on the ECO's layout
   * - G5
     - Timing of the changed cone on the partial run's extraction, against release 1.4 (run r31). Each level
       net grows from 0.3 to 2.1 um of wire to 12 to 20 um, driven by the same OAI21xp33 or INVxp33, and the
       new net into ``res_data[24]`` is 17 um. Hold at FF rises from 8.6 to 24.4 ps on ``res_data[31:24]`` to
       25.0 to 42.2 ps (``res_data[24]`` 17.8 to 37.0 ps), against the 6 ps goal. Setup at SS on
       ``res_data[31:25]`` was 529.4 to 710.7 ps and is now 479.6 to 668.7 ps, and on ``res_data[24]`` it
       falls from 546.2 to 392.0 ps (figures of ``make eco-cone-timing`` on each layout's sign-off extraction,
       record r35). The block's worst figures stay release 1.4's: setup 73.8 ps and hold 7.94 ps. The ECO
       report's own extraction reads up to 19 ps below the sign-off's on these ends (``res_data[24]`` setup
       373.1 against 392.0 ps).
     - none
     - none needed for timing. The ECO's plan stated the level bits' setup as over 500 ps, which is release
       1.4's figure; it now gives the figures after the change (see G11).
     - the sign-off's ``slack`` at SS, TT and FF in both modes (partial run, passed); the ECO report
   * - G6
     - The frozen check's view and the NETS sections of the two DEFs. COMPONENTS, PINS and SPECIALNETS are
       identical. 12 nets differ (the 8 level nets, 4 tie nets) and 6 are added, 18 in all, and no neighbour
       was touched. Their new wiring uses M2 to M5 with V1 to V4, and M1 only as the bottom of VIA12s on cell
       pins. The partial run gives ``nets_rerouted`` 18 and ``cells_added``, ``cells_removed``,
       ``cells_moved`` and ``cells_resized`` 0, within the goals of 27 and 0, and ``frozen`` passes all 17
       items (ports, placement, base layers, clock tree, pins, pin order, outline, V5 to V9 and Pad). The
       estimate of 18 nets was exact. The goal's allowance of 9 neighbours is a judgement, and neighbours
       moved on M2 to M5 would change no further mask.
     - none
     - none needed
     - the sign-off's ``frozen`` (partial run, passed); its ``goals`` (not run in the partial run)
   * - G7
     - The layer compare of the two GDS files finds shapes changed on M2, V1, V2, M3, V3, M4, V4 and M5, eight
       masks, and none from V5 up. M1 holds 6 shapes more than before (1,603,916 to 1,603,922), but their XOR
       with release 1.4's M1 is empty, so the M1 mask is unchanged, as are V0 and the base layers. The compare
       was seen to fail on an M6 rectangle added to a copy of the start GDS, and to pass and list a moved M2
       shape.
     - none
     - none needed. The ECO's plan's "M1 and V0 keep their shapes" holds for the mask, not for the shape count.
     - ``make eco-layer-diff`` and ``make check-layer-diff``
   * - G8
     - The sign-off's DRC deck ran on 180 of the die's 900 windows. Window 76 (x 425.5 to 436.6 um,
       y 75.1 to 101.9 um) takes in the result register and the level drivers, but no window covers the spare
       cluster (x 436.8 to 439.5 um, y about 86 to 87 um), where most of the new vias land. The router's own check
       gives 0 markers, and the sign-off's ``routing`` gives 0 violations, 0 shorts and 0 opens on the whole
       layout.
     - minor
     - The deck must run on the windows that hold the change (another draw, or the full sign-off's, checked to
       include them), and the run record says which windows were checked.
     - the sign-off's ``drc`` and ``routing`` (partial run, passed, without the cluster's windows); the deck
       has not run on the cluster, an open item of the README
   * - G9
     - Equivalence with the resynthesized RTL. ``equiv`` proves 26,328 of 26,328 registers, 69 outputs and 980
       macro inputs against the patched RTL as synthesized. That netlist was checked to be the patched RTL by
       evaluating its level cone over every quotient, which saturates to [-127, 127]. ``rtl`` passes with 679
       compare points resting on 64 random runs. They are the same 679 registers as release 1.4's run r31
       (multiplier products and trees, ring read data), and none lies in the clip's cone.
     - none
     - none needed
     - the sign-off's ``equiv`` and ``rtl`` (partial run, passed)
   * - G10
     - Scan unchanged. ``make eco-scan-chains`` compares the two chain order files, but the ECO's make rule
       copies release 1.4's file into the ECO's folder before the compare, so that compare cannot fail. The
       pin compare of the two DEFs finds 0 of 42,776 scan pins (scan input, scan enable, clock and output of
       every scan flop, and every pin of a lockup latch) changed, and was seen to fail on a swapped scan input.
       The NETS compare of G6 finds no scan, clock or clock-gate net among the 18, so chains, order and
       polarity are release 1.4's (1,615 and 1,616 flops).
     - minor
     - ``eco-scan-chains`` traces the chains in the ECO's DEF against the order file, or the ECO's own checks
       run ``own-scan-shift`` and ``own-scan-order`` on its layout. The ECO's plan says that the order file is
       copied.
     - ``make eco-scan-chains`` and ``make check-scan-pins``; ``own-scan-shift`` and ``own-scan-order`` on the
       ECO's layout in ``make eco-own-checks`` (run r36)
   * - G11
     - The ECO's plan cites run r35 for 18 nets rerouted, the layer compare and the timing of the changed cone,
       but runs/ holds no record r35. Its timing section gives release 1.4's setup figure (over 500 ps) as the
       level bits' and leaves the measured figures to that record.
     - minor
     - A record r35 that names the ECO's runs, with G5's and G6's figures before and after, the layer compare
       and the checks not run. The ECO's plan gives the measured setup and hold of the cone.
     - record r35 and the ECO's plan, section "Timing"
   * - G12
     - Dependence on bit 7 and on other levels. Bits 7:1 reading 1000000 occur only at 0x80 and 0x81, and the
       NAND4 reads bit 7 itself, so 0x00 and 0x01 are left alone. Over every quotient, the RTL and both routed
       netlists differ from release 1.4 only where release 1.4 gives 0x80. The high rail (``above``, 0x7F) is
       unchanged. The planted bug that ignores bit 7 differs from the rule only at quotient 0 (level 0x01 for
       0x00), and the one that catches only saturated quotients differs only at -128. The bench must therefore
       meet quotient 0 and exactly -128 to catch them.
     - none
     - none needed
     - bench run ``+test=clips`` and the ECO's five release faults (not run in the partial run, nor by this
       review)
   * - G13
     - The partial run left out the bench on RTL and netlists, gate-level simulation, coverage, mutants, goals,
       faults and the record, so the patched bench's run ``+test=clips``, its model's clip and the five planted
       bugs have no sign-off result on release 1.5 yet.
     - minor
     - The ECO's whole sign-off, with ``--release`` for its faults, before the release is recorded.
     - the ECO's whole sign-off in ``make signoff`` (run r36) and its release run

Review of the 1.25 GHz grade (release 1.6)
------------------------------------------

Release 1.6 adds a grade with ``core_clk`` at 800 ps on the same layout, and a review that had no part in its plan
worked these cases through the requirements, the plan, the Interface page, the RTL and both grades' constraints,
reading the sign-off's timing reports of trial t2 of run r38 at 800 and 888.9 ps and timing single paths again on
that trial's extraction. It ran no bench, drop analysis or whole sign-off, and runs r40 and r41 had not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Accumulator and guard at SS with 5% OCV and 24 ps of uncertainty, trial t2 at 800 ps. ``u_fir.u_mac.tree_i[0]``
       to ``sum_i[23]`` takes 625.1 ps from clock to data and has +96.0 ps, and ``u_ring_buffer.write_sample[0]``
       to ``guard_abort`` takes 630.2 ps and has +93.6 ps (+182.3 and +179.8 ps at 888.9 ps). Each is one cycle
       from a register, as planned.
     - none
     - none needed
     - the sign-off's ``slack`` at SS under both configurations (runs r40, r41); trial t2 of run r38
   * - S2
     - The guard's reach. The banks fill x = 13 to 280 um of the 496 um die and the ring control x = 121 to
       172 um, so bank 0's pins lie about 160 um and bank 7's about 65 um from ``u_rewind.phase`` (x = 196 um).
       The abort passes ``guard_abort`` (+134.8 ps onward) and then ``phase``, which drops ``read_request``.
       On trial t2 at 800 ps ``phase[1]`` reaches every bank's ``ce_in`` with +235.9 ps (bank 7) to +340.4 ps,
       and the worst enable or address pin of any bank has +151.7 ps, against 726 ps.
     - none
     - none needed
     - the sign-off's ``slack`` (runs r40, r41); bench run ``+test=window`` under both configurations
   * - S3
     - Trigger at 1.25 GHz. The decision is a fixed sequence (``presented`` in cycle 2, multiply, offset, the
       decision in cycle 5, ``trig_ready`` in cycle 6), so the bound holds in cycles, 4.8 ns. On trial t2 every
       stage closes: ``u_trigger.product_sum`` +89.8 ps, ``oldest`` +88.8 ps, ``trig_accept`` +118.0 ps. Of the
       pins' 286 ps, ``trig_valid`` uses 72.5 ps to ``u_control_gate``'s enable, the gate's setup 31.2 ps and its
       clock's lead on the mean arrival 75.2 ps, leaving +107.1 ps; ``trig_data`` has +127.5 ps.
     - none
     - none needed
     - the bench's assertion on every trigger at ``+period_ns=0.8`` and the sign-off's ``slack`` (run r40)
   * - S4
     - ``u_ing_to_core.item_index[1]`` (clock at 294.5 ps at SS, behind ``u_item_gate``) into the enable of
       ``u_fir.u_scale_table.g_entry[14].u_staging_gate`` (clock at 205.8 ps), trial t2. The clocks take 88.7 ps
       and the gate's setup 41.7 ps of the 776 ps, the path takes 576.6 ps, 242.2 ps of it in seven hold cells,
       and +69.0 ps is left (+155.2 ps at 888.9 ps). The 30 ps crossing goal counts registers only, so nothing in
       the plan bounds the 88.7 ps.
     - minor
     - Made in the plan. Its budgets by grade give a crossing into a clock-gate enable 776.0 - 41.7 - 88.7 =
       645.6 ps at 800 ps (731.8 ps at 888.9 ps), with the gate's setup and its clock's lead on the launching
       register from trial t2, and section "Crossings from ing_clk" gives this path's +69.0 ps. No bound on the
       lead was added, and the crossing goal still counts registers alone.
     - Trial t5 of run r38, whose worst crossing into a gate enable (``u_ing_to_core`` into a ``u_trigger`` clock
       gate) has +84.0 ps at SS at 800 ps on the sign-off's extraction. Run r40, not yet made, gives the
       release's figures under both configurations.
   * - S5
     - A shift hold fix at FF costs 1.9 to 2.7 times its delay at SS on trial t2 (HB3xp67 26.3 to 67.2 ps,
       HB4xp67 28.4 to 76.2 ps, BUFx3 10.1 to 23.1 ps, seven cells 102.7 to 242.2 ps), so 60 ps at FF costs 115 to
       160 ps, a fifth of the 776 ps. The plan budgets none of it and keeps setup at SS above 70 ps (+79.9 ps at
       global routing, trial t1). On trial t2's sign-off extraction three ends fall below: tap macro 3's ``ce_in``
       +8.3 ps and ``we_in`` +63.8 ps, and S4's gate +69.0 ps.
     - serious
     - Made in part. The flow's last two hold repairs now time both modes at SS and FF in one session, so a
       shift hold cell cannot take functional setup below zero (record r38: t1 -15.3 ps, t2 +8.3 ps, t3
       +41.7 ps). The plan's budgets by grade give the shift hold cost (about 145 ps at SS for 60 ps at FF,
       trial t2), and its section "Trials at 800 ps" gives the sign-off's figures of release 1.6's layout
       (trial t5) in place of the 70 ps. That floor is not a target of release 1.6, whose setup targets are the
       sign-off's 0 ps at each grade. The finishing stage's setup margin (80 ps) was not changed, and the tap
       macros' enable ends stay at +15.0 ps on t5, below it.
     - Trials t1 to t3 and t5 of run r38, the sign-off's ``slack`` at 800 ps (t5: setup +15.0 ps at SS, hold
       +7.96 ps). The 1.125 GHz configuration was not run on t5. Run r40, not yet made, gives the release's
       figures under both configurations.
   * - S6
     - The +8.3 ps path runs from ``item_index[0]`` (x = 252.5 um) through ``u_tap_store``'s set 3 decode
       (x = 258 um) across the filter to tap macro 3's pins (x = 459 um), through 132.0 ps of hold cells and an
       HB2xp67 of 122.1 ps (207 ps slew) that shift hold still needs (23.0 ps at FF). It meets the macro's typical
       50 ps setup with a clock 43.9 ps ahead of the launch. The plan takes the read at 1.4 times typical but not
       the setup, and at 70 ps this path fails by 11.7 ps.
     - serious
     - Made in the plan only. Its budgets by grade take macro inputs at 70 ps of setup (706.0 ps at 800 ps) and
       mark the figures as estimates. The RTL change (controls and data registered in ``core_clk`` beside each
       tap column) and the placement of the decode of sets 2 and 3 by the east tap column were not made in
       release 1.6. The path is the grade's tightest, with +15.0 ps at 800 ps on trial t5 against the typical
       50 ps of setup and about -5 ps against 70 ps. Both figures are estimates that rest on the typical-only
       view, and the path is an open item for the next base layout.
     - Trial t5 of run r38, the sign-off's ``slack`` at SS at 800 ps, which times the macro's typical setup. No
       check covers the path at the 70 ps budget. Run r40, not yet made, gives the release's figure under both
       configurations.
   * - S7
     - Hold against the period, trial t2. Of 38,120 ends in func (SS and FF) and 38,170 in shift, only the 240
       hops from the history's tail latches into stage 63 differ: they hold by half a period and lose 44.4 ps (at
       worst 421.2 to 376.8 ps at FF). The same half-cycle paths gain 41.8 ps of setup at 1.125 GHz, not the
       plan's 86.2 ps (at 800 ps +135.2 ps into the latches, +105.6 ps out of them). The clocks' edges coincide
       at both grades, no path is multicycle, and ``out_clk`` crossings have no hold check in func.
     - minor
     - Made in the plan. Its budgets by grade give the hold of the tail-latch hops as half a period (421.2 and
       376.8 ps at worst at FF, trial t2) and the half-cycle paths' setup at both grades (417.8 and 376.0 ps),
       the table of section "One layout for both grades" gives their 41.8 ps more at 1.125 GHz, and section
       "Hold at both grades" says that these hops hold by half a period.
     - Trial t2 of run r38 at 800 and 888.9 ps. Trial t5 was timed at 800 ps alone (hold +7.96 ps at worst).
       Run r40, not yet made, gives SS, TT and FF in both modes under both configurations.
   * - S8
     - Static drop with 11% more power. 53.3 / 48 = 1.111 = 1.25 / 1.125, so release 1.5's 2.03% and 1.78% become
       2.26% on VDD and 1.98% on VSS, 0.74 and 1.02 points inside 3%. Leakage does not scale with the clock, so
       the estimate is high, and the macros' 5.0 and 3.334 mW are the given powers scaled with the clock.
     - none
     - none needed
     - the sign-off's ``ir`` at each configuration's power (runs r40, r41); not run on trial t2
   * - S9
     - The bench sends a frame every 450 core cycles (112 and 113 ``ing_clk`` cycles in turn) at either period, so
       at 0.8 ns it writes every 360 ns and its figure stays 450 / 256 = 1.758 against the limit of at least
       1.757, while the grade reads at 500 / 256 = 1.953 in real time. A step of 256 cycles is 204.8 ns and its
       32 words need 81.9 ns of ``out_clk``, so the link keeps up.
     - none
     - none needed
     - the sign-off's ``bench`` and ``goals`` (``bench_realtime_ratio``) under both configurations (run r40)
   * - S10
     - ``func_1250.sdc`` differs from ``func.sdc`` in exactly the plan's lines, and ``shift_1250.sdc`` from
       ``shift.sdc`` in the reset bound alone. Each also opens with a header of four and two lines that
       summarizes its timing and names the other file, which no other constraint file has.
     - minor
     - Not made. The two comment blocks were left as they are in release 1.6, since they are comments only and
       changing the files now would rebuild every stage.
     - reading of the constraints
   * - S11
     - Budgets recomputed. Every figure of the tables by grade holds (286.0, 376.0, 1684.0, 776.0, 704.0, 536.0,
       471.0, 726.0 and 4800 ps, and 86.2, 78.2, 344.9 and 88.9 ps more at 1.125 GHz). On trial t2 the worst setup
       at SS moves by exactly 86.2 ps (+94.6 to +8.3 ps), and the worst macro read into its register has
       +480.7 ps at 800 ps.
     - none
     - none needed
     - reading of the plan against trial t2 of run r38
