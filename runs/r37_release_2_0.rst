.. ==========================================================================
.. r37_release_2_0.rst
.. Release 2.0: link data isolation and spare cells, trials N1 and N2, CK17
.. ==========================================================================

R37: release 2.0, trials N1 and N2 and the clean run CK17
=========================================================

The changes
-----------

Release 2.0 is a new implementation of the RTL that holds release 1.2's
timeout start and the link data isolation of R36 (specification,
sections 14 and 18.2). Placement holds each of the 108 isolation cells at
the channel's south edge at the x of its pin, builds each link's valid
tree to its 27 cells ahead of global placement, and adds the spare cells
after global placement (specification, section 16.3). The flow is
otherwise release 1.1's.

Trial N1
--------

N1 placed commit a9dbc30 (isolation, no spares). Setup read +0.08 ns at
placement. Link 3's valid pin reached its isolation cells through four
buffers that the fanout repair had strung in a chain, and set the cells'
output time::

    link3_valid (in)                               3.68
    fanout10442/X (sg13g2_buf_16)                  3.82
    place28104/X (sg13g2_buf_16)                   3.94
    place28103/X (sg13g2_buf_16)                   4.07
    place28102/X (sg13g2_buf_8)                    4.20
    g_link[3].u_isolate.g_bit[31].g_read.u_isolate/X (sg13g2_and2_2)   4.44
    ...
    g_link[3].u_distance.fraction[5]_reg/D         6.46    slack 0.12

The tree stage then stopped in its last placement check::

    [WARNING DPL-0004] Placed in rows check failed (1).
     clk_group31543
    [ERROR DPL-0033] detailed placement checks failed.

The distribution's group buffers are FIRM from the tap stage on, and the
setup repair after the tree had resized this one where it stood. The
legalizer does not move a FIRM cell, so the wider buffer stayed on a site
outside the rows.

Fixes: the placement script builds each valid tree itself, a buffer at
the middle of the row and one for each group of seven cells, before
global placement (whose timing-driven repair had made the chain), and
holds it with the cells. The tree stage releases its FIRM clock buffers
to the last legalization, which moves only cells that are not legal.

Trial N2
--------

N2 ran placement, the tree and the power estimate with both fixes. Setup
read +0.14 ns at placement, with the valid tree in two levels. The tree
built, but its leaf target was 0.2 ns later than CK14's::

    N2    Leaf balancing: 6904 registers from 1.705 to 3.103 ns, target 3.057 ns
    CK14  Leaf balancing: 6899 registers from 1.740 to 2.909 ns, target 2.853 ns

Both latest registers are heads of queue bank 1. In N2 the queue gate's
buffer stood at y 608.6 um, north of row B, and drove the queue's part
buffers south of it at y 453.6 um, a detour of about 300 um. The gate had
been placed south of row B, as most of its registers lie there, and
legalization had moved it 21 um up into the gap, past the strip's
centreline. The buffer's side was taken from the gate's legalized y. With
the target 0.2 ns later every other region needed more leaf pads: 658 in
the merge region against CK14's 305, and 259 in the vote region against
154.

The power estimate of the tree database (``make power-estimate``) is
listed below against release 1.2's routed figures (PB1).

.. list-table:: Power estimate of N2 (mW, typical corner)
   :header-rows: 1

   * - Run
     - Idle
     - Quarter
     - Full
   * - Release 1.2 (PB1, routed)
     - 3.863
     - 9.078
     - 28.652
   * - N2 (tree database, estimate)
     - 2.402
     - 8.019
     - 29.263

The isolation took the logic of the idle run from 1.487 to 0.067 mW, as
R36 estimated, but the extra pads added about 1.7 mW to the merge and
vote regions at full load, over the 28.65 mW target. Fix: the root gate's
buffer goes on the side of row B chosen for the gate, not the side of its
legalized place (specification, section 16.2).

Not checked
-----------

N1 and N2 were not routed. Their power figures rest on the placement's
wire estimate and are estimates.
