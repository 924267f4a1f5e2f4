Design review
=============

The plan was reviewed in two rounds. Concrete cases were worked through it
step by step and its budgets were recomputed, and only faults that could be
shown with a failing case were kept. The first round gave rows 1 to 10, and
the second, on the fixed plan, gave rows 11 to 16. Rows 17 to 19 are the
protocol models' own findings. The fixes are part of the design in
*Luffa-GUE implementation plan* and, at the ports, in *Interface of
Luffa-GUE*.

A fault is serious when it loses, duplicates or corrupts data, hangs the
engine, or misses a limit of the specification. It is moderate when it
leaves an order undefined or breaks a budget share that the design can
still recover. It is minor when a figure of the plan was wrong but the
design stays within the limit.

The last column names the protocol model, check or bench case that covers
each row. Both protocol models have been run and report no error, and each
mutant named below fails as it must (*Protocol models*, "Results" and
"Mutants and counterexamples"). The four-state reset check (``make
fourstate``) has been run on the RTL. Every bench case named
below passed in run *bench-1* (all twelve runs of the bench on the RTL). No IR run and no gate-level
simulation from preset memory contents has been made.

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
     - Pipeline model, mutant without the enter-ready rule fails. Message
       model likewise. Bench case written (conflicts), passed in bench-1.
   * - 2
     - A line idle for a full 12-bit wrap holds a number that a new
       pending update reuses. Two updates of the line wait on each other
       and the engine hangs.
     - Serious
     - Liveness matches number and line, against older pending updates
       only. A reused number causes at most a false wait.
     - Message model and pipeline model, mutants with liveness by number
       alone deadlock. Bench case written (wrap), passed in bench-1.
   * - 3
     - After a burst fills a spill region, each beat needs a spill write
       and a refill read on a single-port array, so throughput stays at
       two updates per cycle.
     - Serious
     - Refill reads first. Beats for a refilling lane wait until its
       region is empty (at most 64 cycles). A beat needing two spill
       writes stalls.
     - Bench case written (spill, return to one beat per cycle), passed in bench-1.
   * - 4
     - A fence after twelve updates waits for the head to pass a word
       whose other numbers are handed out only behind the fence, so
       ingress deadlocks.
     - Serious
     - Fences wait for the outstanding count to reach zero. Dropped
       updates take no number.
     - Message model, mutant with a word-granular head deadlocks. Bench
       case written (registers), passed in bench-1.
   * - 5
     - At four updates per cycle each bitmap bank is written every cycle,
       and a clear per word and pass needs 17 writes in 16 cycles (3.76
       updates per cycle).
     - Serious
     - No clear write. The first write to a word in a pass writes the
       whole word (row 16).
     - Bench case written (workload, 8,800 updates held to 3.99 per
       cycle), passed in bench-1.
   * - 6
     - ``egr_ready`` low for 200 cycles under changing updates leaves
       about 800 changed IDs with nowhere to go.
     - Serious
     - A changed-ID buffer of ``CQ_DEPTH + 16`` per lane, with an entry
       reserved before a fresh update issues.
     - Bench case written (backpressure), passed in bench-1.
   * - 7
     - Memories keep their contents through reset. From all ones each
       bitmap word looks retired, and unwritten tag rows give an unknown
       stale decision.
     - Serious
     - Each core reset writes every tag row invalid with the ports closed.
       Bitmap words read as zero until written, since the written flags
       reset.
     - Four-state reset check, X after reset: run. It found
       ``fab_rsp_load`` unknown after reset, now reset to 0. Gate
       simulation from all-ones and random memories: not yet run. Bench
       case written (core_reset), passed in bench-1.
   * - 8
     - ``ing_ready`` from a synchronously reset flip-flop is still high at
       the edge after ``core_rst_n`` falls, and the beat is counted as
       taken and dropped.
     - Serious
     - Each ready output is gated by a flag that its own domain's reset
       clears without a clock edge. The minimum reset length covers the
       synchronizers and the FIFO clear.
     - Bench case written (core_reset, fabric_reset, both_resets), passed in bench-1.
   * - 9
     - A load writes a vertex in S6, and an update issued a cycle later
       reads the old value and finds no live tag. The result is neither
       order.
     - Moderate
     - S0 holds an update whose line has an access in flight, and the
       reverse. The order is free.
     - Message model and pipeline model, mutants without the access hold
       fail. Bench case written (fabric), passed in bench-1.
   * - 10
     - VDD and VSS on one 40 um bump grid give each rail a bump per 56.6
       um, and the top's drop comes to about 2.4% (estimate), over its
       2.2% share.
     - Moderate
     - One 40 um grid per rail, offset by 20 um, with sources on the M9
       straps under each pad.
     - First IR runs at both levels. Not yet run. The M8 and M9 layer RC
       and the bump sources are not set.
   * - 11
     - A replay in S1 is missing from the liveness match. A fresh update
       of its line in S2 finds the tag dead, overtakes the replay, and the
       replay's contribution is lost.
     - Serious
     - A selected replay is in the match from its selection until its
       write-back is visible.
     - Pipeline model and message model, mutants with the replay left out
       of the match fail. Bench case written (conflicts), passed in bench-1.
   * - 12
     - A fence does not wait for fabric loads, so a load accepted before
       the fence can overwrite updates behind it.
     - Serious
     - A load's response is sent once its write is visible in all four
       lanes. Software collects every load response before sending updates
       that must follow the loads.
     - Bench case written (fabric), passed in bench-1.
   * - 13
     - A write of ``VERTEX_BASE`` gives changed IDs still on their way out
       the new base, and the reply can overtake them.
     - Serious
     - The fence also waits until every changed-ID path, from the lane's
       pin register to the egress merge, is empty.
     - Bench case written (backpressure), passed in bench-1.
   * - 14
     - A fabric reset alone drops ``ing_ready`` without a clock edge while
       the core runs, so a beat is taken twice or lost.
     - Serious
     - ``ing_ready`` is gated asynchronously only by ``core_rst_n``.
       ``fab_rst_n`` reaches the core through a synchronizer.
     - Bench case written (fabric_reset), passed in bench-1. It
       resets at random points of a full-rate stream, not in each cycle of
       a beat.
   * - 15
     - After a fabric reset, a drain that the core side took before it
       finishes later, and its response answers a new request.
     - Serious
     - The port stays closed until every access taken by the core side has
       finished and its response has been discarded.
     - Bench case written (fabric_reset), passed in bench-1.
   * - 16
     - A one-bit pass marker per word and bank matches again after two
       wraps. A bank word written two passes ago reads as retired, and the
       head passes pending numbers.
     - Serious
     - A written flag per word and bank, cleared when the head leaves the
       word.
     - Bench case written (wrap), passed in bench-1. It covers two
       wraps and a lane that retires nothing in two words, not three
       wraps.
   * - 17
     - A drain selected one to five cycles after a load of its line reads
       the line in S1 before, or in the cycle of, the load's write in S6,
       and returns the value from before the load.
     - Serious
     - S0 holds a drain while a load of its line is in S1 to S5, so the
       drain reads after the load's write. No forwarding. The model checks
       a hold to S7, one stage longer.
     - Pipeline model, mutant without the drain hold fails. Bench case
       written (fabric, a drain right behind a load of its group), passed in bench-1.
   * - 18
     - The plan gave one to two cycles from a retire to the woken update's
       read. A stale update that enters ready because its owner retired
       the cycle before reads three cycles after the retire.
     - Minor
     - None needed, since three is within the limit of six. The plan is
       corrected. A wait behind older ready entries is not measured.
     - Pipeline model trace (updates to one line five issues apart). A
       run with the limit set to 2 fails.
   * - 19
     - A fresh update reads its line in S1 in the cycle of a same-line
       write-back in S6 and gets an unknown value. Only the owner tag was
       shown to need a bypass.
     - None
     - None needed. The writer is still pending when the reader reaches
       S2, so the reader goes stale and never uses the value. The lane
       asserts both halves of this.
     - Pipeline model, which stops on any use of an unknown line value and
       never did.

Protocol model findings
-----------------------

Rows 17 to 19 are the findings of the protocol models, described in
*Protocol models*, "Findings". Row 17 was a fault of the plan, row 18 a
wrong figure, and row 19 confirms that the line value needs no bypass.
