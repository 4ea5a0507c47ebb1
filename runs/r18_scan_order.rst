Scan order check on release 1.1's layout
========================================

After release 1.1, commits 3d8ec5b and 3225eaa added the own check ``own-scan-order`` and its bad input, and
694d8e7 listed that bad input as a release fault (review row H9). Run r18 ran them on the layout of run r17,
which is release 1.1's, in the same checkout moved forward to 694d8e7. The layout was not built again.

Own checks
----------

``make own-checks`` passed in 22 seconds, every earlier check with the figures of r17 and the new one with::

    scan_order chains 16 positions 25852 misplaced 0 polarity 0 unknown 0 unload bits 336076 mismatches 0 PASS
    scan_capture rounds 2 registers 51704 scan flops changed 3473 unknown 0 unload bits 51704 mismatches 0 PASS
    scan_capture history registers 30720 gate enables 1 and 0 mismatches 0 gates off 0 PASS

The check reads the 16 chains' 25,852 registers in place after 13 loads (zeros, ones and one load for each of the
11 bits of a position), so each register reads back its own position and polarity. It then loads two random
patterns, with the filter's shift enable ``visit_stage[6]`` set to 0 and 1, pulses one capture edge with
``scan_en`` low and unloads. Each history register must take its predecessor's inverted output when its gate is
enabled and hold otherwise, and all 240 history gates must show the same enable. The macros' read data is set
at random before each capture edge, so the macros' own behaviour in a capture cycle is not checked. The
simulation has no delays.

The bad input (``tests/cases/swap_chain_flops.tcl``) swaps positions 100 and 101 of chain 3 in a copy of the chain
order file. On it the shift check still passes (16 of 16 chains shift their listed length), and the new check
fails::

    chain 3 position 100 u_rewind.committed[42][13]$_DFF_P_ reads back as position 101 (u_rewind.committed[46][13]$_DFF_P_)
    chain 3 position 101 u_rewind.committed[46][13]$_DFF_P_ reads back as position 100 (u_rewind.committed[42][13]$_DFF_P_)
    scan_order chains 16 positions 25852 misplaced 2 polarity 2 unknown 0 unload bits 336076 mismatches 24 FAIL

Release run: failed
-------------------

``signoff run signoff/honfleur_drb.toml -D layout=build/flow/main --release --out build/signoff_release`` gave::

    ERROR faults       10 of 11 items passed, 56 s
            error scan_order_flops_swapped: the command fails without the fault: make: *** [scripts/checks.mk:146: own-scan-order] Error 1
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL honfleur_drb (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The new fault entry was wrong, not the design. Before it plants a fault, the release run runs the fault's
command once without it, and that command must pass. The entry pointed the command at the swapped copy, which
only the fault's build writes, so the clean run stopped with ``scan_order FAIL missing chain order file``. Commit
42fa447 has the bad input replace the layout's own chain order file, by rename so that a hard link to the
original keeps it whole, and gives the plain check as the command. By hand, on a hard-linked copy of the
layout, the check passed clean and failed with ``misplaced 2 polarity 2`` once the file was swapped, and the
original file kept its SHA-256. Every other check of this run passed (29), with the record's 16 figures within
their tolerance. Run r19 is the release run after the fix.

CI: ``.ci/run`` in a fresh clone of 694d8e7 with an empty home folder passed in 24 minutes, beside this run.
