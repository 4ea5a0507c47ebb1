Delay constants over the whole range: testbench, fault and release runs
========================================================================

The start offset of channel c is D_c = floor(DM x K_c / 65536), from a carry-save tree of sixteen partial products
in ``rewind``. A fault that drops the fourth row of level 4 of the tree, ``TREE_ROWS`` of
``{16, 11, 8, 6, 3, 3, 2}``, loses a carry row of the partial products of the high bits of K_c. A model of the
tree shows D_c changed for 28.4 million of the 67.1 million pairs with DM below 1,024 (42%), none with K_c below
12,800 (0x3200) and none at a DM that is a power of two. The main testbench's random tables stay below 4,000 and
its linear tables below 12,800, but for the workload's (63 x 256 = 16,128 at most), whose captures are at DM 128.
So every run of the main testbench passed with the fault.

Testbench
---------

The main testbench is locked, and the lock check can't be left open, so commit 227e305 adds a testbench of its
own on the same ports, ``tb/honfleur_drb_delay_tb.sv``, with the locked model and capture classes checking every
output word. Channel c takes K_c with c mod 16 in bits 15:12 and 0x555 x (c / 16) in bits 11:0, so every
combination of the top four bits meets four patterns of the low twelve and K_max is 65535. After 520 frames from
sample 0xFFFE80, so that the window crosses the 24-bit wrap and A is at its cap of 508, captures of two output
steps at DM 3, 31, 127, 255 and 447 each sit on the upper edge of the accept window (d = 508), and a trigger at
d = 509 is refused first. DM 447 is the largest whose D_max, 446, fits the ring at K_max 65535.

The same run was first tried inside the main testbench, in a scratch copy, where it fails the lock check. There,
and in the new testbench, the fault changes 167 of the run's 320 pairs of DM and K_c.

::

    RTL      delay_range DM 447 PASS D_max 446, T 000058, channel starts fffe9a to 000058
             delay_range PASS data of 5 captures match the model, K_c 0 to 65535
    fault    delay_range DM 3 FAIL D_max 2, T fffe9c, 8 of 64 channels wrong, first at step 0 word 7,
             channels 14 15 30 31 46 47 62 63
             delay_range DM 31 FAIL D_max 30, T fffeb8, 39 of 64 channels wrong, first at step 0 word 5, ...
             (DM 127, 255 and 447: 40 of 64 channels wrong)
             delay_range FAIL 200 errors, captures at DM 3 31 127 255 447 wrong

The wrong channels are those that the model of the tree gives for each DM. Both results hold at both grades,
in the four-state simulator (``make own-delay-range``, 3 to 5 s with its build) and in Verilator built as the
sign-off builds a testbench (2.1 to 2.6 s a run). All refusals stayed right under the fault, since the trigger's
D_max does not pass through this tree, so only the data check catches it.

The sign-off runs the new testbench for coverage and mutants as an extra testbench, but its bench check and a
release's mutant count run the main testbench alone. So the fault is a release fault whose command is
``make own-delay-range``, and CI runs that target. Under ``--only lock,design,bench,coverage`` of both
configurations the new testbench was built and run for coverage and passed (lines 777 of 777, branches 312 of
312). Verilator merged a top this small into its root scope, where each mutant's run took 103 s against about
10 s with the testbench kept as a module of its own, so it carries Verilator's ``no_inline_module`` comment.
A mutants check with the extra testbench (before that comment was added, ``-j 4``, 1,879 s) passed with 29 of 30
and 20 of 20. The mutants check was not run with the committed file outside the release runs below, which don't
count the extra testbench.

Release runs
------------

A fresh clone of dc3f197 (release 1.8's RTL, flow and configurations) was laid out with ``make gds THREADS=8`` in
9.2 minutes and its hand-off set written with ``make handoff`` in 5.2 minutes, then moved to 227e305, which
changes no input of those stages. The layout is release 1.8's: the run's figures equal run r45's (``synth_cells`` 49,329, setup
+137.59 ps, hold +7.942 ps, power 101.25 mW at 1.125 GHz), and global routing again ended with one track of
overflow, which detailed routing cleared. Both configurations
then ran with ``--release``, one after the other and alone:

::

    signoff run signoff/honfleur_drb.toml -D layout=build/flow/main --release --out build/signoff/release_honfleur_drb
    signoff run signoff/honfleur_drb_1250.toml -D layout=build/flow/main --release --out build/signoff/release_honfleur_drb_1250

Both passed, 30 checks each, with all 26 release faults caught, ``rewind_tree_row_dropped`` among them:

::

    honfleur_drb       PASS  mutants      2 of 2 items passed, 2140 s
                       PASS  faults       26 of 26 items passed, 550 s
                       PASS  record       16 of 16 items passed, 0 s
                       SIGNOFF PASS honfleur_drb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    honfleur_drb_1250  PASS  mutants      2 of 2 items passed, 1991 s
                       PASS  faults       26 of 26 items passed, 537 s
                       PASS  record       16 of 16 items passed, 0 s
                       SIGNOFF PASS honfleur_drb_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    rewind_tree_row_dropped pass the command exited with 2 and printed 'delay_range FAIL'

=================================  =====================  =====================
figure                             1.125 GHz              1.25 GHz
=================================  =====================  =====================
setup, worst (func, SS)            +137.6 ps              +51.4 ps
hold, worst                        +7.94 ps               +7.94 ps
power on the workload (TT)         101.25 mW              112.30 mW
synthesized cells                  49,329                 49,329
standard-cell area                 11,288 um2             11,288 um2
mutants caught (all, control)      96.7%, 100%            96.7%, 100%
release faults caught              26 of 26 (550 s)       26 of 26 (537 s)
run time                           45.1 minutes           42.4 minutes
=================================  =====================  =====================

The figures above equal run r45's, and the record check passed with 16 of 16. The mutants of the release runs count the main testbench alone, and the one
survivor is still the equivalent one in the clear of ``factor_valid``. This machine ran them in about half the
time of record r46 (84 and 93 minutes), and the flow in 9.2 minutes against 21.1.

CI
--

After the release runs, a fresh clone of 227e305 ran ``.ci/run`` alone on the machine and passed in 19.2 minutes
(1,154 s with the package installs), under the budget of 20, with the mutants taking 1,146 s:

::

    delay_range PASS data of 5 captures match the model, K_c 0 to 65535
    PASS  bench        17 of 17 items passed, 306 s
    PASS  coverage     3 of 3 items passed, 337 s
    PASS  mutants      2 of 2 items passed, 1146 s
    ci: passed

Record r44 timed release 1.7's CI at 38.1 minutes on the machine that ran the flow of run r45 in 21.1 minutes.
This one ran the same flow in 9.2, so the two CI times say little about each other, and the row ``ci_time`` of
``signoff/pending`` stays open with the margin under a minute.

Weaknesses
----------

24 of the run's 64 constants can't show this fault at any DM, while every one of the other 40 is hit. No DM above
447 meets a high constant, since a capture at a larger DM and K_max 65535 would span more than the ring. The run
takes one tap set, the reset scale, two output steps and the upper edge of the accept window alone, with no
ingest traffic during its captures. Under the fault the first capture already fails, so the later ones only add
cases. The standalone ``make handoff`` of a fresh clone stopped once because ``build/signoff`` did not exist for
its extraction's log, and went on after that folder was made by hand. ``make mutant-compare`` stops before its
runs, since its simulation lacks the lockup latch's cell model. Neither was mended.
