==============================
r04 Area of the top level
==============================

After r01 the register banks were clock-gated, the multipliers rebuilt as
radix-4 Booth with a carry-save reduction, and the reference windows built
from log-stage shifters (commits c6f4bfd and a56d271). The function and the
unit contracts did not change, and every bench run passed with the same
rate figures after each step.

The following table gives the units from the flow's synth_stat.txt before
(r01, commit 20d1e2d) and after (commit 00cffcc).

===========================  ==========  ==========
Unit                         r01 cells   r04 cells
===========================  ==========  ==========
kiln_refgen                  49,011      25,298
kiln_array                   32,156      23,414
kiln_satd (all parts)        42,395      28,917
kiln_sorter                  4,750       3,283
kiln_candout                 3,234       1,485
Top level, total             149,871     103,648
===========================  ==========  ==========

The top now holds 103,648 cells, of which 7,963 are buffers, 20,023 are
flops and 18.9% are SLVT. That is inside the size bar of 132,000 logic
cells but 2.4 times the plan's 44,000. Most of the rest is storage that the
design needs: the beat queues between the array and SATD (24 and 8 beats),
three source sub-block buffers, two reference halves of 129 samples and
the transform store. The largest remaining candidates are the read
multiplexer of the source buffers (about 4,300 cells, 48 to 1 per bit for
transposed reads), the window reads of kiln_refgen (about 3,600 multiplexer
bits) and the 24-entry read multiplexer of the array queue (about 1,700
cells).
