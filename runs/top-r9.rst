.. ------------------------------------------------------------------
.. top-r9.rst : Both levels laid out again with the three frame mends
.. ------------------------------------------------------------------

==============================================================================
Runs lane-r7 and top-r9: both levels laid out again with the three frame mends
==============================================================================

Commit 64b2b77 (RTL), c82a61a (partition bench). The three mends of the
deskew align order, the frame tail after a lane reset and the cut frame
change the partition (``dsk_buffer``, ``pcs_am_lock``, ``pcs_crc_check``,
``eb_fifo``, ``bas_lane``) and the top (``dsk_ctrl``), so both levels were
laid out once more from synthesis with the flow and settings of runs
lane-r6 and top-r8. The partition's ports and abstract are unchanged. No
ECO or metal change of an earlier run is needed or applied.

The partition was built by ``make lane-views`` in the working checkout
with an empty build folder (91 min at 6 threads, beside bench and mutant
runs), its hand-off views were written and copied into the working tree
(``make handoff-update-lane``), and the top was built by ``make
top-final-views`` on the partition flow's own views at 10 threads.

Partition, run lane-r7
======================

Global route ended without overflow (24.3% usage, M3 the fullest at
38.2%) and detailed routing with no violation. The ECO stage found
nothing to swap (setup WNS +12.4 ps, hold WNS +12.5 ps in the flow's
timer). Sign-off (``make lane-signoff-run``) passed every check:

=================================  ==============  ==============
Figure                             lane-r6         lane-r7
=================================  ==============  ==============
Setup at SS, sign-off              +15.1 ps        +7.3 ps
Hold, sign-off (FF)                +10.3 ps        +12.5 ps
Hold at TT and SS, sign-off        -               +22.6, +37.5
Static IR drop, VDD and VSS        0.16%, 0.15%    0.16%, 0.15%
Cell area, sign-off                2,167.2 µm²     2,148.5 µm²
Partition power, sign-off (TT)     7.40 mW         7.41 mW
=================================  ==============  ==============

The worst setup path at SS starts at the port ``dsk_rd_en`` and ends at
``u_dsk/occupancy_q[2]`` (+7.3 ps, within its 650 ps input budget), as in
run lane-r6 but 7.8 ps thinner; the next ones start at ``dsk_align_lsb``
and end in the registered outcome multiplexers (+11.0 ps). Where the
7.8 ps went was not examined. The worst hold at FF and TT is a scan path
from ``u_crc_check/eb_entry_q[12]`` into the descrambler's history
(``history_q[55]/SI``), and at SS a reset synchronizer stage.

From the routed report (``runs/lane-r7-clocks.txt``, ``runs/lane-r7-gray.txt``),
the core clock reaches the partition's sinks 149.8 to 176.7 ps after its
pin at SS (26.8 ps of skew, plan 200 and 40), the lane clock 171.6 to
198.5 ps (26.9 ps, limits 350 and 80) with the rx\_ registers at 181.8 ps
(limit 280), and the Gray buses take at most 95.7 ps with 9.1 ps of
spread (limits 800 and 250). The layout picture is ``runs/lane-r7.png``.

Top, run top-r9
===============

Placement repair fixed 26 slew, 165 fanout and 6 capacitance violations
with 343 buffers in 191 nets. The tree came out about 49 ps earlier than
in run top-r8 at the tree builder's output, and the subtree balance took
the top's sinks to 28.8 ps in the placement wire model
(``4_1_cts.log``):

::

  [INFO FLW-0761] subtree balance 0: top sinks 337.8 to 450.5 ps (112.7 apart), window 426.5 to 450.5 ps, 4149 sinks early
  [INFO FLW-0761] subtree balance 3: top sinks 427.4 to 456.1 ps (28.8 apart), window 426.5 to 450.5 ps, 0 sinks early
  [INFO FLW-0762] subtree balance: 281 delay buffers, 0 sinks early:
  [INFO FLW-0754] partition core clock tree 131.5 to 160.6 ps at SS
  [INFO FLW-0756] balance 1: partition sinks 494.4 ps, top sinks 489.1 ps, gap 5.3 ps

The tree repair added 4,063 hold buffers and global route 679 more at 585
endpoints, with no overflow (6.00% usage, M6 the fullest at 9.8%).
Detailed routing took 73.6 min at 10 threads (peak 23.9 GB) and ended
with no violation.

The ECO stage's timer then read setup WNS +33.4 ps and hold WNS -6.7 ps,
at FF on the scan link from ``u_merge_select5/select_q[3]`` to
``u_merge_select6/select_q[0]/SI``, whose capture flop is clocked 65.2 ps
after its launch flop:

::

  [INFO FLW-0741] before the ECO: setup WNS 33.4 ps, TNS 0.0 ps, hold WNS -6.7 ps
  [INFO FLW-0746] 5 cells swapped to their slower twin for hold
  [WARNING FLW-0744] hold misses -6.7 ps after the ECO, not repaired here

The launch flop was never offered a swap. The timer names a bus register
with bare brackets (``select_q[3]``) and the database keeps them escaped
(``select_q\[3\]``), so ``eco.tcl`` found no database instance for any
such flop and passed over it, in every earlier run too. ``eco.tcl`` now looks a cell up both ways. The
partition's ECO stage ran again with the mended script and swapped
nothing, as before (its hold WNS is +12.5 ps, outside the 10 ps margin),
and its final database and views came out identical to the first. The
top's ECO then swapped 26 cells, the launch flop among them, and ended at
setup WNS +33.4 ps and hold WNS +4.4 ps:

::

  [INFO FLW-0746] 26 cells swapped to their slower twin for hold
  [INFO FLW-0747] 1 drivers swapped to their faster twin for slew
  [INFO FLW-0741] after the ECO: setup WNS 33.4 ps, TNS 0.0 ps, hold WNS 4.4 ps

Clock tree
==========

The flow's clock report of the final database (flow/bas_top/report_clocks.tcl,
extracted parasitics, no derates, ps) and the routed report with the
partitions flat (``runs/top-r9-clocks.txt``):

=====================================  =====  =====  =====  ========
core_clk                               SS     TT     FF     top-r8 SS
=====================================  =====  =====  =====  ========
Top's own sinks (plan 40)              66.2   49.5   48.4   86.3
Top's registers                        66.2   49.5   48.4   83.6
Top's SRAMs                            22.1   18.3   15.6   14.6
Partition pins, spread (plan 20)       8.8    8.8    8.3    20.2
Partition pins, latest (plan 350)      335.4  252.7  205.8  392.6
Every sink, partitions flat (100)      69.9   60.2   55.0   97.6
Latest sink, partitions flat (590)     500.0  375.1  304.1  560.5
=====================================  =====  =====  =====  ========

The partition pins now meet the plan's 350 ps and 20 ps at every corner,
and every sink lies 30 ps inside the specification's 100 ps at SS. The
top's own sinks still miss the plan's 40 ps (``bas_top_clocks``); their
spread is that of the registers, whose latest sink is
``u_benes_net/out_levels[81]`` at SS. The lane clocks reach the partition
pins 68.3 to 68.4 ps after the tile's pins at SS, and the Gray buses and
rx\_ capture pass in every partition (``runs/top-r9-gray.txt``).

Sign-off
========

``make signoff SIGNOFF_ARGS=--record LANE_SIGNOFF_J=10`` at commit
1e6741b, with the partition and top views of this build copied into the
working tree beforehand (``make handoff-update-lane``,
``make handoff-update-top``), found every stage of both levels current.
The partition's sign-off gave SIGNOFF PASS bas_lane with 29 checks. The
top's failed the electrical check alone:

::

  FAIL  electrical   11 of 13 items passed, 161 s
          fail slew/func/SS: 1 pins over; worst u_lane7/dsk_align 0.08222 ns (at most 0.08)
          fail slew/shift/SS: 1 pins over; worst u_lane7/dsk_align 0.08222 ns (at most 0.08)

The pin's net runs about 70 µm from ``place4878`` (BUFx10, at x 441 µm)
to the east-most partition, with 14.9 fF of wire and 1.3 fF of pin. The
ECO's slew pass had already swapped that buffer to SLVT, so no further
Vt swap can help, and the 2.2 ps are the wire's. A repeater with an
incremental route on the routed top, or a tighter slew target for
partition inputs in the repair at global route, would mend it; neither
was tried in this session (``signoff/pending``,
``bas_top_partition_slew``).

=================================  ==============  ==============
Figure                             top-r8          top-r9
=================================  ==============  ==============
Setup at SS, sign-off              +17.5 ps        +25.3 ps
Hold, sign-off                     +3.3 ps (FF)    +4.4 ps (FF)
Hold at TT and SS, sign-off        +13.0, +22.5    +18.3, +26.3
Static IR drop, VDD and VSS        0.70%, 0.60%    0.82%, 0.60%
Hold cells (final)                 4,553           5,024
Hold cells at the tree / GRT       4,239 / 314     4,064 / 960
Clock cells, not LVT               0 of 972        0 of 967
Balance buffers                    276             281
=================================  ==============  ==============

Hold cells and clock cells are counted by flow/common/hold_census.tcl on
the tree, global-route and final databases. The census finds 960 more
hold cells after global route, where the resizer's own message gives 679;
the difference was not examined. The top's hold cells stay above the
release 1.1 aim of 3,351.

The worst setup path is still ``tx_ready`` into ``u_tx_port/tx_data``; the
worst hold at FF is the scan link that the ECO mended
(``u_merge_select5/select_q[3]`` to ``u_merge_select6/select_q[0]``,
+4.4 ps), then an APB write-data input (+7.8 ps). Worst paths,
congestion and IR drop are in ``runs/top-r9-signoff.txt``; the layout
picture is ``runs/top-r9.png``.

The project's checks in the same ``make signoff`` passed on these
databases: four-state on the RTL and both netlists, scan shift through
both partition chains and all 20 chains of the top, rtl-cosim-lane,
targets of both levels (partition utilization 51.6%, SLVT 0.7% and 0.1%)
and flat timing in both modes (core_clk setup +18.5 ps at SS, hold
+4.4 ps at FF in func mode). The top's clock report failed on the plan's
40 ps only. The routed reports of both levels had been written before the
``make signoff`` (``runs/lane-r7-clocks.txt`` and ``-gray.txt`` at 07:02,
``runs/top-r9-clocks.txt`` and ``-gray.txt`` at 08:51); the partition's
ECO and final stages ran again in between with identical views, and its
new SPEF differs from the one named in those headers only in its
``*DATE`` line. The ``make signoff`` was still rerunning the routed
reports for that reason when the session closed, so its exit status was
not seen; with the top's sign-off failing it ends with an error status.
