Release 1.6, fresh build at both grades
=======================================

Run r40 was a fresh clone of commit 720d744 with an empty build folder (``build/`` linked to an empty folder),
``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r40``, 92.7 minutes. Every step passed:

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

The layout is trial t5's of run r38 but for the fix of run r39: in the last hold stage's first round the router's
two markers named ``u_fir.u_mac.product_i[4][17]``, which moved by 0.108 um, and five nets were routed again
with no marker left (``6_6_eco.rpt``). The sign-off's routing check then passed (``rules | 0 violations``).
``runs/signoff.csv`` was renewed for both configurations.

Lines of the two sign-offs:

::

    honfleur_drb       setup/func/SS  0.10119 ns, u_ing_to_core.item_index[4]$_DFF_P_/QN to u_tap_store.g_set[3].u_ram.u_macro/ce_in
    honfleur_drb_1250  setup/func/SS  0.014963 ns, the same path
    both               hold/func/FF   0.007963 ns, u_fir.u_history.g_stage[10].g_column[125] to g_stage[9].g_column[125]
    honfleur_drb       drop/VDD 1.4894 %, drop/VSS 1.5159 %; power 101.2 mW on test=workload at 0.88889 ns
    honfleur_drb_1250  drop/VDD 1.6527 %, drop/VSS 1.6821 %; power 112.3 mW on test=workload at 0.8 ns
    both               mutants all 96.667 % (29 of 30, 2 equivalent), control 100 %; lines and branches 100 %

The own checks gave the same figures under both grades: hold cells 0.93% (1,477 ``hold*`` and 35 other delay
cells, 104.5 um2 of 11,185.3 um2), SLVT 12.21%, chains 1,615 to 1,616 flops with shift, order and two capture
rounds passing, no unknown control output after reset in the RTL, the netlist and the layout, the spare cells in
place and tied, and on the sign-off's extraction at SS, TT and FF the skew, insertion and crossing figures of the
README (crossing skew 18.6, 16.1 and 22.0 ps, goal 30). The hand-off holds the constraints and Liberty views of
``func``, ``shift``, ``func_1250`` and ``shift_1250`` at SS, TT and FF, and all twelve were read back.

The hand-off table (``honfleur_drb_figures.rst``, timed by the project's script under the committed constraints)
reads the worst hold at FF as 5.5 ps, at the output ``out_data[8]``, where the sign-off's output hold check gives
8.3 ps for the same port; its port budget counts from the clock's mean arrival, which the two timers take
differently. The sign-off's hold figure (7.96 ps) meets the block's goal of 6 ps, the hand-off table's does not,
and ``signoff/pending`` lists it. Release 1.5's hand-off table read 8.0 ps at FF.

The mutant draw was the same as run r36's, with no mutant in the clip logic; the survivor is the listed
equivalent mutant in ``rewind``. The release runs of both configurations passed (record r41).
