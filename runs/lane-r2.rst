.. ------------------------------------------------------------------
.. lane-r2.rst : Partition rebuilt with the deskew and grid fixes
.. ------------------------------------------------------------------

============================================================
Run lane-r2: partition rebuilt, signed off with one tool row
============================================================

The partition was built from synthesis to GDS, abstract and three timing
views (one corner a session) in a fresh clone of commit 0336647 with an
empty build folder, by ``make lane-final lane-views``. ``make signoff
SIGNOFF_ARGS=--record`` then ran in the same clone at commit 938c40f, whose
changes since 0336647 touch neither the partition's RTL nor its flow, so
the partition's stages were found up to date and its sign-off ran beside
the top's build. The console output is ``lane-r2-signoff.txt``.

.. image:: lane-r2.png
   :width: 300

*bas_lane final GDS: the two regfiles at the north corners, under their
M5 straps (run lane-r2).*

1 Changes since run lane-r1
===========================

Run lane-r1 missed setup at SS by 8.7 ps from ``dsk_align_lsb`` through
the start-number compare. The deskew buffer now forms every outcome of a
cycle (latest start, older start, miss, read, hold) from registered state,
keeps each as a net, and lets ``dsk_align``, ``dsk_align_lsb`` and
``dsk_rd_en`` select among them in the last multiplexers. A first version
(commit 5a47e4f) did this for ``dsk_align_lsb`` alone; its global route
read +0.7 ps from ``dsk_align`` through six gates of select logic, so the
run was stopped in detailed routing and restarted on commit 0336647. The
bench (16 of 16), coverage and mutants passed on each version before it
was built.

Run lane-r1 dropped 1.66% at the east regfile. Each regfile now has M5
pairs every 1.08 µm joined to its M4 bars and to the core's M6 straps,
and the core's M5 pitch went from 5.4 µm to 2.7 µm, since a rail that ends
beside a regfile's halo had been fed from one side over 3.5 µm of M1 and
M2. On the lane-r1 database these straps read 0.40% in signoff's ir
script before the run.

2 Figures
=========

The table gives the run's figures beside those of run lane-r1. Timing and
IR drop are sign-off's, the clock lines come from the project's clock
report on the final database with its SPEF, and utilization and SLVT from
``flow/common/targets.py``.

=====================================  =================  ==================  =================
Figure                                 lane-r1            lane-r2             Limit
=====================================  =================  ==================  =================
Global route                           0 overflow, 28.9%  0 overflow, 30.0%   0
Detailed route                         0 markers,         0 markers,          0
                                       4 passes, 62 min   4 passes, 63 min
Wire length, vias                      78,228 µm,         78,473 µm,
                                       147,225            149,347
Setup WNS, func SS                     -8.7 ps            +10.0 ps            0
Setup on ``dsk_align_lsb`` paths       -8.7 ps            +13.5 ps            0
Hold WNS                               +6.8 ps            +10.5 ps            0
core_clk insertion at SS               182 to 208 ps      181.0 to 205.7 ps   200 ps (plan)
core_clk skew at SS                    25.7 ps            24.7 ps             40 ps
lane_clk insertion, skew at SS         204 to 231 ps,     204.9 to 229.5 ps,  350 ps, 80 ps
                                       27.4 ps            24.6 ps
rx\_ capture registers at SS           213.8 ps           213.9 ps            280 ps
Static IR drop, VDD and VSS            1.66%, 1.61%       0.40%, 0.40%        0.5%
SLVT share                             1.6%               0.8%                28%
Utilization                            59.7%              60.1%               52%
Power at SS, workload                  16.9 mW            16.9 mW
=====================================  =================  ==================  =================

The congestion report of global routing:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              102119         39810           38.98%             0 /  0 /  0
   M3              141976         66628           46.93%             0 /  0 /  0
   M4              110475         18409           16.66%             0 /  0 /  0
   M5              103088         12454           12.08%             0 /  0 /  0

The worst core_clk setup path at SS in func mode, from sign-off, now ends
at a regfile read enable behind the hold buffers that its 50 ps input hold
needs:

::

   0.2043   u_eb/rd_data_q[103]/CLK     (reference of the port budget)
   0.8543   input external delay        650 ps, the partition's budget
   0.9126   input143/Y                  BUFx2_ASAP7_75t_L
   1.0861   u_dsk/u_sram/hold2764/Y     fifth buffer after the port
   1.0880   u_dsk/u_sram/u_ram_lo/ren_in
   1.0980                               data required
   0.0100                               slack (MET)

The drop is worst at the regfiles, where signoff's solver places each
regfile's 7.5 mW:

::

   u_dsk/u_sram/u_ram_hi,VDD,M1,49.2260,72.8600,0.697185
   u_dsk/u_sram/u_ram_hi,VSS,M1,49.2260,72.8600,0.002831

3 Sign-off
==========

The full run with ``--record`` ended SIGNOFF OPEN: 25 checks passed, among
them slack, ir, drc, lvs, routing, clocks, crossings, equiv, bench (16 of
16), gatesim (24 of 24), coverage, mutants, power and sdc, and rtl is open
on its tool row. It wrote the partition's rows of ``runs/signoff.csv``.
The lock check was not applicable in the clone, which has no lock folder
beside it; ``signoff lock`` in the working checkout at the same commit
passed (0 of 2 locked files missing or changed).

rtl fails on 1,666 registers exactly as in run lane-r1. The cause lies in
the check: synthesis merged ``u_eb.rd_count_q[2]`` into ``rd_gray_q[1]``
and ``wr_count_q[2]`` into ``wr_gray_q[1]``, which are equal at a depth of
10, and recoded ``u_am_lock.state_q`` one-hot. After the scan swap the
check reports every register that reads a merged bit as different (1,468
in ``u_eb``) and the recoded state as unmatched (198 in ``u_am_lock``),
with no counterexample, while on the same netlist with plain flops it
proves every ``u_eb`` register. The design keeps its registers, the item
stands on the tool row ``bas_lane:rtl:registers``, and the own check
``rtl-cosim-lane`` compares both modules' outputs with the RTL on the final
netlist in its stead.

Not judged by sign-off and missed: utilization 60.1% against 52%, and the
core clock's 205.7 ps against the plan's 200 ps share, on the gated read
branch of the elastic buffer. Both stay pending.
