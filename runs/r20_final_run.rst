.. ==========================================================================
.. r20_final_run.rst
.. Final run of the refrozen RTL and its sign-off
.. ==========================================================================

R20: final run
==============

The RTL of commit 4c87c40 went from placement P13 through the clock tree
C16 (leaf gate clones over 250 um), global route G11, detailed route R5 and
the ECO E3 to the final stage F7, with the flow of the commit that carries
this record. The stages after placement ran in their own build folder on 8
threads, each read from the database that the one before wrote.

Detailed routing ended with no router violation, and one round of diodes
cleared 15 antenna nets. The ECO read the routed database with the
parasitics of an extraction made in a session of its own, so that the
router's patches were kept. It found setup at -0.35 ns and hold at
-0.05 ns, added 224 cells (222 of them for hold), destroyed and rerouted
the wires of the 579 nets whose pins had moved or changed, and ended with
no router violation and no antenna net. DRT-1010 did not come back:

.. code-block:: text

   ECO: 224 cells added, 579 nets rerouted
   Detailed route violations: 0
   Antenna violations: 0

The flow's extraction of F7 gives setup -0.33 ns and hold +0.06 ns. The
worst setup paths are recovery checks of the core reset. Its release is
distributed from the reset synchronizer through a chain of eight
``sg13g2_buf_1`` and ``sg13g2_buf_2`` that the repair built at
placement, 4.5 ns from end to end:

.. code-block:: text

   2.81 ^ u_core_reset.stage2_reg/CLK (sg13g2_sdfrbpq_1)
   4.79 ^ place26176/X (sg13g2_buf_2)
   7.31 ^ place26169/X (sg13g2_buf_1)
   7.32 ^ timeout[0]_reg/RESET_B (sg13g2_sdfrbpq_1)
   -0.33  slack (VIOLATED)

The project's own scripts on F7 gave the results below.

.. list-table:: Own scripts on F7
   :header-rows: 1

   * - Script
     - Result
   * - Clock report, slow, extracted
     - insertion 3.515 ns, skew 0.931 ns over 6,892 registers: missed
   * - Clock report, fast, extracted
     - insertion 1.772 ns, skew 0.530 ns: met
   * - Unit bands (P13)
     - distance converters 69.8 %, queue banks 74.3 %, window sequencer
       66.7 % of their registers in their band: missed; the other nine
       units pass
   * - Scan shift, final netlist
     - pass, 8 chains, 1,242 shifts; the cut chain fails as it must
   * - Four-state reset simulation
     - pass; the RTL without the reset of ``cfg_ack`` fails as it must

The hand-off views of F7 were built by ``make handoff`` and read back by
``make handoff-check`` (run H2). Every view passed, and the timing read-back
of the written SDC gave setup -0.48 ns and hold +0.07 ns in func. The
truncated abstract and the Liberty view with an open group both failed, as
they must.

Power on F7, from ``make power-report`` (excerpt in ``runs/power_f7.txt``):

.. list-table:: Standard-cell power at typical, run F7
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Clock network (mW)
     - Ratio
   * - workload
     - 25.362
     - 10.821
     - 100 %
   * - quarter
     - 7.609
     - 2.985
     - 30.0 %
   * - idle
     - 2.833
     - 0.919
     - 11.2 %

SO5 was the whole ``signoff run signoff/tsf.toml -D flow=build/tsf3
--record`` on F7, in 73 minutes; it wrote ``runs/signoff.csv``. It passed 26
checks, among them bench, coverage (99.66 % of lines, 98.25 % of branches),
mutants (27 of 30, 14 of 20), gate-level runs, equivalence, crossings,
DRC of the main rules, LVS, antennas, routing, power (26.67 mW) and IR
drop (0.225 % on VDD). Hold is met at every corner in both modes. Open:

.. code-block:: text

   SIGNOFF OPEN tsf (not signed off): 26 passed; open: slack, clocks, electrical
   fail setup/func/slow_1p08V_125C: -0.50319 ns, seg_ready to seg_data[50]_reg/D;
     43 of 14433 endpoints miss
   fail slew/func/typ_1p20V_25C: 369.21 ps (at most 150), closed_two[3]_reg/CLK
   fail fanout/func/slow_1p08V_125C: 12 pins over; worst clk_trunk28588/X 19

The worst setup path enters at ``seg_ready`` and passes a 1.05 ns
``sg13g2_dlygate4sd3_1`` that the ECO's hold repair put behind the port,
whose minimum input delay is 0. The next pass should keep hold repair off
port paths that sign-off already meets, and build the reset release as a
buffered tree. The mutant figures of SO5 are those of the bench of commit
4c87c40; the bench of this commit catches 17 of 20 in control logic (M3).
The kit's extra DRC rules were not run on F7.
