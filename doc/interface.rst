.. ==========================================================================
.. interface.rst
.. Gully-TSF ports, transfers and registers
.. ==========================================================================

======================================
Gully-TSF Interface
======================================

1. Ports
========

The levels ``tsf`` (64 wires) and ``tsf80`` (80 wires) have the same ports,
transfers and registers. Every port is listed below. Directions are seen
from the block.

======================== ====== ======= =========== ==========================================
Port                     Dir    Width   Clock       Function
======================== ====== ======= =========== ==========================================
``clk``                  in     1                   core clock, 140 MHz
``cfg_clk``              in     1                   control clock, 25 MHz
``rst_n``                in     1                   core reset, active low
``cfg_rst_n``            in     1                   control reset, active low
``link{k}_valid``        in     1       ``clk``     cluster link k valid, k = 0..3
``link{k}_data``         in     32      ``clk``     cluster or EOW word
``link{k}_ready``        out    1       ``clk``     cluster link k ready
``seg_valid``            out    1       ``clk``     segment word valid
``seg_data``             out    64      ``clk``     segment word
``seg_ready``            in     1       ``clk``     segment linker ready
``cfg_req``              in     1       ``cfg_clk`` control request
``cfg_we``               in     1       ``cfg_clk`` 1 for a write
``cfg_addr``             in     12      ``cfg_clk`` register address
``cfg_wdata``            in     32      ``cfg_clk`` write data
``cfg_ack``              out    1       ``cfg_clk`` control acknowledge
``cfg_rdata``            out    32      ``cfg_clk`` read data
``test_mode``            in     1                   test mode, 0 in ``func``
``scan_en``              in     1                   scan shift enable, 0 in ``func``
``scan_in``              in     8                   scan chain inputs
``scan_out``             out    8                   scan chain outputs, 0 while ``scan_en`` is 0
======================== ====== ======= =========== ==========================================

The port budgets are listed below. They count from the mean clock arrival at
the registers. Every input is driven by ``sg13g2_buf_4`` and every output
loaded with 20 fF.

=========================== ======================= ============== ==============
Ports                       Mode                    Input (ns)     Output (ns)
=========================== ======================= ============== ==============
``link*``                   ``func``                3.6            3.6
``seg_*``                   ``func``                2.9            2.9
``cfg_*``                   ``func``                18.0           18.0
``scan_*``, ``test_mode``   ``func``                3.571          3.571
every port                  ``shift``               18.0           18.0
=========================== ======================= ============== ==============

2. Cluster links
================

2.1 Transfer
------------

A word is accepted in every ``clk`` cycle in which ``link{k}_valid`` and
``link{k}_ready`` are both high. ``link{k}_ready`` is driven from a register
and does not depend on ``link{k}_valid`` in the same cycle. The sender may
raise ``link{k}_valid`` at any time and must hold the word until it is
accepted. The word formats are given in the specification, section 4.
Above 64 wires (``tsf80``) the wire number of a cluster word has 7 bits,
with bit 6 in bit 4 of the word, which ``tsf`` ignores.
While ``link{k}_valid`` is low the sender may drive any value on
``link{k}_data``, and the block reads none of it.

2.2 Window numbers
------------------

Every EOW word carries in bits 7:0 the number of the window that it closes.
Bits 30:8 of an EOW word are reserved and ignored. Windows are numbered from
0 after each core reset, 8 bits wide and wrapping, as ``STATUS`` bits 15:8
show (section 5). The link receiver must count windows in the same way and
end each window on each link with exactly one EOW word that carries the
window's number, after the link's clusters of that window. The receiver
must restart its count at 0 at every core reset of the block and
drop any word that it holds, because a count left at window 200 would make
every EOW word late for 56 windows. An EOW word 1 to 127 windows ahead of
the open window realigns its link, and so does one late EOW word after a
forced close (section 2.4). While a link's count is 128 to 255 windows ahead
of the block's, every EOW word on it is late (specification, section 7.3).

2.3 Ready
---------

``link{k}_ready`` is low in each of the following cases:

1. while the core is in reset, during the vote clear after reset, and while
   no window is open (run bit clear);
2. from the cycle after link k's EOW word is accepted until the window
   closes, or, for a link without its EOW word, from the cycle after the
   timeout expires, until the window closes, and for an EOW word numbered
   1 to 127 windows ahead of the open window, until the window with its
   number closes;
3. while the link's skid register holds two words.

2.4 Outcomes where transfers meet
---------------------------------

The outcomes where transfers can meet on one resource are listed below.

================================================ =========================================================
Case                                             Outcome
================================================ =========================================================
Two or more links write one queue bank in a      The bank's round-robin arbiter orders them. The order
cycle                                            between links is free, the order within a link is kept.
                                                 A waiting link is granted before any other link is
                                                 granted twice.
A cluster for a wire whose queue is full         Accepted, dropped, ``QUEUE_FULL`` + 1.
A cluster for a wire of another layer, or for a  Accepted, dropped, ``WRONG_LINK`` + 1, also when it is
wire numbered ``WIRES`` or more                  the last word before a forced close.
Merge read and crossbar write on one queue        Never on one address (specification, section 6.3).
bank in a cycle
Votes on one bin at read distance 1, 2 or 3       Each sees the count left by the one before
                                                  (specification, section 10.4).
A window's EOW words complete while the previous  The window stays open with its links held until the
window is still in the merge unit                 merge unit releases the previous window.
EOW missing on a link                             Forced close ``TIMEOUT + 3`` cycles after the first
                                                  EOW word of the window is accepted at its port,
                                                  ``LINK_ERRORS`` + 1.
EOW word numbered 1 to 127 windows ahead of the   ``LINK_ERRORS`` + 1. The link is done for the open
open window (the link lost one or more EOWs)      window and held. The word counts as the link's EOW of
                                                  each later window until the window with its number,
                                                  and those windows close without the timeout and
                                                  without a further error.
EOW word numbered 128 to 255 windows behind the   The link's clusters accepted in the open window ahead
open window (late, after a forced close)          of the word are discarded from the queues and the hit
                                                  map, but stay counted in ``CLUSTERS``.
                                                  ``LINK_ERRORS`` + 1. The link stays ready.
Late EOW word on a link whose window has been     The open window closes when the other links and this
closed by the timeout, then that link's EOW of    link's normal EOW have arrived, with only the clusters
the open window                                   sent after the late word.
Fourth EOW word accepted in the cycle in which    Normal close, no link error (specification, section
the timeout expires                               7.2).
================================================ =========================================================

3. Segment link
===============

A segment word is transferred in every ``clk`` cycle in which ``seg_valid``
and ``seg_ready`` are both high. Once ``seg_valid`` is high, it and
``seg_data`` hold until the transfer. ``seg_valid`` is driven from a
register. A window's words leave in the order of the specification, section
11.2, and the words of one window leave before any of the next. While
``seg_ready`` is low, the block takes in windows until its pipeline is full
and then holds the links. How many it takes in is free.

4. Control port
===============

4.1 Transfer
------------

The control port is a four-phase request/acknowledge port on ``cfg_clk``.

1. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and (for a
   write) ``cfg_wdata``, and holds them until ``cfg_ack`` is high.
2. The block performs the access in the core domain and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The host drops ``cfg_req``.
4. The block drops ``cfg_ack``. The host may then start the next transfer.

A request raised before the block is ready for it (``cfg_ack`` still high, or
the core side of the previous transfer not yet idle) waits. A transfer takes
about three ``cfg_clk`` cycles and four ``clk`` cycles from ``cfg_req`` to
``cfg_ack``.

4.2 Outcomes where transfers meet
---------------------------------

The outcomes where a control transfer meets other activity are listed below.

================================================ =========================================================
Case                                             Outcome
================================================ =========================================================
Write to a table entry or ``THRESHOLD`` during   Only the shadow register changes. The open window keeps
a window                                         its live settings.
``COMMIT`` set during a window                   The shadow set is copied at the next window open.
Write to a counter in the cycle it counts        The write wins: the counter reads 0.
Request while the core is in reset               Not acknowledged until the core leaves reset, then
                                                 performed.
Core reset after the core has performed a        The access has taken effect and the reset then returns
request, before ``cfg_ack`` has returned to 0    every register to its reset value. If ``cfg_ack`` has
                                                 not returned to 0 when the core leaves reset, the access
                                                 is performed again. A read then returns the value from
                                                 before the reset, the reset value, or a bitwise mix of
                                                 the two.
``COMMIT`` written in the cycle of a window open A copy pending from an earlier write is made at that
                                                 open. ``COMMIT`` stays set, so the write is copied at the
                                                 next open.
Write to a table entry or ``THRESHOLD`` in the   Not part of the copy made at that open.
cycle of a window open
Control reset during a transfer                  ``cfg_ack`` and ``cfg_rdata`` go to 0. A write takes
                                                 effect if its request reached the core before the reset,
                                                 so the register holds the old or the new value.
================================================ =========================================================

5. Registers
============

Registers are 32 bits wide at word addresses on ``cfg_addr``. Bits not
listed read 0 and ignore writes. An address not listed reads 0 and ignores
writes, and its transfer is acknowledged. All registers are in the core
domain and are reset by ``rst_n`` alone. The map and every field are the
same at every size.

The register map is listed below.

========== =================== ====== =========== ==============================================
Address    Name                Access Reset       Function
========== =================== ====== =========== ==============================================
0x000      ``CONTROL``         rw     0x0         bit 0 ``RUN``, bit 1 ``COMMIT``
0x001      ``STATUS``          ro     0x0         bit 0 vote clear busy, bit 1 window open,
                                                  bits 15:8 number of the open window, or of
                                                  the next window while none is open
0x002      ``THRESHOLD``       rw     0x4         bits 9:0, shadow threshold
0x003      ``TIMEOUT``         rw     0x1000      bits 15:0, EOW timeout in cycles, 0 disables
0x004      ``LIVE_THRESHOLD``  ro     0x4         bits 9:0, live threshold
0x010+s    ``TABLE[s]``        rw     see below   bits 9:0 ``base``, bits 23:16 ``slope``,
                                                  s = 0..15, shadow table
0x020      ``WINDOWS``         wc     0x0         windows closed
0x021      ``CLUSTERS``        wc     0x0         clusters written to the queues
0x022      ``WRONG_LINK``      wc     0x0         cluster words for a wire of another layer
0x023      ``QUEUE_FULL``      wc     0x0         clusters dropped at a full queue
0x024      ``LINK_ERRORS``     wc     0x0         windows closed by the timeout, and EOW words
                                                  numbered for another window
0x025      ``PAIRS``           wc     0x0         radius pairs issued
0x026      ``OUT_OF_RANGE``    wc     0x0         votes dropped outside the bin range
0x027      ``SEGMENTS``        wc     0x0         segment words sent
========== =================== ====== =========== ==============================================

``TABLE[s]`` resets to ``base = 64 s`` and ``slope = 16``.

``RUN`` enables the opening of windows (specification, section 7.1). Writing
1 to ``COMMIT`` requests the copy of the shadow table and threshold to the
live set at the next window open. ``COMMIT`` reads 1 until the copy is made.
Writing 0 to ``COMMIT`` has no effect.

The counters (access wc) are 16 bits wide and wrap. A read leaves a counter
unchanged, and any write sets it to 0. A counter counts every event of a cycle, up to four in one cycle.
