r06: setup margin for the flow's repair
=======================================

After r04 the routed tile missed setup by 0.070 ns on the router's own
extraction (TNS -0.323 ns). Sign-off extracts again with its own rules, so
a tile that only just meets in the flow may miss there. The worst routed
path ran from the result-row select to a result pin::

  Startpoint: result_row_q[2]$_DFF_P_
  Endpoint: result[21] (output port clocked by clk)
      22    0.143    0.165    0.186    3.589 v _12938_/Y (sky130_fd_sc_hd__inv_8)
                                    -0.070   slack (VIOLATED)

The select fans out to every nibble of the result mux (22 loads after
buffering), and the output budget leaves 3.7 ns after the clock. We set
``SETUP_SLACK_MARGIN = 0.2``, so that every repair aims 0.2 ns above zero.
The whole flow ran again in 2 minutes 9 seconds.

================ ========= ========= ==========
Stage            WNS       TNS       Hold
================ ========= ========= ==========
placement        +0.260    0.000     (ideal)
clock tree       +0.135    0.000     0.056
routing          +0.079    0.000     0.053
================ ========= ========= ==========

Routing stayed clean (0 violations, 253 tracks of overflow) at 79%
utilization.

Worst paths at placement, which is the stage judged against the -0.45 ns
limit:

================================ ======== ==================================
Path                             Slack    Cause
================================ ======== ==================================
row 3 register to chain_out      +0.260   wire: the 7.2 ns output budget
                                          leaves 1.5 ns to reach the east
                                          pins
row 0 variant and configuration  +0.312   logic depth: 29 cells through the
to row 0 register                         input mux, slice carry chain and
                                          output mux (7.9 ns)
result_row select to result      +0.41    fanout of the decoded select
================================ ======== ==================================

After routing the worst paths are the inputs that land on the capture
flops (chain_in, operand, result_row), where the 7.0 ns input budget
leaves 1.7 ns for the port buffer and the wire (+0.079 ns).

Not checked: hold and setup in scan shift mode, which the flow repairs
through the free scan enable but which only sign-off times with its shift
constraints, and the sign-off extraction itself.
