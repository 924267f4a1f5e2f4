mutants-1: the bench on the RTL as Yosys reads it
=================================================

``signoff run signoff/gue_top.toml --only bench,mutants``. Before it draws
any mutant, the check runs the bench on the RTL as Yosys reads it (read,
flattened, written back as Verilog and built with Verilator). On commit
5ab1c83 six of the twelve runs failed there, while all twelve passed on the
RTL itself::

  error run: with no mutant on, run test=conflicts of gue_tb does not pass on
  the RTL as Yosys reads it: BENCH FAIL conflicts: 66 changed IDs not sent
  within 20000 cycles (first mismatch: ... reply (tag 3bdc) sent ahead of 66
  changed IDs of earlier updates)

Traces of both builds first differ in ``tag_wr_mask`` of every lane, at
204 ns, with its inputs equal. The RTL line was
``tag_wr_mask[16*s2_index[4:3] +: 16] = '1``. Yosys writes it as a 64-bit
select of a 16-bit constant with a negative start, and Verilator keeps only
the low four bits of that start, so the mask came out empty whenever the
field was not 0 and three quarters of the tag claims were lost. Patching
only those four selects in the written netlist made all twelve runs pass,
which shows that nothing else differs. The RTL itself was right, and the
synthesized netlists contain no such select.

We wrote the mask as a decode field by field, which gives the same mask
and avoids the construct (commit 070afe1). The check then judged the
mutants.

====================== ================= =================
Draw                   Caught            Bar
====================== ================= =================
All modules (30)       25 (83.3%)        26 (85%)
Control logic (20)     passes            14 (70%)
====================== ================= =================

Survivors over all modules:

- ``gue_spill_ctrl.sv:114``: the drain flag's condition stuck at 1.
- ``gue_spill_ram.sv:11``: address bit 6 of the low spill macro stuck at 0.
  Bursts on lanes 0 and 1 together were added to the spill run, first
  after the lane-0 burst and then right after reset, where both regions
  start at their first entry. The mutant survived both, so the two regions
  probably never held live entries at the same offset at the same time;
  the spill control's own timing of the two lanes has to be read to build
  that case.
- ``gue_conflict_queue.sv:141``: the load enable of a registered line
  compare inverted.
- ``gue_conflict_queue.sv:119``: the wake condition stuck at 1.
- ``gue_conflict_queue.sv:122``: the access-match compare inverted.

Each needs a sharper bench case; they stand in signoff/pending.

Also seen: with ``+verilator+rand+reset+1`` or ``+2`` the RTL bench stops at
1 ns on two of the design's assertions (``chg_credit_limit``,
``credit_bound``), apparently before the reset has acted. Not yet looked
into.
