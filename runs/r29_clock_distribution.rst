.. ==========================================================================
.. r29_clock_distribution.rst
.. Trials of the clock distribution of fixed geometry
.. ==========================================================================

R29: clock distribution
=======================

The budget of R28 replaces the tree builder's path from each root gate to
the leaf gates. Each trial below ran the tree stage alone on the placement
of CK6's flow (segment port registers held at their pins), and the
decisive one was routed. The latest register's path is printed by the
tree stage before balancing (``Latest register`` in its log).

Trials
------

T1 built an H-tree of three levels from one buffer per side and half of
each root gate, and let the tree builder serve each tap. Each gate drove
up to four ``sg13g2_buf_16`` directly (0.59 ns), and the tap trees added
two levels: the latest register came before balancing at 3.826 ns on the
placement estimate, later than CK5's 3.427 ns.

T2 put one buffer behind each root gate again, and split each tap's loads
by eight behind buffers instead of the tree builder. The tap groups took
two or three levels, because most registers of a stretch sat directly on
the tap, and the latest register (3.503 ns) still had a leaf gate, the
tree builder's root buffer and two levels behind the gate.

T3 cloned every leaf gate into one gate for each group of eight of its
registers within a stretch and side, and drove the group from the clone.
The tree builder then served only the control clock. The latest register
came at 3.308 ns, but ``sg13g2_slgcp_1`` took 0.575 ns on five flip-flops,
and registers on the tap arrived 0.5 ns before the gated ones, so 1,250
leaf delay buffers were added.

T4 put an ``sg13g2_buf_8`` beside each leaf gate and grouped the ungated
registers of a tap by eight behind buffers. The leaf buffers were placed
before the original gates moved to their groups, which left one buffer
1,300 um from its registers (3.693 ns). T5 fixed the order.

.. list-table:: Tree stage before balancing, placement estimate at slow
   :header-rows: 1

   * - Run
     - Earliest
     - Latest
     - Target (98 %)
     - Leaf delay buffers
   * - CK5 (release 1.0)
     - 1.683 ns
     - 3.427 ns
     - 3.318 ns
     - 914
   * - T3
     - 1.733 ns
     - 3.308 ns
     - 3.026 ns
     - 1,254
   * - T5
     - 1.833 ns
     - 3.000 ns
     - 2.915 ns
     - 644

T5 routed
---------

T5 was routed with the flow of the time. On its extraction at slow (1.12
times the capacitance) the clock report gave:

.. code-block:: text

   Clock clk at slow: insertion 2.752 ns (limit 3.0), skew 0.644 ns (limit 0.6) over 6892 registers, MISSED
   Clock clk at typical: insertion 1.854 ns (limit 3.0), skew 0.463 ns (limit 0.6) over 6892 registers, met
   Clock clk at fast: insertion 1.316 ns (limit 3.0), skew 0.340 ns (limit 0.6) over 6892 registers, met

The insertion fell by 0.9 ns from CK5's 3.657 ns on the same scale, but
the placement estimate had read 3.410 ns and 0.519 ns for the same tree.
The estimate was 0.667 ns late on average, with a standard deviation of
0.090 ns over the registers, because the buffer command leaves the nets it
makes as signal nets, which the estimate prices at the fitted signal
model (0.77 ohm per um on Metal5). The trunk alone read 0.47 ns slower
than extracted. Typing every net of the clock network as a clock net and
pricing clock wire at 0.45 ohm and 0.215 fF per um brought the estimate
to 0.026 ns late on average, with a standard deviation of 0.081 ns, on
the same registers. The load bar of ``sg13g2_buf_16`` was raised from
0.22 to 0.27 pF, the ECO's bar, since the model is now fitted to
extraction, and lines over it get ``sg13g2_buf_16`` repeaters.

On the new estimate the tree stage of the flow in commit 320edf4 gave
2.724 ns and 0.336 ns at slow, 1.812 ns and 0.227 ns at typical, and
1.283 ns and 0.182 ns at fast, under the 2.8 ns and 0.5 ns set for
starting detailed routing. The power estimate on that database gave
13.2 % at idle and 31.4 % at quarter load.

T5's latest path on its extraction is split below into the segments of
the budget.

.. list-table:: Latest clock path of T5 at slow
   :header-rows: 1

   * - Segment
     - Budget
     - T5
   * - Trunk, pin to root
     - 0.60
     - 0.573
   * - Root fanout group
     - 0.15
     - 0.148
   * - Root gate and its buffer
     - 0.45
     - 0.439
   * - Part buffer and line to the node
     - 0.15
     - 0.153
   * - Node and line to the tap
     - 0.35
     - 0.389
   * - Tap
     - 0.35
     - 0.433
   * - Tap group
     - 0.20
     - 0.199
   * - Leaf gate and its buffer
     - 0.45
     - 0.455
   * - Insertion
     - 2.70
     - 2.791

The node and the tap take 0.82 ns for up to 1.9 mm, 0.12 ns over their
budget: the tap drives eight ``sg13g2_buf_16`` inputs (128 fF) and 457 um
of wire. T5's ECO rounds began at -0.41, -0.99 and -0.34 ns of setup.
