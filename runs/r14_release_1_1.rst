Release 1.1 from a clean checkout
=================================

Run r14 is ``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r14`` in a fresh clone of commit a24f0c3 with an
empty build folder. That commit belongs to an earlier checkout of this work whose history was not kept: its RTL,
flow and configuration landed as commits 5617aef to c7cd35e, and run r16, a clean build of c7cd35e, gave the same
16 record figures, the same hand-off tables, the same layout picture and the same breakdown (record r16). Run r14
built the history array of records r12 and r13 with trial t12r's flow and a slew margin of 5% on the repairs
after routing. It synthesized the RTL, built every stage of the layout, proved the hand-off netlist
equal to the RTL, ran the whole sign-off, wrote the hand-off set, read it back and ran the project's own checks.
It took 41 minutes on 15 cores, with CI running beside it.

Result
------

::

    signoff summary
      synth        passed
      gds          passed
      equivalence-final passed
      signoff-run  passed
      handoff      passed
      read-back    passed
      own-checks   passed
      verdict      SIGNOFF PASS honfleur_drb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was written, not compared, since the run renewed ``runs/signoff.csv``.

Release run
-----------

On the same layout and in the same checkout, with the renewed ``runs/signoff.csv`` in place, ``signoff run
signoff/honfleur_drb.toml -D layout=build/flow/main --release`` took 34 minutes and gave::

    PASS  mutants      2 of 2 items passed, 1863 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 61 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run did not refuse, although the outline's aspect is still open: that row of ``signoff/pending`` is
the project's own, which the sign-off does not judge.

Release 1.0 against release 1.1
-------------------------------

=====================================  ==========================  ==========================
figure                                 release 1.0 (r10)           release 1.1 (r14)
=====================================  ==========================  ==========================
setup slack, func SS / TT / FF         +68.5 / +225.9 / +254.0 ps  +76.9 / +235.4 / +263.4 ps
hold slack at FF / TT / SS             +6.8 / +14.2 / +17.1 ps     +0.3 / +6.5 / +14.7 ps
cells synthesized                      62,937                      48,101
cells placed                           68,020                      52,639
cells routed (without tap and fill)    77,894                      55,280
standard-cell area routed              13,449 um2                  11,062 um2
hold cells (own check)                 8,196 cells, 4.07%          2,016 cells, 1.17%
SLVT share                             8.57%                       10.81%
power on the workload (TT)             104.5 mW                    101.3 mW
standard cells' power (table)          18.45 mW                    15.23 mW
history array's power (table)          10.11 mW                    7.32 mW
die                                    514.674 x 172.800 um        495.396 x 172.800 um
die area (goal at most 89,500)         88,936 um2                  85,604 um2
wire                                   1.135 m                     0.622 m
static drop VDD / VSS                  2.13% / 1.90%               2.37% / 1.76%
skew core / ing / out (SS)             51.2 / 15.9 / 3.5 ps        37.0 / 18.8 / 9.5 ps
insertion core / ing / out (SS)        277.1 / 287.2 / 104.9 ps    258.7 / 253.2 / 127.3 ps
core_clk to ing_clk, crossing (SS)     58.7 ps                     26.5 ps
chains                                 1,615 to 1,616 flops        1,615 to 1,616 flops
coverage; mutants                      100%; 96.7%, control 100%   100%; 96.7%, control 100%
=====================================  ==========================  ==========================

Cells placed and routed are counted by ``make breakdown`` without macros, taps and fill; the hold cells are
the own check's (cells named by the hold repair and other HB cells). The power rows are the sign-off's
per-instance table on the workload at TT, which leaves out the 48 mW that the specification's limits give the
macros; the sign-off's total adds it. The die area fell with the cell area, since the floorplan sizes the core to
52% starting utilization.

The history array by itself (``make breakdown``): 15,360 registers, 240 lockup latches and 240 clock gates,
15,840 cells and 4,594 um2 synthesized against 30,656 cells and 5,162 um2; 16,571 cells and 4,723 um2 routed
against 38,980 and 7,088; no hold cell on any of its registers against 6,426; 7.32 mW (clock network 2.60,
registers 4.66, logic 0.06) against 10.11 mW (3.93, 5.59, 0.59). ``make history-hops`` on the final layout:
no hold cell and 58 repeaters drive the history's data inputs, the repeaters on the latches' wires to the
column tails, and no hop misses hold at FF on the flow's estimate.

The hold slack at FF, +0.3 ps, is a hop within a column of the history array (stage 40 to 39 of column 9), where
both registers hang on one leaf: what is left is the skew along the leaf's wire. It passes, but it is less than
the 4 to 6 ps by which hold inside an ASAP7 block read worse in flat timing across a top than in the block's
own timing ("closing: tool traps between a stock flow and sign-off", section "asap7, at 20,000 cells and more", in the
sign-off's notes; the figure was measured at another top and not on this block), and the integration notes say so.

Own checks on the same layout: chains of 1,615 to 1,616 flops traced (0.06%), starting utilization 52.00%,
hold-cell share 1.17%, SLVT share 10.81%, skew and insertion within their limits in every domain at SS, TT and
FF, all 16 chains shifting their listed length, and no control output unknown after reset in the RTL, the
synthesized and the final netlist.

Read-back: the LEF, the GDS, each corner's SPEF and the six Liberty views passed; the worst Liberty difference
was 4.9 ps (``scan_in[6]`` setup, shift at TT) against the tolerance of 7 ps.

CI: ``.ci/run`` in a fresh clone of a24f0c3 (not kept) with an empty home folder passed (``ci: passed``) in 23 minutes,
with this run's sign-off beside it on the same machine.
