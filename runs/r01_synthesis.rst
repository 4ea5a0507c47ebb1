First synthesis
===============

The first synthesis of the whole RTL at the real clock (888.889 ps, slow corner, LVT ahead of SLVT) gave the
block's size and the first view of its paths.

=================  ===========  =========  ===========  ======
unit               logic cells  flops      clock gates  macros
=================  ===========  =========  ===========  ======
u_fir              25,752       19,447     210          0
u_rewind           5,601        3,567      68           0
u_ring_buffer      1,933        749        27           8
u_trigger          1,296        341        4            0
u_out_fifo         189          1,103      20           0
u_out_link         711          74         2            0
u_out_packer       238          151        3            0
u_ing_to_core      250          174        5            0
u_ingest           84           206        7            0
u_tap_store        228          34         1            4
top level          435          6          0            0
total              36,770       25,852     347          12
=================  ===========  =========  ===========  ======

There are 62,981 cells and 9,735 um2 of standard cells. The plan's estimate was 36,000 logic cells and 21,000
flops. The flops are 4,850 more than planned because the scale and delay tables have a staging copy beside the
copy in effect (3,072 flops), so that a table written during a capture takes effect whole at its end. About
20,000 of the logic cells are inverters: ASAP7's only flop with a true output has no scan twin, so each register
is a ``DFFHQN`` followed by an inverter, most of them in the 15,360-bit history array.

``PARALLEL_TAPS`` stays at 8. The tap macro gives one 128-bit word a cycle and each visit needs four, so 16
parallel taps would not shorten a visit below four cycles, and 6 would lengthen it to six cycles and give a read
rate of 1.17, below the specification's 1.757. The planned size of about 50,000 placed instances is therefore
corrected to about 70,000 (see the placement record), with no function added or removed.

The worst path at the slow corner with ideal clocks and no wire load was -142 ps, from the ingest-domain holding
register through one small inverter driving a wide bus into the delay table's running maximum. Placement repair
sizes that driver (see the next record), so no RTL change was made for it.
