Honfleur-DRB
============

Honfleur-DRB is the single-pulse capture and dedispersion ring buffer of one 160 MHz sub-band of a pulsar-timing
back end. It stores 64 channels of dual-polarization 4-bit voltages for 204.8 us, and on a trigger from the
incoherent search path reads the dispersed pulse back along its sweep, dedisperses each channel with a 16-tap
complex FIR and sends 8-bit samples to the link formatter. The chip carries 24 of these slices. The block is one
flat ASAP7 level, ``honfleur_drb``, with 12 SRAM macros. From release 1.6 it comes in two speed grades, with the
core clock at 1.125 GHz or 1.25 GHz, and one layout serves both (section "Speed grades").

The ports, packets and output words are specified in the Interface page, and the signals between units in the
Units page. This page gives the structure, the clocking and the floorplan, with the sizes and margins behind them.

Data flow
---------

The channelizer delivers 64 channels at 2.5 MS/s as 32-bit words on the ingest clock. One data frame is one sample
time of all channels: a header with the sample index and 32 payload words, each holding two channels. The ingest
parser encodes each payload word with a (39,32) SEC-DED code and writes it into the ring, so one ring word is one
payload word. Configuration packets on the same stream load tap sets, delay constants, output scales, the capture
length and a diagnostic inversion mask.

The ring is eight banks of ``fakeram7_2048x39``. Bank b holds channels 8b to 8b+7, at address
{sample[8:0], channel[2:1]}, so every bank holds the same 512 sample times: 512 x 400 ns = 204.8 us. A frame
writes four words to each bank, and the banks share one sample index.

A capture reads the sweep-aligned diagonal. Channel c starts at t_c = T - floor(DM x K_c / 65536). Step n visits
channels 0 to 63 in order and reads sample t_c - 15 + n of each. A visit is four core cycles: with eight parallel
complex multiply-accumulates, the 16 taps of one polarization take two cycles, X then Y. The first 15 steps fill
the history, and each later step gives one output sample per channel and polarization.

Throughput
~~~~~~~~~~

====================================  =================================================
quantity                              value
====================================  =================================================
core cycles per sample time           888.889 ps into 400 ns: 450
core cycles per visit                 2 polarizations x 16 taps / 8 parallel taps = 4
core cycles per step                  64 x 4 = 256
read rate over sample rate            450 / 256 = 1.758
youngest channel closing rate         1 - 256 / 450 = 0.431 sample a step
ring reads per bank per step          8, one every 4 cycles while the bank's channels run
ring writes per bank per sample       4, one every 4 core cycles within a frame
tap macro reads                       one 128-bit word a cycle, 4 per visit
====================================  =================================================

The read rate of 1.758 times real time is the specification's figure ``bench_realtime_ratio`` (at least 1.757).
With eight parallel taps the tap macro is read in every cycle of a visit, so more parallel taps would not shorten
the visit, and fewer would lengthen it: six taps need three cycles a polarization and give 450 / 384 = 1.17.
``PARALLEL_TAPS`` is therefore 8. The table is the 1.125 GHz grade's. At 1.25 GHz a sample time is 500 core
cycles, and the testbench's figure still counts 450 (section "Speed grades").

Clocks and modes
----------------

================  ===============  ============================  ====================  ===============================
clock (SDC name)  port             1.125 GHz grade               1.25 GHz grade        registers
================  ===============  ============================  ====================  ===============================
core_clk          core_clk         888.889 ps, 26.667 / 10 ps    800 ps, 24 / 10 ps    ring, trigger, rewind, taps,
                                                                                       filter, packer, FIFO write side
ing_clk           ing_clk          3555.556 ps, 106.667 / 10 ps  3200 ps, 96 / 10 ps   ingest, holding registers
out_clk           out_clk          2560 ps, 76.8 / 10 ps         the same              FIFO read side, output link
scan_clk_core,    each clock port  10 ns, 300 / 10 ps (60 ps of  the same              every register
scan_clk_ing,     in shift mode    hold between different
scan_clk_out                       ports)
================  ===============  ============================  ====================  ===============================

Each grade's entry gives the period and the setup and hold uncertainty. The grades, their constraints and their
budgets are described in section "Speed grades".

``ing_clk`` is ``core_clk`` divided by four at the top, with coinciding edges, so every path between the two is
timed at one core period in both directions. ``out_clk`` comes from the link PLL and is asynchronous: paths
between ``core_clk`` and ``out_clk`` are bounded to one core period with the clock latencies ignored, and have no
hold check. The two modes of each grade are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en`` held at
1, one 10 ns tester clock on each clock port, all timed together, within 50 ps of each other at the ports).

Each domain has an active-low reset port, synchronized by a two-stage synchronizer in its own domain, and every
register resets synchronously or not at all.

Memories
--------

=================  ==================  =====  ==========================  ==========================================
use                macro               count  word                        address
=================  ==================  =====  ==========================  ==========================================
ring bank b        fakeram7_2048x39    8      two channels, 32 data and   {sample[8:0], channel[2:1]}
                                              7 check bits
tap set s          fakeram_256x128     4      four complex taps,          {channel[5:0], quarter[1:0]}
                                              16-bit I and Q
=================  ==================  =====  ==========================  ==========================================

Both macros are single-port and have only a typical Liberty view, so sign-off derates them by 10% and figures
that rest on them are estimates. Their clock-to-output is 218 ps (240 ps derated) and their setup and hold are
50 ps on every input. Each sits behind a wrapper (``ring_bank_ram``, ``tap_ram``) and its read data is registered
beside the macro.

Floorplan
---------

The outline lies between the search block to the north and the next slice to the south. The macros' signal
pins are 24 nm M4 squares along one long edge inside a full M4 obstruction, and M4 runs east-west, so a pin is
reached only by M4 from the side and every macro stands upright with its pin edge facing logic. The core height
is therefore set by two tap macros stacked, and its width by the starting utilization of 52%, counted as
standard cells and macros over the core area.

==================================  ==============================================================
item                                derivation
==================================  ==============================================================
ring bank, upright                  20.33 x 166.6 um
tap macro, upright                  16.72 x 84 um, two stacked with a 0.288 um gap
macro area                          8 x 3387 + 4 x 1404 = 32,714 um2
core height                         2 x 84 + 0.288 um, rounded up to rows: 168.48 um
core area                           (standard-cell area + 32,714) / 0.52, measured at the floorplan
core width                          core area / core height, about 510 um for 12,000 um2 of cells
aspect                              about 3:1
==================================  ==============================================================

The outline keeps the area of the first plan (690 x 124 um, 5.6:1) but not its shape. A strip of about 5:1
at 52% is not possible with upright banks, whose length alone sets a height of 168 um: it would need a core of
about 840 x 168 um at about 32%. The area, and with it the slice's share of the chip, was kept, and the aspect
of about 5:1 is not met.

The core holds columns from west to east in the order of the data:

=================  ========================================================================================
column             contents
=================  ========================================================================================
ingest             ingest and ``ing_to_core``, under the ingest pins on the west edge
banks 0 to 3       ring banks with their pins facing east, each with a logic channel of about 10 um in front
centre             ring control, guard, read path, ``trigger`` and ``rewind``, under the trigger pins
banks 4 to 7       ring banks with their pins facing west, each with a channel in front
tap column west    tap macros 0 and 1, pins facing east, back to back with bank 7
filter             the filter with its history array and ``tap_store``, between the two tap columns
tap column east    tap macros 2 and 3, pins facing west
output             ``out_packer``, ``out_fifo`` and ``out_link``, under the output pins on the east edge
=================  ========================================================================================

- Each ring bank faces the centre column, so that its read data cross only banks on M5 to M7 on the way to the
  ring control, and no bus of the filter crosses a macro.
- Ingest pins are on the west edge, trigger pins on the north edge over the centre column, ``core_clk`` and
  ``core_rst_n`` at the middle of the north edge, halfway between the farthest registers of the core domain,
  and output pins on the east edge.
- Macros have keep-out halos. The short rows left above the banks are removed. The logic widths are shares of
  what the macros leave, set in the flow's settings.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. M7 straps in pairs every 5.4 um meet the rails by via stacks at every crossing, and
M8 (horizontal) and M9 (vertical) straps of 2 um, in pairs every 6 um, spread the current over the whole core.
A macro's supply pins are M4 bars across its short side. M5 straps cross every bar, clear of the 3 um strip
along the pin edge, and M6 straps join them to the M7 straps above. Signals route on M2 to M7 and reach the
cells' M1 pins from M2, since the router's M1 wires broke the kit's M1 and V0 rules at the first pass.

A row that ends against a macro's halo gets an M7 pair of its own, VDD and VSS, 0.1 um to about 1 um from its end.
The regular pairs can land over the halo and leave the last few um of such a rail fed from one side, which is where
release 1.4's worst drop on VDD sat, at ``core_clk`` leaf buffers beside the macros (record r34). The grid stage
finds the macros by query, moves a pair into the rows where it would meet a regular pair, and prints the number of
pairs, 20 on the current floorplan.

For static drop each rail is fed at one row of bumps, VDD at a quarter and VSS at three quarters of the height,
every 100 um along the strip. A bump is a 16 um pad on M9, so it feeds every strap of its net that passes under
it. The block has the whole 3% of the supply, since it is not part of a hierarchy. The macros are counted at 4.5
mW per ring bank and 3 mW per tap macro, 48 mW in all, at 1.125 GHz, and with the clock at 1.25 GHz at 5.0 and
3.334 mW, 53.3 mW in all.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the middle of the north edge, meets a buffer at its pin, and the tree builder balances it
over the whole core. Macro clock pins are on the register tree, balanced a little early so that macro input hold
needs at most one delay cell a pin at the fast corner. ``ing_clk`` enters from the west edge, and its tree is
padded at the root (see Crossing registers below). ``out_clk`` enters from the east edge. Each tree is held to 350 ps
of insertion delay and 80 ps of skew, and ``core_clk`` and ``ing_clk`` to 80 ps at the crossing registers.
The tree's leaf clusters hold up to 64 registers within 80 um, so that each of the history array's 240 column
gates can drive its column through one leaf. The array's 240 lockup latches stay off the tree while it is built
and then join the leaf of the register that launches into them (Budgets).

Crossing registers
~~~~~~~~~~~~~~~~~~

``core_clk`` and ``ing_clk`` are timed against each other, and their skew at the crossing registers is held to
30 ps at every corner on the sign-off's extraction, within the specification's 80 ps. A crossing register is a
register of one clock that captures from the other clock's registers or macros through logic, or launches into
the other clock's registers, macros or clock gates. The block's own clock check finds them in the netlist
(171 of each clock), and the flow finds the same set the same way. Latency counts from the first loads of each
clock port, as the chip's tree balances the block at its pins, and the skew is that of every ``core_clk``
crossing register against every ``ing_clk`` one.

Release 1.3 read 62.5 ps at SS (run r29). The flow had aligned the two clocks on their arrival including the
driving cell's delay into each port net, 25 ps at SS on ``core_clk``'s 80 um from its pin to the tree's root
and 2 ps on ``ing_clk``'s, and the tree's estimates then moved ``core_clk``'s crossing registers 16 ps further
ahead of ``ing_clk``'s than the extracted wires did. The alignment now has three parts:

- ``core_clk``'s pin drives one buffer at the pin, as ``ing_clk``'s drives its first pad, so that both ports
  see a load of one buffer and the wire to the root counts in the block's latency.
- At the clock tree, ``ing_clk`` is padded at its root until its crossing registers lead ``core_clk``'s by
  20 ps on the tree's estimates, about what routing takes back.
- After detailed routing, a stage of its own measures the crossing registers on the extracted wires at SS and
  FF. It first adds one pad at ``ing_clk``'s root, of the buffer size that leaves the least skew at the worse
  corner, and routes it. It then puts crossing registers more than 16 ps earlier than the latest crossing
  register behind a delay buffer of their leaf, sized to bring them up to that latest, and routes again, up to
  three rounds or until the skew is within 20 ps at both corners.

Aligning the clocks moves hold from one direction of the crossing to the other: with ``ing_clk`` no longer
later, paths from ``ing_clk`` to ``core_clk`` need more delay in shift mode, whose tester clocks differ by up to
50 ps between ports. Those delay cells also lie on functional paths, and they cost more setup at SS than the
hold that they add at FF (section "Crossings from ing_clk"). The last two hold repairs therefore time both
modes at SS and FF in one session, so that a hold cell for shift cannot take a functional path's setup below
zero. Setup is closed to the sign-off's 0 ps at each grade. The floor of 70 ps at SS that release 1.4 kept is
not a target of release 1.6.

Budgets
-------

The figures are the 1.125 GHz grade's. Section "Speed grades" gives both grades side by side.

==========================  ===================================================================================
item                        figure
==========================  ===================================================================================
trigger input path          888.9 - 490 - 26.7 = 372 ps from the pin to the first register
ingest input path           3555.6 - 1420 - 106.7 = 2029 ps
output path                 2560 - 1150 - 76.8 = 1333 ps from the ``out_clk`` register, and at least 50 ps of
                            hold at the fast corner
SRAM read                   240 ps clock-to-output as derated, budgeted at 305 ps (the cells' SS/TT ratio of
                            1.4), into a register beside the bank
ring decode, guard,         one core cycle each, after a register
accumulator
clock                       insertion at most 350 ps and skew at most 80 ps in each domain
hold                        at least 6 ps over both modes at SS, TT and FF on the sign-off's extraction, the
                            block's own goal, which leaves the 4 to 6 ps by which hold inside an ASAP7 block
                            read worse in flat timing across a top ("closing: tool traps between a stock flow
                            and sign-off", section "asap7, at 20,000 cells and more", in the sign-off's notes)
history paths at SS         a head register into the tail latch of the column 16 further on, and a tail latch
                            into stage 63, each within one core period with the RVT registers' slower
                            clock-to-output (at least 180 ps of setup slack in run r23)
hold cells                  at most 8% of standard-cell area
static drop                 3% of the supply on each rail
scan                        16 chains within 10% of each other, a lockup latch at each change of clock domain
threshold voltage           LVT throughout, SLVT where a path needs it (at most 25% of instances), RVT for the
                            history's registers
==========================  ===================================================================================

The history array holds 64 x 15 x 16 = 15,360 registers in 240 columns, column c being bit c of every stage, and
every column moves one stage towards the head at each channel visit. Its registers are RVT ``DFFHQNx1``, whose
only output is inverted: odd stages hold their channel's samples and even stages the complement, so that each
register's output drives the next register's data input directly, with no inverter between them. Each column
has a clock gate of its own, all on one enable. The tree builder's leaf clusters hold up to 64 registers within
80 um, so most hops within a column have both registers on one leaf and see no skew but the wire's. Such a hop
holds at the fast corner by the register's clock-to-output less its hold time and the 10 ps of hold
uncertainty. In LVT that left 4.8 ps before any skew, and the leaf wires took the rest (run r20). On the
sign-off's extraction the RVT register's clock-to-output is about 4 ps slower at FF and its hold time up to 2 ps
shorter, which puts 13,885 of the 15,120 hops within columns at 10 to 13 ps (run r21, trial t21e). The repairs of hold leave the history's data inputs out, and a hop under the margin of 7.5 ps is
mended at its cause, the skew between its registers' clocks: the buffers of a column's split leaves are sized
against each other, so that a leaf nearer the head is clocked no later than the one that launches into it, a
register takes another's clock net, and where that runs out the hop's launching register takes the next larger
RVT flop. No hop is padded. The last two stages read the sign-off's own extraction at FF and repeat this, with
the other ends' hold repair, to 8 ps.

The 240 hops into the column tails, from the head of column c - 16 or, for the first sample, from the sample
register, join the clocks of two gates, whose separate branches would cost those few ps. Each tail input
therefore passes a lockup latch, open while its clock is low, on the clock net of the register that launches
into it: the latch closes at the same edge as that register and passes the new value half a period later, so the
hop into the tail holds by half a period. The latches are left off the tree while it is built, so that they do
not split a column's cluster, and join their launching register's leaf after it.

The history array is a shift register in both modes, so it carries the scan chains itself: its registers keep
their plain flops, with no scan multiplexer and no scan input, and each of the 16 chains runs through one of its
16 shift paths. The path of bit p starts at the data input of stage 63 of column p, which the sample register
``sample_mac_inverted[p]`` drives, runs through the 64 stages of column p to its head register, from there into
stage 63 of column p + 16, and so on to the head register of column p + 224: 15 columns, 960 registers. A chain
enters its path through that sample register's scan input and leaves it from the last head register's output to
the next scan flop. Each register of a path passes its data inverted, as a scan flop does, and its 15 lockup
latches do not, so a chain of an odd number of registers returns its input inverted. In a capture cycle
(``scan_en`` low) the array's registers take their predecessors if the filter's shift enable, the scan flop
``visit_stage[6]``, was loaded with 1, and hold otherwise. The other flops become scan flops after the
floorplan, and the chains are first stitched by place after a first global placement, one path to each chain,
with a lockup latch at each change of clock domain. No synchronizer flop may come right before a lockup latch,
so a lane whose flops of one domain are all synchronizer flops trades one of them for a flop of that domain
from the nearest lane. Once the clock tree exists, each chain is put in order along the tree: flops on
one leaf stay together, a path stays whole behind its sample register, hops run from a later leaf to an earlier
one where the order allows, and every chain ends on a flop that reset sets, so that no scan output is unknown
after reset. Hold is repaired only after that, in both modes, on the ends that miss.

Speed grades
------------

The block is made in two speed grades from one RTL, one netlist and one routed layout. They differ in the periods
of ``core_clk`` and ``ing_clk`` alone, which section "Clocks and modes" gives. Function, ports, port budgets,
outline and the starting utilization of 52% are the same, and so are the specification's limits, taken at each
grade's periods and with the macros' power for the static drop scaled with the clock.

=================================  ================================  ==================================
item                               1.125 GHz grade                   1.25 GHz grade
=================================  ================================  ==================================
``core_clk``, fabric PLL           1.125 GHz                         1.25 GHz
``ing_clk``, ``core_clk`` / 4      281.25 MHz                        312.5 MHz
constraints, func                  ``constraints/func.sdc``          ``constraints/func_1250.sdc``
constraints, shift                 ``constraints/shift.sdc``         ``constraints/shift_1250.sdc``
sign-off configuration             ``signoff/honfleur_drb.toml``     ``signoff/honfleur_drb_1250.toml``
design file                        ``design.json``                   ``design_1250.json``
macro power for the static drop    8 x 4.5 + 4 x 3 = 48 mW           8 x 5.0 + 4 x 3.334 = 53.3 mW
=================================  ================================  ==================================

``func_1250.sdc`` differs from ``func.sdc`` in the clock periods, the setup uncertainties and the bounds of one
period (``core_clk`` and ``out_clk`` paths, ``core_rst_n`` and ``scan_in`` at 800 ps, ``ing_rst_n`` at 3200 ps).
``shift_1250.sdc`` differs from ``shift.sdc`` only in the reset ports' bound of one core period, 800 ps.

Budgets by grade
~~~~~~~~~~~~~~~~

Each figure is the time that a path has before skew, counted as in section "Budgets". Paths between ``core_clk``
and ``ing_clk`` are timed at one core period in both directions, less the setup uncertainty of the capturing
clock, so paths into ``ing_clk`` registers lose the larger 3% of the ingest period. The SRAMs' setup is budgeted
at 1.4 times the typical 50 ps, as their read is. Figures that rest on the SRAMs' typical-only views are
estimates.

============================================  ==================================  ==================================
path                                          1.125 GHz grade (ps)                1.25 GHz grade (ps)
============================================  ==================================  ==================================
trigger input, pin to first register          888.9 - 490 - 26.7 = 372.2          800 - 490 - 24 = 286.0
``trig_ready``, ``trig_accept``,              888.9 - 400 - 26.7 = 462.2          800 - 400 - 24 = 376.0
register to pin
ingest input                                  3555.6 - 1420 - 106.7 = 2028.9      3200 - 1420 - 96 = 1684.0
output and ``out_credit``                     2560 - 1150 - 76.8 = 1333.2         the same
``ing_clk`` into ``core_clk``                 888.9 - 26.7 = 862.2                800 - 24 = 776.0
the same through shift's hold cells, about    862.2 - 145 = 717                   776.0 - 145 = 631
145 ps at SS for 60 ps at FF (trial t2)
``ing_clk`` register into a ``core_clk``      862.2 - 41.7 - 88.7 = 731.8         776.0 - 41.7 - 88.7 = 645.6
clock-gate enable, less the gate's setup
and its clock's lead (trial t2)
``core_clk`` into ``ing_clk``                 888.9 - 106.7 = 782.2               800 - 96 = 704.0
``core_clk`` and ``out_clk``, either          888.9                               800
way, clock latency ignored
within ``core_clk``: accumulator              888.9 - 26.7 = 862.2                800 - 24 = 776.0
recurrence, guard, every other path
half-cycle paths into and out of the          888.9 / 2 - 26.7 = 417.8            800 / 2 - 24 = 376.0
history's tail latches
SRAM read at 240 ps clock to output,          888.9 - 240 - 26.7 = 622.2          800 - 240 - 24 = 536.0
into the register beside the macro
the same at the budget of 305 ps              888.9 - 305 - 26.7 = 557.2          800 - 305 - 24 = 471.0
register to SRAM input, 50 ps setup           888.9 - 50 - 26.7 = 812.2           800 - 50 - 24 = 726.0
the same at the budget of 70 ps               888.9 - 70 - 26.7 = 792.2           800 - 70 - 24 = 706.0
trigger response, 6 core cycles               6 x 888.9 = 5333.3                  6 x 800 = 4800.0
hold, every check but the tail latches'       at FF and each corner, 10 ps of     the same
                                              uncertainty
hold from the tail latches into stage 63      half a period, 421.2 at worst at    half a period, 376.8 at worst at
                                              FF (trial t2)                       FF (trial t2), 44.4 less
============================================  ==================================  ==================================

Trial figures are those of run r38 on the sign-off's extraction at SS, or at FF for hold.

The filter's accumulator adds the two halves of each 16-tap sum, and the overwrite guard compares the write
pointer with the oldest live read address, each in one core cycle. The guard's result is registered in
``u_ring_buffer.guard_abort`` in the centre column. At the next edge it ends the capture's run phase in
``rewind``, which qualifies the read requests to all eight banks, so the abort reaches the banks across the strip
by the request path. That path runs from the registers of ``rewind`` to the enable and address pins of the
farthest bank and has the budget of a register-to-SRAM path.

The trigger is accepted or refused within 6 core cycles at either grade, because the bound is counted in core
cycles, as the search block's queue assumes. In time it is 4.8 ns at 1.25 GHz against 5.33 ns at 1.125 GHz.

Crossings from ``ing_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Paths from ``ing_clk`` into ``core_clk`` carry the delay cells that hold in shift needs, because the tester clocks
may differ by 50 ps between ports. The same cells lie on the functional path. On trial t2 a cell's delay at SS
was 1.9 to 2.7 times its delay at FF (seven cells on one path took 102.7 ps at FF and 242.2 ps at SS), so 60 ps
of hold at FF costs 115 to 160 ps of setup at SS, about a fifth of the 776 ps.

A crossing into a clock gate's enable must also meet the gate's setup, and the gate's clock leads the launching
register, whose clock passes a gate of its own. The crossing registers' skew goal counts registers alone and
does not bound that lead. On trial t2 the path from ``u_ing_to_core.item_index[1]`` (clock at 294.5 ps, behind
``u_item_gate``) to the enable of ``u_fir.u_scale_table.g_entry[14].u_staging_gate`` (clock at 205.8 ps) took
576.6 ps, 242.2 ps of it in seven hold cells, and had +69.0 ps at 800 ps and +155.2 ps at 888.9 ps.

The tightest path of the 1.25 GHz grade is the tap macros' enable from ``u_ing_to_core``'s item index. It runs
from the ingest column through the set decode of ``u_tap_store`` across the filter to the tap macros, about
200 um to tap macro 3, and passes the hold cells of shift. On release 1.6's layout (trial t5) it has +15.0 ps at
800 ps against the macro's typical setup of 50 ps. Against the budget of 70 ps it would have about -5 ps, so the
path does not meet the plan's budget, and both figures are estimates because they rest on the typical-only
view. Registering the tap macros' controls and data in ``core_clk`` beside each tap column, or placing the decode
of sets 2 and 3 by the east tap column, would mend it. Neither was made in release 1.6, and the path is an open
item for the next base layout.

Hold at both grades
~~~~~~~~~~~~~~~~~~~

A hold check of a whole-cycle path does not depend on the period, so such checks, their 10 ps of uncertainty and
the block's goal of 6 ps are the same at both grades, and the hold repairs of the one layout serve both. The 240
hops from the history's tail latches into stage 63 are the exception. A latch passes its value half a period
after the edge that closes it, so these hops hold by half a period and have 44.4 ps less at 1.25 GHz.

One layout for both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout is closed under the 1.25 GHz grade's constraints: synthesis and every stage of the flow read
``func_1250.sdc`` and ``shift_1250.sdc``. ``make signoff`` then signs off the same routed layout under both
configurations, and runs the block's own checks under each grade's constraints and the sign-off's extraction.
Every setup check of the 1.125 GHz grade is looser than the same check at 1.25 GHz:

===============================================================  ==================================
check                                                            more time at 1.125 GHz (ps)
===============================================================  ==================================
whole-cycle paths within ``core_clk``, ``ing_clk`` into          88.9 - 2.7 = 86.2
``core_clk``, trigger ports
half-cycle paths into and out of the history's tail latches      44.4 - 2.7 = 41.8
``core_clk`` into ``ing_clk``                                    88.9 - 10.7 = 78.2
within ``ing_clk``, ingest input                                 355.6 - 10.7 = 344.9
bounds of one core period (``core_clk`` and ``out_clk`` paths,   88.9
``core_rst_n`` and ``scan_in`` in func, every reset in shift)
``ing_rst_n`` bound of one ingest period, func                   355.6
``out_clk`` paths, output ports, ``out_credit``, ``out_rst_n``    0
===============================================================  ==================================

The port budgets are the same in ns, so they leave more margin at 1.125 GHz, and hold checks are the same at both
grades but for the tail latches' (section "Hold at both grades"). The sign-off of the 1.125 GHz grade checks
this on the routed layout and measures the static drop at that grade's own power.

Trials at 800 ps
~~~~~~~~~~~~~~~~

Run r38 built the current RTL at 800 ps in five trials, t1 to t5, each a whole flow to GDS judged by the
sign-off's slack and electrical checks. After placement, trial t1 was timed with ideal clocks and estimated
wires, at SS with OCV and uncertainty, and those figures are estimates of the flow.

==========================================================================  ================
worst paths after placement (t1)                                            setup slack (ps)
==========================================================================  ================
filter multiply, ``u_fir.mac_taps`` to ``u_fir.u_mac.product_q``            +43.0
trigger multiply, into ``u_trigger.product_sum``                            +48.7
guard, ``u_ring_buffer.write_sample`` to ``u_ring_buffer.guard_abort``      +50.7
``u_trigger.cap_dm`` into ``u_rewind.product_sum``                          +53.7
inside ``u_rewind``                                                         +61.6
==========================================================================  ================

After the clock tree and the scan order stage, the worst paths of the trial ran from ``ing_clk`` registers of
``u_ing_to_core`` into ``core_clk`` registers, clock-gate enables and the tap macros, each through 375 to 450 ps of
delay cells that the shift mode's hold repair adds. These were 124 endpoints, at worst -395.7 ps before repair.
At 800 ps such cells take about half of the 776 ps that a crossing into ``core_clk`` has in func. The flow's setup
repair at global routing took these paths to +79.9 ps, and the last hold repairs then set their setup on the
sign-off's extraction:

=====  ========================================================  ===========================================
trial  last two hold repairs                                     setup at SS, sign-off at 800 ps (ps)
=====  ========================================================  ===========================================
t1     shift alone at FF, as in release 1.5's flow               -15.3, a hold cell sized to HB1xp67 on the
                                                                 tap macros' enable path
t2     each mode in a session of its own, SS beside FF           +8.3
t3     both modes at SS and FF in one session                    +41.7
t5     as t3, with hold after routing to 7 ps and no delay       +15.0
       cells in placement's repair
=====  ========================================================  ===========================================

Release 1.6's layout is trial t5. Its sign-off at 800 ps, with the slack, electrical and clocks checks alone,
gave +15.0 ps of setup at SS and +7.96 ps of hold, the worst over both modes and corners. These are its path
classes within 100 ps of the period at SS on the sign-off's extraction:

==========================================================================  ================
path class (t5)                                                             setup slack (ps)
==========================================================================  ================
``u_ing_to_core`` item index into the tap macros' ``ce_in``                 +15.0
(``u_tap_store.g_set[*].u_ram.u_macro``) through delay cells, 6 endpoints
with 465 ps of delay cells in all
``u_trigger`` into ``u_rewind``                                             +81.8
``u_ing_to_core`` into a ``u_trigger`` clock-gate enable through delay      +84.0
cells, 1 endpoint
within ``u_fir``                                                            +86.6
within ``u_trigger``                                                        +87.1
within ``u_rewind``                                                         +88.7
``u_ring_buffer``, the guard                                                +91.4
trigger port into a ``u_trigger`` clock gate                                +93.9
==========================================================================  ================

The 1.125 GHz grade was not signed off on trial t5. Run r40 builds a fresh clone with ``make signoff``, which is
to rebuild the same layout, and gives the release's figures for both grades.

Static drop
~~~~~~~~~~~

The static drop of release 1.5 at 1.125 GHz was 2.03% on VDD and 1.78% on VSS (run r36). At 1.25 GHz the standard
cells draw about 11% more power and the macros 11% more (53.3 mW against 48 mW), and the drop scales about with the
current. On release 1.5's grid that gives an estimate of 2.03 x 1.111 = 2.26% on VDD and 1.78 x 1.111 = 1.98% on
VSS, within 3%. Release 1.6's grid adds the row-end pairs at the spot where VDD's worst drop sat (section "Power
grid"). The sign-off measures the drop of release 1.6's layout at each grade's power.

Read rate
~~~~~~~~~

The testbench's read-rate figure counts 450 core cycles for each sample period at either grade, so the goal of at
least 1.757 is counted in core cycles and is met by 450 / 256 = 1.758 at both. The sign-off passes the grade's core
period to the testbench as ``+period_ns``. At 1.25 GHz a sample period of 400 ns is 500 core cycles, so a capture
runs at 500 / 256 = 1.953 times real time, 11% more margin than at 1.125 GHz, and its youngest channel closes on
the writer by 1 - 256 / 500 = 0.488 sample a step.

Spare cells
-----------

The base layout carries clusters of spare cells, so that a later fix can be made in the metal layers alone. The
spare stage places them after the power grid and before the scan stage, fixed on legal sites, and every later
stage places and repairs around them. Each is named ``spare_<column>_<cluster>_<cell>_<n>``, so a query by
prefix and column finds them, and the hand-off lists them with cell, place, column and clock
(``honfleur_drb_spare_cells.tsv``). The script that writes the list is also an own check of the layout: it
fails when a spare has moved, changed its cell, lost a tie or drives a net. The sign-off's structure check
reports none of them, since their outputs drive no net, so the configuration needs no ``[[allow]]`` entry for
them. The equivalence checks pass with them in (run r31), and the checks of the block's own say for each figure
whether it counts the spares.

Mix
~~~

The mix follows the one ECO that the block has had, release 1.3's rounding half to even (Release 1.3: rounding
half to even, section "Cells and nets"), and the kinds of fix that the units are likely to need: a gate on a
control term, a select, an inversion or a buffer on a long wire, a delay cell for hold, and a register.

==================================  ======================================  ==================================
release 1.3's change                cells                                   in a cluster
==================================  ======================================  ==================================
operand bits inverted               8 INVx1                                 INVx1
zero prefixes                       14 AND2x2                               AND2x2, NAND2xp5 with INVx1
trailing zeros add up to 8          3 AOI22, 1 AOI211, 1 NAND4              AOI22xp5, AOI211xp5, NAND4xp25
sum bits equal to their carry       22 XOR2, NAND2, XNOR2                   XOR2xp5, XNOR2xp5, NAND2xp5
tie and the quotient's bit 0        2 NAND4, 1 OR3, 1 AND2                  NAND4xp25, OR3x1, AND2x2
new register                        1 SDFHx1                                SDFHx1
hold                                2 HB1                                   HB1xp67
==================================  ======================================  ==================================

The libraries that the flow reads (LVT and SLVT, groups AO, INVBUF, OA, SEQ and SIMPLE) hold no two-input
multiplexer, so a select is made of an AO22 or AOI22 and an inverter for the select's complement. A NOR2 and a
buffer complete the set. Every spare is LVT, as the logic is. Two kits serve the columns:

==============  ==========  ===========  ====================================================
cell            full kit    light kit    use
==============  ==========  ===========  ====================================================
INVx1           2           2            inversion, a select's complement
BUFx2           1           1            a long wire or a larger load
HB1xp67         1           1            hold
NAND2xp5        2           1            control terms, AND2 with an inverter
NOR2xp33        1           1            control terms
AND2x2          2                        control terms
OR3x1           1                        control terms
NAND4xp25       1                        wide terms
AOI22xp5        1           1            AND-OR terms, an inverting select
AOI211xp5       1                        AND-OR terms
AO22x1          1           1            a select
XOR2xp5         1                        compares and sum bits
XNOR2xp5        1                        compares and sum bits
SDFHx1          1           1            a register
TIEHIx1         2           1            ties
TIELOx1         3           2            ties
cells           22          12
area (um2)      1.895       1.050        from the cells' sizes
==============  ==========  ===========  ====================================================

A change of release 1.3's size, 54 gates in one place, is larger than a metal-only fix should be. The four
filter clusters nearest any point of the filter hold 60 logic gates, four delay cells and four registers,
enough in number but not in kind (8 AND2 gates where release 1.3 used 14). Such a change is made as release
1.3's was, with new cells. The spares serve fixes of a few to about fifteen gates, which one or two clusters
within reach can take.

Clusters
~~~~~~~~

Each logic column of the floorplan gets a grid of clusters, spread evenly across its width and along the core
height, with the densest grids in the ring control and the filter. A cluster's cells fill up to 3 um of a row
around the cluster's centre and as many rows as they need, three for a full kit and two for a light one.

=====================  ===================  ========  =========================================  ==================
column                 clusters             kit       register clock                             farthest point
=====================  ===================  ========  =========================================  ==================
ingest                 1 x 2                full      ``ing_clk`` port net                        48 um
channels 0 to 5        1 x 2 each           light     ``core_clk`` port net                       47 um
centre (ring control)  2 x 3                full      ``core_clk`` port net                       41 um
filter                 4 x 3                full      ``core_clk`` port net                       49 um
output                 1 x 2                full      ``out_clk``, after ``u_out_sync_gate``     52 um
=====================  ===================  ========  =========================================  ==================

The last column gives the Manhattan distance from the point of the column farthest from any cluster to the
nearest cluster's centre. In all there are 34 clusters (22 full, 12 light) of 628 cells, 448 gates, 34
registers and 146 tie cells, and each of the 10 columns has a spare clock gate with its tie cell: 648 cells.

Ties
~~~~

Inputs of NAND and AND gates are tied high and all other inputs low, which is each gate's non-controlling value,
so that a change can use some inputs of a gate and leave the others on their ties. A tie cell drives at most 10
inputs of its own cluster: a full kit has 12 high inputs on two TIEHI cells and 28 low inputs on three TIELO
cells, a light kit 2 high inputs on one TIEHI and 17 low inputs on two TIELO. The kit's Liberty gives tie cells
no load limit, so the bound is the block's own. It keeps each tie net within its cluster, a few microns and
about 5 fF, so that a change which takes an input off its tie reroutes a net of a few pins, and a faulty tie
reaches no more than ten inputs. The spare gates, their ties and the tie nets are dont_touch, so no repair of the
flow resizes, buffers or removes them.

Registers
~~~~~~~~~

A spare register is an LVT ``SDFHx1`` with its data, scan input and scan enable tied low and its output open.
Each column's spare registers hang behind a spare clock gate of their own (an ``ICGx1``, named
``spare_<column>_clock_gate``), whose enable and test enable a spare tie holds low. The gate takes the clock of
the column's domain: the ``ing_clk`` port's net in the ingest column, the output of the always-enabled
``u_out_fifo.u_out_sync_gate`` in the output column, and the ``core_clk`` port's net elsewhere. The spare stage
connects all of this before the tree is built, so that the tree builder makes the gate a sink like any other
clock gate and buffers the branch behind it, and a later change need not touch the clock tree. The branch does
not switch while the gate is shut, so the spare registers cost no clock power. A change that uses a spare
register moves its column's gate's enable from the tie to a tie-high cell or to the enable of the unit that it
serves, in metal alone. The spare registers are not dont_touch, because the tree builder stops on a dont_touch
sink, and they drive nothing, so no repair reaches them. The own check of the spare cells confirms that they come
through the flow unchanged.

Run r30 first hung the spare registers on the clock nets directly (trial t30j). Their 18 leaf buffers then
switched in every cycle, and with the registers' clock pins they took about 0.15 mW at TT, a third of the
standard cells' allowance over release 1.3.

The spare registers stay out of the scan chains. Scan swap and stitch pass over every cell of the spare prefix,
and the order stage stops if one turns up in a chain, so the 16 chains keep their lengths of 1,615 and 1,616
flops and no shift cycle is spent on a register that holds nothing. A change that puts a spare register to use wires its data input and output
and joins it to the nearest chain of its own clock domain in metal, since the block has full scan: its scan input
takes the output of the chain's neighbouring flop, whose old load then takes the spare's output, and its scan
enable moves from the tie to the nearest buffer of the scan enable tree. The spares hold no lockup latch, so the
neighbours must be of the register's own domain. The chain grows by one flop and its output's polarity turns,
as chain 8's did in release 1.3, and the chain order file and the integration notes give both.

Once its column's gate is open, a spare register loads in every cycle. A register of a gated unit therefore
takes its enable as a select in front of its data input (an AO22 and an inverter), or the column's gate takes
that enable where all of the column's used registers share it, and a synchronous reset takes a gate of its own,
all from spare gates and counted in the fix.

Area and leakage
~~~~~~~~~~~~~~~~

==========================================  ===================================================
figure                                      value
==========================================  ===================================================
spare cells                                 648 cells, 57.4 um2
share of standard-cell area                 0.52% of 11,128 um2 routed (run r31), against 1.5%
starting utilization                        52.00% without spares, 52.07% with them (57.4 um2
                                            more over a core of 82,746 um2)
outline                                     unchanged, since the floorplan sizes the core before
                                            the spares are placed
leakage at TT                               about 0.45 uW, from Liberty's mean leakage of each
                                            cell, an estimate (the tied inputs set the real state)
clock of the spare registers                10 spare clock gates, shut, and the tree's buffers behind
                                            them, which leak and do not switch (review row F11)
==========================================  ===================================================

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change that uses spares is an ECO script on the routed database. It finds the spares it needs by name near
the logic that it changes, takes their inputs off the tie nets onto signal nets, connects their outputs, and
routes again only the nets that it touched: their wires are destroyed, global routing takes them in an
incremental session, and the detailed router routes them. No cell is added, moved, resized or removed, fill
included, so the base layers stay as they are. The change's own sign-off configuration holds it to that with a
``[frozen]`` table whose start is this release's routed DEF and whose keep list holds ``base_layers`` (the same
cells in the same places, fill too), with ``clock_tree``, ``pins``, ``pin_order`` and ``outline``. A spare
register that the change uses is already a sink of its clock leaf, so the clock tree needs no exception. The
change names the spares that it uses in a file of its own, one a line, given to make as ``OWN_SPARES_USED``: the
spare cell check then holds those to their cell and place alone, the scan balance check lets them into a chain,
and the hand-off's spare-cell list marks them used. A
spare of the wrong kind or place cannot be helped in metal; the change is then made with new cells.

Verification
------------

The reference model is a sample-level SystemVerilog model of ingest, ring, capture and requantization. The
self-checking top-level testbench drives the ports as the Interface page describes and checks every output word
against the model. The protocol between the ring writer, the capture reader and the overwrite guard is
model-checked in Murphi, as the Protocol models page describes. Sign-off is the ``signoff`` command, run once for
each speed grade with its own configuration, for modes ``func`` and ``shift`` and corners SS, TT and FF.
