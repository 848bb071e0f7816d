.. ==========================================================================
.. r01_synthesis.rst
.. First synthesis of the full design
.. ==========================================================================

R01: first synthesis
====================

The full RTL (``WIRES`` = 64) was synthesized with ``make synth`` to the
slow-corner cells, with leaf clock gates added by Yosys and a delay-oriented
ABC script at 7,142 ps. The script prints the count by kind:

.. code-block:: text

   cells, all                  38317
   logic cells                 38272
     of which registers         6654
     of which clock gates         53
   buffers                        31
   ties                            2
   macros                         12

Of the 53 clock gates, 6 are the root gates of the RTL and 47 are leaf gates
that synthesis added (groups of at least 3 registers with one enable). Cell
area is 0.597 mm2 before scan, of which 0.326 mm2 is registers.

The logic count is 24 % above the planned 31,000 instances, and within the
specification's ceiling of 62,000. The size of one step of 8 wires was
measured with a plain area-oriented mapping (Yosys ``synth``, default
``abc`` and ``dfflibmap`` to the slow cells, no clock gates), once at each
size:

.. list-table:: Cell count against ``WIRES``, area-oriented mapping
   :header-rows: 1

   * - ``WIRES``
     - Cells
   * - 64
     - 31,106
   * - 56
     - 29,027

One step is therefore about 2,080 cells. The area-oriented count at 64 wires
lies 106 cells from the planned 31,000, well within one step, so ``WIRES``
stays at 64. The delay-oriented mapping of the flow adds about 7,200 cells
(mostly faster adders and duplicated logic) at the same ``WIRES``. Note that
the RTL's wire-to-bank mapping is written for 16 wires a layer, so the
56-wire netlist served only for the count.

After the floorplan, tie cells are split to one per load (2,471 low and
2,978 high, since every kit register has a reset pin and registers without
a reset tie it high), and scan replacement turns every register into
``sg13g2_sdfrbpq_1``. Cell area before placement repair is then 0.73 mm2,
against the planning estimate of 0.60 mm2 after scan.

Not checked here: equivalence with the RTL and gate-level simulation, which
belong to sign-off.
