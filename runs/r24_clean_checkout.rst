.. ==========================================================================
.. r24_clean_checkout.rst
.. Sign-off from a clean checkout, and the release run
.. ==========================================================================

R24: sign-off from a clean checkout
===================================

F11 was built stage by stage in one build folder, so ``make signoff`` had
never been run on a clean checkout. Each run below was ``make signoff`` in
a fresh clone with an empty build folder and the default ``NUM_THREADS``
of 4 (8 for every stage after placement). Two of them ran side by side on
the 15 cores, so their times are longer than a run alone.

Placement did not repeat
------------------------

CK1, the clean checkout of commit 619bc3d, ran for 153 minutes and ended
in ``SIGNOFF FAIL``. Its placement already differed from P14, which the
same scripts had made from the same floorplan, whose database was
identical byte for byte:

.. code-block:: text

   P14   West block: 2136 cells fenced west of x 310.0 um   HPWL 4,097,568 um   setup +0.05 ns
   CK1   West block: 2138 cells fenced west of x 310.0 um   HPWL 3,903,990 um   setup +0.15 ns

The placement script labels every cell with the band that most of its
neighbours are in, and took the votes from a Tcl array whose keys held
the cells' object handles. An array's order follows the hash of its keys,
and the handles change from run to run, so ties between two bands went
either way. Two runs of the labelling alone on the CK1 floorplan fenced
2,114 and 2,113 cells.

The votes are now a dict, which keeps the order of insertion, and a tie
with the west block goes to the other band (commit 28f9f45). Two runs of
the labelling then fenced the same 1,809 cells in the same order, and two
whole placements of CK2's floorplan, one in the clean build and one in a
scratch folder, wrote identical databases.

CK1 at sign-off
---------------

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 7 pins over; worst wire30958/X 339.5 fF (at most 300)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.09546 ns (at least 0), g_queue[6].u_queue_bank.head[47]_reg/Q
              to g_queue[6].u_queue_bank.tail[47]_reg/D; 8 of 14428 endpoints miss, by 0.3295 ns in all

Five of the seven pins drive bits of the segment word. Their registers
were placed at x = 530 to 580 um, next to the control block that reads
them, while the segment port's pins lie at x = 1,951 to 2,080 um on the
north edge, above the gap of the vote row. The port nets then ran 1.1 mm
over the vote banks, where no buffer can be placed. CK2 placed five bits
and ``seg_valid`` there too, but its repair found room for buffers, and
P14 had placed none of them west of x = 1,121 um. The setup miss is on a
path that the flow read with slack to spare, 0.22 ns better than
sign-off, as on F11.

CK2 and CK3
-----------

CK2, the clean checkout of commit 28f9f45, ran for 146 minutes. Sign-off
passed setup (+0.015 ns) and hold (+0.067 ns) and failed on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire32402/X 304.7 fF (at most 300)

``wire32402`` drives a 1.2 mm net in the channel below queue row B. The
ECO's ``repair_design`` reported it in every round as a capacitance
violation and left it, because it read 0.276 pF against its margin of
0.27 pF. The last ECO round now splits any such net with one buffer
halfway between the driver and the centre of its loads, ahead of the
setup and hold repair (commit dba6273):

.. code-block:: text

   Net net32399: 0.276 pF on sg13g2_buf_16, split at 1652.6 250.4 um
   Nets split for capacitance: 1

CK3 is CK2's clone and build folder after that commit was pulled:
``make signoff`` reran, by its content stamps, the last ECO round, the
final stage, the views, the project's scripts and the sign-off run. The
stages up to the third ECO round are CK2's, built from the same scripts,
which dba6273 leaves unchanged.

CK3 ran for 29 minutes and ended in ``SIGNOFF PASS`` with 28 checks
passed. The flow's own timing after the last round read +0.15 ns setup,
0.04 ns less than CK2's, and sign-off gave the same +0.015 ns and
+0.067 ns as CK2 on other paths. No pin is over a design rule at any
corner:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   SIGNOFF PASS tsf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` itself exits with an error in CK1, CK2 and CK3, because
the clock report and the unit band check miss their targets (rows
``clock_tree`` and ``unit_regions`` of ``signoff/pending``).

.. list-table:: Clean-checkout runs
   :header-rows: 1

   * - Figure
     - F11 (stage by stage)
     - CK1 (619bc3d)
     - CK2 (28f9f45)
     - CK3 (dba6273)
   * - Placement setup (estimate)
     - +0.05 ns
     - +0.15 ns
     - +0.15 ns
     - as CK2
   * - Global route setup (estimate)
     - -0.05 ns
     - -0.15 ns
     - -0.32 ns
     - as CK2
   * - Flow setup / hold after the ECO
     - +0.24 / +0.08 ns
     - +0.13 / +0.08 ns
     - +0.19 / +0.07 ns
     - +0.15 / +0.07 ns
   * - Sign-off setup / hold
     - +0.037 / +0.018 ns
     - -0.095 / +0.041 ns
     - +0.015 / +0.067 ns
     - +0.015 / +0.067 ns
   * - Capacitance over 300 fF
     - none
     - 7 pins, up to 339.5 fF
     - 1 pin, 304.7 fF
     - none
   * - Clock insertion / skew at slow
     - 3.532 / 0.926 ns
     - 3.329 / 0.884 ns
     - 3.534 / 0.908 ns
     - 3.534 / 0.908 ns
   * - Idle / quarter power
     - 14.7 / 32.8 %
     - 14.0 / 32.2 %
     - 14.3 / 32.4 %
     - 14.3 / 32.4 %
   * - Units in their band
     - 8 of 12
     - 9 of 12
     - 8 of 12
     - as CK2
   * - Scan shift, four-state reset
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass
   * - Verdict
     - SIGNOFF PASS (SO10)
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF PASS

The release run
---------------

Each release run was ``signoff run signoff/tsf.toml --release``, with its
own output folder. A run outside the project's folder finds no locked
limits to compare, so the release runs on CK3 were made in a clone of the
commit beside the project's folder, with its build folder linked to
CK2's.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Database and commit
     - Time
     - Verdict
   * - SO11
     - F11, commit 619bc3d, in the project's folder
     - 12 min 36 s
     - ``SIGNOFF PASS``, 30 checks passed
   * - SO12
     - CK3, commit dba6273
     - 11 min 57 s
     - ``SIGNOFF FAIL``, 29 passed, ``record`` failed
   * - SO13
     - CK3, commit a3c95e4
     - 12 min 50 s
     - ``SIGNOFF PASS``, 30 checks passed

SO12 compared CK3's figures with the record of commit dba6273, which was
still F11's, and failed on the power:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
         fail power_mw: 29.433, recorded as 27.614 (within 0.552)

CK3's own ``--record`` run had written its figures to ``runs/signoff.csv``
in the clone. That file was committed (a3c95e4), and SO13 ran on the same
database with nothing else changed. The excerpt of SO13 is in
``runs/signoff_so13.txt``.

Hand-off and extra rules
------------------------

``make handoff handoff-check handoff-check-bad`` in CK3's folder (run H5,
5 minutes 34 seconds) built every view of the manifest, read each back
and failed both damaged views as it must. The timing read-back gave
+0.15 ns setup and +0.07 ns hold in func, as the flow gave. The manifest
marks the commit as dirty because the clone's ``runs/signoff.csv`` and
pictures had been rewritten by the runs, not by hand.

Run DX3 was ``signoff run signoff/tsf_extra_drc.toml --only drc -j 3 -D
flow=build/ck3-drc`` on a copy of CK3's final database and GDS, outside CI
and beside the other runs. It ran the kit's 862 extra rules in 98 minutes
and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5881 s

Repeatability
-------------

CK4 was ``make signoff`` on a clean clone of commit a3c95e4, whose flow is
that of dba6273, with an empty build folder. It was stopped after 101
minutes, in the third ECO round, to leave time for the records. Every
database that it wrote was identical, byte for byte, to CK2's:

.. code-block:: text

   place.odb  962e30871ef855f395257354430442ab   (CK2 and a scratch placement too)
   cts.odb    e93f1968c7fc43906723cf604647c7a6
   grt.odb    9e51b019a9cd8749738f403fe202f13a
   route.odb  655f2a0115902e5a94877851173e6b01
   eco1.odb   18c4bb7f3b825d3ab0d880d7b7ee1fef
   eco2.odb   3dd5ad4d31f36fe05fc03d8dc2655266

The MD5 sums are of the databases in both build folders. The flow of
dba6273 thus repeats CK2 through the second ECO round on a fixed thread
count. The third round was not compared.

Not checked
-----------

CK4 did not reach the last ECO round, the final stage or sign-off, so
``make signoff`` of dba6273 from an empty build folder has not completed.
CK3 is not such a run: its last stages ran in CK2's build folder. The lock
check is not applicable in a clone outside the project's own folder, so
the clean-checkout runs did not compare it; the release runs did.
