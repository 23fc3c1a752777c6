t07 and t08: rows only where the top's logic belongs
====================================================

t07 repeated t05 on the present state: the committed sensor LEF, the
constraints that hold ``test_mode`` at 0, the tile abstract of r07 and the
2,450 by 1,960 um outline. Global routing failed as before::

  Total  1695987  853184  50.31%  17 / 29 / 31212
  [INFO GRT-9011] Tightest area (2332.2, 1352.4) (2359.8, 1380.0) um:
  1292% of what detailed routing can fill; 15.3% of the die is above 100%.

Cause. The top had rows almost everywhere outside the macros and the bus
channels, 1.32 mm2 for 0.31 mm2 of cells (23.4%), so the placer spread its
logic over the whole die at the density target of 0.40. Counting the named
flip-flops of the placed top by area showed 739 of the register file's
2,064 in the SRAM band, 106 in the south-east corner and 273 below the east
channel, and the schedule's retirement slots (430 flip-flops) in the
south-east corner, 2 mm from the ``core_done_*`` ports that they drive. Every
select line of the register file then spanned the die, and the spine's
horizontal overflow (400 to 660 tracks per 100 um square) came from that
smear more than from the buses.

Fix. The top's logic gets rows only where it belongs, and every other area
is cell-free (a hard blockage, under which ``tapcell.tcl`` cuts the rows):
the spine under tiles 1 and 2 for the register file, issue and writeback,
the channels between the SRAMs that their data pins face, a band south of
the sensor ring, and 200 um of the south-east corner for the AXI slave and
the loader. The margins beside the tile row, the gaps between SRAMs that
only address pins face, and a bus band of 80 um under tiles 1 and 2 are
cell-free. The rows came to 0.594 mm2, and the placed cells fill 52% of
them, which meets the 55% that the requirements give the top's own logic
(the rule check allows 50 to 60%). The placement density target rose from
0.40 to 0.60 to match.

t08 also read a stand-in of the tile abstract in which ``chain_in[k]`` sits
at the height of ``chain_out[(k + 32) mod 128]``, the pin order that the top's
rotation of the chain word by one lane needs (see t09). The vertical
overflow in the gaps between tiles and at the tile row's corners vanished
with it.

============================== ========= =========
Figure                         t07       t08
============================== ========= =========
rows for the top's logic (mm2) 1.321     0.594
top's cells, placed (um2)      309,656   310,545
utilization of those rows      23.4%     52.2%
placed WNS, all paths (ns)     -1.422    -0.913
clock-tree WNS (ns)            -0.670    -1.796
total congestion (tracks)      31,212    17,649
============================== ========= =========

The clock-tree WNS got worse: the spine was too full at the new density,
so the placer pushed the retirement slots and the issue register into the
south-east corner and the SRAM channels (``slot_valid`` to ``core_done_valid``
read -1.796 ns). The remaining overflow sat in the spine, where the
returning chain's buffers had landed, and at the east end of the channel
between the SRAM rows. Both are taken up in t09 to t12. The clock-tree WNS
of these runs is the flow's own repair, before the constraints were read
again after the tree.
