Breakdown of release 1.0
========================

Run r12 rebuilt release 1.0 (commit 5247d65) in a fresh clone with an empty build folder, ``make signoff
FIGURES_RUN=r12``, and read the result with ``make breakdown`` (``scripts/breakdown.py``, written after the
release and run on that tree). The sign-off gave SIGNOFF PASS (29 passed) with the record compared, 16 of 16
figures of ``runs/signoff.csv`` within their tolerance, so release 1.0 still builds as it did in r10 and r11.

The script reads the synthesized netlist, the placed and the final DEF, the flow's hold-cell lists and the
sign-off's per-instance power table on the workload at TT. It fails on a missing or empty input, a line that it
cannot read, a power line for a cell that the layout lacks or a cell without one, a synthesized count that
differs from the synthesis report's table by unit, and power columns that do not add up; it was seen to fail on a
truncated copy of the power table (``line not understood``). Cells that the flow inserted without a unit's name
are given to the unit of the cells that they drive, through other inserted cells; 851 cells of the final layout
drive more than one unit and go to the one with the most loads. Clock-tree cells are the buffers on the nets from
register clock pins back to the ports.

Cells and area
--------------

=============================  ===================  ==================  ======================
unit                           synthesized          placed              final
=============================  ===================  ==================  ======================
``u_fir.u_history``            30,656, 5,162 um2    31,168, 6,398 um2   38,980, 7,088 um2
rest of ``u_fir``              14,747, 2,152 um2    16,056, 2,565 um2   16,847, 2,660 um2
all other units                17,534, 2,796 um2    20,796, 3,542 um2   22,067, 3,701 um2
standard cells in all          62,937, 10,110 um2   68,020, 12,506 um2  77,894, 13,449 um2
=============================  ===================  ==================  ======================

Without macros, taps and fill. In the synthesized netlist the history array is 15,360 ``DFFHQNx1`` (4,479 um2),
64 clock gates and 15,232 ``INVxp33`` (666 um2): every hop is the register's inverted output, an inverter, and
the next register's data input. The inverters are a quarter of the block's synthesized cells, and the main reason
that the block is over the specification's estimate of about 50,000 instances. From placement on the history's
registers are ``SDFHx1`` scan flops (5,599 um2, 1,120 um2 more than the plain flops).

Hold cells
----------

=================================================  ==========  ===========  ======  ======  ======
stage that inserted them                           history D   history SI   other   all     um2
=================================================  ==========  ===========  ======  ======  ======
placement and clock tree (delay and hold cells)    77          0            489     566     33.1
scan order, shift and functional hold              2,062       319          635     3,016   227.4
global route to finish                             1,967       1,829        818     4,614   286.5
all stages                                         4,106       2,148        1,942   8,196   546.9
=================================================  ==========  ===========  ======  ======  ======

4.07% of 13,448.5 um2 of standard cells. 6,426 of the 8,196 cells (78%) sit on the history's hops (143 more
drive logic behind the history's registers and 29 several pins): each of the 64 stages has its own clock gate, so
the launching and capturing registers of every hop hang on different gated subtrees, and their skew at the fast
corner is what the cells pay for. The inverters pad the hops too; removed alone, they would turn into hold cells.

Power on the workload, TT
-------------------------

=============================  =============  ==========  ======  ======  ======
unit (mW)                      clock network  registers   logic   macros  total
=============================  =============  ==========  ======  ======  ======
``u_fir.u_history``            3.930          5.590       0.591   --      10.111
rest of ``u_fir``              1.283          1.910       2.230   --      5.423
all other units                1.603          0.792       0.521   38.005  40.921
total of the table             6.816          8.292       3.342   38.005  56.455
=============================  =============  ==========  ======  ======  ======

The sign-off's figure of 104.455 mW is the table's 56.455 mW and the 48 mW that the specification's limits give
the macros (4.5 mW a ring bank, 3 mW a tap macro), which the table does not list. Standard cells take 18.45 mW,
and the history alone 10.1 mW: its 15,360 registers clock at every shift, once per channel visit, whether or not
their data change, and the clock network behind its 64 gates takes 3.9 mW.

Reason for the change
---------------------

The history array holds 50% of the standard cells, 53% of their area, 78% of the hold cells and 55% of their
power. Its hops need the inverters only because the registers have no true output, and the hold cells only
because the two registers of a hop hang on different gates. The history was therefore redesigned after the
freeze (release 1.1, record r13): registers that hold their channel's samples and their complement in
alternate stages, so that every hop is a wire; a clock gate for each column, so that the registers of a hop share
a leaf; and the scan chains through the array's own shift paths, so that its registers need no scan flop.
