Release 1.8: inversion mask over a core reset, fresh build at both grades
=========================================================================

Release 1.7 read ``core_rst`` in the ingest domain stretched by one core cycle and cleared the pending inversion
mask one ingest cycle after every ``ing_clk`` edge that saw that level. The first edge after a reset sees the
stretch alone, so the clear came one ingest cycle too late for the word taken at that edge:

- an inversion packet whose payload word was taken at the edge that ends the first cycle after a core reset was
  cleared with the old mask and lost, where the interface loses a packet only when the core is in reset during
  its payload;
- a ring word taken at that edge, after a reset of the minimum length that lies between two edges, was still
  stored with the mask pending before the reset.

Commit 7b50e82 gives the ingest side two levels sampled at each ``ing_clk`` edge: ``core_in_reset_ing``, the core
reset itself, under which the word taken at that edge is lost, and ``core_reset_seen_ing``, the reset stretched
by one core cycle, which empties the pending mask before the word taken at that edge applies. Ring data take the
emptied mask too. The release fault ``core_reset_not_stretched`` was brought up to the changed file and still
undoes the stretch.

Tests
-----

Commit ee6f4c5 adds two runs to the bench's reset line. ``reset_mask_payload`` takes an inversion header inside a
core reset of 61 to 65 cycles and its payload word 40 cycles later, so that the word is taken at the edge that
ends the reset's last cycle (lost) or the first to fourth cycle after it (the mask reaches word 0 of the next
frame). ``reset_mask_first_word`` holds a two-bit mask over a three-cycle reset between two ``ing_clk`` edges and
takes the next frame's word 0 at the first edge after it. Each run checks, against the bench's own model of the
synchronizer, that its words are taken at the intended edges, and fails if they are not (seen by shifting the
setup one cycle in a scratch copy).

In Verilator at 1.125 GHz, on release 1.7's RTL (fd7c4fb) and on the mended RTL:

::

    1.7      reset_mask_payload: inversion payload taken in cycle 1 after a core reset: trailer counts
             0 corrected 0 uncorrectable, wanted 0 and 2
             (uncorrectable words by case: last in reset 0, 1 after 0, 2 after 2, 3 after 2, 4 after 2)
    1.7      reset_mask_first_word: ... trailer counts 0 corrected 2 uncorrectable, wanted 0 and 0
    mended   reset_mask_payload: last in reset 0, 1 after 2, 2 after 2, 3 after 2, 4 after 2. BENCH PASS
    mended   reset_mask_first_word: BENCH PASS

The whole run list passed on the mended RTL under ``--only lock,design,bench`` of both configurations (17 of 17
items each, 526 s and 500 s), ``reset_mask`` and ``reset_handshake`` included. With ``core_reset_not_stretched``
applied to the mended RTL, ``reset_mask`` fails as before and ``reset_mask_first_word`` fails too;
``reset_mask_payload``, whose resets are long, does not catch it. The reset line grew from about 12 s to 17 s in
Verilator.

Weaknesses of the new runs: the payload taken in the first cycle after the reset counts as out of reset in the
bench's model only because the bench's ``core_clk`` process runs before its ``ing_clk`` process in that time step
(a simulator that ran them the other way makes the run fail, not pass); the locked model rejects ring words
within 40 cycles of a reset's end, so ``reset_mask_first_word`` gives the model that frame's words 40 cycles late,
writing the interface's rule into the bench; the flipped bits lie in one channel's half of word 0, so the data
check could miss the flip where that channel saturates, which the trailer's counts do not depend on; and each run
takes one header time and one phase.

Layout
------

The change is in the RTL, so the block was laid out again (no ECO), in a fresh clone of 7b50e82 with an empty
build folder: ``make gds THREADS=8``, 21.1 minutes. The flow's view at 800 ps: +74.9 ps after routing, +63.9 ps
on the sign-off's extraction before the last hold stages, +51.4 ps after them, hold +8.0 ps, 0 router markers,
global routing ending with one track over on one edge. The sign-off's ``--only slack,electrical``:

===========================  =========================  =========================
figure                       release 1.7 (run r43)      mended RTL (this run)
===========================  =========================  =========================
setup, func, SS, 1.125 GHz   +162.9 ps                  +137.6 ps
setup, func, SS, 1.25 GHz    +76.7 ps                   +51.4 ps
hold, worst                  +7.95 ps                   +7.94 ps
electrical                   pass                       pass (13 of 13, both)
===========================  =========================  =========================

The tightest path at 1.25 GHz now runs from ``u_ing_to_core.item_index[1]`` to the clock gate
``u_rewind.u_staging_gate``, no longer to a tap macro, so it rests on no macro view. The worst setup on the
flow's view fell from +74.9 ps after routing to +63.9 ps before the last hold stages and to +51.4 ps after them,
23.5 ps in all, where release 1.7's fell 3.7 ps (+80.3 to +76.6 ps). Why was not traced.

Synthesis gave 49,329 cells against release 1.7's 48,495, the difference spread over many cell types (for example
534 more of the smallest inverter and 135 fewer full adders), where the change itself adds one register and
about 40 gates of the mask. Where in the netlist the timing-driven synthesis took another course was not traced.
Placed cells rose from 56,655 to 58,359 and the die from 85,660 to 85,744 um2, its width following the starting
utilization of 52%.

Release build
-------------

The same clone, fast-forwarded to ee6f4c5 (the testbench and the run lists alone changed, so neither synthesis nor
any stage of the layout was redone), then ran ``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r45 THREADS=8`` in
156 minutes (the equivalence step had been run once before on the same files, and ran again). Every step passed:

::

    signoff summary
      synth            passed
      gds              passed
      equivalence-final passed
      signoff-run      passed
      signoff-run-1250 passed
      handoff          passed
      read-back        passed
      own-checks       passed
      own-checks-1250  passed
      verdict          SIGNOFF PASS honfleur_drb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      verdict          SIGNOFF PASS honfleur_drb_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of the two sign-offs:

::

    honfleur_drb       setup/func/SS  0.13759 ns, u_ing_to_core.item_index[1]$_DFF_P_/QN to u_rewind.u_staging_gate.u_icg/ENA
    honfleur_drb_1250  setup/func/SS  0.05137 ns, the same path
    honfleur_drb_1250  output_setup/func/SS 0.091686 ns, u_core_reset_sync.second_stage$_DFF_P_/QN to trig_accept
    both               hold/func/FF   0.007942 ns, u_fir.u_history.g_stage[20].g_column[217] to g_stage[19].g_column[217]
    both               output_hold/func/FF 0.016375 ns, u_out_link.out_data[46] to out_data[46]
    honfleur_drb       drop/VDD 1.5224 %, drop/VSS 1.4936 %; power 101.25 mW, macros 86.02 mW
    honfleur_drb_1250  drop/VDD 1.6891 %, drop/VSS 1.6573 %; power 112.30 mW, macros 95.40 mW
    both               mutants all 96.667 % (29 of 30, 2 equivalent), control 100 %; lines and branches 100 %
    both               rtl: 646 of 79,088 compare points rest on 20,000 random cycles

The configurations' mutants took 4,436 s and 4,220 s, and each sign-off about 75 minutes. The mutant draw
holds one requantizer mutant (the tie flag), none in the clip logic.

The own checks gave the same figures under both grades: hold and delay cells 1.08% (1,683 ``hold*`` and 38 other
delay cells, 122.3 um2 of 11,288.3 um2), SLVT 15.60% of 57,711 instances, chains 1,615 to 1,616 flops with shift,
order and two capture rounds passing, no unknown control output after reset in the RTL, the netlist and the
layout, the 648 spare cells in place and unused, and the starting utilization 52.07%. Clock figures at SS:
``core_clk`` skew 37.1 ps and insertion 304.0 ps, ``ing_clk`` 35.8 and 301.0 ps, ``out_clk`` 17.1 and 102.8 ps,
crossing skew 20.4 ps (20.3 at TT, 22.2 at FF). The hand-off table reads the worst hold of every mode at FF as
8.0 ps; the hand-off netlist was proved equal to the RTL, and the hand-off views of the four modes at three
corners were read back. ``runs/signoff.csv`` was renewed for both configurations and ``runs/final_r45.png`` drawn
from this layout.

Release 1.7 and 1.8:

===============================  ==========================  ==========================
figure                           release 1.7 (run r43)       release 1.8 (run r45)
===============================  ==========================  ==========================
setup, func, SS, 1.125 GHz       +162.9 ps                   +137.6 ps
setup, func, SS, 1.25 GHz        +76.7 ps                    +51.4 ps
output setup, trig_accept, SS    +200.5 / +114.3 ps          +177.9 / +91.7 ps
hold, worst                      +7.95 ps                    +7.94 ps
hold and delay cells             1,212 (0.75%)               1,721 (1.08%)
SLVT share                       17.64%                      15.60%
standard-cell area               11,175 um2                  11,288 um2
core_clk insertion, SS           268.2 ps                    304.0 ps
crossing skew, SS / TT / FF      18.3 / 15.9 / 14.6 ps       20.4 / 20.3 / 22.2 ps
power, 1.125 / 1.25 GHz          101.27 / 112.33 mW          101.25 / 112.30 mW
drop VDD / VSS, 1.125 GHz        1.42 / 1.54%                1.52 / 1.49%
drop VDD / VSS, 1.25 GHz         1.58 / 1.71%                1.69 / 1.66%
die area                         85,660 um2                  85,744 um2
make signoff                     158 minutes (flow in it)    21 minutes of flow, then 156
===============================  ==========================  ==========================

Every figure stays inside its limit. The clock tree's insertion at SS rose by 36 ps and the hold cells by 509;
neither was traced to its cause.
