Sign-off from make signoff
==========================

Run r07 is ``make signoff SIGNOFF_FLAGS=--record`` on commit ef5f626 with the build folder of r05: synthesis ran
again (the functional constraints had changed), then every stage of the layout, the hand-off views, the whole
sign-off and the project's own checks. The layout came out the same as r06's, figure for figure, since every step
has a fixed seed and thread count.

The sign-off passed 28 checks. The record failed only because the pending list still held its row; that run
wrote ``runs/signoff.csv``. With the file committed and the pending list gone (commit 08f993a), ``make
signoff-run`` on the same layout gave::

    PASS  slack        36 of 36 items passed, 322 s
    PASS  gatesim      24 of 24 items passed, 429 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  routing      6 of 6 items passed, 1070 s
    PASS  drc          3 of 3 items passed, 1128 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ===================================================
figure                             r07
=================================  ===================================================
setup slack, func SS               +97.2 ps (TT +208.6, FF +242.6; shift SS +822.0)
hold slack, both modes             +2.6 ps at FF, +11.2 ps at TT, +16.3 ps at SS
static drop                        VDD 1.62%, VSS 1.79% (12.5 mV)
power on the workload (TT)         104.6 mW, of which 86.0 mW in the macros as the sign-off counts them
cells                              73,342 placed, 13,195 um2; 62,896 synthesized
wire                               1.127 m, none on M1, M8 or M9
router markers, deck markers       0, 0 (233,382 in rules that stock blocks break too)
coverage, mutants                  lines and branches 100%; mutants 96.7%, control 100%
=================================  ===================================================

The own checks on the same layout: hold cells 1.78% of cell area, SLVT 9.30% of instances, chains of 1,615 to
1,616 flops, starting utilization 52.00%, all 16 chains shift, no control output unknown after reset, and the
clock figures of the README's table, from the sign-off's SPEF at each corner.

Not checked here: the hand-off views were written but not read back by a top level, and the deck ran on 188 of
the die's 936 windows, as the sign-off samples them.
