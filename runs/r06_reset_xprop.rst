.. ==========================================================================
.. r06_reset_xprop.rst
.. Four-state simulation of the outputs after reset
.. ==========================================================================

R06: unknown outputs after reset
================================

``make xprop`` simulates the RTL in Icarus 13 with every register unknown at
the start. Icarus does not read the RTL as written. It rejects a variable
index into a packed array that is followed by a part select or a second
index, which occurs in ``tsf_queue_bank``, ``tsf_queue_xbar`` and
``tsf_merge``:

.. code-block:: text

   rtl/tsf_queue_bank.sv:97: error: A reference to a net or variable (`write_slot') is not allowed in a constant expression.
   rtl/tsf_queue_bank.sv:97: error: Array index expressions must be constant here.

The files of ``design.json`` are therefore elaborated by Yosys
(``read_slang``, then ``proc`` and ``bwmuxmap`` only) into one Verilog
module, in which no register has an initial value. The kit models of
``sg13g2_slgcp_1`` and ``sg13g2_and2_1`` and the kit SRAM model under
``FUNCTIONAL`` complete it. The target takes 3.6 s.

The sequence is listed below. Clocks run throughout, with ``cfg_clk`` offset
from ``clk``, and every input is driven to a known value.

=== ==========================================================================
#   Step
=== ==========================================================================
1   ``rst_n`` low for 3 ``clk`` cycles and ``cfg_rst_n`` for 3 ``cfg_clk``
    cycles, asserted together from the unknown state
2   ``THRESHOLD`` = 1, ``RUN`` and ``COMMIT``, a read of ``STATUS``
3   one window with a hit pair (wires 5 and 21), then its segment word
4   a second window, and ``rst_n`` alone for 3 cycles while its pair is in
    the pipeline
5   ``cfg_rst_n`` alone for 3 cycles, one cycle into a read of ``WINDOWS``
6   settings and ``RUN`` again, a read, a third window and its segment word,
    then 300 idle cycles
=== ==========================================================================

``link*_ready``, ``seg_valid`` and ``scan_out`` are sampled on every falling
edge of ``clk`` from the end of the first core reset, and ``cfg_ack`` and
``cfg_rdata`` on every falling edge of ``cfg_clk`` from the end of the first
control reset. Each must be known, ``scan_out`` must be 0, and ``seg_data``
must be known while ``seg_valid`` is high. The run fails unless it has
sampled 300 core and 50 control cycles and seen an acknowledge and two
segment words.

.. code-block:: text

   core cycles 875, control cycles 154, segment words 2, acknowledged cycles 6
   XPROP PASS

``make xprop-bad`` deletes the reset of ``cfg_ack`` in a copy of
``tsf_cfg_port.sv`` in the build folder. Yosys warns that the register has
no reset value, and the check fails at the first control sample after the
reset.

.. code-block:: text

   tsf_cfg_port.sv:77:30: warning: asynchronous load value missing for variable '\u_cfg_port.cfg_ack'
   FAIL 205.3 ns: cfg_ack unknown

The elaborated model is not exactly as optimistic as the RTL. An ``if``
becomes a multiplexer that passes an unknown condition on as unknown,
which is more pessimistic than a simulator running the RTL. A ``case``
becomes a parallel multiplexer whose unknown select takes the default, as
in the RTL. The SRAM model treats an unknown enable as low.

Not checked: start states other than all unknown, resets in every cycle of
a control transfer, and the gate-level netlist.
