.. ==========================================================================
.. r18_wire_model.rst
.. Estimated against extracted parasitics, and the fitted wire model
.. ==========================================================================

R18: wire model
===============

Placement P10 gave +0.13 ns of setup and global route G6 +0.006 ns, but the
extracted F5 gave -2.70 ns. The clock insertion was 2.973 ns on the
placement estimate (C6) against 3.575 ns extracted. The worst net of F5
shows both causes. It is driven by ``place18846`` (``sg13g2_buf_1``) from a
merge head register towards tangent lane 0:

.. list-table:: Net ``net18845`` in F5
   :header-rows: 1

   * - Figure
     - Value
   * - Span of its pins (half perimeter)
     - about 674 um
   * - Global route guides
     - 1,411 um on Metal5, 425 on Metal4, 382 on Metal3
   * - Routed length
     - 1,898 um (1,357 um on Metal5)
   * - Wire capacitance, placement estimate
     - 0.12 pF
   * - Wire capacitance, flow extraction
     - 0.417 pF

The global router detoured the net to almost three times its span on
Metal5, and the kit's wire model prices Metal5 at 0.086 fF/um, less than
half of what extraction gives. The estimate at global route saw the
detour but not its capacitance, so the repair there passed nets that
extraction failed.

The wire model of Metal2 to Metal5 was fitted to the extraction of F5 by
least squares over 6,727 routed nets (``flow/scripts/fit_layer_rc.py``,
which writes ``flow/scripts/layer_rc.tcl``). The median error of the
capacitance fit is 13.9 %. The resistance includes the vias of each layer.

.. list-table:: Wire model per um, kit against fitted
   :header-rows: 1

   * - Layer
     - Kit R (ohm)
     - Fitted R (ohm)
     - Kit C (fF)
     - Fitted C (fF)
   * - Metal2
     - 2.54
     - 3.84
     - 0.169
     - 0.133
   * - Metal3
     - 1.54
     - 1.62
     - 0.183
     - 0.185
   * - Metal4
     - 0.63
     - 0.89
     - 0.166
     - 0.191
   * - Metal5
     - 0.68
     - 0.77
     - 0.086
     - 0.192

Every stage now reads the fitted model after the kit's (``read_wire_model``
in ``flow/scripts/load.tcl``). The clock tree model on Metal4 and Metal5
rose from 0.126 to 0.191 fF/um. On the same placement as before, the tree
stage's estimate of the register clock arrivals went from 2.97 ns (C6) to
3.68 ns (run C9, first try of the split tree), which agrees with the 3.575 ns
that F5 extracted. The decisions at placement and the tree are therefore
taken on the delays that extraction will show.

The detours are a separate cause: the centre band was congested where the
merge unit's selection, spread over both sides of queue row B, met the
lanes (R13). The floorplan and placement changes of R19 address that.
