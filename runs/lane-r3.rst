.. ------------------------------------------------------------------
.. lane-r3.rst : Partition with kept registers at the final outline
.. ------------------------------------------------------------------

==============================================================
Run lane-r3: partition with kept registers, 52% at its outline
==============================================================

The partition was built from synthesis to GDS, abstract and three timing
views in a fresh clone of commit fc95731, laid beside the lock, with an
empty build folder, by ``make lane-views`` (6 threads). Sign-off ran first
on its own in the same clone (``signoff run signoff/bas_lane.toml -j 4``)
to settle the pending rows, and then inside ``make signoff`` of the
release run, whose changes since fc95731 touch neither the partition's RTL
nor its flow, so no partition stage ran again.

.. image:: lane-r3.png
   :width: 300

*bas_lane final GDS: the two regfiles at the north corners, under their
M5 straps (run lane-r3).*

1 Changes since run lane-r2
===========================

Run lane-r2 ended OPEN on the rtl tool row and 60.1% full. Two changes
followed, neither of them in the RTL.

Synthesis now keeps every RTL register as itself
(``flow/bas_lane/synth_keep.tcl``): word-wide flops are mapped to single
bits first, named after their RTL register and marked keep, and no state
machine is recoded. ``u_eb.rd_count_q[2]`` and ``wr_count_q[2]`` stay
beside the Gray bits equal to them, and ``u_am_lock.state_q`` keeps its
three binary bits. The netlist has 11,826 cells and 2,745 flops (12,226
and 2,741 in run lane-r2).

The core was sized again from the synthesized cells grown by the 10.4%
that repair, the trees and hold buffers added in run lane-r2, with taps
and both regfiles, at 52% (specification, section 4.1). The die went from
54.486 x 88.020 µm to 58.050 x 93.960 µm, and the project's utilization
check now holds the final database to 52% within 2 points.

2 Figures
=========

The table gives the run's figures beside those of run lane-r2. Timing,
IR drop and power are sign-off's, the clock lines come from the project's
clock report on the final database with its SPEF
(``runs/lane-r3-clocks.txt``, ``runs/lane-r3-gray.txt``), and utilization
and SLVT from ``flow/common/targets.py``.

=====================================  ==================  ==================  =================
Figure                                 lane-r2             lane-r3             Limit
=====================================  ==================  ==================  =================
Cells after synthesis                  12,226              11,826
Cells in the final database            not recorded        13,686
Global route                           0 overflow, 30.0%   0 overflow, 24.2%   0
Detailed route                         0 markers,          0 markers,          0
                                       4 passes, 63 min    7 passes, 44 min
Wire length, vias                      78,473 µm,          73,059 µm,
                                       149,347             143,314
Setup WNS, func SS                     +10.0 ps            +18.0 ps            0
Hold WNS                               +10.5 ps            +7.4 ps             0
core_clk insertion at SS               181.0 to 205.7 ps   179.0 to 199.4 ps   200 ps (plan)
core_clk skew at SS                    24.7 ps             20.3 ps             40 ps
lane_clk insertion, skew at SS         204.9 to 229.5 ps,  207.1 to 242.2 ps,  350 ps, 80 ps
                                       24.6 ps             35.0 ps
rx\_ capture registers at SS           213.9 ps            216.0 ps            280 ps
Gray bus delay, spread at SS           153.5 ps, 63.7 ps   94.9 ps, 9.9 ps     800 ps, 250 ps
Static IR drop, VDD and VSS            0.40%, 0.40%        0.42%, 0.40%        0.5%
SLVT share                             0.8%                1.0%                28%
Utilization                            60.1%               52.1%               52% ± 2
Power at SS, workload                  16.9 mW             16.9 mW
=====================================  ==================  ==================  =================

The congestion report of global routing:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              120091         40206           33.48%             0 /  0 /  0
   M3              163363         61289           37.52%             0 /  0 /  0
   M4              127327         17106           13.43%             0 /  0 /  0
   M5              118423          9252            7.81%             0 /  0 /  0
   Total           529204        127853           24.16%             0 /  0 /  0

The clock report at SS, from the partition pins:

::

   clock      corner     sinks    min_ps    max_ps  limit_ps skew_ps  latest
   core_clk   slow         386     179.0     199.4     200.0    20.3  u_dsk/sts_overflow$_SDFF_PP0_/CLK
   lane_clk   slow        2369     207.1     242.2     350.0    35.0  u_eb/g_entry[2].entry_q[7]$_DFF_P_/CLK
   lane_clk   slow         133               216.0     280.0          u_block_lock/rx_data_q[22]$_DFF_P_/CLK (rx_*)

The tightest path of the path-delay group at SS in func mode, from
sign-off, is the core reset into the elastic buffer's lane-side reset
synchronizer, within its 800 ps maximum delay:

::

   0.1982 ^ u_dsk/sts_lane_num[1]$_SDFF_PN0_/CLK   (reference of the port budget)
   0.5982 ^ input external delay
   0.6964 ^ input140/Y (BUFx4_ASAP7_75t_L)          fanout 50
   0.7638 ^ u_rst_sync_eb_lane/catch_n[1]$_ALDFF_PN_/RESETN
   0.8233   data required time
   0.0596   slack (MET)

3 Sign-off
==========

Every check passed: lock, placement, grid, size, structure, design,
equiv, crossings, lvs, electrical, parasitics, corners, slack, routing,
constrained, clocks, exceptions, sdc, macros, power, bench (16 of 16), ir,
coverage, rtl, gatesim (24 of 24), drc, mutants and goals (the outline's
5,454 µm² within 5,300 to 5,650 µm²). drc ran on 36 of the die's 60
windows and left 20,185 markers in 14 rules that stock blocks also break
unjudged. rtl now proves 8,664 of 8,697 compare points and holds
the other 33 (CRC inputs) over 20,000 random cycles; it reported that
nothing fails under the pending row ``bas_lane:rtl:registers``, so that
row was removed. The only failure of the first run was record, since the
figures of ``runs/signoff.csv`` were those of run lane-r2. The release
run (``make handoff-lane`` and ``make lane-signoff-run
SIGNOFF_ARGS=--record`` in the same clone at commit 0f55ff7) then ended
SIGNOFF PASS with 29 checks passed, rebuilt among them (the committed
abstract and three Liberty views equal the ones built from the final
database), and wrote the partition's rows of ``runs/signoff.csv``. Its
console output is ``lane-r3-signoff.txt``.

With the run, the pending rows of partition utilization and the
partition's core clock share were removed, both met as the table shows.

4 Notes
=======

The ECO stage's own timer read setup at -1059.5 ps on two endpoints after
its single hold swap, while its path report below that line listed only
met paths and sign-off's slack check passed on the final database with
its extracted SPEF. The figure is the ECO script's and not sign-off's. A
later probe read the ECO's output again in a fresh OpenROAD session, with
the same Liberty, constraints and SPEF as the ECO (``5_4_eco.odb`` and
``eco.spef`` of this run): setup was +19.5 ps at SS, the ECO's own figure
from before the swap, and +125.9 ps at FF. The -1059.5 ps belongs to the
incremental update inside the ECO session after the swap, which also
printed that no common period was found between ``core_clk`` and
``lane_clk``; why that update went wrong was not found.

5 Release run
=============

The partition's databases of this run were signed off again, unchanged,
by ``make signoff SIGNOFF_ARGS=--record`` at commit 5cb3f39, beside run
top-r5: SIGNOFF PASS bas_lane with 29 checks and the same figures (setup
+18.0 ps, hold +7.4 ps). ``lane-r3-signoff.txt`` is now that run's console
output. ``signoff run signoff/bas_lane.toml --release`` then gave SIGNOFF
PASS bas_lane with 30 checks, record included
(``release-1.0-bas_lane.txt``). At a release the partition bench
(``tb/bas_lane_tb.sv``) does not count, and the mutants check passed with
three survivors: 17 (``over_latest``, argued equivalent), and 24 (bit 4 of
``since_start_next + 64`` in ``older_occupancy``) and 101 (the clear value
of ``older_valid_q``), which the partition bench kills in the other runs
and the tile bench does not.
