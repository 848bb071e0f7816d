.. ==========================================================================
.. r07_clock_tree.rst
.. Clock trunk, root gates and balancing of the tree
.. ==========================================================================

R07: clock tree
===============

The clock stage was developed on a copy of the P5 placement (second RTL
landing), so its timing still carries the RTL paths of R04. The stage
builds a trunk of four ``sg13g2_buf_16`` from the ``clk`` pin along the
centreline, with stops beside the pin, at the east side of the west block
and in the gaps of queue row B. The root is the middle gap of row B
(x = 1,934.5 um). The six root gates and their enable registers are placed
just north of row B beside it, each gate drives a ``sg13g2_buf_16``, and
the ungated registers get a seventh branch buffer at the root. The tree
builder then gets the nets below these buffers with clusters of 8.

C1 was the first complete run (buffer distance 200 um, no balancing). The
tree builder reads the delay of neither the leaf gates nor the short output
branch, so registers beside a leaf gate and the 43 output registers were
early:

.. code-block:: text

   group                pins       min      mean       max    spread
   register,output        43     1.748     1.750     1.754     0.006
   register,ungated      968     2.382     3.075     3.655     1.273
   register,input        440     2.600     2.978     3.573     0.974
   Clock clk at slow: insertion 3.676 ns (limit 3.0), skew 1.929 ns (limit 0.6)

The early output branch then showed as hold misses of up to 0.15 ns from
``seg_data[*]_reg`` to the ``seg_data`` ports at global route, because the
port budgets count from the mean arrival.

Four trial trees (no repair, about 4 min each) led to the adopted stage:

- Three faults of the first script were fixed. The tree builder skipped the
  root net because its driver was in its own buffer list (CTS-0105), so the
  trunk cell is kept out of that list. It moved and cloned the root gates
  towards their sinks, so the trunk, root gates and branch buffers are set
  FIRM. The weak ``sg13g2_slgcp_1`` drove whole regions (0.98 ns slew), so
  each gate drives a branch buffer.
- A buffer distance of 400 um in place of 200 um took 0.1 ns off the
  deepest trees.
- Balancing after the tree pads each early branch at the root, then each
  early leaf net in front of its registers only, with ``sg13g2_buf_2``, up
  to the latency that 98 % of the registers reach (3.233 ns at slow). A
  first version padded whole nets, which also delayed tree buffers and
  gates behind them and raised the latest register to 4.1 ns.

The clock figures from ``make clock-report`` (placement parasitics, late
arrivals from the ``clk`` port) are listed below.

.. list-table:: Clock figures before and after balancing
   :header-rows: 1

   * - Run
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Macro pins (ns)
   * - C1
     - slow
     - 3.676
     - 1.929
     - 2.028 to 2.717
   * - C1
     - fast
     - 2.103
     - 1.139
     - 1.090 to 1.500
   * - C2
     - slow
     - 3.573
     - 0.543
     - 2.239 to 2.445
   * - C2
     - fast
     - 2.076
     - 0.534
     - 1.177 to 1.402

Skew now meets 0.6 ns at both corners. Insertion misses 3.0 ns at slow by
0.57 ns, and the check fails as it should. The path to the latest register
is about 1.0 ns of trunk (two 800 um hops over the row B macros at
0.34 ns each, on the estimated clock wire), 0.45 ns of root gate and branch
buffer, 1.3 ns of region tree and the leaf gates. The trunk figure rests on
the placement estimate, which prices every clock wire like Metal3, while
the hops can only run on Metal5 or TopMetal1. The macro clock pins arrive
0.8 ns ahead of the registers, which relieves the macros' read path and
input hold.

Timing repair follows the tree with the constraints read again. Hold is
repaired with ``scan_en`` free, so that the shift paths are repaired too.
The results at placement parasitics are listed below.

.. list-table:: Timing after the tree and repair
   :header-rows: 1

   * - Run
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Hold buffers
     - Run time
   * - C1
     - -1.58 / -606.4
     - 0.05 (worst of both)
     - 1,189
     - 8 min 11 s
   * - C2
     - -2.03 / -486.3
     - 0.09 / 0.04
     - 719
     - 16 min 16 s (4 threads)

Setup repair stops with RSZ-0062 on the RTL paths of R04 (queue tail
pointers, merge unit, queue capture to the tangent lanes).

Not checked: the enable paths of the root gates were not reported apart,
and the shift mode was not timed on its own constraints. The trunk and
branch nets of both runs share their names with cells, so the extracted
SPEF of the routed C1 database lost the trunk's parasitics (STA-1652, 274
nodes). The stage now gives nets their own name stem, which has not been
run yet.
