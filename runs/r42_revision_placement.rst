.. ==========================================================================
.. r42_revision_placement.rst
.. Placement of the new revision and the link gate's enable cell
.. ==========================================================================

R42: placement of the new revision
==================================

``tsf`` placed from the new RTL read WNS -0.62 ns at slow and ended the
placement's global route with 156 overflows (P64N, R40), where release
2.0's RTL on the same flow read +0.13 ns and none. The bank registers of
row B had gone north of the row, and bank 7's copy of ``read_start``
stood 1.85 mm west of its bank. This record gives the trials that found
the cause, the placement change and the one RTL change that the tree's
timing asked for.

Bank registers north of row B
-----------------------------

The registers of each queue bank were counted by band on the placed
databases (the channel between the rows, or north of row B).

======== ======================================== ===============================================
Run      Placement                                Banks with most registers north of row B
======== ======================================== ===============================================
P64N     ``tsf``, no anchors                      4 (145 of 214), 6 (197), 7 (185)
P80A     ``tsf80``, no anchors                    5 (184), 8 (202), 9 (202)
P64R     ``tsf``, anchors at all eight banks      4 (184), 6 (91), 7 (107)
P80R     ``tsf80``, anchors at all ten banks      5 (156), 8 (184), 9 (184)
C64A-2   ``tsf``, anchors at row B, copies moved  4 (185), 6 (179)
P80C     ``tsf80``, as C64A-2                     5 (99), 8 (184), 9 (184)
======== ======================================== ===============================================

The registers that stray belong to row B's banks at the ends of the
strip, where the centre band north of them holds no vote macro and few
cells. At 80 wires the registers of banks 8 and 9 are pulled there by
the top-level registers of the same banks (``bank_open_count``,
``capture_next``, ``closed_two``), which lie in the same place.

Anchors
-------

The placement script now holds, during global placement, the 18
registers that address each macro of row B (8 read address bits, 8 write
address bits, the write enable and the bank's ``read_start`` copy) in the
channel beside the macro's address pins. After global placement each
``read_start`` copy moves to the middle of its loads.

=========== =================================== ============== ============ =========== ==========
Run         Placement                           WNS / TNS (ns)  Overflow    Wire (m)    Next stage
=========== =================================== ============== ============ =========== ==========
P64N        no anchors (581d862)                -0.62 / -1.62   156         n/a         not run
P64R        anchors at all banks (93278ac)      +0.10 / 0       5           6.42        tree -1.67, global route -1.43
C64A-1      anchors at row B                    +0.10 / 0       0           6.08        not run
C64A-2      anchors at row B, copies moved      +0.11 / 0       0           6.09        tree -0.24 (C64B), global route -0.09
C64A-3      no anchors, copies moved            -1.19 / -2.13   not run     not run     not run
=========== =================================== ============== ============ =========== ==========

The C64A trials ran on the RTL of 93278ac with four threads. Two faults
showed in P64R. Beside row A's macros the anchors shared the rows of the
link isolation cells, and the global route took bank 2's 250 um
``read_start`` net round to the die's south edge (0.50 pF, 1.56 ns of
slew, -1.43 ns at global routing). The tree stage's setup repair also left
a chain of 48 single ``sg13g2_buf_1`` on the path from ``u_merge.active`` to
``u_merge.remaining[18]``, and read -1.67 ns after its hold repair. The
repair itself reported -0.044 ns when it ended. No such chain came back in
C64B or in the runs below, and its cause is not known.

Link gate enable
----------------

After the tree of C64A-2 (C64B) the worst path ran from ``link3_valid`` to
link 3's clock gate at -0.24 ns. Of the path, 0.39 ns lay in the AND of
valid with ready (a NAND and an inverter) ahead of the RTL's OR cell. The
RTL now makes each link's enable in one ``sg13g2_a21o_1`` (valid AND ready,
OR the wake terms), so the pin again reaches the gate through a single
kit cell (specification, section 14; design review, W6). The bench at
every size, the held-valid and timeout-write tests and sign-off's
function group pass on it (BN2, FC3, FC4), and the copy with the gate on
valid alone still fails the held-valid test.

Trials not taken
----------------

* Every register of each bank held beside its macro: global placement
  diverged (GPL-0305) on the held rows (P80H).
* The crossing registers of ``tsf80`` spread over the width of Q7 instead
  of eight columns at the strip's centre: 2,393 overflows against 55
  (P80S), with row B's band over 100 % from Q7 to Q9.
* Every cell that the band vote gives the channel fenced into the channel
  by an exclusive region: legalization failed on three repair buffers of
  ``tsf`` (P64F), and ``tsf80`` legalized with the channel 66.5 % full but
  read -6.09 ns (P80F). Release 1.0's fences for every band had failed to
  legalize as well (P11a).
