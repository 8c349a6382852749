First synthesis of the 16-bit channel's top
===========================================

We synthesized ``bert_x16`` from its first RTL (``make x16-rtl``, then
``make build/bert_x16/synth/synth.v``) with the 1,066 MT/s grade's settings:
7.5 ns at the slow corner, the grade's lane views as two hard macros, clock
gating with the top's ungated list, and the revision ties kept. The grade's
top from release 1.5's base build is given beside it. The netlists are not
committed.

.. list-table::
   :header-rows: 1

   * - top
     - cells
     - registers
     - clock gates
     - buffers
     - standard-cell area (um2)
     - slack (estimate)
   * - ``bert_1066``, four lanes
     - 6,184
     - 2,094
     - 271
     - 287
     - 144,936
     - +0.22 ns
   * - ``bert_x16``, two lanes
     - 5,927
     - 1,882
     - 244
     - 287
     - 133,594
     - +0.22 ns

Cell counts include the lane and SRAM instances (four in ``bert_x16``, six
in ``bert_1066``), and the clock gates include the control clock gate. The
estimate of about 6,200 cells for the top holds. The derivative loses the bus
registers of two lanes (212 registers and 27 of their gates), and the rest
of the top is unchanged. The latest path is the program SRAM's read into its
output register, as in the grade.

The same run was checked three more ways:

- Equivalence of the synthesized netlist against the RTL
  (``make equiv-synth-bert_x16``) ended EQUIVALENT, exit 0, in 1.8 s, with
  the lanes and SRAMs compared at their pins.
- The revision check finds each of the eight metal revision bits on its
  low tie and read gate (``make x16-revision-check``).
- The revision test reads 0x4A582100 at 0x0C0 on the RTL and on the netlist
  from four starts (``make x16-identification-sim`` and
  ``x16-identification-sim-synth``). It fails as it should, from every start,
  on a copy of the netlist with bit 13 held at 0
  (``make x16-identification-sim-fault``).

The lane and common RTL of the derivative's copy equals the grade's, which
``make x16-rtl`` checks and ``make x16-rtl-fault`` shows failing on an
edited lane file.
