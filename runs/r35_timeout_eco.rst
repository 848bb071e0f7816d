.. ==========================================================================
.. r35_timeout_eco.rst
.. Release 1.2: the timeout start as a functional ECO, trials E1 to E5
.. ==========================================================================

R35: the timeout start as a functional ECO on release 1.1
=========================================================

The change
----------

Release 1.1 started the window timeout when the window's first EOW word
left its link's skid register (design review, W2). Release 1.2 starts it
from the word's acceptance at the link port (specification, section 7.2).
The RTL and bench changes are patches in ``eco/`` that make applies to a
copy under ``build/eco/src``; ``rtl/``, ``tb/``, ``model/`` and the flow
scripts of release 1.1 are unchanged, and ``make`` rebuilds 1.1's database
byte for byte (CK15's ``final.odb`` equals CK14's).

Each link registers an accepted EOW word (``eow_arrived``), and a cycle
later compares its number, from the skid register where it is the newest
word, with the open window. A word that is not late sets
``start_pending`` in the sequencer, and that sets ``word_seen``, now on
the free-running clock. The expiry stays ``TIMEOUT + 3`` cycles after the
acceptance. The reference model does not model the timeout's start and
is unchanged.

Bench
-----

The W2 case builds the stall of the first EOW word, 0 to 3 cycles, from
queue-bank contention that the bench drives at the ports and measures at
the links' ready outputs, and offers link 3's late EOW word from three
cycles before to three after the expiry (28 cases). New cases cover the
fourth EOW word in the expiry cycle with a stalled first word (``fourth``),
back-to-back windows at ``TIMEOUT`` 1 and 2 (``back_to_back``) and a core
reset in mid-count (``reset_core``).

.. list-table:: Bench runs, patched bench
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``make bench-timeout-frozen`` (seeds 1 to 4)
     - release 1.1
     - 4 of 4 seeds fail, as they must
   * - ``+test=links +case=timeout``, seeds 1 to 40
     - release 1.1
     - 40 of 40 fail
   * - ``make bench-timeout``, seeds 1 to 40
     - release 1.2
     - 40 of 40 pass
   * - ``make bench-links``, seeds 1 to 40
     - release 1.2
     - 40 of 40 pass
   * - every ``design.json`` run (sign-off bench)
     - release 1.2
     - 16 of 16 items pass (SO18)

The first lines of seed 1 on release 1.1's RTL:

.. code-block:: text

   ERROR cycle 23865: late EOW of link 3 offered 1 cycles after the timeout behind a first EOW held 1 cycles was accepted in that cycle
   ERROR cycle 23956: segment word 2f0a3c0718000000, expected 2f0a3c071f000000 (window 47)
   ERROR cycle 23957: segment word 2f19c40618000000, expected 2f19c4061f000000 (window 47)

The ``links`` run takes 0.4 s on seed 1 (0.2 s before).

The ECO stage
-------------

``make eco-stage`` synthesizes the patched copy with release 1.1's
script (38,207 cells), and takes the fan-in cones of the registers that
``eco/endpoints.txt`` names: five new registers and ``word_seen``, 196
gates at synthesis. On release 1.1's final database it then

1. creates the gates, the registers and their nets, each register beside
   a start register on its clock branch;
2. connects each cone input to the net of its register's or port's buffer
   tree nearest the cell, through a new buffer beside that net's pin when
   the cell is over 50 um away;
3. moves ``word_seen``'s next state and clock, and removes the three
   gates that then drive nothing;
4. legalizes with every start cell locked, buffers and sizes the new
   nets on placement estimates with every start cell and net kept from
   the repair, and adds delay cells where a new endpoint misses the hold
   margin;
5. routes again the nets whose pins changed, and the 168 clock lines
   with the double-width rule whole, as release 1.1's ECO rounds do.

Release 1.1 has no spare cells, so this is an all-layer ECO: new cells
stand in free sites on every row and their wires use every routing layer.
Release 1.1's final stage then writes the GDS, netlist, DEF and SPEF.

Trials
------

Each trial ran the stage on CK14's database with eight threads.

.. list-table:: ECO trials on CK14
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - E1
     - number compared at the port, from the link inputs
     - setup -5.21 ns at slow: ``link3_data[3]`` crossed 2.2 mm through
       an ``sg13g2_inv_1`` driving 0.20 pF (1.30 ns slew)
   * - E2
     - number compared in the link a cycle later; new nets repaired with
       the start kept
     - hold -0.10 ns at slow: link 2's new register, placed 840 um from
       its clock leaf, loaded it to 0.24 pF
   * - E3
     - new registers beside a start register on their clock branch
     - setup +0.16, hold -0.02 ns in the flow:
       ``clk_queue_south_west_net30322`` lost 470 um of its Metal5 run to
       the detailed route with no violation reported
   * - E4
     - ruled clock lines routed whole
     - flow +0.23 / +0.08 ns; sign-off failed only the slew of 28 pins,
       start nets of link 2's skid register read from 0.8 mm (1.165 ns)
   * - E5
     - start nets read from afar through a new buffer
     - SIGNOFF PASS with 30 checks (SO18)

Figures
-------

.. list-table:: Release 1.1 and the ECO
   :header-rows: 1

   * - Figure
     - Release 1.1 (CK14, SO17)
     - ECO (E5, SO18)
   * - Cells added, removed, moved
     - \-
     - 293, 3, 0 (limits 392, none, 0)
   * - Nets rerouted
     - \-
     - 569 (limit 700), 168 of them the ruled clock lines
   * - Setup, func at slow
     - +0.270 ns
     - +0.235 ns, ``link3_valid`` to link 3's ``eow_arrived``
   * - Hold, worst corner
     - +0.0504 ns, shift at fast
     - +0.0504 ns, shift at fast; +0.081 ns func at fast
   * - Clock report at slow, typical, fast
     - 2.704 / 0.453, 1.774 / 0.302, 1.231 / 0.205 ns
     - 2.704 / 0.457, 1.774 / 0.305, 1.231 / 0.207 ns
   * - Idle, quarter, full (standard cells, typical)
     - 13.4 %, 31.6 %, 28.61 mW
     - 13.48 %, 31.7 %, 28.65 mW
   * - IR drop, VSS
     - 0.278 %
     - 0.278 %
   * - Scan shift
     - 1,243 shifts
     - 1,243 shifts; the five new registers join no chain
   * - ECO stage run time
     - \-
     - 11 min 24 s (E5, with other runs on the machine)

The cells added are 196 cone gates, 5 registers, 70 tap buffers, 3
buffers that split a tree net that had no load to spare, and 19 buffers
of the repair. The new ungated registers and buffers raise idle power by 0.04
mW, and the idle ratio is 0.02 points under the 13.5 % aimed at.

Clean run, release run and hand-off
-----------------------------------

CK15 is ``make signoff`` of commit 4754c02 in a clone whose build folder
held release 1.1's stages as a clean checkout of commit c1cea66 had
written them from an empty folder. Release 1.1's inputs are equal at both
commits, so the content stamps kept those stages, and ``make signoff``
ran release 1.1's own scripts and sign-off, the ECO from synthesis of the
patched copy on, and the ECO's own scripts and sign-off, in 50 minutes.
A single run of 4754c02 from an empty folder was not made.

.. list-table:: CK15, SO19 and H8
   :header-rows: 1

   * - Run
     - Result
   * - CK15, release 1.1
     - ``final.odb`` equal to CK14's; SIGNOFF PASS with 29 checks; clock,
       scan shift, four-state and power scripts pass as in CK14;
       ``make check-regions`` fails (row ``unit_regions``)
   * - CK15, ECO
     - ``final.odb`` and ``final.def`` equal to E5's; SIGNOFF PASS with
       30 checks; clock report met at every corner; power 13.48 % idle,
       31.7 % quarter; scan shift and four-state pass
   * - SO19
     - ``signoff run signoff/tsf_eco.toml --release`` on CK15's ECO
       database: SIGNOFF PASS with 31 checks, the record compared equal
   * - H8
     - ``make eco-handoff``: every view read back; timing read-back
       +0.35 / +0.08 ns in func, +2.07 / +0.05 ns in shift
   * - DX4
     - the kit's extra rules on E5's GDS, equal to CK15's: 862 rules, no
       marker
   * - CK16
     - ``make signoff`` of commit ca61260 (the ``back_to_back`` case
       added) in CK15's build folder: SIGNOFF PASS on both
       configurations, the same figures, in 39 minutes
   * - SO20
     - ``signoff run signoff/tsf_eco.toml --release`` at ca61260 on E5's
       ECO database: SIGNOFF PASS with 31 checks, the record compared
       equal

Not run or open
---------------

* The five new registers are not scanned. Scan shift lists them as
  unscanned (``eco/unscanned.txt``) and fails without the list.
* A start of the closing window cannot reach the next window: the close
  comes four cycles after the last EOW word's acceptance at the earliest
  and the start sets the counter after three. The ``back_to_back`` case
  (design review, T4) therefore guards against a later change; it fails
  when the start is delayed by two more stages.
* The kit's extra DRC rules ran once, on E5's GDS (DX4, ``make
  eco-extra-drc``, 81 minutes): 862 rules, no marker. KLayout's
  ``strmcmp`` finds that GDS equal to CK15's. The rules last ran on release
  1.0's GDS (DX3), before the clock lines went to double width.
