s03: the tile signed off
========================

s02 failed only the record check, which needs a committed row of main
figures. s03 repeated the whole run on the same layout with ``--record``,
which writes those figures to ``runs/signoff.csv`` and leaves the record
check out::

  PASS  mutants      2 of 2 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ixf_tile: 27 passed; not applicable: frozen, macros, rebuilt,
  levels, goals, faults, record

The figures equal s02's except the workload's power, 24.3 mW against
15.9 mW: the bench's context generator was being extended in the working
tree between the two runs (richer random contexts for the mutant
survivors of the top), and s03 ran on that uncommitted bench. The power
figure is therefore re-recorded once those bench changes land.
Slack (+0.126 ns setup, +0.016 ns hold), coverage (100% of lines and
branches) and mutants (100% of all, 80% of control) are as in s02.

The next whole run compares its figures with this row, within 2%. A
change of the workload or the layout that moves them needs a new
``--record`` run.
