Trial synthesis
===============

The first full RTL (``TD_LANES`` = 8, Verilator lint clean) was synthesized by
``make synth`` with the settings of ``flow/config.mk``. The stock Verilog reader
of Yosys stopped on ``return`` inside a function of ``td_color_converter``::

   rtl/td_color_converter.sv:47: ERROR: syntax error, unexpected TOK_CONSTVAL

The flow now reads the RTL with the slang frontend (``SYNTH_HDL_FRONTEND =
slang``), and synthesis then took 70 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, buffers and inverters included
     - 62,331
   * - flops (``DFFHQNx1``, ``DFFASRHQNx1``)
     - 6,563 and 2
   * - SLVT cells
     - 9,424 (15.1%)
   * - cell area
     - 6,829 um2
   * - macros
     - 6 of 8

Synthesis removed both chunk RAMs (``u_chunks.u_ram0`` and ``u_ram1``)
together with the lanes' chunk slots and decode windows, because their read data
reaches no output in the netlist. Both macros and the lanes' ``window`` are still
present after Yosys's ``synth -flatten -run :fine`` on the same sources, so they
are lost in the later steps of the ORFS script (memory mapping, ``setundef
-zero``, ``opt -purge`` or ABC). Which one is not yet known. The
floorplan stage stops on it, as it should::

   Error: floorplan.tcl, 54 floorplan: expected 2 chunk and 6 coefficient macros, found 0 and 6

Nothing after synthesis was run on this netlist. The die cannot be sized until
the chunk RAMs survive synthesis, because the size follows from the cell area
and the macro area.
