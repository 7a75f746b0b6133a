..
   ===========================================================================
   2026-12-20_synth_rows.rst : first synthesis at ROWS 8 and 12
   ===========================================================================

======================================
Run record: synthesis at ROWS 8 and 12
======================================

The parity engine was synthesized at both allowed values of ROWS with the
project's synthesis script at the SS corner and 1.0 ns, from commit
6ae7c3f, with `make synth ROWS=8 BUILD=build/rows8` and
`make synth ROWS=12 BUILD=build/rows12`. Cells are counted on the
synthesized netlist without buffers and ties, as the specification
requires (section 9). The synthesis report lines are quoted below.

.. code-block:: text

   ROWS=8    cells 65451   registers 15209   area 32460.757   worst slack -192.8687
   ROWS=12   cells 69521   registers 15241   area 32979.265   worst slack -152.3329

The table below gives the counts. The area includes the 22,940 um2 of
the 18 macros, and the slack is the synthesis estimate with ideal clocks
and fan-out wires, before any repair.

.. table:: Cells at the two values of ROWS

   ===== ============ ================ =========== ===========
   ROWS  all cells    buffers and ties logic cells distance to
                                                   51,000
   ===== ============ ================ =========== ===========
   8     65,451       81               65,370      14,370
   12    69,521       97               69,424      18,424
   ===== ============ ================ =========== ===========

ROWS = 8 comes nearer the planned 51,000 cells and is kept. Both counts
lie above the plan's estimate, mainly because the 16 bank slices hold
two 128-bit word buffers each (3,072 flops) and the descriptor table
with its read multiplexer takes about 8,000 cells. At ROWS = 8 the worst
code (648 bits, rate 1/2) takes 38 cycles per codeword, which gives the
bench's worst_code_bits_per_cycle of 16.98 (bench run workload).
