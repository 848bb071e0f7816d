.. ==========================================================================
.. r22_ci_time.rst
.. Testbench build time and the length of CI
.. ==========================================================================

R22: CI time
============

CI ran far longer than its aim of 25 minutes. Each part of
``make function-check`` was timed as a sign-off run of its own, all three
at once on four cores, on the bench of commit 6294980:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1521 s
   PASS  coverage     3 of 3 items passed, 2430 s
   PASS  mutants      2 of 2 items passed, 1767 s

Each of the three builds the bench with Verilator, and almost all of each
part was spent compiling one C++ file. Verilator ran for 13 s and wrote
100 MB of C++, of which one function held 1.13 million lines: the main
process of the bench as a single coroutine. The twelve runs took under a
second, and the mutant proofs most of three minutes.

Cause and fix
-------------

Verilator copies every task and function of a module into each place that
calls it, and unrolls their loops over the 64 wires in every copy. The main
process called ``cfg_transfer`` in 167 places and ``make_occupancy`` in 55,
each copy with its own unrolled loops. Class methods are never copied, so
the tasks and functions of the sequences are now methods of one class,
``bench_sequences``, declared inside the bench module. They still read and
drive the module's signals and state directly, and the monitors, drivers
and checks of the ``always`` blocks are unchanged. Verilator now writes
7 MB of C++ in small functions.

The sequences now wait in class methods, which changes the order in which
Verilator resumes them and the link driver at one clock edge. Both take
numbers from one generator, so the runs draw other stimulus than before,
although the code of every task is unchanged. Every run still passes, the
figures are unchanged, and every mutant keeps its verdict.

Results
-------

The times before and after are listed below. Before, the three parts ran
at once, each building its bench on one core. After, each part ran alone.

.. list-table:: Sign-off parts of CI before and after
   :header-rows: 1

   * - Part
     - Before
     - After
   * - Bench build (C++ compile)
     - 25 min 6 s
     - 14 s
   * - ``--only lock,design,bench``
     - 25 min 22 s
     - 20 s
   * - ``--only coverage``
     - 40 min 31 s
     - 21 s
   * - ``--only mutants``
     - 29 min 28 s
     - 2 min 51 s
   * - ``make function-check``, all groups in one run
     - not run alone
     - 3 min 33 s

``make function-check`` runs the three groups at once, as they ran here,
so before the change it took about as long as coverage, about 40 minutes.

The flow part of CI does not depend on the bench. ``make ci-flow`` took
20 min 52 s, of which placement took 19 min 5 s with 9 min 8 s of global
routing:

.. code-block:: text

   synth            41 s
   floorplan         4 s
   pdn               1 s
   place          1145 s
   check-floorplan  10 s
   early            51 s

The whole of CI after the change, ``.ci/run`` with ``BUILD_DIR`` set to a
new folder, took 19 min 14 s and passed. The sign-off groups took 3 min
19 s of it, synthesis 32 s and placement most of the rest. Placement took
less time than in the run above because the machine carried less other
work.

The function figures are the same before and after:

.. list-table:: Function figures before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Latency / pair rate
     - 21 cycles / 99.98 %
     - 21 cycles / 99.98 %
   * - Coverage, lines / branches
     - 99.885 % / 98.542 %
     - 99.885 % / 98.542 %
   * - Mutants caught, all modules / control logic
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

The uncovered points and the survivors (6, 13 and 15 over all modules,
97, 104 and 106 in control logic) are the same.

Not checked
-----------

The gate-level runs of the bench were not repeated, because they need the
final netlist. Every run was on cores 11 to 14, while other work used the
rest of the machine.
