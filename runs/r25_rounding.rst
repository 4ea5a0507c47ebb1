Requantizer rounding, half up against half to even
==================================================

The requantizer of release 1.2 rounds half up, so every exact tie goes to the higher step. The change in
``eco/rtl.patch`` rounds ties to the even step instead, with the rest of the formula and the saturation kept.
Run r25 measures the rounding error of both rules and checks a bit-exact model of the patched requantizer's
arithmetic against the new formula. Nothing was synthesized or simulated. The scripts use Python 3.11.7 and its
standard library, and were run from the repository's top folder:

::

    python3 tests/rounding_error.py               # 1.0 s
    python3 tests/rounding_rtl.py                 # 10.0 s, exit 0
    python3 tests/rounding_rtl.py --bad-tie       # 10.6 s, exit 1

Rounding error
--------------

``tests/rounding_error.py`` applies both rules to every sum in [-65536, 65536) (range) and to 100,000 random
25-bit sums with seed 1301 (random). The error is q - sum x S_c / 65536 in output steps, over the outputs that
do not saturate.

============  ======  ======  =======  ====  ==========  =================
rule          scale   sums    samples  ties  mean error  largest abs error
============  ======  ======  =======  ====  ==========  =================
half up       0x8000  range   512      256   +0.250000   0.500000
half up       0x8000  random  0        0     n/a         n/a
half up       0x4000  range   1024     256   +0.125000   0.500000
half up       0x4000  random  4        2     +0.312500   0.500000
half up       0x0100  range   65536    256   +0.001953   0.500000
half up       0x0100  random  199      1     +0.004809   0.500000
half up       0x1235  range   3599     0     -0.000068   0.499878
half up       0x1235  random  12       0     -0.129130   0.473816
half to even  0x8000  range   512      256   +0.000000   0.500000
half to even  0x8000  random  0        0     n/a         n/a
half to even  0x4000  range   1024     256   +0.000000   0.500000
half to even  0x4000  random  4        2     +0.312500   0.500000
half to even  0x0100  range   65536    256   +0.000000   0.500000
half to even  0x0100  random  199      1     -0.000216   0.500000
half to even  0x1235  range   3599     0     -0.000068   0.499878
half to even  0x1235  random  12       0     -0.129130   0.473816
============  ======  ======  =======  ====  ==========  =================

Over the range, half up carries a bias of +1/4 step at 0x8000, +1/8 at 0x4000 and +1/512 at 0x0100, which is the
share of ties times one half. Half to even removes it, and the largest error stays half a step. At these scales
almost every random 25-bit sum saturates, so the random rows hold few samples and their means are noise. An odd
scale has ties only where the sum is 32768 modulo 65536, which gives S_c / 2 steps and saturates for every odd
scale above 255. The two rules are therefore the same at 0x1235.

Model of the patched requantizer
--------------------------------

``tests/rounding_rtl.py`` models the requantizer with the patch bit for bit: 32-bit ``product_low`` and
``product_high`` with their wrap, the 40-bit ``rounded`` with ``product_low`` sign-extended, ``low_byte_zero``
from ``operand[7:0]`` and ``scale[7:0]``, the tie test on ``rounded[15:8]``, the 24-bit quotient with bit 0
cleared on a tie, and the saturation. The same model without the tie is the release 1.2 requantizer. At each of 17
scales it takes every sum in [-65536, 65536), 50,000 random 25-bit sums, up to 2,000 ties and the 512 sums on
each side of each range edge (seed 1302). Within the scale's exact range, where the product registers and the
quotient hold their exact values, the release 1.2 model must match the half-up formula and the patched model the
half-to-even formula. Outside it, the patched model is held to the formula only at the sums where the release 1.2
model also matched its own, since both share the same wraps.

::

    ======  =====================  =======  =====  ========  ==========  =======  ==========  ================
    scale   exact range            checked  ties   odd ties  high wraps  outside  old misses  nearest old miss
    ======  =====================  =======  =====  ========  ==========  =======  ==========  ================
    0x8000  [-16777216, 16777214]  183855   92855  46220     0           1        1           16777215
    0x0001  [-16777216, 16777215]  182352   499    249       0           0        0
    0xFFFF  [-8388736, 8388735]    157014   253    126       0           28433    27325       8388736
    0x0100  [-16777216, 16777215]  183853   2697   1354      0           0        0
    0x00FF  [-8421504, 8421504]    157244   251    124       0           26137    26137       -8421505
    0x1235  [-16777216, 16777215]  182380   505    253       0           0        0
    0x4000  [-16777216, 16777215]  183853   47411  23792     0           0        0
    0xFF00  [-8421505, 8421503]    157986   1607   814       1           26880    26880       8421504
    0x0000  [-16777216, 16777215]  181856   0      0         0           0        0
    0xF733  [-8687259, 8687258]    158000   259    129       0           27456    27456       8687259
    0x3FC4  [-10956549, 10956549]  165265   828    406       0           18893    0
    0xE60A  [-9335300, 9335299]    159980   480    244       0           25839    25839       9335300
    0xEFDA  [-8953386, 8953385]    158911   454    228       0           26893    26893       8953386
    0x77E8  [-9256395, 9256395]    160386   889    464       0           24042    0
    0x37AA  [-12632256, 12632256]  170130   673    345       0           13664    0
    0xF230  [-8867029, 8867028]    159246   949    477       0           27423    27423       8867029
    0x34DA  [-9850842, 9850842]    161753   526    260       0           21991    0
    ======  =====================  =======  =====  ========  ==========  =======  ==========  ================

    exact range at every scale 0x0000 to 0xFFFF: [-8388736, 8388735]
    filter sums (16 taps of 16 bits, 4-bit inputs): [-8388480, 8388608]
    PASS: 2864064 sums checked at 17 scales (151136 ties), no miss

Odd ties are the ties where half up gives an odd step, which the patch moves down by one. With ``--bad-tie`` the
model tests ``rounded[15:9]`` for the tie, so a product whose remainder is 33024 also counts as one. The check
then fails and exits with 1:

::

    miss: half to even, scale 0x0001, sum 33024: formula 1, model 0
    miss: half to even, scale 0x0100, sum -32639: formula -127, model -128
    ...
    FAIL: 132 misses in 2864064 sums checked at 17 scales (151136 ties)

Wrap of the product registers
-----------------------------

Both product registers are 32 bits, and a sum of -2^24 times 255 is below -2^31, so either can wrap. The wrap of
``product_high`` never changes the result, because it moves ``{product_high, 8'd0}`` by a multiple of 2^40, which
the 40-bit sum drops. A wrap of ``product_high`` also needs value x S_c of at least 2^39 in magnitude, where the
quotient is out of its 24 bits anyway except within half a step of its lowest value. The one checked sum at which
it wraps inside an exact range (at 0xFF00) matched. The result does change where ``product_low`` wraps (value x
scale[7:0] outside [-2^31, 2^31), only at scales whose low byte is above 128), because it is sign-extended into the
sum, and where the quotient leaves 24 bits (at 0x8000 and above). Beyond the exact range the release 1.2 model
misses at most of the checked sums, the nearest being in the last column, and it matches only where the wrapped and
the exact value saturate alike, as they do at every sum outside the range at 0x3FC4, 0x77E8, 0x37AA and 0x34DA. The
patch keeps both wraps.

The exact range over every scale is [-8388736, 8388735], bounded by the quotient at 0xFFFF. The filter's sums lie
in [-8388480, 8388608] (the Q part reaches 2^23 with every tap and input at its most negative value), so no sum
that the filter can make meets a wrap, in release 1.2 or with the patch. The operand's 25 bits would allow sums
beyond the range, and those would be wrong in both.

Reason for the change
---------------------

Half up biases the outputs by the share of ties times half a step, which is +1/4 step at S_c = 0x8000 and
+1/8 at 0x4000. Averaging over many outputs does not remove a bias, while half to even leaves none over the range
and keeps the largest error at half a step. The patch adds the tie flag and its test and keeps the requantizer's
two register stages.

Not checked
-----------

The model was written from the patch and the release 1.2 RTL, and no committed test ties it to the RTL. Outside
this run, a throw-away simulation of both RTL versions on 461,663 vectors from the model, with every wrap edge
among them, found no difference, but that bench is not in the repository. The testbench, synthesis and
equivalence were not run on the patched RTL. Odd scales above 255 have no tie that does not saturate, so the
tie path is checked there only on saturated outputs.
