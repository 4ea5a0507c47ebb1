Units
=====

The block is one flat level, ``honfleur_drb``. Its units are SystemVerilog modules, one a file in ``rtl/``. This page
gives the signals between units, so that each unit can be built and tested on its own. All signals are active
high unless their name ends in ``_n``. Every register resets synchronously, or not at all, from its domain's
synchronized reset. No register has an asynchronous reset.

Hierarchy
---------

=================  ===========  ================================================================================
module             clock        contents
=================  ===========  ================================================================================
honfleur_drb       all          reset synchronizers, unit instances, scan ports (``scan_out`` tied low)
ingest             ing          packet parser, synchronization, SEC-DED encoder, inversion mask, tap word assembly
ing_to_core        ing, core    holding registers and toggle, toggle detector, ingest reset status to core
ring_buffer        core         write port, window (``start``, ``newest``), read arbitration, guard
ring_bank          core         one bank: write/read arbitration, read data register, SEC-DED decoder
ring_bank_ram      core         wrapper of ``fakeram7_2048x39``
trigger            core         handshake and accept rule
rewind             core         delay tables, K_max, start offsets, step and visit sequencer, stalls, abort
tap_store          core         tap set states, load tracking, tap reads for the FIR
tap_ram            core         wrapper of ``fakeram_256x128``
fir                core         history array, tap registers, complex MACs, accumulator, scale tables,
                                requantizer
fir_history        core         history array: 64 stages of 240 columns, a clock gate and a tail lockup latch
                                for each column
out_packer         core         header, data and trailer words, capture status counters
out_fifo           core, out    16 x 65-bit asynchronous FIFO with Gray pointers and reset handshake
out_link           out          credit counter and output registers
sync_2ff           any          two-stage synchronizer
clock_gate         any          wrapper of ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``
lockup_latch       any          wrapper of ``DLLx1_ASAP7_75t_L``, open while its clock is low
=================  ===========  ================================================================================

Resets
------

``honfleur_drb`` synchronizes each reset port with a ``sync_2ff`` in its own domain and gives each unit an
active-high synchronous reset: ``core_rst``, ``ing_rst`` and ``out_rst``. Because no scan flop has an
asynchronous clear, ``sync_2ff`` takes the raw reset as data: its output is ``rst_n`` delayed by two cycles, and
the unit resets are its inverse.

A register that a unit reset clears can still load at the edge at which that reset rises. ``trigger`` therefore
gates ``trig_ready`` and ``trig_accept`` with ``core_rst``, so that both are low from the reset's first cycle.

Which domain sees which other domain's reset:

=====================  ============  ===================================================================
signal                 domain        source
=====================  ============  ===================================================================
ing_in_reset           core          ``ing_to_core``: ingest reset, seen in the core domain
core_in_reset_ing      ing           ``ing_to_core``: core reset sampled by ``ing_clk``; an inversion
                                     payload word taken at that edge is lost
core_reset_seen_ing    ing           ``ing_to_core``: core reset, stretched by one core cycle and sampled
                                     by ``ing_clk``; clears the inversion mask pending at that edge,
                                     before the word taken at that edge applies
out_in_reset           core          ``out_fifo``: output reset, seen in the core domain through sync_2ff
core_in_reset_out      out           ``out_fifo``: core reset, seen in the output domain through sync_2ff
=====================  ============  ===================================================================

Ingest items
------------

``ingest`` produces at most one item an ingest cycle. ``ing_to_core`` holds it in ingest-domain registers with a
toggle, and the core domain raises ``item_valid`` for exactly one core cycle per item. While either side is in
reset the core's copy of the toggle follows the ingest's, so no item appears when a reset ends.

=============  =====  =====================================================================
signal         width  meaning (core domain, valid with ``item_valid``)
=============  =====  =====================================================================
item_valid     1      one item this cycle
item_kind      3      0 ring word, 1 tap word, 2 delay value, 3 scale value, 4 capture length,
                      7 resynchronization (the parser lost lock)
item_sample    24     ring word: sample index S
item_word      5      ring word: payload word w; tap word: bits 1:0 hold the quarter
item_index     6      tap word: channel; delay or scale value: table index
item_set       2      tap word: set
item_data      128    ring word: [38:0] encoded word; tap word: four taps, tap 4q+j in bits
                      32j+31:32j; delay, scale, length: [15:0]
ing_in_reset   1      ingest in reset (not qualified by item_valid)
=============  =====  =====================================================================

A tap word is one quarter q (taps 4q to 4q+3) of one channel's 16 taps, so a segment gives four tap words. A table
value with index 0 starts a table, and one with index 63 completes it if indices 0 to 63 all arrived in order.

Capture engine to filter
------------------------

``rewind`` issues visits. A visit is four core cycles long: the cycle with ``visit_valid`` and the three after it.
Visits never overlap, and any gap between them is a wait.

=================  =====  ==================================================================
signal             width  meaning (from ``rewind``)
=================  =====  ==================================================================
cap_start          1      one cycle, at the accepting handshake
cap_set            2      capture's tap set, stable while ``cap_active``
cap_active         1      from the accepting handshake until the trailer is written
cap_abort          1      one cycle: results still in flight are to be dropped
visit_valid        1      first cycle of a visit
visit_channel      6      channel of the visit
visit_sample       16     the channel's sample, {Y_Q, Y_I, X_Q, X_I}
visit_output       1      the visit belongs to an output step (n >= 15)
=================  =====  ==================================================================

``tap_store`` passes tap words to ``fir`` as it reads them (``tap_valid``, ``tap_quarter``, ``tap_data``), into the
back half of the filter's double-buffered tap register. ``rewind`` issues a visit of channel 0 only once
``tap_ready`` is high, and after that one visit every four cycles
at most; ``tap_store`` keeps the taps of the next channel ready within four cycles of each visit.

=================  =====  ==================================================================
signal             width  meaning (from ``tap_store`` and ``fir``)
=================  =====  ==================================================================
set_loaded         4      tap set s is loaded
tap_ready          1      the taps for the first visit of the capture are in the tap register
load_dropped       1      one cycle per tap load dropped because its set is in use
res_valid          1      one cycle per visit, a fixed latency of at most 24 cycles after
                          ``visit_valid``
res_channel        6      channel of the result
res_output         1      copy of ``visit_output``
res_data           32     {Y_Q, Y_I, X_Q, X_I}, 8 bits each
=================  =====  ==================================================================

Capture engine to output
------------------------

``out_packer`` writes words into ``out_fifo``. ``rewind`` only issues a visit when enough room is left for every
result in flight and the trailer.

=================  =====  ==================================================================
signal             width  meaning
=================  =====  ==================================================================
fifo_wr_valid      1      write one word
fifo_wr_data       65     {ctrl, data[63:0]}
fifo_free          5      free entries as seen by the write side (0 to 16), pessimistic
out_in_reset       1      the output domain is in reset
=================  =====  ==================================================================

Clock gating
------------

Every register of a functional clock sits behind a ``clock_gate`` (``clk``, ``enable``, ``test_enable``,
``gclk``). Units gate at two levels: a unit gate that stops the unit when it is idle, and fine gates for wide
registers that load rarely (history array columns, tap registers, configuration tables, the ingest holding
registers). ``test_enable`` is ``scan_en`` everywhere, so every gate is open in shift.

History array
-------------

``fir_history`` (``STAGES`` = 64, ``BITS`` = 16, ``SAMPLES`` = 15) holds the 15 past samples of each of the 64
channels: stage 0 is the head, which the filter reads, and stage 63 the tail, which it writes. With ``shift``
high every stage takes the one behind it at the clock edge, and stage 0's channel leaves the head. Bit c of
every stage forms column c, with a ``clock_gate`` of its own (240 gates, all on ``shift``). Odd stages hold their
channel's samples and even stages the complement, so each register loads the complement of the one before it,
and ``head`` is the complement of stage 0's registers. The tail of column c takes the head of column c - 16, and
the tails of columns 0 to 15 take ``sample``, which ``fir`` holds as its complement (``sample_mac_inverted``) so
that it leaves that register without an inverter. Each tail input passes a ``lockup_latch`` (a wrapper of
``DLLx1_ASAP7_75t_L``, open while its clock is low) on the clock of the register that launches into it: the
gated clock of column c - 16, or ``sample_clk``, the clock of the sample register. The array is therefore 16
shift paths of 960 registers, bit p running through columns p, p + 16, ..., p + 224, which the scan chains use
in shift mode (plan, Budgets).
