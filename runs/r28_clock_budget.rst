.. ==========================================================================
.. r28_clock_budget.rst
.. Clock delay budget from release 1.0 and the cell library
.. ==========================================================================

R28: clock delay budget
=======================

Release 1.0 (CK5) met every sign-off check but missed the clock targets at
the slow corner: insertion 3.534 ns and skew 0.908 ns on the flow's own
extraction, against 3.0 ns and 0.6 ns. On sign-off's slow parasitics,
which scale the extracted capacitance by 1.12, the latest register sat at
3.657 ns. The clock paths of the latest and the earliest register of CK5
were traced driver by driver on its final database and sign-off's slow
SPEF, with the wire of each net summed by layer from the routed database.

Latest register of CK5
----------------------

The latest register is ``g_queue[3].u_queue_bank.window_end[1]_reg``. Its
path is split into the segments below, each ending at the output of its
last cell.

.. list-table:: Latest clock path of CK5 at slow (sign-off SPEF)
   :header-rows: 1

   * - Segment
     - Cells
     - Delay (ns)
     - Arrival (ns)
     - Wire (um)
   * - Trunk, pin to root
     - 3 x ``buf_16``
     - 0.661
     - 0.661
     - 2,310 on Metal5, 205 on Metal4
   * - Root fanout group
     - ``buf_16``
     - 0.146
     - 0.807
     - 63, Metal2 to Metal5
   * - Root gate and its buffer
     - ``slgcp_1``, ``buf_16``
     - 0.397
     - 1.204
     - 174, Metal4
   * - Split at the gap
     - ``buf_16``
     - 0.137
     - 1.341
     - 307, Metal4 and Metal5
   * - Tree builder's path to the leaf gate
     - 7 buffers (``buf_8``, ``buf_16``)
     - 1.386
     - 2.727
     - 3,252 on Metal5, 549 on Metal4, 149 on Metal3
   * - Leaf gate clone
     - ``slgcp_1``
     - 0.218
     - 2.945
     - 6
   * - Leaf tree
     - 4 buffers
     - 0.712
     - 3.657
     - 786 on TopMetal1, 1,289 on Metal2 to Metal4

The path crosses 1.4 mm along the strip from the root to the leaf gate in
seven buffers, at about 1 ns per mm. The tree builder's H-tree wandered
(3.95 mm of wire for 1.4 mm of distance), and the load repair added four of
the seven buffers (groups and repeaters) on its nets.

Earliest register of CK5
------------------------

The earliest register is ``seg_data[26]_reg`` at 2.715 ns, behind the
output region's gate. It shares the trunk and root (1.044 ns at the gate),
then passes four delay buffers at the branch root (0.442 ns, three
``buf_8`` and one ``buf_16``), four tree buffers and one leaf delay buffer.
Most early registers are balanced in this way: CK5 carried about 200
branch and 914 leaf delay buffers, and the tree's spread grew from
0.43 ns on the placement estimate to 0.91 ns extracted, because the pads
were sized on an estimate that priced the long clock wires about 0.5 ns
slow (run T5).

Repeated line and fanout level
------------------------------

``flow/scripts/clock_line.tcl`` times chains of repeated buffers on
distributed wire in OpenSTA at each corner, with sign-off's Liberty and
capacitance scale. The wire's R and C come from the kit's extraction
rules for a straight wire with neighbours at minimum spacing and the
layer below crossing on every second track (``m5_kit``), from the flow's
fitted wire model (``m5_fit``), and for a rule of double width and double
spacing as OpenRCX extracts it (``m5_wide_rcx``: OpenRCX keeps the
minimum-width resistance). TopMetal1 carries the power straps at a 120 um
pitch, so it serves only vertical runs. The figures below are for
``sg13g2_buf_16`` at slow, rising edge, in ns per mm, with the slew at the
next buffer's input.

.. list-table:: Repeated Metal5 line at slow, ``sg13g2_buf_16``
   :header-rows: 1

   * - Spacing (um)
     - ``m5_kit``
     - ``m5_fit``
     - ``m5_wide_rcx``
   * - 500
     - 0.392 (104 ps)
     - 0.344 (82 ps)
     - 0.324 (76 ps)
   * - 750
     - 0.338 (160 ps)
     - 0.299 (131 ps)
     - 0.269 (111 ps)
   * - 1,000
     - 0.317 (228 ps)
     - 0.287 (196 ps)
     - 0.245 (154 ps)
   * - 1,250
     - 0.305 (293 ps)
     - 0.288 (277 ps)
     - 0.235 (205 ps)

A default-rule line therefore crosses the 1.9 mm from the root to the
far end of the strip in about 0.6 ns with repeaters 1 mm apart, and the
wide rule would save about 0.14 ns of it. The wide rule was not used,
because the flow has no non-default rule in place and the gain is small
beside the stage count. Other figures at slow, from the same timing
setup with a star of 480 um of Metal2 and Metal3 wire for eight loads:

.. list-table:: Local stages at slow
   :header-rows: 1

   * - Stage
     - Delay (ns)
     - Slew at the loads (ns)
   * - ``buf_16`` to 8 ``buf_8``
     - 0.199
     - 0.081
   * - ``buf_8`` to 8 flip-flop clock pins
     - 0.218
     - 0.104
   * - ``slgcp_1`` to one ``buf_16`` beside it
     - 0.255
     - 0.135
   * - ``slgcp_1`` to 8 flip-flop clock pins
     - 0.651
     - 0.689
   * - ``slgcp_1`` and a ``buf_8`` beside it to 8 flip-flops
     - 0.400
     - 0.102

``sg13g2_slgcp_1`` switches only 37 fF within 0.25 ns, so a leaf gate must
drive its registers through a buffer beside it.

Budget
------

From these figures the budget below was set and written into the
specification (section 16.2). It keeps the trunk, the root gates and the
split at row B, and replaces the tree builder's path to the leaf gate
with a distribution of fixed geometry: part buffers at the mouth, two
nodes 1,000 um out, a line to a tap at the centre of each 250 um stretch,
and one level of groups.

.. list-table:: Clock delay budget at slow
   :header-rows: 1

   * - Segment
     - Cells
     - Budget (ns)
   * - Trunk, pin to root (2.0 mm)
     - 3 x ``buf_16``
     - 0.60
   * - Root fanout group
     - ``buf_16``
     - 0.15
   * - Root gate and its buffer
     - ``slgcp_1``, ``buf_16``
     - 0.45
   * - Part buffer and line to the node (1.0 mm)
     - ``buf_16``
     - 0.15
   * - Node and line to the tap (up to 0.9 mm)
     - ``buf_16``
     - 0.35
   * - Tap
     - ``buf_16``
     - 0.35
   * - Tap group
     - ``buf_16``
     - 0.20
   * - Leaf gate and its buffer
     - ``slgcp_1``, ``buf_8``
     - 0.45
   * - Insertion
     -
     - 2.70

The budget for skew is 0.5 ns. Both leave margin under the
specification's 3.0 ns and 0.6 ns. The figures of the tree built to it
are in R29.
