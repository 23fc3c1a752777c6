First synthesis and the choice of ROWS
======================================

Both levels were synthesized at full size with the project's synthesis
script (slow corner ss_100C_1v60, 8.978 ns, registers kept), the tile on
its own and the top with the tile, the SRAMs and the sensor as boxes. The
tile was synthesized at four rows, the planned size, and again at five.

=============================== ======== ========= ============
Netlist                         Cells    Registers Area (um2)
=============================== ======== ========= ============
ixf_tile, ROWS = 4              15,439   2,785     146,154
ixf_tile, ROWS = 5              19,102   3,317     179,523
ixf_top, own logic              16,150   4,001     (see below)
four tiles and the top, ROWS=4  77,906
four tiles and the top, ROWS=5  92,558
=============================== ======== ========= ============

The top's area figure from synthesis includes the macros and is not
comparable. The plan estimated about 20,000 cells per tile and 105,000
in all. Five rows come nearest on both counts (19,102 against 20,000, and
92,558 against 105,000), so ``ROWS`` is set to 5, the top of the accepted
range. The context image holds five rows: 65 + 5 x 175 = 940 bits below
the class descriptor at bit 942. Six scan chains of at most 700 take the
3,317 flip-flops of a five-row tile.

Synthesis's own layout estimate at five rows missed the clock by 0.62 ns
in the tile, on the result port budget, and the top by a path from the
load entry into a register file clock gate. Both are followed up at
placement (runs/README.rst).
