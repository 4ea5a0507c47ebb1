Trials for hold at the fast corner
==================================

Run r21 is the series of trial layouts (t21a to t21e) that chose release 1.2's fix for the hold of the history's
hops, whose cause record r20 gives: the LVT register's own margin at FF, 4.8 ps of clock-to-output less hold
and uncertainty, with the leaf wires' order of arrival taking the rest. Each trial is a build from synthesis in
a folder of its own, judged at the clock tree by ``make history-hops`` (placement estimates) and after routing by
the sign-off's ``slack``, ``electrical`` and ``clocks`` checks, with ``power`` from t21d on. The worst hold is
over both modes; ends under 6 ps are counted at FF by ``scripts/hold_paths.py``.

Trials
------

======  ==========================================================  ==========================================
trial   change                                                      result
======  ==========================================================  ==========================================
t21a    the history's registers RVT flops from the scan stage;      tree: worst hop +3.0 ps, 4 hops under 5 ps
        only the RVT sequential library read, and only its plain    (release 1.1: -0.0 ps, 6,430); sign-off:
        flops free for the repairs                                  hold FF +2.6 ps, 10 ends under 6 ps, all
                                                                    hops between two leaves of a column
t21b    hops mended to 7.5 ps at the tree (clock net trades) and    sign-off: hold FF +3.4 ps on a scan hop
        after routing (leaf sizing, register moves), against 0      (``u_fir.sample_first[9]/SI``) that the
        and 1.5 ps before                                           flow's extraction read at +11.2 ps; worst
                                                                    hop +4.9 ps, 4 ends under 6 ps
t21c    leaf buffers of split columns sized against each other at   flow after routing: worst hop +6.3 ps, 17
        the tree before the net trades, three passes of sizing      hops under 7.5 ps; not signed off
t21d    a hop still under the margin takes the next larger RVT      sign-off: hold FF +8.0 ps in func, +6.6 ps
        register as its launching register; last stage on the       in shift (a tap macro pin behind the tester
        sign-off's FF extraction repairs hold in func to 8 ps       clocks' 60 ps uncertainty); 0 ends under 6
t21e    a second last stage repairs shift the same way              sign-off: hold FF +8.0 ps in both modes
======  ==========================================================  ==========================================

A first build of t21d set the last stage's single corner in make as a target variable, which make passed on to
every stage before it: the whole layout was repaired at FF alone (the route report read ``setup_FF``). It was
stopped at the extraction, before any sign-off, and built again with the corner given to the last stages only.

Findings
--------

- The RVT register raises every hop at once. On the sign-off's extraction the worst hop's clock-to-output at FF
  is 32.2 ps against 28.4 ps in LVT, for a hold time of 13.0 against 13.6 ps (t21a), so the bulk of the array
  moved from 4 to 5 ps to 10 to 12 ps. What was left were hops between two leaves of one column, whose leaf
  buffers the tree builder had not balanced for stage order (capture leaf 2.6 ps later and 5.7 ps of leaf wire in
  the worst).
- Trading clock nets between a hop's registers moves the boundary between two leaves one stage along and leaves
  the skew (t21b: the worst hop went from stage 31 to 30 of column 188). Sizing the capturing leaf's buffer up,
  or the launching one's down, removes it, and a larger launching register adds about 5 ps where the sizes run
  out (t21c, t21d). No cell was put on a hop.
- The flow's extraction read some scan hops across two gated branches up to 7.8 ps better than the sign-off
  (t21b). Raising the flow's margin of 10 ps for all ends would have padded about 6,900 ends under 16 ps; the
  last stages instead read the sign-off's own extraction at FF, in one session a mode, and repaired 3 ends in
  func and 3 in shift. Nets that the func session adds are not in that extraction, and the shift session reads
  them without wires.
- Setup at SS fell from +76.9 to +59.3 ps, on a path of the filter's multipliers that the history does not touch;
  the placement moved with the new registers.

Release 1.1 against the chosen trial
------------------------------------

==========================================  ==================  ==================
figure (sign-off's extraction)              release 1.1 (r17)   t21e
==========================================  ==================  ==================
hold, func / shift, FF                      +0.3 / +0.3 ps      +8.0 / +8.0 ps
hold, func / shift, TT                      +6.5 / +6.5 ps      +13.6 / +13.6 ps
hold, func / shift, SS                      +14.7 / +14.7 ps    +26.2 / +26.2 ps
ends under 6 ps at FF (each mode)           13,548              0
worst end outside the history, FF, shift    +6.4 ps             +8.2 ps
setup, func, SS                             +76.9 ps            +59.3 ps
history registers                           15,360 LVT          15,189 x1, 158 x2, 13 x3, RVT
power on the workload (TT)                  101.27 mW           101.03 mW
history's power (``make breakdown``)        7.32 mW             6.97 mW
hold cells (flow's count, named hold*)      1,506               1,545
standard-cell area (flow's count)           11,489.3 um2        11,512.4 um2
==========================================  ==================  ==================

The worst hop of t21e is stage 31 to 30 of column 92, on two leaves of ``BUFx8``: launch at 163.4 ps, capture at
188.3 ps less 21.5 ps of common path, clock-to-output 32.9 ps, hold 11.6 ps and 10 ps of uncertainty, +8.0 ps.
The 17 delay cells that the breakdown lists on history data inputs are repeaters that setup repair put on the
latches' wires to the column tails (release 1.1: 18), and none is on a hop.

Not checked here
----------------

The trials ran no whole sign-off; the chosen flow's whole sign-off, equivalence and own checks are run r22.
Trial t21c was not signed off. The figure of the history's power rests on the sign-off's power table of t21e's
layout; the flow's cell counts are the flow's own (release 1.1's sign-off figure of 11,062 um2 counts
differently). Hops were judged at FF in func; the sign-off's reports give shift alike.
