Waialeale-IXF interface
=======================

This page gives everything that can be seen at the fabric's ports and
registers, cycle by cycle where the core depends on it. The testbench and
the reference model are written from it. The internal design is in the
specification.

Cycle numbering: edge *n* is a rising edge of ``clk``, and cycle *n* is the
time from edge *n* to edge *n+1*. A request is handshaken at edge *n* when
valid and ready are both high in cycle *n-1*. Inputs are sampled and outputs
change only at rising edges.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ====================================================
Port           Dir   Width Description
============== ===== ===== ====================================================
clk            in    1     fabric clock, 111.375 MHz (8.978 ns)
axi_clk        in    1     AXI4-Lite clock, 55.6875 MHz, ``clk`` divided by two,
                           rising edges on rising edges of ``clk``
rst_n          in    1     fabric reset, active low, asynchronous assertion,
                           held low for at least four ``clk`` cycles
axi_rst_n      in    1     AXI reset, active low, asynchronous assertion,
                           held low for at least four ``axi_clk`` cycles
scan_en        in    1     scan shift enable, 0 in functional mode
test_mode      in    1     bypasses the reset synchronizers for test, 0 in
                           functional mode
scan_in        in    32    scan chain inputs
scan_out       out   32    scan chain outputs
============== ===== ===== ====================================================

Core interface (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ===== ==============================================
Port                  Dir   Width Description
===================== ===== ===== ==============================================
core_issue_valid      in    1     instruction request
core_issue_ready      out   1     instruction accepted when high with valid
core_issue_opcode     in    8     {context[3:0], variant[1:0], class[1:0]}
core_issue_rs1        in    4     source A
core_issue_rs2        in    4     source B
core_issue_rs3        in    4     source C
core_issue_rd         in    4     destination
core_load_valid       in    1     load request: write ``core_load_data`` to a
                                  register
core_load_ready       out   1     load accepted when high with valid
core_load_rd          in    4     register written
core_load_data        in    128   value written
core_store_valid      in    1     store request: read a register
core_store_ready      out   1     store accepted when high with valid
core_store_rs         in    4     register read
core_store_data_valid out   1     high for one cycle with the store's data
core_store_data       out   128   store data, held until the next store's data
core_done_valid       out   1     a fabric result is written in this cycle
core_done_rd          out   4     register written
===================== ===== ===== ==============================================

Every core output comes from a flip-flop, except ``core_done_valid``,
which is the retirement schedule's flip-flop gated by the fabric's
synchronized reset so that it falls at once with ``rst_n``. Every ready
depends only on the fabric's state, never on the valid or the fields
presented in the same cycle.

AXI4-Lite slave (south edge, ``axi_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==============================
Port           Dir   Width Description
============== ===== ===== ==============================
s_axi_awvalid  in    1     write address valid
s_axi_awready  out   1     write address ready
s_axi_awaddr   in    16    write byte address
s_axi_wvalid   in    1     write data valid
s_axi_wready   out   1     write data ready
s_axi_wdata    in    32    write data
s_axi_wstrb    in    4     byte strobes
s_axi_bvalid   out   1     write response valid
s_axi_bready   in    1     write response ready
s_axi_bresp    out   2     OKAY (00) or SLVERR (10)
s_axi_arvalid  in    1     read address valid
s_axi_arready  out   1     read address ready
s_axi_araddr   in    16    read byte address
s_axi_rvalid   out   1     read data valid
s_axi_rready   in    1     read data ready
s_axi_rdata    out   32    read data (0 with SLVERR)
s_axi_rresp    out   2     OKAY (00) or SLVERR (10)
sensor_alarm   out   1     registered temperature alarm to the power manager
============== ===== ===== ==============================

All AXI outputs and
``sensor_alarm`` come from flip-flops clocked by ``axi_clk``.

Core interface behaviour
------------------------

Buffers and ready
~~~~~~~~~~~~~~~~~

The issue port has a two-entry buffer: the head entry Q0 and the skid
entry Q1. ``core_issue_ready`` is high in a cycle exactly when Q1 is empty
at the start of that cycle. A handshaken instruction enters Q0 if Q0 is
empty or dispatches in the same cycle, and otherwise Q1. Only Q0
dispatches, so instructions dispatch in the order in which they were
accepted.

The load port and the store port have one entry each. ``core_load_ready``
is high in a cycle exactly when the load entry is empty at the start of
that cycle, and likewise for stores. A load or store that is handshaken at
edge *n* can execute at the earliest in cycle *n*, so each of these ports
accepts at most one request every two cycles.

All three readies are low from the edge at which the fabric takes the
reset until it has left it (see Resets).

Order of requests
~~~~~~~~~~~~~~~~~

Every buffered request has an age. Requests handshaken at an earlier edge
are older. Requests handshaken at the same edge are ordered store, then
instruction, then load, so the reads of one edge see the register file
before the writes of that edge. A buffered request waits only for older
requests that conflict with it, never for younger ones.

Dispatch of an instruction
~~~~~~~~~~~~~~~~~~~~~~~~~~

The instruction in Q0 dispatches in cycle *n* when all of these hold in
cycle *n*:

1. Its context is loaded, not stale, and no context load is in progress.
2. None of its three sources and not its destination is *reserved*. A
   register is reserved from the edge that ends the dispatch cycle of an
   instruction that writes it up to the edge at which that instruction
   writes it.
3. No older buffered load writes one of its sources or its destination.
4. No older buffered store reads its destination.
5. The write port is free at the edge at which it would write (see
   Retirement).

All three sources are checked, whether or not the class uses them.

An instruction of latency *L* that dispatches in cycle *n* writes the
register file at edge *n+L*. ``core_done_valid`` and ``core_done_rd`` are
high in cycle *n+L-1*, and a request that reads the register in cycle
*n+L* or later sees the new value. For a one-row instruction (*L* = 4)
that is handshaken at edge *h* and dispatches at once, the write is at edge
*h+4*.

Execution of loads and stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffered load executes in cycle *n* when its register is not reserved,
no older instruction in the issue buffer reads or writes its register, and
no older buffered store reads its register. It writes the register file at
edge *n+1*, and the entry is empty from edge *n+1*.

The buffered store executes in cycle *n* when its register is not
reserved, no older instruction in the issue buffer writes its register,
and no older buffered load writes its register. It reads the register file
in cycle *n*. ``core_store_data_valid`` is high in cycle *n+2*, with the
value in ``core_store_data``. The entry is empty from edge *n+1*.

Examples, each from an idle fabric with context 0 loaded and one-row
classes (*L* = 4):

============================================ ==============================
Requests                                     Outcome
============================================ ==============================
I1 (rd r1) at edge 10, store r1 at edge 11   I1 dispatches in cycle 10 and
                                             writes at edge 14. The store
                                             waits while r1 is reserved,
                                             executes in cycle 14 and
                                             returns I1's result.
store r5 and I1 (rd r5) at edge 10           The store is older. It
                                             executes in cycle 10 and
                                             returns the old r5. I1
                                             waits while the store is
                                             buffered, dispatches in
                                             cycle 11 and writes at
                                             edge 15.
I1 (rs1 r5) and load r5 at edge 10           I1 is older. It reads the old
                                             r5 in cycle 10. The load
                                             executes in cycle 11.
load r5 at edge 10, I1 (rs1 r5) at edge 10   Same edge: the instruction is
                                             older, as in the line above.
load r5 at edge 10, I1 (rs1 r5) at edge 11   The load executes in cycle 10.
                                             I1 dispatches in cycle 11 and
                                             reads the loaded value.
I0 (rs1 r5, context miss) at edge 10, load   The load waits for I0, and I1
r5 at edge 11, I1 (rs1 r5) at edge 12        waits for the load. I0 reads
                                             the old r5, I1 the loaded
                                             value.
store r7 waiting on an in-flight write of    I2 is younger, so it waits for
r7, I2 (rd r7) accepted later                the store, which returns the
                                             in-flight instruction's value.
============================================ ==============================

Retirement
~~~~~~~~~~

The register file has one write port for fabric results and one for
loads, so loads never wait for fabric results or the reverse except by the
rules above. Two fabric results never write at the same edge: an
instruction waits in Q0 (rule 5) while an instruction already dispatched
writes at the edge at which it would write. Instructions of different
latencies can therefore write in an order other than their dispatch
order, but never to the same register, since rule 2 reserves the
destination.

Context loads
~~~~~~~~~~~~~

The fabric holds one loaded context. After ``rst_n`` none is loaded. An
instruction whose context is not loaded, or whose loaded context is stale,
waits in Q0 until no instruction is in flight (nothing is reserved). The
load is then decided in that cycle *c*, and the instruction dispatches in
cycle *c+20* at the earliest, with rules 2 to 5 applied as usual. Loads
and stores go on during a context load. A context load of an idle fabric
therefore adds 20 cycles to the instruction that caused it.

An AXI write into the loaded context marks it stale at the edge at which
the word is written in the context memory. An instruction that dispatches
after that edge causes a reload first. To see a changed context, software
waits for the write response before it issues the next instruction.

Classes and results
~~~~~~~~~~~~~~~~~~~

The class (opcode bits 1:0) selects one of the four class descriptors of
the loaded context, and the variant (opcode bits 3:2) travels with the
instruction through the rows. The result that is written is defined by
the context image below.

Context image
-------------

A context is 4,096 bits: one image of 1,024 bits for each tile. Tile *t*'s
image is held in SRAMs 2t (low 32 bits of each 64-bit word) and 2t+1 (high
32 bits), at SRAM address {context, w} for image word w = 0 to 15. Image
bit *b* is bit *b* mod 64 of word *b* / 64.

Frames
~~~~~~

A 128-bit value is 32 nibbles, nibble 0 in bits 3:0. Each tile works as a
32-bit lane in a frame of its own, rotated by its lane: nibble *i* in tile
*t*'s frame is nibble (i + 8t) mod 32 of the value the core sees. So every
tile sees its own lane in its local word 0 (nibbles 0 to 7) and the next
tile's lane in local word 1. All selects below count in the tile's own
frame.

The chain bus from tile *t-1* (tile 3 for tile 0) is converted to the
receiving tile's frame, so nibble *i* of the chain word in tile *t* is
nibble *i+8* of tile *t-1*'s last row word.

Image layout
~~~~~~~~~~~~

=============== ======= ==================================================
Bits            Field   Description
=============== ======= ==================================================
0               chained 1: row 0 takes its valid, variant and carries from
                        the chain
64:1            pass    row 0 pass select for nibble *i* in bits
                        [1+2i +: 2]: 0 A, 1 B, 2 C, 3 chain
65+175r +: 175  row r   row *r* fields, r = 0 to ROWS-1 (ROWS = 5)
941:65+175ROWS  --      unused, write zero
1023:942        class   descriptor of class *t* (tile *t*'s image holds
                        class *t*)
=============== ======= ==================================================

Row fields, relative to the row's first bit:

=============== ============= ===========================================
Bits            Field         Description
=============== ============= ===========================================
12s +: 12       slice *s*     s = 0 to 7: op0 [2:0], op1 [5:3], x_sel [8:6],
                              y_sel [11:9]
96+2i +: 2      out *i*       output nibble *i*: 0 zero, 1 pass, 2 slice
                              (i mod 8), 3 product nibble (i mod 8)
161:160         variant mask  a slice uses op1 when (variant AND mask) is
                              not zero, else op0
163:162         carry 0       carry-in of chain 0 (slices 0 to 3)
165:164         carry 1       carry-in of chain 1 (slices 4 to 7)
166             mul enable    the row uses its multiplier and takes two
                              cycles
167             a signed      multiplier operand a is signed
168             b signed      multiplier operand b is signed
171:169         a select      multiplier operand a
174:172         b select      multiplier operand b
=============== ============= ===========================================

Class descriptor, relative to bit 942:

=============== ============== ==========================================
Bits            Field          Description
=============== ============== ==========================================
5:0             latency        *L*, cycles from dispatch to write, 4 to 63
17:6            result row     row of tile *u* in bits [6+3u +: 3], any
                               value for a tile that the source field
                               does not name
81:18           source         tile that supplies result nibble *g* (core's
                               frame) in bits [18+2g +: 2]
=============== ============== ==========================================

Row operation
~~~~~~~~~~~~~

Each row takes an input word W (32 nibbles) with two carries, a valid bit
and a variant, and produces an output word with two carries. Row *r* > 0
takes row *r-1*'s output. Row 0 takes the instruction's operands A, B and
C (in the tile's frame) and the chain word CH, and its valid and variant
are the instruction's, or the chain's in a chained tile.

Slice *s* takes two nibbles X and Y:

* in row *r* > 0, X is nibble (s + 4 x_sel) mod 32 of W, and Y likewise
  with y_sel;
* in row 0, x_sel [1:0] picks A, B, C or CH, and x_sel [2] picks nibble
  *s* (0) or nibble *s*+8 (1) of it, and Y likewise.

Operations (op): 0 ADD X+Y+c, 1 SUB X+~Y+c, 2 AND, 3 OR, 4 XOR, 5 ANDN
(X AND NOT Y), 6 X, 7 Y. Slices 0 to 3 form carry chain 0 and slices 4 to
7 carry chain 1, each 16 bits. ADD and SUB propagate and generate carries
as an adder of X and Y (or NOT Y). The logical operations propagate the
incoming carry unchanged to the next slice. So a chain of four logical
slices passes its carry-in to its carry-out.

Carry-in select: 0 zero, 1 one, 2 the input carry of the same chain, 3
the input carry of the other chain. The input carries of row *r* > 0 are
row *r-1*'s carry-outs, and those of row 0 are the chain's.

Multiplier: operand a (16 bits) is, in row *r* > 0, halfword a_sel of W,
and in row 0, a_sel [1:0] picks A, B, C or CH and a_sel [2] halfword 0 or
1 of it. Operand b likewise. The product is the low 32 bits of a times b,
each extended as signed or unsigned by its flag.

Output nibble *i*: zero, the pass nibble (row *r* > 0: nibble *i* of W;
row 0: nibble *i* of the operand that the pass field names), slice result
*i* mod 8, or product nibble *i* mod 8.

A row without its multiplier delivers its output one cycle after its input.
A row with its multiplier delivers its whole output, carries, valid and
variant two cycles after its input.

A tile's chain output is its last row's output, with carries, valid and
variant.

Result
~~~~~~

Result nibble *g* of an instruction of class *k* is nibble *g* of the output
of row ``result row[u]`` of tile ``u = source[g]``, in the core's frame.

Rules for a context
~~~~~~~~~~~~~~~~~~~

A context must obey these rules. The fabric does not check them, and its
results are undefined where a rule is broken.

* Depth. In a tile that is not chained, row *r* has depth 4 + r + m, where
  *m* counts rows 0 to *r* of that tile with the multiplier enabled. In a
  chained tile, row *r* has depth D + 2 + r + m, where D is the depth of
  the last row of the previous tile. For each class, every tile named in
  its source field has depth equal to the class latency at its result
  row. The latency is at least 4.
* A chained tile's row 0 selects only CH for slices, multiplier and pass,
  even where a select is unused (a disabled multiplier). The chain of
  tiles has no loop of chained tiles.
* A tile that is not chained uses carry-in 0 or 1 in row 0, and never
  selects CH in row 0.
* Output select 3 (product) is used only in a row with its multiplier
  enabled.
* Unused bits are zero.

Example: a chained class that computes in tile 0 rows 0 to 3, passes its
word through tile 0 row 4 (pass selects, logical slices so the carries
pass too) and finishes in tile 1 row 0. Tile 0 row 4 has depth 4 + 4 = 8
and tile 1 (chained) row 0 has depth 8 + 2 + 0 = 10, so the class latency
is 10. With four rows per tile the same class would have latency 9.

AXI4-Lite slave
---------------

The slave handles one transaction at a time. It raises ``s_axi_awready``
and ``s_axi_wready`` together, for one cycle, once both write channels are
valid and the target can take the write, and ``s_axi_arready`` once a read
is valid and its target can take it. When a read and a write are both
waiting, the one of the other kind than the last transaction goes first.
When it is the turn of a context access that ``rst_n`` blocks, the other
one's ready rises no earlier than the second ``axi_clk`` edge after
``rst_n`` falls.
The order of the first such pair after ``axi_rst_n`` is free.
The readies rise in the cycle after an idle slave sees the valids, and
the slave is idle from the edge of the previous response handshake, so a
handshake takes at least two ``axi_clk`` cycles. A register access
answers at the handshake edge, and a context access when the fabric has
performed it (with the loader idle, a write is answered from the fourth
``clk`` edge after the handshake and a read from the sixth, and a context
load in progress adds up to 20 cycles). Unaligned addresses are taken as
aligned (address bits 1:0 are ignored).

Address map
~~~~~~~~~~~

=============== =========== ====== ============================================
Address         Name        Access Description
=============== =========== ====== ============================================
0x0000 - 0x1FFF CONTEXT     RW     context memory: address bits [12:9]
                                   context, [8:5] word w, [4:2] SRAM, [1:0]
                                   byte. Byte strobes apply.
0x2000          CONTROL     RW     [0] monitor: measure temperature
                                   continuously and drive the alarm (reset 1)
0x2004          THRESHOLD   RW     [9:0] alarm threshold (reset 0x300)
0x2008          MEASURE     RW     write: [0] start a measurement, [1] select
                                   (0 temperature, 1 process). Read: [0]
                                   request pending, until its measurement
                                   starts, [1] its select. A start written
                                   while a request is pending replaces its
                                   select.
0x200C          TEMPERATURE R      [9:0] last temperature code, [16] valid
0x2010          PROCESS     R      [9:0] last process code, [16] valid
0x2014          STATUS      R      [0] sensor_alarm, [1] sensor busy (from
                                   a measurement's start to its completion,
                                   0 after ``axi_rst_n`` until the slave
                                   starts a measurement), [7:4] the context
                                   loaded or being loaded (0 after
                                   ``rst_n``), [8] context loaded and not
                                   stale, [9] context load in progress,
                                   [10] fabric in reset
=============== =========== ====== ============================================

STATUS bits 4 to 9 are sampled from the fabric's ``clk`` registers at each
``axi_clk`` edge. Bit 10 is set as soon as ``rst_n`` or ``axi_rst_n``
falls, and clears at the second ``axi_clk`` edge after the fabric leaves
reset (the fabric leaves reset at the fourth ``clk`` edge after ``rst_n``
rises). After ``rst_n`` the ready of a context access can rise from the
second ``axi_clk`` edge after bit 10 clears.

Any other address, a write to a read-only register, or a context access
that is refused (below) answers SLVERR, with read data 0. A write to
MEASURE with bit 0 clear answers OKAY and starts nothing. Register writes
ignore the byte strobes. Unused register bits read as 0.

Context memory accesses
~~~~~~~~~~~~~~~~~~~~~~~

A context access crosses to ``clk`` and is performed at port 0 of the SRAM.
The context loader has priority: an access waits while a context load is
in progress, so a load and an AXI access never meet on one address. A
write into the loaded context marks it stale (see Context loads). A write
into a context that is loading waits until the load ends. The instruction
that caused the load dispatches first and runs on the old word, and the
write then marks the newly loaded context stale, so the next instruction
reloads it. A write that the context memory takes at the edge at which a
load of its context begins is seen by that load, and leaves the context
not stale.

Sensor
~~~~~~

The sensor measures temperature or process, one at a time, and gives a
10-bit code that rises with temperature. With monitor set, the slave
starts temperature measurements one after another. A software request
(MEASURE) goes next when the sensor is idle. Each measurement keeps its
select, and on completion its code goes to TEMPERATURE or PROCESS. Only
temperature results change the alarm: ``sensor_alarm`` is high while
monitor is set, TEMPERATURE is valid and its code is at least THRESHOLD.
It follows a new code in the next ``axi_clk`` cycle.

After ``axi_rst_n`` the slave waits 256 ``axi_clk`` cycles before it starts
a measurement and discards every completion in that time, because a
measurement that began before the reset may still finish. A conversion is
taken to last at most 255 cycles.

Resets
------

============== =============================================================
Event          Outcome
============== =============================================================
``rst_n`` low  When ``rst_n`` falls in cycle *n*, ``core_done_valid`` and
               ``core_store_data_valid`` are low from cycle *n*. The
               readies and the rest of the fabric take the reset at edge
               *n+3*, or at edge *n+4* when ``rst_n`` falls so close to
               edge *n+1* that the fabric first sees it at edge *n+2*. The
               tiles clear their flip-flops just after the edge before
               that one. Until then the fabric goes on with what it had
               accepted, and the readies follow its entries as usual. A
               request handshaken at the edge at which the fabric takes
               the reset is dropped. A register-file write due at edge
               *n+1*, *n+2* or *n+3* (an instruction's result, or a load
               that executes in the cycle before) takes place, whole and
               to the register that its request names, and so can one due
               at edge *n+4*. Nothing accepted before writes the register
               file at edge *n+5* or later. These writes show no
               ``core_done_valid``. ``core_store_data`` can take the data
               of an accepted store at edges *n+1* to *n+4*, without its
               valid, and then keeps its value. Buffered and in-flight
               instructions, loads and stores that have not written by
               then are dropped. No context is loaded afterwards. The
               register file keeps its other contents. A new context
               access from AXI waits with its ready low until the fabric
               has left reset. An access whose ready is already high when
               ``rst_n`` falls, or one that is outstanding, completes with
               SLVERR and read data 0, unless the fabric has acknowledged
               it. An acknowledged access completes with OKAY, the write
               performed and the read data right, but one acknowledged at
               edge *n+2* or later can complete with SLVERR. A write
               answered SLVERR may or may not have been performed, so the
               word holds its old or its new value. Accesses to the
               registers at 0x2000 and up go on.
``rst_n`` high The tiles leave reset at the fourth ``clk`` edge after
               ``rst_n`` rises, and the core readies rise at the fifth, so
               the first handshake can be at the sixth. Each is one edge
               later when ``rst_n`` rises so close to a ``clk`` edge that
               the fabric first sees it at the next. The handshake is
               taken as usual. A context access that waits on AXI is taken
               once STATUS bit 10 has cleared.
``axi_rst_n``  The response valids go low at once, and an outstanding
low            transaction is dropped without a response. THRESHOLD and
               both codes take their reset values and ``sensor_alarm``
               goes low at once. The AXI readies, the transaction in
               progress, CONTROL and MEASURE take the reset at the third
               ``axi_clk`` edge after the fall, or at the fourth when
               ``axi_rst_n`` falls so close to the first that the slave
               first sees it at the second. An access
               handshaken until then is dropped without a response too. A
               write that was already passed to the fabric, or that is
               handshaken before the slave takes the reset, may have been
               performed. The core interface goes on.
``axi_rst_n``  The AXI readies can rise from the fifth ``axi_clk`` edge
high           after ``axi_rst_n`` rises, so the first handshake can be
               at the sixth. While ``rst_n`` is low a context access
               waits until the fabric has left reset. Measurements start
               after 256 cycles.
============== =============================================================

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``scan_en``
high every flip-flop shifts from its chain's ``scan_in`` to its
``scan_out``, one bit per clock of its domain. Chains 0 to 23 are the
tiles' (tile *t* has chains 6t to 6t+5), chains 24 to 30 are the top's on
``clk`` and chain 31 is the top's on ``axi_clk``.
