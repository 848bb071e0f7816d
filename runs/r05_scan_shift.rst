.. ==========================================================================
.. r05_scan_shift.rst
.. Scan shift simulation of the placed netlist
.. ==========================================================================

R05: scan shift through every chain
===================================

``make scan-shift`` was run on a copy of the P5 placed database. A short
OpenROAD script writes its netlist (0.6 s), and Icarus 13 simulates it with
the kit cell models and the kit SRAM model under ``FUNCTIONAL``. The design
is held in shift mode (``test_mode`` and ``scan_en`` at 1, both clocks at
40 ns, both resets inactive) for 1,198 cycles, which is the longest chain
plus 256. Each chain gets its own pseudo-random stream on ``scan_in[k]``,
and ``scan_out[k]`` must return bit ``n - L`` after every shift ``n`` from
the chain length ``L`` on. The lengths come from the flow's
``scan_chains.txt``, and their sum must equal the 6,654 registers of the
netlist. The target took 40 s, of which 30 s is simulation.

A copy of the cell models is made in the build folder with 0.1 ns on every
register output. With zero delays Icarus can let a register behind a deeper
clock path take the new value of the register before it. This database
passed with the unchanged models too, because it has no clock tree yet.

The chains are listed below with the bits compared at ``scan_out``.

======= =========== ======== ========= ============
Chain   Clock       Length   Compared  Mismatches
======= =========== ======== ========= ============
0       ``clk``     940      259       0
1       ``clk``     941      258       0
2       ``clk``     940      259       0
3       ``clk``     942      257       0
4       ``clk``     940      259       0
5       ``clk``     942      257       0
6       ``clk``     940      259       0
7       ``cfg_clk`` 69       1,130     0
======= =========== ======== ========= ============

With ``scan_en`` then at 0, ``scan_out`` read 0 on nine samples with
``test_mode`` at 1 and on nine more with it at 0.

.. code-block:: text

   SCAN SHIFT PASS  8 chains, 1198 shifts

``make scan-shift-bad`` reconnects one scan input in the middle of chain 3,
so that ``g_queue[7].u_queue_bank.u_sram.write_address[2]_reg`` takes the
scan input of ``read_select[7]_reg`` and the chain has 941 registers. The
check fails on chain 3 alone, from the first compared shift on, and the
target passes only for that failure (44 s).

.. code-block:: text

   FAIL chain 3 after 942 shifts: scan_out 1, expected 0
   chain 3  length  942  compared  257  mismatches  131
   FAIL chain 3 does not shift through 942 registers
   SCAN SHIFT FAIL  1 failures

Not checked: the netlists after the clock tree and routing, which do not
exist yet; shift timing, since the simulation has no delays beyond the
0.1 ns; the order of registers within a chain, which only the length and
the end-to-end path test; capture and fault coverage. The database is from
the second RTL landing, and the RTL has changed since.
