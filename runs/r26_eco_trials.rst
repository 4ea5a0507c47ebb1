ECO trials of release 1.3
=========================

Run r26 covers the trials of ``eco/eco.tcl`` on release 1.2's routed layout (run r24's database, rebuilt byte for
byte from the release commit) before the ECO went into make. Each trial took about 12 s of wall time in the
router on 4 threads, detailed routing of the touched nets included.

Trial t1
--------

The first trial placed and routed the 54 cells of the ECO's plan, with the new register after
``product_low[15]`` in chain 8. The ECO report (flow's extraction, FF):

::

    FF u_fir.u_requantizer.low_byte_zero$_DFF_P_/D setup 601.9 ps hold 35.3 ps
    FF u_fir.u_requantizer.quotient\[0\]$_DFF_P_/D setup 686.3 ps hold 56.1 ps
    FF u_fir.u_mac.half_q\[13\]$_DFF_P_/SI setup 795.8 ps hold -0.2 ps

The register after the new one in the chain, ``u_mac.half_q[13]``, had taken its scan input through release 1.2's
hold cell from ``product_low[15]``. The new register now drives it directly from a few microns away, and the hop
missed hold by 0.2 ps. The report also printed slacks 10^12 times too large, since the timer gives slack in the
SDC's unit, ps.

Fix: before detailed routing, hold at each of the cone's four ends is estimated on the global routes at FF, and
an end under 16 ps gets an HB1 delay cell in front of it, up to three passes. A first try used the router's
``insert_buffer``, which legalized the new cell by moving a start cell (``hold9705``), found by
``check_placement`` as an overlap with restored fill. The delay cell is now made and connected by the script and
placed by the legalizer with every start cell locked.

Trial t2
--------

Two passes put two HB1 cells before ``half_q[13]``. The flow's extraction after routing gives:

==========================================  ==========  =========  ==========  =========
end                                         setup SS    hold SS    setup FF    hold FF
==========================================  ==========  =========  ==========  =========
``low_byte_zero`` data input                372.1       88.4       602.6       34.9
``low_byte_zero`` scan input                709.4       95.6       783.4       42.4
``quotient[0]`` data input                  512.7       120.6      686.2       53.7
``half_q[13]`` scan input                   705.5       45.9       772.3       20.2
==========================================  ==========  =========  ==========  =========

The router reported no violation. 63 fill cells gave way in a window of 37 x 27 um and 113 new fill cells filled
the gaps. A sign-off run of the ECO's configuration on t2 (``signoff run signoff/honfleur_drb_eco.toml -D
layout=build/flow/eco_t2``) passed every check but ``record``, which has no row for the ECO until a run with
``--record``:

::

    PASS  frozen       7 of 7 items passed, 236 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 1184 s
    PASS  rtl          7 of 7 items passed, 1451 s
            note: not a full proof: 677 of 79083 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2324 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... cell_area_um2=11064 ... power_mw=100.77 ... setup_slack_ns=0.082198 hold_slack_ns=0.007963

Its figures against release 1.2's (run r23):

==============================  ==================  ==================
figure                          release 1.2 (r23)   trial t2
==============================  ==================  ==================
cells added, removed            --                  56, 0
cells moved, resized            --                  0, 0
nets rerouted                   --                  93
worst setup, SS                 +83.4 ps            +82.2 ps
worst hold, over modes/corners  +7.96 ps            +7.96 ps
standard-cell area              11,058.4 um2        11,064 um2
power on the workload           100.76 mW           100.77 mW
==============================  ==================  ==================

The path from ``scale[10]`` to ``product_high[31]`` through the multiplier lost 3.1 ps (85.3 to 82.2 ps) to the
load of the new taps on the scale registers and became the design's worst, 1.2 ps below release 1.2's. The frozen check counted no fill cell: its ``except`` entry
``FILLER_*`` matched nothing in an earlier ``--only frozen`` run on t2 and was taken out, and the goals on cells
added and removed were set from the estimate's logic cells alone (64 and 0). The bench of this run was compiled
before the last change to the testbench patch, and ran without the run of ties. The make rules gave t2's DEF byte
for byte (sha256 7635294f1704...).

``make eco-scan-chains`` passed on t2 and failed on a chain order file with two flops swapped
(``tests/cases/swap_chain_flops.tcl``), which is its bad input.

Not checked in these trials: the ECO's release faults, its hand-off views and their read-back (made on t2 in
the build folder and passed, but not recorded here), and the own checks on the sign-off's extraction.
