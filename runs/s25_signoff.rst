s25: make signoff on commit 8a8f4c2
===================================

``make signoff`` ran on the project's build folder at commit 8a8f4c2, whose
flow, constraints and RTL are those of s24 and whose recorded figures are
s24's. No layout stage was redone: both levels' stages were current, and
the final DEFs are s24's. The whole sign-off of each level and every own
check ran again, in 52 minutes.

Tile::

  SIGNOFF PASS ixf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Top::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 25 pins over; worst ANTENNA_436/DIODE 0.8017 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60: the same pins
  PASS  record       19 of 19 items passed
  SIGNOFF OPEN ixf_top (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

Every figure equals s24's: setup +0.363 ns and hold +0.025 ns at
sign-off, flat timing +0.300 ns (ss) and +0.025 ns (ff), 60 of 64 tile
budget figures met with the 4 pending rows open, the drop at the sensor's
pins 0.659% and 0.665%, the sensor's pins +7.026 ns of setup and +0.094 ns
of hold, keep-out clean, scan shift and capture passing at both levels.
The own checks ended with exit 0, and so did ``make signoff``.
