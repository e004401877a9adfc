====================================
R01: first synthesis, count of pipes
====================================

The first synthesis of the full RTL, with two orifice pipes, gave 87,101
cells and 14,335 registers, and 2,593,790 um² with the seven macros. The
plan had estimated 38,000 cells with 9,000 flip-flops.

.. code-block:: text

   cells 87101
   registers 14335
   area 2593790.096
   worst slack -6.9092

Each orifice pipe measured about 13,900 cells, so a third pipe would take the
count further from the estimate. ORIFICE_PIPES stays at 2, the count nearest
38,000.

The excess comes from the registers (the parameter registers alone hold about
2,300 bits) and from about forty two-stage multipliers, each with its own
partial-product registers. Synthesis kept 1,434 addend registers that were
constant zero, which run R04 removed. The slack above is synthesis's own
estimate before any repair and decided nothing.
