.. ==========================================================================
.. r26_clean_signoff.rst
.. Sign-off of the release flow from an empty build folder
.. ==========================================================================

R26: sign-off from an empty build folder
========================================

CK5 was ``make signoff`` on a clean clone of commit 1629a8e, whose flow is
that of dba6273 (release 1.0), with an empty build folder, in a clone
beside the locked limits so that the lock check applied. CK6 ran beside
it on a clean clone of commit 05eed84, which changed placement and the
ECO's port test. Both used the default ``NUM_THREADS`` of 4 and 8 threads
for every stage after placement.

CK5
---

CK5 ran for 142 minutes and ended in ``SIGNOFF PASS``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 101 s
   PASS  slack        39 of 39 items passed, 104 s
   PASS  drc          3 of 3 items passed, 718 s
   SIGNOFF PASS tsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every database that it wrote, from placement to the final stage, is
identical byte for byte to CK3's, and its GDS differs from CK3's only in
the date fields of the library and cell headers:

.. code-block:: text

   place.odb  962e30871ef855f395257354430442ab   final.odb  d5b0fe48a6000a1c12b3fd86892e863a
   eco3.odb   3902c21f4445b972bd35049ff6243ac5   final.gds  43bf94e19bbb258d49cea06d9439cb0e (date records left out)

The record that its ``--record`` run wrote is identical to the committed
``runs/signoff.csv`` from CK3, so every figure of CK3 and of the release
run SO13 holds for CK5. ``make signoff`` exits with an error, as in CK3,
because the clock report and the unit band check miss their targets. The
power report, the scan shift and the four-state reset simulation pass.

CK6
---

CK6 held the registers of the segment port at their pins during global
placement, and the ECO's test for a buffered input passed over the
router's antenna diodes. It ran for 118 minutes and ended in
``SIGNOFF FAIL`` on setup:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 160 s
         fail setup/func/slow_1p08V_125C: -0.094651 ns (at least 0), g_queue[7].u_queue_bank.head[37]_reg/Q
              to g_queue[7].u_queue_bank.tail[33]_reg/D; 5 of 14425 endpoints miss, by 0.2961 ns in all

Its other figures were better than CK5's, as listed below.

.. list-table:: CK5 and CK6
   :header-rows: 1

   * - Figure
     - CK5 (flow of dba6273)
     - CK6 (commit 05eed84)
   * - Placement setup, estimated
     - +0.15 ns
     - +0.20 ns
   * - Port buffers added in ECO rounds 2 and 3
     - 101 and 97
     - 0 and 0
   * - Setup at slow, func, sign-off
     - +0.015 ns
     - -0.095 ns
   * - Hold, worst
     - +0.067 ns
     - +0.051 ns
   * - Clock insertion / skew at slow
     - 3.534 / 0.908 ns
     - 3.344 / 0.836 ns
   * - Merge unit in its band
     - 92.4 %
     - 97.2 %
   * - Idle / quarter power
     - 14.3 / 32.4 %
     - 12.7 / 31.2 %
   * - Units in their band
     - 8 of 12
     - 9 of 12

The failing path runs from a head pointer of queue bank 7 through its
compare logic to a tail pointer, over two long wires of four buffers
each. The flow's final timing read it at +0.141 ns. The last ECO round
had repaired to a margin of 0.30 ns on that database and could not raise
it. Commit a6402f5 returned the flow to that of dba6273, so that CK5
stands as the clean run of the landed flow.

Flow against sign-off
---------------------

Sign-off's slow and fast SPEF files carry the flow's extracted values
with a capacitance unit of 1.12 and 0.88 pF. Its wire capacitance on CK6
was 992.0 pF at slow, 885.7 pF at typical and 779.4 pF at fast, while the
flow's ECO and final stages read the nominal values at both corners. The
resistances and capacitance values of the 11,150 nets over 20 fF agree
between the two extractions. On the failing path of CK6, the flow's
timing gave the slacks below.

.. list-table:: Slack of the CK6 path at slow
   :header-rows: 1

   * - Parasitics and session
     - Slack (ns)
   * - Flow, nominal SPEF, both corners loaded
     - +0.141
   * - Flow timing, SPEF with a unit of 1.12 pF, slow corner alone
     - -0.213
   * - Flow timing, sign-off's own slow SPEF, slow corner alone
     - -0.213
   * - Sign-off
     - -0.095

Sign-off thus reads this path between the nominal and the scaled
parasitics, and the difference between sign-off and the flow's own timing
on the same SPEF was not traced. An ECO that reads the scaled copies was
written but not run, since it would repair to a view 0.12 ns worse than
sign-off's and would not mend a path that the repair already could not
raise.

Release run SO14
----------------

SO14 was ``signoff run signoff/tsf.toml --release`` on CK5's database in a
clone of commit a6402f5 beside the locked limits, with the bench cases of
R25 in the testbench. It passed every check, the record among them, in 11
minutes 28 seconds:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 189 s
   PASS  slack        39 of 39 items passed, 96 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of SO13 except the mutants (28 of 30 caught over
all modules, against 27) and the simulation time. The excerpts are in
``runs/signoff_so14.txt``.

Not checked
-----------

CK6's flow was not run a second time, and an ECO on scaled parasitics was
not run. The record ``runs/signoff.csv`` holds 17 figures, none of them
from the mutants. CK5's ``--record`` run and SO15, a ``--record`` run on
CK5's database at commit 9105111 (SIGNOFF PASS, 29 checks, 10 minutes 37
seconds), both wrote it unchanged.
