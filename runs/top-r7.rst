.. ------------------------------------------------------------------
.. top-r7.rst : Top on partition views with an input slew limit, and the routed clock trim
.. ------------------------------------------------------------------

=======================================================================
Run top-r7: partition views with an input slew limit, routed clock trim
=======================================================================

Commit edf9c88, built by ``make signoff SIGNOFF_ARGS=--record`` in a
clean clone with an empty build folder, on the partition of run lane-r5
(the same clone and invocation). The run stopped in the trim's detailed
route (below), so it has no ECO, final database, sign-off, clock report
or flat timing.

What changed against run top-r6
===============================

- Every input pin of the partition's timing views carries a
  max_transition of 80 ps (tile specification, section 3.7). In run
  top-r6 the top drove thirteen partition inputs above 320 ps at TT, up
  to 1,519.6 ps on ``u_lane7/scan_mode``, and 511 ps at SS on
  ``u_lane7/scan_in[1]``, which the views' scalar arcs hid from the top's
  repair and sign-off and which made the flat timing miss of 52.2 ps.
- The ECO stage first trims the routed core clock tree with LVT delay
  buffers (``flow/bas_top/clock_trim.tcl``, section 3.5), then runs the
  Vt swap ECO on the trimmed database.

Stages
======

Placement repair fixed 28 slew, 162 fanout and 4 capacitance violations
with 342 buffers in 190 nets. The tree came out as follows (``4_1_cts.log``):

::

  [INFO FLW-0761] subtree balance 0: top sinks 367.0 to 499.4 ps (132.4 apart), window 475.4 to 499.4 ps, 4149 sinks early
  [INFO FLW-0761] subtree balance 1: top sinks 464.2 to 502.6 ps (38.5 apart), window 475.4 to 499.4 ps, 568 sinks early
  [INFO FLW-0761] subtree balance 2: top sinks 475.4 to 504.7 ps (29.4 apart), window 475.4 to 499.4 ps, 1 sinks early
  [INFO FLW-0761] subtree balance 3: top sinks 476.0 to 504.7 ps (28.7 apart), window 475.4 to 499.4 ps, 0 sinks early
  [INFO FLW-0762] subtree balance: 276 delay buffers, 0 sinks early:
  [INFO FLW-0754] partition core clock tree 128.7 to 163.7 ps at SS

Run top-r6's balance 0 read 337.8 to 458.6 ps (120.8 ps apart), so the
tree came out about 30 to 40 ps later and 11.6 ps wider before the
balance. The cause was not examined. The placement differs from run
top-r6 through the repair of the partition inputs, and the limit also
sits on the partitions' two clock pins, where the section's reason (the
first data cell) does not call for it.

Global route put 314 hold buffers (268 endpoints) and 204 buffers in 110
nets, and routed without overflow. Detailed route took 1 h 24 min at
10 threads (peak 23.5 GB) and ended with no violation after six
iterations.

The trim read the routed database with its extracted parasitics at SS
(``5_3_trim.log``):

::

  [INFO FLW-0771] routed at SS: top sinks 463.0 to 549.3 ps (86.3 apart), partition pins 371.6 to 391.9 ps (20.3 apart)
  [INFO FLW-0772] 245 trims, 487 delay buffers (BUFx2_ASAP7_75t_L, 20 ps each at SS)

Run top-r6 routed read 424.5 to 488.3 ps (63.8 ps apart) and 312.8 to
334.9 ps. The 487 buffers were legalized with every other cell fixed
(405.7 µm of displacement in all, 2.9 µm at most, no failure). The
trim's detailed route had 861 violations after its first iteration
(29 min, peak 24.9 GB), which routes every net of the design again
around the existing wires.

The second iteration left 488 violations, and the third stopped with

::

  [ERROR DRT-1231] Pin u_benes_net/second_settings_q\[65\]$_DFF_P_/D does not have access point
  Error: clock_trim.tcl, 242 DRT-1231

so ``make signoff`` failed at the top's ECO stage. The trim's buffers were
legalized among cells held FIRM, which leaves pin access to the router
alone; why one flop's D pin lost every access point was not examined. The
trim was taken out of the ECO stage afterwards (``flow/bas_top.mk``), and
``flow/bas_top/clock_trim.tcl`` stays in the repository, unused by the
flow. This is the third attempt at the plan's 40 ps over the top's own
sinks (after release 1.0's clock ECO and release 1.1's subtree balance),
and it gave no routed figure.

Open
==== With the tree
40 ps later, the latest partition sink at SS would be about
391.9 + 163.7 = 555.6 ps against the specification's 590 ps.
