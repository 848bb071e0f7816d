.. ==========================================================================
.. r23_sequence_pins.rst
.. Control port inputs missed on the netlist after the class change
.. ==========================================================================

R23: control port inputs written from class methods
===================================================

After the sequences became methods of ``bench_sequences`` (R22), the power
report failed at once on the final netlist of F10, while the RTL runs and
sign-off's gate-level runs of the same bench passed:

.. code-block:: text

   ERROR cycle 436: link0_ready low for 32 cycles in an open window
   ERROR cycle 436: link1_ready low for 32 cycles in an open window
   FAIL workload bench run on the netlist (exit status 0)

Cause
-----

The run bit never rose. A trace of the control port showed every write
reaching the core one transfer late. The threshold write left
``core_address`` at 0, the commit write then carried the threshold's
address and data, and the write of RUN carried the commit's. Each held
field is a scan register whose multiplexer output changed only with that
register's gated clock, after the register had already taken the old
value:

.. code-block:: text

   1960.5 ns  core_address[1]_reg.D           1
   2019.5 ns  core_address[1]_reg.CLK         1   (Q stays 0)
   2019.5 ns  core_address[1]_reg.int_fwire_d 1
   2339.5 ns  core_address[1]_reg.Q           1   (D has been 0 since 2280.5 ns)

Verilator schedules combinational logic after the processes that write its
inputs, and it does not count a class method as a writer of the module
variables that it assigns. The two resets and the four control port inputs
were written only from the sequences, so the generated model listed no
trigger for them, and logic behind them ran only when something else woke
its region. The kit's scan multiplexer is a primitive, which the power
script keeps as logic of its own. Buffers and plain assignments are folded
into the register's update and were not affected. A module with a
primitive multiplexer ahead of a flip-flop showed the same fault when a
class task wrote its input, and passed when the initial block wrote it.
The old bench passed because module tasks are copied into their callers,
which made the main process the writer.

The same fault also moved the RTL runs. R22 put the new stimulus down to
the order in which the sequences and the link driver draw numbers, but the
class bench started the workload's steady window at 5,407 ns instead of
the 5,086 ns of the power report of F7.

Fix
---

The resets and the control port inputs now sit in an interface,
``sequence_pins``, which the sequences write through a virtual handle.
Verilator gives each member written that way a trigger of its own, and the
generated model lists them (``virtual interface member:
sequence_pins.__PVT__cfg_req``). The class, the draw of numbers and every
check are unchanged.

Results
-------

Each run was pinned to cores 12 to 14. The power report ran as
``tests/power/run_power.sh`` on the final netlist and SPEF of F10.

.. list-table:: Runs before and after the fix
   :header-rows: 1

   * - Run
     - Class bench (R22)
     - With ``sequence_pins``
   * - Power report on F10, workload run
     - fails at cycle 436
     - passes
   * - Steady window of the workload run on RTL (ns)
     - 5,407 to 93,168
     - 5,086 to 92,847, as in F7
   * - Steady window of the quarter and idle runs on RTL (ns)
     - 2,993 to 90,754
     - 2,829 to 90,590, as in F7
   * - ``--only lock,design,bench``
     - 12 of 12 runs pass
     - 12 of 12 runs pass, latency 21 cycles, pair rate 99.98 %
   * - ``--only coverage``, lines / branches
     - 99.885 % / 98.542 %
     - 99.885 % / 98.542 %
   * - ``--only mutants``, all modules / control logic
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20, same survivors

The power report of F10 now gives:

.. code-block:: text

   workload   5086-92847   27.767 mW total   26.336 mW of standard cells
   quarter    2829-90590    8.662 mW total    8.637 mW of standard cells
   idle       2829-90590    3.874 mW total    3.872 mW of standard cells
   PASS idle standard-cell power 14.7 % of full load (limit 15 %)
   PASS quarter-occupancy standard-cell power 32.8 % of full load (limit 40 %)
   PASS every SRAM enable low on at least 100.00 % of 12288 cycles

Idle power rose from 11.2 % of full load in F7 to 14.7 % in F10, which
leaves 0.3 points of margin. That comes from the netlist, not from the
bench, and was not looked into here.

Not checked
-----------

Sign-off's gate-level runs were not repeated with the new bench. The bench
of commit 6294980 was not rebuilt, since it takes about 25 minutes to
compile, so the comparison with it rests on the steady windows recorded
for F7.
