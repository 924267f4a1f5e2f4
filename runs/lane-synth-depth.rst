lane-synth-depth: choosing the queue depth
==========================================

We synthesized ``gue_lane`` with ``make synth LEVEL=gue_lane CQ_DEPTH=N`` at
the three depths that bound the specification's range. Counts are Yosys
cells after mapping, the five macros included, from
``build/gue_lane/reports/synth_stat.rpt``.

========= ======= =========== ===========
CQ_DEPTH  Cells   Area (um2)  Flip-flops
========= ======= =========== ===========
16        11,020  3,164       3,323
24        13,653  3,620       4,161
32        16,474  4,106       5,062
========= ======= =========== ===========

Each queue entry costs about 350 cells (the payload, the predecessor and
line compares, a row and a column of the age matrix, and the select). The
rule is to take the depth within 16 to 32 that comes nearest the planned
24,000 cells, so the depth is 32, which is now the RTL default. Even there
the lane is about 7,500 cells under the plan, so we corrected the planned
size in the implementation plan rather than the logic.

The 32 count above is from the RTL after the timing fixes recorded in
*lane-place-depth32*. The counts at 16 and 24 are from the same RTL with the
depth overridden on the make command line, which is for trial synthesis
only.

Not checked here: the top's own size, which came out at 27,304 cells with
its four lane boxes and six macros against a plan of 17,000 (mainly the
fabric FIFO storage, the skid buffers and the crossbar).
