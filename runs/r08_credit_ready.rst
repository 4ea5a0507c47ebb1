Credit handshake after the freeze
=================================

Runs r08 and r09 are the layouts after the one change to ``rtl/`` since the freeze (commit 09924be).

Cause
-----

The second review's case S4 (``doc/design_review.rst``) found a credit leak. The formatter and the block each
synchronize an asynchronous ``out_rst_n`` release, one or more ``out_clk`` cycles apart. When the formatter left
reset first, its first ``out_credit`` pulses reached a credit counter that reset still held at zero. Those credits
were lost until the next reset, so the output ran slower than the formatter allowed or stopped. The requirements
let no port accept a transfer while the logic behind it is in reset, and the specification calls a credit lost in
reset a leak, so the RTL had to change.

Fix
---

A registered east-edge output, ``out_credit_ready``, is the second stage of the output reset synchronizer. It is
high exactly while the credit counter counts, and the block takes a credit only at an edge that finds it high.
The formatter must grant credits only while it is high and keep ``out_credit`` low while its own receive side is
in reset. The port carries the ``out_`` prefix, so the output budget of the specification's limits binds it in
both modes. The interface specification, both constraint files, the sign-off configuration, the pin sides and
the integration notes took the port, and the changed parts were reviewed again (rows C1 to C5).

The bench's ``credit_race`` test sweeps the formatter's release from several cycles before to several after the
block's own, in both orders, in mid-traffic, and checks that every credit granted is used or still outstanding
at the end. On a copy of the RTL with the port tied high (``tests/cases/credit_ready_always_high.patch``, the
behaviour before the change) it fails; on the changed RTL it passes.

Layout
------

The new port and its flop moved the placement, and the 6 ps hold margin of the last routing repair left less than
before at the sign-off's fast corner. Run r08 (margin 6 ps) passed with shift hold at FF of +1.0 ps after the
sign-off's extraction. That is a pass, but inside the 4 to 6 ps by which hold inside an ASAP7 block read worse in
flat timing across a top than in the block's own timing ("closing: tool traps between a stock flow and sign-off", section "asap7, at 20,000 cells and more", in the
sign-off's notes; the figure was measured at another top and not on this block). Run r09 raised the margin to 10 ps
(commit f044489).

=============================  =============  =============
figure                         r08            r09
=============================  =============  =============
route hold margin              6 ps           10 ps
hold at FF, worst mode         +1.0 ps        +6.8 ps
setup at SS (func)             passed         +68.5 ps
hold cells (own check)         not run        4.07%
die                            514.674 x 172.800 um (88,936 um2) in both
=============================  =============  =============

About 2,800 more delay cells went in at 10 ps, and the hold-cell share rose from 1.78% (r07) to 4.07%, inside
the specification's 8%. Both runs were given ``signoff run --only slack,electrical`` and the layout checks, not the
whole sign-off, whose first run on this RTL is r10. The record of r08's other figures did not survive the machine
it ran on, so only the figures above are given.
