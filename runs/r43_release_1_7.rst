Release 1.7, fresh build at both grades
=======================================

Run r43 was a fresh clone of commit d487d8a with an empty build folder (``build/`` linked to an empty folder),
``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r43``, 158 minutes. Every step passed:

::

    signoff summary
      synth            passed
      gds              passed
      equivalence-final passed
      signoff-run      passed
      signoff-run-1250 passed
      handoff          passed
      read-back        passed
      own-checks       passed
      own-checks-1250  passed
      verdict          SIGNOFF PASS honfleur_drb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      verdict          SIGNOFF PASS honfleur_drb_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is the trial of record r42 to the cell: the flow's reports of both builds give the same slack, hold
cells (1,178 ``hold*``), added cells and area, with four threads here against eight there. ``runs/signoff.csv``
was renewed for both configurations and ``runs/final_r43.png`` drawn from this layout.

Lines of the two sign-offs:

::

    honfleur_drb       setup/func/SS  0.16288 ns, u_ing_to_core.item_index[2]$_DFF_P_/QN to u_tap_store.g_set[2].u_ram.u_macro/ce_in
    honfleur_drb_1250  setup/func/SS  0.076655 ns, the same path
    honfleur_drb_1250  output_setup/func/SS 0.11428 ns, u_core_reset_sync.second_stage$_DFF_P_/QN to trig_accept
    both               hold/func/FF   0.007953 ns, u_fir.u_history.g_stage[15].g_column[99] to g_stage[14].g_column[99]
    both               output_hold/func/FF 0.010714 ns, u_out_link.out_data[57] to out_data[57]
    honfleur_drb       drop/VDD 1.4239 %, drop/VSS 1.5397 %; power 101.3 mW on test=workload at 0.88889 ns
    honfleur_drb_1250  drop/VDD 1.5796 %, drop/VSS 1.7086 %; power 112.3 mW on test=workload at 0.8 ns
    both               mutants all 96.667 % (29 of 30, 2 equivalent), control 100 %; lines and branches 100 %

The own checks gave the same figures under both grades: hold cells 0.75% (1,178 ``hold*`` and 34 other delay
cells, 84.0 um2 of 11,175.1 um2), SLVT 17.64%, chains 1,615 to 1,616 flops with shift, order and two capture
rounds passing, no unknown control output after reset in the RTL, the netlist and the layout, the 648 spare cells
in place and unused, and the starting utilization 52.07%. Clock figures at SS: ``core_clk`` skew 41.9 ps and
insertion 268.2 ps, crossing skew 18.3 ps (15.9 at TT, 14.6 at FF).

The hand-off table reads the worst hold of every mode at FF as 8.0 ps, where release 1.6's read 5.5 ps at the
output ``out_data[8]``, so the pending row on the hand-off table's output hold is closed. The hand-off netlist was
proved equal to the RTL, and the hand-off views of the four modes at three corners were read back.

Release 1.6 and 1.7:

===============================  ==========================  ==========================
figure                           release 1.6 (run r40)       release 1.7 (run r43)
===============================  ==========================  ==========================
setup, func, SS, 1.125 GHz       +101.2 ps                   +162.9 ps
setup, func, SS, 1.25 GHz        +15.0 ps                    +76.7 ps
hold, worst                      +7.96 ps                    +7.95 ps
hold cells                       1,512 (0.93%)               1,212 (0.75%)
SLVT share                       12.21%                      17.64%
standard-cell area               11,185 um2                  11,175 um2
die area                         85,707 um2                  85,660 um2
hand-off table, hold at FF       5.5 ps                      8.0 ps
make signoff                     92.7 minutes                158 minutes
===============================  ==========================  ==========================

SLVT rose by five points while area fell a little. Neither was traced to its cause. No release run
(``--release``) was made on this layout, so the 25 release faults were not run in one sign-off. The two faults
of the core reset mends were run on the bench alone (record r42).
