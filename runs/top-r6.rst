.. ------------------------------------------------------------------
.. top-r6.rst : Top with gated SRAM clocks and an LVT subtree balance
.. ------------------------------------------------------------------

=================================================================
Run top-r6: top with gated SRAM clocks and an LVT-only clock tree
=================================================================

The top was built from synthesis to GDS on the final views of run lane-r4
by ``make signoff SIGNOFF_ARGS=--record`` at commit 8de6896, in a fresh
clone laid beside the lock with an empty build folder (10 threads). The same
stages, built first in the working checkout to judge the tree and the
margins at the tree and at global route (run top-r6b), gave the same DEF,
netlist and hand-off views byte for byte, so the figures of either are the
run's.

.. image:: top-r6.png
   :width: 600

*bas_top final GDS with the eight partitions merged and the M8 and M9 mesh
hidden (run top-r6).*

1 Changes since run top-r5
==========================

Every top SRAM clock pin is gated by the SRAM's chip enable
(rtl/lib/bas_sram_bank.sv, bas_sram_map.sv). The tree script keeps each
gate in the place of the SRAM's own leaf buffer, fed from the input of the
nearest leaf of the ungated tree and placed at the SRAM's clock pin.

The clock ECO of release 1.0, which balanced the core clock by moving 141
clock cells to RVT or SLVT, is gone. After the tree builder, each subtree
of the top's own sinks is matched on its earliest and latest sink with
LVT delay buffers (specification, section 3.5):

::

  [INFO FLW-0761] subtree balance 0: top sinks 337.8 to 458.6 ps (120.8 apart), window 434.6 to 458.6 ps, 4150 sinks early
  [INFO FLW-0761] subtree balance 1: top sinks 418.6 to 454.8 ps (36.2 apart), window 434.6 to 458.6 ps, 891 sinks early
  [INFO FLW-0761] subtree balance 4: top sinks 434.6 to 462.2 ps (27.6 apart), window 434.6 to 458.6 ps, 0 sinks early
  [INFO FLW-0762] subtree balance: 264 delay buffers, 0 sinks early:

The repair margins come from the correlation of record correlation-r5
(specification, section 3.6): hold 20 ps, and 50 ps on paths into the
partitions through 30 ps of extra hold uncertainty at the partitions'
clock pins while the tree and global route repair; TT joins SS and FF in
repair; setup 40 ps; tx_ready hold 0 ps while 100 ps of setup is kept; ECO
hold 15 ps.

Run top-r6a, the first try of this tree, also held clock nets to M4 and
M5, the layers of the tree's wire model. At global route the frame-bank
write tree, whose gate sits between two SRAMs that block M4, came out
75 ps later than the rest (118.6 ps over the top's sinks by the
global-route estimate, against 58.7 ps without the rule in run top-r6b),
so the rule was dropped before routing.

2 Clock tree
============

By the placement estimate the top's sinks ended the tree 27.6 ps apart at
SS. Routed and extracted, the flow's clock report gives the table below
(flow/bas_top/report_clocks.tcl, no derates, in ps); the flat rows are
from the routed report with the partitions as netlists
(``runs/top-r6-clocks.txt``, made in the working checkout of run top-r6b on
the same databases).

=====================================  ===========  ===========  ===========
core_clk                               SS           TT           FF
=====================================  ===========  ===========  ===========
Top's own sinks (plan 40)              63.8         53.9         51.9
Top's registers                        63.8         48.8         45.9
Top's SRAMs                            16.8         16.3         15.9
Partition pins, spread (plan 20)       22.1         18.5         16.7
Partition pins, latest (plan 350)      334.9        253.6        207.0
Every sink, partitions by their view   74.1         69.7         66.2
Every sink, partitions flat            78.3         72.4         68.1
Latest sink, partitions flat (590)     502.9        378.4        307.3
=====================================  ===========  ===========  ===========

Against the placement estimate the routed ungated register tree came out
29.8 ps earlier on average, and the gated trees between 19.1 ps earlier
and 4.4 ps later, so the window of 24 ps grew to 63.8 ps. The global-route
estimate tracks the routed tree more closely (per-subtree offsets within
3.8 ps, per-leaf 7.6 ps, all about 30 ps late), which points to a second
balance on global-route parasitics as the next step; it was not tried in
this release. The partition pins' spread rose from 15.9 ps to 22.1 ps
at SS, with lane1's pin latest (334.9 ps) and the spread set by the
trunk's routing.

3 Results
=========

The table compares the run with run top-r5. Hold cells and clock cells are
counted by name and by net type in the final database
(flow/common/hold_census.tcl).

=================================  ==============  ==============
Figure                             top-r5          top-r6
=================================  ==============  ==============
Setup at SS, sign-off              +28.5 ps        +29.2 ps
Hold, sign-off                     +4.5 ps (FF)    +6.2 ps (FF)
Static IR drop, VDD and VSS        1.08%, 1.37%    0.72%, 0.63%
Unjudged DRC markers               84,172          82,608
Hold cells                         6,703           4,247
Hold cells at the tree / added     5,563 / 1,140   4,021 / 226
at global route
Clock cells, not LVT               141 of 696      0 of 948
Cell area                          4,151.2 µm²     3,958.3 µm²
Top cells and SRAMs at TT          22.1 mW         8.1 mW
Top SRAM clock pins                16.15 mW        2.26 mW
Tile power, sign-off               193.0 mW        103.3 mW
=================================  ==============  ==============

The expected figures (specification, section 8) were 2.26 mW for the top
SRAM clock pins and 103.7 mW for the tile. The 264 balance buffers take
0.31 mW and the six SRAM gates 0.03 mW.

The hold aim of at most half of run top-r5's hold cells (3,351) was
missed: 4,247 is 63%. The scan chains took most of run top-r5's hold cells
(4,601 of 6,703), all of them within 17 ps of sign-off's hold limit at FF.

4 Hold cells
============

Release 1.0's hold cells were counted and grouped on the final databases
of runs top-r5 and lane-r3. Every hold cell is named hold<N> (with its
module's path where it sits in a kept module), and none was removed later.
The three counts in release 1.0's records differ for known reasons: the
resizer's closing message (677) counts only the buffers added after its
last rollback; 5,566 was the tree database's count (5,563 hold cells and
three clock buffers of ``u_apb_regs/hold_clk``); and sign-off's power
table lists all 6,703, but with their flattened names 1,414 of them do not
begin with hold. Each chain of hold cells was put in the group of the most
critical path through it, and the table gives the worst hold slack of the
group's endpoints at each corner in sign-off's timing of the final
database (ps). FF asked for every group.

==================  =====  ===========  ==============  =====  =====  =======  ========
Group (top-r5)      Cells  Area (µm²)   Tree / route    SS     TT     FF func  FF shift
==================  =====  ===========  ==============  =====  =====  =======  ========
Scan chains         4,601  457.4        4,198 / 403     81.9   39.3   17.0     17.0
Benes network       727    70.4         627 / 100       38.9   26.4   20.1     20.1
Other (tx FIFO)     616    50.8         202 / 414       74.2   58.8   40.5     40.5
SRAM inputs         580    54.5         475 / 105       100.0  64.0   32.3     32.3
Partition pins      91     8.0          47 / 44         112.7  77.3   46.9     57.2
Ports               88     6.8          14 / 74         66.9   41.5   22.4     22.4
Crossings           0
==================  =====  ===========  ==============  =====  =====  =======  ========

In the partition (run lane-r3) the scan chains took 1,186 of 1,456 hold
cells, the regfile inputs 137, the elastic-buffer writes 131 and the ports
2; FF asked for every group there too.

Run top-r6 repaired hold to 20 ps at SS, TT and FF, and to 50 ps on paths
into the partitions. The census of its databases:

==============  ======  ==========  =====  ==========  ===========  ========
Database        Cells   Area (µm²)  Hold   Hold (µm²)  Clock cells  Balance
==============  ======  ==========  =====  ==========  ===========  ========
Tree (top-r5)   28,718  4,027.0     5,563  565.2       696          0
Final (top-r5)  30,020  4,150.7     6,703  647.9       696          0
Tree            27,470  3,896.2     4,021  410.4       948          264
Global route    27,871  3,958.3     4,247  426.8       948          264
Final           27,871  3,958.3     4,247  426.8       948          264
==============  ======  ==========  =====  ==========  ===========  ========

The ECO of run top-r6 swapped three cells to slower twins for hold and
added none. The top's worst hold at sign-off is +6.2 ps at FF (an APB
input and a map-to-Benes path), +16.3 ps at TT and +21.4 ps at SS. The
former thin path, ``scan_in[8]`` into ``u_lane4/scan_in[0]`` at +4.5 ps in
run top-r5, ran 273 µm of wire into the partition, which global route read
slow; it now carries the 50 ps margin of the paths into the partitions.
Run top-r6's hold cells were not grouped by path.

5 Sign-off
==========

Inside the first ``make signoff`` (commit 8de6896, empty build folder)
both levels passed every check but ``rebuilt`` (the committed views were
release 1.0's) and, at the top, ``levels``. The views and the sign-off
record were committed from that build (commit b95564a), and a second
``make signoff SIGNOFF_ARGS=--release`` in the same clone, which found
every stage current, gave SIGNOFF PASS bas_lane with 30 checks and SIGNOFF
PASS bas_top with 31 (``runs/release-1.1-bas_lane.txt``,
``runs/release-1.1-bas_top.txt``). Worst paths, global-route congestion
and IR drop are in ``runs/top-r6-signoff.txt``, the flat clock and Gray
reports in ``runs/top-r6-clocks.txt`` and ``runs/top-r6-gray.txt``.
