Interface
=========

This is what ``honfleur_drb`` shows at its ports. A testbench that drives the ports as described here and
checks them against the rules below verifies the block. Sample indices, delays and counts are unsigned unless
a field says otherwise. Differences of 24-bit sample indices are taken modulo 2^24 and read as signed
numbers (range -2^23 to 2^23-1).

Ports
-----

================  =====  ==========  ==========  ================================================================
port              dir    width       clock       use
================  =====  ==========  ==========  ================================================================
core_clk          in     1                       core clock, 1.125 GHz or 1.25 GHz by speed grade
ing_clk           in     1                       ingest clock, core_clk divided by 4 at the top (281.25 or
                                                 312.5 MHz), rising edges aligned with every fourth core_clk edge
out_clk           in     1                       output clock, 390.625 MHz, asynchronous to the other two
core_rst_n        in     1           async       core domain reset, active low
ing_rst_n         in     1           async       ingest domain reset, active low
out_rst_n         in     1           async       output domain reset, active low
ing_valid         in     1           ing_clk     ``ing_data`` holds a stream word
ing_data          in     32          ing_clk     stream word
trig_valid        in     1           core_clk    a trigger is presented
trig_data         in     64          core_clk    trigger word
trig_ready        out    1           core_clk    high for one cycle, the handshake cycle
trig_accept       out    1           core_clk    decision, read in the handshake cycle
out_valid         out    1           out_clk     ``out_data`` carries a word in this cycle
out_data          out    64          out_clk     output word
out_ctrl          out    1           out_clk     the word is a header or trailer, not sample data
out_credit        in     1           out_clk     a credit is offered
out_credit_ready  out    1           out_clk     high while credits can be taken (output domain out of reset)
scan_en           in     1           static      0 in functional mode, 1 in scan shift
scan_in           in     16          scan clk    scan chain inputs
scan_out          out    16          scan clk    scan chain outputs
================  =====  ==========  ==========  ================================================================

The block comes in two speed grades, 1.125 GHz and 1.25 GHz, which differ only in the periods of ``core_clk`` and
``ing_clk``. The port delays below are the same in ns at both, and every bound that this page counts in cycles
holds at both.

In functional mode ``scan_en`` is held low and ``scan_in`` is ignored. ``scan_out`` is driven low by the RTL
and becomes the chain outputs once scan is inserted.

Every output is driven from a register, ``trig_ready`` and ``trig_accept`` through a gate that holds them low
while the core domain is in reset. ``out_data`` and ``out_ctrl`` hold their last value while ``out_valid`` is
low, and are zero from the edge after the one at which ``out_credit_ready`` falls, until the next word.
``trig_accept`` is low in every cycle in which ``trig_ready`` is low.

Port timing
~~~~~~~~~~~

Delays are counted from the mean arrival of the port's clock at the block's registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

==========================================  ==========  ===============  ===============
ports                                       clock       max              min
==========================================  ==========  ===============  ===============
ing_valid, ing_data (input)                 ing_clk     1.42 ns          0.10 ns
trig_valid, trig_data (input)               core_clk    0.49 ns          0.03 ns
trig_ready, trig_accept (output)            core_clk    0.40 ns          0 ns
out_valid, out_data, out_ctrl,              out_clk     1.15 ns          -0.04 ns
out_credit_ready (output)
out_credit (input)                          out_clk     1.15 ns          0.04 ns
scan_in, scan_en (input, shift mode)        scan clock  2.0 ns           0.5 ns
scan_out (output, shift mode)               scan clock  2.0 ns           0 ns
core_rst_n, ing_rst_n, out_rst_n            none        none             none
==========================================  ==========  ===============  ===============

The reset ports are asynchronous and enter a synchronizer in their own domain. An output delay of -0.04 ns
means that the receiver needs the data held 40 ps after its clock edge.

Ingest stream
-------------

The channelizer sends packets on ``ing_data``. Only words with ``ing_valid`` high count, so idle cycles may fall
anywhere, inside packets too. A packet is a header word and a payload whose length follows from the header's type.

Header word
~~~~~~~~~~~

=======  =========  =================================================
bits     field      value
=======  =========  =================================================
31:28    sync       4'b1010
27:24    type       packet type, table below
23:0     argument   by type; bits marked zero must be zero
=======  =========  =================================================

====  ====================  ========  ================================================================
type  packet                payload   argument
====  ====================  ========  ================================================================
0     data frame            32        [23:0] sample index S
1     tap segment           16        [9:8] tap set, [5:0] channel; [23:10] and [7:6] zero
2     delay table           64        zero
3     scale table           64        zero
4     capture length        0         [15:0] N; [23:16] zero
5     diagnostic inversion  1         [6:0] inversion mask bits 38:32; [23:7] zero
====  ====================  ========  ================================================================

A header is well-formed when its sync field is 4'b1010, its type is 0 to 5, and its zero bits are zero. Types 6
to 15 are not well-formed.

Payloads
~~~~~~~~

A data frame carries one sample time of all 64 channels. Payload word w (0 to 31) holds channels 2w (bits 15:0)
and 2w+1 (bits 31:16). Each channel's 16 bits hold four 4-bit two's-complement values:

=======  ============================
bits     value (within a channel)
=======  ============================
3:0      polarization X, I
7:4      polarization X, Q
11:8     polarization Y, I
15:12    polarization Y, Q
=======  ============================

A tap segment carries the 16 complex taps of one channel in one tap set. Payload word k is tap h_k, with the
16-bit two's-complement I part in bits 31:16 and Q in bits 15:0.

In a delay table, payload word c bits 15:0 hold the delay constant K_c of channel c. In a scale table, payload word
c bits 15:0 hold the output scale S_c of channel c. Bits 31:16 of table words are ignored.

The diagnostic inversion packet's payload word holds bits 31:0 of a 39-bit inversion mask, and the header holds
bits 38:32.

Synchronization
~~~~~~~~~~~~~~~

The parser is either hunting or locked. It hunts after ``ing_rst_n`` and after a bad header, and applies nothing
while it hunts. Packets are applied only while it is locked.

While hunting, the parser follows one chain of candidate headers. A word that is tested and is well-formed
becomes the next link of the chain. The payload that the link's type declares is then skipped, and the word after
it is tested. A word that is tested and is not well-formed ends the chain, and the next word is tested as the
start of a new chain. When a chain reaches three links, the parser is locked, and the packet of the third link is
the first that is applied. The first word after ``ing_rst_n`` ends, and the word after a bad header, are tested.

While locked, the word after each packet is expected to be a header. If it is not well-formed, it is a bad header:
the parser starts hunting with the word after it, and the packet in progress (only a tap load can be in
progress across packets) is cut short.

Because payload can hold any value, one well-formed word inside a payload is never enough to change the
configuration: three headers at the distances that their lengths declare are needed.

What a packet does
~~~~~~~~~~~~~~~~~~

Data frame with sample index S
    Payload word w is encoded with a (39,32) SEC-DED code and written to the ring. Bits 31:0 of the stored word
    are the payload word itself and bits 38:32 are check bits. The ring keeps the last 512 sample times, in
    slot S mod 512.

Tap segment for set s, channel c
    Part of a tap load of set s, described below.

Delay table, scale table
    The 64 values are collected and, once the whole packet has arrived, take effect together. While a capture
    runs, they wait and take effect when it ends. A table packet cut short (a bad header, ``ing_rst_n``, or
    ``core_rst_n`` during its payload) has no effect. Only one table of each kind can wait: a table packet whose
    first payload word arrives while a complete one of its kind waits for the end of a capture discards the
    waiting one, whether or not the new one completes.

Capture length N
    The number of output steps of the next capture (0 to 65535). It takes effect at the next trigger that is
    accepted.

Diagnostic inversion with mask M
    The next ring word written after the packet is stored XORed with M (after encoding). One bit set in M gives a
    corrected error when the word is read, two bits an uncorrectable one. The mask is used once. Two inversion
    packets before a ring word is written combine by XOR. ``ing_rst_n`` and ``core_rst_n`` clear a pending mask.
    With three or more bits set, the word's data and counts are undefined.

Tap loads
~~~~~~~~~

A tap load of set s is 64 tap segments of set s, channels 0 to 63 in order. Other packet types may come between
its segments. Set s is unloaded from the first segment of a load until the last, and loaded after the last. A
set is unloaded after ``core_rst_n``.

- A segment for channel 0 of set s starts a load of set s. A load that was in progress is cut short first.
- A segment for channel c above 0 of set s continues the load in progress if that load is of set s and its last
  segment was for channel c - 1. Any other such segment is ignored, and cuts short a load in progress.
- Only one load is in progress at a time.
- A load is cut short by a bad header, by ``ing_rst_n`` and by ``core_rst_n``. A load that is cut short leaves its
  set unloaded, and the rest of its segments is ignored, even where the packet goes on after a core reset has
  ended. The core takes taps four at a time, so a first segment cut short before its fourth tap word has not
  started the load, and the set keeps its taps and its state. The ingest keeps the words of a group. Where the
  ingest takes a first segment's tap h_3 at the edge that ends cycle j, a core reset whose last cycle in reset
  (after the core's synchronizer) is cycle j + 4 or earlier does not cut that segment, and its load starts at
  h_3 with all four words. A reset whose last cycle is later cuts it short.
- The core sees tap words four at a time, so a load in progress ends at tap h_3 of the segment that starts
  another load or does not continue it, not at that segment's header. A first segment that is cut short before
  its tap h_3 was cut by ``ing_rst_n`` or ``core_rst_n``, which cut the earlier load short too. Either way the
  earlier load's set stays unloaded, and the set of the segment that was cut short keeps its taps and its state.
- A load whose start the core sees while its set is in use by a capture is dropped whole: its segments are
  ignored, the set keeps its taps and stays loaded, even if the dropped load is later cut short, and the load
  counts once in the next trailer's dropped-loads field. A set is in use from the handshake that accepts a
  trigger on it until its capture's trailer has been written.

So a capture never uses a mix of old and new taps, and a trigger on a set that is being loaded is refused.

Trigger
-------

Trigger word
~~~~~~~~~~~~

=======  ==========  =====================================================================
bits     field       use
=======  ==========  =====================================================================
23:0     T           sample index of the pulse, in the stream's own count
39:24    DM          dispersion measure, in units such that the delay of channel c is
                     floor(DM x K_c / 65536) samples
41:40    set         tap set
49:42    tag         echoed in the header and trailer
63:50    reserved    ignored
=======  ==========  =====================================================================

Handshake
~~~~~~~~~

A trigger is presented while ``trig_valid`` is high. Once raised, ``trig_valid`` and ``trig_data`` must stay
unchanged until the handshake. The handshake cycle is the cycle in which ``trig_valid`` and ``trig_ready`` are
both high. ``trig_ready`` is high only in a handshake cycle, and ``trig_accept`` in that cycle is 1 if the
trigger starts a capture and 0 if it is refused. A trigger is first presented in the first cycle in which
``trig_valid`` is high with no handshake since the previous one. Whenever the core domain is out of reset, the
handshake comes within 6 core cycles of that first cycle, counting it as cycle 1. While the core domain is in
reset, ``trig_ready`` is low.

Accept rule
~~~~~~~~~~~

Let D_max = floor(DM x K_max / 65536), where K_max is the largest of the 64 delay constants in effect, and
t_min = T - D_max, the start of the most delayed channel. Let ``newest`` be the last sample time whose frame has
been written whole, and ``start`` the sample index that opened the valid window. With
A = min(newest - start, 508), where newest - start is counted as the sample times since the window opened,
without wrap-around, and d = newest - (t_min - 15), the trigger is accepted when all of these hold:

1. no capture is running (from an accepting handshake to its trailer being written);
2. the tap set is loaded;
3. the valid window is not empty (a frame has been written whole since the window opened), both when ``newest``
   is read and in the decision cycle;
4. the output domain is out of reset;
5. -512 <= d <= A.

Otherwise it is refused. Condition 5 asks that the oldest sample the capture needs, t_min - 15, is still in the
ring with two sample times of margin, and that it is no more than one ring depth ahead of the writer. The state
is read between the first presentation and the handshake: ``newest`` and the window's span once, early, and
whether a capture runs, the set is loaded, the window is empty and the output is in reset in the decision cycle,
which is the cycle before the handshake. A test that places a trigger on the edge of condition 5 must keep
``newest`` unchanged over those cycles. The output domain entering reset refuses the trigger if the core sees it
by the decision cycle, and ends the new capture at once if the core sees it in the handshake cycle, as it would
end a running one. The core sees the output domain enter or leave reset at the second or third ``core_clk`` edge
after ``out_credit_ready`` falls or rises. Tap loads and window restarts are ordered against the decision in the
same way, as the next section states. So a capture never runs on taps, a window or an output that changed under
its decision.

Loads and restarts during the decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted from the trigger's first presentation as cycle 1, so cycle 0 is the cycle before it. A trigger
is refused if the core sees the start of a load of the trigger's tap set, or a restart of the valid window, in
any cycle from cycle 1 up to and including the decision cycle (cycle 5 when the handshake comes in cycle 6). One
seen before cycle 1 refuses it through conditions 2 and 3 for as long as the load runs or the window stays
empty. If the trigger is accepted, a load of its set whose start the core sees in the handshake cycle or later
meets the set in use, so it is dropped whole and counted, and the capture keeps its taps. A restart that the core
sees in the handshake cycle or later aborts the capture with status 2.

Because ``ing_clk`` is aligned with ``core_clk``, the core sees each of these events a fixed number of core
cycles after the ``ing_clk`` edge behind it. When that edge ends cycle j, the event is seen in the cycle below.

===================================  ==========================================================  ===========
event                                ``ing_clk`` edge                                            seen in
===================================  ==========================================================  ===========
load start                           the edge that takes tap h_3, payload word 3 of the load's   cycle j + 6
                                     first segment
window restart by a data frame       the edge that takes the frame's payload word 0              cycle j + 8
window restart by ``ing_rst_n``      the second edge after ``ing_rst_n`` falls, at which the     cycle j + 7
                                     reset takes effect
frame written whole                  the edge that takes the frame's payload word 31 (``newest``  cycle j + 8
                                     moves, the window opens)
delay or scale table in effect       the edge that takes payload word 63, when no capture (and,  cycle j + 8
                                     for a delay table, no decision) holds the table
set loaded                           the edge that takes tap h_15 of the load's segment for      cycle j + 7
                                     channel 63
capture length in effect             the edge that takes the packet's header                     cycle j + 7
===================================  ==========================================================  ===========

The core takes tap words four at a time, and it sees a data frame start with the frame's first payload word, so
neither event starts with its packet's header. With the handshake in cycle 6, a trigger is refused when tap h_3
is taken at the edge that ends cycle -1 or earlier, when the restarting frame's word 0 is taken at the edge that
ends cycle -3 or earlier, and when the ingest reset takes effect at the edge that ends cycle -2 or earlier.

A capture takes the capture length and scales in effect in its handshake cycle, a table that takes effect in that
cycle included. A delay table does not take effect from cycle 3 of a trigger's presentation to its handshake. It
waits until the trigger is refused or its capture ends, so D_max and the capture use the same constants.

Capture
-------

An accepted trigger starts a capture with the tap set of the trigger, the delay constants and scales in effect,
and the capture length N in effect. Channel c starts at t_c = T - floor(DM x K_c / 65536).

The capture runs N + 15 steps, n = 0 to N + 14. In step n it visits channels 0 to 63 in order and reads sample
t_c - 15 + n of each. Steps 0 to 14 only fill the filter history. Step n = 15 + m (output step m, 0 to N - 1)
gives output sample y_c(t_c + m) of every channel, for both polarizations:

    y_c(t) = sum over k = 0..15 of h_k x_c(t - k)

where x_c is channel c's complex input of one polarization, h_k the channel's tap k in the capture's set, and the
product is complex. The sum is exact (25 bits). Each of its I and Q parts is then requantized with the channel's
scale S_c, rounding half to even:

    r = floor((sum x S_c + 32768) / 65536)

    q = saturate to [-127, 127] of (r - 1 if (sum x S_c) mod 65536 = 32768 and r is odd, else r)

A product whose remainder (sum x S_c) mod 65536, taken as 0 to 65535, is exactly 32768 is a tie. It lies halfway
between r - 1 and r and goes to the even one of the two. Every other product rounds to the nearer step.

The clip is symmetric about zero, so the level -128 (0x80) never leaves the block and the link formatter may use
it as its mark of a blanked sample. Rounding comes first, so a tie at -127.5 or -128.5, which rounds to -128,
leaves as -127 (0x81), and one at +127.5 rounds to +128 and leaves as +127.

Releases 1.0 to 1.2 round every tie up, so their q is the saturated r. Release 1.3 rounds half to even by an ECO
on release 1.2's layout, and from release 1.4 on the RTL itself rounds half to even. Releases 1.0 to 1.4
saturate to [-128, 127], which biases a channel that clips on both rails towards the negative one (run r33).
Release 1.5 clips to [-127, 127], by an ECO in the metal layers on release 1.4's layout.

A visit of a sample that is not yet written (t_c - 15 + n > newest) waits until it is. A visit also waits for room
in the output queue. Waiting changes no value. Without waits a step takes 256 core cycles. A sample time of 400
ns is C = 450 core cycles at 1.125 GHz and 500 at 1.25 GHz, so a capture reads C/256 times as fast as the stream
is written (1.758 and 1.953), and the oldest channel pulls away from the writer. The youngest channel closes on
the writer by 1 - 256/C sample a step (0.431 and 0.488), so a capture whose youngest start is fewer than
(1 - 256/C)(N + 15) samples behind the newest sample will wait in its later steps and run at the sample rate
there. A testbench that writes a frame every 450 core cycles sees the 1.125 GHz figures at either grade.

Overwrite guard
~~~~~~~~~~~~~~~

During step n the oldest live sample is t_min - 15 + n. Every ring write is checked, words of partial frames
included. A write of a sample s with s - (t_min - 15 + n) >= 512 aborts the capture in the cycle of the write,
and every read request, read word and result still in flight is dropped, in all banks. The write itself goes
ahead, since the stream cannot wait. The capture ends with a trailer whose status is 1. Every word sent before
the trailer is correct. The guard and window restarts act until the capture's last read. If the guard and a
restart fire on the same write, the status is 2.

Window restart
~~~~~~~~~~~~~~

The valid window restarts, and is empty until its first frame is written whole, when:

- a data frame starts whose sample index S is not newest + 1 while the window is not empty (a forward gap or a
  backward step);
- ``ing_rst_n`` is asserted.

A restart aborts a running capture, which ends with a trailer whose status is 2. While the window is empty,
every data frame that starts sets ``start`` to its sample index, so a frame that was cut short (by
``core_rst_n``, which loses its first words) never opens the window. The parser itself never ends a frame early:
it only loses lock at a header position.

SEC-DED
~~~~~~~

Every ring word read by a capture is checked. A single-bit error is corrected, and counted as corrected. A
double-bit error is counted as uncorrectable, and the stored bits 31:0 are used as read. Each visit reads its
channel's word, so a word that holds two channels counts once for each channel that is visited. Counts cover
every visit of the capture, fill steps included, and saturate at 4095. In an aborted capture they cover the
visits made up to the abort, including those whose words were dropped.

Output
------

Words
~~~~~

A capture sends a header, then 32 data words for each output step, then a trailer. ``out_ctrl`` is 1 on headers and
trailers and 0 on data words. A header always starts a new capture, so a receiver that meets a header while it
waits for data or a trailer takes the previous capture as cut off (``core_rst_n`` or ``out_rst_n``).

Header, ``out_ctrl`` = 1:

=======  ==========  ==========================
bits     field       value
=======  ==========  ==========================
63:60    type        4'h1
59:58    set         trigger's tap set
57:50    tag         trigger's tag
49:34    DM          trigger's DM
33:10    T           trigger's sample index
9:0      zero
=======  ==========  ==========================

Data word w of an output step, ``out_ctrl`` = 0: channel 2w in bits 31:0 and channel 2w+1 in bits 63:32, each as:

=======  ==========================
bits     value (within a channel)
=======  ==========================
7:0      X, I
15:8     X, Q
23:16    Y, I
31:24    Y, Q
=======  ==========================

Trailer, ``out_ctrl`` = 1:

=======  ====================  ================================================================
bits     field                 value
=======  ====================  ================================================================
63:60    type                  4'h2
59:58    status                0 completed, 1 aborted by the overwrite guard, 2 aborted by a
                               window restart
57:50    tag                   trigger's tag
49:34    steps                 output steps whose 32 words were all sent
33:22    corrected             corrected words read, saturating
21:10    uncorrectable         uncorrectable words read, saturating
9:2      dropped loads         tap loads dropped since the previous trailer was written to the
                               output queue, saturating at 255
1:0      zero
=======  ====================  ================================================================

A completed capture has steps = N and 32 N data words. An aborted capture sends the header, the data words of
its complete output steps, possibly some data words of the output step in progress (each correct for its
position), and the trailer.

Credits
~~~~~~~

Credits are returned by the link formatter under a handshake. A credit is taken at each rising edge of ``out_clk``
that ends a cycle in which ``out_credit`` and ``out_credit_ready`` are both high, and at no other edge. The
formatter counts a credit as granted only when it is taken, so it may keep ``out_credit`` high while
``out_credit_ready`` is low and the credit waits. ``out_valid`` is high for one ``out_clk`` cycle per word, and only
while the count of credits taken and not yet used is above zero. Each word sent uses one credit. The count holds
at most 255: credits taken and not yet used, together with a credit that the formatter offers and has not yet
seen taken, must never exceed 255.

``out_credit_ready`` is low while the output domain is in reset and high otherwise. It falls at the edge at which
the reset takes effect and rises at the edge at which it ends, the second or third ``out_clk`` edge after
``out_rst_n`` falls or rises, as the synchronizer resolves. The count is zero from the edge after the fall until
the rise. A word whose ``out_valid`` rises at the edge of the fall is the last one sent, and ``out_valid`` is low
from the next edge until the reset has ended. So the credits outstanding at a reset are void on both sides, and
a credit offered while ``out_credit_ready`` is low waits for the end of the reset, whichever side releases first.

The formatter keeps ``out_credit`` low while its own receive side is in reset. Its receive side is reset only
through ``out_rst_n``, and its reset must take effect before this block's ends, so that the two resets overlap.
A synchronizer of up to three stages does so with the four-cycle minimum pulse.

Resets
------

Each reset port is asynchronous and is synchronized inside, so its effect starts two cycles of its own clock after
it falls, with that clock running, and ends two cycles after it rises. A reset must be held for at least four
cycles of its clock. The other domains keep running. From power-up until a domain's reset has taken effect, the
outputs of that domain are undefined, so the first reset of every domain must be applied with its clock running.
No trigger may be presented before the core has seen the output domain's first reset.

``ing_rst_n`` alone
    The parser hunts, and what it was doing is dropped. A tap load in progress is cut short and a table packet in
    progress has no effect. The core side sees the ingest in reset: the valid window restarts, and a running
    capture ends with a trailer whose status is 2. Ingest words taken at the edge at which the reset takes
    effect, and at every edge up to and including the one at which it ends, are ignored.

``core_rst_n`` alone
    A running capture ends with no trailer. The window is empty, every configuration value returns to its reset
    value, and every tap set is unloaded. ``trig_ready`` is low. The output queue is emptied on both sides.
    Words already in the output queue may still leave, each correct, for up to four ``out_clk`` cycles after the
    core's reset takes effect. ``out_valid`` then stays low until a new capture sends its header. A packet is
    lost when the core is in reset at any time from its first payload word to its last (a capture length, when
    its header arrives in the reset). A header alone in the reset loses nothing. A frame so cut is not counted
    as written. A tap load follows the rule of the tap loads above, since the core sees tap words four at a time.

``out_rst_n`` alone
    ``out_credit_ready`` is low and the credit count returns to zero, the output queue is emptied on both sides and
    a running capture ends with no trailer. Triggers are refused while the core domain sees the output domain in
    reset.

The integration requires ``out_rst_n`` to reset the link formatter's receive side with this block, so that
neither side keeps credits or words of the other across a reset. The two may leave reset some cycles apart in
either order, since no credit is taken until ``out_credit_ready`` is high.

Reset values:

===============================  ===========
value                            after reset
===============================  ===========
delay constants K_c              0
output scales S_c                256
capture length N                 64
tap sets                         unloaded
dropped-loads count              0
diagnostic inversion mask        none
===============================  ===========

Concurrent requests
-------------------

=============================================  =====================================================================
case                                           outcome
=============================================  =====================================================================
ring write and capture read on one bank        the write goes first; the read follows in a later cycle with no
                                               effect on the output or on the timing of a step, because the read
                                               for a visit reaches its bank in the first cycle of the visit before
write of the slot that a capture still needs   the guard aborts the capture before the slot is read (status 1)
read of a sample not yet written               the visit waits until the sample's frame is written whole
tap load into the set in use                   dropped whole and counted; the capture keeps its taps
tap load into another set during a capture     applied
trigger on a set that is being loaded          refused
load of a trigger's set during its decision    refused if the core sees the load start by the decision cycle,
                                               else the load is dropped whole and counted
delay or scale table during a capture          takes effect when the capture ends (its trailer is written, or
                                               ``out_rst_n`` cuts it)
capture length during a capture                takes effect at the next accepted trigger
trigger during a capture                       refused
trigger while the core domain is in reset      no handshake until reset ends; then decided within 6 cycles
trigger while ingest or output is in reset     refused (window empty, output in reset)
credit starvation                              the capture waits for room; if the writer catches the oldest live
                                               sample meanwhile, the guard aborts it
valid-window restart during a capture          the capture aborts (status 2)
window restart during a trigger decision       refused if the core sees the restart by the decision cycle, else
                                               the capture aborts (status 2)
=============================================  =====================================================================
