.. ==========================================================================
.. r36_power_breakdown.rst
.. Release 1.2's power by share, and the plan of release 2.0, run PB1
.. ==========================================================================

R36: where release 1.2's power goes, run PB1
============================================

The run
-------

PB1 is the power report of release 1.2's final netlist and extraction
(CK15's ECO database, equal to CK16's) on the locked bench, followed by
the breakdown of its per-cell listing::

    tests/power/run_power.sh ECO/final.v ECO/final.spef build/power-1.2
    make power-breakdown BUILD_DIR=ECO POWER=build/power-1.2

where ``ECO`` is the folder of that database. The report's timer session
now writes every cell's power and output toggles, and
``tests/power/breakdown.py`` sorts them by region and role, finds the
link port buffers and the logic in front of each unit's registers from the
netlist, and fails unless every workload sums to the report's standard-cell
total within 2 uW. ``make power-breakdown-bad`` leaves the trunk buffers
out of a copy of the listing and sees the idle sum fail. The totals equal
CK15's report: 3.863, 9.078 and 28.652 mW. With the new targets the report
now fails on all three (idle 3.10, quarter 8.60, full 28.65 mW), as it
must on release 1.2. The whole breakdown is in ``runs/power_breakdown_pb1.txt``.

Shares
------

The shares of the idle run are listed below, with the quarter and full
runs beside them (mW, typical corner).

.. list-table:: Release 1.2 by share (PB1)
   :header-rows: 1

   * - Share
     - Idle
     - Quarter
     - Full
   * - Link port buffers and repeaters
     - 0.686
     - 0.682
     - 0.670
   * - Logic feeding the skid registers
     - 0.589
     - 0.592
     - 0.605
   * - Logic feeding the distance converters
     - 0.202
     - 0.225
     - 0.285
   * - Skid and converter input registers
     - 0.396
     - 0.402
     - 0.420
   * - Ungated branch: delay pads
     - 0.362
     - 0.372
     - 0.407
   * - Ungated branch: tap groups
     - 0.386
     - 0.430
     - 0.593
   * - Ungated branch: taps
     - 0.276
     - 0.294
     - 0.349
   * - Ungated branch: nodes
     - 0.248
     - 0.264
     - 0.318
   * - Ungated branch: repeaters
     - 0.121
     - 0.137
     - 0.188
   * - Ungated branch: part buffers
     - 0.086
     - 0.103
     - 0.159
   * - Ungated branch: leaf gates, leaf and skew buffers
     - 0.029
     - 0.046
     - 0.097
   * - Ungated branch: other registers
     - 0.173
     - 0.274
     - 0.627
   * - Clock trunk
     - 0.196
     - 0.196
     - 0.196
   * - Gated regions and cfg_clk domain
     - 0.103
     - 4.594
     - 21.485
   * - Other logic
     - 0.009
     - 0.466
     - 2.253
   * - Standard cells
     - 3.863
     - 9.078
     - 28.652

The first four rows are the link-data shares, 1.874 mW of the idle run.
The bench drives a new random word on every link's data in every cycle in
which valid is low, as a receiver may. Those changes pass the port buffers
and the 200 buffers and repeaters that carry the data pins across the
channel, and the multiplexers in front of the skid registers and of the
converters' first stage (the converter takes a word from the link without
waiting in the skid register). They stop at the D pins of registers whose
link gate is shut, which still draw internal power on every D change.
Nothing of this depends on the load: the receiver offers a word in about
one cycle in twenty at full occupancy, so the shares are nearly equal in
the three runs.

The ungated branch's clock, 1.508 mW idle, is the distribution of the
ungated parts and the delay pads that balance them against the gated
regions. It switches in every cycle.

Registers of the ungated branch in the idle run
-----------------------------------------------

The branch holds 1,455 registers, which draw 0.569 mW in the idle run.
They fall in three groups:

* Registers behind a shut link gate whose D pins follow the link data:
  ``word_next`` and ``word_head`` of each skid register (0.215 mW) and
  the converters' first stage (0.194 mW, less the EOW words below). Their
  outputs never toggle.
* 25 registers on the free-running clock, 0.154 mW, about 6 uW each
  from their clock pins alone. Twenty never toggle in the idle run: the
  six root gate enables, the core reset and request synchronizers, the
  eight ``read_start_copy`` registers of the queue banks, and the
  sequencer's ``in_flight`` and ``has_clusters``.
* Registers that change on the window events, once a window: the EOW
  words through the converters (``fraction``, ``in_wire``),
  ``start_pending``, ``word_seen``, ``close_pulse``, ``enable_input`` and
  ``window_opening``.

Plan
----

Each fix below is given with its estimated saving and its cost. The
estimates scale PB1's shares and are not measured.

.. list-table:: Fixes considered for release 2.0
   :header-rows: 1

   * - Fix
     - Saving idle / quarter / full (mW)
     - Timing
     - Clock budget
     - Area
     - Taken
   * - Isolation of the link data at the pins: each read data bit through
       an ``sg13g2_and2_1`` with its link's valid, beside the pin's port
       buffer
     - 1.71 / 1.69 / 1.63 (link-data shares less the port buffers, 0.13,
       the cells' inputs, 0.03, and the offered words at two edges a bit)
     - the valid tree to 27 cells, about 0.2 ns at slow, and the loaded
       cell, 0.25 to 0.32 ns, on the link data paths, which had +0.42 ns
       in PB1's database (+0.23 ns on the valid paths); to be shown on
       the placed design
     - none
     - 108 cells of 9.07 um2, 980 um2 in all, 0.1 % of release 1.2's cell area
     - yes
   * - Lighter delay pads for the ungated parts (R34's table: seven
       ``sg13g2_buf_1`` and an ``sg13g2_buf_4`` for eight stages of
       ``sg13g2_buf_8``)
     - about 0.2 / 0.2 / 0.2 of the pads' 0.36 to 0.41
     - none on data; pad slew and spread at slow and fast to be checked
     - section 16.2's 0.5 ns leaf share, and skew
     - less
     - no: the isolation meets the targets with margin
   * - The eight ``read_start_copy`` registers behind the queue region's
       root gate
     - 0.05 / 0.04 / 0
     - the copy's enable path to the queue gate
     - none
     - none
     - no: small, and an RTL change of the queue banks
   * - Weaker buffers in the ungated distribution (taps, nodes, tap groups)
     - up to 0.3 idle, not derived
     - insertion and skew at slow
     - section 16.2
     - less
     - no: it changes the clock structure that release 1.1 closed

With the isolation alone, release 2.0 is estimated at 2.15 mW idle,
7.39 mW quarter and 27.02 mW full (8.0 % and 27.3 %), against the targets
of 3.10, 8.60 and 28.65 mW. A fresh review of the change before layout
corrected the timing budget and the offered words' share (design review,
section 4).

Not checked
-----------

PB1 reads activity from a zero-delay simulation, so glitches are not
counted, and the SRAM power is the kit's Liberty model, an estimate. The
breakdown's unit attribution follows the netlist's connectivity from each
register back through logic; a cell in front of registers of several
units is listed under "feeds several units".
