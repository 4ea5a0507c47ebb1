Sign-off from a clean checkout
==============================

Run r10 is ``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r10`` in a fresh clone of commit a930559 with an
empty build folder. It synthesized the RTL, built every stage of the layout, proved the hand-off netlist equal to
the RTL, ran the whole sign-off, wrote the hand-off set, read it back and ran the project's own checks. It took 28
minutes on 15 cores. The routed DEF is byte for byte that of run r09, built from the same RTL, flow and settings
on another machine, so the figures of r09 stand for r10.

Cause and fix
-------------

Run r07 was the last whole sign-off before this one. Since then the RTL took ``out_credit_ready``, so that no
credit granted across an ``out_rst_n`` release is lost (second review, case S4, record of r08 and r09), and the
last hold repair after routing took a margin of 10 ps instead of 6, because the changed placement left only
+1.0 ps of hold at FF with 6. The bench took the runs ``credit_race``, ``reset_load``, ``load_cut`` and
``reset_rewind``, and the sign-off's configuration took the new port, the die-area goal of the specification's
limits and the own checks' bad inputs as release faults.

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

    PASS  bench        17 of 17 items passed, 183 s
    PASS  slack        36 of 36 items passed, 312 s
    PASS  gatesim      24 of 24 items passed, 680 s
    PASS  ir           2 of 2 items passed, 820 s
    PASS  drc          3 of 3 items passed, 1003 s
    PASS  mutants      2 of 2 items passed, 1037 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The record was written, not compared, since the run renewed it. The faults are planted only by a release run,
which follows.

=================================  ==============================  ==============================
figure                             r07                             r10
=================================  ==============================  ==============================
setup slack, func SS               +97.2 ps                        +68.5 ps
setup slack, func TT / FF          +208.6 / +242.6 ps              +225.9 / +254.0 ps
hold slack at FF, both modes       +2.6 ps                         +6.8 ps
hold slack at TT / SS              +11.2 / +16.3 ps                +14.2 / +17.1 ps
static drop VDD / VSS              1.62% / 1.79%                   2.13% / 1.90%
power on the workload (TT)         104.6 mW                        104.5 mW
cells synthesized                  62,896                          62,937
cells placed, area                 73,342, 13,195 um2              77,894, 13,449 um2
hold cells (own check)             1.78%                           4.07%
SLVT share (own check)             9.30%                           8.57%
die                                514.620 x 172.800 um            514.674 x 172.800 um
die area (goal at most 89,500)     88,926 um2                      88,936 um2
wire                               1.127 m                         1.135 m
router markers, deck markers       0, 0                            0, 0
coverage, lines and branches       100%                            100% (772 lines, 310 branches)
mutants                            96.7%, control 100%             96.7%, control 100%
=================================  ==============================  ==============================

The drop on VDD rose by half a point with the hold cells and the moved placement, and stays under the 3% limit.
Every own check passed on the layout: chains of 1,615 to 1,616 flops, starting utilization 52.00%, clock skew
within 51.2 ps and insertion within 287.2 ps at SS, 58.7 ps between ``core_clk`` and ``ing_clk`` at the crossing
registers, all 16 chains shifting, and no control output unknown after reset in the RTL, the synthesized and the
final netlist.

Release run
-----------

On the same layout and in the same checkout, with the renewed ``runs/signoff.csv`` in place, ``signoff run
signoff/honfleur_drb.toml -D layout=build/flow/main --release`` took 24 minutes and gave::

    PASS  faults       10 of 10 items passed, 81 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every bad input of the own checks, planted as a release fault, was caught again, each by the check that it was
written for (for example ``scan_chain_short_by_one``: ``limit 10 % FAIL``; ``ring_bank_facing_away``: ``has its
pins facing west, not east``). The record check compared the figures with the file that the run above had just
written.

The release run did not refuse the layout. The outline's aspect, which is not met, is a row of the project's own
in ``signoff/pending`` (a key without a check's name), and the sign-off does not judge such rows, so its verdict
says nothing about the aspect. The miss stands in the pending list and in the README's open items.

Not checked
-----------

The deck ran on 188 of the die's 936 windows, as the sign-off samples them. The hand-off views were read back by
the block's own scripts, not by a chip-level flow (``runs/r10_read_back.rst``). Paths through the SRAMs rest on
their typical-only views and are estimates. The outline's aspect of 3.03:1 is not judged by any check, and stays
on the pending list.
