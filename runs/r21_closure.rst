.. ==========================================================================
.. r21_closure.rst
.. Setup, clock loads and design rules after SO5
.. ==========================================================================

R21: setup, clock loads and design rules after SO5
==================================================

Causes in SO5
-------------

SO5 missed setup by 0.503 ns on 43 endpoints. Forty-two of them start at
``seg_ready`` and pass ``hold31965``, a 1.05 ns ``sg13g2_dlygate4sd3_1``
that the ECO's hold repair had put behind the port. The last is the link
gate of link 3, whose enable comes from ``link3_valid`` (-0.485 ns).

The delay cell came from the order of the ECO script. It read the
constraints ahead of the parasitics, and the port budgets take their
reference register from the clock arrivals at the moment the constraints
are read. With unloaded wires the reference was ``bank_open_count[113]``
at 1.08 ns at fast, against 1.223 ns for the mean register at sign-off,
so hold on ``seg_ready`` looked 0.14 ns short and was repaired. With the
SPEF of SO5 read first, the flow's own timing gave -0.49 ns on the same
database, within 0.02 ns of sign-off. Sign-off's extraction uses the same
rules file and via resistances as the flow's.

The clock misses of SO5 had one cause. The tree builder left the root net
with 19 loads and nets of up to 17 loads below it, and the H-tree nets of
the far trees carried up to 0.57 pF over 1.5 mm, which gave 369 ps of slew
at typical at ``closed_two[3]_reg/CLK``.

Changes
-------

1. The ECO and the final stage read the parasitics ahead of the
   constraints.
2. The root net's loads are grouped by place, at most eight a group, each
   behind a trunk buffer (specification, section 16.2).
3. Every clock net after the builder is held to its driver's load at slow
   on the wire model (``sg13g2_buf_16`` 0.22 pF, ``sg13g2_buf_8`` 0.15 pF,
   ``sg13g2_buf_4`` 0.08 pF). A net over it gets the next buffer size or is
   split behind buffers at the centre of each half of its loads. The loop
   converged in five or six rounds.
4. The port-fed link gates take their balancing buffers ahead of the
   clock pin, so that the enable from the port is latched later.
5. Global route splits any clock net over eight loads into groups of at
   most eight, where halving had left 16 and 17.
6. The ECO makes clock drivers over 0.27 pF at slow on extracted
   parasitics one size stronger, and repairs the design rules again after
   the hold repair.

Runs C17 to F8
--------------

The placement P13 went through the clock tree C17, global route G12,
detailed route R6, the ECO E4 and the final stage F8 on 8 threads, each
stage from the database that the one before wrote.

.. list-table:: From SO5's database to F8
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Note
   * - F7 (flow, constraints before parasitics)
     - -0.33
     - +0.06
     - reset recovery
   * - C17 (estimate)
     - -0.21
     -
     - registers 0.99 to 3.35 ns
   * - G12 (routed estimate)
     - -0.01
     - +0.07
     - registers 2.908 to 3.502 ns, no overflow
   * - E4 (before the ECO)
     - -0.24
     - -0.05
     - 64 clock drivers upsized, 127 cells added, 448 nets rerouted
   * - F8 (flow extraction)
     - +0.13
     - -0.01
     -

R6 and E4 ended with no router violation and no antenna net. F8 still had
22 slew misses up to 0.78 ns against 0.70 ns (test enables of clock gates
on the ``test_mode`` net, an antenna diode's net and a few fanout buffers),
two link ports with fanouts of 10 and 11, and three clock nets of 0.27 to
0.28 pF. The nets that the ECO rerouted and the diodes that it added were
timed only on estimates until the final extraction.

The kit's extra DRC rules
-------------------------

Run DX1 was ``signoff run signoff/tsf_extra_drc.toml --only drc -D
flow=build/tsf3`` on the GDS of F7, outside CI. It ran the kit's 862 extra
KLayout rules in 88.6 minutes and found no marker, so the check passed.

Rebuild from placement
----------------------

The build folder was laid anew, so the RTL of commit 4c87c40 was placed
again (P14, setup +0.05 ns on the estimate, channel density 58.9 %), and
every stage after placement now runs on a fixed 8 threads whatever
``NUM_THREADS`` is, so that a clean checkout repeats them.

Two stages failed first and were fixed at their cause:

- C18a stopped in the third round of the clock load loop with
  ``[ERROR EST-0104] inconsistent parasitics state``. A resize in the
  round had left the estimated parasitics stale, and the next buffer
  command refused to run. Each round now inserts its buffers before it
  resizes (C18, six rounds).
- G13a ended with ``[ERROR GRT-0116] Global routing finished with
  congestion``. Metal5 was one track over in three gcells near x =
  2,975 um, where the horizontal wires of the mended tree meet the signal
  wires of the channel. The upper layers now keep 5 % instead of 10 % for
  detailed routing (G13, no overflow, Metal5 at 31 %).

.. list-table:: From placement P14 to F9
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Note
   * - C18 (estimate)
     - -0.12
     - +0.09
     - registers 0.99 to 3.36 ns
   * - G13 (routed estimate)
     - -0.05
     - +0.06
     - registers 2.874 to 3.846 ns
   * - R7
     -
     -
     - no router violation, no antenna net
   * - E5 (round 1, before)
     - -0.24
     - 0.00
     - 125 cells added, 510 nets rerouted
   * - E6 (round 2, before)
     - -0.08
     - +0.04
     - 145 cells added, 345 nets rerouted
   * - F9 (flow extraction)
     - +0.19
     - -0.03
     - no slew, capacitance or fanout miss in the flow's report

Sign-off groups on F9
---------------------

Run SO6 was ``signoff run signoff/tsf.toml --only slack,clocks,electrical
-j 4`` on a copy of F9. Setup passed at +0.011 ns. Four items were left:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.00021 ns (at least 0), u_merge.head_data[624]_reg/Q to u_merge.head_data[884]_reg/SCD
   fail hold/shift/fast_1p32V_m40C: -0.023717 ns (at least 0), scan_in[7] to u_cfg_reset.stage1_reg/SCD
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst clkbuf_3_6__f__28399__clone10/X 326 fF (at most 300)
   fail port_buffers: 125 ports meet logic with no buffer or pad between
   fail slew/func/typ_1p20V_25C: 244.16 ps (at most 150), g_queue[3].u_queue_bank.window_end[5]_reg/CLK; 4 of 6961 pins over

The clock slew and the capacitance miss are one net. The window-end gate's
clone 10 drives five registers of queue bank 3 through a
``sg13g2_buf_16`` on 0.326 pF, which the flow read as 0.293 pF, and no
larger buffer exists. The hold misses sit behind clock nets whose drivers
round 2 resized, which were timed on their old parasitics. No port had a
buffer of its own.

The ECO now takes three rounds, splits a clock net that the strongest
buffer cannot carry behind a buffer for each half of its loads, and puts a
buffer beside every switching port whose net reaches logic. The port
buffers are kept from the setup repair, which would remove them, but not
from the hold repair, which stopped with ``RSZ-3009`` on a port net whose
only load was a fixed buffer. The buffer command crashed on an input port
with a single named load pin, so the port buffers are inserted on the
whole net instead.

Three-round ECO and F10
-----------------------

.. list-table:: ECO rounds E7 to E9 on R7, and F10
   :header-rows: 1

   * - Run
     - Setup before (ns)
     - Hold before (ns)
     - Clock nets mended
     - Port buffers
     - Hold buffers
     - Cells added
     - Nets rerouted
   * - E7
     - -0.24
     - 0.00
     - 49
     - 213
     - 106
     - 336
     - 923
   * - E8
     - -0.03
     - +0.04
     - 5
     - 98
     - 72
     - 172
     - 399
   * - E9
     - +0.15
     - +0.07
     - 0
     - 98
     - 14
     - 112
     - 268

Every round ended with no router violation and no antenna net. The flow's
extraction of F10 gives setup +0.18 ns and hold +0.08 ns, and its report
of slew, capacitance and fanout is empty.

Rounds E8 and E9 each put another buffer on the same 98 input ports. The
router's antenna diode on each of those port nets counted as logic in the
test for a buffered port, so those inputs now pass two or three buffers in
series before their first register. Timing is met with them, but the test
should pass over antenna cells, which will change the rounds, so it is
left for the next pass and listed here.

The clock report of F10 gives 3.532 ns of insertion and 0.925 ns of skew
at slow, and 1.731 ns and 0.457 ns at fast. The late tail is again the
queue banks (mean 2.865 ns, latest 3.532 ns); every other group stays
within 3.05 ns. The balancing pads at the root of the ungated branch (12
in series, 1.2 ns at slow) follow from the depth of the gated trees, which
the balancing matches.

Whole sign-off of F10
---------------------

Run SO7 was ``signoff run signoff/tsf.toml --record`` on F10, in 13
minutes now that the bench builds in seconds. Electrical passed, the port
buffers included, and only its row in the pending list failed, because
nothing failed under it. DRC of the main rules, LVS, IR drop (27.19 mW),
gate-level runs, coverage and mutants passed. Two checks stayed open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.039827 ns (at least 0), capture_data[47]_reg/Q to g_lane[0].u_tangent_lane.pair_radius_a[7]_reg/D; 1 of 14417 endpoints miss
   fail slew/func/typ_1p20V_25C: 190.62 ps (at most 150), g_queue[3].u_queue_bank.window_end[2]_reg/CLK; 2 of 6961 pins over

The flow reads the setup path at +0.18 ns. Each cell on it is about 5 %
slower at sign-off, and the ECO's setup repair stopped at +0.22 ns against
its margin of 0.30 ns, because the path is mostly wire repeaters across
the channel. The register at its end launches paths with 5.7 ns to spare.

The two slow clock pins are on a leaf net of the window-end gate's clone
10 that a ``sg13g2_buf_16`` drives under the load bar. The slew comes from
the wire's resistance, which a load bar does not see: the flow reads
0.216 ns at slow there, sign-off 0.240 ns at slow and 190 ps at typical.

A fourth ECO round (``flow/scripts/eco_clock.tcl``) was added for both.
It mends every clock net with a pin over 0.17 ns at slow in the flow, and
puts a ``sg13g2_buf_1`` in front of the clock pin of each register whose
setup stays under the ECO margin when its launched paths keep more than
1 ns and its hold more than 0.15 ns. The hold repair of the same round
follows.

Round four and sign-off of F11
------------------------------

Round E10 found one clock net over the pin slew bar, the leaf of clone 10
(0.216 ns at slow), and split it behind two buffers. Three registers had
setup under the margin with time to spare on the paths that they launch,
and each got a ``sg13g2_buf_1`` ahead of its clock pin:

.. code-block:: text

   Setup endpoint g_lane[0].u_tangent_lane.pair_radius_a[7]_reg/D: 0.178 ns, launched paths 5.735 ns, hold 0.293 ns
   Setup endpoint g_link[3].u_distance.fraction[3]_reg/D: 0.221 ns, launched paths 2.356 ns, hold 0.212 ns
   Setup endpoint seg_data[30]_reg/D: 0.285 ns, launched paths 3.615 ns, hold 0.331 ns

Two first tries of the round failed at their cause. The slew pass first
took every clock pin, clock gates included, so it was narrowed to register
clock pins, which is what sign-off holds to 150 ps. Reading slacks while
walking the path ends crashed the timer (``sta::Path::vertex``), so the
endpoints are now collected first.

F11 gives setup +0.24 ns and hold +0.08 ns on the flow's extraction.
Run SO8, the whole sign-off of F11, met setup and clock slew, and its only
failures were the pending rows of those two checks, which no longer had
anything under them. It was stopped, the rows were removed, and SO9 ran
the whole sign-off again:

.. code-block:: text

   SIGNOFF PASS tsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off, F10 against F11
   :header-rows: 1

   * - Figure
     - SO7 (F10)
     - SO9 (F11)
   * - Setup at slow, func (ns)
     - -0.040
     - +0.037
   * - Hold, worst corner and mode (ns)
     - +0.018
     - +0.018
   * - Clock slew at typical, worst register pin (ps)
     - 190.6
     - 129.7
   * - Verdict
     - FAIL
     - PASS

The testbench then changed (R23), so SO10 ran the whole sign-off once more
on F11 with the bench of this record's commit.

.. code-block:: text

   SIGNOFF PASS tsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

SO10 gave the same timing as SO9, 99.885 % of lines and 98.542 % of
branches, 27 of 30 and 17 of 20 mutants, and a static drop of 0.229 % on
``VDD`` at 27.61 mW. Excerpts of SO9 are in ``runs/signoff_so9.txt``, and
``runs/signoff.csv`` holds the figures of SO10.

Own scripts on F11
------------------

.. list-table:: Own scripts on F11
   :header-rows: 1

   * - Script
     - Result
   * - Clock report, slow, extracted
     - insertion 3.532 ns, skew 0.926 ns over 6,892 registers: missed
   * - Clock report, fast, extracted
     - insertion 1.731 ns, skew 0.457 ns: met
   * - Unit bands (P14)
     - distance converters 76.8 %, queue banks 71.9 %, merge unit 94.7 %,
       window sequencer 66.7 %: missed; the other eight units pass
   * - Scan shift, final netlist
     - pass, 8 chains, 1,241 shifts; the cut chain fails as it must
   * - Four-state reset simulation
     - pass; the RTL without the reset of ``cfg_ack`` fails as it must
   * - Power report (bench of R23)
     - idle 14.7 %, quarter 32.8 % of 26.34 mW; every SRAM enable low in
       the idle run: pass
   * - Hand-off views (H4)
     - every view read back; the damaged LEF and Liberty fail as they must

Idle power rose from 11.2 % (F7) to 14.7 %. In the idle run the ungated
branch's clock cells draw 1.16 mW against 0.69 mW on F7, from the stronger
buffers and extra levels that now hold the clock loads and slew, and the
other logic draws 1.87 mW against 1.36 mW, the port buffers included.
Only 0.3 points of margin are left, which was not worked on further.

Run DX2 was ``signoff run signoff/tsf_extra_drc.toml --only drc -j 3 -D
flow=build/f10`` on a copy of F10, outside CI. It ran the kit's 862 extra
rules in 112 minutes and found no marker. F11 differs from F10 by the seven
cells and thirteen nets of round E10, on which the extra rules were not
run. ``make signoff`` was not run from a clean checkout.
