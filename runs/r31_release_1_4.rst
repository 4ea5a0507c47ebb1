Release 1.4, clean build, release run and CI
============================================

Run r31 built commit bab03af in a fresh clone beside the project's other checkouts, with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r31``. It took 47.1 minutes (2,825 s). Commit bab03af differs
from commit 36e7864, whose code trial t30m of record r30 built, only in records, the plan, the pending list's text
and a script of record r29 that no make target runs. A first start of this run, on commit f2df5d6, was cut off
with the machine it ran on; it is not counted, and this run was started again from nothing on a new machine.

::

    signoff summary
      synth            passed
      gds              passed
      equivalence-final passed
      signoff-run      passed
      handoff          passed
      read-back        passed
      own-checks       passed
      verdict          SIGNOFF PASS honfleur_drb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff rc=0 seconds=2825

The lock check passed 3 of 3, with ``tb/`` equal to the locked testbench. ``--record`` renewed the rows of
``honfleur_drb`` in ``runs/signoff.csv`` (commit 8fd225b), so the record check was not applicable in this run.
The routed DEF has sha256 42143a1d60c3fbc7..., the same as trial t30m's build of the same code on the earlier
machine: the flow repeats byte for byte with its thread counts pinned.

The project's own equivalence step proved the hand-off netlist equal to the RTL, with ``scan_en`` held at 0 and
the 12 macros compared at their pins. The sign-off's ``equiv`` check proved the final
netlist equal to the synthesized one; its ``rtl`` check again rests 679 of 79,083 compare points, bits of the
filter's multiplier products, on 20,000 random cycles.

Figures
-------

Timing and clock figures are from the sign-off's extraction. Skew and insertion are the own clock check's, from
each clock port's first load, without the spare registers behind their shut spare clock gates.

=================================================  =======================  =======================
figure                                             release 1.3 (run r27)    release 1.4 (run r31)
=================================================  =======================  =======================
setup, func, SS                                    +82.2 ps                 +73.8 ps
setup, func, TT / FF                               n/r                      +219.9 / +270.6 ps
hold, func, SS / TT / FF                           +25.8 / +16.0 / +8.0 ps  +26.3 / +16.5 / +7.94 ps
worst hold, both modes and corners (goal 6 ps)     +7.96 ps                 +7.94 ps
crossing skew ``core_clk`` to ``ing_clk``, SS      62.5 ps                  18.9 ps
crossing skew, TT / FF                             49.3 / 43.6 ps           15.3 / 13.6 ps
skew ``core_clk`` / ``ing_clk`` / ``out_clk``, SS  37.6 / 27.6 / 13.5 ps    35.0 / 14.9 / 12.6 ps
skew, TT                                           31.1 / 22.0 / 9.8 ps     25.8 / 10.6 / 9.6 ps
skew, FF                                           27.9 / 19.3 / 7.7 ps     22.4 / 11.3 / 8.0 ps
insertion, SS                                      244.9 / 282.8 / 85.3 ps  260.9 / 256.8 / 120.0 ps
insertion, TT                                      188.0 / 220.6 / 65.3 ps  202.2 / 199.1 / 91.2 ps
insertion, FF                                      158.2 / 188.0 / 54.6 ps  172.7 / 170.2 / 75.6 ps
hold buffers and delay cells                       1,837 (1.05%)            1,870 (1.09%)
synthesized cells                                  48,116                   48,116
placed instances (sign-off's size check)           55,295                   56,357
spare cells                                        none                     648 (57.4 um2, 0.52%)
standard-cell area                                 11,063.7 um2             11,127.8 um2
power on the workload (TT)                         100.77 mW                101.02 mW
standard-cell power, spares' leakage in            14.73 mW                 14.98 mW (+1.7%)
SLVT share of instances                            9.70%                    9.42%
static IR drop, VDD / VSS                          1.58% / 1.58%            2.03% / 1.78%
scan chains                                        1,615 to 1,616 flops     1,615 to 1,616 flops
starting utilization                               52.00%                   52.07% (52.00% without spares)
die                                                495.396 x 172.800 um     495.450 x 172.800 um
read-back, worst Liberty difference                n/r                      4.2 ps (tolerance 7)
coverage; mutants caught (all, control)            100%; 96.7%, 100%        100%; 96.7%, 100%
router markers; DRC; LVS                           0; pass; pass            0; pass; pass
global-route overflow, cleared by routing          n/r                      2 tracks on 2 edges
=================================================  =======================  =======================

Against release 1.4's targets: crossing skew at most 30 ps at each corner (18.9, 15.3, 13.6 ps), setup at func
SS at least +70 ps (+73.8), hold cells at most 1.2% (1.09%), standard-cell power within 3% of release 1.3's
(+1.7%, the spares' leakage included), read rate at least 1.757 (1.7578), and the hold goal of 6 ps (+7.94 ps):
each met. Setup at SS is 8.4 ps under release 1.3's, with 3.8 ps over the floor. The drop on VDD rose by 0.45
points, at a ``core_clk`` leaf buffer, within the limit of 3%; its cause was not looked into.

Own checks
----------

Every own check passed on this build (excerpt of its log, long lines shortened or wrapped):

::

    starting_utilization 52.07 % (43085 um2 of 82746 um2 core; spares counted, 57.4 um2, 52.00 % without) target 52 +- 1 % PASS
    scan_chain_balance 0.06 % (16 chains of 1615 to 1616 flops as traced; 34 spare registers outside them) limit 10 % PASS
    hold_cell_share 1.09 % of 11127.8 um2 standard cells (1378 hold* 93.0 um2, 492 other HB* 28.8 um2; spares counted,
      648 cells 57.4 um2 in the area and 34 HB* 2.0 um2 among the delay cells) limit 8 % PASS
    slvt_share 9.42 % of 55709 standard-cell instances (5249 SLVT; 648 spare cells left out) limit 25 % PASS
    crossing_skew core_clk-ing_clk SS 18.9 ps (171 core_clk registers 231.5 to 257.8 ps mean 246.9, 171 ing_clk
      registers 241.9 to 250.5 ps mean 247.9) limit 80 ps PASS goal 30 ps PASS
    crossing_skew core_clk-ing_clk TT 15.3 ps (... mean 193.0 ... mean 192.1) limit 80 ps PASS goal 30 ps PASS
    crossing_skew core_clk-ing_clk FF 13.6 ps (... mean 164.8 ... mean 162.9) limit 80 ps PASS goal 30 ps PASS
    scan_shift_chains 16 of 16 chains shift their listed length (1615 to 1616 flops) PASS
    scan_order chains 16 positions 25853 misplaced 0 polarity 0 unknown 0 unload bits 336089 mismatches 0 PASS
    scan_capture rounds 2 registers 51706 scan flops changed 2115 unknown 0 unload bits 51706 mismatches 0 PASS
    x_after_reset rtl / synthesis / 6_final: 0 unknown samples of the control outputs PASS
    spare_cells 648 cells (448 gates, 34 registers, 10 clock gates, 156 ties, 0 used) 57.36 um2, missing 0, moved 0,
      changed 0, unlisted 0, untied 0, connected outputs 0, clocks off 0 PASS

The means of the two clocks at the crossing registers now lie within 1.9 ps of each other at every corner
(record r29 had 39.7 ps between them at SS in release 1.3); what is left is the spread within each side.

Hand-off set and read-back
--------------------------

The hand-off set was written in ``build/flow/main/handoff``: database, GDS, abstract LEF, netlist, each corner's
SPEF from the sign-off's extraction, a self-contained SDC and a Liberty view for func and shift at SS, TT and FF
(each view in a session of its own, from constraints without their driving cells), the scan chain order, the
spare-cell list and the figures table. ``make read-back`` passed: LEF and GDS agree with the routed database, and
each Liberty view agrees with the netlist under the same constraints within 3.7 to 4.2 ps (tolerance 7).

Release run
-----------

After ``runs/signoff.csv`` was committed (8fd225b) and pulled into the clone, ``signoff run
signoff/honfleur_drb.toml -D layout=build/flow/main --release`` ran on run r31's layout and PASSED in 40.9 minutes
(2,455 s):

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       18 of 18 items passed, 394 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every release fault was caught: the 11 own-check faults of release 1.2 (``out_ctrl_open_input_synthesis``,
which the ECO's release run of record r27 could not run, among them), the five planted bugs of the
rounding (``requantizer_half_up``, ``requantizer_low_byte_stuck``, ``requantizer_tie_after_saturation``,
``requantizer_even_negative_only`` and ``requantizer_tie_byte_short``, each failed by the bench), and the two new
own-check faults of this release: ``ing_clock_root_delayed`` (the crossing check, "goal 30 ps FAIL") and
``spare_register_moved_and_retied`` (the spare check, "moved 1, ... untied 1"). The record matched 16 of 16
figures. The sign-off does not allow ``--record`` and ``--release`` in one run, so the release run is a second
run on the same layout.

CI
--

``.ci/run`` in a fresh clone of release 1.4's commit 3350766 with an empty home folder, alone on the machine, passed
in 16.8 minutes (1,006 s), under the budget of 20, the bench now with its run of ties (its runs took 51 s). The
mutants take most of it (their check ended at 1,001 s), with the layout part beside them. On the earlier machine,
a fresh clone of commit 36e7864, whose files that CI runs are the same, passed in 18.3 minutes (1,096 s).
