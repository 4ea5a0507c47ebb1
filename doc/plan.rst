Honfleur-DRB
============

Honfleur-DRB is the single-pulse capture and dedispersion ring buffer of one 160 MHz sub-band of a pulsar-timing
back end. It stores 64 channels of dual-polarization 4-bit voltages for 204.8 us, and on a trigger from the
incoherent search path reads the dispersed pulse back along its sweep, dedisperses each channel with a 16-tap
complex FIR and sends 8-bit samples to the link formatter. The chip carries 24 of these slices. The block is one
flat ASAP7 level, ``honfleur_drb``, with 12 SRAM macros.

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
``PARALLEL_TAPS`` is therefore 8.

Clocks and modes
----------------

===================  =================  =============  =============================  ==============================
clock (SDC name)     port               period         uncertainty, setup / hold      registers
===================  =================  =============  =============================  ==============================
core_clk             core_clk           888.889 ps     26.667 / 10 ps                 ring, trigger, rewind, taps,
                                                                                      filter, packer, FIFO write side
ing_clk              ing_clk            3555.556 ps    106.667 / 10 ps                ingest, holding registers
out_clk              out_clk            2560 ps        76.8 / 10 ps                   FIFO read side, output link
scan_clk_core,       each clock port    10 ns          300 / 10 ps, 60 ps between     every register
scan_clk_ing,        in shift mode                     different ports
scan_clk_out
===================  =================  =============  =============================  ==============================

``ing_clk`` is ``core_clk`` divided by four at the top, with coinciding edges, so every path between the two is
timed at one core period in both directions. ``out_clk`` comes from the link PLL and is asynchronous: paths
between ``core_clk`` and ``out_clk`` are bounded to one core period with the clock latencies ignored, and have no
hold check. The two modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en`` held at 1, one 10 ns
tester clock on each clock port, all timed together, within 50 ps of each other at the ports).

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

For static drop each rail is fed at one row of bumps, VDD at a quarter and VSS at three quarters of the height,
every 100 um along the strip. A bump is a 16 um pad on M9, so it feeds every strap of its net that passes under
it. The block has the whole 3% of the supply, since it is not part of a hierarchy. The macros are counted at 4.5
mW per ring bank and 3 mW per tap macro, 48 mW in all.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the middle of the north edge, and the tree builder balances it over the whole core. Macro
clock pins are on the register tree, balanced a little early so that macro input hold needs at most one delay cell a pin at the
fast corner. ``ing_clk`` enters from the west edge, and its tree is padded at the root to meet ``core_clk``'s
arrival at the crossing registers within 20 ps. ``out_clk`` enters from the east edge. Each tree is held to 350 ps
of insertion delay and 80 ps of skew, and ``core_clk`` and ``ing_clk`` to 80 ps at the crossing registers.
The tree's leaf clusters hold up to 64 registers within 80 um, so that each of the history array's 240 column
gates can drive its column through one leaf. The array's 240 lockup latches stay off the tree while it is built
and then join the leaf of the register that launches into them (Budgets).

Budgets
-------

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
with a lockup latch at each change of clock domain. Once the clock tree exists, each chain is put in order along the tree: flops on
one leaf stay together, a path stays whole behind its sample register, hops run from a later leaf to an earlier
one where the order allows, and every chain ends on a flop that reset sets, so that no scan output is unknown
after reset. Hold is repaired only after that, in both modes, on the ends that miss.

Verification
------------

The reference model is a sample-level SystemVerilog model of ingest, ring, capture and requantization. The
self-checking top-level testbench drives the ports as the Interface page describes and checks every output word
against the model. The protocol between the ring writer, the capture reader and the overwrite guard is
model-checked in Murphi, as the Protocol models page describes. Sign-off is the ``signoff`` command, configured
for modes ``func`` and ``shift`` and corners SS, TT and FF.
