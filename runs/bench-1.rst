bench-1: the testbench on the RTL
=================================

``signoff run signoff/gue_top.toml --only lock,design,bench`` at commit
6faaa6e. All twelve runs end with BENCH PASS, in 6 s of simulation::

  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        16 of 16 items passed, 26 s
  figures: bench_updates_per_cycle=4 bench_cycles=2200 ... bench_spill_recovery_cycles=300

==================== ======== =====================================================
Run                  CPU (s)  Result
==================== ======== =====================================================
test=workload        0.33     4.0000 updates per cycle over 2,200 beats (8,800 updates)
test=conflicts       0.52     pass
test=spill           0.48     pass, back to one beat a cycle 300 cycles after the burst
test=operations      0.32     pass
test=registers       0.11     pass
test=backpressure    0.58     pass
test=fabric          0.23     pass
test=wrap            0.42     pass, 11,200 updates
test=core_reset      0.72     pass, ingress ready 134 core cycles after release
test=fabric_reset    0.69     pass
test=both_resets     0.85     pass
test=random,seed=3   0.72     pass
==================== ======== =====================================================

The first runs of the bench, before this commit, failed eleven of twelve
runs on one point: the engine takes a configuration packet at the
handshake, while the interface note then said that the packet is accepted
only once every earlier changed ID has left. The engine's behaviour is the
intended one (ingress stays closed from the packet to its reply, and the
register access waits), so the interface note was corrected and the bench
now checks the fence by its reply, which must follow every earlier changed
ID. The reset length in the bench was set to the exact minimum, 5.712 ns.

An earlier snapshot of the RTL also stopped on the design's own assertion
that a changed-ID buffer of the top never overflows (``no_overflow``, in
the backpressure and reset runs). It did not recur on the committed RTL
with seeds 1 to 8 across six runs, and it was not explained. It stays on
the list of open points.

Not checked by the bench: loads while updates to the same vertex are still
in flight (the bench follows the software rule and collects load responses
first), the exact values of ``STALE`` and ``SPILLED`` (bounds only), X on
outputs (Verilator has no X; the four-state check covers reset), scan and
test mode.
