Latency with symbols back to back
=================================

Run ``latency-b2b-2``, on the RTL and bench of release 2.3 (the patched
copy that make writes under build/eco4/src; the latency path is the same
in releases 2.2 and 2.3). ``runs/latency_back_to_back.py SRC CASES WAIT``
writes one slot of 106 RBs at 256QAM with DMRS at 0, 5 and 7, its REs
offered in every cycle and llr_ready high, one lane, and marks every span
as timed; the bench (the workload run with +cases on that folder) then
reports span 1's latency as a miss against the 34-cycle limit. WAIT
clk_core cycles before the slot shift the REs against the block's
internal phases:

.. list-table::
   :header-rows: 1

   * - WAIT
     - span 1 latency, cycles
   * - 0, 5, 6, 7
     - 2,567
   * - 1, 2, 3, 4
     - 2,568

For example, WAIT 1::

    BENCH FAIL at 16791.100 ns, op 353: latency 2568 cycles at beat 2544, limit 34

Span 0 (data symbols 1 to 4) leaves 28 cycles after DMRS symbol 5's last
RE is taken, and the lane drains it in 5,088 cycles. DMRS symbol 7's last
RE comes 2,544 REs after symbol 5's; grid_ready is held low inside symbol
6 for 4 cycles at WAIT 1 to 4 and for 5 at the others, so span 1 closes
2,548 or 2,549 cycles after span 0 and waits 28 + 5,088 - 2,548 = 2,568
or 2,567 cycles. The worst case that an FFT offering an RE in every cycle
gets is 2,568 cycles (specification, Pipeline and latency). The first run
of this pattern (latency-b2b, release 2.2) had WAIT 0 and gave 2,567.

By count no other pattern at 106 RBs waits longer: a span of d data
symbols closes d + 1 symbols after the one before and the lane drains it
in d symbols, so the lane falls behind only where a long span is
followed by a short one; a span holds one to four data symbols, so a span
waits at most 4 - 2 = 2 symbols of drain plus the pipeline. Across a slot
boundary the next slot's first span closes at least three symbols after
the last one, which leaves less.
