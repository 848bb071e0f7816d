.. ==========================================================================
.. r16_power_gating.rst
.. Link, event and control clock gates for idle power
.. ==========================================================================

R16: clock gating for idle and quarter load
===========================================

F5 gave idle standard-cell power of 31.0 % of full load and quarter-load
power of 45.1 %, against limits of 15 % and 40 % (R15). In the idle run
the clock network took 54 % of the standard-cell power and the register
clock pins another 33 % (R13). Both sat on the ungated branch and in the
input region. The input region's enable was ``window_open || open_now ||
input_busy``, so it ran for the whole of every open window, and the
ungated branch still held 212 registers without a leaf gate, among them
the eight 16-bit event counters, the timeout and threshold registers and
the sequencer's timer. The RTL change is admitted after the freeze with
the power report of F5 as its reason.

Change
------

The RTL now gates as follows:

1. Each link's skid register and its distance converter run behind a gate
   of their own on the ungated branch (``g_link[k].u_link_gate``). Its
   enable is ``link{k}_valid``, a word held in the link or the converter,
   a forced EOW, the close pulse or a change of ``link{k}_ready``. The
   valid pin enters the gate through one ``sg13g2_or2_1`` cell, because
   a first tree (without that cell) gave -0.63 ns at the gate from
   ``link3_valid``: the pin arrives 3.6 ns after the clock, and the gate
   takes its clock at 1.6 ns, high in the tree.
2. The input region now holds the queue crossbar alone, and its enable is
   set while a word is held in any link or converter stage. The crossbar
   first uses a word two cycles after it is accepted, so the region wakes
   in time and no cycle is added to the latency.
3. The sequencer's window number, timer and counter events, the control
   registers (run, commit, threshold, timeout, done) and the event counters
   each run behind a gate that opens only on their events.
4. Every new gate also passes the clock while the core reset is asserted.
   Without that, the registers behind a closed gate never took their reset
   values in the bench (``test=settings`` read THRESHOLD and TIMEOUT as 0
   after reset), because a reset that is low from time 0 gives the
   simulator no edge.

The six root gates, their names and ``tsf_clock_gate`` are unchanged, so
the tree script still finds exactly six ``u_gate_*`` gates on the root
net. The new gates hang from the ungated branch.

Results
-------

The change was taken through the clock tree (C8) with
``make cts BUILD_DIR=build/tsf2 NUM_THREADS=4``. Power was estimated with
``make power-estimate`` on C8 (run P-est) and, for a like comparison, on
the clock-tree database of F5, C7, with ``ESTIMATE_DB`` set to it (run
baseline). Both use the placement
estimate of the wires, the typical corner and the bench activity, so
neither is a sign-off figure.

.. list-table:: Standard-cell power, placement estimate, typical (mW)
   :header-rows: 1

   * - Figure
     - baseline (C7)
     - P-est (C8)
   * - Full load (``test=workload``)
     - 31.57
     - 25.34
   * - Quarter load (``test=quarter``), share of full
     - 14.11, 44.7 %
     - 7.49, 29.6 %
   * - Idle (``test=idle``), share of full
     - 9.60, 30.4 %
     - 2.73, 10.8 %
   * - Clock network, idle
     - 5.30
     - 0.95
   * - Input region, idle
     - 4.67
     - 0.01
   * - Ungated branch, idle
     - 3.51
     - 1.24
   * - SRAM enables low in the idle run
     - 100 %
     - 100 %

The baseline estimate reads close to F5's extracted figures (31.0 % idle,
45.1 % quarter, 33.28 mW full), so routing added 5 to 7 % to each
workload there. In P-est the input region no longer runs in an idle
window. What idle power is left is the ungated branch (1.24 mW, of which
0.71 mW is clock: the tree down to the leaf gates, the registers of the
window state and the root gate enables, and the synchronizers), logic
outside the clock network (1.20 mW) and the trunk (0.18 mW). The bench
drives new data on the link pins in every cycle that valid is low, and
that reaches the links' input logic whether the gates are open or not.
Full-load power fell by 6.2 mW as well, because the input side is busy
for only part of each 1,024-cycle window.

The power script's verdict lines on C8:

.. code-block:: text

   PASS idle standard-cell power 10.8 % of full load (limit 15 %) (estimate)
   PASS quarter-occupancy standard-cell power 29.6 % of full load (limit 40 %) (estimate)
   PASS every SRAM enable low on at least 100.00 % of 12288 cycles, lowest
        tsf_tb/dut/g_queue[0].u_queue_bank.u_sram.u_sram/A_MEN (limit 98 %) (estimate)

Checks
------

``signoff run signoff/tsf.toml --only lock,design,bench,coverage`` passed
all 16 bench items, with coverage of 99.88 % of lines and 98.17 % of
branches. The latency stayed at 21 cycles and the pair rate at 99.98 %,
so the latency budget of the specification is unchanged. ``make xprop``
found no control output unknown after reset, and ``make xprop-bad``
failed the RTL without the reset of ``cfg_ack``, as it must.

The power script, run as ``make power-report`` runs it on the final
netlist and SPEF of F5, gave R15's figures again (33.28 mW at full load,
idle 31.0 %, quarter 45.1 %, exit status 1) with the new region table. On
every run it first failed the VCD with an SRAM enable held high and the
enable missing from the VCD, as it must.

C8 repaired setup to -0.01 ns and hold to +0.09 ns at the tree stage,
against -0.00 and +0.09 ns on C7. The link gates' enables have 0.12 to
0.83 ns of slack at slow. The clock report on the placement estimate
missed its insertion target, where C7 met it:

.. code-block:: text

   C7:
   Clock clk at slow: insertion 2.973 ns (limit 3.0), skew 0.375 ns (limit 0.6) over 6832 registers, met
   Clock clk at fast: insertion 1.632 ns (limit 3.0), skew 0.287 ns (limit 0.6) over 6832 registers, met
   C8:
   Clock clk at slow: insertion 3.435 ns (limit 3.0), skew 0.581 ns (limit 0.6) over 6832 registers, MISSED
   Clock clk at fast: insertion 1.801 ns (limit 3.0), skew 0.357 ns (limit 0.6) over 6832 registers, met

The latest registers are those of the links (the tree stage reports
3.45 ns at ``g_link[2].u_distance.in_time[11]_reg``). They sit behind a
leaf gate that synthesis adds for their own enable, below the link gate,
so two gated trees follow each other under a gate that hangs high in the
ungated tree. Their late tail raised the balancing target from 2.853 to
3.056 ns, and the other branches were padded up to it. The tree script
was not changed here. The fix is either for synthesis to leave the
registers behind the RTL gates without a second gate, or for the tree to
build the link branches without the extra level.

What was not run
----------------

C8 was not routed, so no extracted figure exists for the new RTL, and
the margin left for routing rests on the 5 to 7 % seen between C7 and F5.
Gate-level simulation, equivalence, mutants and the scan shift were not
run on the new RTL.
