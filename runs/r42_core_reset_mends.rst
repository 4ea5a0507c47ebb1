Core reset mends and a trial layout
===================================

Two faults of release 1.6 at a core reset, both against the interface page.

In ``trigger`` the handshake registers load from state ``COMPARE`` at the edge at which ``core_rst``, the core
reset synchronizer's second stage, rises, and ``core_rst`` clears them only at the next edge. A trigger whose
handshake falls in the first cycle of a core reset was therefore accepted there, and its capture was lost with no
header. ``trig_ready`` and ``trig_accept`` are now their registers gated with ``core_rst``. Clearing the
registers one edge earlier would need the synchronizer's first stage, which must feed its second stage and
nothing else.

In ``ing_to_core`` the ingest domain sampled ``core_rst`` on ``ing_clk`` alone, every fourth core edge. A core
reset that meets the four-cycle minimum, with its fall inside the first stage's window, holds ``core_rst`` for
three core cycles, which can fall between two ``ing_clk`` edges. The ingest then kept a pending inversion mask,
and the first ring word after the reset was stored with it. The ingest side now reads ``core_rst`` stretched by
one core cycle, in the mask's clear and in its unit's clock enable.

Tests
-----

The bench's new runs, in Verilator at 1.125 GHz (the simulator and the 1.25 GHz grade gave the same), on the
RTL of 0106ef8 (release 1.6's) and of d487d8a:

::

    0106ef8  reset_handshake: trig_ready high while the core domain is in reset (core cycle 62148)
             reset_handshake: core reset from cycle 6 of a trigger: handshake in cycle 1 of the reset
             reset_handshake: trigger held through a core reset: trig_accept 1, model 1, wanted 0
    0106ef8  reset_mask: capture over the first frame after a core reset at phase 0 of ing_clk: trailer counts
             0 corrected 2 uncorrectable, wanted 0 and 0
    d487d8a  reset_handshake: a reset from cycles -1 to 6 of the trigger: refused in cycle 6 after the reset;
             from cycles 7 to 9: accepted and cut. BENCH PASS
    d487d8a  reset_mask: BENCH PASS at all four phases of ing_clk

``reset_mask`` fails at phase 0 only, as expected, and its control case (the same mask with no reset) gives two
uncorrectable reads on both RTLs. The whole run list passed on d487d8a under both configurations'
``--only lock,design,bench`` (17 of 17 items each). The new runs take about 7 s and 4 s in Verilator, and the
reset line of the list grew from 3.5 s to about 12 s. Both runs also passed on the synthesized and routed
netlists of d487d8a in Verilator, outside the sign-off.

The bench reaches the three-cycle reset from the port alone, with ``core_rst_n`` falling just after one
``core_clk`` edge and rising just before the fourth, since the bench does not reach inside the block (its
gate-level runs see no synchronizer by that name). That rests on the order of events in one time step, which
holds in both simulators; a simulator that took the rise an edge late would give a four-cycle reset, and the run
would pass without meeting the fault. The run checks the three cycles against its own model of the synchronizer.

The two release faults, each undoing one half of the mend, were run on the bench's reset line alone
(``--only design,bench`` in a clone with the patch applied), and each failed it:

::

    trigger_handshake_ungated  FAIL bench ... 4 errors, failed: reset_handshake
    core_reset_not_stretched   FAIL bench ... 3 errors, failed: reset_mask

Trial layout
------------

The working tree with the mended RTL was laid out (``make gds THREADS=8``, 17.3 minutes) and timed by the
sign-off's ``--only slack,electrical`` under both configurations:

===========================  =========================  =========================
figure                       release 1.6 (run r40)      trial on the mended RTL
===========================  =========================  =========================
setup, func, SS, 1.25 GHz    +15.0 ps                   +76.7 ps
setup, func, SS, 1.125 GHz   +101.2 ps                  +162.9 ps
hold, worst                  +7.96 ps                   +7.95 ps
electrical                   pass                       pass (13 of 13)
router markers               0                          0
===========================  =========================  =========================

The tightest path at 1.25 GHz is still ``u_ing_to_core.item_index[2]`` to tap macro 3's controls, now +76.7 ps.
The flow's own view read +80.3 ps after routing and +76.6 ps after each of the two last hold stages, which added
296 cells and left 1,178 hold cells (0.71% of 11,602.9 um2 on the flow's count). In release 1.6 the same stages
took that path to +15.7 ps on the flow's view. Why they did not here was not traced. No other run was made on
this layout. The release build is run r43.
