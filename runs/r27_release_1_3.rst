Release 1.3, clean build and CI
===============================

Run r27 built commit 2871379 in a fresh clone beside the project's other checkouts, with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r27``. It took 85.6 minutes.

::

    signoff summary
      synth            passed
      gds              passed
      equivalence-final passed
      signoff-run      passed
      handoff          passed
      read-back        passed
      own-checks       passed
      eco-synth        passed
      eco-gds          passed
      eco-scan-chains  passed
      eco-equivalence  passed
      eco-signoff-run  passed
      eco-handoff      passed
      eco-read-back    passed
      eco-own-checks   passed
      verdict          SIGNOFF PASS honfleur_drb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      verdict          SIGNOFF PASS honfleur_drb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.2's routed DEF is runs r23's and r24's byte for byte (sha256 b33909d36ecba1f2...), and the ECO's DEF is
trial t2's (sha256 7635294f1704ac68...). ``--record`` renewed ``runs/signoff.csv`` for both configurations, so the
record check was not applicable in this run. The ECO's chain order file differs from release 1.2's in chain 8's
header (1,615 to 1,616 flops) and the new register's line alone.

Figures
-------

===========================================  ======================  ======================
figure                                       release 1.2             release 1.3 (ECO)
===========================================  ======================  ======================
cells added / removed / moved / resized      --                      56 / 0 / 0 / 0
nets rerouted                                --                      93
worst setup, func SS                         +83.4 ps                +82.2 ps
worst hold, over modes and corners           +7.96 ps                +7.96 ps
hold, func SS                                +26.0 ps                +25.8 ps
placed instances                             55,239                  55,295
standard-cell area                           11,058.4 um2            11,063.7 um2
hold and delay cells                         1,835 (1.05%)           1,837 (1.05%)
SLVT share                                   9.71%                   9.70%
power on the workload                        100.76 mW               100.77 mW
IR drop                                      1.58%                   1.58%
synthesized cells                            48,101                  48,116
===========================================  ======================  ======================

The new cone's ends keep over 370 ps of setup at SS and 20 ps of hold at FF (record r26). The own checks on the
ECO's layout, on the sign-off's extraction, gave skew 37.6 / 27.6 / 13.5 ps and insertion 244.9 / 282.8 / 85.3
ps at SS for ``core_clk``, ``ing_clk`` and ``out_clk``, 62.5 ps between ``core_clk`` and ``ing_clk`` at the
crossing registers, chains within 0.06%, 16 of 16 chains shifted, every listed register read in place with no
mismatch in two capture rounds, and no unknown control output after reset in the patched RTL, its synthesized
netlist and the ECO's layout.

Release run
-----------

``signoff run signoff/honfleur_drb_eco.toml --release`` on run r27's ECO layout FAILED (59.6 minutes):

::

    ERROR faults       15 of 16 items passed, 625 s
            error out_ctrl_open_input_synthesis: the command fails without the fault: make: *** [scripts/checks.mk:164: own-x-synth] Error 1
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL honfleur_drb_eco (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

Every other check passed, the five planted bugs of the new logic among the 15 faults caught, and the record
matched. The failing fault's command ran the own check on the default netlist, ``build/synth/honfleur_drb.v``
(``x_after_reset FAIL missing build/synth/honfleur_drb.v``), which the sign-off's copy of the project lacks for
the ECO, whose fault names ``build/eco/synth`` as its need. The command now passes ``OWN_SYNTH_NETLIST=$synth``
(commit after this record). The release run was not repeated, so the ECO's release run stands open.

CI
--

``.ci/run`` in a fresh clone with an empty home folder, alone on the machine: at commit b1a73ca, with the
mutants on the cores that the layout part leaves (``-j 11``), it passed in 20.4 minutes (20:25.96 wall clock),
over the budget of 20. At commit 716dd28, with the mutants on every core, it passed in 19.3 minutes (19:18.53,
mutants ending at 1,154 s). The ECO's bench is not in CI, since the 41 s left would not hold its build and runs.
