Runs
====

Each row is a run of the flow that decided something. Slacks are at the slow corner (SS), in ps, for
``core_clk`` unless the record says otherwise. Before the clock tree they use ideal clocks and estimated wires.
Area is standard-cell area without macros: the sign-off's figure for a whole sign-off, and the flow's own count,
which takes in more cells, for trials. The trials of record r38 and runs r39 to r45 are timed at 800 ps (the 1.25 GHz
grade) under that grade's sign-off configuration; the trials' DRC column counts the router's markers. A figure that the record
does not give is marked n/r. The trials of
record r13 (t12a to t12r) give, where they reached the sign-off's slack check ("GDS, slack"), that check's
slack, and otherwise the flow's setup after the tree's repair or at the end and the worst hold of the history's
hops at the clock tree before any repair of hold; their area is at the last stage reached. Overflow is that of
global routing, which detailed routing then cleared.

=====  ==========================  ==================  =======  =======  ========  ========  =====  ==========
run    record                      stage reached       WNS      TNS      hold      overflow  DRC    area um2
=====  ==========================  ==================  =======  =======  ========  ========  =====  ==========
r01    First synthesis             synthesis           -142     -2480    +14       n/a       n/a    9,735
r02    Scan data inputs in func    placement           +55.5    0        n/a       0         n/a    12,709
r03    First full pass             GDS, sign-off       +16.1    0        +1.6      0         ~1600  15,914
r04    Upright macros              routing (trial)     +98.2    0        met       0         0      14,777
r05    Scan order along the tree   GDS, sign-off       +75.4    0        -3.2      0         0      13,047
r06    Last misses of r05          GDS, sign-off       +97.2    0        +2.6      0         0      13,195
r07    Sign-off from make signoff  GDS, sign-off       +97.2    0        +2.6      0         0      13,195
r08    Credit handshake            GDS, slack only     passed   0        +1.0      0         n/r    n/r
r09    Credit handshake            GDS, slack, layout  +68.5    0        +6.8      0         0      13,449
r10    Sign-off, clean checkout    GDS, sign-off       +68.5    0        +6.8      0         0      13,449
r11    Release 1.0                 GDS, sign-off       +68.5    0        +6.8      0         0      13,449
r12    Breakdown of release 1.0    GDS, sign-off       +68.5    0        +6.8      0         0      13,449
t12a   History trials (r13)        scan order          +46.4    n/r      -11.0     n/r       n/r    12,567
t12b   History trials (r13)        scan order          +67.1    n/r      -19.1     n/r       n/r    11,668
t12c   History trials (r13)        clock tree          +51.3    n/r      -14.3     n/r       n/r    11,317
t12c4  History trials (r13)        clock tree          +59.1    n/r      -13.4     n/r       n/r    11,369
t12d   History trials (r13)        GDS, slack          +18.8    0        -3.3      n/r       n/r    11,433
t12e   History trials (r13)        GDS, slack          +55.2    0        -13.1     n/r       n/r    11,472
t12f   History trials (r13)        GDS                 +45.9    n/r      n/r       n/r       n/r    11,385
t12g   History trials (r13)        clock tree          +26.3    n/r      n/r       n/r       n/r    11,418
t12h   History trials (r13)        GDS, slack          +65.9    0        -0.8      n/r       n/r    11,547
t12i   History trials (r13)        GDS                 +11.8    n/r      n/r       n/r       n/r    11,488
t12j   History trials (r13)        GDS, slack          +95.2    0        -0.4      n/r       n/r    11,535
t12k   History trials (r13)        GDS, slack          +90.6    0        +0.2      n/r       n/r    11,539
t12m   History trials (r13)        GDS, slack          +73.0    0        -0.2      n/r       n/r    11,498
t12n   History trials (r13)        GDS                 +37.7    n/r      n/r       n/r       n/r    11,489
t12o   History trials (r13)        GDS, slack          +62.1    0        +0.2      n/r       n/r    11,490
t12p   History trials (r13)        GDS, slack          +53.7    0        -0.2      n/r       n/r    11,492
t12q   History trials (r13)        GDS, slack          +62.1    0        -0.7      n/r       n/r    11,490
t12r   History trials (r13)        GDS, slack          +76.9    0        +0.3      n/r       n/r    11,489
r14    Release 1.1, clean build    GDS, sign-off       +76.9    0        +0.3      1         0      11,062
r15    Release 1.1 checkout        GDS, sign-off       +76.9    0        +0.3      1         0      11,062
r16    Release 1.1, landed build   GDS, sign-off       +76.9    0        +0.3      1         0      11,062
r17    Release 1.1 checkout        GDS, sign-off       +76.9    0        +0.3      1         0      11,062
r18    Scan order check            release run, FAIL   +76.9    0        +0.3      1         0      11,062
r19    Scan order fault mended     release run         +76.9    0        +0.3      1         0      11,062
r20    Hold cause (release 1.1)    reports of r17      +76.9    0        +0.3      1         0      11,062
t21a   Hold trials (r21)           GDS, slack          +69.8    0        +2.6      n/r       0      11,509
t21b   Hold trials (r21)           GDS, slack          +64.5    0        +3.4      1         0      11,507
t21c   Hold trials (r21)           GDS                 n/r      n/r      n/r       1         0      11,511
t21d   Hold trials (r21)           GDS, slack          +59.3    0        +6.6      4         0      11,512
t21e   Hold trials (r21)           GDS, slack          +59.3    0        +8.0      4         0      11,512
r22    Release 1.2 flow, clean     read-back, FAIL     +59.3    0        +8.0      4         0      11,085
t22a   Port buffers at pins (r22)  read-back, slack    +83.4    0        +8.0      3         0      11,486
r23    Release 1.2, clean build    GDS, sign-off       +83.4    0        +8.0      3         0      11,058
r24    Release 1.2 checkout        GDS, sign-off       +83.4    0        +8.0      3         0      11,058
r25    Rounding error model        model only          n/a      n/a      n/a       n/a       n/a    n/a
t26a   ECO trials (r26), t1        ECO, flow timing    n/r      n/r      -0.2 FF   n/r       0      n/r
t26b   ECO trials (r26), t2        ECO, sign-off       +82.2    0        +8.0      n/r       0      11,064
r27    Release 1.3, clean build    GDS, sign-off x2    +82.2    0        +8.0      3         0      11,064
r28    Release 1.3, faults         release run, FAIL   +82.2    0        +8.0      3         0      11,064
r29    Crossing skew cause (1.3)   reports of r28      +82.2    0        +8.0      3         0      11,064
t30a   Base trials (r30)           skew stage          +46.6    0        n/r       n/r       n/r    n/r
t30b   Base trials (r30)           GDS                 +18.6    0        +7.5      n/r       n/r    n/r
t30c   Base trials (r30)           GDS                 +56.9    0        +7.5      n/r       n/r    n/r
t30d   Base trials (r30)           GDS, slack          +86.4    0        +7.9      n/r       n/r    n/r
t30e   Base trials (r30)           GDS                 +90.2    0        +7.5      n/r       n/r    n/r
t30f   Base trials (r30)           GDS, slack          +103.3   0        +8.0      n/r       n/r    11,189
t30g   Base trials (r30)           GDS                 +7.6     0        +7.5      n/r       n/r    n/r
t30h   Base trials (r30)           GDS                 +63.9    0        +7.5      n/r       n/r    n/r
t30i   Base trials (r30)           GDS                 +80.7    0        +7.5      n/r       n/r    n/r
t30j   Base trials (r30)           GDS, slack          +95.6    0        +8.0      n/r       n/r    11,177
t30k   Base trials (r30)           GDS, slack          +95.6    0        +8.0      n/r       n/r    11,177
t30m   Base trials (r30)           GDS, slack          +73.8    0        +7.9      n/r       n/r    11,128
r31    Release 1.4, clean build    GDS, sign-off       +73.8    0        +7.9      2         0      11,128
r32    Release 1.4 checkout        GDS, sign-off       +73.8    0        +7.9      2         0      11,128
r33    Output clip bias model      model only          n/a      n/a      n/a       n/a       n/a    n/a
r34    Drop on VDD in release 1.4  sign-off report     +73.8    0        +7.9      2         0      11,128
r35    Clip ECO on release 1.4     GDS, sign-off       +73.8    0        +7.9      0         0      11,128
r36    Release 1.5, clean build    GDS, sign-off       +73.8    0        +7.9      0         0      11,128
r37    Release 1.5, release run    GDS, sign-off       +73.8    0        +7.9      0         0      11,128
t38a   Grade trials (r38), t1      GDS, slack          -15.3    -19.6    +7.95     n/r       2      11,668
t38b   Grade trials (r38), t2      GDS, slack          +8.3     0        +7.91     14        0      11,669
t38c   Grade trials (r38), t3      GDS, slack          +41.7    0        +7.91     n/r       0      11,669
t38d   Grade trials (r38), t4      GDS, slack          +37.3    0        +7.91     n/r       0      11,694
t38e   Grade trials (r38), t5      GDS, slack          +15.0    0        +7.96     1         2      11,613
r39    Release 1.6, first build    GDS, sign-off       +15.0    0        +7.96     1         3      11,185
r40    Release 1.6, clean build    GDS, sign-off       +15.0    0        +7.96     1         0      11,185
r41    Release 1.6, release runs   GDS, sign-off       +15.0    0        +7.96     1         0      11,185
r42    Core reset mends, trial     GDS, slack          +76.7    0        +7.95     n/r       0      11,603
r43    Release 1.7, clean build    GDS, sign-off       +76.7    0        +7.95     n/r       0      11,175
r44    Release 1.7, CI             placement (CI)      n/r      n/r      n/r       n/r       n/r    n/r
r45    Release 1.8, clean build    GDS, sign-off       +51.4    0        +7.94     1         0      11,288
r46    Release 1.8, release runs   GDS, sign-off       +51.4    0        +7.94     1         0      11,288
r47    Delay range, release runs   GDS, sign-off       +51.4    0        +7.94     1         0      11,288
=====  ==========================  ==================  =======  =======  ========  ========  =====  ==========
