.. ------------------------------------------------------------------
.. specification.rst : Ravellin-BAS design, floorplan and clocking
.. ------------------------------------------------------------------

=================================
Ravellin-BAS tile specification
=================================

1 Design
========

1.1 Function
------------

Ravellin-BAS is one of sixteen blanker-array serializer tiles on the mask
writer data chip. A frame holds 4-bit gray levels for the tile's 16,384
apertures (65,536 bits, 256 groups of 64 apertures) and arrives over eight
25G lanes in 64b/66b format, 8,192 payload bits per lane. The tile recovers
each lane, aligns the eight lanes, puts the levels into aperture order with a
64-input Benes network that also steers beamlets off dead apertures, and
holds the frame in one of two frame banks. A shot strobe sends the held frame
to the plate-link transmitter as 256 words of 256 bits in the plate's
staggered shift-register order. The switch settings and dead flags of each
group are loaded over APB.

Ports, registers, the lane format and the behaviour seen at the ports are
specified in the Ravellin-BAS interface specification and are not repeated
here.

1.2 Levels and units
--------------------

The design has two levels. The lane partition is hardened once and placed
eight times, and every partition signal that reaches the top is in the core
clock domain, so all lane-to-core crossings stay inside the partition.

================  ==========  ==========================  =====================================
Level             Module      Instances                   Units
================  ==========  ==========================  =====================================
Top               bas_top     1                           dsk_ctrl, merge_select, benes_net,
                                                          map_store, frame_bank, tx_port,
                                                          apb_regs
Lane partition    bas_lane    8, u_lane0 to u_lane7, R0   pcs_block_lock, pcs_descrambler,
                                                          pcs_am_lock, pcs_crc_check, eb_fifo,
                                                          dsk_buffer
================  ==========  ==========================  =====================================

In the partition, the lane domain recovers the 64b/66b stream, drops idle
blocks and checks each frame's CRC-32, and the elastic buffer (eb_fifo) brings
the 128-bit lane words into the core domain. There dsk_buffer writes them
into a 64-word deskew buffer of two fakeregfile_64x64 macros. At the top,
dsk_ctrl aligns the lanes and releases one merge word to all eight at once.
map_store holds the 512-bit group entries in two fakeram7_256x256 macros, and
frame_bank holds banks A and B, each as a low and a high half, in four
fakeram_256x128 macros. SRAMs, clock gates and synchronizers are used only
through the bas_sram_*, bas_clock_gate, bas_sync and bas_reset_sync wrappers.

1.3 Core pipeline
-----------------

Cycles are counted from the edge that loads the merge register, which is
made of the eight 128-bit dsk_rd_data registers. Slice k (k = 0 to 3) of a
merge word carries group 4m + k. The table gives the stages.

=========  ==============================================================
Cycle      Stage
=========  ==============================================================
-2         dsk_rd_en register at the top, sent to all eight partitions
-1         Deskew regfiles read
0          Merge register loaded
k+1        Slice k selected above its lane, registered at the Benes input
k+2        Benes stages 1 to 6, settings registered beside each stage
k+3        Benes stages 7 to 11
k+4        Dead apertures blanked, frame-bank write data registered
k+5        Frame-bank write
=========  ==============================================================

The map entry of a group is read at cycle k-1, two cycles before its slice
reaches the Benes input. The last slice is written at cycle 8, one cycle
inside the specification's limit of nine cycles from merge to frame-bank
write. The dsk_rd_en register drives all eight partitions in one cycle, a
path estimated at about 610 ps.

2 Data path sizes
=================

2.1 Throughput
--------------

The crossbar takes one group a cycle, so a frame occupies it for 256 cycles,
and dsk_ctrl releases at most one merge word every four cycles. A lane
carries 64 lane words a frame, one per PHY word, which is 327.6 ns of payload
at the fastest lane clock (5.1195 ns, 195.3125 MHz plus 100 ppm). The
crossbar therefore has 71.6 ns in hand on each frame's payload, and the frame
period is at least 66 PHY words (337.9 ns). In normal operation the link sets
the pace, and releases follow the latest lane at one merge word per PHY word.

The crossbar figure is measured by test=throughput, which runs the lane
clocks at 3.2 ns so that a frame's 64 lane words arrive in 204.8 ns and the
crossbar becomes the limit. It prints FIGURE frame_cycles, the span from the
group 0 write to the group 255 write plus one, which is 252 + 8 - 5 + 1 = 256
cycles. That run must space frames by at least 82 PHY words (262.4 ns),
because at the 66-word minimum the lanes would outrun the crossbar by about
11 words a frame.

2.2 Elastic buffer depth
------------------------

The EB does not limit throughput, because its core side takes an entry every
core cycle while the lane side makes at most one per lane cycle. Its depth
must cover the time from a write until the lane side sees that slot free
again. The write pointer reaches the core through the 800 ps bus and three
core flops (about 4 ns), the core takes the entry in the next cycle, and the
read pointer returns through two lane flops, up to three lane cycles. The
round trip is about 20 ns or four lane cycles, so the lane side can count up
to five entries that the core has already taken, and six is the smallest
depth that never fills (estimate). The planned depth is 8, and the
specification accepts 6 to 10.

An entry is a lane word with its frame-start, verdict-flag and verdict bits,
about 131 flops. Ten entries instead of eight add about 260 scan flops and
95 µm² of flop area (estimate), which would raise partition utilization from
52.2% to about 53.6% or need about 2.9 µm more partition height.

2.3 Deskew depth
----------------

The deskew buffer holds the early lanes' words until the latest lane's word
of the same merge word arrives. At the specification's 250 ns of
lane-to-lane skew, the earliest lane has written 250 / 5.1195 = 48.8, so 49
lane words of a frame before the latest lane writes its word 0. That uses 49
of the 64 words. The other 15 words (77 ns) cover the differences in EB and
synchronizer latency between lanes and the few cycles that dsk_ctrl needs to
align. Skew does not grow with the lane frequency offset, because each lane
sends one frame per source frame period and takes up the offset in idle
blocks.

The buffer holds one frame, so two consecutive frame starts share an address
and a lane whose occupancy passes 64 has overwritten an unread word. The
alignment rule of section 5.4 relies on this.

2.4 Strobe window
-----------------

With two banks, frame n can be sent only after its bank is full, and its
unload (256 words and a 6-cycle pipeline, 262 cycles) must finish before frame
n+2 writes its group 0 into the same bank. The time from the latest lane's
AM to a full bank, and so the width of the strobe window at a frame period
T, are given in the interface specification, section 4.7. The position of
the window moves with the lane skew, which is static for a given link, so
STROBE_MARGIN lets the integrator set the strobe phase once. A transmitter
that holds tx_ready low lengthens the unload and narrows the window by the
same time.

3 Clocks and modes
==================

3.1 Clocks
----------

All clocks are asynchronous to each other, the eight lane clocks included.
The table gives them with their SDC names. The lane period is taken at the
+100 ppm edge.

============  =============  ==============  ========  ======  =========================
Clock         Source         Partition port  func      shift   Setup / hold uncertainty
============  =============  ==============  ========  ======  =========================
core_clk      PLL, north     core_clk        1.000 ns  10 ns   30 / 10 ps
lane<i>_clk   PHY, south     lane_clk        5.119 ns  10 ns   150 / 10 ps
apb_pclk      fabric, west   none            10 ns     10 ns   300 / 10 ps
============  =============  ==============  ========  ======  =========================

In mode func, scan_mode and scan_en are low. In mode shift both are high and
every clock runs at 100 MHz. Setup closes at SS (0.63 V, 100 C), and hold
closes at SS and FF.

3.2 Clock budgets
-----------------

The chip's clock spine balances all tiles and the transmitter to 590 ps, so
every core_clk sink, partitions included, must be reached within 590 ps of
the core_clk port. The top trunk and the eight partition trees share that
figure, and the table gives the split.

=================================  =======  =======  =========  ===================
Figure                             Limit    Top      Partition  Other
=================================  =======  =======  =========  ===================
Core clock insertion               590 ps   350 ps   200 ps     40 ps margin
Core clock skew                    100 ps   40 ps    40 ps      20 ps between pins
Lane clock insertion from pin      350 ps            350 ps     280 ps at rx\_ regs
Lane clock skew                    80 ps             80 ps
Gray bus delay to first flop       800 ps            800 ps
Gray bus bit-to-bit spread         250 ps            250 ps
=================================  =======  =======  =========  ===================

The top's trunk reaches the partition pins at 350 ps, and top sinks are
balanced to the partition sinks at about 550 ps. A path between a partition
and the top therefore sees at most the partition skew, the spread between
partition pins and the top skew, 100 ps in all. The 40 ps of insertion
margin covers the difference between the trees as estimated and as
extracted. The partition's share is counted from its core_clk pin, at the
arrival of the first cells on the pin's net. The partition's own
constraints drive every input through a BUFx4 model of the top's driver,
which adds 27.7 ps at SS before the pin; that delay is the top's trunk in
the tile and is not counted twice. Each Gray bus runs between the lane tree
and the partition's core tree, which are built separately, so its
synchronizers are placed next to the pointer registers.

3.3 Crossings
-------------

Synchronizers are three flops into core_clk and two into the lane and APB
clocks. The EB pointers cross as Gray codes through bas_sync, bounded at
800 ps to the first flop with 250 ps spread. The EB entries are held until
the synchronized write pointer qualifies them. Lane reset, lock and status
levels cross through bas_sync, each domain's reset enters the others through
bas_reset_sync, and APB commits and register accesses use a four-phase
handshake with held data. These crossings are bounded by set_max_delay.

3.4 PHY input window
--------------------

The PHY data changes between 0.30 ns and 1.80 ns after the lane clock edge
at the pin, and it is timed against the pin, so the insertion of the lane
tree counts against hold. With insertion L at the capture register, 5% OCV
(late capture clock, early data) and 10 ps of hold uncertainty, the input
path delay d must satisfy

::

    0.95 d >= 1.05 L + 10 ps + t_hold - 300 ps

A port buffer and a short wire give d of about 30 ps (estimate), or 28.5 ps
after derating. With t_hold taken as zero, a lane tree of 350 ps would need
77.5 ps and miss hold by 49 ps, and the break-even insertion is 303 ps. The
rx\_ capture registers therefore get at most 280 ps of insertion, where the
path needs 4 ps and about 25 ps of margin remains without delay cells at the
ports. Setup has 5.119 - 1.80 - 0.15 = 3.17 ns for the input path before the
capture insertion is added.

3.5 Top clock tree
------------------

The tree builder makes the top's ungated register tree and each gated tree
separately and matches them only on their means. In run top-r5 the top's
own sinks came out of the tree 119.7 ps apart at SS on the placement wire
model, 98 ps of it inside the ungated tree, and routed 121.5 ps apart. Each
subtree is therefore balanced on its earliest and latest sinks after the
tree is built. The window ends at the latest sink and is 24 ps wide. Going
down from the root, a subtree that is narrower than the window but starts
early gets LVT delay buffers (BUFx2, about 20 ps each at SS) at its input,
as many as bring it nearest the window's centre without passing its end,
and a wider subtree is split into its own subtrees. Delay is only added,
so the latest sink stays where the tree builder put it. Each SRAM clock
gate takes the place of the SRAM's own leaf buffer and is fed from the
input of the leaf buffer nearest to the SRAM's clock pin.

On run top-r5 the placement estimate matched the extracted arrivals within
7.9 ps (one standard deviation per leaf), and whole gated trees came out up
to 15 ps earlier or 8 ps later on average than the model, since the router
puts some of their wires on M6 and M7 with about 60% of M5's resistance.
The 16 ps between the 24 ps window and the plan's 40 ps is left for that
difference. Clock nets held to M4 and M5 did not serve: the frame-bank
write gate sits between two SRAMs that block M4, and its tree came out
75 ps later than the rest at global route (run top-r6a).

Routed, run top-r6's ungated register tree still came out 29.8 ps earlier
on average than the placement model, and global route's estimate read
each sink 21.5 to 56.2 ps later than the routed tree with no fixed offset
by subtree, so no stage before detailed routing can place the last delays.
The routed tree is therefore trimmed after the repeater stage, on the
routed database with its extracted parasitics, timed at SS without derates
as the clock reports time it (flow/bas_top/clock_trim.tcl). The top's
sinks are grouped by the input of the leaf buffer that drives them, or by
their own clock pin where their net also feeds clock cells. A group whose
earliest sink lies more than 30 ps before the latest top sink gets LVT
BUFx2 delay buffers at that point, as many as bring its mean nearest the
centre of the 30 ps window without its latest sink passing the latest top
sink. The design is timed again after each round, and each buffer counts
at the mean delay of the last round's buffers (20 ps before the first),
for at most three rounds. An edited net keeps only part of its
annotation, and the timer then reads it without its wires, so for each
round the extracted SPEF is rewritten with the buffer next to each point
in the point's place on the routed net. The new buffers are legalized
with one free site either side and every other cell held, the whole
design is routed again from its guides, and the Vt swap ECO then runs on
the trimmed database. The 10 ps between the window and the plan's 40 ps
is left for that route, which moves every clock wire a little. The
partition pins are not trimmed. Release 1.1's trim, which counted each
buffer at 20 ps and routed only the changed nets, stopped with a flop pin
left without an access point in run top-r7 and ended with 489 routing
violations on a copy of run top-r8's database (run record top-r8). In run
top-r13 the trim took the top's own sinks from 72.7 ps to 30.0 ps at SS
on the routed wires, and the new route left them 32.9 ps apart (run
record top-r13).

After the subtree balance, the register tree is set against the trunk to
the partitions on their mean arrivals with placement wires, the mean
partition sink being its pin's arrival plus the mean of the clock tree
path in the partition's slow view. Delay buffers (LVT BUFx4) go at the
start of the earlier side until the mean partition sink leads the mean top
sink by 15 ps. Every sink spans the earliest top register to the latest
partition sink, so the routed gap between the two means goes straight into
the skew over every sink. Routed, the gap came out about 8 ps (run top-r10)
and 24.4 ps (run top-r11) later than the tree's, and in run top-r11, set to
no lead, every sink spread 108.2 ps at SS. With the 15 ps lead, run top-r12
reads 72.7 ps (run record top-r12). The routed trim moves only early top
sinks later, and run top-r13 reads 54.0 ps, from the earliest partition
sink (465.3 ps) to the latest top register (519.3 ps).

3.6 Repair margins
------------------

The flow repairs timing with its own timer before routing, on estimated
parasitics, and the ECO repairs it on the routed database with extracted
parasitics. Each margin covers how much better the flow's timer reads than
sign-off's on the same endpoints. On the routed databases of runs lane-r3
and top-r5 the flow's timer gives sign-off's figures once it reads the
SPEF before the constraints, and the ECO's timer reads hold within 0.8 ps
of sign-off at FF. The table gives the differences by stage (flow minus
sign-off, positive where the flow is optimistic) on endpoints that
sign-off puts within 50 ps of hold or 100 ps of setup.

=========================================  =========  ======  =====  =====
Comparison (run top-r5 or lane-r3)         Endpoints  Median  p95    Max
=========================================  =========  ======  =====  =====
Top hold FF, global route                  1,009      2.3     18.6   44.5
Top hold TT, global route                  61         16.3    34.0   52.9
Top setup SS, global route                 276        19.4    32.3   37.0
Top tx_ready setup SS, tree (20 worst)     20                        92.2
Top tx_ready hold FF, global route         5                         -9.4
Top hold FF, ECO                           1,009      0.0     0.0    0.7
Lane hold FF, global route                 3,634      0.8     4.0    11.4
Lane setup SS, global route                178        4.9     8.5    10.9
Lane hold FF, ECO                          3,634      0.0     0.0    0.8
=========================================  =========  ======  =====  =====

The largest top hold differences are on the long port wires into the
partitions, which global route reads slow. The margins follow.

=============================  =======  =======  ==========================================
Margin                         Level    Value    Reason
=============================  =======  =======  ==========================================
Hold, tree and global route    top      20 ps    p95 of the global-route difference
Hold into the partitions       top      50 ps    44.5 ps at most, on the port wires
Hold corners repaired          top      SS, TT,  TT read up to 52.9 ps better and was
                                        FF       not repaired before
Setup, tree and global route   top      40 ps    37.0 ps at most
tx_ready hold                  top      0 ps     the flow reads it 9.4 ps or more worse
tx_ready setup kept            top      100 ps   the tree read it up to 92.2 ps better
Hold, ECO                      top      15 ps    0.7 ps at FF; 12.0 ps at SS from the
                                                 order of the reference pins
Hold, tree and global route    lane     15 ps    11.4 ps at most
Setup, tree and global route   lane     0 ps     only output ports read up to 10.9 ps
                                                 better, each with 79 ps at sign-off
Hold, ECO                      lane     10 ps    0.8 ps at most
=============================  =======  =======  ==========================================

The differences have three causes besides the estimates. The clock ECO of
release 1.0 read each sink at its late arrival with the 5% derate, about
29 ps later than sign-off's mid-point, which is why its windows used
relative figures only. The partition ECO's summary of -1059.5 ps was a
stale worst slack after the Vt swaps, which a full update reads as
+19.5 ps. The flow leaves the registers behind clock gates untimed in
shift mode, where the kit's ICG view stops the clock with SE high, so
sign-off's shift-mode hold in the partition is 4.5 ps below the flow's.

3.7 Slew at the partition inputs
--------------------------------

The partition's timing view gives each input scalar setup and hold arcs,
taken at the slew of the partition's own input driver, and no slew limit.
The top then timed every partition input with the same arcs at any slew,
and neither its repair nor its slew check saw the pin. In run top-r6 the
top delivered 511 ps of slew at SS to u_lane7's scan_in[1] over a long
wire, and the partition's first cell, an HB4xp67 hold cell, took 259 ps
there against the 111 ps that the partition's sign-off read at 41 ps;
thirteen partition inputs were above the 320 ps data slew limit at TT.
Every data input pin of the partition's views therefore carries a
max_transition of 80 ps (flow/common/view_limits.tcl), about twice the
slew at which the partition's sign-off drives its inputs. At SS the hold
cell's delay grows about 0.3 ps per ps of input slew, so the partition's
first cell stays within about 12 ps of what its sign-off timed. The top's
repair, its ECO and its sign-off's slew check hold every partition data
input to that limit.

The repair after placement and global route works 20% under the limit on
estimated wires, and a routed wire with coupling on both sides can still
come out over it: in run top-r9 u_lane7's dsk_align took 82.2 ps at SS
from an SLVT BUFx10 over about 70 µm, 12.9 fF of its 14.9 fF being
coupling. The top's flow therefore has a repeater stage after the
detailed route (flow/bas_top/partition_repeat.tcl). It times the routed
database with its extracted parasitics, puts a BUFx6f ahead of each
partition data input over 70 ps (10 ps under the limit), 80% of the way
from the net's driver to the pin, and routes the whole design again in
detail from its guides. A route over the old wires kept some 400 spacing
violations at untouched nets and stopped with DRT-1231 (run record
top-r10). The clock trim of section 3.5 then routes the whole design
again, and the Vt swap ECO runs on its wires. The repeater stage judges
the wires before the trim's route, so its 10 ps under the limit also
covers that route. In run top-r10 the stage buffered both dsk_align pins
that were over 70 ps (u_lane7 and u_lane3). In runs top-r11 to top-r13
no input was over 70 ps and the stage left the routed database as it
was. After the trim's route the slowest partition input is 66.4 ps at SS
in sign-off's timing (u_lane3/dsk_rd_en, run top-r13).

The two clock pins (core_clk and lane_clk, marked as clocks in the view)
carry no such limit: their arcs are the view's clock tree path, not a
first data cell, and the top's clock slew is held by the tree builder and
by sign-off's clock slew limit. Run top-r7 had the limit on the clock pins
too, and its tree came out about 40 ps later at SS than run top-r6's; the
top built without it (run top-r8) gave the same tree figures at the tree
stage and the same 314 hold buffers at global route, so the limit on the
clock pins was not the cause. The placements of runs top-r6 and top-r7
differ by the repair of the partition data inputs.

4 Floorplan
===========

4.1 Partition size
------------------

The partition outline is set from the first estimate of its contents. Cell
areas are those of the ASAP7 library (0.27 µm rows), with the logic cell
taken as the average of common two-input, AOI, OAI, inverter, buffer and XOR
cells. The table gives the estimate.

=======================================  ======  =============  ===========
Item                                     Count   Unit area      Area
=======================================  ======  =============  ===========
Scan flops, SDFHx1 (1.35 x 0.27 µm)      5,000   0.365 µm²      1,823 µm²
Other cells, average 0.30 x 0.27 µm      15,000  0.081 µm²      1,215 µm²
fakeregfile_64x64 (8.36 x 28 µm)         2       234.1 µm²      468 µm²
Total                                                           3,506 µm²
=======================================  ======  =============  ===========

At 52% utilization the partition core needs 3,506 / 0.52 = 6,742 µm², taken
as 64 x 105 µm (6,720 µm², 52.2%). These are estimates.

The first synthesis at full size (run lane-p1 in the run table) gave fewer
cells than planned, with the elastic buffer at its largest accepted depth of
10 entries, the depth nearest the planned size. The planned size is
corrected to the measured figures in the next table. Neither level is
padded, and no function was cut.

=======================  ==============  =================================
Level                    Planned         First synthesis
=======================  ==============  =================================
Partition, cells         20,000          12,041 (2,741 flops, 2,232 µm²)
Top logic, cells         16,000          20,418 (4,723 flops, 2,778 µm²)
=======================  ==============  =================================

The partition core was first sized from the synthesized netlist with its
scan flops and taps at 52%, a die of 54.486 x 88.020 µm. Repair, the clock
trees and hold buffers then added 10.4% to the cell area (1,995.2 to
2,202.2 µm² in run lane-r2), and that partition ended at 60.1%. The core is
therefore sized from the synthesized cells grown by that share, with taps
and both regfiles, at 52%. The synthesis that keeps every register (11,826
cells, 2,745 flops, 1,953.7 µm² after the scan swap) gives the following
figures.

==============================  ===============
Item                            Area
==============================  ===============
Cells, grown by 10.4%           2,156.9 µm²
Taps (estimate)                 39.6 µm²
Two fakeregfile_64x64           468.2 µm²
Core at 52%                     55.782 x 91.800 µm
==============================  ===============

The die is 58.050 x 93.960 µm (5,454 µm²). The core's west edge lies two
sites in from the rounded width, where no M3 or M5 track crosses the
mirrored regfile's pins. The final database is held to 52% within 2 points.

4.2 Die outline
---------------

The partitions sit in one row 5 µm above the south edge, 10 µm apart (the
specification's maximum channel) and 5 µm from each side. For a partition
width w, the die is 8w + 80 µm wide, and the 2.5:1 rectangle sets its height
to (8w + 80) / 2.5. The table shows the planned width between two others.

=========  ============  =========  ==========  ====================
Width w    Height        Die width  Die height  Top region height
=========  ============  =========  ==========  ====================
60 µm      112 µm        560 µm     224 µm      107 µm
64 µm      105 µm        592 µm     236.8 µm    126.8 µm
70 µm      96 µm         640 µm     256 µm      155 µm
=========  ============  =========  ==========  ====================

The top region holds the 84 µm macro row against the north edge and, below
it, the merge band and the Benes network. At 64 µm it leaves 42.8 µm under
the macros, where 60 µm would leave 23 µm, and wider partitions lengthen the
die and the clock trunk to the outer partitions. The planned die was therefore
592 x 236.8 µm. With the partition of 58.050 x 93.960 µm (section 4.1) the
die is 544.428 x 217.890 µm (2.499:1, 118,625 µm²), which leaves 118.9 µm
for the top region, of which 34.9 µm lie under the macro row. The earlier
partition of 54.486 x 88.020 µm gave 515.916 x 206.550 µm (run top-p1). The
top's 16,000 cells take about 2,400 µm² at the partition's average cell
area (estimate) beside 11,204 µm² of macros, so the top region is sized by
the partition row, and its difficulty is the routing of the merge, the Benes
shuffle and the map fanout among the macros.

4.3 Partition layout
--------------------

Data flows north through the partition. The PHY pins and lane_clk are on the
south edge and the PCS fills the south half. The EB is in the middle with its
synchronizers beside the pointer registers. The two regfiles are flush with
the north edge at the west (MY) and east (R0) corners with their pins facing
inward, and the dsk_rd_data registers sit between them. The dsk\_, sts\_ and
core_clk pins are on the north edge and the scan pins on the west edge.
Every partition is placed R0 under its own PHY pins.

4.4 Top layout
--------------

A merge band just above the partitions holds each lane's slice select, and
the Benes network is in the centre above it. The six macros stand in one row
against the north edge, centred, and every macro's pin edge faces a channel
of at least 25 µm that opens south. The table gives the row from west to
east.

=======================================  ===========  ==========
Item                                     Orientation  Width
=======================================  ===========  ==========
Map SRAM 0, fakeram7_256x256             MY           33.25 µm
Map channel (read, settings, staging)                 30 µm
Bank A low, fakeram_256x128              MY           16.72 µm
Low pair channel (write and tx logic)                 30 µm
Bank B low                               R0           16.72 µm
Gap for the core_clk entry                            10 µm
Bank A high                              MY           16.72 µm
High pair channel (write and tx logic)                30 µm
Bank B high                              R0           16.72 µm
Map channel (read, settings, staging)                 30 µm
Map SRAM 1, fakeram7_256x256             R0           33.25 µm
Total                                                 263.38 µm
=======================================  ===========  ==========

The row spans x = 164.3 µm to 427.7 µm. The tx\_ pins are above the two pair
channels, core_clk enters at the centre of the north edge, and the APB slave
and the shot-strobe register are at the west edge beside their pins.

4.5 Layers, power grid and IR drop
----------------------------------

Partitions route signals up to M5 and the top up to M7. The partition grid
has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The
top adds M7 straps and an M8 and M9 mesh fed from bumps on a 50 µm pitch,
which are the sources for analysis. The straps that each grid places are
listed in the table below, as pairs of VDD and VSS. SLVT cells are limited to 28% at each
level. Flops are LVT, and the clock trees of both levels are built from LVT
buffers and clock gates only.

=========  ======================  =========  ========  ========
Level      Place                   Layer      Width     Pitch
=========  ======================  =========  ========  ========
Partition  core                    M5         0.12 µm   2.7 µm
Partition  core                    M6         0.288 µm  5.4 µm
Partition  over each regfile       M5         0.12 µm   1.08 µm
Top        core                    M5         0.12 µm   5.4 µm
Top        core                    M6         0.288 µm  5.4 µm
Top        core                    M7         0.288 µm  5.4 µm
Top        over each partition     M7         0.288 µm  1.35 µm
Top        whole die               M8, M9     1.8 µm    6.25 µm
=========  ======================  =========  ========  ========

The M7 straps are as wide as the M6 straps, so that V6 takes the kit's bar
cuts, and each M7 to M8 crossing takes 2 x 2 V7 cuts. Runs top-r2 to top-r4
were built with 0.544 µm M7 straps every 10.8 µm in the core and every
2.7 µm over the partitions and full V7 arrays, which left 325,542 DRC
markers of rules that stock blocks also break on a grid-only GDS, against
75,700 with this grid. On the routed top, sign-off's deck left 275,539
such markers in run top-r4 and 84,172 with this grid in run top-r5.

The drops of the two levels add, so the specification's 2% static IR limit
per rail is split. A partition may drop 0.5% from its M6 supply pins, and
the top 1.5% from the bumps, which is 3.2 mV and 9.5 mV of 12.6 mV at
0.63 V. The top takes the larger share because its mesh carries the current
of all eight partitions and its own macros. For analysis the macros draw
2 mW per fakeregfile_64x64, 5 mW per fakeram_256x128 and 8 mW per
fakeram7_256x256, which is 4 mW in each partition and 36 mW at the top.

4.6 RTL freeze
--------------

The RTL of both levels is frozen at commit beaf800, the last change under
rtl/, with the outline in the table below. The partition outline comes from
the synthesized partition grown to its final cell area at 52% utilization
(section 4.1), and the die from the partition row and the 2.5:1 rectangle
(section 4.2). The outline was resized at commit fc95731 after run lane-r2
ended at 60.1%; the RTL did not change with it. From here on, a change to
the RTL needs a reason from a report, a review finding or a failing test,
and the commit that makes it names that reason.

Release 1.1 reopened the RTL once, at commit 8de6896, for the SRAM clock
gates of section 6.
Sign-off's power check of release 1.0 put 86.2 mW of the tile's 193.0 mW
in the clock pins of the sixteen deskew regfiles, which were clocked every
core cycle while the buffer writes and reads about one cycle in five. The
outline did not change.

=====================  ==========  ===========  ========================
Outline                Width       Height       Origin of the figure
=====================  ==========  ===========  ========================
Partition die          58.050 µm   93.960 µm    52% utilization, final
Partition core         55.782 µm   91.800 µm    die less the margins
Top die                544.428 µm  217.890 µm   2.499:1
Top core               542.268 µm  215.730 µm   die less the margins
=====================  ==========  ===========  ========================

5 Resets and lane errors
========================

5.1 Reset structure
-------------------

Each reset is active low, asserted asynchronously into its bas_reset_sync
and released through it. Only reset synchronizers have asynchronous resets,
and every other flop is reset synchronously from its domain's synchronizer,
because ASAP7 scan flops have no asynchronous reset. The top synchronizes
core_rst_n once and sends it through a pipeline of equal depth to every
partition, so all partitions leave reset in the same cycle. That pipeline
belongs to the reset synchronizer, stays out of the scan chains and ends in a
scan_mode mux that gives the partitions the core_rst_n port in test. The
effect of each reset alone is given in the interface specification,
sections 3.6 and 4.9. The rules below settle the cases in rows R2-1 to R2-5
and R2-7 of the Ravellin-BAS design review.

5.2 Loss of AM lock
-------------------

Between a CRC block and the next AM, only idle blocks are accepted. Any other
block, a corrupted AM included, ends AM lock (interface specification,
section 3.3). A lane that misses an AM therefore drops the tile out of
alignment instead of delivering its next frame in place of the missed one.

A loss of AM lock inside a frame cuts that frame. The lane's next marker
then carries the elastic buffer's loss flag, so the deskew buffer forgets the
cut frame's start and sets sts_overflow. Because AM lock returns at the next
AM, more than ten core cycles before that marker is written, the tile can
still align to the cut frame through its stale start, but it leaves on the
marker's overflow before the lane has a word of the next frame to release
(interface specification, sections 3.3, 3.4 and 4.2).

5.3 Word 0 check
----------------

At merge word 0 of every frame, all eight read pointers must be at their
latest recorded start (dsk_at_start high) and all eight latest frame numbers
must be equal. Otherwise the tile leaves alignment and discards the frame
(interface specification, section 4.2). The CRC verdict is checked per lane
and cannot detect a lane that is a whole frame off. Such a lane is kept out
by this check together with the framing rules of section 5.2 and the align
rule of section 5.4.

5.4 Align to the matching start
-------------------------------

Each deskew buffer keeps its two latest starts. dsk_align carries bit 0 of
the frame number that dsk_ctrl matched (dsk_align_lsb), and each lane moves
its read pointer to the start with that bit 0. An align uses only the starts
recorded before its cycle, so a lane that records the next start between
the decision and the pulse, or in the cycle of the pulse, ends with its read
pointer at its older start. Its occupancy is then 64 plus the words written
since its newer start. Because the buffer holds one frame, that lane has
lost a word if it has written any word since its newer start, and it
reports overflow at once. Otherwise it holds the matched frame whole at an
occupancy of 64 and reports overflow if its next write comes before the read
of that address or in the same cycle. If the read comes first, the lane
delivers the matched frame like the other lanes (interface specification,
section 3.5).

5.5 Reset assertion
-------------------

In every bas_reset_sync, the asynchronously cleared stages are followed by
two plain flops, and only the output of the plain flops resets other flops.
A reset therefore reaches the synchronous-reset flops two edges after it is
asserted and never between edges, so no register can take a reset in some
bits and not in others. The core_clk edge at which the tx\_ registers take
the core reset, and the transfers that the transmitter can see before it,
are given in the interface specification, sections 4.9 and 4.10. The
transmitter finds the next frame by tx_first, which marks word 0 of every
frame (interface specification, section 4.6).

5.6 Order of EB pointer resets
------------------------------

No EB Gray pointer is cleared unless the side that samples it is already in
flush, and a side leaves flush only after the cleared value has passed its
synchronizer. This holds for a pointer cleared by its own domain's reset and
for one cleared by a flush that another domain's reset caused. After a lane
reset the core side is in flush within 3 ns, well before the lane pointers
clear at the third lane edge, at least 10.2 ns after assertion. After a core
reset the lane side enters flush only at its third lane edge, up to 15.4 ns
after assertion, while the core's own reset takes effect within 3 ns. The
core side must therefore hold its pointers and stay in flush until the lane
side has flushed and its cleared write pointer has reached the core, even
after a core reset pulse of one cycle.

6 Test and clock gating
=======================

Full scan uses SDFH flops. Chains stay inside one clock domain and hold at
most about 2,500 flops each. A partition has one lane-domain and one
core-domain chain, and the top adds three core-domain chains and one APB
chain, 20 chains in all. With an estimated 5,000 scan flops in two chains a
partition is at that limit, and the split is checked at the first synthesis.
Reset synchronizers, the core reset pipeline and synchronizer first stages
are kept out of the chains, no chain ends on a first stage, and in scan_mode
every reset comes from its port.

Clock gates are ICG cells behind bas_clock_gate with SE tied to scan_en. They
gate the EB entries, the deskew output register, the merge and Benes
pipeline, the frame-bank data registers, the map staging and the APB
registers, and every SRAM clock pin. Each regfile's wclk is gated by its
write enable and its rclk by its read enable, and each top SRAM's clk by
its chip enable. The enables stay on the SRAM pins as well, so a gate that
stays open changes no data. In shift mode every gate is open.

7 Figures from runs
===================

Every figure above that rests on a cell estimate, an SRAM abstract or a
delay estimate is provisional. The table lists each with its limit and the
planned or estimated value, and the latest measured value with the run that
gave it, as named in the run table.

=================================  =============  ==============  =======================================
Figure                             Limit          Plan            Measured (run)
=================================  =============  ==============  =======================================
Partition utilization              52%            52.2%           52.0% routed (lane-r4); 60.1% on the earlier outline (lane-r2)
Die outline                        2.5:1          592 x 236.8 µm  544.428 x 217.890 µm (top-r13)
Core clock insertion, any sink     590 ps         550 ps          519.3 ps at SS (top-r13, flat)
Core clock skew                    100 ps         40 + 40 + 20    54.0 ps at SS (top-r13, flat)
Core clock skew, top's own sinks   40 ps (plan)   40 ps           32.9 ps at SS, 30.5 ps at FF (top-r13)
Lane insertion, rx\_ registers     280 ps         280 ps          181.8 ps at SS (lane-r8)
Lane insertion and skew            350 / 80 ps    350 / 80 ps     188.3 / 17.0 ps at SS (lane-r8)
Gray bus delay and spread          800 / 250 ps   800 / 250 ps    94.8 / 8.9 ps at SS (lane-r8)
rx\_ hold margin at SS and FF      0 ps           25 ps           +103.2 ps SS, +176.7 ps FF (lane-r2)
Deskew release                     one cycle      610 ps          +367 ps slack, placed (top-p1)
Static IR drop, partition          0.5%           0.5%            0.16% VDD, 0.15% VSS (lane-r8)
Static IR drop, top                1.5%           1.5%            0.80% VDD, 0.66% VSS (top-r13)
Deskew occupancy at 250 ns skew    64 words       49 words        no loss at 250 ns (test=skew, RTL)
Merge to last frame-bank write     9 cycles       8 cycles        8 cycles (RTL)
frame_cycles, test=throughput      256            256             256 (test=throughput, RTL)
=================================  =============  ==============  =======================================

8 Power
=======

Sign-off's power check takes each level at TT on the workload's activity,
and the tile's figure adds the eight partitions' own figures and the macro
figures of section 4.5 to the top's cells and SRAMs. In release 1.0 the
tile took 193.0 mW, split as the table shows.

==================================================  ========
Part (release 1.0, runs lane-r3 and top-r5)          mW
==================================================  ========
Sixteen deskew regfiles, kit Liberty                 88.3
Macro figures for analysis (2, 5 and 8 mW a macro)   68.0
Six top SRAMs, kit Liberty                           16.9
Partition logic, 1.83 mW each                        14.6
Top logic                                            5.2
==================================================  ========

86.2 mW of the regfiles' share, and 16.1 mW of the top SRAMs', is internal
power of their clock pins, at 1.345 pJ for each rising and each falling
edge, every core cycle. With the clock gates of section 6, a pin sees two
edges only in the cycles in which its enable is high. On the partition's
workload the write enable is high in 16.8% of the cycles and the read enable
in 8.1%, and on the tile's workload the chip enables of banks A and B and of
the map SRAMs in 14.0%, 12.9% and 15.1%. The expected figures follow, before
any change in the clock trees and repair cells.

==================================  ===========  ===========  ========
Figure                              Release 1.0  Expected     Aim
==================================  ===========  ===========  ========
Regfile clock pins, one partition   10.77 mW     1.34 mW
Partition, sign-off figure          16.86 mW     7.43 mW      10.0 mW
Top SRAM clock pins                 16.15 mW     2.26 mW
Tile, sign-off figure               193.0 mW     103.7 mW     135 mW
==================================  ===========  ===========  ========

The aims stand in each level's sign-off configuration as goals on
power_mw. The top's cell area has a goal below release 1.0's 4,151.2 µm²,
to be met through fewer hold cells.
