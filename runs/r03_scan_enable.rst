.. ==========================================================================
.. r03_scan_enable.rst
.. Scan enable and test mode in the placement constraints
.. ==========================================================================

R03: test pins during placement
===============================

Three placement runs settled how the flow treats ``scan_en`` and
``test_mode``, which both sign-off modes hold constant (0 in ``func``, 1 in
``shift``).

P1 left both pins free in the functional constraints, so that shift paths
would be timed in the flow too. The worst paths were then ones that no
sign-off mode times: ``scan_en`` to ``scan_out[k]`` through the output gate
(3.57 ns in and 3.57 ns out of a 7.142 ns period), ``scan_en`` through its
buffer tree to every ``SCE`` pin, and ``test_mode`` through the reset
bypass to every ``RESET_B``.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: scan_out[7] (output port clocked by clk)
                                    -4.14   slack (VIOLATED)

P2 kept ``scan_en`` free and cut the paths that start at it. The flow's own
check then stopped the run, because every scan enable pin became an
unconstrained endpoint:

.. code-block:: text

   Error: place.tcl, 224 constraints leave endpoints unconstrained:
   Warning: There are 6711 unconstrained endpoints.

P3 read the functional constraints exactly as sign-off does. Timing was
clean of test-pin paths, but ``repair_design`` skips constant nets, and
``scan_en`` was left driving 6,668 pins:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 6668 terminals.

The flow now places against the functional constraints as signed off, and
frees ``scan_en`` and ``test_mode`` only while ``repair_design`` buffers
their nets. After that, no net has a fanout over 8 and no test-pin path is
timed. Hold on the shift paths between registers is left to the stages
after the clock tree, which read the shift mode's constraints.

.. list-table:: Worst functional setup slack at placement
   :header-rows: 1

   * - Run
     - Test pins
     - WNS (ns)
     - TNS (ns)
     - Outcome
   * - P1
     - free
     - -4.14
     - -9,034
     - artefacts of test-pin paths
   * - P2
     - ``scan_en`` cut
     - n/a
     - n/a
     - stopped, 6,711 unconstrained endpoints
   * - P3
     - held
     - -3.12
     - -1,021
     - ``scan_en`` not buffered
   * - P4
     - held, freed for repair
     - -2.44
     - -729
     - adopted (RTL of the second landing)
