.. ==========================================================================
.. r08_routing.rst
.. Global and detailed routing of the first clock tree
.. ==========================================================================

R08: routing
============

G1 and R1 routed the C1 database (R07) and F1 wrote its hand-off views. G2
routed C2 globally. All runs used 8 threads, signals on Metal2 to
TopMetal1 and the placement's layer adjustments (0.65 on Metal2, 0.5 on
Metal3, 0.15 above).

Global routing ended without overflow in both runs. Antenna repair took
three rounds in G1 and six in G2, down to no violation:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          193268        104547           54.09%             0 /  0 /  0
   Metal3          338028        177980           52.65%             0 /  0 /  0
   Metal4          465953         81469           17.48%             0 /  0 /  0
   Metal5          730770        203355           27.83%             0 /  0 /  0
   TopMetal1        66048          2556            3.87%             0 /  0 /  0

Detailed routing of G1 reached no violation in the fifth iteration, and
25 nets then broke the antenna ratio. One round of diodes and a second
detailed route left no routing violation and one antenna net
(``net20946``, Metal2 into ``_30218_/A``). F1 extracted the routed block
with the platform's rules, wrote the DEF, netlist, abstract LEF and SPEF,
and merged the kit's cell and SRAM layouts into a GDS of 325 cells.

The results are listed below.

.. list-table:: Routing results
   :header-rows: 1

   * - Run
     - Parasitics
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - DRC
     - Run time
   * - G1
     - global route
     - -2.20 / -734.6
     - -0.25 / -0.15
     - 0
     -
     - 2 min
   * - R1, F1
     - extracted
     - -3.65 / -746.8
     - -0.26 / -0.21
     - 0
     - 0, 1 antenna net
     - 22 min route, 1 min final
   * - G2
     - global route
     - -1.93 / -836.6
     - -0.32 / -0.34
     - 0
     -
     - 2 min

Setup is worse once extracted than at global route, against the usual
trend on this kit. The worst path runs from ``capture_data[41]_reg`` at the
queue macros to ``g_lane[0].u_tangent_lane.pair_radius_a[1]_reg`` through a
repeater chain whose first ``sg13g2_buf_1`` has a 1.39 ns slew, which is one
of the RTL paths of R04. The trunk nets carried no extracted parasitics in
F1, because their names equal those of cells (STA-1652), so F1's clock
arrivals are early by the trunk's wire delay.

Hold at global route misses by 0.25 to 0.34 ns. In G1 the misses are the
early output branch of C1 against the ``seg_data`` port budgets. In G2
they lie inside the tangent lanes (``pair_radius_b`` to ``radius_b_1``),
where the routed lane tree spreads more than the placement estimate. No
hold repair runs after the tree yet.

Not run: detailed routing and the final stage of G2, DRC and LVS on the GDS,
the Liberty view of the block, and any sign-off check.
