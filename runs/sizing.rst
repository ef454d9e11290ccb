Partition sizing and TAGS_PER_BANK
==================================

The partition was synthesized at commit 86e36e8 twice, once as committed
(``TAGS_PER_BANK`` = 128, run P02) and once with the package set to 256 in a scratch copy
(run P01). Both runs use the slow corner, LVT, RVT and SLVT cells, and registers kept by name.
The plan had estimated 24,000 cells and 11,500 flip-flops for the partition.

====================  ==========  ===========  ================
TAGS_PER_BANK         cells       flip-flops   cell area um2
====================  ==========  ===========  ================
256 (P01)             63,284      16,922       9,408
128 (P02)             48,638      13,208       7,274
====================  ==========  ===========  ================

At 256 tags the flip-flops split as follows (from an earlier synthesis of the same structure,
16,850 flip-flops in all):

================================  ===========
group                             flip-flops
================================  ===========
per-tag context (256 tags)        7,424
write buffer (12 entries)         3,552
completion buffer                 2,785
pipeline C0 to C6                 about 2,600
lane formats                      128
================================  ===========

The context alone is 29 bits for each tag, and its read multiplexers make up most of the
remaining logic. The plan's estimate counted the context and the pipeline but left out most of
the two buffers, whose depths follow from the ready rule (Opotiki-AMU specification,
"Partition buffers").

128 is the value nearest the planned size, so the package sets ``TAGS_PER_BANK`` to 128. The
consequences are those the plan states for 128: 512 atomics in flight, only hazard ways 0 and 1
allocated, and a set full with two atomics. Hazard ways 2 and 3 keep their macros and are read
on every lookup, but never hold an entry at this setting.

Open: both levels remain well above the plan's cell estimate (48,638 cells in the partition, 2.0 times,
and 47,667 of the top's own logic, 2.6 times, at commit 86e36e8), so the requirement's total of about
114,000 cells is not reached. The outline is derived from the measured counts.
