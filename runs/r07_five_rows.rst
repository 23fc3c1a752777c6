r07: tile at five rows
======================

The package now sets five rows per tile. The tile synthesized to 19,102
cells and 3,317 flops (179,523 um2), so the outline grew to 537.74 by
598.40 um (0.322 mm2) at the same width and 58% utilization. The six scan
chains hold 552 and 553 flops. Nothing else changed from r06, and the flow
ran through the GDS in 2 minutes 42 seconds.

================ ========= ========= ========= =============
Stage            WNS       TNS       Hold      Utilization
================ ========= ========= ========= =============
placement        +0.163    0.000     (ideal)   73%
clock tree       +0.074    0.000     0.076     78%
routing          -0.060    -0.310    0.075     79%
================ ========= ========= ========= =============

The router finished clean. The tree reached 2.01 to 2.09 ns of latency
with 89 ps of skew, and hold repair put in about 1,100 buffers with the
0.15 ns margin of r06.

The misses after routing were all at the ports, where the inputs land on
flip-flops and the outputs leave them with 1.3 to 1.5 ns inside the tile::

  Startpoint: operand_c[120] (input port clocked by clk)
  Endpoint: source_q[376]$_DFF_P_
     1    0.010    0.130    0.223    9.788 v input593/X (sky130_fd_sc_hd__buf_1)
     1    0.006    0.062    0.235   10.023 v hold10883/X (sky130_fd_sc_hd__clkbuf_2)
     1    0.004    0.047    0.185   10.208 v hold15737/X (sky130_fd_sc_hd__clkbuf_2)
     1    0.002    0.042    0.223   10.432 v hold9636/X (sky130_fd_sc_hd__clkbuf_4)
                                    -0.060   slack (VIOLATED)

The input budget is 0.0 ns early and 7.2 ns late. The capture flip-flops
sit up to 0.13 ns later on the tree than the mean arrival that the budget
counts from, so hold repair delays the input by 0.64 ns, which the setup
side then lacks. r08 to r11 trade the two repair margins against each
other, and r09 moves the chain pins.
