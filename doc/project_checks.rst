.. ------------------------------------------------------------------
.. project_checks.rst : Own checks, their limits and failing runs
.. ------------------------------------------------------------------

=============================
Ravellin-BAS project checks
=============================

Beside the sign-off command, the tile has short checks of its own for what
that command does not measure: the pointer code, four-state reset
behaviour, scan shift, flat timing across the partitions, the SLVT share,
the partition floorplan, and the clock and Gray pointer targets. Each check
exits non-zero on a miss, and on any input it cannot read. Each one was run
once on a good input and once on a bad one, and both results are recorded
here.

1 Inputs
========

The back-end checks were run on copies of the databases below, never on the
flow's own work areas. Parasitics come from OpenRCX with the platform's
extraction rules, which hold one corner, so one SPEF serves SS and FF.

=====================  ===========================================================
Input                  Content
=====================  ===========================================================
Routed partition       bas_lane after detailed route and fill (5_3_fillcell.odb)
Placed partition       bas_lane after detailed placement (3_place.odb)
Routed top             bas_top routed on stand-in partition views written after
                       the partition's clock tree, with those views
Placed top             an earlier bas_top placement (3_place.odb)
Partition SPEF         extracted from the routed partition, 13,829 nets
Top SPEF               extracted from the routed top, 31,468 nets
=====================  ===========================================================

2 Checks and their runs
=======================

The table gives each check with its make target, what it reads, its limit,
the bad input on which it was seen to fail, the result of that run, and the
input on which it last passed. A bad input is a modified copy of a good one,
or a limit made impossible from the command line. No committed file was
changed to make a check fail.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 20 18 16

   * - Target
     - Reads
     - Limit
     - Bad input
     - Result on the bad input
     - Last passed on
   * - gray-test
     - eb_fifo.sv and the lane package at depths 6, 8 and 10
     - Every pointer step and wrap changes one bit
     - Package copy whose code offset is 0, so the plain reflected code
       wraps
     - FAIL at depths 6 and 10, 6 errors each (1110 to 0000 changes 3 bits)
     - RTL of the working tree, 3 depths, 0 errors
   * - four-state
     - RTL of designs/bas_top.json
     - No unknown tx_valid, tx_first, tx_last, apb_pready or apb_pslverr
       after any reset
     - RTL copy (RTL_ROOT) with the reset of tx_valid removed
     - FAIL, 3,905 of 3,905 samples unknown
     - RTL of the working tree, 0 of 3,905 unknown
   * - four-state-netlist
     - Netlists of the top and partition databases
     - As four-state
     - Routed top netlist with the tx_valid flop fed from its own output
     - FAIL, 3,905 of 3,905 samples unknown
     - Routed top and routed partition, 0 of 3,905 unknown
   * - scan-shift-lane
     - Partition database
     - Every chain returns a random pattern after its length, in shift mode
     - Routed partition netlist with the scan enable of one chain flop
       (u_block_lock rx_data_q[75]) tied low
     - FAIL, chain 0 unknown from sample 2,359 on, 65 errors
     - Routed partition, chains of 2,359 and 369 flops, 0 errors
   * - scan-shift-top
     - Top and partition databases
     - As scan-shift-lane, 20 chains
     - Routed top with the partition netlist above
     - FAIL, the eight lane-clock chains unknown, 520 errors
     - Routed top and routed partition, 20 chains (566 to 2,359 flops),
       0 errors
   * - flat-timing
     - Netlists and SPEF of both levels, constraints/bas_top.sdc
     - Setup and hold WNS of every clock at least 0 ps at SS and FF, func
       and shift
     - Top SPEF given as the partition's; a partition SPEF holding half its
       nets; top netlist without u_lane5; an empty partition netlist;
       routed top with placed partition
     - Error before timing in every case: "a SPEF of 'bas_top', bas_lane
       expected", "55,301 connected drivers without parasitics", "7
       partitions linked, 8 expected", "u_lane0 has no cells",
       "parasitics at ss for one level only"
     - Final top of run top-r13 with the final partition of run lane-r8:
       core_clk setup +16.3 ps at SS, hold +8.7 ps at FF on apb_pclk
   * - targets-lane
     - Partition database
     - SLVT at most 28% of logic cells, utilization 52% +/- 2% of the
       final database
     - Placed partition copy with 926 RVT cells made SLVT; the limit set to
       40% with --utilization
     - FAIL, SLVT 35.3%; FAIL, utilization 54.7% against 40%
     - Final partition of run lane-r3, SLVT 1.0%, utilization 52.1%
   * - targets-top
     - Top database
     - SLVT at most 28% of logic cells
     - Routed top copy with half its RVT cells made SLVT
     - FAIL, SLVT 42.4%
     - Routed top, SLVT 0.1%
   * - lane-check-floorplan
     - Placed partition database, flow/bas_lane/config.mk
     - Utilization with the placed cells grown by the share that the core
       was sized with (52% +/- 4%), regfile orientation, corner, halo and
       pin edge, pin sides and layers, routing layers, chains
     - Placed partition copy with u_ram_lo turned from MY to R0; the final
       partition of run lane-r3, whose cells have grown already
     - FAIL, 5 failures (orientation, corner, pin edge, open space 8.4 um,
       112 rows and 923 cells in the halo); FAIL, utilization 56.6%
     - Placed partition of run lane-r3, 51.6% (47.7% placed)
   * - lane-clock-report
     - Routed partition, its SPEF, constraints/bas_lane.sdc
     - core_clk at most 200 ps and 40 ps skew, lane_clk 350 ps and 80 ps,
       rx_* capture clock 280 ps; Gray bus delay 800 ps, spread 250 ps
     - The top's SPEF; a partition SPEF holding half its nets; every limit
       set below the measured figure
     - Error "a SPEF of 'bas_top', not of bas_lane"; error "6,633
       connected drivers without parasitics"; FAIL with 5 clock and 4 Gray
       failures
     - Routed partition at typical and fast. At slow the core clock misses
       (208.0 ps against 200 ps)
   * - top-clock-report
     - Routed top, its SPEF, the partition views
     - Every core_clk sink at most 590 ps with 100 ps skew, the top's own
       sinks within 40 ps, partition pins at most 350 ps within 20 ps
     - The partition's SPEF
     - Error "a SPEF of 'bas_lane', not of bas_top"
     - Final top of run top-r13: top's own sinks 486.4 to 519.3 ps at SS
       (32.9 ps apart), partition pins 19.0 ps apart, every sink 60.2 ps

The scripts behind the last two rows are flow/common/report_clocks.tcl and
flow/common/report_gray.tcl for the partition, and
flow/bas_top/report_clocks.tcl for the top. They were run with ORFS's run
target and the level's configuration, as the make targets run them, but on
the databases of section 1.

3 Flat timing
=============

Flat timing links the top netlist with the partition netlist, reads the
top's SPEF and the partition's SPEF once for each of the eight instances,
and reports the worst slack of the paths that each clock launches and
captures. With a routed database the target extracts the SPEF itself. A
placed database gives no SPEF, and the run then uses ideal clocks and no
parasitics.

The final databases of runs top-r13 and lane-r8 gave the worst slacks
below, in ps. A lane row gives the worst of the eight lane clocks, which
agreed to within 6.8 ps in func mode and 282 ps in shift mode. Every
figure is positive.

=============  ======  ==========  =========  ===========  ==========
Clock          Corner  Func setup  Func hold  Shift setup  Shift hold
=============  ======  ==========  =========  ===========  ==========
apb_pclk       SS          3594.9       29.4       3799.8        53.2
apb_pclk       FF          4029.0        8.7       4196.1        21.4
core_clk       SS            16.3       27.4       9018.9        37.7
core_clk       FF           199.5       11.8       9202.5        13.8
lane0 to 7     SS          3229.6       37.3       7136.5        37.3
lane0 to 7     FF          3214.7       13.0       7400.6        13.0
=============  ======  ==========  =========  ===========  ==========

The core clock's worst setup path ends at u_tx_port tx_data[214], and its
worst hold at FF at u_benes_net second_settings_q[94], both in the top's
own logic.

The same paths inside one partition were timed flat and with the partition
alone (its netlist, its SPEF and constraints/bas_lane.sdc, with the same
libraries). The table takes the worst register-to-register path of each
clock in the partition alone and times it in u_lane0 and u_lane7 flat.

=========  ======  =====  ========  ========  ========  ==================================================
Clock      Corner  Check  Alone ps  u_lane0   u_lane7   Path
=========  ======  =====  ========  ========  ========  ==================================================
core_clk   SS      setup     422.3     425.3     425.4  u_eb rd_select_q[5] to rd_data_q[73]
core_clk   SS      hold       40.8      40.8      40.8  eb_reset_seen_q to u_eb rd_gray_q[0] SI
core_clk   FF      hold        6.8       7.2       7.4  u_eb rd_data_q[90] to u_ram_hi wdata_in[26]
lane_clk   SS      setup    3821.8    3821.8    3821.8  u_block_lock offset_q[1] to window_count_q[3]
lane_clk   SS      hold       38.7      38.7      38.7  u_rst_sync_lane catch_n[1] to plain_n[0]
lane_clk   FF      hold        9.1      10.9      10.9  u_crc_check eb_entry_q[24] to u_eb g_entry[1] D
=========  ======  =====  ========  ========  ========  ==================================================

Paths inside a partition come out within 3.1 ps of the partition alone,
and never worse.

The make target took 956 s and 1,031 s in two runs on a shared machine,
with 3.5 GB at most. Writing both netlists and extracting both SPEF files
took 50 s of that, func mode 10 to 13 minutes and shift mode 6 to 10. On
the placed databases, without parasitics, the target took 147 s.

4 Faults found and fixed
========================

Running the checks on routed data found three faults, each fixed in the
script concerned and run again on both inputs.

Flat timing kept the parasitics of one partition only. In this OpenSTA, a
read_spef without -name replaces the corner's parasitics, so each of the
eight partition reads dropped the one before, and the top's own. The
partitions are now read into the set that the top's read made, and the run
stops if any connected driver is left without parasitics. Before the fix,
123,497 drivers had none. That check itself first passed a partition SPEF
holding half its nets, because with_output_to_variable runs its command in
a scope of its own and hides the error there. The command is now built
beforehand and the report's summary line is required, and the half SPEF
stops the run with 55,301 drivers without parasitics.

The partition's clock and Gray reports passed with the top's SPEF. Read
against the partition, it annotated almost nothing and only gave warnings,
so every arrival fell (lane_clk skew 1.2 ps) and both reports passed. The
top's clock report, given the partition's SPEF, put its SRAM clock pins
175 ps early (270.1 ps against 445.1 ps at typical) and missed its skew
limit by 0.6 ps only. The three scripts now stop when the SPEF names another
design, or when more than 0.1% of the nets have a connected driver without
parasitics. A partition SPEF holding half its nets left 6,633 such drivers
and stopped both partition reports. The margin is there because OpenROAD's
SPEF reader cannot match an instance whose name holds a slash. On the routed
top, the two clock gates that the tree cloned in u_apb_regs leave 12
drivers of 31,468 nets without parasitics, and the report lists them.
OpenSTA matches them when it reads the written netlist, so flat timing
allows none.

The flat-timing target wrote its logs into its work folder without making
it, so a run on given netlists failed before timing for that reason alone.
It now makes the folder first.

5 Misses on the current data
============================

The checks were run on the final databases of runs lane-r8 and top-r13
as the steps of ``make signoff SIGNOFF_ARGS=--record``, in parts, with
the flow of the commit that records run top-r13 (run record top-r13).
None missed: four-state on the RTL and on both netlists, scan shift
through both partition chains and all 20 chains of the top,
rtl-cosim-lane, targets-lane (utilization 51.7%), targets-top (SLVT
0.1%), both clock reports (the partition's core_clk 150.3 to 184.3 ps at
SS from its pin; the top's own sinks 32.9 ps at SS, 30.2 ps at TT and
30.5 ps at FF, the partition pins 327.1 to 346.1 ps at SS, 19.0 ps
apart), flat timing in both modes (core_clk setup +16.3 ps at SS, hold
+8.7 ps at FF on apb_pclk, in func mode), and the routed reports of both
levels at every corner (``runs/lane-r8-clocks.txt``,
``runs/lane-r8-gray.txt``, ``runs/top-r13-clocks.txt``,
``runs/top-r13-gray.txt``). The partition's database is run lane-r8's,
and its routed reports are those of that run.

On run top-r12, without the routed clock trim, the top's clock report
missed the plan's 40 ps over the top's own sinks (72.7 ps at SS). On run
top-r11, the same design without the tree's 15 ps lead, the top's routed
report failed the specification's 100 ps over every sink at SS
(108.2 ps), which is why that run is no result.

6 Not covered
=============

The flat run times only paths launched and captured by one clock. In the
flat netlist the top's bound on each partition's lane_rst_n pin does not
apply, since that pin is no longer an endpoint, so the wire to it is not
bounded there. The SRAM models have a typical view only, so SS and FF read
the same macro timing. The top's figures rest on stand-in partition views
and are estimates. The check of annotated drivers skips drivers on top-level
ports. targets.py and check_floorplan.py stop with an abort (exit 134), not
a message, when the database file is missing. At FF, OpenSTA cannot match
the arcs of seven RVT cells of the platform's FF library (XOR2, XNOR2 and
HAxp5 sizes) to the same cells at SS (warning 1111), and the FF timing of
those arcs was not examined further.

7 RTL against netlist co-simulation
===================================

The elastic buffer (``u_eb``, module ``eb_fifo``) and the AM lock
(``u_am_lock``, module ``pcs_am_lock``) of a partition netlist are simulated
in lock step with their RTL (make target ``rtl-cosim-lane``, script
tests/rtl_cosim/run.sh). The netlist is written from the database with
OpenROAD. That netlist is flat, because the partition flow runs without
OpenROAD's hierarchy: the modules that synthesis kept survive only in the
instance and net names, and ``read_db -hier`` gives empty module shells.
extract.py therefore cuts each block out of the flat netlist as the cone of
its output nets, traced back to the nets that bas_lane.sv connects to its
inputs. The scan inputs of the flops in the cone are cut and driven with
random values. The run stops when the cone reaches a partition input other
than the block's own and the scan controls, or a cell of another block that
is not a buffer or inverter. The cells are the platform's Verilog models,
shaped by the scan shift check's generator.

Both designs run in functional mode (``scan_en`` and ``scan_mode`` low) on
the same stimulus, and every output port of the block is compared in the
middle of every cycle after the first reset. An unknown bit on the RTL side
matches any netlist value. The run fails on a mismatch, on fewer compares
than planned, on a simulator error, and when the stimulus misses its aims:
no loss-flagged entry, drop or reset in the buffer, or AM lock in fewer than
half the cycles or fewer than 100 complete frames.

The stimulus of each block is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Block
     - Clocks
     - Stimulus
   * - u_eb
     - core_clk 1.0 ns, lane_clk 4.9 to 5.4 ns from one cycle to the next
     - An entry of random data in seven of eight lane cycles. Resets that
       assert the flush and the lane reset in either order, as the
       partition does, and end the flush 8 to 15 core cycles after the lane
       reset. Core clock holds of 40 to 300 cycles, which fill the buffer
       and drop entries.
   * - u_am_lock
     - lane_clk 5.12 ns
     - Frames of an AM, 128 data blocks and a CRC block, followed by 1 to
       6 idle blocks and now and then 20 to 100, so that frames start at
       both block positions of the PHY word. One frame in nine carries a
       fault that must end AM lock: a data block replaced or with an
       invalid header, a wrong CRC block, no idle block after the CRC
       block, an unknown control block, or an AM with a wrong pattern or a
       set zero field. One word in ten is not valid and carries random
       data. Block lock drops for up to 40 cycles, and resets.

The table gives the runs of 100,000 cycles of the block's output clock
with seed 1. A compare is one output port in one cycle. The check takes
about 90 s with the two simulations side by side.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - Input
     - Block
     - Compares
     - Result
     - Stimulus reached
   * - Final partition of run lane-r1 (6_final.odb)
     - u_eb
     - 200,000
     - PASS, 0 mismatches
     - 15,141 entries read, 57 with the loss flag, 1,533 dropped, 43
       resets, 57 core clock holds
   * -
     - u_am_lock
     - 600,000
     - PASS, 0 mismatches
     - AM lock in 93,806 cycles (93%), 1,284 markers, 1,209 words 63 with
       their CRC block, 154 frames with a fault
   * - Partition of the release build after global routing
       (5_1_grt.odb), before its final database
     - both
     - 800,000
     - PASS, 0 mismatches
     - The same figures as above
   * - Netlist copy with the D pins of u_eb g_entry[7].entry_q[3] and
       entry_q[4] swapped, and the scan enable of u_am_lock count_q[3]
       tied high
     - both
     - 800,000
     - FAIL
     - u_eb 4,904 mismatches (rd_data_q bits 3 and 4), u_am_lock 137,523
   * - RTL copy (RTL_ROOT) in which pcs_am_lock takes an AM right after
       the CRC block
     - both
     - 800,000
     - FAIL
     - u_am_lock 8,923 mismatches, u_eb passes

With seed 2 (COSIM_SEED=2), the lane-r1 partition passed as well, with
15,189 entries read (63 with the loss flag) and AM lock in 92,810 cycles
with 1,185 complete frames.

The sign-off command's RTL compare reports registers of these two blocks as
different after the scan swap, where synthesis merged a count bit of each
buffer pointer into its Gray register and recoded the AM lock state
one-hot. This check shows that the outputs of both blocks match the RTL on
the stimulus above. It compares outputs only, never registers, so a
register that differs without reaching an output within the run is not
seen. It covers the functional mode only, and only these two blocks. The
cells have no delay other than 20 ps from clock to output, and the lane
clock's rising edges are kept at least 150 ps from the core clock's, so
that both designs capture a crossing pointer in the same cycle.
Metastability and the order of near edges are therefore not exercised. The
block inputs are driven directly, so the stimulus includes data that the
partition never sends, but it follows only the partition's usual reset
order.
