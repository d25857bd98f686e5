.. ------------------------------------------------------------------
.. top-r8.rst : Top on partition views without a slew limit on their clock pins
.. ------------------------------------------------------------------

==========================================================================
Run top-r8: top on the partition views of run lane-r6, signed off at HEAD
==========================================================================

Commit 15d4d1e. The partition (run lane-r6) was built from synthesis by
``make lane-final lane-views`` in the working checkout with an empty build
folder; the top was built through the stages below, and
``make signoff SIGNOFF_ARGS=--record`` at the same commit then found every
stage of both levels current, made the top's final database and GDS, and
ran both sign-offs and the project's checks. The views and the sign-off
record were committed from that build (commit 1674114).

What changed against run top-r7
===============================

- The partition views carry the 80 ps max_transition on their data inputs
  only; the two clock pins (core_clk and lane_clk) have none (tile
  specification, section 3.7). The partition itself (run lane-r6) is the
  design of runs lane-r4 and lane-r5; its sign-off figures are the same.
- The ECO stage is the Vt swap ECO of release 1.1, without the routed
  clock trim of run top-r7.

How the top's stages were built
===============================

To start before the partition was finished, the top was built from
synthesis to the ECO on views made from the committed handoff views of
run lane-r5 with the two clock-pin limits taken out. Those files hold
the same arcs as the partition flow's own views of run lane-r6, but in
the handoff's form (a header, arcs sorted), so their content differs and
``make`` would have built the top again. The top was therefore built a
second time from synthesis to global route in a separate folder on the
partition flow's own views (``build/bas_lane/views``), at 8 threads to the
tree as the first build, and a third time to the tree at 10 threads. The
databases of all three builds are identical byte for byte
(``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_place.odb`` and ``4_cts.odb`` in each; ``5_1_grt.odb`` and its SDC in
the first two); the tree stage's SDC differs only in the order of two
``set_timing_derate`` lines. The stage records of the second build
(``synth.sum`` to ``cts.sum``) were taken into the build folder, and
those of global route and the ECO recomputed from them, so that ``make``
treats the routed stages as current. Detailed routing (10 threads) and
the ECO were run once, on that same global-route database.

Stages
======

Placement repair fixed 28 slew, 162 fanout and 4 capacitance violations
with 342 buffers in 190 nets. The tree came out as in run top-r7 to the
tenth of a picosecond (``4_1_cts.log``):

::

  [INFO FLW-0761] subtree balance 0: top sinks 367.0 to 499.4 ps (132.4 apart), window 475.4 to 499.4 ps, 4149 sinks early
  [INFO FLW-0761] subtree balance 3: top sinks 476.0 to 504.7 ps (28.7 apart), window 475.4 to 499.4 ps, 0 sinks early
  [INFO FLW-0762] subtree balance: 276 delay buffers, 0 sinks early:
  [INFO FLW-0754] partition core clock tree 128.7 to 163.7 ps at SS
  [INFO FLW-0756] balance 2: partition sinks 521.8 ps, top sinks 532.6 ps, gap -10.8 ps

The tree repair added 4,238 hold buffers. Global route put 314 hold
buffers at 268 endpoints, as in run top-r7, and routed without overflow
(6.00% usage). So the limit on the partitions' clock pins did not make run
top-r7's tree later than run top-r6's; the two placements differ by the
repair of the partition data inputs. Detailed routing took 39 min at 10
threads (peak 23.7 GB) and ended with no violation. The ECO read setup
WNS +15.5 ps and hold WNS +3.3 ps and swapped 47 cells to slower twins
for hold.

Clock tree
==========

The flow's clock report of the final database (flow/bas_top/report_clocks.tcl,
extracted parasitics, no derates, ps) and the routed report with the
partitions flat (``runs/top-r8-clocks.txt``):

=====================================  ===========  ===========  ===========
core_clk                               SS           TT           FF
=====================================  ===========  ===========  ===========
Top's own sinks (plan 40)              86.3         71.9         62.2
Top's registers                        83.6         66.9         57.0
Top's SRAMs                            14.6         15.0         16.0
Partition pins, spread (plan 20)       20.2         17.2         15.3
Partition pins, latest (plan 350)      392.6        300.4        247.4
Every sink, partitions flat (100)      97.6         91.6         85.6
Latest sink, partitions flat (590)     560.5        425.2        347.7
=====================================  ===========  ===========  ===========

Against run top-r6 (63.8 ps over the top's sinks at SS, partition pins up
to 334.9 ps, every sink 78.3 ps) the tree is wider and later, and every
sink now lies 2.4 ps inside the specification's 100 ps at SS. The plan's
40 ps, 350 ps and 20 ps at SS are missed (``signoff/pending``,
``bas_top_clocks``). The lane clocks, rx\_ capture and Gray buses pass
(``runs/top-r8-gray.txt``).

Results
=======

=================================  ==============  ==============
Figure                             top-r6          top-r8
=================================  ==============  ==============
Setup at SS, sign-off              +29.2 ps        +17.5 ps
Hold, sign-off                     +6.2 ps (FF)    +3.3 ps (FF)
Hold at TT and SS, sign-off        +16.3, +21.4    +13.0, +22.5
Flat timing, core_clk setup SS     -52.2 ps        +4.1 ps
Static IR drop, VDD and VSS        0.72%, 0.63%    0.70%, 0.60%
Hold cells (final)                 4,247           4,553
Hold cells at the tree / GRT       4,021 / 226     4,239 / 314
Clock cells, not LVT               0 of 948        0 of 972
Balance buffers                    264             276
Cell area, sign-off                3,958.8 µm²     4,003.3 µm²
Tile power, sign-off (TT)          103.3 mW        103.4 mW
=================================  ==============  ==============

Hold cells and clock cells are counted by flow/common/hold_census.tcl on
the tree, global-route and final databases. The worst setup path is
still ``tx_ready`` into ``u_tx_port/tx_data``; the worst hold at FF is a
Benes path (``dead_a_q[7]`` to ``dead_b_q[7]``). Worst paths, global-route
congestion and IR drop are in ``runs/top-r8-signoff.txt``; the layout
picture is ``runs/top-r8.png``.

The project's flat timing (flow/common/flat_timing.tcl), which missed by
52.2 ps in func mode on run top-r6 at the partition's scan input, passes
in both modes: core_clk setup +4.1 ps at SS (``u_tx_port/tx_data[173]``)
and hold +3.3 ps at FF in func mode. The ``flat_timing`` pending row is
closed.

Sign-off
========

In ``make signoff SIGNOFF_ARGS=--record`` at commit 15d4d1e both levels
passed every check but ``rebuilt`` (the committed views were run
lane-r5's and top-r6's) and, at the top, ``levels``; the four-state,
scan shift, co-simulation, targets, flat timing and routed reports
passed, and the top's clock report failed on the plan figures above.
The views and the record were committed at 1674114.

A second ``make signoff SIGNOFF_ARGS=--release`` at commit 1674114, in the
same build folder, found every stage of both levels current and gave
SIGNOFF PASS bas_lane with 30 checks and SIGNOFF PASS bas_top with 31,
the record checks included (``runs/release-1.1b-bas_lane.txt``,
``runs/release-1.1b-bas_top.txt``).

Fourth attempt at the top's 40 ps: routed trim with route retries
=================================================================

The routed trim of run top-r7 (``flow/bas_top/clock_trim.tcl``, not in
the flow) was run again on a copy of run top-r8's routed database
(``5_3_fillcell.odb`` with the ECO stage's extraction) in a scratch
folder, at 4 threads beside the sign-off runs, with two changes: one free
site either side of each new delay buffer while it is legalized, and a
detailed route that, when it stops with DRT-1231, takes up the wires of
the reported pin's net and routes again, at most three times. The trim
read the same routed tree as run top-r7 (top sinks 463.0 to 549.3 ps,
86.3 ps apart; partition pins 371.6 to 391.9 ps) and planned the same 245
trims of 487 buffers. Its first route went from 909 violations to 493
and stopped in the third iteration with DRT-1231 on two flop pins,
``u_apb_regs/g_stage_word[5].g_byte[3].byte_q[0]/SE`` and
``u_benes_net/second_settings_q[65]/D``, the second the same pin as in
run top-r7. The script took up the first pin's net (``net5491``) and routed
again. That route passed the third iteration without DRT-1231 but started
from 10,493 violations (1,991, 1,640, 561, 498 after the next iterations)
and stayed at 489 to 490 from the sixth iteration to the last (64th): 438
metal spacing, 37 shorts and 14 others, on M1 and M2, most of them between
the supply rails and the gated byte clock nets of ``u_apb_regs``
(``clknet_0_u_apb_regs/g_stage_word[5].g_byte[3].byte_clk`` and its
neighbours), and 35 at the trim's own buffers. The routed trim took about
2 h 20 min at 4 threads. Its database is not clean, so it is no result
of the flow; read with its own extraction it gives:

=====================================  ===========  ===========  ===========
core_clk, trimmed (not DRC clean)      SS           TT           FF
=====================================  ===========  ===========  ===========
Top's own sinks (plan 40)              47.8         42.6         40.0
Partition pins, spread (plan 20)       22.2         19.3         17.5
Partition pins, latest (plan 350)      389.9        298.4        245.8
Every sink, partitions by their view   57.3         -            -
=====================================  ===========  ===========  ===========

The trim takes the top's sinks from 86.3 ps to 47.8 ps at SS, still 7.8
ps over the plan, since the buffers were counted at 20 ps each against a
34 ps window and the reroute moved the rest of the tree; the partition
pins came out wider than before the trim (22.2 against 20.2 ps). This is
the fourth attempt at ``bas_top_clocks``; the row stays open, and the
trim stays out of the flow. The scratch folder is not part of the repository.
