Protocol models
===============

The ring writer, the capture reader and the overwrite guard share the ring's slots, the valid window and the
capture's step. Their protocol is checked in two Murphi models before the ring RTL is written. The first,
``model/ring_messages.m``, models the messages between the units and every ordering of them. The second,
``model/read_pipeline.m``, models the read pipeline of one capture cycle by cycle. Both run at the smallest size
at which requests collide: four ring slots and two channels. ``make model`` checks both (``model/model.mk``),
compiles each verifier with ``-O2 -mcx16``, runs it with two threads, and fails when a model reports an error or
runs for more than five minutes.

Scaling
-------

================================  ==============================  ==============================
quantity                          full size                       models
================================  ==============================  ==============================
ring slots (depth)                512                             4
channels                          64, two in a ring word          2, one in a ring word
ring words in a frame             32                              2
banks                             8                               2, one channel each (pipeline)
history H                         15                              1
output steps N                    configured                      2
sample index                      24 bits, modulo 2^24            4 bits, modulo 16
channel delay                     floor(DM x K_c / 65536)         0 or 1 sample, either channel
accept bound on d                 min(newest - start, 508)        min(newest - start, 1)
condition 5 lower bound           -512                            -4
ring words between state read     at most 2                       at most 2
and handshake
visit                             4 core cycles                   4 core cycles
ring write spacing                at least 4 core cycles          at least 4 core cycles
================================  ==============================  ==============================

The accept bound keeps its distance from the depth for the same reasons at both sizes. At the state read,
frame newest + 1 may be partly written, which takes the slot of newest - 511. Between the state read and the
handshake at most two more ring words arrive (one per ingest cycle in at most 6 core cycles), and they can
complete frame newest + 1 and start frame newest + 2, which takes the slot of newest - 510. The guard only
starts at the handshake, so the oldest sample needed must be newer than both: d <= depth - 3, which is 509 at
full size and 1 in the models. The bound of 508 in the specification holds with one sample time to spare.

Message model
-------------

The message model has these parts, each a small state machine:

- the stream, which sends frames word by word, continues its own count, or starts a frame with a forward gap
  (+1) or a backward step (-1, -2), and can send a resynchronization item in the middle of a frame (the ring
  buffer's item interface in the Units chapter allows one at any point);
- the ring write port with the valid window (``start``, ``newest``, frame tracking) and the overwrite guard,
  which sees every ring write, whole frame or not;
- the trigger, whose decision (the state read) and handshake are separate events, with ring writes between
  them;
- the capture engine, which reads the diagonal (sample t_c - H + n of channel c in step n), waits while a
  sample is not written, and sends a read request, receives read data and passes a filter result on;
- the output packer (header, data words, trailer with status and complete steps) and a receiver that checks
  what it gets;
- the ingest, core and output resets, with the core's delayed view of the output reset.

Each ring word carries the sample index it was written with and the identity of the stream that sent it (a
backward step or gap starts a new stream identity). A read is correct when both match what the visit asks for.
A wrong word marks the results that use it, through the filter history, and the receiver fails on a marked data
word. A read request, read data or filter result that reaches a unit in a state that does not expect it is an
error. The receiver also fails on a data word outside a capture, a data word out of step order, more words than
the capture length, a trailer outside a capture, a trailer whose step count differs from the words received, and
a completed trailer short of N steps.

Deadlock is checked by the verifier (a state with no move). The liveness property asks that from every
reachable state, with resets switched off for good, the capture can still reach its trailer.

Triggers are placed at every distance d from -5 to 2 from the window's newest sample, with every pair of
channel delays, so both edges of condition 5 are crossed. Any other trigger is refused in the same way as one
at -5.

Read pipeline model
-------------------

The pipeline model follows one trigger from its first presentation, and then its capture from the handshake,
one core cycle per transition. In each of the five cycles up to and including the decision, the core may see a
load of the trigger's set start and a frame start that restarts the window, and the decision refuses the trigger
if either was seen. A load may also start in the handshake cycle, where it meets the set in use and is dropped,
and a visit fails if a load is writing the capture's taps. In each cycle of the capture the inputs are whether a
ring word is written (at most one every 4 cycles), where a new frame starts (its own continuation, a gap or a
backward step, once per run) and whether the output queue has room for a visit. The start states cover every
distance of condition 5, every pair of delays, 0 to 3 ring words written past ``newest`` before the handshake,
and every phase of the write spacing.

=====================  =====================================================================================
stage                  behaviour
=====================  =====================================================================================
request                the next visit's read, presented to its bank in the first cycle of the visit in
                       progress; held while its sample is newer than ``newest``
bank arbitration       a ring write on the bank takes the cycle; the read goes in the next cycle
SRAM read              the macro reads the slot at the clock edge
read register          register beside the bank, one cycle after the read
decode                 decoded word register, one cycle after the read register
visit                  takes the decoded word in its first cycle; 4 cycles long; waits for output room
guard                  compares the write's sample with t_min - H + n in the write's cycle and aborts every
                       stage in every bank in that cycle
window restart         a frame start with a gap or a backward step aborts in the same cycle
=====================  =====================================================================================

The only stalls are the ones the specification states: a visit waits for an unwritten sample and for output
room, and a read yields its bank to a write for one cycle. There are no bypasses.

The model fails when a visit takes a word whose sample or stream differs from its own, when a decoded word is
overwritten before its visit, and when a write delays a visit whose sample was already written (the
specification says that a collision has no effect on the timing of a step). An invariant asks that while a read
is pending for a written sample, its slot still holds that sample, so the guard fires before an overwritten word
is read.

What the models leave out
-------------------------

- Tap sets and tap loads, except for the start of one load of the trigger's set in the pipeline model, during
  the decision or in the handshake cycle, which stands for condition 2 of the accept rule there. SEC-DED,
  configuration tables and the capture length packet.
- In the pipeline model, ring writes during the decision other than a restart, which the start states stand for.
  The restart's word is not held to the write spacing.
- The filter arithmetic: a result is a token that carries its step, channel and whether a wrong word went into
  it.
- Credits and the output queue's depth: the receiver takes each word as it is written, and output room is a free
  input of the pipeline model. Credit starvation is covered because a capture may stall for any time while the
  stream keeps writing.
- Synchronizer delays, except the core's view of the output reset; the core sees each ring word in the cycle of
  its write.
- In the message model, one stream fault or reset in a run (a gap, a backward step, a lost lock, or one reset).
  With two, the model ran past five minutes (9.7 million states in the first minute). The scratch runs with two
  faults below found their faults in seconds, but two faults are not checked exhaustively against the rules as
  decided.
- In the pipeline model, resets and a second stream fault. A reset ends the capture on the same path as an
  abort.

Results
-------

Both models pass with the rules as decided below.

=====================  ============  ===============  ========  =========================================
model                  states        rules fired      time      result
=====================  ============  ===============  ========  =========================================
ring_messages          6,495,784     62,604,434       96-106 s  no error, liveness holds, no deadlock
read_pipeline          14,518        43,489           < 1 s     no error, invariant holds
=====================  ============  ===============  ========  =========================================

Times are wall-clock with two threads. The message model's time includes its liveness check.

Findings
--------

Three faults were found in the rules of the Interface chapter, and one in the pipeline as first modelled.
Findings 1 and 2 need a data frame that ends early without a window restart. Under the Synchronization rules of
the Interface chapter a data frame, once applied, is always taken whole, and the resets that can cut it restart
or empty the window, so at the ports these two are latent. With resynchronization items inside frames removed,
the message model passes with the rules as first written (6,454,908 states, 89 s). They become faults as soon as
the ingest can end a frame early, for example on a resynchronization item, which the item interface allows.

1. Window restart, ``start``: "The first frame after a restart sets start" lets a frame that was cut short set
   ``start``. If the first frame after a restart loses lock part way, and the next frame is written whole, the
   window reaches back to the cut frame, whose slot holds words of an older sample. A trigger at the window's
   oldest edge is accepted and reads them (counterexample C1).
2. Window restart, backward step: the restart compares a new frame's index with newest + 1 only. When a frame
   is cut short and the stream then starts again at that frame's own index, this backward step is not seen,
   and a running capture reads samples of two different streams (counterexample C2).
3. Accept rule, the state read: the state is read in one cycle before the handshake, and a window restart
   between that read and the handshake is not seen. The capture starts on a window that has restarted, which
   the restart was meant to prevent, and reads words of the new stream under the old one's indices
   (counterexample C3). The output domain entering reset between the read and the handshake is not seen either:
   the capture starts while the output queue drops its words, and the receiver later gets a trailer with no
   header (counterexample C3b). This finding holds at the ports.
4. Read pipeline: if the next visit's read is registered in the first cycle of the visit in progress and reaches
   its bank a cycle later, a write to that bank delays the following visit by one cycle (counterexample P1),
   which contradicts the Concurrent requests table. SRAM read, read register and decode take three cycles, and a
   yielded cycle makes four, which is exactly one visit, so the read must reach the bank in the visit's first
   cycle.

Rules for the specification
---------------------------

These rules were decided while writing the models and are what the passing models check.

R1. While the valid window is empty, every frame that starts sets ``start`` to its sample index, so ``start`` is
the index of the first frame written whole after the restart.

R2. A data frame that ends before its last word (a resynchronization item inside it) restarts the valid window
if it is not empty. A running capture then aborts with status 2. R1 and R2 can instead be replaced by the rule
that a data frame, once applied, is always written whole unless a reset cuts it.

R3. A window restart, or the output domain entering reset as the core domain sees it, between the cycle in which
the accept rule reads the state and the handshake refuses the trigger.

R4. Ring writes between the state read and the handshake are not guarded, so the bound in condition 5 must not
exceed the depth less 3 (509). The value 508 is kept.

R5. An abort by the guard or by a window restart drops every read request, read word and filter result in
flight, in all banks, in the cycle of the write. No bank serves a read of a capture after its abort.

R6. When the guard and a window restart fire on the same write, the trailer's status is 2.

R7. The guard and window restarts act on a capture until its last read has been taken. A capture whose last read
has been taken completes with status 0.

R8. The read of visit k + 1 reaches its bank in the first cycle of visit k, once visit k has taken its word.
Reads are prefetched by one visit, and never further.

R9. The step n in the guard's oldest live sample t_min - 15 + n may be the step of the visit in progress or the
step of the prefetched read. With prefetch limited to one visit, both are safe.

R10. Every ring write is guarded, including the words of a frame that is never completed and the first word of a
frame that restarts the window.

Counterexamples as testbench cases
----------------------------------

The traces are at model size. Each case is restated at full size with the check that the testbench makes.

C1, frame cut short after a restart (finding 1, rule R1)
    Model trace: the window is empty. Frame 0 writes its word 0, then the parser loses lock. Frame 1 is written
    whole, so ``newest`` = 1 and ``start`` = 0. A trigger with t_min - H = 0 (d = 1) is accepted, and step 0 reads
    channel 1 of sample 0 from a slot never written.
    Testbench (ring buffer and trigger, driven through the item interface): after a restart, send items of frame
    S, words 0 to 9, then a resynchronization item, then frames S + 1 and on. Present a trigger with
    t_min - 15 = S. The trigger must be refused. With t_min - 15 = S + 1 it must be accepted and every word read
    correct.

C2, backward step to the index of a cut frame (finding 2, rule R2)
    Model trace: frames 0 to 2 are whole. A capture with t_min - H = 2 waits for sample 3. Frame 3 writes word 0
    and the parser loses lock. The stream starts again at index 3 with new data, frame 3 is written whole, and
    the capture uses sample 2 of the old stream and sample 3 of the new one.
    Testbench (item interface): during a capture, send items of frame W + 1, words 0 to 4, a resynchronization
    item, then a whole frame with index W + 1 and different payload. The capture must end with a trailer of
    status 2, and every data word before it must be correct.

C3, window restart between the state read and the handshake (finding 3, rule R3)
    Model trace (no frame cut short): frames 0 to 4 are whole. A trigger is decided as accepted with
    t_min - H = 6 (d = -2). Frame 6 starts, a forward gap, and the window restarts and opens at 6 before the
    handshake. The handshake accepts, and the capture runs on the restarted window without the abort that a
    restart must cause.
    Testbench: present a trigger that meets condition 5, and make the first word of a frame with a forward gap
    reach the ring in each of cycles 1 to 6 of the trigger's presentation (one run per cycle, or a sweep). The
    trigger is refused, or, if the handshake came first, the capture ends with status 2. A trailer with status
    0 fails the case.

C3b, output reset between the state read and the handshake (finding 3, rule R3)
    Model trace: frames 0 to 2 are whole. A trigger is decided as accepted (d = -4). The output domain enters
    reset, the core sees it, and the output domain leaves reset. The handshake then accepts while the core still
    sees the reset, so the header is dropped. The capture later ends, the core sees the reset end, and the
    trailer reaches the receiver with no header before it.
    Testbench: assert ``out_rst_n`` for 4 ``out_clk`` cycles so that the core sees it within cycles 1 to 6 of a
    trigger's presentation. The trigger must be refused, or the capture must end without a trailer. The link
    formatter model fails on any trailer or data word without a header after its own reset.

C4, condition 5 at its edge with writes during the decision (rule R4)
    Model trace (bound raised to depth - 2 = 2): frames 1 to 3 are whole and frame 4 writes word 0. A trigger
    with d = 2 is decided. Frame 4 completes and frame 5 writes word 0 into the slot of sample 1 before the
    handshake. The capture reads sample 5 as sample 1.
    Testbench: hold frame ``newest`` + 1 at 31 of its 32 words, present a trigger with d = 508, and let word 31
    and word 0 of the next frame arrive within the 6 cycles. The trigger is accepted, and every output word is
    correct with no abort. With d = 509 it is refused.

C5, abort with a read in flight (rule R5)
    Model trace (abort left the read request in flight): after a guard abort, the ring serves the pending read,
    and the read word reaches a capture that has ended.
    Testbench: a credit-starved capture in which the guard fires in a cycle where a read waits on its bank behind
    the write. After the trailer with status 1, no data word follows, and the trailer's step count equals the
    complete steps received.

C6, guard against the oldest channel (seeded fault G1 below)
    Model trace: channel 0 has delay 1 and channel 1 delay 0, so t_0 = 1, t_1 = 2 and the oldest live sample in
    step 0 is 0. While step 0 stalls, frames 3 and then 4 are written. The write of sample 4 into slot 0 must
    abort the capture.
    Testbench: two channels in one bank with delay constants that differ by one sample in the scaled DM. Starve
    credits so that the capture stalls in step n, and check that the abort comes on the write of sample
    t_min - 15 + n + 512 and not on a later one.

P1, read collision at a visit boundary (finding 4, rule R8)
    Model trace: the visit of channel 0 starts in cycle 8, and the read for channel 1 is registered. In cycle 9 a
    ring write to bank 1 (frame 3, word 1) takes the bank, the read goes in cycle 10, and the decoded word is
    ready in cycle 13 instead of cycle 12, so the next visit starts a cycle late.
    Testbench: ring-buffer unit bench in which every visit's read collides with a write on its bank in the
    visit's first and second cycles, with all samples written and room in the output queue. Visits must stay 4
    cycles apart. At top level, the sustained workload's ``realtime_ratio`` figure must not drop when ring writes
    come in bursts.

Seeded faults
-------------

Each model was run once, as a scratch copy, with a wrong rule, to see that it catches it. Every seeded fault was
caught.

=====================================================  ==============  ===========================================
wrong rule                                             model           result
=====================================================  ==============  ===========================================
G1: guard compares against the newest live sample      ring_messages   data word from a wrong sample, 37,381 states
(youngest channel) instead of the oldest
G1: the same                                           read_pipeline   slot overwritten while needed, 2,597 states
accept bound at depth - 2                              ring_messages   data word from a wrong sample (C4), 84,494
                                                                       states
accept bound at depth - 2                              read_pipeline   slot overwritten before the handshake, in
                                                                       the start state
abort leaves read requests in flight                   ring_messages   read request outside a capture (C5), 1,673
                                                                       states
``start`` set by the first frame (finding 1)           ring_messages   data word from a wrong sample (C1), 562,159
                                                                       states
no restart on a cut frame, two faults (finding 2)      ring_messages   data word from a wrong sample (C2), 637,797
                                                                       states
no refusal at the handshake (finding 3)                ring_messages   wrong sample, 275,897 states; without
                                                                       cut frames 152,483 states (C3); with
                                                                       backward steps only, trailer outside a
                                                                       capture (C3b)
read registered a cycle before its bank (finding 4)    read_pipeline   write delayed a visit (P1), 1,210 states
set and window read in cycle 2 of the decision         read_pipeline   slot overwritten while needed, after a
                                                                       restart in cycle 5, 8,590 states; with
                                                                       restarts left out, taps written under a
                                                                       capture, 4,650 states
set in use only from the cycle after the handshake     read_pipeline   taps written under a capture, after a load
                                                                       in the handshake cycle, 6,079 states
guard step from the prefetched read (rule R9)          read_pipeline   no error, 10,783 states
=====================================================  ==============  ===========================================

The last row is not a fault: it confirms rule R9.

Bench cases
-----------

Each counterexample above is a case in the top-level testbench, folded into one of its runs. The testbench drives
only the ports, so a case that needs a data frame ended early by anything but a reset is taken as close as the
ports allow. Under the Synchronization rules of the Interface chapter the parser never ends a frame early, and
both resets that can cut a frame also restart or empty the window, or end the capture. Cycle figures below were
measured on the present RTL and will move if the ingest or read pipeline changes, so the sweeps cover more cycles
than the hazard needs.

=====  ===========  ==========  ==================================================================================
case   run          reached     what the testbench checks
=====  ===========  ==========  ==================================================================================
C1     reset_core   yes, by a   A frame whose header and first ten words arrive while the core domain is in reset
                    core reset  and whose other words are written after it ends. A trigger whose oldest sample is
                                that frame is refused, and one on the next frame is accepted and gives correct
                                words with status 0.
C2     restart,     in part     ``restart``: while a capture waits for the next sample, the index just written
       reset_ing                comes again with new payload. Status 2, after exactly the 160 data words that
                                were due, all correct. ``reset_ing``: a frame cut by ``ing_rst_n`` during a
                                capture, then the stream resumes at the cut frame's own index. Status 2, and a
                                capture on the new window's oldest edge reads the new payload. A cut frame that
                                leaves the capture running is not reachable, since every cut restarts the window.
C3     restart      yes         40 triggers, each against a forward gap or a backward step that reaches the ring
                                from 16 cycles after the state read to 23 cycles before it. A refusal, or status
                                2 after an accept, and both outcomes must occur.
C3b    reset_out    yes         14 triggers against a 4-cycle ``out_rst_n`` pulse that the core sees from 4
                                cycles before the state read to 7 cycles after it. An accepted capture must be
                                cut with no trailer, the formatter model fails on any word without a header, and
                                a capture after each pulse must end with status 0.
C4     window       in part     A full ring with frame newest + 1 held at 31 words. 36 triggers, swept over 12
                                cycles: d = 508 with word 31 landing in the decision, d = 509 (always refused),
                                and d = 508 on the new newest with word 0 of the next frame landing in the
                                decision (always accepted). Every accepted capture is correct with status 0. The
                                two writes of the model trace are two ingest cycles apart with a header between
                                them, so only one of them can land in one decision.
C5     window       yes         A capture 494 samples behind a writer that sends frames back to back, so the
                                guard fires in output step 0 or 1, at 12 trigger phases. At one phase the guard's
                                write meets a pending read on bank 0. Every capture ends with status 1, no data
                                word follows the trailer, and its step count equals the complete steps received.
                                A capture that waits for credits has no read in flight, so this case uses one
                                that runs, and the credit-starved aborts stay in the same run.
C6     window       yes         Channel 1 is one sample older than channel 0 in bank 0, and the capture waits for
                                credits in output step 0. Writing t_min + 511 leaves status 0, and writing
                                t_min + 512 gives status 1.
P1     catchup      yes         Frames back to back during captures at the four phases of the core clock against
                                the ingest clock. At one phase reads meet writes on their bank in 176 cycles.
                                Every output step follows the previous one within 256 cycles and one output
                                clock cycle.
=====  ===========  ==========  ==================================================================================
