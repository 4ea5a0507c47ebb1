First clean build of release 1.2's flow
=======================================

Run r22 built commit 30a4cb0, the flow of trial t21e (record r21), in a fresh clone with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r22``. It took 35.7 minutes.

::

    SIGNOFF PASS honfleur_drb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff summary
      synth        passed
      gds          passed
      equivalence-final passed
      signoff-run  passed
      handoff      passed
      read-back    FAILED
      own-checks   passed

The layout was that of t21e: worst hold +8.0 ps at FF in both modes, +13.6 ps at TT and +26.2 ps at SS, setup
+59.3 ps at SS, 55,532 placed cells, 11,084.6 um2 of standard cells, hold-cell share 1.21%, SLVT share 10.49%,
and the sign-off's ``goals`` check passed the new hold goal. The read-back failed on one port:

::

    read_back shift SS: ... Liberty view -7.951 ps from the netlist at worst (scan_in[6] setup), tolerance 7
    read_back FAIL shift SS: scan_in[6] setup: 7474.521 ps on the Liberty view, 7482.472 on the netlist
    read_back FAIL shift SS: scan_in[6] hold: 517.029 ps on the Liberty view, 509.111 on the netlist

``scan_in[6]`` drove a delay cell (``rebuffer6113``, ``HB1xp67``) that placement's setup repair had inserted and
the clock tree stage keeps as the port's buffer. It stood at x = 122.9 um, 123 um from the pin on the west edge
(release 1.1: 94 um, read-back 4.9 ps), so the port's net carried 25 fF. The Liberty view lumps a port's net
into its pin, and the driving cell of the constraints then sees a lumped load where the netlist has a long RC
line: the view read the path 8 ps longer than the netlist, at SS, where the tolerance of 7 ps allows for the same
effect on the clock ports.

Fix
---

From commit 85e4295 the clock tree stage puts every port's own buffer at its pin, also one that placement's repair
inserted, before it legalizes them. Trial t22a, the flow of that commit built from synthesis in a folder of its
own, then passed ``make handoff read-back``:

=========================================  =============  =============
figure                                     r22            t22a
=========================================  =============  =============
``scan_in[6]`` buffer from its pin          123 um         2 um
read-back, worst Liberty difference        7.95 ps        4.36 ps
                                           (scan_in[6],   (out_credit_ready,
                                           shift SS)      shift TT)
hold, worst over both modes, FF / TT / SS  +8.0 / +13.6   +8.0 / +16.0
                                           / +26.2 ps     / +26.0 ps
setup, func, SS                            +59.3 ps       +83.4 ps
power on the workload (TT)                 101.03 mW      100.76 mW
history's power (``make breakdown``)        6.97 mW        6.84 mW
=========================================  =============  =============

The sign-off's ``slack``, ``electrical``, ``clocks`` and ``power`` checks passed on t22a; its whole sign-off is run
r23 on commit 85e4295. The record written by r22 was not kept: r23 renews it.
