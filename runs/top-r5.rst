.. ------------------------------------------------------------------
.. top-r5.rst : Top rebuilt from the floorplan with a fanout limit and the new grid
.. ------------------------------------------------------------------

=====================================================================
Run top-r5: top rebuilt from the floorplan, fanout limit and new grid
=====================================================================

The top was built again from the floorplan in the clone of runs lane-r3
and top-r4, at commit 4e167b3 (10 threads), on the same synthesis and the
partition views of run lane-r3. Two changes came in: the narrower M7
straps of the grid study (commit 15e309d) and a fanout limit for the
placement repair (commit 4e167b3). Sign-off's clocks check then failed on
the first ECO's database, and the ECO stage was run again with a clock
balance at commit b70915f (section 3). The hand-off views were committed
(commit 5cb3f39), and ``make signoff SIGNOFF_ARGS=--record`` then ran as
one command in the clone: it found every stage of both levels current by
its inputs' content, built the hand-off views, signed off both levels and
ran the project's checks and routed reports. Both levels end SIGNOFF PASS.
The console output is ``top-r5-signoff.txt``.

.. image:: top-r5.png
   :width: 600

*bas_top final GDS with the M8 and M9 mesh hidden (run top-r5).*

1 Changes since run top-r4
==========================

Run top-r4 ended SIGNOFF OPEN on 25 data pins over 320 ps at FF, all
loads of one BUFx10 in ``u_core_regs`` with 101 loads within 22 x 15 µm
(record top-r4). No fanout limit was set, and with estimated wires the
net's slew was under the repair's target, so placement and global route
repair left it whole. The placement repair (``repair_design`` in stage
3_4) now runs with ``set_max_fanout 32`` from a hook of that stage
(``flow/bas_top/resize_pre.tcl``); ORFS reads the constraints again at
the next stage, so the limit binds neither the tree, nor later repairs,
nor the hand-off constraints.

=====================================  ==============  ==============
Setting                                top-r4          top-r5
=====================================  ==============  ==============
Fanout limit of the placement repair   none            32 loads
M7 straps                              0.544 µm        0.288 µm at
                                                       half the pitch
V7 cuts under each M7 and M8 crossing  pdngen default  2 x 2
=====================================  ==============  ==============

The fanout limit was judged at placement, while the run went on into the
tree: a probe of the placed database (``3_place.odb``) found no signal net
over 32 loads and no slew over the FF limit with placement-estimated
wires. In run top-r4's database after global placement, net4294 had 101
loads and 237 signal and clock nets had more than 24.

2 Flow
======

Floorplan to the first ECO ran in 67 minutes at 10 threads.

=====================================  ===================================
Stage                                  Result
=====================================  ===================================
Placement repair                       162 fanout, 24 slew and 6
                                       capacitance misses; 337 buffers in
                                       184 nets
Clock tree and repair                  4 leaves split, 8 leaf buffers
                                       moved, trunk with 2 repeaters,
                                       register tree balanced to the
                                       partitions to 11.6 ps of mean gap;
                                       hold repaired to 40 ps (5,566 cells
                                       named hold* in the database; the
                                       repair's own closing message
                                       counts 677, and run top-r4's count
                                       of 3,459 came from that message)
Global route                           0 overflow, 6.06% usage; 122 slew
                                       misses repaired (162 buffers);
                                       setup -29.6 ps by the flow's timer
                                       at ``u_lane7/scan_in[1]`` left by
                                       the repair; 25 more hold buffers
Detailed route                         0 markers after 5 passes (7,220
                                       after the first), 34 min at 10
                                       threads, 346.8 mm, 295,851 vias
First ECO (Vt swaps, common script)    setup -21.6 ps and hold +4.4 ps
                                       before by its timer; 24 setup, 2
                                       hold and 8 slew swaps; setup
                                       +25.6 ps after
=====================================  ===================================

3 Clock miss and the clock ECO
==============================

On the first ECO's database, sign-off's slack, electrical and clocks
checks were run alone (``signoff run --only``). Slack passed (+8.7 ps
setup at SS on ``tx_ready`` into ``u_tx_port/tx_data[179]``, +4.5 ps hold
at FF on ``scan_in[8]`` into ``u_lane4/scan_in[0]``), electrical passed
(the FF slew miss of run top-r4 is gone), and clocks failed:

::

   fail port_skew/func/SS/core_clk: 0.052624 ns (at most 0.05), u_tx_port/tx_data[86]$_DFFE_PP_/CLK at 0.4979, mean 0.4453; 8 of 275 port registers over

Its timing tables put the top's own core_clk sinks at 393.9 to 516.8 ps
at SS, 122.9 ps apart, against 88.5 ps in run top-r4. With the partitions'
sinks near 466 to 501 ps, that also misses the specification's 100 ps
over every sink. The tree had come out of clock tree synthesis in two
parts that the balance step only matched on their means: the ungated
register tree (``core_clk_regs``) late, the latest being the twins of
split leaves at the far end of its BUFx8 branches, and the Benes input
tree behind its clock gate early.

The fix is a scripted stage on the routed database,
``flow/bas_top/eco_clock.tcl``, run by the ECO target before the common
ECO script. Each round times the design afresh with the SPEF read before
the constraints, as sign-off does, gives each top sink a window and, for
each sink outside it, swaps the highest clock buffer or clock gate on its
path whose every sink stays inside its window after a move of 12 ps, to
the SLVT twin for a late sink and to the RVT twin for an early one. The
windows are: every sink within the specification's 100 ps less 12,
holding the partitions' sinks by their view; the top's own sinks within
the plan's 40 ps less 4 where a swap can reach; registers on port paths
within sign-off's 50 ps of the mean less 8. Nodes that feed a partition
pin are left alone. Data cells on paths under 15 ps of setup go to their
faster twins before the rounds and after each, and a round that would
take setup under 5 ps or hold under 3 ps is undone. Swaps keep each
cell's footprint, so no wire changes. A comparison of the databases before
and after the stage (a one-off probe, not part of the flow) found the same
232,781 instances and 33,422 nets, none moved, resized or reconnected, and
347 with a new master (357 swaps, some cells taking two steps).
One Vt step moved a sink by 6.6 to 11.7 ps on this database (measured on
the clock gate of the Benes input tree, the register tree's first buffer
and one split leaf).

The stage's own log on run top-r5's routed database:

::

   before the clock ECO: top sinks 419.7 to 547.2 ps (127.5 apart), partition sinks 476.1 to 521.1 ps by the view, every sink 127.5 ps apart, port registers up to 55.1 ps from the mean 474.3 ps, setup -39.3 ps, hold 4.4 ps, clock pin slew up to 59.0 ps at SS
   189 data cells swapped for setup before the rounds: setup 41.4 ps, hold 4.4 ps
   round 0: 1370 sinks outside, 134 swaps, 27 data cells for setup, setup 29.3 ps, hold 4.4 ps
   round 1: 504 sinks outside, 7 swaps, 0 data cells for setup, setup 29.3 ps, hold 4.4 ps
   round 2: 442 sinks outside their window, no node left to swap
   after the clock ECO: top sinks 452.5 to 509.3 ps (56.7 apart), partition sinks 476.1 to 521.1 ps by the view, every sink 68.6 ps apart, port registers up to 27.6 ps from the mean 477.9 ps, setup 29.3 ps, hold 4.4 ps, clock pin slew up to 56.1 ps at SS
   141 clock cells and 216 data cells swapped

The stage's timer reads every arrival about 29 ps later than sign-off's
(25.7 to 32.1 ps over all sinks on the first ECO's database), so its
figures are relative ones. The common ECO then swapped 2 cells for hold
and 8 drivers for slew. Sign-off's slack, electrical and clocks checks,
run alone again on that database, all passed: setup +28.5 ps, hold
+4.5 ps, every clock item. In sign-off's timing tables the top's own sinks
span 427.0 to 477.8 ps at SS (50.8 ps), 55.7 ps at TT and 67.0 ps at FF.

The stage leaves the plan's rule that clock buffers are LVT: the
specification (section 4.5) now says where and why, and the skew is
measured at all three corners.

4 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` at commit 5cb3f39 signed off the
partition (SIGNOFF PASS bas_lane, 29 checks, record lane-r3) and the top:

::

   SIGNOFF PASS bas_top: 30 passed; not applicable: frozen, antenna, faults, record

Every check passed, among them lock, rebuilt (the committed abstract and
three Liberty views equal the ones just built), slack, electrical,
clocks, ir, drc, lvs, routing, rtl, equiv, crossings, bench (24 of 24),
gatesim (24 of 24), coverage, mutants, power, levels and goals (the die's
118,625 µm² within 115,000 to 122,500 µm²). It wrote the top's rows of
``runs/signoff.csv``.

=====================================  ==============  ==============  ==========
Figure                                 top-r4          top-r5          Limit
=====================================  ==============  ==============  ==========
Setup at SS                            +17.9 ps        +28.5 ps        0
Hold (worst corner)                    +8.1 ps         +4.5 ps (FF)    0
Data slew at FF                        337.4 ps        passes          320 ps
Registers on port paths from the mean  passes          passes          50 ps
IR drop, VDD / VSS                     1.00% / 1.39%   1.08% / 1.37%   1.5%
Power, workload, TT                    192.8 mW        193.0 mW
Unjudged DRC markers                   275,539         84,172
Logic cells, taps                      28,835, 14,744  30,032, 14,744
Wire length                            344.7 mm        346.8 mm
=====================================  ==============  ==============  ==========

Worst setup path at SS (sign-off's ``timing/func/SS/setup.rpt``, clock
tree lines cut): ``tx_ready`` into ``u_tx_port/tx_data[88]``, launched
from the port budget's reference register ``u_core_regs/delivered_q[26]``
at 476.2 ps, captured at 1428.9 ps through SLVT buffers of the register
tree that the clock ECO moved:

::

   0.5000    0.9762 ^ input external delay
   0.0271    1.0033 ^ tx_ready (in)
   ...
   0.1064    1.2253 v u_tx_port/txready_0_0_15228/Y (BUFx8_ASAP7_75t_R)
   ...
   0.0001    1.3551 v u_tx_port/tx_data[88]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
  -0.0153    1.3835   library setup time
             0.0285   slack (MET)

Worst hold path at FF: ``scan_in[8]`` into the partition pin
``u_lane4/scan_in[0]``, through one BUFx16f, +4.5 ps (the partition view's
hold time 45.2 ps against 95.3 ps of arrival). It is a port path into a
partition, which the clock ECO does not touch.

IR drop (sign-off's ir check):

::

   drop/VDD  1.0816 % (at most 1.5), 7.57 mV at clksram_3 (247.914, 216.27)
   drop/VSS  1.3684 % (at most 1.5), 9.58 mV at u_lane7 (510.471, 49.801)

Global route (``5_1_grt.log``), the final congestion report:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1789397        169988            9.50%             0 /  0 /  0
   M3             2224172        147826            6.65%             0 /  0 /  0
   M4             1714751        128264            7.48%             0 /  0 /  0
   M5             1761541         48638            2.76%             0 /  0 /  0
   M6             1240354        107807            8.69%             0 /  0 /  0
   M7             1232924          1203            0.10%             0 /  0 /  0
   Total          9963139        603726            6.06%             0 /  0 /  0

drc left 84,172 markers in 20 rules that stock blocks also break
unjudged, on the same 242 of the die's 1,210 windows, against 275,539 in
run top-r4. The new grid removes most of the V7 markers and all of the V6
ones:

=================  ========  ========  ==============================================
Rule               top-r4    top-r5    Source
=================  ========  ========  ==============================================
V7.M8.AUX.2        194,706   9,864     V7 cuts under the M7 straps, now 2 x 2 a crossing
V4.M5.AUX.2        33,322    33,752    stock M5 grid, partitions and top
V2.M3.AUX.2        15,049    15,264    stock rails, partitions and top
V6.M7.AUX.2        7,566     0         square V6 cuts, now the kit's bar cuts
M1.S.2             7,529     7,643     cells
LIG.S.4-5          7,087     7,175     cells
V5.M6.AUX.2        6,353     6,338     stock M6 grid
Others             3,927     4,136     cells and routing (13 rules, 14 in top-r5)
=================  ========  ========  ==============================================

5 Clocks
========

The project's clock report on the final database with its SPEF
(``flow/bas_top/report_clocks.tcl``, one corner a session; partitions by
their view's tree):

==============================  ============  ============  ============
Figure                          SS            TT            FF
==============================  ============  ============  ============
Top's own sinks                 431.0 to      311.9 to      238.8 to
                                485.0 ps      365.9 ps      304.9 ps
Skew over the top's own sinks   54.0 ps       53.9 ps       66.0 ps
Partition pins                  331.5 to      251.9 to      206.0 to
                                347.4 ps      265.6 ps      218.7 ps
Partition pin spread            15.9 ps       13.7 ps       12.7 ps
Skew over every sink            72.8 ps       70.5 ps       74.0 ps
Latest sink                     503.7 ps      382.4 ps      312.9 ps
apb_pclk skew                   27.0 ps       26.5 ps       28.0 ps
==============================  ============  ============  ============

Every sink lies within the specification's 590 ps and 100 ps, and the
partition pins within the plan's 350 ps and 20 ps. The top's own sinks
miss the plan's 40 ps at every corner, by less than in any earlier run
(88.5 ps at SS in run top-r4); the report fails on that line alone, which
stays pending (``bas_top_clocks``). Each clock cell can take one Vt step
either way from LVT, and after the last round 442 sinks were still outside
the 36 ps window with no node left that would move them without pushing
another sink out. The spread grows from SS to FF because RVT and SLVT
cells scale apart from LVT across corners.

The flat routed report (``runs/top-r5-clocks.txt``, written by ``make
routed-reports-top`` on the final netlists and SPEF of both levels) reads
431.0 to 507.9 ps and 76.9 ps of skew over every sink at SS, 73.1 ps at
TT and 75.9 ps at FF (96.7, 86.3 and 79.4 ps in run top-r4), and passes at
every corner; the latest sink is a partition sink of ``u_lane5``.
``runs/top-r5-gray.txt`` gives the Gray pointer buses of all eight
partitions.

6 Project checks
================

The project's own checks ran as steps of the same ``make signoff`` on the
final databases of runs top-r5 and lane-r3: four-state on the RTL and on
both netlists, scan shift through both partition chains and all 20 chains
of the top (1,377, 1,377, 1,376 and 570 flops at the top), rtl-cosim-lane,
targets-lane (52.1%, SLVT 1.0%), targets-top (SLVT 1.1%, 318 of 30,032
cells), flat timing in both modes with the eight PHY instances (core_clk
+11.3 ps setup at SS and +14.4 ps hold at FF in func), and the routed
clock and Gray reports of both levels all passed. The top's clock report
fails only on the plan's 40 ps for the top's own sinks (section 5), which
stays pending, and ``make signoff`` therefore ends with an error status.

7 Release
=========

After the run, ``signoff run --release`` at each level in the same clone
gave:

::

   SIGNOFF PASS bas_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bas_top: 31 passed; not applicable: frozen, antenna, faults

The consoles are ``release-1.0-bas_lane.txt`` and
``release-1.0-bas_top.txt``. The record check compared the figures with
the rows that ``--record`` had just written to ``runs/signoff.csv``. The
top's mutants check left the three survivors argued equivalent in the
README; the partition's, without its own bench, left two more (record
lane-r3).
