Crossing skew of release 1.3, by cause
======================================

The skew between ``core_clk`` and ``ing_clk`` at the crossing registers was 26.5 ps at SS in release 1.1 and
62.5 ps in releases 1.2 and 1.3 (49.3 at TT, 43.6 at FF). Run r29 takes it apart on release 1.3's layout, as run
r28 rebuilt it, from two sources:

- the tree stage, ``6_1_cts.def`` of release 1.2's flow, whose clock tree release 1.3 keeps, read by the own
  clock check with the placement's estimates, one session a corner;
- the routed layout of release 1.3, read by the same check on the sign-off's extraction (``signoff run
  signoff/honfleur_drb_eco.toml --only parasitics`` on run r28's build).

The check (``scripts/clock_tree.tcl``) counts latency from the first loads of each clock port and takes every
``core_clk`` crossing register against every ``ing_clk`` one. It now also names the pair that sets the figure
and, with ``OWN_CROSSING_TABLE``, writes each crossing register with its latency, leaf and place.
``scripts/crossing_compare.py`` reads two such tables and gives the figures below.

The pair and the sides
----------------------

At SS on the routed layout:

::

    skew 62.5 ps, gap of means (ing - core) +39.7 ps
    core_clk: 171 registers, 216.1 to 242.6 ps (spread 26.5), mean 227.4 ps
    ing_clk: 171 registers, 258.5 to 278.6 ps (spread 20.1), mean 267.1 ps
    late: u_ing_to_core.item_word[1]$_DFF_P_ (ing_clk) 278.6 ps, leaf clknet_leaf_5_u_ing_to_core__0004_
          driven by clkbuf_leaf_5_u_ing_to_core__0004_ (BUFx10_ASAP7_75t_SL), at 253.2, 167.4 um
    early: u_core_reset_sync.second_stage$_DFF_P_ (core_clk) 216.1 ps, leaf clknet_leaf_95_core_clk
          driven by clkbuf_leaf_95_core_clk (BUFx8_ASAP7_75t_SL), at 194.9, 165.0 um

===========  ===============  ==============  ==============  ===============  ===============
corner       skew             gap of means    core spread     ing spread       pair
===========  ===============  ==============  ==============  ===============  ===============
SS, tree     50.4             +23.9           32.0            12.6             ``item_index[4]`` / scale table
SS, routed   62.5             +39.7           26.5            20.1             ``item_word[1]`` / reset sync
TT, tree     45.1             +18.7           32.0            13.0             ``item_index[4]`` / scale table
TT, routed   49.3             +32.7           19.3            14.1             ``item_word[1]`` / reset sync
FF, tree     41.9             +16.2           31.9            13.0             ``item_index[4]`` / scale table
FF, routed   43.6             +29.2           16.6            11.2             ``item_word[1]`` / ``table_index[4]``
===========  ===============  ==============  ==============  ===============  ===============

All figures in ps. The ``ing_clk`` side lies wholly after the ``core_clk`` side at every corner, so the skew is
the gap between the means plus the late half of the ``ing_clk`` spread and the early half of the ``core_clk``
spread (39.7 + 11.5 + 11.3 = 62.5 at SS). The gap, not the spreads, is what grew since release 1.1.

Causes of the gap
-----------------

The flow padded ``ing_clk``'s root in steps of one BUFx8 until the mean arrival of its crossing registers met
``core_clk``'s within 10 ps (``6_1_cts.log``):

::

    ing_clk root: core_clk arrives 59.0 ps after ing_clk at the crossing registers
    ing_clk root: core_clk arrives 51.7 ps after ing_clk at the crossing registers
    ing_clk root: core_clk arrives 32.2 ps after ing_clk at the crossing registers
    ing_clk root: core_clk arrives 12.7 ps after ing_clk at the crossing registers
    ing_clk root: core_clk arrives -6.7 ps after ing_clk at the crossing registers

Three things made that alignment differ from what the check reads:

- **The port's own wire.** The flow aligned arrivals as the timer gives them, from the driving cell's input.
  The check counts from each port's first load. ``core_clk``'s first load is the tree's root buffer 82 um from
  the pin (at 257.2, 91.0 um), ``ing_clk``'s is a pad at its pin, so the driving cell and wire put 34.4 ps ahead
  of ``core_clk``'s first load at the tree's estimate (25.5 ps extracted) and 2.3 ps (1.8) ahead of
  ``ing_clk``'s. About 24 ps of the routed gap at SS is this difference.
- **The root's step.** The last pad overshot by 6.7 ps on the flow's measure, against a tolerance of 10 ps. That
  is the part of the gap that the padding in steps of one buffer explains, about a tenth of the 62.5 ps.
- **The tree's estimates.** From the tree to the routed layout every crossing register came earlier, the
  ``core_clk`` side more: by 38.5 ps on average at SS against 24.2 ps for the ``ing_clk`` side (table below),
  which widened the gap by a further 16 ps. The flow's set of crossing registers also differed from the
  check's, since it took the start of each end's worst timing path only (173 and 179 registers against 171
  and 171).

Moves from the tree to the routed layout at SS, by unit (ps; every register kept its leaf):

=========================  =========  =========  =======  =======  =======
unit                       clock      registers  mean     least    most
=========================  =========  =========  =======  =======  =======
``u_core_reset_sync``      core_clk   1          -36.0    -36.0    -36.0
``u_fir.u_scale_table``    core_clk   24         -28.3    -34.2    -23.2
``u_ing_to_core``          core_clk   3          -36.5    -36.5    -36.5
``u_rewind``               core_clk   56         -36.7    -44.8    -31.6
``u_ring_buffer``          core_clk   69         -47.6    -54.1    -35.0
``u_tap_store``            core_clk   16         -37.9    -40.2    -37.4
``u_trigger``              core_clk   2          -34.8    -34.8    -34.7
``u_ing_to_core``          ing_clk    171        -24.2    -36.1    -18.1
=========================  =========  =========  =======  =======  =======

The moves spread over 31 ps within one side, so no alignment on the tree's estimates can hold the routed skew
to 30 ps. The fix (run r30) therefore gives ``core_clk`` a buffer at its pin, aligns on latency from each port's
first load over the check's own set of registers, and makes the last alignment after detailed routing, on the
extracted wires.

Not checked: the tree stage was read with the placement's estimates at each corner, and not with the flow's
own extraction, which that stage does not make.
