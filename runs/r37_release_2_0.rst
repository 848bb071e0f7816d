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

CK17 and CK18
-------------

CK17 ran ``make signoff`` on a clean clone of commit 5a51bab (the mouth
fix) with an empty build folder. The tree's leaf target came back to
2.857 ns, and the power estimate of its tree database read 27.42 mW of
standard cells at full load. Sign-off gave **SIGNOFF PASS** with 29
checks. Two of the project's scripts failed besides the unit bands:

* The power report stopped in its annotation count. The spare cells'
  outputs are open, and the timer returns a null net for them, which the
  script took for a net. Fixed in the script (commit 8804f61).
* The clock report read a skew of 0.624 ns at slow against 0.6 ns::

      Clock clk at slow: insertion 2.821 ns (limit 3.0), skew 0.624 ns (limit 0.6) over 6942 registers, MISSED

  The latest register was a row B crossing register behind
  ``clk_skew2``, the useful-skew buffer of the last ECO round, whose
  setup had stood at +0.259 ns. The buffer took it to 2.821 ns, 0.05 ns
  past the latest unskewed register (2.768 ns). The round now skews a
  register only while its arrival plus the buffer's delay (0.17 ns)
  stays within the latest arrival (commit 3355928). It then skewed two
  registers at 2.36 ns and left this one.

CK18, a clean run of 8804f61, was stopped by hand in its ECO rounds once
the skew was found, since its database would have been CK17's.

CK17b and CK19
--------------

CK17b ran ``make signoff`` of commit 3355928 in a copy of CK17's build
folder: make kept every stage to the third ECO round by its content
stamps and redid the last round, the final stage, the scripts and the
sign-off. CK19 ran the same commit on a clean clone with an empty build
folder.

.. list-table:: Release 2.0 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (CK16, SO18)
     - CK17
     - CK17b
   * - Setup at slow, func
     - +0.235 ns
     - +0.302 ns
     - +0.273 ns
   * - Hold at fast
     - +0.0504 ns
     - +0.082 ns
     - +0.081 ns
   * - Clock at slow, insertion / skew
     - 2.704 / 0.457 ns
     - 2.821 / 0.624 ns
     - 2.768 / 0.572 ns
   * - Standard cells, idle / quarter / full
     - 3.863 / 9.078 / 28.652 mW
     - not measured (script fault)
     - 2.257 / 7.500 / 27.151 mW
   * - Idle and quarter ratios
     - 13.5 % / 31.7 %
     -
     - 8.3 % / 27.6 %
   * - Cell area
     - 988,139 um2
     - 997,136 um2
     - 997,129 um2
   * - Static drop (VSS)
     - 0.278 %
     -
     - 0.219 %
   * - Sign-off
     - PASS, 30 checks
     - PASS, 29 checks
     - PASS, 29 checks

The breakdown of CK17b (``make power-breakdown``) shows where the saving
came from: the logic of the idle run fell from 1.487 to 0.236 mW, and the
ungated branch from 2.077 to 1.729 mW, because the skid and converter
registers no longer see their D pins change behind shut gates. The link
port buffers and repeaters that remain (0.223 mW idle) are the port
buffers and the isolation enables, which follow the pins.

CK19, ``make signoff`` of commit 3355928 on a clean clone with an empty
build folder, took 120 minutes and gave **SIGNOFF PASS** with 29 checks;
the project's scripts passed but the unit bands, and its record equals
CK17b's. Its final database and DEF equal CK17b's byte for byte,
``strmcmp`` finds the two GDS equal, and every sign-off figure but the
simulator's run time is the same, so the columns of CK17b above are
CK19's. Its tree database equals CK17's and CK18's as well.

DX6 ran the kit's extra DRC rules (``signoff/tsf_extra_drc.toml``) on
CK17b's GDS: 862 rules and no marker, in 85 minutes.

SO21 (``signoff run --release`` at commit 39fe373 on CK17b's database,
with CK17b's record) gives SIGNOFF PASS with 30 checks and the record
compared equal. H9 (``make handoff handoff-check handoff-check-bad``)
reads every view back: timing +0.37 / +0.08 ns in func and +2.16 /
+0.08 ns in shift. Its first try stopped in the timing read-back on the
spare cells' open outputs, the power report's fault, fixed the same way
(commit 39fe373).

Not checked
-----------

N1 and N2 were not routed, and their power figures rest on the
placement's wire estimate. The power figures come from a zero-delay
simulation and the kit's Liberty model of the SRAMs.
