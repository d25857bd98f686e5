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
(flow/bas_top/report_clocks.tcl, no derates, in ps).

=====================================  ===========  ===========  ===========
core_clk                               SS           TT           FF
=====================================  ===========  ===========  ===========
Top's own sinks (plan 40)              63.8         53.9         51.9
Top's registers                        63.8         48.8         45.9
Top's SRAMs                            16.8         16.3         15.9
Partition pins, spread (plan 20)       22.1         18.5         16.7
Partition pins, latest (plan 350)      334.9        253.6        207.0
Every sink, partitions by their view   74.1         69.7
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
