.. ==========================================================================
.. r04_placement.rst
.. Placed timing, density and congestion of the full design
.. ==========================================================================

R04: placement of the full design
=================================

Run P5 took the second RTL landing through ``make ci-flow picture``:
synthesis, floorplan, power grid, scan replacement, timing-driven global
placement, stitching of eight scan chains, two rounds of ``repair_design``
and detailed placement, then the floorplan check and its failing copy. It
ran in 4 min 27 s on 4 threads (synthesis 33 s, floorplan and grid 4 s,
placement 3 min 20 s, of which the congestion estimate is 55 s).

Timing is at the slow corner (1.08 V, 125 C) in functional mode, with scan
registers and clock gates in place, 5 % derates on cells and nets, 0.2 ns
setup uncertainty, ideal clocks and placement parasitics.

.. list-table:: Placed design
   :header-rows: 1

   * - Figure
     - Value
   * - instances
     - 50,859 (5,441 ties, 7,134 buffers, 12 macros)
   * - cell area
     - 798,528 um2
   * - utilization, cells and macros over core
     - 58.5 %
   * - queue channel density, inside the halos
     - 59.7 %
   * - setup WNS / TNS, slow
     - -2.44 ns / -728.7 ns
   * - hold WNS, ideal clocks
     - -0.55 ns
   * - global route overflow
     - 0 on every layer
   * - scan chains
     - 7 on ``clk`` (940 to 942 registers), 1 on ``cfg_clk`` (69)

The congestion estimate is a global route with the flow's layer
adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above), not kept:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          193268        102683           53.13%             0 /  0 /  0
   Metal3          338028        169774           50.22%             0 /  0 /  0
   Metal4          465953         72423           15.54%             0 /  0 /  0
   Metal5          730770        187945           25.72%             0 /  0 /  0
   TopMetal1        66048           766            1.16%             0 /  0 /  0

Timing misses the goal of -0.36 ns by 2.1 ns. Grouped by the endpoint's
unit, the failing endpoints are:

.. list-table:: Failing setup endpoints by unit
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ns)
     - Start
   * - queue bank tail pointers and write ports
     - 298
     - -2.44
     - ``g_link[k].u_distance.out_eow``
   * - ``bank_open_count`` (top)
     - 49
     - -2.40
     - ``g_link[k].u_distance.out_eow``
   * - merge unit ``done`` and ``found_pair``
     - 316
     - -1.29
     - ``closed_count``
   * - tangent lane inputs (``pair_last``)
     - 1
     - -1.16
     - ``closed_count``
   * - ``merge_release``
     - 1
     - -1.07
     - ``closed_count``
   * - distance converter pipeline
     - 23
     - -0.43
     - ``g_link[k].u_distance.out_eow``

The worst path runs from link 3's distance converter through the queue
write crossbar's arbitration and back through the link advance to the
tail pointer of bank 7. It crosses the strip three times, at x = 740,
3,290, 850 and 3,310 um, and each crossing is a chain of ``buf_16``
repeaters of about 0.9 ns:

.. code-block:: text

   Startpoint: g_link[3].u_distance.out_eow_reg
   Endpoint: g_queue[7].u_queue_bank.tail[20]_reg
        0.36    0.36 ^ g_link[3].u_distance.out_eow_reg/Q (sg13g2_sdfrbpq_1)
        ...
        0.12    2.94 v _51039_/Y (sg13g2_a221oi_1)
        0.23    3.17 v place18062/X (sg13g2_buf_8)
        0.23    3.41 v place18061/X (sg13g2_buf_16)
        0.42    3.83 v place18060/X (sg13g2_buf_16)
        ...
        0.42    6.17 ^ place17653/X (sg13g2_buf_16)
        0.36    6.53 v _51149_/Y (sg13g2_nand2_2)
        0.18    6.71 v place17601/X (sg13g2_buf_16)
        0.41    7.12 v place17600/X (sg13g2_buf_16)
        0.43    7.55 v place17599/X (sg13g2_buf_16)
        ...
        0.17    9.02 ^ _59314_/Y (sg13g2_a21oi_1)
                9.02   data arrival time
                6.59   data required time
               -2.44   slack (VIOLATED)

These paths are set by the RTL, not by placement. In a trial on the P5
database, ``repair_timing -setup`` took 588 s and reached -1.76 ns before
and -1.83 ns after legalization (TNS -337 ns), so it is left to the stages
after the clock tree. The RTL changes that the paths call for:

- Queue write crossbar (``tsf_queue_xbar``): grant, ``write_request``,
  ``write_slot`` and ``write_distance`` are combinational from the
  distance converters to the banks' tail pointers, and ``link_take``
  returns to the converters in the same cycle. Registering the write port
  at each bank, and taking ``link_take`` from the registered grant with a
  skid entry at each link, leaves one strip crossing per cycle.
- ``bank_open_count`` in the top counts on the same combinational grant;
  it can count on the registered write port.
- Merge unit (``tsf_merge``): ``lowest_one`` over the 96-bit remaining map
  starts at ``closed_count``, a register of the window sequencer, and
  ripples through about 30 gates to ``done`` and ``found_pair``. A
  registered copy of ``pair_hit`` inside the merge unit and a two-level
  search (six groups of 16) shorten it; ``pair_last`` and
  ``merge_release`` come from the same search.

Not checked at this stage: hold (ideal clocks; the -0.55 ns is the macros'
input hold), shift-mode timing, and the two pins of queue bank 5
(``A_MEN``, ``A_REN``) whose input slew of 0.62 ns stays 0.02 ns over the
macro's limit after both rounds of ``repair_design``.
