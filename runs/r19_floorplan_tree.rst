.. ==========================================================================
.. r19_floorplan_tree.rst
.. Unit bands, the crossing of row B and the split clock tree
.. ==========================================================================

R19: unit bands, crossing and clock tree
========================================

In F5 the merge unit's registers lay on both sides of queue row B. Its
output register, which carries the name of the lane inputs, sat in the
centre band, so the selection of one radius pair crossed row B inside
combinational logic, and the merge clock tree crossed the row twice.
The lanes had drifted to the west end of the centre band, 1,300 um from the
gap that the pairs leave through.

Placement regions for the three bands were tried first (P11a). The
placer treats every region as a fence, so every cell had to be given a
band. Only registers keep their unit's name in the flat netlist, so the
gates took the band of most of their neighbours. That put 573,000 um2 of
cells into a channel of 1.35 mm2 with row A inside it, and legalization
failed:

.. code-block:: text

   [ERROR GPL-0301] Utilization 284.183 % exceeds 100%.
   [ERROR DPL-0017] cannot place instance _51583_.

The changes that followed:

1. The merge unit's output registers are held just south of the middle
   gap of row B and the lanes' first registers just north of it during
   global placement (specification, section 16.1), so the crossing is
   one register-to-register path through the gap.
2. Row B stands 60 um higher (specification, section 16). In P11 the
   channel was full: it held 384,000 um2 of cells and 35 % of the merge
   unit's registers lay north of row B.
3. Only the west block is a fence, for the control units. Without it the
   live table pulled the distance converters into the west block.
4. The clock tree is split at the gap (specification, section 16.2): each
   root gate sits on the side of its registers, and a branch with
   registers on both sides drives one buffer at each mouth of the gap,
   each with a tree of its own. In C9 the far buffer was a sink of the
   near tree and its registers came out at 4.36 ns; with one buffer a
   side (C10) the registers ranged from 2.66 to 3.18 ns.
5. Leaf nets get a delay buffer only when all their registers are more
   than 0.30 ns early, which cut the leaf pads from 938 (C9) to 111 (C10).

The shares of each unit's registers in its band, from
``make check-regions``, are listed below.

.. list-table:: Registers in their band
   :header-rows: 1

   * - Unit
     - P11 (row B at 401 um, no fence)
     - P12 (row B at 461 um, west fence)
   * - Link ingress
     - 76.2 %
     - 100.0 %
   * - Distance converters
     - 8.5 %
     - 83.1 %
   * - Queue banks
     - 71.5 %
     - 73.5 %
   * - Merge unit
     - 64.8 %
     - 98.0 %
   * - Tangent lanes, vote crossbar, candidates
     - 100 %
     - 100 %
   * - Vote banks
     - 79.8 %
     - 100.0 %
   * - Window sequencer
     - 72.7 %
     - 72.7 %
   * - Control
     - 60.5 %
     - 100.0 %

Three units stay below the bar of 95 %. The queue banks' head, tail and
window-end pointers (330 registers) lie north of row B, where the window
sequencer and the merge unit's requests pull them. The distance
converters' names include the live table, which the control registers
load. Six of the window sequencer's registers lie south of row B beside
the root gates of the channel. The check runs outside CI and the item
stands in ``signoff/pending``.

Clock tree of the refrozen RTL
------------------------------

The RTL of commit 4c87c40 put the links, the sequencer events, the control
registers and the counters behind gates of their own below the root. On
the tree script above (C13) the registers came out between 1.22 and
4.25 ns at slow, and the target of the balancing, the latency that 98 %
of the registers reach, rose to 4.06 ns. The latest register was a
window-end pointer of queue bank 2:

.. code-block:: text

   1.11 ^ u_gate_queue.u_gate/GCLK (sg13g2_slgcp_1)
   2.76 ^ _59201_/GCLK (sg13g2_slgcp_1)
   2.98 ^ clkbuf_0__28399_/X (sg13g2_buf_8)
   ...  five more levels
   4.25 ^ clkbuf_leaf_48__28399_/X (sg13g2_buf_8)

Synthesis gives one leaf gate to each enable, and one enable serves the
window-end pointers of all eight queue banks, so that gate drove a tree of
six levels across the strip. Moving the RTL's lower gates to the root
alone (C14) changed nothing (4.30 ns). Cloning each leaf gate whose
registers span more than a set stretch of the strip did:

.. list-table:: Leaf gate clones, slow corner, fitted wire model
   :header-rows: 1

   * - Run
     - Clone stretch
     - Clones
     - Registers (ns)
     - Balancing target (ns)
     - Setup after repair (ns)
   * - C13
     - none
     - 0
     - 1.22 to 4.25
     - 4.06
     - -0.61
   * - C15
     - 400 um
     - 36
     - 1.29 to 3.55
     - 3.22
     - -0.67
   * - C16
     - 250 um
     - 63
     - 1.29 to 3.33
     - 3.25
     - -0.39

C16 went on. The global route stage also splits the seven clock nets that
the tree builder left with more than 8 loads, and frees the test pins while
it repairs slew, because the scan enable net reached the root gates'
enable registers, which the tree stage had moved, with a 3.0 ns slew
(SO4). G9 had failed on antenna diodes that the repair put inside the west
block's fence; the fence is now removed once placement is done.

SO4 was a partial sign-off run (parasitics, slack, clocks, electrical and
corners) on F6, the final stage of the rehearsal P12 to E2 on the RTL of
the first freeze. Its setup at slow read -0.41 ns where the flow's own
extraction of the same database read -0.14 ns, so the ECO now repairs to a
setup margin of 0.30 ns.
