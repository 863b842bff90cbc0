Forward-pass rate on the mixed workload
=======================================

The forward pass limits the throughput figure, so its rate was measured on the
reference model before any RTL was written. The model issues symbols by the
context model's pair rule. A pair (n, n+1) issues in one cycle when n is not the
last symbol of its block and the banks of n and n+1, computed from their actual
contexts, differ. Otherwise n issues alone. The symbol window is taken to be
full, so the input never holds a symbol back.

Run
---

The figures below come from one run of::

   python3 model/rans_model.py rate

With its defaults the command uses seeds 1 to 5 of Python's ``random.Random``
and 200 block pairs a seed, 9,214,082 symbols in all, and takes about 15
seconds. Each pair holds a base block (tag 0) and a quality block (tag 1) of one
length, drawn uniformly from 1,024 to 8,192 symbols, so both kinds carry the
same number of symbols. A base repeats the one before it with probability 0.35
and is otherwise drawn uniformly from all four values. A quality level repeats
with probability 0.75 and is otherwise drawn afresh with weights of 5, 10, 15
and 70% for levels 0 to 3. The first symbol of every block is drawn afresh.

Results
-------

========  ==========  ===========  ==============  ==============  ===============  ================
seed      symbols     cycles       bases a cycle   qualities a     mixed a cycle    per lane cycle,
                                                   cycle                            LANES=2
========  ==========  ===========  ==============  ==============  ===============  ================
1         1,885,908   1,290,830    1.7236          1.2679          1.4610           0.7305
2         1,896,328   1,299,018    1.7236          1.2660          1.4598           0.7299
3         1,754,708   1,201,085    1.7242          1.2674          1.4609           0.7305
4         1,774,626   1,215,577    1.7231          1.2664          1.4599           0.7300
5         1,902,512   1,303,954    1.7239          1.2647          1.4590           0.7295
all       9,214,082   6,310,464    1.724           1.267           1.4601           0.7301
========  ==========  ===========  ==============  ==============  ===============  ================

The forward pass gives 0.730 symbols per lane cycle with two lanes, 4.3% above
the target of 0.7, and the worst seed gives 0.7295. Everything else that the
figure counts, such as input bubbles and the DMA's backpressure on ``m_rec``,
must therefore fit into 136 cycles a block on average, which is 4.3% of the
forward cycles. No stall beyond those of the pair rule may be added to the
forward pass.

The bases reach 1.724 symbols a cycle, not the 1.75 estimated in the design
review. That estimate holds for independent symbols, for which the model also
gives 1.749. With repeats, a conflict at n makes one at n+1 more likely, and
after a conflict the next pair starts at n+1, so conflicts are met more often
than their probability suggests. The quality rate of 1.267 agrees with the
review. Because both kinds carry equal symbol counts, the mixed rate is the
harmonic mean of the two.

The block-end rule costs 534 cycles over the 2,000 blocks, 0.27 cycles a block
or 0.008% of the cycles. This was measured by running the same schedule again
with pairs allowed across a block end.

The command also replays the bank pipeline of the first 80 blocks of seed 1,
cycle by cycle. A symbol issued in cycle i reads in cycle i+1, its update is
registered at the end of cycle i+1, and the bank writes it during cycle i+3.
Every word used is compared with the sequential model, and with both bypass
sources none differs. The bypass from cycle t-1 is used in 432 cycles of 1,000,
mostly in runs of one quality level. The bypass from cycle t-2, which covers
finding R1 of the design review, is used in 0.52 cycles of 1,000.

A pair that ends an odd block completes both the beat before it and the beat
with the pad record, so 304 cycles of the run complete two ``m_rec`` beats. At
one beat a cycle the backlog never exceeds one beat, so a one-beat skid buffer
in the record packer is enough to keep the forward pass free of stalls.

Reverse pass
------------

Each lane takes one record slot a cycle, including the pad slot of an odd
block. A lane then loses a turnaround of 2 cycles at each 256-record chunk
(region switch and buffer read) and 9 cycles at each block end (3 to drain the
state loop and 6 for the twelve flush words at two a beat). Both costs are
assumptions for the lane's design, given to the command as ``--turnaround`` and
``--flush``. The column at four times these costs shows how little they matter.

=====  ================  =================  ==================  ===============  ========
LANES  forward, symbols  reverse, records   reverse at four     figure           margin
       per lane cycle    per lane cycle     times the costs
=====  ================  =================  ==================  ===============  ========
2      0.7301            0.9803             0.9260              0.7301           +4.3%
1      1.4601            0.9900             0.9615              0.9900           +41.4%
=====  ================  =================  ==================  ===============  ========

The figure is the smaller of the two rates. With two lanes the forward pass sets
it, and with one lane the reverse pass does.

Revision 2
----------

Format revision 2 was run with::

   python3 model/rans_model.py rate --revision 2
   python3 model/rans_model.py selftest --revision 2

The rate run prints the figures of the revision-1 run above in every line
except its title. The pair rule looks at the contexts, which are the symbols,
and never at the counts, and a lane takes one record slot a cycle whatever the
frequency. Only the bank pipeline replay depends on the revision, because the
words that it carries now hold the update count. With both bypass sources none
of the words used differs from the sequential revision-2 model.

========  =====================  ====================  ====================  ==============
revision  command                LANES=2 figure        LANES=1 figure        replay errors
========  =====================  ====================  ====================  ==============
1         ``rate``               0.7301 (+4.3%)        0.9900 (+41.4%)       0
2         ``rate --revision 2``  0.7301 (+4.3%)        0.9900 (+41.4%)       0
========  =====================  ====================  ====================  ==============

The target of 0.7 symbols per lane cycle therefore holds for both revisions,
with the same stall allowance of 136 cycles a block.

The round-trip self-test sends the same 112 blocks (96,878 symbols) through a
revision-2 model and decoder in about 4 seconds, and it passes.

=============================================  ===========================  ===========================
check                                          ``selftest``                 ``selftest --revision 2``
=============================================  ===========================  ===========================
quotients equal to true division               96,878                       96,878
renormalizations                               6,831                        6,925
``m_code`` beats with LANES=1 and LANES=2      identical                    identical
frequencies in the records                     1..1006, 327 at 1,           1..1006, 328 at 1,
                                               10,474 at 1006               10,478 at 1006
blocks decoded as sent                         112 of 112                   112 of 112
one flipped bit a block: decoder's own         108, 4, 0                    109, 3, 0
checks, comparison only, missed
bank pipeline errors, both bypass sources      0                            0
without the t-2 source (must be nonzero)       955                          892
update count cleared in the bypass             not run                      42,893
(must be nonzero)
=============================================  ===========================  ===========================

Four checks run in revision 2 only. The all-zero context follows the worked
example of *rans_enc interface*, section Revision 2, through three updates. At
each of the 112 block ends every word's update count equals the smaller of 2
and that context's updates so far (93,885 words at 0, 19,069 at 1 and 116,422
at 2 over all block ends). 44,410 of the 96,878 records differ from those of
revision 1. The frequency range is proved to be 1..1006, as the reciprocal
record describes.

Each of these checks was seen to fail on a copy of the model with a fault put
in by hand. With the shifts 3, 2, 4 the worked example fails. With a count that
steps by 2 the worked example and the update counts fail (19,069 words differ).
With a count that does not saturate the encoder stops at ``update count 3 in
word 0xf22a1116``. With the shift held at 4 and the count kept, the worked
example fails and so does the comparison with revision 1. With a first shift of
0, ``reciprocal --revision 2`` finds 18 of the 21 warm-up words outside the
proved set and stops at a frequency of 1021. ``selftest --revision 2
--corrupt-word 40`` fails with ``code stream exhausted at symbol 247``.

Revision 1 is unchanged. The output of ``selftest``, ``selftest --corrupt-word
40``, ``rate`` and ``reciprocal`` is byte for byte the same before and after
the revision became a parameter, and so is every record, beat and word of the
self-test's blocks and 20 workload blocks with either lane count.

Not modelled
------------

The run does not model the symbol input's window, backpressure on any stream
port, the DMA's latency between the passes, or the bench's own generator, which
may draw the workload differently (for instance by continuing a base run across
blocks). The bench's figure on the RTL remains the measurement of record.
