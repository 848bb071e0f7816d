.. ==========================================================================
.. integration.rst
.. Gully-TSF views and rules for chip integration
.. ==========================================================================

======================================
Gully-TSF Integration
======================================

1. Design
=========

``tsf`` is a flat hard block of 3,689.76 x 941.22 um in IHP SG13G2. It holds
about 38,000 standard cells and 12 two-port SRAMs and runs its core on
``clk`` at 140 MHz and its control port on ``cfg_clk`` at 25 MHz. The ports,
transfers and registers are given in the interface document.

Release 2.1 is release 2.0 with a metal-only ECO that opens each link
gate on an accepted word (section 13). ``make signoff`` of commit 87b1d0a
rebuilds both from an empty build folder (run CK22), and the hand-off views
of release 2.1 are those of the ECO's database (``build/eco``). Release 2.1
remains the release, rebuilt from its own commit.

The 80-wire level ``tsf80`` for the outer sectors is under way from the
revision of the RTL that serves every size (specification, sections 20
and 21). It has the ports, transfers, registers, port budgets and pin
edges of ``tsf``, and every view of it is named ``tsf80``, so that both
levels can stand in one library. Its die is planned at 4,046.40 x
1,005.48 um with ten queue macros and four vote macros, and the outline is
set again at RTL freeze. No view of ``tsf80`` is handed off yet. The pin
tables and figures of this document are those of ``tsf``.

Release 2.0 is a new implementation of the block at commit 3355928, built
from an empty build folder by ``make signoff`` (run CK19). Its RTL holds
release 1.2's timeout start (section 8.1) and isolation cells that hold
the link data low at the pins while a link's valid is low, every register
is scanned (section 9), and 380 spare cells stand ready for metal-only
fixes (section 12). The ports, their timing budgets and the register map
are those of release 1.2 and do not change. The block reads nothing on
``link{k}_data`` while ``link{k}_valid`` is low, as before, so the
receiver may drive any value then. The views are built by ``make
handoff`` and read back by ``make handoff-check`` (run H9, on the database of run CK17b, which equals CK19's). Those of release 2.1 are built and read back by ``make eco-handoff`` (run H10).

2. Views
========

``make handoff BUILD_DIR=...`` writes every view into ``handoff/`` of the
build folder from the flow's final database (``final.odb``), GDS
(``final.gds``) and SPEF (``final.spef``), and stops if one of them is
missing. It never rebuilds an earlier stage. ``MANIFEST.txt`` holds the
sha256 of each file, the git commit of the scripts and whether the work
tree differed from it, so the views can be checked with
``grep -v '^#' MANIFEST.txt | sha256sum -c``.

The views are listed below.

============================ =====================================================
File                         Contents
============================ =====================================================
``tsf.gds``                  the flow's final layout, with the kit's cell and
                             SRAM layouts merged, top cell ``tsf``
``tsf.lef``                  abstract: outline, signal pins, supply taps,
                             obstructions (section 6)
``tsf_func_slow.lib``        timing view, functional mode, 1.08 V, 125 C
``tsf_func_typical.lib``     timing view, functional mode, 1.20 V, 25 C
``tsf_func_fast.lib``        timing view, functional mode, 1.32 V, -40 C
``tsf_shift_*.lib``          the same three corners in scan shift mode
``tsf.v``                    final netlist without physical-only cells
``tsf_physical.v``           final netlist with every cell, including 252,784
                             fill cells and 359 antenna diodes
``tsf_all_corners.spef``     parasitics of the routed design, one RC model for
                             every corner
``tsf_func.sdc``             constraints of functional mode, as the flow reads them
``tsf_shift.sdc``            constraints of scan shift mode, as the flow reads them
``pin_map.rst``              the pin tables of section 3, generated
============================ =====================================================

Each timing view is written by ``write_timing_model`` in an OpenROAD session
of its own, which reads only that corner's Liberty files, so that the fast
view holds fast delays alone. The typical view uses the kit's typical
standard cells and the typical views of both SRAMs, which the kit provides.
The views are made from a copy of the mode's SDC without
``set_driving_cell``, because the tool would otherwise add the clock port's
driver to every arc. The tool sets the port delays, port loads and the 5 %
derate aside while it writes a view, so the arcs carry the corner's delays
without derate. Each input has setup and hold arcs against its clock pin,
each registered output a clock-to-output arc, and the clock pins carry the
block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. Ports that are constant in a mode have no arcs in
that mode's views (for example ``scan_out`` in functional mode).

The kit's extraction rules for OpenRCX hold one RC model, so the flow
extracts once and ``tsf_all_corners.spef`` serves every corner; the slow
and fast views are written on copies of it whose capacitance unit is
scaled by 1.12 and 0.88, the scale at which sign-off times those corners. The kit also
ships minimum, nominal and maximum rule files made with another extractor.
The flow does not use them, and no SPEF has been written from them.

The SDC files are written by ``write_sdc`` after the flow has read
``flow/sdc/tsf_func.sdc`` or ``flow/sdc/tsf_shift.sdc`` on the final
database. The port budgets of the sources refer to the register nearest the
mean clock arrival, which a procedure of the sign-off command picks. The written files name
that register (``g_vote[1].u_vote_bank.near_count[0]_reg/CLK`` for ``clk``
and ``u_cfg_port.done_sync_filled[1]_reg/CLK`` for ``cfg_clk`` in run F5),
so they stand alone.

The netlists carry no supply connections. Every cell's supplies join
``VDD`` and ``VSS`` of the abstract. The physical netlist matches the SPEF,
whose nets reach the antenna diodes.

3. Outline and pins
===================

3.1 Outline
-----------

The outline is the die of 3,689.76 x 941.22 um with its origin at the
south-west corner. The core is inset by 10.08 um on the west and east and
11.34 um on the south and north, and no pin sits on the east edge. The GDS
carries the outline on the kit's boundary layer.

3.2 Signal pins
---------------

The table below is generated from the final database by
``flow/scripts/abstract.tcl`` and copied from ``pin_map.rst`` of run H1.
Each row is one bus or single port on one edge. The span gives the first
and last pin centre along the edge, as y on the west edge and as x on the
south and north edges. Every pin reaches the outline. ``make
handoff-check`` fails when the tables of this document differ from the
generated map.

=================== ====== ====== ========== ============= ===== ============ ============
Port                Dir    Edge   Layer      Size (um)      Pins From (um)    To (um)
=================== ====== ====== ========== ============= ===== ============ ============
``test_mode``       input  west   Metal3     1.000 x 0.200     1      350.700      350.700
``scan_en``         input  west   Metal3     1.000 x 0.200     1      352.380      352.380
``scan_in``         input  west   Metal3     1.000 x 0.200     8      354.060      365.820
``scan_out``        output west   Metal3     1.000 x 0.200     8      367.500      379.260
``clk``             input  west   Metal3     1.000 x 0.200     1      470.820      470.820
``rst_n``           input  west   Metal3     1.000 x 0.200     1      474.180      474.180
``cfg_clk``         input  west   Metal3     1.000 x 0.200     1      510.720      510.720
``cfg_rst_n``       input  west   Metal3     1.000 x 0.200     1      512.400      512.400
``cfg_req``         input  west   Metal3     1.000 x 0.200     1      514.080      514.080
``cfg_we``          input  west   Metal3     1.000 x 0.200     1      515.760      515.760
``cfg_addr``        input  west   Metal3     1.000 x 0.200    12      517.440      535.920
``cfg_wdata``       input  west   Metal3     1.000 x 0.200    32      537.600      589.680
``cfg_ack``         output west   Metal3     1.000 x 0.200     1      591.360      591.360
``cfg_rdata``       output west   Metal3     1.000 x 0.200    32      593.040      645.120
``link0_valid``     input  south  TopMetal1  1.640 x 6.560     1      569.080      569.080
``link0_data``      input  south  TopMetal1  1.640 x 6.560    32      585.480      811.800
``link0_ready``     output south  TopMetal1  1.640 x 6.560     1      824.920      824.920
``link1_valid``     input  south  TopMetal1  1.640 x 6.560     1     1441.560     1441.560
``link1_data``      input  south  TopMetal1  1.640 x 6.560    32     1448.120     1677.720
``link1_ready``     output south  TopMetal1  1.640 x 6.560     1     1684.280     1684.280
``link2_valid``     input  south  TopMetal1  1.640 x 6.560     1     2327.160     2327.160
``link2_data``      input  south  TopMetal1  1.640 x 6.560    32     2333.720     2566.600
``link2_ready``     output south  TopMetal1  1.640 x 6.560     1     2573.160     2573.160
``link3_valid``     input  south  TopMetal1  1.640 x 6.560     1     3193.080     3193.080
``link3_data``      input  south  TopMetal1  1.640 x 6.560    32     3199.640     3432.520
``link3_ready``     output south  TopMetal1  1.640 x 6.560     1     3439.080     3439.080
``seg_valid``       output north  Metal4     0.200 x 1.000     1     1951.200     1951.200
``seg_data``        output north  Metal4     0.200 x 1.000    64     1953.120     2074.080
``seg_ready``       input  north  Metal4     0.200 x 1.000     1     2076.000     2076.000
=================== ====== ====== ========== ============= ===== ============ ============

The link pins are on TopMetal1 because their wires cross queue row A, where
the macros block Metal1 to Metal4. The chip's link wires should approach
them on TopMetal1 from the south.

4. Timing at the ports
======================

4.1 Port budgets
----------------

The block was closed against the budgets below. Each is the time left
outside the block in a clock period, counted from the mean clock arrival at
the block's registers. Inputs are driven by ``sg13g2_buf_4`` and outputs
loaded with 20 fF in the block's own analysis.

=========================== ======== ============ ============ =============
Ports                       Mode     Clock        Input (ns)   Output (ns)
=========================== ======== ============ ============ =============
``link*``                   func     ``clk``      3.6          3.6
``seg_*``                   func     ``clk``      2.9          2.9
``cfg_*``                   func     ``cfg_clk``  18.0         18.0
``scan_*``, ``test_mode``   func     ``clk``      3.571        3.571
every port but chain 7      shift    ``clk``      18.0         18.0
``cfg_*``, chain 7 pins     shift    ``cfg_clk``  18.0         18.0
=========================== ======== ============ ============ =============

Every minimum budget is 0 ns. ``rst_n`` and ``cfg_rst_n`` are bounded by
one core period (7.142 ns) without clock latency and have no hold check,
because each is released through a synchronizer. Paths between ``clk`` and
``cfg_clk`` inside the block carry the same bound, since the clocks are
asynchronous. In shift mode both clocks run at 25 MHz from the tester.

4.2 Clock as delivered
----------------------

The insertion delay and skew of ``clk`` on the extracted design are listed
below, from the clock report of run CK19 (``make clock-report``). They are
counted from the ``clk`` pin to every register clock pin, with the 5 %
derate and the port driver of the constraints, each corner on its own
parasitics.

========= ============ ============= ============= ============ =========
Corner    Earliest     Mean          Latest        Skew         Registers
========= ============ ============= ============= ============ =========
slow      2.197 ns     2.409 ns      2.768 ns      0.572 ns     6,942
typical   1.428 ns     1.576 ns      1.813 ns      0.385 ns     6,942
fast      0.990 ns     1.098 ns      1.258 ns      0.268 ns     6,942
========= ============ ============= ============= ============ =========

Every corner meets the targets of 3.0 ns insertion and 0.6 ns skew. The
registers behind the cluster links see a mean of 2.396 ns at slow,
1.562 ns at typical and 1.083 ns at fast, and those of the segment output
2.530 ns, 1.665 ns and 1.170 ns. The SRAM clock pins see the edge earlier
and are reported apart: 1.980 to 2.389 ns at slow, 1.304 to 1.557 ns at
typical and 0.911 to 1.083 ns at fast.

The timing views carry the tree without derate and without the port
driver, over every clock pin with the SRAMs included. In run H7 ``clk``
spans 1.831 to 2.520 ns at slow, 1.216 to 1.657 ns at typical and 0.859
to 1.153 ns at fast (rising edge), and ``cfg_clk`` spans 0.670 to
0.698 ns at slow and 0.291 to 0.308 ns at fast.

4.3 Neighbours' link registers
------------------------------

The links to the receiver and to the segment linker are synchronous, so the
chip's clock tree must place the neighbours' link registers in step with
the block. A neighbour's link register is in step when its clock pin sees
the edge at the block's mean register arrival (2.409 ns after the ``clk``
pin at slow, 1.576 ns at typical and 1.098 ns at fast, run CK19). The chip
tree must therefore
give those registers the latency of the block's ``clk`` pin plus this mean,
measured from their common point.

A register in step can use the budgets of section 4.1. The receiver's
registers have 3.6 ns for clock-to-output and the path to a
``link*_valid`` or ``link*_data`` pin, and 3.6 ns from a ``link*_ready``
pin to their own setup. The segment linker has 2.9 ns each way. A
neighbour's clock that leads the block's mean arrival eats into hold by
the same amount, and one that lags it eats into setup. The chip's timing
with the views checks both, with its own uncertainty and derate.

The receiver's registers sit outside the south edge facing the pins of
their link (x = 569 to 825 um for link 0 up to 3,193 to 3,439 um for
link 3), and the linker's outside the north edge facing x = 1,951 to
2,076 um.

5. Supply
=========

5.1 Taps and straps
-------------------

Each supply is fed at five taps on TopMetal2, at x = (2k - 1) W / 10 for
k = 1 to 5 with W = 3,689.76 um, on the strap of that supply next to the
core centreline. The sign-off analysis of static drop takes these points as
its sources. The chip must deliver ``VDD`` and ``VSS`` at the tap pins of
the abstract, and the drop of section 5.2 holds only for that hookup.

The tap pins are listed below, at the centre of each pin. Each pin is a
square of 10 x 10 um on TopMetal2, and the table is generated with the pin
map.

======= ========== ========== ========== ========== ========== ==========
Supply  y (um)          Tap 1      Tap 2      Tap 3      Tap 4      Tap 5
======= ========== ========== ========== ========== ========== ==========
``VDD``    478.110    368.975   1106.930   1844.880   2582.830   3320.785
``VSS``    463.110    368.975   1106.930   1844.880   2582.830   3320.785
======= ========== ========== ========== ========== ========== ==========

The grid below the taps is listed below.

=========== =========== ========== ================================ ===================
Layer       Direction   Width      Pitch                            Extent
=========== =========== ========== ================================ ===================
TopMetal2   horizontal  10 um      110 um a pair, VSS 5 um below    x = 38 to 3,642 um
                                   VDD                              (VDD), 98 to 3,582
                                                                    um (VSS)
TopMetal1   vertical    4 um       120 um a supply                  full core height
Metal5      horizontal  2 um       40 um, over the SRAMs only       each SRAM
Metal1      horizontal  0.44 um    every standard-cell row          full core width
=========== =========== ========== ================================ ===================

``VDDARRAY`` of the SRAMs joins ``VDD`` inside the block.

5.2 Current and IR drop
-----------------------

Sign-off run CK19 gave a static drop of 0.203 % (2.44 mV) on ``VDD`` and
0.219 % (2.62 mV) on ``VSS`` at the full-occupancy workload's power of
28.67 mW (typical corner, macros included). Static drop is linear in the
current, so at 1.25 times that power the drop is 0.27 % on ``VSS``,
scaled and not analysed. The limit is 2 % at that power. The chip's
network up to the taps adds its own drop to the block's, so its share of
the limit is at most 1.73 %.

5.3 Power by workload
---------------------

The power of the three bench workloads at the typical corner is listed
below, from ``make power-report`` on the final netlist and extraction of
run CK19. The SRAM power comes from the kit's Liberty model of the macros
and is an estimate. The activity is that of a zero-delay simulation, so
glitches are not counted.

============ ============ ============ ============== ===========
Workload     Total        SRAMs        Standard cells Ratio
============ ============ ============ ============== ===========
full         28.582 mW    1.430 mW     27.151 mW      100 %
quarter      7.525 mW     0.025 mW     7.500 mW       27.6 %
idle         2.258 mW     0.002 mW     2.257 mW       8.3 %
============ ============ ============ ============== ===========

Every SRAM enable is low in all of the idle run's cycles, and the test
enables of the root gates are low in every run. Release 2.1's ECO moves
each workload's standard-cell power by less than 0.002 mW (section 13). ``make power-breakdown``
splits each figure by region, clock role and logic group. The report and
the breakdown are excerpted in ``runs/power_ck19.txt``.

6. Abstract obstructions
========================

The abstract is made from ``write_abstract_lef -bloat_occupied_layers``,
which gives ``VDD`` and ``VSS`` every shape of the grid down to the Metal1
rails and an obstruction over the whole block on every layer, TopMetal2
included. That obstruction covers the supply taps on their own layer.
``flow/scripts/abstract.tcl`` keeps the tool's signal pins and replaces the
supply pins and the obstructions as listed below. The supply shapes are
found in the database by query.

=========================== ================================================================
Layer                       In the abstract
=========================== ================================================================
Metal1 to TopMetal1         one obstruction over the whole outline, because the router used
                            these layers everywhere, over the SRAMs included
TopMetal2                   the ten tap pins, and an obstruction on every other TopMetal2
                            shape of the grid, with the centre straps cut around the pins
cut layers                  none, because a via into the block lands on an obstructed metal
=========================== ================================================================

The signal pins lie inside the obstruction of their layer and reach the
outline, where a chip router connects to them. TopMetal2 between the
straps is free in the abstract. The read-back of the GDS confirms that every TopMetal2 shape
of the layout lies under a pin or an obstruction of the abstract.

7. Reset and configuration
==========================

The start-up sequence is listed below. Reset lengths and the effect of each
reset are given in the specification, section 13.2, and the registers in
the interface document, section 5.

1. Hold ``test_mode`` and ``scan_en`` at 0.
2. Run both clocks and assert ``rst_n`` for at least 3 ``clk`` cycles and
   ``cfg_rst_n`` for at least 3 ``cfg_clk`` cycles.
3. Release both resets. The core then writes zero to every vote bank
   (``STATUS`` bit 0 reads 1 while this lasts). The links are not ready.
4. Write ``TABLE[0]`` to ``TABLE[15]``, ``THRESHOLD`` and ``TIMEOUT``
   through the control port.
5. Write ``CONTROL`` = 0x3, which sets ``RUN`` and ``COMMIT`` together.
6. The first window opens once the vote clear has finished. The settings
   are copied to the live set at that open, and the links become ready.

A core reset alone clears ``RUN`` and every setting, so steps 3 to 6 must
follow each core reset. A control reset alone leaves the core's registers
as they were. ``cfg_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are
both low.

8. End-of-window numbering
==========================

The link receiver must number its windows. Windows are counted from 0 after
each core reset, in 8 bits that wrap, and bits 7:0 of every EOW word carry
the number of the window that the EOW closes. All four links send the same
number for one window. An EOW word 1 to 127 windows ahead of the block's
open window, and one late EOW word after a forced close, realign the link
and are counted in ``LINK_ERRORS``. While a link's count is 128 to 255
windows ahead of the block's, every EOW word on it is late (specification,
section 7.3). The word format is given in the specification, section 4.2.

The receiver must see each core reset of the block, so that its count
restarts with the block's, and drop any word that it holds at that reset.
A count left at window 200 after a core reset of the block would make every
EOW word late, and its link's clusters discarded, for 56 windows.

The segment linker must be reset with ``rst_n``, or ``rst_n`` must be
asserted in step with ``clk``, because a core reset clears ``seg_valid``
and ``seg_data`` asynchronously.

8.1 Forced close in release 1.2
-------------------------------

Release 1.2 changes one time at the link ports. The timeout now starts from
the acceptance of a window's first EOW word at its link port, so a window
that misses an EOW word is closed ``TIMEOUT + 3`` cycles after that
acceptance, however long the word then waits in its skid register behind a
stalled distance converter. In release 1.1 the close came one to three
cycles later whenever that word waited. The ready of each held link
therefore returns, and an EOW word offered after the expiry is taken as
late, up to three cycles earlier than in release 1.1 in those windows. The
ports, their timing budgets and the register map are unchanged, and
``TIMEOUT`` and ``LINK_ERRORS`` keep their meaning (specification, section
7.2).

9. Test
=======

The design is fully scanned in 8 chains, each within one clock domain.
In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. Every ``scan_out`` is gated by ``scan_en`` and is 0 in functional
mode.

The chains of release 2.0 (run CK17) are listed below, from the flow's
chain report. They hold all 7,011 registers, the 38 spare flops among them.

======= ============= ================ ================= ==========
Chain   Clock         Input            Output            Registers
======= ============= ================ ================= ==========
0       ``clk``       ``scan_in[0]``   ``scan_out[0]``   991
1       ``clk``       ``scan_in[1]``   ``scan_out[1]``   992
2       ``clk``       ``scan_in[2]``   ``scan_out[2]``   992
3       ``clk``       ``scan_in[3]``   ``scan_out[3]``   992
4       ``clk``       ``scan_in[4]``   ``scan_out[4]``   992
5       ``clk``       ``scan_in[5]``   ``scan_out[5]``   992
6       ``clk``       ``scan_in[6]``   ``scan_out[6]``   991
7       ``cfg_clk``   ``scan_in[7]``   ``scan_out[7]``   69
======= ============= ================ ================= ==========

A shift of the longest chain takes 992 cycles. Release 1.2 left the five
registers of its ECO (``eow_arrived`` of each link and the sequencer's
``start_pending``) out of the chains. Release 2.0 holds them in its RTL,
and they are scanned like every other register.

10. Open items and known limits
===============================

The design misses the targets or keeps the thin margins below. Each stands
with its figure and the run that measured it.

========================================== ================================================ ===========
Item                                       Figure                                           Run
========================================== ================================================ ===========
Unit registers in their floorplan band     distance converters 75.6 %, queue banks 65.9 %,  CK19
                                           window sequencer 64.0 %, against 95 %
Clock insertion against the plan's budget  2.768 ns at slow, against the 2.70 ns of the     CK19
                                           specification's budget (target 3.0 ns met)
Setup and hold margins                     +0.195 ns setup at slow (link 3's gate), +0.080   CK22
                                           ns hold at fast
========================================== ================================================ ===========

The views themselves have the limits below.

- The SPEF comes from one RC model for every corner. The slow and fast
  views read it with its capacitance scaled by 1.12 and 0.88, as sign-off
  times those corners, and its resistance as extracted.
- The timing views carry no on-chip variation derate. The chip applies its
  own.
- The IR drop at 1.25 times full load is scaled from CK19, not analysed.
- The abstract has not been placed or routed in a chip. The read-back
  checks of section 11 load it, and compare it with the GDS.
- The GDS has not been read with the strict antenna check (``make
  antenna-strict``, run record R46), in which a diode or driver counts
  only from the metal that joins it and the SRAMs' own wiring and gates
  count. Sign-off's antenna check sees of an SRAM only its LEF. Release
  2.1's flow put no diode at the SRAM pins, and the GDS of the revision
  at d225d6d, built by a flow with the same antenna repair, had one SRAM
  address net at a ratio of 226 on Metal4 against 200 under that check.
  The revision's flow now places diodes at the SRAM pins, at the gates
  that SRAMs drive and at the gates of input ports, and adds the strict
  check's markers back as diodes; its GDS of run C67b gave no marker, but
  that run is not a release and misses the setup target (+0.022 ns
  against +0.10 ns).

11. Read-back checks
====================

``make handoff-check`` reads each view back into the tool that uses it.
``make handoff-check-bad`` truncates the abstract at half its lines and
leaves one group of ``tsf_func_slow.lib`` open, and passes only if both
read-backs fail. The checks and their results in run H1 are listed below.

====================== ========================================================= ================================
Check                  What is read                                              Run H1
====================== ========================================================= ================================
manifest               every file against its sha256                             pass
lef                    kit technology LEF and ``tsf.lef`` in OpenROAD: outline,  pass: 303 signal pins, 7 routing
                       303 pins on the outline, taps against the sign-off        layers obstructed
                       sources, an obstruction on every routing layer
liberty                each of the 6 views in OpenSTA with the kit cells of its  pass, 6 views
                       corner, in a small top (``tests/cases/handoff_top.v``)
                       with a setup and a hold path through one input and one
                       output of the block
netlist                ``tsf.v`` and ``tsf_physical.v`` linked in OpenSTA        pass: 55,484 logic cells in both,
                       against the kit's Liberty, physical-only cells counted    253,143 physical-only cells in
                                                                                 ``tsf_physical.v`` alone
timing                 ``tsf_physical.v`` in OpenROAD with the kit LEFs, the     pass: worst setup -2.70 ns and
                       SPEF at slow and fast, each mode's SDC with every         hold -0.11 ns in func, as the
                       warning an error; no loaded driver without parasitics     flow gave on F5; +1.58 ns and
                                                                                 -0.11 ns in shift
gds                    ``tsf.gds`` in KLayout: top cell and outline against the  pass: 572 TopMetal2 shapes
                       abstract, every TopMetal2 shape under the abstract
pin map                the tables of sections 3.2 and 5.1 against                pass
                       ``pin_map.rst``
bad case               truncated LEF, Liberty with an open group                 both fail (LEF parser error at
                                                                                 line 1271, Liberty syntax
                                                                                 error at line 5386)
====================== ========================================================= ================================

In run H5 on CK3 every check passed again. The timing read-back gave
+0.15 ns setup and +0.07 ns hold in func and +2.01 ns and +0.05 ns in
shift, as the flow gave on CK3, and the bad case failed both read-backs.

The GDS check was also seen to fail on the truncated abstract, the timing
check on an SDC naming a port that does not exist, and the pin map check on
a table with one moved pin, each run once by hand. No chip-level run has
used the views, and the typical timing view has not been compared with a
flat analysis at typical.

12. Spare cells
===============

Release 2.0 carries spare cells so that a later fix can change metal
only. They are added after global placement, in clusters of ten, one
cluster for about every thousand logic cells of the synthesized netlist
(buffers and ties aside). On the placed database of release 2.0 (run
CK17) the block holds 380 spares in 38 clusters, 22 in the queue channel
and 16 in the centre band, with 152 tie cells. The spares take 6,205 um2
and their ties 1,103 um2, about 0.8 % of the standard-cell area.

Each cluster holds the cells listed below. NAND, NOR and AND-OR-invert
gates are the most numerous, because a fix to this design is most often
a changed condition on an enable, a pointer or a comparison.

========= ====================== ========= ======= ========================================
Kind      Cell                   Cluster   Block   Tie-off
========= ====================== ========= ======= ========================================
``inv``   ``sg13g2_inv_2``       2         76      input low
``nand2`` ``sg13g2_nand2_2``     2         76      inputs low
``nor2``  ``sg13g2_nor2_2``      1         38      inputs low
``aoi21`` ``sg13g2_a21oi_1``     1         38      inputs low
``aoi22`` ``sg13g2_a22oi_1``     1         38      inputs low
``mux2``  ``sg13g2_mux2_1``      1         38      inputs low
``buf``   ``sg13g2_buf_4``       1         38      input low
``flop``  ``sg13g2_sdfrbpq_1``   1         38      ``D`` low, ``RESET_B`` high, clock and
                                                   scan pins connected
========= ====================== ========= ======= ========================================

12.1 Placement rule
-------------------

The clusters are shared out among the units whose logic is most likely to
change: link ingress 5, distance converters 5, queue pointers 5 and the
merge unit 7 in the channel, and the window sequencer 2, the tangent lanes
7 and the vote pipelines 7 in the centre band. The west block has none,
because its registers run on the free-running and control clocks, and a
spare flop there would need a branch of a stopped region's tree into the
block. A unit's clusters are spread over its instances
(links, banks, lanes) in order of x, and each starts at the median of its
registers after global placement. A cluster is then held 20 um inside its
band, out of every gap between macros and the 80 um in front of it, and
at least 60 um from any other cluster. The legalizer places the cells
with the rest of the design. No spare cell moved more than 15.4 um from
the site that it was given, and the mean move was 3.9 um
(``reports/place_spares.txt`` of CK17).

Every input of a spare gate is tied low through an ``sg13g2_tielo`` of its
own cluster, and every output is open. No tie cell carries more than 8
loads. A spare flop is clocked by the output of the root clock gate
(``u_gate_<region>.u_gate``) of a region that an idle window stops (queue,
merge, lanes, vote or output), the one with a register nearest to the
cluster. Its clock is therefore stopped in an idle window, and it adds no
clock power there. In CK17 19 flops are on the queue gate, 9 on the merge
gate, 7 on the lanes gate and 3 on the vote gate. The flops' scan inputs
and enables are stitched into the chains like those of any register
(section 9). The scan shift simulation names any spare flop that no chain
holds.

Spare gates and ties are marked dont_touch, so that repair and buffer
removal keep them. The flops are not, because the tree builder stops on a
dont_touch register. ``make check-floorplan`` holds the placed database to
the count of each kind, the tie-offs, the open outputs, the chains, the
gated clocks and the bands given here. A broken copy of the database must
fail it on a spare gate with a floating input, one with a loaded output,
one without dont_touch, a spare flop clocked from the ``clk`` port and one
bypassed in its scan chain.

12.2 Names
----------

Every spare cell is named ``spare_<band>_<number>_<kind>``, where the band
is ``channel`` or ``centre``, the number counts the cells of the
band, and the kind is that of the table in section 12 or ``tielo`` or
``tiehi`` for a tie cell. Each tie cell drives a net of its own name
with ``_net`` appended (``spare_channel_12_tielo_net``). In OpenROAD,
``get_cells spare_*`` finds every spare and tie, and
``get_cells spare_*_flop`` the flops. The
merge unit's registers ``u_merge.spare_pair*`` and ``u_merge.spare_valid``
are part of the function, and the pattern does not match them because
their names begin with the unit.

12.3 Use in a metal-only fix
----------------------------

A fix that uses the spares changes Metal1 to TopMetal1 and the vias
between them. Activ, GatPoly, Cont and the implants stay as they are, and
TopMetal2 carries power only. A fix is made on the final database as
follows:

1. Choose spares of the needed kinds in the clusters nearest the logic to
   be changed.
2. Release each chosen spare from dont_touch (``unset_dont_touch``),
   because odb refuses to change the connections of a dont_touch cell
   (ODB-0370).
3. Disconnect the inputs to be used from their tie net, and connect them
   and the output to the nets of the fix. Inputs left unused stay on
   their tie cell. An input freed from a functional cell can be tied to a
   tie cell of the cluster that carries fewer than 8 loads.
4. A spare flop keeps its scan connections, so the chains and the scan
   shift need no change. Its clock can stay on its root gate, or move to
   the clock net that the fix needs, in which case the clock report must
   be run again on the new database.
5. Route the changed nets again: ``global_route -start_incremental``, the
   wires of every changed net destroyed, ``global_route -end_incremental``,
   then ``detailed_route``. The wires of the clock lines of the
   double-width rule are destroyed too and routed again from their guides,
   because the detailed router reads a kept line at single width and
   routes new wires too close to it (run record R38). An antenna violation
   is mended by ``repair_antennas -jumper_only`` and a new route of the
   violating net, since a diode would be a new cell. The fix's sign-off configuration keeps
   ``base_layers`` in its ``[frozen]`` table, which fails on any cell that
   is added, removed or moved.

13. Release 2.1 link gate ECO
=============================

The make targets and files named in this section are those of commit
87b1d0a. The revision of the RTL for every size carries the change in
its RTL, and its head keeps only the spare-cell procedures and the layer
comparison.

Release 2.1 changes each link gate's enable by a metal-only ECO on
release 2.0's final database. The gate now opens on ``link{k}_valid``
with ``link{k}_ready``, or on a wake term of the link or its converter
(specification, section 14), so a sender that holds valid against a low
ready no longer runs it. The saving is confined to cycles that no other
term of the enable names, mainly while no window is open (design review,
L5). ``make eco-stage`` runs the ECO from ``eco/scripts/link_gate_eco.tcl``,
and ``make signoff`` signs it off with ``signoff/tsf_eco.toml`` after
release 2.0's own sign-off.

The ports, their timing budgets and the register map do not change, and
neither do the pins, the outline, the placement of every cell, the clock
tree's cells and the power grid. The hand-off views are written again from
the ECO's database by ``make eco-handoff``.

13.1 Spares used
----------------

Twelve spares are used, three for each link, as listed below. The NAND2
and the inverter come from the two clusters nearest the link's OR cell,
taken in order of setup slack at the OR's valid input, least first. The
buffer is the free one nearest the link's ready register.

========================= ================ ==================== ==== ============================================
Spare                     Cell             Place (um)           Link Use
========================= ================ ==================== ==== ============================================
spare_channel_186_nand2   sg13g2_nand2_2   2125.44, 395.01      3    NAND of valid and ready
spare_channel_184_inv     sg13g2_inv_2     2120.64, 395.01      3    accepted word to the OR cell's input B
spare_channel_121_buf     sg13g2_buf_4     972.96, 315.63       3    ready from ``link3_ready_reg`` to the NAND
spare_channel_185_nand2   sg13g2_nand2_2   2117.28, 402.57      0    NAND of valid and ready
spare_channel_183_inv     sg13g2_inv_2     2117.28, 398.79      0    accepted word to the OR cell's input A
spare_channel_23_buf      sg13g2_buf_4     916.32, 281.61       0    ready from ``link0_ready_reg`` to the NAND
spare_channel_214_nand2   sg13g2_nand2_2   2079.84, 342.09      1    NAND of valid and ready
spare_channel_211_inv     sg13g2_inv_2     2075.04, 342.09      1    accepted word to the OR cell's input A
spare_channel_65_buf      sg13g2_buf_4     1056.48, 255.15      1    ready from ``link1_ready_reg`` to the NAND
spare_channel_213_nand2   sg13g2_nand2_2   2074.08, 345.87      2    NAND of valid and ready
spare_channel_212_inv     sg13g2_inv_2     2067.36, 345.87      2    accepted word to the OR cell's input A
spare_channel_51_buf      sg13g2_buf_4     987.84, 236.25       2    ready from ``link2_ready_reg`` to the NAND
========================= ================ ==================== ==== ============================================

Each used spare keeps its place, is taken off its tie cell and loses its
dont_touch, so that the free-spare query of the stage no longer returns
it. The spares left are listed below by kind.

============ ========== ==== ====
Kind         Cell       Left Used
============ ========== ==== ====
inv          inv_2      72   4
nand2        nand2_2    72   4
nor2         nor2_2     38   0
aoi21        a21oi_1    38   0
aoi22        a22oi_1    38   0
mux2         mux2_1     38   0
buf          buf_4      34   4
flop         sdfrbpq_1  38   0
============ ========== ==== ====

13.2 Nets
---------

The stage changes 26 nets: the valid branch that fed each OR cell, each
link's ready net, three new nets a link (``g_link[k].link_ready_far``,
``g_link[k].link_accept_n``, ``g_link[k].link_accept``) and the six tie
nets that the spares leave. It routes the 158 clock lines of the
double-width rule whole again from their guides, as release 2.0's own ECO
rounds do, because the detailed router reads a kept line at single width
and would route new wires too close to it (run record R38). In the DEF
42 of the lines came out different from release 2.0 and five
neighbouring signal nets moved, and sign-off's ``frozen`` check counts 59
nets rerouted. ``make eco-picture`` draws every net whose wiring differs
and lists them in ``build/eco/rerouted_nets.txt``.

13.3 Layers
-----------

``make eco-layers`` compares release 2.0's GDS with the ECO's, cell by
cell and layer by layer, and fails if a layer other than Metal1 to
TopMetal1 and their vias differs. Sign-off's ``frozen`` check holds the
base layers, the placement and TopVia2 and TopMetal2 on the database. The layers that differ, which are the
masks of the revision, are Metal1 to Metal5 and Via1 to Via4. Activ,
GatPoly, Cont, the implants, TopVia1, TopMetal1, TopVia2 and TopMetal2
are unchanged.

13.4 Power
----------

The power of the three workloads at the typical corner, from ``make
eco-power-report`` on the ECO's netlist and extraction, is listed below
against release 2.0's, in mW of standard cells. The held-valid run of
``tests/held`` holds valid against a low ready, and ``make held-power``
measures it on both final netlists, with the power of the link gates'
branches: every cell of ``g_link[k]``, the buffers and registers behind
each link gate and the spares of its enable.

===================== =========== =========== ========
Run                   Release 2.0 Release 2.1 Change
===================== =========== =========== ========
idle                  2.2569      2.2561      -0.0008
quarter               7.5004      7.5001      -0.0003
full                  27.1512     27.1527     +0.0015
held-valid            29.0604     28.4973     -0.5631
held-valid, links     2.6307      2.1123      -0.5184
===================== =========== =========== ========

The saving comes from the cycles of the held-valid run in which a link
holds valid with no window open, 2,257 summed over the four links out of
3,623 cycles. The activity comes from a
zero-delay simulation, so glitches are not counted.
