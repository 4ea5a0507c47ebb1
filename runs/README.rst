Runs
====

Each row is a run of the flow that decided something. Slacks are at the slow corner (SS), in ps, for
``core_clk`` unless the record says otherwise. Before the clock tree they use ideal clocks and estimated wires.
Area is standard-cell area without macros. A figure that the record does not give is marked n/r.

====  ==========================  ==================  =======  =======  ========  ========  =====  ==========
run   record                      stage reached       WNS      TNS      hold      overflow  DRC    area um2
====  ==========================  ==================  =======  =======  ========  ========  =====  ==========
r01   First synthesis             synthesis           -142     -2480    +14       n/a       n/a    9,735
r02   Scan data inputs in func    placement           +55.5    0        n/a       0         n/a    12,709
r03   First full pass             GDS, sign-off       +16.1    0        +1.6      0         ~1600  15,914
r04   Upright macros              routing (trial)     +98.2    0        met       0         0      14,777
r05   Scan order along the tree   GDS, sign-off       +75.4    0        -3.2      0         0      13,047
r06   Last misses of r05          GDS, sign-off       +97.2    0        +2.6      0         0      13,195
r07   Sign-off from make signoff  GDS, sign-off       +97.2    0        +2.6      0         0      13,195
r08   Credit handshake            GDS, slack only     passed   0        +1.0      0         n/r    n/r
r09   Credit handshake            GDS, slack, layout  +68.5    0        +6.8      0         0      13,449
r10   Sign-off, clean checkout    GDS, sign-off       +68.5    0        +6.8      0         0      13,449
r11   Release 1.0                 GDS, sign-off       +68.5    0        +6.8      0         0      13,449
====  ==========================  ==================  =======  =======  ========  ========  =====  ==========
