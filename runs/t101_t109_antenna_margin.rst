t101 to t109: antenna repair against the limits less a margin
=============================================================

The antenna check on the GDS (``checks/antenna_gds.py``) merged all of a
net's shapes on a layer into one outline, so a via pad that lies on a
wire added no side area. Counted as the process rule's report counts it,
each group of shapes that the layout's hierarchy holds (the top's own
wires, the tile's own wires, the via cells' pads, the other cells' shapes)
merged apart and the perimeters added, the check now gives the report's
twelve figures on e9e39b8's GDS to the unit (1,027 where it gave 1,007 on
met2 at ``u_tile2/operand_c[91]``, 700 where it gave 627 on met3 at
``u_tile3/operand_a[43]``, 6,241 where it gave 6,117 on met4 at
``load_slew69438/A``), and 373 violations there where it gave 153. On
t100's layout, which it had passed::

  ixf_tile  FAIL antenna_gds: 27 violations (met3 23, met2 1, met4 3)
            met3: ratio 459 against 400 ... u_config.g_word[3].word_q[32]$_DFF_PN0_
  ixf_top   FAIL antenna_gds: 123 violations (met3 99, met5 5, met2 4, met4 15)

Cause
-----

The layout tool's antenna check and repair count less side area than
the rule does. Net by net against the tool's verbose report, on t100's
tile the GDS read a median 1.05 times the tool's figure over the 384 nets
above 60% of a limit, at most 1.43 where no diffusion had joined and 1.09
where it had. On t100's top (1,456 gate pins that both name alike) the
median was 1.03, the 99th percentile 1.17, and the highest 1.25 near a
limit without diffusion and 1.34 with it. The flow repaired only nets
over the limits as the tool counts them, and the ECO's
``repair_antennas -ratio_margin 10`` did not help.

Runs
----

The tile's runs redo only its route stage; setup and hold are the route
stage's own report, and the GDS check ran on each final GDS.

====== ========================================================== ======== ======== =================
Run    Antenna repair after the tile's detailed route             Setup    Hold     GDS check (tile)
====== ========================================================== ======== ======== =================
t100   the flow's own, at the limits                              --       --       27 FAIL
t101   repair_antennas -ratio_margin 30, three rounds             +0.111   +0.108   4 FAIL
t102   as t101 with -diode_only                                   +0.111   +0.110   9 FAIL
t103   an own diode beside each pin within 30% of a limit         +0.117   +0.113   not run
t104   as t103, 15% where diffusion has joined, five rounds       +0.111   +0.111   3 FAIL
t105   the limits lowered by 30% (15% with diffusion) for the     +0.116   +0.108   PASS
       tool's own repair, then put back (kept)
====== ========================================================== ======== ======== =================

- t101: with a margin the tool planned 126 bridges for 192 nets, but the
  detailed route after it did not lay them (the routed length changed by
  1 um), and four nets stayed over on the GDS.
- t102: with diodes alone it added 258 diodes, then found 57 nets within
  the margin and added nothing more; nine nets over on the GDS.
- t103 and t104: own diodes were legalised up to 19 um from their pins,
  where the router joined them above the layer at fault. After five
  rounds three pins had taken five diodes each and were still over.
- t105: the technology's side-area limits in the database are lowered by
  the margins (``flow/common/antenna_margin.tcl``), so that the tool
  repairs the nets within them as faults, with bridges that it lays and
  diodes, and are then put back. One round mended the 184 nets within
  the margins with 84 diodes and bridges::

    [INFO FLW-0968] tile: 184 nets within 30% of an antenna limit, or 15% where diffusion has joined
    [INFO FLW-0965] tile, antenna round 1: 84 diodes added, 0 nets within the margins after it
    [INFO FLW-0970] tile: after 1 antenna rounds, 0 nets within the margins and 0 over the limits

  The tile's sign-off passed on this tile (setup +0.179 ns, hold
  +0.015 ns).

t105 built the top again from its floorplan, with t105's tile, its views
and its abstract, which now counts each pin's side area by the same
groups as the GDS check (first global route 273 tracks over, against 164
on t100). t106 to t109 redo only the ECO on t105's routed database.

====== ============================================================ ===================================
Run    The top's ECO                                                Result
====== ============================================================ ===================================
t105   lowered limits (30%, 25% with diffusion) before the timing    failed: the hold round's detailed
       rounds and after the hold round                              route did not converge
t106   as t105, diodes alone                                        stopped in its second round
t107   lowered limits after the hold round only                     failed as t105
t108   as t105                                                      failed as t105
t109   as t105; the timing rounds aim at 0.10 ns of hold, and the   kept: 8 violations on the GDS,
       hold round is taken back if its route leaves violations      setup -0.043 ns (ECO), +0.070 (sign-off)
====== ============================================================ ===================================

- t105: the first rounds found 1,229 nets within the margins, laid 1,033
  bridges and 300 diodes (28 repeaters, 48 load gates) and left 24 nets
  within the margins and 8 over the limits after three rounds. The timing
  rounds brought setup back to +0.292 ns, but the hold round's detailed
  route, for 69 nets in a spine whose global routes overflow, started at
  1,618 violations and ended at 1,727, and the extraction stopped on the
  shorts (RCX-0577). The incremental global route had taken wires off 43
  nets around the overflow::

    [INFO GRT-0752] Incremental routing of 69 nets left an overflow of 92. Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO DRT-9862] 43 nets go on from parts of the wires that an incremental global route took off.
    [ERROR RCX-0577] 1116 faults of the layout; no parasitics are kept.

- t106: with diodes alone the first round added 2,147 diodes and left 543
  nets within the margins, the second 288 more and left 611; the run was
  stopped.
- t107: with no antenna round ahead of the timing rounds the hold round
  failed in the same way (65 nets, 1,391 violations at the first pass), so
  the antenna rounds were not its cause. It is this routed top's hold
  round that does not converge; t100's did.
- t108: the antenna rounds back ahead of the timing rounds, and
  ``global_route -end_incremental -allow_congestion`` in the hold round,
  which still took wires off 42 nets (1,469 violations at the first pass,
  1,628 at the last). Two rounds at the limits themselves left six nets
  over them after the first rounds.
- t109: the timing rounds judge hold on the max rules' parasitics at both
  corners, which read hold about 0.06 ns better than each corner's own
  extraction (t108: +0.046 against -0.017 ns), so they now aim at 0.10 ns
  and leave the hold round fewer endpoints, and the hold round is a trial
  that is taken back if its route leaves violations.

  On t109 the hold round had 4 endpoints (14 nets) and routed clean, but
  the timing rounds ended at -0.047 ns of setup on the ECO's extraction:
  most of their rounds were undone because their cells did not route.
  ``signoff run --only slack`` read +0.070 ns of setup and +0.072 ns of
  hold on the final layout. The antenna rounds after the hold round left
  six nets over the limits, which the repair found in each of its last
  two rounds at the limits and added nothing for::

    [INFO FLW-0970] final: after 3 antenna rounds, 35 nets within the margins and 7 over the limits
    [INFO FLW-0971] final, antenna round 5 at the limits: 6 nets over them after it

  The GDS check then found eight violations at the top, all at the top's
  own gates in the spine, and none in the tiles::

    FAIL antenna_gds: 8 violations (met4 5, met3 2, via4 1)
      met4: ratio 1213 against 400 ... u_ctx_loader.read_data[70]$_DFF_P_
      met4: ratio 1073 against 400 ... u_ctx_loader.read_data[69]$_DFF_P_
      met3: ratio 756 against 400 ... _22983_
      met4: ratio 742 against 400 ... load_slew68708
      met4: ratio 466 against 400 ... _23128_
      met3: ratio 410 against 400 ... hold74080
      met4: ratio 404 against 400 ... _23003_
      via4: ratio 6 against 6 ... clkbuf_leaf_107_clk

  Six of them are the six that the tool leaves over the limits; the
  other two it reads under them (within the margins).

A diode of our own beside each gate pin within the margins, placed in a
laypnr session of its own on t109's routed and filled database (fillers
taken out, other cells held, incremental global routing, detailed
routing), was tried outside the flow: after its first round the tool's
check found 754 nets over the limits, and after three rounds 586,023
router violations were left. It was not kept, and t109 stands with the
eight violations listed as open (``antenna_top`` in the pending list).
Not tried: such diodes inside the ECO's own session, where its global
routes are loaded, and a hold aim for the timing rounds between 0.03 and
0.10 ns.
