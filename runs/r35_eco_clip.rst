Clip ECO on release 1.4
=======================

Run r35 covers the trials of ``eco/eco.tcl`` on release 1.4's routed layout (run r31's database, which run r32
rebuilt byte for byte) before the ECO went into make, and the sign-off runs that judged them. Each trial took
about 15 s of wall time in the router on 8 threads, detailed routing of the touched nets included.

Trial t1
--------

The first start stopped when the script took the AOI211's first input off its tie:

::

    [ERROR ODB-0370] Attempt to disconnect term A1 of dont_touch instance spare_fir_10_aoi211xp5_0

The spare stage makes every spare gate and tie net dont_touch, so that no repair of the flow resizes or removes
them (Plan, section "Spare cells"). The script now lifts dont_touch on a spare for its edit alone and sets it
again after, and lifts it on a tie net only while an input leaves it.

Trial t2
--------

The second start ran to its end. The script chose cluster ``spare_fir_10``, whose farthest used gate lies 17.2 um
from ``res_data[24]``, and routed the 18 touched nets with no marker and no wiring fault:

::

    cluster spare_fir_10, farthest spare 17.2 um from u_fir.res_data\[24\]$_DFF_P_
    spares used 6
    wiring_faults 0
    drc_markers 0
    touched nets 18
    worst setup 76.9 ps, worst hold 8.0 ps

A compare of the NETS sections of the start and t2 DEFs found 18 nets with other wiring, exactly the touched ones
(8 level nets, 6 new nets, 4 tie nets), on M1 to M5 alone. The router moved no neighbour, so the way of holding
other nets that the sign-off's notes on ECOs describe (held nets made special in a scratch session, and the
changed nets spliced back) was not needed. The make rules rebuilt t2's DEF byte for byte (sha256 7c43d69c...).

Sign-off
--------

``signoff run signoff/honfleur_drb_eco.toml --only frozen,equiv`` on t2 passed, and so did a run of every
logic, timing, layout and deck check (``--only logic,timing,layout,decks``, 24.9 minutes on 6 jobs), 22 checks
with the antenna check not applicable. The bench, mutants, coverage, gate simulation, faults and record were
left to the whole run in make.

::

    PASS  frozen       17 of 17 items passed, 185 s
            pass base_layers: 0 changes
            pass layer/V5: 0 changes
    PASS  equiv        6 of 6 items passed, 844 s
    PASS  rtl          7 of 7 items passed, 1126 s
            note: not a full proof: 679 of 79083 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 1012 s
    PASS  ir           2 of 2 items passed, 871 s
            pass drop/VDD: 2.0256 % (at most 3), 14.2 mV at clkbuf_leaf_11_core_clk (193.536, 74.79)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18 ...
             setup_slack_ns=0.073791 hold_slack_ns=0.00794 power_mw=101.02 cell_area_um2=11128

The layer compare of the start and t2 GDS files (``make eco-layer-diff``):

=====  =========  ==============  =============  =============
layer  number     shapes before   shapes after   XOR (um2)
=====  =========  ==============  =============  =============
M2     20/0       763,202         763,240        0.473
V1     21/0       5,261,737       5,261,743      0.015
V2     25/0       343,907         343,927        0.018
M3     30/0       534,562         534,642        0.957
V3     35/0       207,986         208,018        0.014
M4     40/0       314,683         314,764        1.930
V4     45/0       250,471         250,493        0.013
M5     50/0       290,142         290,175        0.411
=====  =========  ==============  =============  =============

Every other layer kept its geometry, M1 and V0 and everything from V5 up included (M1 holds six shapes more, whose
XOR with release 1.4's M1 is empty). The compare's bad inputs
(``make check-layer-diff``) were seen to act: an M6 rectangle added to a copy of the start GDS failed it with
``gds_layer_diff: FAIL layers expected unchanged have changed: M6``, and an M2 shape moved passed it, listed as
the one changed layer. The scan pin compare (``make eco-scan-chains``) found 42,776 scan pins on the same nets
with the same pins, and failed on a copy of the start DEF with two scan inputs swapped (``make check-scan-pins``).

Changed cone
------------

Setup and hold at the data inputs of the result register's top byte, on the sign-off's extraction of each
layout (``make eco-cone-timing``), in ps:

=========  =============  ==============  ==============  ==============  ==============
corner     register       setup 1.4       hold 1.4        setup 1.5       hold 1.5
=========  =============  ==============  ==============  ==============  ==============
SS         res_data[24]   546.2           52.4            392.0           90.5
SS         res_data[25]   545.1           34.2            479.6           66.8
SS         res_data[29]   549.9           30.3            488.9           62.7
TT         res_data[24]   645.5           33.1            540.6           58.7
TT         res_data[29]   648.3           17.8            608.5           41.0
FF         res_data[24]   699.6           17.8            620.6           37.0
FF         res_data[28]   699.5           9.8             674.5           26.2
FF         res_data[29]   701.0           8.6             675.8           25.0
=========  =============  ==============  ==============  ==============  ==============

The new path to ``res_data[24]`` runs from ``quotient[22]`` through the saturation, the OAI21 of level bit 1,
the AOI211, NAND4 and NAND2 spares, and costs 154 ps of setup at SS. The OAI21xp33 that drives level bit 1 now
drives two AOI211 inputs beside its register and has a slew of 154 ps at SS, within the limit. The tapped bits'
new loads slow their drivers, which adds 16 to 21 ps of hold at FF on every bit. The design's worst setup and
hold stay release 1.4's (+73.8 ps at func SS, +7.94 ps at FF), on other paths.

Not checked here
----------------

The bench with the patched testbench, the mutants, coverage, gate simulation, the release faults and the record
ran in the whole sign-off of make (run r36), not on t2.
