Reciprocal quotient and frequency range
=======================================

Each coding lane divides its state by the record's frequency with a reciprocal
multiply. Entry f of the reciprocal table holds r_low(f) = r mod 2^32 for
r = ceil(2^(32+s) / f) and s = ceil(log2 f), with s = 0 for f = 1. The lane forms
q = (x·r_low + x·2^32) >> (32+s), so r's bit 32 is implied and costs one more
partial-product row. This record shows that q equals floor(x / f) for every
frequency and every state that can reach the divider, that a 32-bit reciprocal
does not, and that the update keeps every frequency between 1 and 1006.

Run
---

All figures come from one run of::

   python3 model/rans_model.py reciprocal

The command takes a few seconds and exits with status 1 if any check fails.
It evaluates every case with exact integer arithmetic.

Argument
--------

The divider sees the state after renormalization, so x lies in [0, f·2^22). Let
N = 2^(32+s) and d = r·f − N. Because r is the ceiling of N / f, 0 ≤ d < f and
r = N/f + e with e = d/f, so 0 ≤ e < 1. Write x = q·f + ρ with 0 ≤ ρ ≤ f−1. Then

   x·r / N = q + ρ/f + x·d / (f·N)

and the computed quotient equals q exactly when ρ/f + x·d/(f·N) < 1. The first
term is at most (f−1)/f and the second grows with x. Both take their largest
values at X = f·2^22 − 1, the largest state, because X mod f = f−1. The quotient
is therefore exact for every x in the range exactly when it is exact at X, which
is the condition X·d < N.

The condition holds for every f up to 1024. Since d ≤ f−1 < 2^10 and f ≤ 2^s,
X·d < f·2^22·2^10 = f·2^32 ≤ N. The command does not rely on this bound and
checks X·d < N and q(X) = floor(X/f) for every table entry, f = 1 to 1023.

Since 2^(s−1) < f ≤ 2^s, N/f lies in [2^32, 2^33), so r fits in 33 bits with
bit 32 set. For f = 1 and every other power of two r is exactly 2^32 and r_low
is 0, so a 32-bit table cannot hold these entries in this form.

The next state x + cum + q·(1024−f) equals q·1024 + ρ + cum. With q ≤ 2^22 − 1,
ρ ≤ f−1 and cum ≤ 1024−f it is at most 2^32 − 1, so the multiply-add never
overflows 32 bits.

Results
-------

=====================================================  ==============  =====================================
check                                                  range           result
=====================================================  ==============  =====================================
X·d < 2^(32+s) and q(X) exact                          f = 1..1023     holds, largest X·d / 2^(32+s) is
                                                                       0.9941 (f = 1023), 0.8908 (f = 999)
                                                                       within 1..1006
r in [2^32, 2^33), table entry = r − 2^32               f = 1..1023     holds, entry 1 is 0
next state below 2^32 at X with cum = 1024−f           f = 1..1023     holds
boundary and random states against floor(x/f)          f = 1..1021     1,000,580 states, 0 mismatches
32-bit r = ceil(2^(31+s)/f) at X                       f = 1..1021     98 fail, the lowest 741, and 92 of
                                                                       them lie within 1..1006
radix-4 division of 2^(32+s) by f, 17 steps an entry   f = 1..1023     matches r, 17,391 steps in all
=====================================================  ==============  =====================================

The sample takes, for each f from 1 to 1021, the states 0, 1, f−1, f, f+1,
2^16−1, 2^16, X, X−1, X−f+1 and X−f, four random multiples k·f with their
neighbours k·f−1, and random states to make 980 a frequency.

The failing 32-bit case of finding R4 of the design review is reproduced. At
f = 1005, X = 4,215,275,519 and cum = 3, the 32-bit reciprocal gives q = 4,194,304
where floor(X/f) is 4,194,303, and the next state is 0x1_0000_0002, which
overflows 32 bits.

The division model starts its remainder at 2^s, which lies in [f, 2f), so its
first step yields the implied bit 32. Sixteen radix-4 steps give the other 32
quotient bits, and a nonzero remainder rounds the quotient up. At 17 cycles an
entry, entries 1 to 1023 take 17,391 cycles, which agrees with the fill time
of about 17,400 cycles if the filler adds no cycle of its own per entry.

Frequency range
---------------

The cleared word (256, 512, 768) lies in the set where every count C_k stays in
[k+15, k+1005] and C_1 < C_2 < C_3. The command shows that this set is closed
under the update. It checks every count under both directions, and all 983,072
ordered neighbour pairs under the three direction pairs that the update can
apply (both fall, both rise, lower falls and upper rises). In this set the
frequencies are C_1 ≤ 1006, C_2 − C_1 ≤ 991, C_3 − C_2 ≤ 991 and
1024 − C_3 ≤ 1006, and each is at least 1, so every frequency lies in 1..1006.
Frequencies 1007 to 1023 never occur, although the filler still writes their
entries.

Both ends are reached. Repeating symbol 0 in one context fixes the word after 70
updates at counts (1006, 1007, 1008), with frequencies 1006, 1, 1 and 16.
Repeating symbol 3 fixes it at (16, 17, 18), with frequencies 16, 1, 1 and 1006.
The round-trip self-test also meets frequencies 1 and 1006 in its records.

In revision 2 the first two updates of a context shift by 2 and 3, so the
argument above does not cover them directly. ``python3 model/rans_model.py
reciprocal --revision 2``, which ``selftest --revision 2`` repeats, therefore
enumerates every word that a context can hold before its third update. These
are the cleared word, the 4 words after one update and the 16 after two, 21 in
all, and every one lies in the set above. From the third update on the shift is
4 and the update is that of revision 1, under which the set is closed. Every
word of revision 2 therefore stays in the set, and every frequency lies in
1..1006 as in revision 1, inside the range that the quotient proof covers.
Repeating symbol 0 or 3 fixes the word after 65 updates at the same counts as
above. After a reset, 66 symbols 0 end on a record with frequency 1006, and 59
symbols 0 followed by a 2 end on frequency 1 (71 symbols 3, and 64 followed by
a 1, for the other side).

Round-trip self-test
--------------------

The coder in the model checks every quotient against true division as it codes,
and ``python3 model/rans_model.py selftest`` runs it in a round trip. It sends
112 blocks (96,878 symbols) through one adaptive model. The blocks have 1 to 9,
255 to 257, 511 to 513 and 1,028 symbols with both tags, in random and
repetitive form. Tandem repeats of period 3 and 4, the block of finding R2,
long runs that drive the frequencies to 1 and 1006, and 40 blocks of random
length follow. The test unpacks the
``s_sym`` beats with random values in every ignored bit, checks the framing of
``m_rec``, ``s_ret`` and ``m_code``, codes with one and with two lanes and
compares their beats, and decodes every block from the words as the DMA stores
them downward. All 96,878 quotients equal true division and the test passes.

It also flips one random bit in a stored word of every block. The decoder's own
checks (words exhausted or left over, final states other than 2^16) catch 108 of
the 112 flips. The code carries no redundancy, so a changed word can also
decode to another valid block with consistent final states, most easily where
a context is still near uniform. That happens for the other 4 flips (three in
blocks of 5 to 7 symbols, one in a block of 255), and the comparison with the
sent symbols catches them. Replaying the
bank pipeline without the t-2 bypass gives 955 errors, as it must.

To see the test fail, corrupt one stored word with ``--corrupt-word 40``. It
flips bit 0 of word 21 of the 42 words of block 40, and the run ends with::

   FAIL: block 40 (256 symbols, tag 0): code stream exhausted at symbol 253
   selftest FAILED, 1 failures

and exit status 1. After a failed block the test copies the encoder's model
into the decoder, so later blocks are still checked on their own.
