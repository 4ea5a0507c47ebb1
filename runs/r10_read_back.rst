Read-back of the hand-off views
===============================

``make read-back`` reads every hand-off view as a chip team would, each in a session of its own, and compares
it with the routed database or with the block's own timing. It ran on the views of run r10 in the release run,
and once on a damaged copy of the same views, built from the same layout in a working folder.

What is compared
----------------

==============================  =====================================================  ======================
view                            compared with                                          tolerance
==============================  =====================================================  ======================
LEF                             routed database: outline, every pin with its layer,    exact, to the
                                side and shapes, obstructions, supply pins             database unit
GDS                             routed database: outline, pin shapes and labels, every exact
                                placed cell
netlist with each corner's      every loaded net has parasitics (drivers without       none missing
SPEF                            parasitics are counted)
Liberty, func and shift at SS,  the netlist with its SPEF under the same hand-off      7 ps at each port and
TT and FF                       constraints: setup and hold at every input, and        check
                                clock-to-output at every output
hand-off constraints            the mode's own constraints on the same netlist         reported, not bounded
==============================  =====================================================  ======================

The Liberty tolerance of 7 ps covers the clock port's driver: the constraints put a BUFx4 on each clock port,
and its delay into the view's lumped pin load is up to 6.7 ps longer than into the routed clock net. The hand-off
constraints are tighter than the mode's own at the outputs, by up to 19.9 ps at SS, since a budget resolved to a
number carries no credit for the clock path that the output's register shares with the reference register.
That difference is reported and listed in the integration notes, not failed.

Result on the release views
---------------------------

Every read passed in run r10: the LEF, the GDS, the SPEF of each corner with no loaded net unannotated (206 nets
drive no load), and the six Liberty views. The worst Liberty difference was 4.2 ps (``scan_out[6]`` setup, shift at
TT). Some of the lines::

    read_back PASS lef
    read_back PASS gds
    annotation honfleur_drb_SS.spef drivers_without_parasitics 0 without_load 206
    read_back func SS: 204 ports; hand-off constraints -19.870 ps from the mode's own at worst (outputs may lose up to 41.2); Liberty view -3.960 ps from the netlist at worst (trig_ready setup), tolerance 7
    read_back PASS timing func SS
    read_back func FF: 204 ports; hand-off constraints -11.650 ps from the mode's own at worst (outputs may lose up to 29.0); Liberty view -3.342 ps from the netlist at worst (trig_accept setup), tolerance 7
    read_back shift TT: 204 ports; hand-off constraints -16.297 ps from the mode's own at worst (outputs may lose up to 32.1); Liberty view -4.175 ps from the netlist at worst (scan_out[6] setup), tolerance 7
    read_back PASS timing shift FF
    read-back: passed

Damaged views
-------------

``tests/cases/damage_views.tcl`` copies the hand-off folder and damages four views: the pin ``trig_valid`` moved
one micron east in the LEF and in the GDS, that pin's hold arc taken out of the functional SS Liberty view, and
one loaded net taken out of the SS SPEF. ``make read-back READ_BACK_VIEWS=...`` on the copy failed, with every
damage found::

    read_back FAIL lef: pin trig_valid has 1 shapes, in the layout 1; first that differs: {M5 north {160.6000 172.7160 160.6240 172.8000}} against {M5 north {159.6000 172.7160 159.6240 172.8000}}
    read_back FAIL gds: pin trig_valid on M5: 1 shapes against 1 in the layout, missing [(159.6, 172.716, 159.624, 172.8)], extra [(160.6, 172.716, 160.624, 172.8)]
    read_back FAIL gds: pin trig_valid has no label on its shapes
    read_back FAIL honfleur_drb_SS.spef has no parasitics for the net driven by u_out_link.out_data\[0\]$_DFF_P_/QN (read for func.sdc)
    read_back FAIL func SS: out_data[0] setup: 1150.136 ps on the Liberty view, 1190.922 on the netlist
    read_back FAIL func SS: trig_valid hold: constrained as 48.541, under the hand-off constraints 48.540, on the model none
    read_back FAIL timing shift SS
    read-back: FAILED

The views at TT and FF, which were not damaged, passed in the same run. The damaged SPEF also moved the Liberty
comparison at ``out_data[0]``, since the view written before the damage still holds that net's load.

Not checked
-----------

The views were read by the block's own scripts, in the router's timer and the layout viewer, not by a chip-level
flow. The GDS holds the SRAMs as empty cells, so their contents were not compared. Scan chain order and the
figures table are text and were not read back.
