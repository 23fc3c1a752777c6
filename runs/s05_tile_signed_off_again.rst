s05: the tile signed off on the committed bench
===============================================

s03 had run on a bench that was still being changed in the working tree.
s05 repeated the whole run with ``--record`` on the committed tree (commit
fb0af31, the routed tile of r16 and the final bench of this round)::

  SIGNOFF PASS ixf_tile: 27 passed; not applicable: frozen, macros, rebuilt,
  levels, goals, faults, record

Every figure equals s03's except the workload's power, now 22.0 mW (24.3
mW in s03, 15.9 mW in s02), since the workload's contexts changed with the
bench. runs/signoff.csv holds s05's figures.
