Clock gate bound
================

The lane of the 1,066 MT/s grade was synthesized again from release 1.3's
RTL copy with the grade's script, once as released and once with the bound
on registers behind one gate raised to 64, to see why a gate drives three
to six registers. Only the synthesis ran; no layout was made of the second
netlist.

.. list-table::
   :header-rows: 1

   * - netlist
     - gates
     - registers a gate
     - distinct enables
     - cells
     - cell area (um2)
     - worst slack in synthesis (ns)
   * - as released
     - 871
     - 3 to 6 (616 gates with 6)
     - 172
     - 23,769
     - 873,769
     - +0.008
   * - bound at 64
     - 683
     - 4 to 8 (341 gates with 8)
     - 172
     - 23,597
     - 868,051
     - +0.029

Without a bound, synthesis sizes each gate's group by the gate cell's single
drive. With the bound raised, the kit's fanout limit of 8 binds, since
synthesis assumes no buffer behind a gate. The top's 270 inferred gates serve 74
enables. The power note's section Clock gating draws the conclusions.
