Trials of release 1.4's base layout
===================================

Run r30 covers the trial layouts of release 1.4: the RTL with rounding half to even, the crossing registers
aligned at their cause (record r29), and the spare cells. Each trial is the whole flow to GDS from the same
synthesized netlist on 4 threads, about 7 minutes of wall time. Slacks below are the flow's own, on its
extraction at SS (setup) and FF (hold), unless a sign-off run is named. The crossing skew is that of the stage
after routing or of the finished layout, on the flow's extraction, in the own check's terms.

Trials
------

t30a, alignment at the tree on latency from the ports
    The tree padded ``ing_clk`` until its crossing registers led by 20 ps, counted from each port's first load,
    and a new stage after routing (``flow/crossing_skew.tcl``) padded the root and delayed early leaves. Setup
    at placement fell from +64.0 ps (release 1.2's flow) to +36.8 ps: the worst paths moved to the filter's
    multipliers (``u_fir.u_mac.product_q[4][18]``, +46.6 ps after routing), whose launching register hung on a
    leaf 28 ps later than the capturing one. The skew stage took the crossing skew from 28.9 to 20.8 ps with 17
    buffers, many of which overshot once routed.

t30b, repair margins
    The setup margins of the tree's, global routing's and detailed routing's repairs went from 10, 5 and 0 ps to
    30, 30 and 20 ps. Setup after routing rose to +84.2 ps, but the finished layout had +18.6 ps: the path from
    ``u_ing_to_core.item_set[1]`` to ``u_tap_store.g_set[2].u_ram.u_macro/ce_in`` had taken four delay cells in
    the shift stage, for the hop into ``u_tap_store.load_set[1]``. In shift mode the timer read ``core_clk``
    40 ps after ``ing_clk`` at FF, since aligned on latency from the port's first load, ``core_clk`` still
    carried its 25 ps of driving cell and pin wire, and shift adds 60 ps of uncertainty between ports.

t30c, a buffer at ``core_clk``'s pin
    ``core_clk``'s pin now drives one buffer at the pin, so that the 80 um to the tree's root count in the
    block's latency and the two ports see the same load. Finished setup +56.9 ps (``u_trigger.base[0]`` to
    ``distance[23]``), crossing skew 17.9 ps at SS and 23.0 ps at FF.

t30d, larger margins at routing
    Global and detailed routing's setup margins of 60 and 50 ps gave +74.3 ps. The skew stage's leaf buffers,
    sized before their wires were routed, overshot the latest register by 6 ps. A sign-off run on this layout
    (``--only parasitics,slack,electrical,clocks``, out ``t1``) gave setup +86.4 ps and hold +7.94 ps, and the own
    check gave 29.2, 29.0 and 30.3 ps at SS, TT and FF: over the goal of 30 ps at FF.

t30e, the skew stage in rounds
    The root's pad is now routed and measured before any leaf is delayed, the reference stays that of the first
    leaf round, and a leaf buffer aims 3 ps short of it. Skew 17.8 and 19.7 ps at SS and FF, setup +90.2 ps.

t30f, the own check's set of crossing registers, and the spares
    The flow's crossing registers came from a timing path search, which gives only the worst start of each end;
    the own check's set is found in the netlist. The flow now finds the same 171 and 171 registers as the check.
    The spare cells joined the flow. A sign-off run (out ``t2``) gave:

    ::

        PASS  structure    7 of 7 items passed, 46 s
        PASS  placement    4 of 4 items passed, 46 s
        PASS  crossings    11 of 11 items passed, 102 s
        PASS  slack        36 of 36 items passed, 203 s
        PASS  clocks       22 of 22 items passed, 419 s
        figures: die_area_um2=85614 core_area_um2=82746 cell_area_um2=11189 period_ns=0.88889 setup_slack_ns=0.1033 hold_slack_ns=0.007969

    and the own check on that extraction 23.1, 18.2 and 16.8 ps at SS, TT and FF. The hold-cell share was
    1.20% (1,445 hold cells and 638 other delay cells), over the 1.2% that release 1.4 may take: the repairs for
    setup and slew had taken delay cells as buffers (``rebuffer*``, ``load_slew*``).

t30g, delay cells for hold alone
    With delay cells barred from every repair but hold repair, the share fell to 0.97%, but placement's repairs
    then gave a different netlist, the tree came out 50 ps deeper (mean insertion 313 ps at SS against 272 ps)
    and setup fell to +7.6 ps on the path from ``u_ing_to_core.item_set[0]`` to the enable of
    ``u_trigger.u_capture_gate``, whose clock pin lies 115 ps ahead of the ``ing_clk`` register's.

t30h, delay cells for hold alone from the tree on
    Placement keeps them and the tree is t30f's again. Share 1.13%, setup +63.9 ps on the same enable.

t30i, setup margin at the finishing stage
    The finishing stage repairs function setup with a margin of 80 ps, since the shift stage's hold cells land on
    paths from ``ing_clk`` to ``core_clk``'s clock gate enables, which the shift session cannot time in function.
    ``ing_clk`` is now padded at the tree once the macros are back on it, so that the registers that launch into
    the tap macros count. Setup +80.7 ps, crossing skew 18.9 and 17.4 ps.

t30j, the port's net out of the macros' candidates
    The macros' clock branches took ``core_clk``'s port net as the nearest free net of the tree, so the pin drove
    two more buffers than the plan's one (review row F3). They now start behind the port buffer. Four ring banks
    then clock 20 to 36 ps after the registers' mean at the tree's estimate, where the plan wants them a little
    ahead, since no free net near them is early enough; setup and hold at the macros are met. Setup +89.8 ps,
    crossing skew 16.3 and 14.6 ps at SS and FF, 1,446 hold cells. A sign-off run (out ``t3``) gave setup
    +95.6 ps, hold +7.95 ps and power 101.29 mW, but failed ``electrical`` on three pins:

    ::

        fail slew/func/SS: 3 pins over; worst u_ing_to_core.item_data_high[9]$_SDFF_PP0_/SI 0.3364 ns (at most 0.32)

    The net is a scan hop of 157 um from ``u_ingest.g_tap_word[2].stored[9]``, whose slew the flow read as 285 ps,
    under its target of 95% of the limit. The standard cells also took 15.24 mW against release 1.3's 14.73 mW,
    3.5% more, over the release's 3%: the leaf buffers that clocked the spare registers alone, and those
    registers' clock pins, took about 0.15 mW, and 80 more leaf buffers behind clock gates about 0.1 mW.

t30k, slew repair at the finishing stage
    A repair of slew after the finishing stage's setup repair changed nothing, since the flow read the hop
    within its margin (sign-off out ``t4``: the same three pins, setup +95.6 ps). A power recovery there
    (``repair_timing -recover_power`` with the stage's setup margin, trial t30l) changed no cell.

t30m, shut spare clock gates and a slew margin of 20%
    Each column's spare registers now hang behind a spare clock gate whose enables are tied low, and the repairs
    after routing keep 20% of the slew limit in hand. The sign-off run (out ``honfleur_drb``) passed every check
    it ran:

    ::

        PASS  electrical   13 of 13 items passed, 214 s
        PASS  slack        36 of 36 items passed, 219 s
        PASS  power        5 of 5 items passed, 420 s
        PASS  constrained  19 of 19 items passed, 440 s
        PASS  clocks       22 of 22 items passed, 440 s
        figures: die_area_um2=85614 core_area_um2=82746 cell_area_um2=11128 power_mw=101.02 period_ns=0.88889 setup_slack_ns=0.073789 hold_slack_ns=0.00794

    Standard cells take 14.98 mW, 1.7% over release 1.3's. The own checks passed, with the crossing skew at 18.9,
    15.3 and 13.6 ps at SS, TT and FF and a hold-cell share of 1.09%. This is the layout of release 1.4.

Summary
-------

=====  ==============  ===============  ====================  ===========  ==========================
trial  setup (flow)    crossing SS/FF   hold-cell share       cells added  sign-off
=====  ==============  ===============  ====================  ===========  ==========================
t30a   +46.6 (route)   20.8 / n/r       n/r                   17           none
t30b   +18.6           13.6 / n/r       n/r                   2            none
t30c   +56.9           17.9 / 23.0      n/r                   n/r          none
t30d   +74.3           25.0 / 21.7      n/r                   17           setup +86.4, own 29.2/29.0/30.3
t30e   +90.2           17.8 / 19.7      n/r                   5            none
t30f   +99.1           17.1 / 15.6      1.20%                 1            setup +103.3, own 23.1/18.2/16.8
t30g   +7.6            15.1 / 14.1      0.97%                 4            none
t30h   +63.9           18.9 / 17.4      1.13%                 1            none
t30i   +80.7           18.9 / 17.4      1.13%                 1            none
t30j   +89.8           16.3 / 14.6      n/r                   1            setup +95.6, slew failed
t30k   +89.8           16.3 / 14.6      n/r                   1            setup +95.6, slew failed
t30m   +77.4           18.8 / 13.5      1.09%                 1            setup +73.8, own 18.9/15.3/13.6
=====  ==============  ===============  ====================  ===========  ==========================

"Cells added" counts the skew stage's pads and leaf buffers. Not checked on the trials: the sign-off's
equivalence, DRC, LVS and IR drop, which run r31 covers on the released layout.
