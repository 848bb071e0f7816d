.. ==========================================================================
.. r27_mutant_survivors.rst
.. Mutant survivors of SO14 traced to the ports
.. ==========================================================================

R27: mutant survivors of SO14
=============================

The mutant check of SO14 caught 28 of 30 mutants over all modules and 17
of 20 in control logic, and left five survivors:

.. code-block:: text

   survivor 13 (all): rtl/tsf_clock_gate.sv:13: g_link[0].u_link_gate.test_enable inverted
     at pin SCE of u_gate_input.u_gate
   survivor 15 (all): rtl/tsf.sv:77: scan_en stuck at 1 at pin B of g_scan_out[6].u_scan_out_gate
   survivor 97 (control): rtl/tsf_vote_bank.sv:191: g_vote[1].u_vote_bank.near_increment[9] stuck
     at 0 in 'select_near ? near_increment : other_increment'
   survivor 104 (control): rtl/tsf_queue_bank.sv:249: bit 0 of a constant inverted in
     'count[slot][1] ? 2'd2 : count[slot] + 2'd1', in the logic of g_queue[5].u_queue_bank.count
   survivor 106 (control): rtl/tsf_window_seq.sv:341: u_merge.merge_busy stuck at 1 in
     'merge_busy || lanes_busy', in the logic of u_window_seq.enable_lanes

Each mutant was set by hand in a copy of the RTL outside the checkout, and
the twelve runs were built on it with Verilator, the kit's SRAM models and
the two-state cell models, as ``make bench-seeds`` builds them. Every run
passed on every copy. A signature of every output in every cycle was also
taken in each run, and all five copies gave the signatures of the unchanged
RTL. None of the five changes what the ports show under the inputs that the
specification allows, for the reasons below. No check was added, and the
bench and the RTL are unchanged.

Clock gating
------------

Mutant 13 inverts the test enable of the input region's root gate alone,
so in ``func`` that gate passes every edge. Mutant 106 holds the lanes
region's enable high. Each region's gate closes only while its registers
hold no work (specification, section 14), so the extra edges load values
that the registers already hold, and only power tells the mutants apart.

A check on the six root gate outputs catches both. In the idle and quarter
runs it allows a region's clock up to 8 cycles after a link word is
accepted, up to 38 + N + C cycles after a window's last EOW word and up to
16 cycles after a segment word is taken, and in an idle window it allows
only the input region. The unchanged RTL passed it in the idle, quarter
and workload runs. With the margins set to 0 its clocks ran at most 5
cycles past a link word and 18 cycles past a window's work. In a copy of
the bench the check failed on both mutants:

.. code-block:: text

   13   ERROR cycle 435: input region clocked 1 cycles after the last work
   106  ERROR cycle 396: lanes region clocked in an idle window

The check must read signals inside the design, and the sign-off's design
check rejects a bench that does. A copy of the checkout with one such
reference failed it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 1 places where the bench reaches inside the design:
           tb/tsf_tb.sv:88 dut.enable_lanes

The mutant runs also simulate a flattened netlist whose internal nets are
renamed, where such a reference would not resolve. The check was therefore
left out of the bench. A region clocked in every cycle would still raise
the idle and quarter power measured on the final netlist, but it fails no
bench run.

Scan output
-----------

Input A of every scan output gate is tied to 0 until scan stitching
(specification, section 19), so ``scan_out[6]`` is 0 whatever pin B
carries. The bench already checks in every cycle that ``scan_out`` is 0
while ``scan_en`` is 0. No input of the RTL reaches mutant 15. The
sign-off's proof cuts out instances, and it reports the mutant as not
equivalent in frame 0.

Vote count
----------

Bit 9 of the forwarded count's increment matters only for a count of 511
or more. The vote tag keeps every count within one window (section 10.5).
A search over radii of 0 to 1023 on each of the 93 wire pairs bounds the
count of one bin in one window. It gives every wire pair four radius
pairs, each with the most lanes that one radius pair can put into the bin,
and sums over the wire pairs. The bound is 120 for any bin and 96 for a
bin of vote bank 1, so mutant 97 is never reached.

Queue slot count
----------------

Mutant 104 lets a slot count of bank 5 reach 3, so a wire with three or
more clusters keeps a third entry at close. That entry is never read, and
the head passes it when the bank releases the window. A case in a copy of
the bench sent three or four clusters to each of the eight wires of bank 5,
and then bursts of 30, 32 and 33 clusters on wire 5 in the next window.
Bank 5 released its 16 kept entries 15 cycles after the close, when 11
clusters of the burst had been written, and ``QUEUE_FULL`` equalled the
model's count on both copies. The lost entry shows only if 30 clusters
reach one wire before the release, and a link writes at most one word per
cycle.

Results
-------

The survivors before and after are listed below.

.. list-table:: Survivors of SO14 and M5
   :header-rows: 1

   * - Mutant
     - Change
     - SO14
     - M5
     - Reason
   * - 13
     - input root gate passes every edge in ``func``
     - survived
     - survived
     - power only; the check needs the gate outputs
   * - 15
     - pin B of the scan output gate of chain 6 held at 1
     - survived
     - survived
     - input A tied to 0 until stitching
   * - 97
     - bit 9 of the forwarded increment held at 0 in vote bank 1
     - survived
     - survived
     - a bank 1 count is bounded at 96
   * - 104
     - a slot count of queue bank 5 reaches 3
     - survived
     - survived
     - the extra entry is released 15 cycles after close
   * - 106
     - lanes region enable held high
     - survived
     - survived
     - power only; the check needs the gate outputs

The run (M5) was ``signoff run signoff/tsf.toml --only
lock,design,bench,coverage,mutants`` at commit 4532563, with the RTL,
model and bench as committed. The sign-off drew the same five survivors as
in SO14. It took 3 min 16 s on four cores and ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 196 s
   SIGNOFF PARTIAL tsf (not signed off): 5 passed; not run: gatesim, size, ...

The figures of M5 are listed below.

.. list-table:: Function figures of M5
   :header-rows: 1

   * - Figure
     - M5
   * - Mutants caught, all modules (bar 26 of 30)
     - 28 of 30, 93.3 %
   * - Mutants caught, control logic (bar 14 of 20)
     - 17 of 20, 85.0 %
   * - Line and branch coverage
     - 99.885 % and 98.542 %
   * - Latency and pair rate
     - 21 cycles, 99.98 %

Not checked
-----------

The gate-level runs, the power runs and the layout groups were not part of
this work. The gate activity check and the queue case ran on seed 1 only,
in copies of the bench, and are not in the checkout. The vote count bound
is a search over the model's tangents and was not simulated. The five
mutants stay survivors, and the bars still hold with them.
