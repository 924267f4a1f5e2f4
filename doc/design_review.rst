Design review
=============

The plan was reviewed in two rounds. Concrete cases were worked through it
step by step and its budgets were recomputed, and only faults that could be
shown with a failing case were kept. The first round gave rows 1 to 10, and
the second, on the fixed plan, gave rows 11 to 16. The fixes are part of the
design in *Luffa-GUE implementation plan* and, at the ports, in *Interface
of Luffa-GUE*.

A fault is serious when it loses, duplicates or corrupts data, hangs the
engine, or misses a limit of the specification. It is moderate when it
leaves an order undefined or breaks a budget share that the design can
still recover.

The last column names the bench run or protocol model that must cover each
row. The message model and the pipeline model are described in *Protocol
models*. No bench run or model has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - An owner retires in S6 while its successor on the line is in S2.
       Counted as pending, the successor enters the queue after the
       wake-up match and is never woken. Counted as retired, it applies
       to the old value and the owner's contribution is lost.
     - Serious
     - An update is pending through S6 and the cycle after. A stale update
       whose predecessor retires as it enters the queue, or a cycle
       before, enters ready.
     - Pipeline model, same-line spacings of one to six issues. Bench:
       hot-vertex conflicts. Not yet run.
   * - 2
     - A line idle for a full 12-bit wrap holds a number that a new
       pending update reuses. Two updates of the line wait on each other
       and the engine hangs.
     - Serious
     - Liveness matches number and line, against older pending updates
       only. A reused number causes at most a false wait.
     - Message model with a wrapping counter. Bench: sequence wraps. Not
       yet run.
   * - 3
     - After a burst fills a spill region, each beat needs a spill write
       and a refill read on a single-port array, so throughput stays at
       two updates per cycle.
     - Serious
     - Refill reads first. Beats for a refilling lane wait until its
       region is empty (at most 64 cycles). A beat needing two spill
       writes stalls.
     - Bench: spill recovery, measuring the return to four updates per
       cycle. Not yet run.
   * - 4
     - A fence after twelve updates waits for the head to pass a word
       whose other numbers are handed out only behind the fence, so
       ingress deadlocks.
     - Serious
     - Fences wait for the outstanding count to reach zero. Dropped
       updates take no number.
     - Message model. Bench: fences after counts that are not multiples of
       64 and after out-of-range updates. Not yet run.
   * - 5
     - At four updates per cycle each bitmap bank is written every cycle,
       and a clear per word and pass needs 17 writes in 16 cycles (3.76
       updates per cycle).
     - Serious
     - No clear write. The first write to a word in a pass writes the
       whole word (row 16).
     - Bench: workload over at least two wraps, held to the throughput
       goal. Not yet run.
   * - 6
     - ``egr_ready`` low for 200 cycles under changing updates leaves
       about 800 changed IDs with nowhere to go.
     - Serious
     - A changed-ID buffer of ``CQ_DEPTH + 16`` per lane, with an entry
       reserved before a fresh update issues.
     - Bench: egress back-pressure, no ID lost or duplicated. Not yet run.
   * - 7
     - Memories keep their contents through reset. From all ones each
       bitmap word looks retired, and unwritten tag rows give an unknown
       stale decision.
     - Serious
     - Each core reset writes every tag row invalid with the ports closed.
       Bitmap words read as zero until written, since the written flags
       reset.
     - Sign-off gate simulation from all-ones and random memories.
       Four-state reset simulation. Bench: resets. Not yet run.
   * - 8
     - ``ing_ready`` from a synchronously reset flip-flop is still high at
       the edge after ``core_rst_n`` falls, and the beat is counted as
       taken and dropped.
     - Serious
     - Each ready output is gated by a flag that its own domain's reset
       clears without a clock edge. The minimum reset length covers the
       synchronizers and the FIFO clear.
     - Bench: resets of each domain, alone and together, in each cycle of
       a crossing, and an access in the first cycle after. Not yet run.
   * - 9
     - A load writes a vertex in S6, and an update issued a cycle later
       reads the old value and finds no live tag. The result is neither
       order.
     - Moderate
     - S0 holds an update whose line has an access in flight, and the
       reverse. The order is free.
     - Message model. Bench: fabric interleave, checked against either
       order. Not yet run.
   * - 10
     - VDD and VSS on one 40 um bump grid give each rail a bump per 56.6
       um, and the top's drop comes to about 2.4% (estimate), over its
       2.2% share.
     - Moderate
     - One 40 um grid per rail, offset by 20 um, with sources on the M9
       straps under each pad.
     - First IR runs at both levels. Not yet run.
   * - 11
     - A replay in S1 is missing from the liveness match. A fresh update
       of its line in S2 finds the tag dead, overtakes the replay, and the
       replay's contribution is lost.
     - Serious
     - A selected replay is in the match from its selection until its
       write-back is visible.
     - Message model. Pipeline model, replay and fresh update one and two
       cycles apart. Bench: hot-vertex conflicts. Not yet run.
   * - 12
     - A fence does not wait for fabric loads, so a load accepted before
       the fence can overwrite updates behind it.
     - Serious
     - A load's response is sent once its write is visible in all four
       lanes. Software collects every load response before sending updates
       that must follow the loads.
     - Bench: fabric interleave, with load, update and drain phases. Not
       yet run.
   * - 13
     - A write of ``VERTEX_BASE`` gives changed IDs still on their way out
       the new base, and the reply can overtake them.
     - Serious
     - The fence also waits until every changed-ID path, from the lane's
       pin register to the egress merge, is empty.
     - Bench: fences, changing ``VERTEX_BASE`` with ``egr_ready`` held
       low. Not yet run.
   * - 14
     - A fabric reset alone drops ``ing_ready`` without a clock edge while
       the core runs, so a beat is taken twice or lost.
     - Serious
     - ``ing_ready`` is gated asynchronously only by ``core_rst_n``.
       ``fab_rst_n`` reaches the core through a synchronizer.
     - Bench: resets, a fabric reset alone in each cycle of an ingress
       beat. Not yet run.
   * - 15
     - After a fabric reset, a drain that the core side took before it
       finishes later, and its response answers a new request.
     - Serious
     - The port stays closed until every access taken by the core side has
       finished and its response has been discarded.
     - Bench: resets, drains in the lanes and a request in the first cycle
       after the port opens. Not yet run.
   * - 16
     - A one-bit pass marker per word and bank matches again after two
       wraps. A bank word written two passes ago reads as retired, and the
       head passes pending numbers.
     - Serious
     - A written flag per word and bank, cleared when the head leaves the
       word.
     - Bench: sequence wraps, three or more, with a lane that retires
       nothing in a word for a whole pass. Not yet run.

Protocol model findings
-----------------------

Each fault that the message model or the pipeline model finds is added to
the table above as a row, with the bench case made from its counterexample.
No finding is recorded yet.
