.. ==========================================================================
.. r02_row_fit.rst
.. Floorplan stop on a queue row that does not fit
.. ==========================================================================

R02: oversize queue row
=======================

The floorplan script must stop when a queue row does not fit between the
west block and the east core edge. It was run once on a copy of the script
with the west block widened from 340 to 700 um, so that the four queue
macros and their three 40 um gaps (2,931.3 um) exceed the row (2,808.8 um).

.. code-block:: text

   Error: floorplan.tcl, 118 queue row does not fit: 4 macros need 2931.3 um, the row has 2808.8 um

OpenROAD exited with status 1 and wrote no database. With the west block at
340 um the row has 3,168.8 um and the gaps come out at 119.0 um.
