t30 to t33: the register-file read, scan_en in the flow, and the spine
======================================================================

The top's first sign-off (s04) missed setup by 0.622 ns, from the issue
register through the register-file read into tile 3's operand capture::

  u_issue.head[6]$_DFFE_PP0P_/Q (sdfrtp_1)        6.977
  ... 9 buffers and inverters on the address      9.688
  _17459_ ... _17462_ (the read mux)              11.078
  ... bus to tile 3                               14.146
  u_tile3/operand_c[55]                           -0.622 slack

The read address took 2.7 ns to reach the 384 read muxes, more than the
mux itself (1.4 ns) and half of the bus (3.1 ns). These runs change the
register file's read, the flow's handling of ``scan_en`` and ``test_mode``,
the returning chain's antenna protection and the clock tree's leaves, and
t33 is the first routed top of the frozen RTL.

Read selects
~~~~~~~~~~~~

t30 and t31 read the register file through one-hot selects, registered
beside the head for each 32-bit lane, and an AND-OR of the sixteen
registers. Placement met timing on the operand bus (the worst placed paths
moved into the issue logic), but global routing failed in both runs,
with 8,945 and 6,117 tracks over the adjusted capacity, against 3,613 in
t25. The overflow sat in the spine's upper rows, where the sixteen select
wires of each lane meet every bit's AND-OR cells. The cells in the band
from 1,150 to 1,240 um under tiles 1 and 2 filled 85% of it in t31.

t33 keeps the lane copies but makes them binary addresses: four copies of
the head's three source fields, each driving only its lane's 16:1 muxes.
The muxes then need no more select wires than the single address did, and
the buffer tree behind each copy is a quarter as wide. Global routing
ended with 1,382 tracks over the adjusted capacity, the lowest of any
top, and setup on the global routes missed by 0.140 ns (TNS -0.78 ns)
where t25 missed by 1.266 ns (TNS -32.3 ns).

scan_en and test_mode in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's constraints left ``scan_en`` free so that shift paths would get
hold repair. At the functional period its paths into the tiles' scan_en
pins missed by 3.6 ns after placement (t30), and the repair after the tree
then added 8,004 buffers and removed 4,752. ``scan_en`` is now held at 0 as
``test_mode`` is. The hold checks of the scan data pins stay, because the
library's checks on SCD have no condition on SCE, and the shift mode of
sign-off times ``scan_en`` at 40 ns.

Held by case analysis, both nets also escape the design repair, so
``test_mode`` reached the tiles with 3.1 ns of slew in s04. t31 repaired
every net after the tree instead, which inserted 1,930 buffers in 1,757
nets, most of them along the top edge of the spine. t32 held every net but
the two by name and repaired nothing, because both ports have an input
buffer. From t33 on, the hook follows the two ports through their buffers
and repairs only those nets, and the ECO repairs the rest on the routed
wires.

Other changes
~~~~~~~~~~~~~

* The returning chain's repeaters are ``buf_16`` at both ends with a diode
  at the western input. With ``buf_8`` the met5 wire gave a side-area
  ratio of 6,908 against 3,313 at the western input (s04). With the larger
  gate and the larger driver's diffusion the ratio is about 3,450 against
  about 4,200.
* The tile's abstract for the top carries the gate area behind each input
  and the diffusion behind each output, read from the tile's netlist, so
  that the top's antenna repair sees the nets into the tiles.
* Tree leaves are held to 60 um and 20 sinks. One ``clkbuf_4`` had reached
  four of the loader's port registers over 120 by 270 um, with 202 ps of
  slew and 0.67 ns of lateness (s04).
* The hold margin after the tree is 0.08 ns, down from 0.15 ns, which left
  +0.114 ns at sign-off and padded the spine's scan paths.
* A hop of the returning chain that the floorplan's repair has buffered or
  given an inverter pair is cut back to a plain wire before the repeaters
  go in. The t33 netlist had 21 such cells.

===================================== ======= ======= ======= ======= =======
Figure                                t25     t30     t31     t32     t33
===================================== ======= ======= ======= ======= =======
read selects                          single  one-hot one-hot one-hot lanes
placed WNS, functional (ns)           --      -0.756  -0.271  -0.271  -0.886
clock-tree WNS, functional (ns)       +0.139  +0.179  +0.005  +0.678  +0.070
hold after the tree (ns)              0.150   0.081   0.085   0.082   0.080
global-route overflow (tracks)        3,613   8,945   6,117   6,291   1,382
global-route WNS, functional (ns)     -1.266  failed  failed  failed  -0.140
===================================== ======= ======= ======= ======= =======

t30 to t32 stopped in global routing (``GRT-0116``). t31 and t32 share
t31's placement. The placed figures of t33 are over all paths of the
functional mode, as the flow's constraints now hold ``scan_en``.

t34 to t38: the returning chain's layers, the ECO and scan_en's tree
--------------------------------------------------------------------

On t33's routed top, 35 of the returning chain's 133 wires left met5 and
ran along the bus band on met1 and met3, with up to 3.5 kohm and 1.46 ns
of slew at the western repeaters. Over the tile row met5 has 143 tracks,
and besides the chain's 133 wires eight hops between neighbouring tiles,
which the repair had buffered, ran 550 um over a tile to reach rows. Three
tries to keep the chain on met5 failed, and the detour stays open:

* t34 gave the chain's nets met5 alone (the tool's own per-net layer
  setting, in a hook of its own) and repaired the design on the global
  routes. Detailed routing began with 165,321 violations (t33: 31,657)
  and was stopped. The same layer setting alone began with 257,263 in a
  scratch copy, so it is the layer setting that breaks the router.
* A region adjustment that gives met5 its whole capacity over the tile
  row, set with the global router's settings at the floorplan, changed
  nothing (t36 routed exactly as t33).
* t37 set the same adjustment just before global routing and cut the
  tile-to-tile hops back to wires kept free of buffers. The placement
  then changed and global routing failed (3,759 tracks over capacity).

t33's first ECO, written in plain repair and routing commands, buffered
the 391 pins over the slew limit (642 buffers) and padded hold (147
buffers), and its detailed routing stood between 5,344 and 9,110
violations after ten passes, so it was stopped. From t35 the ECO hands
the rounds to the tool's routed repair. On t36 its first round asked for
344 repeaters along the detoured wires, found no legal place for them
(``DPL-0033``) and was undone, so the routed database went on unchanged
(setup -0.126 ns and hold +0.033 ns on the router's extraction).

t36 went through the whole sign-off (s07). Its open electrical items are
mostly the ``scan_en`` tree: one buffer that met the slew limit on the
placement's wire estimate drove 104 scan enable pins with 2.5 ns of slew on
the routed wires. t38 repairs the two held nets after the tree with 40% of
slew and load in hand.

===================================== ======= ======= ======= =======
Figure                                t33     t34     t36     t38
===================================== ======= ======= ======= =======
chain wires on met5                   98      --      98      --
global-route overflow (tracks)        1,382   1,382   1,382   1,920
first detailed-route pass             31,657  165,321 31,657  37,060
router violations at the end          0       stopped 0       0
routed setup, router's extraction     -0.125  --      -0.125  -0.114
after the ECO                         --      --      -0.126  +0.063
routed hold, router's extraction      +0.033  --      +0.033  +0.070
sign-off setup, ss                    --      --      -0.217  +0.129
sign-off pins over slew limit, ss     --      --      1,024   1,178
===================================== ======= ======= ======= =======

t35 repeated t33 through detailed routing, with the same figures, as a
check that the flow repeats exactly at four threads. On t38 the ECO's first
round was kept and closed setup on the router's extraction. Its sign-off
(s08) passed setup and hold, and the scan enable pins stayed over the slew
limit although the tree's repair kept 40% in hand. t39 repeated the ECO
with ``scan_en`` and ``test_mode`` freed and their paths left out of the
repair, to mend those nets on the routed wires. Setup then read -0.640 ns
through the freed reset bypass, the tool undid its round (``DPL-0033``),
and the change was dropped. The figures of s07 and s08 are in
``s06_s08_signoff.rst``.
