Release 1.2, clean build
========================

Run r23 built commit 85e4295 in a fresh clone beside the project's other checkouts, with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r23``. It took 40.9 minutes.

::

    SIGNOFF PASS honfleur_drb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff summary
      synth        passed
      gds          passed
      equivalence-final passed
      signoff-run  passed
      handoff      passed
      read-back    passed
      own-checks   passed

The lock check passed 3 of 3. ``runs/signoff.csv`` is the record that this run wrote. Its routed DEF is the one of
trial t22a (record r22) byte for byte (sha256 b33909d36ecba1f2...).

Figures
-------

=============================================  ===================  ===================
figure                                         release 1.1 (r17)    release 1.2 (r23)
=============================================  ===================  ===================
hold, func and shift, SS / TT / FF             +14.7 / +6.5 / +0.3  +26.0 / +16.0 / +8.0
setup, func, SS                                +76.9 ps             +83.4 ps
synthesized cells                              48,101               48,101
placed cells (sign-off)                        55,280               55,239
standard-cell area (sign-off)                  11,061.5 um2         11,058.4 um2
hold buffers and delay cells                   2,016, 1.17%         1,835, 1.05%
history's power (``make breakdown``)           7.32 mW              6.84 mW
cells' power                                   15.23 mW             14.72 mW
power on the workload (TT)                     101.27 mW            100.76 mW
die area                                       85,604 um2           85,604 um2
SLVT share                                     10.81%               9.71%
static IR drop, VDD / VSS                      2.37% / 1.76%        1.58% / 1.58%
skew at the crossing registers, SS             26.5 ps              62.5 ps
read-back, worst Liberty difference            4.9 ps               4.4 ps
=============================================  ===================  ===================

The worst hold, +7.96 ps at FF in both modes, is the hop from stage 2 to stage 1 of history column 36; the
sign-off's ``goals`` check holds it to 6 ps. No end outside the history holds by less than 8 ps at FF. The
history's 15,360 registers are RVT flops: 15,195 ``DFFHQNx1``, 152 ``DFFHQNx2`` and 13 ``DFFHQNx3``, the larger
ones launching registers of hops that needed more; no hold cell drives one of them. The last stages added one
hold cell in func and none in shift. The 15 delay cells that the breakdown lists on the history's data inputs are
repeaters of setup repair on the latches' wires to the column tails.

The sign-off's ``equiv`` check proved every output, register and macro input of the final netlist equal to
the synthesized one. Its ``rtl`` check, as in release 1.1, rests 679 of 79,080 compare points (bits of the
filter's multiplier products) on 20,000 random cycles rather than a proof. The project's own equivalence step proved the hand-off
netlist equal to the RTL.

Own checks: chains of 1,615 to 1,616 flops traced (0.06%), starting utilization 52.00%, hold-cell share 1.05%,
SLVT share 9.71%, insertion and skew within their limits in every domain at SS, TT and FF, all 16 chains
shifting their listed length, the chain order file read back in place with two capture cycles unloaded, and no
control output unknown after reset in the RTL, the synthesized and the final netlist.

Changes against release 1.1
---------------------------

Cell count, standard-cell area and the history's power are all below release 1.1's. Setup at SS is better by
6.5 ps. The skew between ``core_clk`` and ``ing_clk`` at the crossing registers rose from 26.5 to 62.5 ps at SS,
``ing_clk`` later, within the limit of 80 ps: the flow left ``ing_clk``'s root padding 6.7 ps late at the tree
(it pads in steps of one buffer, about 20 ps), and the flow read the gap after routing at 17.8 ps on the mean
where the sign-off's extraction reads more. The insertion delay of ``out_clk`` fell from 127.3 to 85.3 ps at SS
and that of ``ing_clk`` rose from 253.2 to 282.8 ps, both within 350 ps.

Not run
-------

The sign-off's release run on this layout and CI are recorded in record r24.
