Scan data inputs in functional mode
===================================

The first placement with scan flops and 16 stitched chains showed these slacks at the slow corner:

==========  ==================  ==================
clock       WNS, all paths      WNS, without SI
==========  ==================  ==================
core_clk    -1166.3 ps          -170.4 ps
ing_clk     -1247.0 ps          +368.5 ps
out_clk     +892.7 ps           +892.7 ps
==========  ==================  ==================

The worst path ran from ``scan_in[8]`` to ``u_ing_to_core.item_kind[2]/SI``. With ``scan_en`` held at 0 by case
analysis the scan flop's multiplexer never selects SI, but the timer keeps the setup check on the SI pin. The
repair works on the worst endpoint, judged -1.2 ns out of reach and stopped early, which left -170 ps on real
paths (the requantizer's product and the multiply-accumulate tree).

The functional constraints now cut every path that ends on an SI pin, with its reason: SI is selected only in
shift, and the equivalence check with ``scan_en`` at 0 proves the stitched netlist equal to the RTL, which has
no such path. Shift mode still times the chains.

After the change:

==========  =========  =====
clock       WNS        TNS
==========  =========  =====
core_clk    +55.5 ps   0
ing_clk     +506.4 ps  0
out_clk     +893.2 ps  0
==========  =========  =====

Utilization after placement is 53.0% (52.0% at the floorplan), and the global router's estimate shows no
overflow. The placed design has about 70,500 instances. The picture is ``place_r02.png``.

.. image:: place_r02.png
