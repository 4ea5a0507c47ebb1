Hold at the fast corner in release 1.1
======================================

Release 1.1 (commit a86c3cb) was signed off in run r17 with a worst hold slack of +0.3 ps at FF. Run r20 reads
that run's sign-off reports, layout and FF parasitics, and gives the cause. Nothing was rebuilt and no sign-off
was run. The figures come from three scripts, run from the repository's top folder on the r17 sign-off folder
(``SIGNOFF`` below):

::

    python3 scripts/hold_paths.py $SIGNOFF
    HOLD_SIGNOFF=$SIGNOFF HOLD_HOPS="9 39 136 39 139 44 54 45 155 13 225 4 59 21" \
        openroad -no_init -exit scripts/hold_hops.tcl
    python3 scripts/register_arcs.py 29.06 0.7095 10.94 38.46

``scripts/hold_paths.py`` reads the hold lines and clock sinks of ``timing/{func,shift}/{FF,TT}/sta.tsv`` and
fails on a missing file, a line that it cannot read, or a file without its end record. It was seen to fail on a
copy of the r17 folder whose ``shift/FF/sta.tsv`` was cut to half its length (``no end record, the file is cut
short``) and on one slack figure replaced by text (``slack 'abc' is not a number``). ``scripts/hold_hops.tcl``
loads the layout as the sign-off's timing step does (the same Liberty files, ``final.odb``, the FF SPEF read
before and after ``constraints/func.sdc``, propagated clocks, on-chip variation), and its worst hold slack,
0.305 ps, is the sign-off's.

Worst paths
-----------

The 20 worst hold paths at FF and at TT are all hops of the history array within one column, from stage k+1 to
stage k. Functional and shift modes give the same 20 paths with the same slacks at each corner, because the
history's clock gates pass the clock in both modes and the hops do not depend on the mode's constraints.

=======  ======  =======  ===  =======  ======  =======
FF (ps)  column  hop      ..   TT (ps)  column  hop
=======  ======  =======  ===  =======  ======  =======
0.305    9       40->39        6.511    54      46->45
0.548    136     40->39        6.587    139     45->44
0.637    139     45->44        6.682    54      35->34
0.707    54      46->45        7.128    19      34->33
0.983    54      35->34        7.141    140     28->27
1.110    19      34->33        7.388    17      41->40
1.165    84      39->38        7.477    143     59->58
1.184    137     48->47        7.486    5       33->32
1.358    225     46->45        7.490    109     15->14
1.365    122     48->47        7.541    20      40->39
1.366    184     54->53        7.658    34      13->12
1.379    64      39->38        7.673    42      14->13
1.379    142     7->6          7.683    194     34->33
1.410    223     51->50        7.699    13      13->12
1.448    233     49->48        7.720    185     16->15
1.450    188     12->11        7.732    79      14->13
1.477    140     28->27        7.753    134     39->38
1.503    79      14->13        7.810    19      17->16
1.533    143     59->58        7.887    8       16->15
1.539    17      41->40        7.911    204     19->18
=======  ======  =======  ===  =======  ======  =======

Endpoints under 6 ps of hold slack at FF, by kind (a path takes the first kind that fits, in the order of the
table):

===============================================  =======  =======
kind                                             func     shift
===============================================  =======  =======
history hop within a column                      13,548   13,548
hop across a column's clock gate or tail latch   0        0
scan path (SI pins, scan ports, scan lockups)    0        0
crossing (launch and capture clocks differ)      0        0
SRAM pin                                         0        0
other                                            0        0
===============================================  =======  =======

13,548 of the 15,120 hops within columns hold by less than 6 ps. In the 1 ps histogram at FF the hops lie at
0 to 1 ps (5), 1 to 2 (58), 2 to 3 (172), 3 to 4 (2,330), 4 to 5 (6,593), 5 to 6 (4,390) and 6 to 7 (1,256),
with 316 above 7 ps. Every other endpoint holds by 7 ps or more in func and 6 ps or more in shift. The hops
from a tail latch into stage 63 hold by 425 ps or more, and the hops into the latches by 16 ps or more.

In shift mode at FF the worst paths outside the history are data paths of the functional logic that the tester
clocks also time, followed by scan paths:

=========  =========  ====================================================  ==========================================
slack ps   kind       endpoint                                              startpoint
=========  =========  ====================================================  ==========================================
6.382      SRAM pin   ``u_tap_store.g_set[1].u_ram.u_macro/wd_in[88]``      ``u_ing_to_core.item_data_high[49]``
6.707      crossing   ``u_rewind.staging[63][7]/D``                         ``u_ing_to_core.item_data_low[7]``
7.075      SRAM pin   ``u_tap_store.g_set[1].u_ram.u_macro/wd_in[86]``      ``u_ing_to_core.item_data_high[47]``
7.353      crossing   ``u_rewind.length[11]/D``                             ``u_ing_to_core.item_data_low[11]``
7.707      other      ``u_ing_to_core.item_data_low[9]/D``                  ``u_ingest.g_tap_word[0].stored[9]``
8.056      scan path  ``u_ing_to_core.item_index[2]/SI``                    ``u_ingest.mask[9]``
8.073      scan path  ``u_fir.tag_first[6]/SI``                             ``u_rewind.table_index[0]``
=========  =========  ====================================================  ==========================================

The first four launch on ``scan_clk_ing`` and capture on ``scan_clk_core`` (or the tap macro behind it) with
the 60 ps of hold uncertainty between tester clocks. In func the same ends hold by more and the worst path
outside the history is 7.707 ps (``u_ing_to_core.item_data_low[9]``, within ``ing_clk``).

Hops
----

The worst hops, two of median slack (the median of all 15,120 is 4.65 ps) and the worst hop of a column on three
leaves, at FF in func. Launch arrivals are early and capture arrivals late. Tree is the arrival at the output of
the register's leaf buffer, leaf the wire from there to the CLK pin. All figures in ps.

======  =======  ======  ======  =====  =======  ======  =====  ======  ====  =====  ======  ======  =====  ======
column  hop      launch  tree    leaf   capture  tree    leaf   clk-QN  wire  hold   uncert  CRPR    slack  leaves
======  =======  ======  ======  =====  =======  ======  =====  ======  ====  =====  ======  ======  =====  ======
9       40->39   156.33  151.17  5.17   186.33   176.62  9.71   28.43   0.06  13.64  10.00   -25.45  0.305  one
136     40->39   146.50  144.34  2.16   174.77   167.49  7.28   29.07   0.12  13.52  10.00   -23.15  0.548  one
139     45->44   146.29  143.89  2.41   172.09   169.94  2.16   27.13   0.09  11.16  10.00   -20.38  0.637  two
54      46->45   151.88  151.14  0.74   176.40   175.62  0.78   25.73   0.06  10.05  10.00   -19.48  0.707  two
155     14->13   155.03  151.75  3.28   180.97   176.68  4.30   28.68   0.08  13.09  10.00   -24.93  4.648  one
225     5->4     156.58  150.89  5.68   183.79   176.20  7.59   30.15   0.14  13.74  10.00   -25.30  4.649  one
59      22->21   156.93  155.83  1.10   181.89   180.43  1.46   26.46   0.06  10.70  10.00   -21.87  2.743  two
======  =======  ======  ======  =====  =======  ======  =====  ======  ====  =====  ======  ======  =====  ======

Where both registers hang on one leaf, CRPR removes the whole tree down to the leaf buffer's output (25.45 ps on
the worst hop, the late less the early arrival there), so the hop's clock skew is the difference of the two leaf
wires, early at the launch and late at the capture: 9.71 - 5.17 = 4.54 ps on the worst hop, 1.02 ps on the
median hop of column 155. Of the 15,120 hops 14,809 are on one leaf (worst 0.305, median 4.669, 13,265 under
6 ps) and 311 between two leaves (worst 0.637, median 3.323, 284 under 6 ps).

Registers and leaves
--------------------

The array's 15,360 registers are ``DFFHQNx1_ASAP7_75t_L`` (15,263), ``DFFHQNx2_ASAP7_75t_L`` (94) and
``DFFHQNx3_ASAP7_75t_L`` (3), all LVT. 159 columns have one leaf, 27 three, 45 four, 6 five, 2 six and 1 seven.
Lengths are the routed wire of each leaf net in ``final.odb`` (``report_wire_length -detailed_route``).

======  =========================================  ========================  =====  ===========  ====================
column  leaf net                                   buffer                    sinks  length (um)  stages
======  =========================================  ========================  =====  ===========  ====================
9       ``clknet_0_u_fir_u_history__15162_``       ``BUFx16f_ASAP7_75t_SL``  65     127.1        0 to 63
136     ``clknet_0_u_fir_u_history__15145_``       ``BUFx10_ASAP7_75t_SL``   65     74.2         0 to 63
155     ``clknet_0_u_fir_u_history__15180_``       ``BUFx10_ASAP7_75t_SL``   65     88.4         0 to 63
225     ``clknet_0_u_fir_u_history__15330_``       ``BUFx10_ASAP7_75t_SL``   64     91.5         0 to 63
59      ``clknet_leaf_0_u_fir_u_history__15260_``  ``BUFx8_ASAP7_75t_SL``    23     22.5         0 to 21
59      ``clknet_leaf_1_u_fir_u_history__15260_``  ``BUFx8_ASAP7_75t_SL``    22     22.6         22 to 43
59      ``clknet_leaf_2_u_fir_u_history__15260_``  ``BUFx8_ASAP7_75t_SL``    20     28.1         44 to 63
139     ``clknet_leaf_0_u_fir_u_history__15148_``  ``BUFx8_ASAP7_75t_SL``    30     28.8         15 to 44
139     ``clknet_leaf_1_u_fir_u_history__15148_``  ``BUFx10_ASAP7_75t_SL``   27     32.4         27 stages in 2 to 58
139     ``clknet_leaf_2_u_fir_u_history__15148_``  ``BUFx8_ASAP7_75t_SL``    8      59.8         7 stages in 0 to 63
======  =========================================  ========================  =====  ===========  ====================

Column 54 has seven leaves of ``BUFx8_ASAP7_75t_SL`` with 5 to 13 sinks and 9.9 to 29.3 um each. On no column
of the table does the clock reach the stages in order of stage: the capturing register arrives after its
launching one on 20 (column 9),
27 (136, 225), 29 (54, 139), 32 (155) and 33 (59) of 63 hops. Along column 9's leaf the first register to be
reached is stage 48 and the last stage 39; arrivals span 156.12 to 158.74 ps.

Register arcs
-------------

``DFFHQNx1`` from the kit's Liberty at the worst hop's slews and load (clock slew 29.06 ps and 0.7095 fF at the
launch, D slew 10.94 ps and clock slew 38.46 ps at the capture), by ``scripts/register_arcs.py``. The hop's QN
and D fall, so clock-to-QN fall and hold fall are the ones timed.

=====  ======  =================  =================  =========  =========
Vt     corner  clock-to-QN rise   clock-to-QN fall   hold rise  hold fall
=====  ======  =================  =================  =========  =========
LVT    FF      31.83              29.94              1.92       13.64
LVT    TT      41.99              39.92              1.46       15.22
LVT    SS      57.84              56.32              1.63       22.26
RVT    FF      39.52              38.19              -0.47      13.54
RVT    TT      54.24              52.88              0.35       19.32
RVT    SS      77.35              77.35              -1.01      25.40
=====  ======  =================  =================  =========  =========

Cause
-----

A hop on one leaf has nothing to hold it but its own register: the early clock-to-QN of the LVT ``DFFHQNx1``
(29.94 ps x 0.95 = 28.44 ps) less the hold time (13.64 ps) and the 10 ps of uncertainty leaves 4.8 ps at FF
before any skew, and the wire between the registers adds 0.06 to 0.14 ps. The median hop keeps 4.65 ps of it, so
the whole array sits within 5 ps of zero by construction, and any leaf wire that reaches the capturing register
later than the launching one takes the rest: 4.54 ps on column 9's 127 um leaf, whose 65 sinks are reached
out of stage order. The 311 hops between two leaves have a lower median (3.32 ps) but not the worst slack. At
TT the worst hop holds by 6.51 ps.

The numbers point to the register's own margin, clock-to-QN less hold, as what a fix has to raise (the RVT
``DFFHQNx1`` has 8.25 ps more clock-to-QN at FF for 0.10 ps less hold); the leaf order of arrival is the smaller
term.

Not checked
-----------

Only the func constraints were loaded for the hop split; the shift figures are the sign-off's own lines. The
register arcs are table look-ups, not a layout with RVT registers. The SS corner's reports were not read.
