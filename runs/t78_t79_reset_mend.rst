t78 and t79: the top laid out again for the reset mends
=======================================================

Commit 8cb6b7b changes the top's RTL after the freeze for three reset
defects: the AXI side now reads the fabric's reset at once, the store
data register holds through ``rst_n``, and the flip-flops that decide the
register file's write enables take the reset synchronously. The tile's
RTL is unchanged, and its layout was built again byte for byte. The top
was laid out once for all three, by a new run of the whole flow at four
threads from an empty build folder.

t78: the flow as it stood
-------------------------

Synthesis gives 16,535 cells against 16,923 (s20), 4,048 of them
registers. Its estimate before any repair reads -1.63 ns against -0.16 ns
on the old RTL, on the dispatch paths into the issue buffer, the schedule
and the load entry, whose flip-flops now take the reset through their
data input. The clock tree's repair recovers it.

================================ ============ ============ ========
Step (t78)                       Setup (ns)   Hold (ns)    Overflow
================================ ============ ============ ========
clock tree, after repair         +0.483       +0.080       --
global route, after repair       +0.195       +0.074       1,257
ECO, before                      +0.317       +0.075       --
ECO, after the clock re-aim      +0.317       +0.032       --
ECO, after the repair rounds     +0.311       +0.033       --
ECO, each corner on its own      +0.312       -0.081       --
rules
ECO, after the hold round        +0.313       +0.031       --
================================ ============ ============ ========

Detailed routing left no violation. The hold round gave a delay cell to
63 endpoints, 62 of them configuration inputs of the tiles and one tile
2's ``issue_variant[1]``, where s20's round had 27 (19 AXI read data bits,
8 configuration inputs). Sign-off of the layout groups
(``signoff run signoff/ixf_top.toml --only logic,layout,decks,timing,goals``)
passed every check but two::

  OPEN  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 105 pins over; worst u_tile2/issue_variant[1] 2.617 ns (at most 0.7247),
             hold_delay92167/X 2.614 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold_delay92167/X 176.7 fF (at most 100.7)
  ERROR lvs          11 of 12 items passed
        error inside/ixf_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds
             and sign that off first

The LVS error is the order of that run, which had not signed the tile off
first. The slew and load are the hold round's: a tile pin lies above the
bus band, which holds no rows, so each delay cell placed at its pin was
legalized below the band and drove the band's wire itself (hold_delay92167
sat 283 um from tile 2's pin). With 63 such cells most of the 105 pins
were theirs.

t79: the hold round's cells at the driver
-----------------------------------------

Commit 1a94ed5 places the hold round's cells at the net's driver when the
endpoint is a tile pin: a ``buf_4`` that drives the wire to the pin, with
the delay cell in front of it. Endpoints on cells keep their delay cell at
the pin. t79 is t78's routed database with the ECO stage run again.

============================================ ============ ============
ECO step (t79)                               Setup (ns)   Hold (ns)
============================================ ============ ============
each corner on its own rules                 +0.312       -0.081
after the hold round (63 pairs of cells)     +0.309       +0.031
flow's report of the routed top              +0.307       +0.031
============================================ ============ ============

191 nets were routed again; the first pass of detailed routing left 919
violations and the following passes none. Sign-off of the timing group::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 37 pins over; worst load_slew90326/A 1.045 ns (at most 0.75)
  PASS  slack        45 of 45 items passed
  figures: setup_slack_ns=0.32093 hold_slack_ns=0.023302

Of the 37 pins, 11 are on four eastern halves of the returning chain that
leave their met5 track (``chain_middle206``, ``230``, ``242`` and ``266``
with their diodes, ``chain_east228``, ``240`` and ``264``, 0.75 to
0.79 ns), 25 on long nets of the spine's upper rows and the east channel,
where the rows for repeaters end below the bus band (repair buffers, their
loads and three tiles' result pins, worst 1.045 ns), and one is tile 2's
``issue_variant[1]`` at 0.756 ns against the tile pin's 0.725 ns, behind
its hold buffer. These are the causes of s20's 27 pins on a new
placement; no load pin is over.

Flat timing on t79 (``make check-flat-timing check-tile-budgets`` on
the partial sign-off outputs)::

  PASS flat_timing_setup_func_ss: worst slack +0.300 ns
  PASS flat_timing_hold_func_ff: worst slack +0.023 ns
  PASS flat_timing_setup_shift_ss: worst slack +16.609 ns
  PASS flat_timing_hold_shift_ff: worst slack +0.023 ns
  crossing clk to axi_clk setup: worst slack +2.965 ns
  crossing axi_clk to clk setup: worst slack +0.724 ns
  crossing clk to axi_clk hold: worst slack +0.097 ns   (ff)
  crossing axi_clk to clk hold: worst slack +0.800 ns   (ff)

The tile budgets: 53 of 64 met, against 48 on s20. The ECO re-aims the
tiles' clock pins to 3.881, 3.696, 3.913 and 3.820 ns against an aim of
3.859 ns, so tile 3 no longer sits 0.37 ns after tile 2. Six rows of the
pending list passed and were removed, and one was added:

============ ================== ========== ===================
Tile         Figure             Margin     Pin
============ ================== ========== ===================
0            config, early      -0.206     config_data[37]
0            operand, early     -0.066     operand_c[36]
1            config, early      -0.206     config_data[2]
2            chain_in, early    -0.149     chain_in[130]
2            config, early      -0.258     config_data[31]
2            operand, early     -0.037     operand_b[55] (new)
2            result_row, early  -0.116     result_row[2]
3            chain_in, early    -0.013     chain_in[130]
3            config, early      -0.296     config_data[29]
3            operand, late      -0.101     operand_a[77]
3            result, late       -0.004     result[125]
============ ================== ========== ===================

The hold round gives its cells only to pins under the tile view's hold
margin of 0.03 ns, so the configuration inputs still arrive earlier than
the budget's 0.2 ns.

Before and after
----------------

==================================== ================ ================
Figure                               s20 (old RTL)    t79
==================================== ================ ================
synthesized cells of the top         16,923           16,535
sign-off setup / hold (ns)           +0.305 / +0.027  +0.321 / +0.023
pins over the slew limit, ss         27               37
pins over the load limit             0                0
flat setup ss / hold ff (ns)         +0.300 / +0.027  +0.300 / +0.023
tile budgets met                     48 of 64         53 of 64
hold round's cells                   27               63 pairs
==================================== ================ ================

Not run on t78 or t79: the function group (the bench of the mended RTL
was not in place yet), DRC of t79, and the own checks other than flat
timing and the budgets. ``make signoff`` on a fresh clone (s21) runs all
of them on the same layout.
