.. ------------------------------------------------------------------
.. top-r12.rst : Both levels laid out with the deskew write mend
.. ------------------------------------------------------------------

===========================================================================
Runs lane-r8, top-r11 and top-r12: both levels laid out with the write mend
===========================================================================

Commit 3f10686 changes the partition's deskew buffer: a write at an
occupancy of 64 now overflows even when a read takes a word in the same
cycle, because the read then meets the write of its own address and the
regfile may return either word (interface specification, section 3.5).
The partition's ports and abstract are unchanged, and the top's RTL is
unchanged, so both levels were laid out once more from synthesis in an
empty build folder, with the flow and settings of runs lane-r7 and
top-r10. No ECO or metal change of an earlier run is needed or applied.
The routed clock trim of release 1.1's attempts
(``flow/bas_top/clock_trim.tcl``) is not in the flow; it runs at commit
9ecf536 on a copy of run top-r8's routed database.

Partition, run lane-r8
======================

``make lane-views`` at 10 threads (``LANE_CORES``, now a setting; runs
before lane-r8 used 6) took 25 minutes. Global route ended without
overflow (24.31% usage, M3 the fullest at 38.38%), and the detailed
route went from 4,782 violations to 833, 572, 25 and 0 in 16.8 minutes.
The ECO stage found nothing to swap (setup WNS +19.9 ps, hold WNS
+13.0 ps in the flow's timer). ``make lane-signoff-run
SIGNOFF_ARGS=--record`` gave **SIGNOFF PASS bas_lane** (29 checks):

=================================  ==============  ==============
Figure                             lane-r7         lane-r8
=================================  ==============  ==============
Setup at SS, sign-off              +7.3 ps         +11.8 ps
Hold, sign-off (FF)                +12.5 ps        +13.0 ps
Static IR drop, VDD and VSS        0.16%, 0.15%    0.16%, 0.15%
Cell area, sign-off                2,148.5 µm²     2,149.1 µm²
Partition power, sign-off (TT)     7.41 mW         7.40 mW
Utilization (project check)        51.6%           51.7%
SLVT share (project check)         0.7%            0.9%
=================================  ==============  ==============

The worst setup path at SS still starts at the port ``dsk_rd_en`` and
ends at ``u_dsk/occupancy_q[2]`` (+11.8 ps); the worst hold at FF is a
lane-clock path inside ``u_am_lock`` (+13.0 ps). Excerpts are in
``runs/lane-r8-signoff.txt``. The routed report (``runs/lane-r8-clocks.txt``,
``runs/lane-r8-gray.txt``) gives the core clock 150.3 to 184.3 ps from the
partition pin at SS (34.0 ps apart; plan 200 and 40, lane-r7 149.8 to
176.7 ps), the lane clock 171.3 to 188.3 ps (17.0 ps) with the rx\_
registers at 181.8 ps, and the Gray buses at most 94.8 ps with 8.9 ps of
spread. Scan shift (2,359 and 370 flops), the RTL co-simulation of
``u_eb`` and ``u_am_lock``, the four-state simulation and the floorplan
targets pass. The layout picture is ``runs/lane-r8.png``.

Top, run top-r11
================

``make top-final-views`` at 10 threads built the top on lane-r8's views.
Placement repair fixed 25 slew and 170 fanout violations with 352
buffers, the tree repair added 4,081 hold buffers and global route 171,
with no overflow (5.99% usage, M6 the fullest at 9.70%). The detailed
route went from 10,694 violations to 1,488, 1,345, 50, 5, 2, 2 and 0 in
41.2 minutes (peak 24.1 GB). The repeater stage found no partition data
input over 70 ps, and stopped with an error on its way out: the script
ended with ``return``, which OpenROAD refuses in its main script. It now
ends with ``exit 0``; the database it had written was the routed one,
unchanged. The ECO then read setup WNS +5.6 ps (``tx_ready`` into
``u_tx_port/tx_data[138]``) and hold WNS +4.6 ps, swapped 41 cells for
hold and ended at +12.9 ps of hold.

The flat routed report (``runs/top-r11-clocks.txt``) failed the
specification's 100 ps of core clock skew over every sink at SS:

::

  core_clk at slow, from the core_clk port (ps)
    group              sinks      min      max    skew  limit  skew  latest
    top registers       4149    416.3    484.0    67.6               u_benes_net/second_settings_q[51]$_DFF_P_/CLK
    partition pins         8    328.1    352.3    24.2               u_lane3
    partition sinks     3088    466.0    524.5    58.5               u_lane3/u_eb/rd_data_q[113]$_DFF_P_/CLK
    every sink          7243    416.3    524.5   108.2    590   100  u_lane3/u_eb/rd_data_q[113]$_DFF_P_/CLK
    mean, top regs      4149             454.4

TT and FF passed (99.3 and 93.9 ps). Against run top-r10 the partition's
own tree is 7.8 ps longer at its latest sink (view 132.0 to 168.4 ps
against 131.5 to 160.6 ps), the west half of the trunk came out up to
24 ps slower than the east half (``u_lane3`` at 352.3 ps, ``u_lane7`` at
328.1 ps), and the top's registers came out earlier. The tree stage sets
the top's register tree against the trunk by their mean arrivals on
placement wires, and there it read the mean partition sink 9.6 ps after
the mean top sink. Routed, the gap was 34.0 ps (mean pin 338.3 ps plus
the view's mean tree 150.2 ps, against 454.4 ps), 24.4 ps more; in run
top-r10 it grew by about 8 ps. Every sink spans the earliest top
register to the latest partition sink, so the gap went straight into
the skew. The top's sign-off was stopped after its slack check had
passed; run top-r11 is no result.

Top, run top-r12
================

The tree stage now aims the mean partition sink 15 ps ahead of the mean
top sink (``TOP_BALANCE_LEAD`` in ``flow/bas_top/config.mk``, read by
``flow/bas_top/cts_post.tcl``). With the spreads of run top-r11, a
routed gap from -15 to +10 ps keeps every sink within 84 ps at SS, and
the growth seen so far (8 and 24 ps) lands inside that range. The stages
from the tree on ran again on run top-r11's placement:

::

  [INFO FLW-0756] balance 2: partition sinks 498.8 ps, top sinks 489.2 ps, gap 24.6 ps with a lead of 15.0 ps
  [INFO FLW-0756] balance 3: partition sinks 498.8 ps, top sinks 514.8 ps, gap -1.0 ps with a lead of 15.0 ps

The tree repair added 4,100 hold buffers and global route 264 at 188
endpoints, with no overflow (5.99% usage). The detailed route went from
10,079 violations to 1,402, 1,208, 50, 3, 2, 2 and 0 in 41.9 minutes
(peak 24.1 GB). The repeater stage again found no input over 70 ps. The
ECO read setup WNS +14.3 ps and hold WNS +5.0 ps, swapped 44 cells for
hold and ended at +13.5 ps. ``make top-final-views`` took 59 minutes from
the tree on.

The flat routed report (``runs/top-r12-clocks.txt``) passes at every
corner:

=====================================  =====  =====  =====  ==========
core_clk (ps)                          SS     TT     FF     top-r11 SS
=====================================  =====  =====  =====  ==========
Top registers, spread                  72.7   57.3   51.1   67.6
Partition pins, spread (plan 20)       16.8   14.2   12.6   24.2
Partition pins, latest (plan 350)      344.3  260.2  212.3  352.3
Every sink, partitions flat (100)      72.7   66.7   67.0   108.2
Latest sink, partitions flat (590)     518.3  391.6  321.6  524.5
Mean of the top registers              483.0  352.4  278.8  454.4
=====================================  =====  =====  =====  ==========

Three delay buffers at the register tree's root moved the top registers
28.6 ps later on average, and every sink now spans 445.7 ps (earliest top
register) to 518.3 ps (``u_benes_net/second_settings_q[109]``) at SS.
The top's own sinks still miss the plan's 40 ps and are wider than in run
top-r10 (72.7, 57.3 and 51.1 ps; ``bas_top_clocks``). The lane clocks
reach the partition pins 68.2 to 68.4 ps after the tile's pins at SS, and
the Gray buses and rx\_ capture pass in every partition
(``runs/top-r12-gray.txt``). The layout picture is ``runs/top-r12.png``.

Sign-off
========

The views of both levels were copied into the working tree (``make
handoff-update-lane``, ``make handoff-update-top``), and the steps of
``make signoff SIGNOFF_ARGS=--record`` were run in parts on one set of
databases: the partition's sign-off and checks while the top was built,
then ``make top-signoff SIGNOFF_ARGS=--record`` beside the top's routed
reports, then four-state-netlist, scan-shift-top, targets-top,
flat-timing and the hold census. The top's run gave **SIGNOFF PASS
bas_top** (30 checks); excerpts are in ``runs/top-r12-signoff.txt``.

=================================  ==============  ==============
Figure                             top-r10         top-r12
=================================  ==============  ==============
Setup at SS, sign-off              +23.9 ps        +15.5 ps
Hold, sign-off (FF)                +5.2 ps         +8.7 ps
Hold at TT and SS, sign-off        +18.1, +25.7    +20.0, +26.8
Slowest partition input at SS      64.3 ps         63.0 ps
Static IR drop, VDD and VSS        0.82%, 0.60%    0.80%, 0.66%
Cell area, sign-off                4,029.0 µm²     3,981.7 µm²
Tile power, sign-off (TT)          103.35 mW       103.28 mW
Hold cells (final)                 5,024           4,364
Clock cells, not LVT               0 of 967        0 of 941
Flat timing, func (setup SS,       +12.3, +5.2     +11.2, +8.6
hold FF)
=================================  ==============  ==============

The worst setup path is still ``tx_ready`` into ``u_tx_port/tx_data``
(+15.5 ps at ``tx_data[211]``), 8.4 ps thinner than in run top-r10; its
capture flop's clock arrives at 444.5 ps in sign-off's report, 63.6 ps
before the 508.1 ps from which the port's budget is counted, and why it
lost 8.4 ps against run top-r10 was not examined. The worst hold at FF is now an APB input, ``apb_pwdata[26]``
into a staging byte (+8.7 ps). The slowest partition input slews were
read with the flow's timer on the final database and its SPEF, not with
sign-off's. The hold census (``flow/common/hold_census.tcl``) counts
28,079 cells, 4,364 hold cells and 255 balance buffers. Scan shift
through all 20 chains, the four-state simulation of both netlists, the
targets (SLVT 0.1%) and flat timing in both modes pass.

Not run or not met
==================

- The top's own sinks miss the plan's 40 ps, so the flow's clock report,
  and with it ``make signoff``, still end with an error status.
- ``signoff run --release`` was not run on this build, and no release was
  cut.
- The hold-cell aim of release 1.1 (at most 3,351) is missed with 4,364.
- ``make signoff`` was not run as one command from an empty build folder
  on this commit; its steps were run as listed above.
