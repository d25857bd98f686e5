.. ------------------------------------------------------------------
.. top-r1.rst : Top routed on the final partition, signed off
.. ------------------------------------------------------------------

=====================================================
Run top-r1: top on the final partition, signed off
=====================================================

The top (RTL of commit beaf800) was built from synthesis on the final
abstract and timing views of run lane-r1, routed, taken through the ECO,
streamed with the partition's GDS merged, and signed off in full. The
stages up to the route are those of commit a5fbf59 with the top at 10
threads. The ECO is that of commit 08b325f, and the sign-off run was made
at commit bff1b26. The constraint changes since commit a5fbf59 touch shift
mode, which the flow does not time, and the scan ports' budgets, which
move by 0.8 ps; the next make rebuilds the top because the constraint
file changed.

.. image:: top-r1.png
   :width: 600

*bas_top final GDS: eight partitions along the south edge, the map SRAMs
and frame-bank halves along the north edge (run top-r1).*

1 Flow
======

=====================================  ===================================
Stage                                  Result
=====================================  ===================================
Clock tree and repair                  no setup miss; 2,432 hold buffers
                                       to a 15 ps margin; SLVT 26.4% to
                                       0.6% by the swap (6,714 to LVT)
Global route                           0 overflow, 6.4% usage, 378.5 mm;
                                       267 more hold buffers
Detailed route                         0 markers after 7 passes (10,314
                                       after the first), 88 min at 10
                                       threads, 330.1 mm, 271,975 vias
ECO, flow's own timer                  setup +60.3 ps; hold -16.8 ps to
                                       -12.5 ps at the partition scan pin
                                       u_lane1/scan_in[1]; 3 cells to their
                                       slower twin, 7 drivers to their
                                       faster twin for slew
=====================================  ===================================

The congestion report of global routing:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1600043        155159            9.70%             0 /  0 /  0
   M3             1983698        142128            7.16%             0 /  0 /  0
   M4             1533725        120610            7.86%             0 /  0 /  0
   M5             1583169         44121            2.79%             0 /  0 /  0
   M6             1125464        112982           10.04%             0 /  0 /  0
   M7             1112611           868            0.08%             0 /  0 /  0

2 Clocks
========

The top's clock report on the final database with its SPEF
(``flow/bas_top/report_clocks.tcl``) gives, at SS:

::

   clock      sinks               count      min      max    skew    limit skew_lim
   core_clk   top_sinks            4154    378.0    471.6    93.7      590      40
   core_clk     srams                 6    403.7    436.4    32.7        -       -
   core_clk   partition_pins          8    294.5    305.1    10.7      350      20
   core_clk   partition_sinks         8    424.4    469.1    44.7      590       -
   core_clk   every_sink           4162    378.0    471.6    93.7      590     100
   lane0_clk  partition_sinks         1    214.1    248.8    34.7        -       -

Every sink lies within the specification's 590 ps and 100 ps. The top's own
sinks spread 93.7 ps (80.8 ps at FF) against the plan's 40 ps share, which
stays pending as ``bas_top_clocks``: the tree builder balances the gated
branches of the Benes network, merge and frame bank only coarsely.

3 Sign-off
==========

The full run with ``--record`` (console output in ``top-r1-signoff.txt``)
passed 25 checks: lock, size, placement, structure, design, grid,
parasitics, equiv, electrical, corners, crossings, bench (24 of 24),
coverage, lvs, power (192.5 mW), macros, routing, gatesim (24 of 24),
constrained, exceptions, sdc, rtl, mutants, drc and the goal of at most
256 cycles a frame. Setup has +40.6 ps at SS. It wrote the top's row of
``runs/signoff.csv``.
It failed these, each listed in ``signoff/pending``:

- slack: hold at FF in both modes, -3.7 ps from ``u_benes_net/dead_a_q[4]``
  to ``dead_b_q[4]``, four endpoints missing by 8.8 ps in all. The
  launching and capturing registers sit on two clock-gated branches of the
  Benes network. The ECO's own timer, with both corners loaded in one
  session, read these paths above its 10 ps margin, so its swaps did not
  reach them; flat timing, one corner at a time, reads the same -3.7 ps as
  sign-off.
- clocks: clock slew at TT, 132.9 ps against 60 ps at
  ``u_merge_select7/select_q[3]``, on 133 of 4,727 clock pins. The leaf
  ``clknet_leaf_22_core_clk_regs`` drives 32 sinks from one BUFx12; the
  tree's clusters may reach 60 µm.
- ir: 3.69% on VDD and 3.59% on VSS against 1.5%, worst inside the
  partitions (``u_lane4``, ``u_lane2``), which carry their own 1.66%.
- levels: the partition has not passed a whole run of its own.

A first full run on the same databases also failed sdc, where the scan
ports' budgets had been divided as integers (1,023 ps against 1,023.8 ps),
and power, where the workload loaded the map with a 1.5 ns APB clock; both
were fixed in commit bff1b26 before this run. An ECO round before that had
cleared three slew misses at SS (0.351 ns against 0.32 ns) behind a hold
buffer and cut the hold misses from five endpoints to four.

Next pass: hold swaps judged with the fast corner alone, leaf clusters of
at most about 20 sinks and 30 µm, and the partition's supply fixes, which
also lower the top's drop.

4 Project checks on the final databases
=======================================

The project's own checks ran on the final databases of both levels. The
table gives each result.

==================================  ==========================================
Check                               Result
==================================  ==========================================
scan-shift-top                      PASS, 20 chains with all eight partitions
                                    (2,359 flops the longest), 0 errors
four-state-netlist                  PASS, 3,905 samples, 0 unknown control
                                    outputs after each reset
flat-timing, func                   FAIL: core_clk hold at FF -3.7 ps at
                                    u_benes_net/dead_b_q[4]; setup at SS
                                    +19.6 ps; apb_pclk +2.6 ps hold at FF
flat-timing, shift                  PASS, worst hold +10.2 ps at FF
targets-top                         PASS, SLVT 0.5% of 26,300 cells
targets-lane                        FAIL: utilization 59.7%; SLVT 1.6% passes
top clock report                    FAIL: top sinks' skew 93.7 ps against the
                                    plan's 40 ps; every other limit met
lane clock and Gray reports         FAIL at SS: core_clk 208.0 ps against the
                                    plan's 200 ps; typical and fast pass, and
                                    the Gray buses pass at every corner
==================================  ==========================================

Flat timing, with the eight partition netlists and their own SPEF, read
the same hold miss as sign-off, which times the partitions by their views.
