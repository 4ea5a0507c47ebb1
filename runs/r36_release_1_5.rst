Release 1.5, clean build
========================

Run r36 built commit dc085d8 in a fresh clone beside the project's other checkouts, with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r36``. It built release 1.4, signed it off, applied the clip ECO
to its routed layout and signed that off with the ECO's configuration, in 76.2 minutes (4,569 s).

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
      eco-layer-diff   passed
      eco-equivalence  passed
      eco-signoff-run  passed
      eco-handoff      passed
      eco-read-back    passed
      eco-own-checks   passed
      verdict          SIGNOFF PASS honfleur_drb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      verdict          SIGNOFF PASS honfleur_drb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff rc=0 seconds=4569

Release 1.4's routed DEF came out with sha256 42143a1d60c3fbc7..., the same as runs r31 and r32, and the ECO's
with 7c43d69ce2467dc9..., the same as trial t2 of record r35. ``--record`` renewed the rows of both
configurations in ``runs/signoff.csv``; the rows of ``honfleur_drb`` did not change, and those of
``honfleur_drb_eco`` moved from release 1.3's figures to release 1.5's.

The ECO's sign-off passed every check with the patched testbench, the run of clip cases inside the random run:

::

    PASS  frozen       17 of 17 items passed, 204 s
    PASS  bench        17 of 17 items passed, 694 s
            note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1900 s
            note: survivor 2 (all): .../eco/src/rtl/rewind.sv:325: ... core_rst stuck at 0 in 'core_rst || abort_now'
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18 ...
             setup_slack_ns=0.073791 hold_slack_ns=0.00794 power_mw=101.02 cell_area_um2=11128

The project's own steps on the ECO's layout:

::

    scan_pins_diff: 42776 scan pins compared, 0 differ, passed
    gds_layer_diff: 46 layers compared, 8 changed: M2 V1 V2 M3 V3 M4 V4 M5
    gds_layer_diff: PASS none of the layers expected unchanged has changed (M6 ... V9)
    read-back: passed
    scan_shift_chains 16 of 16 chains shift their listed length (1615 to 1616 flops) PASS
    scan_order chains 16 positions 25853 misplaced 0 polarity 0 unknown 0 unload bits 336089 mismatches 0 PASS
    spare_cells 648 cells (448 gates, 34 registers, 10 clock gates, 156 ties, 6 used) 57.36 um2, missing 0,
      moved 0, changed 0, unlisted 0, untied 0, connected outputs 0, clocks off 0 PASS

The equivalence step proved the ECO's hand-off netlist equal to the patched RTL, with ``scan_en`` held at 0 and
the 12 macros compared at their pins.

Figures
-------

=================================================  =======================  =======================
figure                                             release 1.4 (run r36)    release 1.5 (run r36)
=================================================  =======================  =======================
setup, func, SS / TT / FF (ps)                     +73.8 / +219.9 / +270.6  +73.8 / +219.9 / +270.4
hold, func, SS / TT / FF (ps)                      +26.3 / +16.5 / +7.94    +26.3 / +16.5 / +7.94
crossing skew, SS / TT / FF                        18.9 / 15.3 / 13.6 ps    18.9 / 15.3 / 13.6 ps
skew ``core_clk`` / ``ing_clk`` / ``out_clk``, SS  35.0 / 14.9 / 12.6 ps    35.0 / 14.9 / 12.6 ps
insertion, SS (ps)                                 260.9 / 256.8 / 120.0    261.0 / 256.8 / 120.0
hold buffers and delay cells                       1,870 (1.09%)            1,870 (1.09%)
SLVT share                                         9.42%                    9.42%
spare cells in use                                 none                     6 of 648
nets rerouted, cells changed                       --                       18, none
standard-cell area                                 11,127.8 um2             11,127.8 um2
power on the workload (TT)                         101.02 mW                101.02 mW
static drop, VDD / VSS                             2.03 / 1.78%             2.03 / 1.78%
read rate over real time                           1.7578                   1.7578
=================================================  =======================  =======================

Not checked
-----------

The release runs were not part of this run; the ECO configuration's release run on this layout follows in the
record of the release. The sign-off's deck sampled 180 of 900 windows and none over the spare cluster (review row
G8). The testbench patch of the landed commit after dc085d8 differs from the one built here in the wording of
one comment.
