.. ------------------------------------------------------------------
.. lane-r4.rst : Partition with gated regfile clocks, release 1.1
.. ------------------------------------------------------------------

=================================================
Run lane-r4: partition with gated regfile clocks
=================================================

The partition was built from synthesis to GDS, abstract and timing views
by ``make signoff SIGNOFF_ARGS=--record`` at commit 8de6896, in a fresh
clone laid beside the lock with an empty build folder (6 threads), and
signed off inside the same command (``-j 4``). The same stages built in
the working checkout at the same thread count gave the same DEF and
netlist and the same hand-off views, byte for byte.

.. image:: lane-r4.png
   :width: 300

*bas_lane final GDS, regfiles at the north corners (run lane-r4).*

1 Change since run lane-r3
==========================

Sign-off's power check of release 1.0 put 10.77 mW of the partition's
16.86 mW in the clock pins of its two regfiles, which were clocked every
core cycle. Each regfile clock pin now has its own clock gate, opened by
the write or read enable (rtl/lib/bas_sram_deskew.sv); the enables stay on
wen_in and ren_in. The tree script takes each gate off the tree in the
regfile's place and tries it on every net of the register tree, keeping
the earliest that leaves the tree within 36 ps (flow/common/cts_post.tcl):

::

  [INFO FLW-0722] u_dsk/u_sram/u_ram_hi/wclk on u_dsk/u_sram/u_clock_gate_wr_hi/u_icg from delaynet_2_core_clk, 186.5 ps, tree spread 31.1 ps
  [INFO FLW-0722] u_dsk/u_sram/u_ram_lo/rclk on u_dsk/u_sram/u_clock_gate_rd_lo/u_icg from delaynet_2_core_clk, 193.4 ps, tree spread 31.9 ps

Release 1.0 clocked the regfiles at 200.3 and 206.2 ps by the same
estimate.

2 Results
=========

The table compares the run with run lane-r3. Power is sign-off's figure at
TT on the workload, which adds the 2 mW per regfile of the locked limits to
the Liberty figure. Hold cells are counted by name in the final database
(flow/common/hold_census.tcl); the resizer's own message undercounts them.

================================  ==============  ==============
Figure                            lane-r3         lane-r4
================================  ==============  ==============
Setup at SS                       +18.0 ps        +15.1 ps
Hold                              +7.4 ps         +10.3 ps
Power, sign-off                   16.86 mW        7.40 mW
Regfile clock pins, both          10.77 mW        1.35 mW
Cell area                         2,173.6 µm²     2,167.2 µm²
Hold cells                        1,456           1,315
Utilization                       52.1%           52.0%
Mutants, all and control          96.7%, 100%     96.7%, 100%
================================  ==============  ==============

The expected figures (specification, section 8) were 1.34 mW for the
regfile clock pins and 7.43 mW for the partition, from the workload's
enable duties of 16.8% (write) and 8.1% (read) and 1.345 pJ an edge. The
four clock gates take 0.012 mW.

Sign-off inside ``make signoff`` passed every check but ``rebuilt``, since
the committed views were still release 1.0's; they were committed from this
run afterwards.

The partition's routed clock report (``runs/lane-r4-clocks.txt``) puts its
core clock tree at 179.5 to 207.9 ps at SS, over the plan's 200 ps share
by 7.9 ps (199.4 ps in run lane-r3), with the latest sink
``u_eb/rd_count_q[3]``; its skew is 28.4 ps against the plan's 40 ps. The
lane clock reaches 206.4 to 227.2 ps (20.8 ps of skew) and the rx\_
registers 216.7 ps. The Gray buses stay under 96.3 ps with 7.6 ps of
spread (``runs/lane-r4-gray.txt``). The 200 ps row is open as
``bas_lane_clocks`` in ``signoff/pending``.

Run lane-r5, the same design built again from synthesis at commit
edf9c88 in a clean clone with an empty build folder, came out identical
to this run apart from the 80 ps max_transition that its views now carry
on every input (tile specification, section 3.7): sign-off at commit
8d350b5 compared every view item and gave SIGNOFF PASS bas_lane with
30 checks (setup +15.1 ps, hold +10.3 ps, 7.40 mW). Its clock report and
routed report now count the partition's share from its core_clk pin, at
the first cells on the pin's net, leaving out the BUFx4 model driver of
its own constraints (27.7 ps at SS): 151.8 to 180.2 ps at SS, 104.9 to
132.0 ps at TT and 78.4 to 104.2 ps at FF, all within the plan's 200 ps,
and both reports pass (``runs/lane-r4-clocks.txt``, rewritten with that
measure). ``bas_lane_clocks`` left ``signoff/pending``.
