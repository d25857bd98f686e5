.. ------------------------------------------------------------------
.. top-r2.rst : Top rebuilt on run lane-r2, new grid and tree
.. ------------------------------------------------------------------

===================================================================
Run top-r2: top rebuilt on the lane-r2 partition, new grid and tree
===================================================================

The top was built from synthesis on the final abstract, views and GDS of
run lane-r2 by ``make signoff`` (commit 938c40f) in the same fresh clone,
beside the partition's sign-off. It routed clean, but the ECO stage
crashed, so that run ended without a final top database. The ECO was
rewritten (commit 2884a59) and run again on the same routed database, and
``make -f flow/bas_top.mk top-signoff SIGNOFF_ARGS=--record`` then finished
the top and signed it off. Only the ECO's checksum had changed, so no
earlier stage ran again. The console output is ``top-r2-signoff.txt``.

.. image:: top-r2.png
   :width: 600

*bas_top final GDS with the M8 and M9 mesh hidden: eight partitions along
the south edge, the map SRAMs and frame-bank halves along the north edge
(run top-r2).*

1 Changes since run top-r1
==========================

=====================  ===========================  ===========================
Item                   top-r1                       top-r2
=====================  ===========================  ===========================
Leaf clusters          30 sinks within 60 µm        16 sinks within 30 µm
Hold margin, flow      15 ps                        30 ps
ECO hold margin        10 ps                        20 ps
ECO setup repair       repair_timing Vt swap        own swaps to faster twins,
                                                    keeping 20 ps of hold
M8 and M9 straps       1.6 µm pairs every 25 µm     1.8 µm pairs every 6.25 µm
M7 over partitions     10.8 µm pitch                2.7 µm pitch
Partition views        run lane-r1                  run lane-r2
=====================  ===========================  ===========================

The grid was tried first on the top-r1 database in signoff's ir script:
the denser M8 and M9 mesh alone read 1.62%, and with the M7 straps over
the partitions 0.99% on VDD and 0.85% on VSS.

2 Flow
======

=====================================  ===================================
Stage                                  Result
=====================================  ===================================
Clock tree and repair                  133 hold buffers to a 30 ps margin;
                                       SLVT 24.7% to 0.3% by the swap
                                       (6,792 to LVT)
Global route                           0 overflow, 6.5% usage, 382.8 mm;
                                       418 more hold buffers; setup +0.4 ps
                                       after repair (estimated wires)
Detailed route                         0 markers after 8 passes (10,045
                                       after the first), 84 min at 10
                                       threads, 332.2 mm, 283,799 vias
ECO, first version                     setup -70.3 ps, TNS -519 ps on 18
                                       endpoints; repair_timing crashed
                                       (signal 11 in the global router's
                                       callback from swapMaster)
ECO, own swaps                         47 cells to faster twins, 6 to
                                       slower twins for hold, 13 drivers
                                       for slew; setup -0.3 ps and hold
                                       +13.0 ps by the flow's own timer
=====================================  ===================================

The congestion report of global routing:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1600059        149230            9.33%             0 /  0 /  0
   M3             1983698        138555            6.98%             0 /  0 /  0
   M4             1533725        117798            7.68%             0 /  0 /  0
   M5             1583169         48539            3.07%             0 /  0 /  0
   M6             1127027        124976           11.09%             0 /  0 /  0
   M7             1122589          1224            0.11%             0 /  0 /  0

The -70.3 ps after routing came from ``tx_ready`` to the ``u_tx_port``
data registers. The port's 500 ps budget leaves little, one BUFx24 drives
81 loads over a long net, and the 30 ps hold margin put about 175 ps of
hold buffers (two BUFx2 and an HB4xp67 delay cell) on these paths. The
ECO moved them to faster twins where 20 ps of hold remained.

3 Clocks
========

The top's clock report on the final database with its SPEF
(``flow/bas_top/report_clocks.tcl``) gives, at SS:

::

   clock      sinks               count      min      max    skew    limit skew_lim
   core_clk   top_sinks            4154    411.9    487.0    75.2      590      40
   core_clk     srams                 6    439.5    466.9    27.3        -       -
   core_clk   partition_pins          8    278.5    321.4    42.9      350      20
   core_clk   partition_sinks         8    407.5    483.5    76.0      590       -
   core_clk   every_sink           4162    407.5    487.0    79.5      590     100

Every sink lies within the specification's 590 ps and 100 ps. The top's
own sinks spread 75.2 ps (93.7 ps in run top-r1) against the plan's 40 ps,
and the partition pins now spread 42.9 ps against the plan's 20 ps (10.7 ps
in run top-r1). The latest sink is ``u_tx_port/tx_data[202]``, on the
leaf ``clknet_leaf_31_core_clk_regs``, whose 15 sinks span 91 µm by 16 µm:
the tree builder did not hold the 30 µm cluster diameter for the
``tx_data`` registers, which lie in a row.

4 Sign-off
==========

The full run with ``--record`` ended SIGNOFF FAIL: 26 checks passed, among
them lock, slack, ir, drc, lvs, routing, rtl, equiv, crossings, bench (24
of 24), gatesim (24 of 24), coverage, mutants, power (192.9 mW) and sdc.
The drc check found no marker in the rules it judges; 247,145 markers in
20 rules that stock blocks also break were not judged (86,786 in 18 rules
in run top-r1), a rise that comes with the denser M7, M8 and M9 straps and
was not examined further. The two failed checks had no pending row when the
run was made; their rows were added after it.

It wrote the top's row of ``runs/signoff.csv``. Setup has +14.8 ps at SS
(``tx_ready`` to ``u_tx_port/tx_data[210]``) and hold +13.0 ps, the hold
miss of run top-r1 gone. IR drop is 0.95% on VDD and 1.01% on VSS against
1.5%, worst at ``u_lane4`` and at a clock buffer. It failed these, each
listed in ``signoff/pending``:

- electrical: data slew at FF, 9 pins over 320 ps, the worst 322.5 ps at
  ``u_tx_port/_4353_/A2``, on the BUFx24 net of ``tx_ready`` with 81 loads.
  Its driver is already the strongest cell, so only a buffer tree mends it.
- clocks: clock slew at TT, 140.4 ps against 60 ps at
  ``u_tx_port/tx_data[202]/CLK``, on 4 of 4,727 clock pins (133 in run
  top-r1), all on the 91 µm leaf named above.
- levels: the partition's own run is OPEN on its rtl tool row.

5 Project checks on the final databases
=======================================

The project's own checks of the top ran from the working checkout at
commit 2884a59 on the final databases of runs top-r2 and lane-r2, and
those of the partition ran inside ``make signoff`` in the clone. The table
gives each result.

==================================  ==========================================
Check                               Result
==================================  ==========================================
scan-shift-top                      PASS, 20 chains with all eight partitions,
                                    0 errors
scan-shift-lane                     PASS, 2 chains (2,359 and 369 flops),
                                    0 errors
four-state-netlist                  PASS, 3,905 samples, 0 unknown control
                                    outputs after each reset
rtl-cosim-lane                      PASS on the lane-r2 netlist, outputs of
                                    u_eb and u_am_lock against the RTL
flat-timing, func                   PASS: core_clk setup +5.6 ps at SS, hold
                                    +12.7 ps at FF; apb_pclk hold +13.6 ps
flat-timing, shift                  PASS, worst hold +12.7 ps at FF
targets-top                         PASS, SLVT 0.3% of 28,245 cells
targets-lane                        FAIL: utilization 60.1%; SLVT 0.8% passes
top clock report                    FAIL: own sinks' skew 75.2 ps against the
                                    plan's 40 ps, partition pins 42.9 ps
                                    against 20 ps; every other limit met
lane clock and Gray reports         FAIL at SS: core_clk 205.7 ps against the
                                    plan's 200 ps; the Gray buses pass
==================================  ==========================================

Flat timing, with the eight partition netlists and their own SPEF, finds
the hold miss of run top-r1 gone and reads setup 9.2 ps below sign-off,
which times the partitions by their views.

6 Next pass
===========

- Split the ``tx_data`` leaf and buffer the ``tx_ready`` fanout before
  routing, with a hold margin on that port's paths that leaves setup room.
- Bring the partition pins of the trunk back within 20 ps.
