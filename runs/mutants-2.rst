mutants-2: sharper bench cases for the five survivors
=====================================================

``signoff run signoff/gue_top.toml --only lock,design,bench,mutants,coverage``
on the bench of this commit, with the RTL unchanged since 070afe1. The
draw is the same as in *mutants-1*, since it depends on the RTL only.

==================== ============= ============= =================
Draw                 mutants-1     mutants-2     Bar
==================== ============= ============= =================
All modules (30)     25 (83.3%)    29 (96.7%)    26 (85%)
Control logic (20)   14            14            14 (70%)
Line coverage        not run       746 of 746    90%
Branch coverage      not run       260 of 262    90%
==================== ============= ============= =================

Each survivor sits on one queue entry or one spill address bit, so a case
catches it only if that entry or bit is in use at the right time. The
bench gained these phases:

- Spill run: with ``egr_ready`` held low, beats alternate between the two
  lanes of a pair, so both regions of the pair fill to 64 entries together
  and every offset is live in both. The bench counts the beats taken (276
  against a bound of 240). The drain flag stuck at 1 stops it at 150, and
  address bit 6 stuck at 0 returns an ID of lane 1 in slot 0 on refill.
- Wrap run, "tags across a wrap": update P leaves its number in the tag of
  line F and sits in queue entry 8; one pass of numbers later another line
  takes the same number into entry 8, and an update of F follows in the
  next cycle. The wake condition stuck at 1 deadlocks there (no reply to
  the fence within 20,000 cycles).
- Fabric run: while every lane replays a long chain on one vertex, eight
  loads and eight drains, each drain behind a load, go to an idle group and
  must all be answered within 1,000 cycles (about 80 on the RTL).
- Registers run, "word head": one update at a 64-number boundary, then a
  fence, three times.

The bench still takes 12 runs and 6.8 to 7.2 s of simulation.

Still surviving (reasoned, not proved):

- Entry 4 of lane 2, an inverted access-line compare. It can act only if
  the stage-5 registers hold a drain's number and line for seven cycles
  while four lower queue entries are valid, and with any entry valid a
  replay or owner enters stage 5 at least every six cycles. The same fault
  on entry 0 can act, and the new "updates behind drains" phase catches it
  on a hand-edited copy of the RTL (not committed).
- Control survivors 91, 92 and 97 change only the replay order between
  ready entries of different lines, 101 adds reads of a bank that nothing
  uses, 106 loads the stage-2 payload while the stage is empty, and 107
  overwrites changed-ID entry 1 after its value has been copied out.

Unreached branches: the ``else`` of ``if (reply_load)`` in ``gue_config``
(a fence enters its reply state only after egress has been empty for two
cycles), and the ``test_mode`` arm of ``gue_rst_sync``, since the bench
never raises ``test_mode``.
