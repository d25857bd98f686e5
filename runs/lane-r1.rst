.. ------------------------------------------------------------------
.. lane-r1.rst : Partition routed, streamed and signed off
.. ------------------------------------------------------------------

==================================================
Run lane-r1: partition routed, streamed, signed off
==================================================

The partition of run lane-c1 (RTL of commit beaf800) was routed, taken
through the ECO, streamed to GDS, and its abstract and three timing views
were written, one corner a session. The flow is that of commit 4254de8,
and the full sign-off run was made at commit 8f8ce48, whose constraint
change touches shift mode only, which the flow does not read.

.. image:: lane-r1.png
   :width: 300

*bas_lane final GDS: the two regfiles at the north corners (run lane-r1).*

1 Changes that made the run
===========================

The platform's M4 tracks passed 4 nm from the regfile pin centres, and the
router reached each pin through a via and a short M5 jog, which at the
regfile's two-track pin pitch broke the M4 and M5 spacing rules by the
thousand. ``flow/bas_lane/make_tracks.tcl`` lays the M4 tracks again
through the pin centres, and the detailed route then ended clean.

The first ECO added hold buffers and routed again. The router then routed
every net over its old wires (280,000 markers at 70% of its first pass),
and the stage was stopped. The ECO now swaps Vt only, which keeps every
footprint and wire. Its first version also extracted parasitics in the
session that wrote the database, which dropped 22,505 of the router's
22,814 patch wires. Sign-off's routing check then found 7,660 M2, 575 M3
and 342 M4 minimum-area misses and one wire missing from the GDS. The
extraction now runs in a session of its own, and both checks pass.

2 Figures
=========

The table gives the run's figures. Timing and IR drop are sign-off's; the
clock and Gray pointer lines are the project's reports on the final
database with its SPEF, and utilization and SLVT come from
``flow/common/targets.py``.

=====================================  ======================  =================
Figure                                 lane-r1                 Limit
=====================================  ======================  =================
Global route                           0 overflow, 28.9%       0
Detailed route                         0 markers, 4 passes,    0
                                       62 min at 6 threads
Wire length, vias                      78,228 µm, 147,225
Setup WNS, func SS                     -8.7 ps                 0
Hold WNS                               +6.8 ps                 0
core_clk insertion at SS               182 to 208 ps           200 ps (plan)
core_clk skew at SS                    25.7 ps                 40 ps
lane_clk insertion, skew at SS         204 to 231 ps, 27.4 ps  350 ps, 80 ps
rx\_ capture registers at SS           213.8 ps                280 ps
Gray pointers, delay and spread, SS    160.9 ps, 71.8 ps       800 ps, 250 ps
Static IR drop, VDD and VSS            1.66%, 1.61%            0.5%
SLVT share                             1.6%                    28%
Utilization                            59.7%                   52%
Power at SS, workload                  16.9 mW
=====================================  ======================  =================

The congestion report of global routing:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              102163         40008           39.16%             0 /  0 /  0
   M3              149035         67308           45.16%             0 /  0 /  0
   M4              113355         18517           16.34%             0 /  0 /  0
   M5              109749         11232           10.23%             0 /  0 /  0

The worst setup path at SS in func mode, from sign-off:

::

   0.2041   u_eb/rd_data_q[101]/CLK    (reference of the port budget)
   0.8541   input external delay       650 ps, the partition's budget
   0.9006   input142/Y                 BUFx12f_ASAP7_75t_SL
   0.9781   u_dsk/_0981_/Y             OR3x2_ASAP7_75t_SL
   1.0964   u_dsk/_1224_/Y             OR5x1_ASAP7_75t_SL
   1.1429   u_dsk/dsk_at_start/D       data arrival
   1.1342                              data required
  -0.0087                              slack (VIOLATED)

3 Sign-off
==========

The full run passed 24 checks, among them lvs, drc, routing, crossings,
equiv, bench, gatesim (24 of 24), coverage (97.3% lines, 97.7% branches),
mutants, clocks, sdc and electrical. It failed these, each listed in
``signoff/pending``:

- slack: setup at SS in func mode, -8.7 ps from ``dsk_align_lsb`` to
  ``u_dsk/dsk_at_start``. Every cell on the path is SLVT, so the Vt-swap
  ECO has nothing to swap. The 650 ps budget of the broadcast leaves 350 ps
  for a compare of nine gates.
- ir: 1.66% on VDD and 1.61% on VSS against 0.5%, at ``u_ram_hi``. The
  regfile's M4 supply pins join the grid only where the M5 straps of a
  5.4 µm pitch cross them, and the partition is fed over its 16 M6 pins.
- rtl: 1,666 of 2,724 registers, all of them in ``u_eb``, have next states
  that differ from the RTL's in the check. The equiv check of the final
  netlist against the synthesized one passes, and the bench passes on both
  netlists, so the cause lies between the RTL as the check reads it and the
  synthesized netlist. It was not found in this run.
- record: no row existed in ``runs/signoff.csv`` before the run. A second
  full run with ``--record`` wrote the row, with the same verdicts
  otherwise; its console output is ``lane-r1-signoff.txt``.

Not judged by sign-off and missed: utilization 59.7% against 52% (repair
and hold buffers added 7.7 points), and the core clock's 208 ps against the
plan's 200 ps share, on the gated read branch of the elastic buffer.

4 Next pass
===========

- Register the deskew compare on ``dsk_align_lsb``, or move budget from
  the top once flat timing on final views shows its side's slack.
- A denser strap over the regfiles, or M5 and M6 straps over them joined to
  their M4 pins, to bring the drop under 0.5%.
- Hold repair at global route with enough margin that the ECO needs none.
