Release 1.1 built from its landed commits
=========================================

Run r16 is ``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r16`` in a fresh clone of commit c7cd35e with an
empty build folder. Commits 5617aef to c7cd35e hold release 1.1's RTL, flow, checks and configuration; runs r14
and r15 had been made on commits of an earlier checkout that were not kept, and r16 shows what the landed
commits build. It took 37 minutes on 15 cores.

Result
------

::

    signoff summary
      synth        passed
      gds          passed
      equivalence-final passed
      signoff-run  passed
      handoff      passed
      read-back    FAILED
      own-checks   passed
      verdict      SIGNOFF PASS honfleur_drb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Two things in this summary are not results of the design. The read-back step failed because the checkout was
moved to another folder while it ran: the views of func read back and passed, and every read of shift then
stopped on files that were no longer at their old path. ``make read-back`` on the same hand-off set, in the
moved checkout, then passed (``read-back: passed``; LEF, GDS and all six views; worst Liberty difference 4.9 ps,
``scan_in[6]`` setup in shift at TT, against 7 ps). The sign-off's ``lock`` check was not applicable, since the
checkout did not sit where the sign-off finds the locked files; it ran in the release run below, from the moved
checkout.

The record was written, not compared. The renewed ``runs/signoff.csv`` is identical to the one that run r14
wrote, figure for figure.

Same as r14
-----------

What was compared between r16 and r14, and found equal:

- the 16 figures of ``runs/signoff.csv`` (file identical);
- the layout picture (``make readme-image``): ``runs/final_r14.png`` and r16's, byte for byte;
- the hand-off figures table: timing at each mode and corner and the hold cells by repair, as given in the
  integration notes from r14 (setup +73.9 / +234.2 / +261.9 ps and hold +14.7 / +6.5 / +0.3 ps in func at SS /
  TT / FF; 2,016 hold and delay cells, 129.7 um2, 1.17% of 11,061.5 um2);
- ``make breakdown``: the history array 7.317 mW (clock network 2.595, registers 4.658, logic 0.064), 53.268 mW
  in the per-instance table with the macros' own 38.044;
- the read-back's worst Liberty difference, 4.9 ps.

The routed DEF of r14 was not kept, so the DEFs themselves were not compared. The figures of release 1.1 in the
README and the integration notes keep the name of run r14.

Release run
-----------

In the same checkout, moved to a folder beside the locked files, with the renewed ``runs/signoff.csv`` in place,
``signoff run signoff/honfleur_drb.toml -D layout=build/flow/main --release --out build/signoff_release`` took
39 minutes and gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2214 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 54 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run did not refuse, although the outline's aspect is still open: that row of ``signoff/pending`` is
the project's own, which the sign-off does not judge.

CI
--

``.ci/run`` in a fresh clone of c7cd35e with an empty home folder passed (``ci: passed``) in 26 minutes, beside
the release run on the same machine.
