Last misses of r05
==================

Run r06 took the fixes that r05 called for: 6 ps of hold margin after routing, a slew and load repair of the
scan enable's tree with its constant lifted, and no synchronizer flop right before a lockup latch. It was
routed from the same netlist in ``/var/cache``, away from the main build, and given the whole sign-off.

========================  ==================================  =============
check                     r05                                 r06
========================  ==================================  =============
hold at FF, both modes    -3.2 ps, 8 endpoints                +2.6 ps
setup at SS (func)        +75.4 ps                            +97.2 ps
scan enable slew          145 pins over (705 ps)              pass
crossings                 a first stage feeds a lockup latch  pass
IR drop VDD / VSS         1.84% / 2.02%                       1.62% / 1.79%
router markers, DRC, LVS  0, pass, pass                       0, pass, pass
hold cells (own check)    1.37%                               1.78%
SLVT share (own check)    11.27%                              9.30%
========================  ==================================  =============

The run also showed a fault of the project's own: the constraint file was edited while the run went on, to read
the scan-port exceptions only on a stitched netlist, and one intermediate version called a command form that
the timer refuses. The checks sdc, exceptions, constrained and clocks stopped on it. They were run again on the
same layout with the finished file (``--only sdc,exceptions,constrained,clocks``) and passed. Every other check
passed in the whole run, and only the record, which needs a run with ``--record``, stayed open.

The project's clock check crashed the timer when it read the sign-off's SPEF: the timer had built no graph before
the first property read. One search after ``read_spef`` mends it, and the check now reads routed arrivals:

==================================  ============  ============  ============
figure                              SS            TT            FF
==================================  ============  ============  ============
core_clk insertion / skew           295.1 / 51.4  233.3 / 46.8  200.6 / 45.0
ing_clk insertion / skew            317.3 / 16.7  249.1 / 13.9  213.2 / 15.1
out_clk insertion / skew            109.4 / 9.0   86.1 / 9.9    74.0 / 10.9
core to ing at crossing registers   66.9          57.2          52.9
==================================  ============  ============  ============

All figures are in ps. Paths that touch the SRAMs rest on their typical-only views and are estimates.
