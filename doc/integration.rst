Integration notes
=================

These notes are for the chip team that places 24 ``honfleur_drb`` slices between the search block and the link
formatters.

Clocks
------

- ``ing_clk`` must be ``core_clk`` divided by four from the same PLL, with its rising edges coinciding with
  ``core_clk``'s at the block's ports. The block times every path between the two at one core period, so the
  chip's trees must deliver them to the block's ports with a skew that the chip budgets (the block holds its own
  crossing registers within 80 ps of each other).
- ``out_clk`` is asynchronous to the other two. Every path between ``core_clk`` and ``out_clk`` crosses through
  the output FIFO's Gray pointers and two-stage synchronizers.
- In shift mode the top drives the 100 MHz tester clock into all three clock ports, arriving within 50 ps of each
  other. The block's shift-mode constraints assume that skew between different clock ports.
- Port budgets count from the mean clock arrival at the block's registers. The chip balances its trees to that
  arrival.

Resets
------

Each reset port is asynchronous and active low, and is synchronized inside. A reset must be held for at least four
cycles of its own clock, with the clock running. ``out_rst_n`` must also reset the link formatter's receive side,
so that credits and words in flight are dropped on both sides together. The block never preloads credits.

Link formatter
--------------

The formatter returns credits under the handshake of the interface specification (section "Credits"), which
``out_credit_ready`` qualifies. The formatter may leave its own reset before or after the block, and no credit that
it grants is lost, provided that it holds ``out_credit`` low in its own reset, is reset only through ``out_rst_n``,
and bounds the credits taken and in flight to 255 as that section states.

Headers and trailers are marked by ``out_ctrl``. A header always starts a new capture, so a capture cut off by
``core_rst_n`` or ``out_rst_n`` (which send no trailer) ends at the next header.

Search block
------------

The search block's trigger queue may rely on a handshake within 6 core cycles of each trigger's first cycle while
the core domain is out of reset, back-to-back triggers included. It holds ``trig_valid`` and ``trig_data``
unchanged until the handshake.

Power
-----

Each rail is fed from the chip's bump rows: VDD at a quarter and VSS at three quarters of the block's height, every
100 um along the strip, each bump a 16 um pad on M9 that meets every strap of its net under it. The block's own
static drop is held to 3% of the supply on each rail, all of the chip's allowance for this level. M8 and M9 carry
the block's mesh and are not available for chip signals over the block. Signals route on M1 to M7.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` on the west edge to ``scan_out[15:0]`` on the east edge,
shifted with ``scan_en`` high. The chains cross clock domains through lockup latches, and the chain order is
delivered with the hand-off views. ASAP7 scan flops have only an inverting output, so a chain may invert the data
that it shifts: the chain order file gives the polarity of each chain.
