.. ==========================================================================
.. r31_clean_signoff.rst
.. Clean-checkout sign-off of the fixed-geometry clock distribution
.. ==========================================================================

R31: clean-checkout sign-off CK7
================================

CK7 is ``make signoff`` on a clean clone of commit 320edf4, beside the
locked limits, with an empty build folder. It carries the clock
distribution of R29, the flow's timing on sign-off's Liberty and
capacitance scale (R30), and the segment port registers held at their
pins. Every database up to global routing was identical, byte for byte,
to the development run T6 of the same commit.

Clock
-----

The clock report on the final database and its corner parasitics gave:

.. code-block:: text

   Clock clk at slow: insertion 2.951 ns (limit 3.0), skew 0.613 ns (limit 0.6) over 6892 registers, MISSED
   Clock clk at typical: insertion 1.970 ns (limit 3.0), skew 0.413 ns (limit 0.6) over 6892 registers, met
   Clock clk at fast: insertion 1.394 ns (limit 3.0), skew 0.298 ns (limit 0.6) over 6892 registers, met

.. list-table:: Clock at slow, CK5 against CK7 (sign-off's slow parasitics for CK7, the flow's for CK5)
   :header-rows: 1

   * - Figure
     - CK5
     - CK7
   * - Earliest register
     - 2.627 ns
     - 2.339 ns
   * - Mean
     - 2.921 ns
     - 2.646 ns
   * - Latest register
     - 3.534 ns
     - 2.951 ns
   * - Skew
     - 0.908 ns
     - 0.613 ns
   * - Branch and leaf delay buffers
     - about 200 and 914
     - 85 and 522

The insertion meets the target with 0.05 ns to spare, and the skew misses
it by 0.013 ns. The placement estimate of the tree stage had given
2.724 ns and 0.336 ns, and the routed database before the ECO 3.003 ns and
0.569 ns. The latest register (``u_candidates.pass_order[23]_reg``, 2.951
ns) sits behind the vote branch's delay buffer and behind
``clk_group33716``, which the first ECO round put on a node line whose
extracted load passed 0.27 pF. That round mended 36 clock nets after the
tree was balanced. The earliest register (``g_queue[5]``
``full_event_reg``, 2.339 ns) hangs on a tap of the queue branch's
north-west part without either. The delay buffers were sized on the
placement estimate, which reads a chain of them about 0.025 ns a buffer
fast, and a part of one ungated register carried ten of them to 3.003 ns
before the ECO.

Setup
-----

The ECO rounds began at -0.63, -0.71 and -0.74 ns of setup, and the clock
round at -0.55 ns. The final timing, which now equals sign-off's, read
-0.57 ns (TNS -3.13 ns) and hold +0.08 ns. All 29 failing endpoints of
the third round are launched by three registers:
``g_queue[0].u_queue_bank.read_start_reg`` (14 endpoints, the read
addresses of queue bank 7, 2.8 mm across the strip),
``g_vote[2].u_vote_bank.capture_word[13]_reg`` (14, the candidate counts)
and ``g_queue[7].u_queue_bank.head[10]_reg`` (1). The worst path carries
chains of up to four ``rebuffer`` cells of ``sg13g2_buf_1`` in series
that the repair strung on it. The clock round skewed 64 capture registers
by one ``sg13g2_buf_1`` each, which did not cover the worst endpoints
(-0.55 ns on ``read_address[3]``).

A probe (PR1) on the final database took the 27 ``rebuffer`` cells on the
failing paths out in a scratch session, without routing: the worst slack
went from -0.57 to -0.23 ns. The repair that followed in the same session
crashed in ``repair_timing``. A second probe (PR2) took the same cells
out of the final database, joined their nets, rerouted them with the
ECO's procedures (no routing or antenna violation) and extracted the
result: setup read -0.50 ns and TNS -1.73 ns at slow, hold +0.08 ns at
fast, and the slew miss stayed. The chains therefore cost only 0.07 ns of
the worst path once routed; the rest is the path itself. Neither probe is
part of the flow.

Sign-off and scripts
--------------------

``signoff run --record`` ended in 161 minutes of the whole target:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 134 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst place25419/A 0.8206 ns (at most 0.7), ANTENNA_431/A 0.8206 ns (at most 0.7)
   FAIL  slack        38 of 39 items passed, 140 s
           fail setup/func/slow_1p08V_125C: -0.56984 ns (at least 0), g_queue[0].u_queue_bank.read_start_reg/Q
           to g_queue[7].u_queue_bank.read_address[3]_reg/D; 17 of 14623 endpoints miss, by 3.133 ns in all
   SIGNOFF FAIL tsf (not signed off): 27 passed; failed: slack, electrical

The other 27 checks passed, DRC, LVS, antennas and the static drop
(0.238 %) among them. Setup in ``func`` at slow is the flow's figure to
the picosecond, as R30 predicted. Hold is +0.078 ns at fast in ``func``
and +0.0499 ns at fast in ``shift``. The slew misses are one net of five
pins (a placement buffer and the antenna diode beside it) at 0.821 ns
against 0.7 ns. The excerpt is in ``runs/signoff_ck7.txt``.

The project's scripts on the final database: scan shift passes through all
8 chains (1,242 shifts) and fails the cut chain as it must; the four-state
reset simulation passes and fails the RTL without the reset of
``cfg_ack``; the unit bands pass for 9 of 12 units (distance converters
73.0 %, queue banks 71.3 %, window sequencer 66.7 %).

The power report of commit 1714d84, whose script adds the root gate
checks, on CK7's final netlist and SPEF (``runs/power_ck7.txt``) gave
29.74 mW of standard cells at full load, 14.8 % at idle and 32.7 % at
quarter load, every SRAM enable low in all idle cycles, every root gate's
test enable low in all three runs, and the five stopped regions' gates
shut in every idle cycle. Idle power rose from CK5's 14.3 % and stands
above the 13.2 % that the power estimate of the clock-tree database gave
(T6): the ungated branch draws 2.49 mW of the 4.39 mW in the idle run,
1.98 mW of it in its clock cells. The ungated branch holds the RTL's
gates below the root (links, sequencer events, control registers and
counters), and each of them now drives a distribution of its own to the
taps.

Not run
-------

The release run, the hand-off views and the power report of a release
were not made, since CK7 does not pass sign-off. During the sign-off run
a stray ``make`` with an absolute build path rewrote CK7's floorplan and
grid databases and their stamps; the databases came out identical to the
originals, the stamps were put back, and no input of the sign-off run
(``synth.v`` and the final database, GDS and SPEF) was touched.
