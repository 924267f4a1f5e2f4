Protocol models
===============

The owner-tag protocol decides when a lane may apply an update to a line,
so we model-checked it before the lane RTL was written. There are two
Murphi models in ``model/``. Both are built and run by ``make model`` with
Rumur (generated C compiled with ``cc -O2 -mcx16``, two threads, five
minutes per run, and a time-out counts as a failure). Logs are written to
``build/model/``.

- ``owner_tag_protocol.m`` is the message model. Every step of the
  protocol is one atomic rule, and the steps of different updates
  interleave freely.
- ``lane_pipeline.m`` is the pipeline model. One rule is one clock cycle
  of S0 to S6, with the owner-tag array, the bypass, the conflict queue
  and the macro read and write timing.

Both models run at the smallest size at which requests collide, and idle
fields are undefined so that they do not multiply the state count.

Common abstractions
-------------------

- A line holds one abstract value: the number of updates applied to it
  (modulo 4) and a flag that every load toggles. The two vertex slots of
  a line are not told apart, because the tag covers the whole line.
- Each update carries its place among the updates numbered to its line.
  When it applies, the value it read must equal that place (sequence
  order, exactly once), and the line must not have changed between its
  read and its write-back (atomic read-modify-write).
- The operation of the update unit, the changed-ID buffer and its credit,
  egress, the crossbar, the spill buffer and the other three lanes are
  not modelled. The top is reduced to the sequence counter, the set of
  numbered updates that have not retired, and the window rule.
- A line whose updates have all retired restarts its count at zero. This
  keeps the state count down and changes nothing that the checks compare.

Message model
-------------

The model has one lane, two lines, a 2-bit sequence number and a window of
three numbered updates that have not retired, so a number wraps after four
updates. The queue has two entries. Updates are issued fresh in number
order. Claim, liveness match and queue entry are one step, as they are
all in S2. Retire is split into write-back, wake, retire event and the
write-back becoming visible, and wake, replay and retire travel as
messages. Fences and loads and drains on line 0 (one access at a time,
written and answered in one step) interleave with the updates.

A handler that receives a message its state does not expect stops with an
error. These are a wake from an update that has not written back, a wake
for an entry that is already ready, a replay for an update that is not
replaying, a retire of a number that is not outstanding, and a second
queue entry waiting on the same owner.

Pipeline model
--------------

The model has one lane, two lines, a 2-bit sequence number, a window of
three and a queue of two entries. Each cycle runs S6 (write-back, retire,
wake match), S2 (tag select, bypass, liveness match, claim or queue
entry), S0 (select) and the S1 read, then clocks every register. The
model keeps the macro timing of the register files. A write takes effect
at the clock edge, and a read of the row written in the same cycle gives
an unknown value. Any use of an unknown tag or line value stops the model.

At most one new update or one new access arrives per cycle, accesses go
to line 0 only, and at most two accesses are in the lane at a time. These
limits keep the run within five minutes.

Checks
------

=============================== ============================================
Property                        How it is checked
=============================== ============================================
Ownership                       At most one update per line between its
                                line read and its write-back (invariant).
Data                            Value read equals the update's place on its
                                line, and the line is unchanged at
                                write-back (assertions).
Accesses atomic                 No update applies to a line while an access
                                to it is between S1 and its visible
                                write-back (invariant). A drain returns the
                                line as it is at its S6 (pipeline model).
Order                           Per-line order as above. Retire events are
                                checked against the outstanding set, so
                                each number retires exactly once.
Deadlock                        Message model: once the sources close,
                                every rule moves an update or access
                                forward, so a state with no enabled rule
                                that is not drained is a deadlock (Rumur
                                ``stuck`` detection). Pipeline model: an
                                empty pipeline that selects nothing, with
                                work left in a buffer or the queue, is an
                                error, since it can never change again.
Wake latency                    Owner retire to the woken replay's tag read
                                at most 6 cycles (pipeline model).
=============================== ============================================

Note that these deadlock checks show that the lane drains once inputs
stop. Starvation under inputs that never stop is not checked. S0 gives
woken replays priority over accesses and fresh updates, so a replay
cannot starve.

Results
-------

``make model`` on the current models:

==================== ============ ============== ========
Model                States       Rules fired    Time (s)
==================== ============ ============== ========
Message model        12,168,312   51,306,748     120
Pipeline model       4,612,212    18,076,140     174
==================== ============ ============== ========

Both report no error. Each model also runs its mutants, which must stop
with an error trace, or the target fails. The times are for an otherwise
quiet machine. On a loaded machine the pipeline model has run past its
five minutes, which fails the target. A mutant run stops at the first error it meets, and with
two threads this can be a different error of the same fault from one run
to the next.

Mutants and counterexamples
---------------------------

Each mutant is a known fault planted by a constant in the model. Its trace
is a testbench case.

Message model:

===================== ======================================================
Mutant                Failure and trace
===================== ======================================================
1 number only         Deadlock. Liveness taken from the outstanding
                      numbers alone. Line 1 has tag 0 from an old update.
                      Number 0 comes round again for line 0, still
                      waiting to issue, and updates 2 and 3 to line 1 wait
                      on it and on each other. The two entries hold every
                      queue credit, so update 0 never issues.
2 reader counted      Two queue entries wait on one owner. Line 0 holds tag
                      0 from before the wrap. The new update 0 to line 0
                      waits on itself, and update 1 to line 0 then waits on
                      0 as well.
3 replay not pending  Two updates apply to one line. A fresh update to the
                      line of a selected replay finds the replay's own
                      number in the tag, sees it as not live, and applies
                      ahead of it.
4 no enter-ready      Deadlock. Update 0 writes back and its wake finds no
                      waiter. Update 1 to the same line then issues while 0
                      is still pending, goes stale and waits for a wake
                      that has already happened.
5 word head           Deadlock. One update is numbered, then a fence. The
                      update retires, but the head waits for the second
                      number of its word, which only comes after the fence.
6 no access hold      An update applies while a load to its line is between
                      S1 and its write-back.
===================== ======================================================

Pipeline model (Sn is the stage of the update in that cycle):

===================== ======================================================
Mutant                Failure and trace
===================== ======================================================
1 no enter-ready      Lane stuck. Updates 0 and 2 to line 0 are issued four
                      cycles apart. Update 2 is in S2 while 0 is in S6, so
                      it finds 0 live and enters the queue in the cycle in
                      which the wake match has already searched it. It
                      waits for good, and update 3 to line 0 waits on 2.
2 not pending after   Line value from a read during its write-back. Updates
S6                    2 and 3 to line 1 are issued five cycles apart. 3
                      reads the line in S1 while 2 writes it in S6, then 2
                      is in the cycle after S6 and no longer counts, so 3
                      applies on the unknown value.
3 number only         Lane stuck. After the wrap line 0 holds tag 1 from an
                      earlier update. Update 0 to line 0 is in S2 with
                      update 1 to line 0 behind it in S1. 0 matches 1 by
                      number and waits on it, and 1 gets 0's claim through
                      the bypass and waits on 0.
4 replay in S1 not    Two updates apply to line 1. Replay 3 is in S1 while
pending               fresh update 0 to line 1 is in S2 with tag 3. 0 sees
                      3 as not live and applies, and 3 applies one cycle
                      later.
5 reader counted      Two queue entries wait on one owner. After the wrap,
                      update 0 to line 0 reads tag 0 and waits on itself,
                      and update 1 to line 0, back to back, waits on 0.
6 no tag bypass       Tag from a read during its write. Updates 1 and 2 to
                      line 1 are issued back to back. 2 reads the tag in S1
                      in the cycle in which 1 claims it in S2.
7 no access hold      An update applies during an access. Update 1 to line 0
                      is in S2 when a load to line 0 is selected one cycle
                      after it.
8 no drain hold       Line value from a read during its write-back. A load
                      to line 0 is followed five cycles later by a drain,
                      which reads the line in S1 while the load writes it
                      in S6. At one to four cycles the drain returns the
                      value from before the load.
===================== ======================================================

Findings
--------

The plan held in both models, with one exception that the pipeline model
found and one simplification.

- A drain selected one to five cycles after a load to the same group
  returns the value from before the load. At one to four cycles the drain
  reads in S1 before the load writes in S6, and at five cycles it reads in
  the cycle of the write and gets an unknown value. Accesses must take
  effect in order, so S0 must also hold a drain while a load to its line
  is between S1 and its visible write-back. With that hold the drain needs
  no forwarding, and the pipeline model passes.
- Only the tag needs a bypass. A fresh update whose S1 line read meets a
  write-back in the same cycle always finds that owner live (it is in the
  cycle after S6) and enters the queue, and a replay or drain never meets
  such a write. The model stops on any use of an unknown line value and
  never did so, so the line-value bypass is not needed.
- The owner retire to woken tag read stayed within 6 cycles, but it is
  three cycles, not one to two, when a stale update enters ready because
  its owner retired in the cycle before. Updates 0 and 2 to line 0 are
  issued five cycles apart. 0 retires in S6 in cycle 7, 2 enters the
  queue ready in cycle 8, is selected in cycle 9, and reads the tag in
  cycle 10. A run with the limit set to 2 fails on this trace. A run with
  the limit set to 3 found no error in 60 s but was not run to the end.
  Note that the queue in the model has two entries, so this says nothing
  about many ready entries in a queue of 32.

Decisions for the specification
-------------------------------

We had to decide the following while writing the models. Each is a rule
that the specification must state and the RTL must follow.

- Age is issue order. For a fresh update in S2 the older pending updates
  are those in S3 to S6, in the cycle after S6, a replay in S1, and every
  valid queue entry. The fresh update in S1 is younger and never counts.
- The match needs both the number and the line. The reader never matches
  itself.
- The tag bypass takes the tag write of the last cycle, from the update
  that was in S2 then, whether it applied or entered the queue. It
  replaces the S1 read when the lines are equal.
- A stale update enters ready when its owner, matched by number and line,
  is in S6 in the same cycle or in the cycle after S6.
- At most one queue entry waits on one owner. The model asserts this, so
  the wake match can take a single entry.
- S0 selects the oldest ready entry whose line has no access in the hold
  window. A held entry does not block a younger one. With no such entry,
  S0 takes an access, then a fresh update.
- A queue credit is taken at fresh issue and returned when that update
  applies in S2 or when its replay is selected.
- The hold window runs from S1 to the cycle after S6 for updates and
  accesses alike, and a drain is held behind a load as above. A shorter
  window (S1 to S6) would also avoid the read of a row in its write cycle,
  but it was not checked.
- A sequence number comes back to the lane only after its earlier update
  has left the cycle after S6. The message model assumes this, and the
  retire latency through the top and the sequence window (about 4,000 numbers)
  guarantee it.
- A fence waits for the count of outstanding updates to reach zero, not
  for the head pointer.

What was not checked
--------------------

- Sizes: a queue of 2 entries instead of 32, a 2-bit sequence number with
  a window of 3 instead of 12 bits with a window of about 4,000, two lines, one lane.
- The pipeline model allows one arrival per cycle, accesses to line 0
  only and at most two accesses in the lane. The message model allows one
  access at a time.
- The changed-ID buffer and its credit, sts outputs, the reset and
  initialisation sequence, and the update unit's arithmetic.
- Starvation under unbroken input, as noted above.

Bench cases
-----------

Each trace has a phase of its own in one of the bench's twelve runs,
marked by a comment that names it in ``tb/gue_tb_env.sv``.

=================================================== =========== ==============================================
Counterexample                                      Run         Phase
=================================================== =========== ==============================================
Message 1, pipeline 3: number only                  wrap        tags across a wrap; idle-pass pairs
Message 2, pipeline 5: reader counted               wrap        tags across a wrap, readers
Message 3, pipeline 4: replay not pending           conflicts   A in write-back, B waiting, C fresh
Message 4, pipelines 1 and 2: enter-ready, S6       conflicts   same line again after 1 to 8 issues
Message 5: word head                                registers   word head: one update, then a fence
Message 6, pipeline 7: no access hold               fabric      loads beside updates
Pipeline 6: no tag bypass                           conflicts   four updates of one vertex in every beat
Pipeline 8: no drain hold                           fabric      a drain behind each load
=================================================== =========== ==============================================
