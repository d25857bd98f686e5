.. ------------------------------------------------------------------
.. index.rst : Ravellin-BAS table of flow runs
.. ------------------------------------------------------------------

======================
Ravellin-BAS run table
======================

Every run that decided something is listed below, with a record of its own
where the run changed the design or the flow. Timing is setup at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainties, and hold
at the corner named. Areas are standard-cell areas without taps or macros.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Core WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
     - Record
   * - lane-p1
     - 87c5bec RTL, c66b1b2 flow
     - bas_lane
     - detailed placement, ideal clocks
     - -36.1 / -140
     - +28.8 SS, -14.1 FF (before repair)
     - -
     - -
     - 2,232 (synthesis)
     - lane-p1.rst
   * - top-p1
     - 22865fe
     - bas_top
     - detailed placement, ideal clocks, partition view from lane-p1
     - +53.2 / 0
     - +38.7 SS
     - -
     - -
     - 3,285
     - top-p1.rst
   * - top-c1
     - this commit's flow, stand-in partition views from the partition's clock tree
     - bas_top
     - global route; detailed route not finished
     - no setup violation after repair (estimated parasitics)
     - -24 at tx_ready during repair; final figure not taken
     - 0
     - -
     - -
     - top-c1.rst
   * - lane-c1
     - ccb5e51
     - bas_lane
     - global route; detailed route not finished
     - no setup violation after tree repair
     - -14.3 at u_ram_hi ren_in after tree repair
     - 0
     - -
     - -
     - lane-c1.rst
   * - lane-r1
     - 4254de8 flow, 8f8ce48 sign-off
     - bas_lane
     - routed, ECO, GDS, views, full sign-off
     - -8.7 / -8.7 (sign-off, func SS)
     - +6.8
     - 0
     - 0 (router); sign-off drc passes
     - 2,182
     - lane-r1.rst
   * - top-r1
     - a5fbf59 flow, 08b325f ECO, bff1b26 sign-off
     - bas_top
     - routed on lane-r1's views, ECO, GDS, full sign-off
     - +40.6 / 0 (sign-off, SS); +19.6 in flat timing
     - -3.7 at FF (sign-off and flat timing)
     - 0
     - 0 (router); sign-off drc passes
     - 3,761
     - top-r1.rst
   * - lane-r2
     - 0336647 build from a clean clone, 938c40f sign-off
     - bas_lane
     - routed, ECO, GDS, views, full sign-off (OPEN on the rtl tool row)
     - +10.0 / 0 (sign-off, func SS)
     - +10.5
     - 0
     - 0 (router); sign-off drc passes
     - 2,202
     - lane-r2.rst
   * - top-r2
     - 938c40f build from a clean clone, 2884a59 ECO and sign-off
     - bas_top
     - routed on lane-r2's views, ECO, GDS, full sign-off (FAIL: clock slew on 4 pins, data slew on 9 pins)
     - +14.8 / 0 (sign-off, SS)
     - +13.0
     - 0
     - 0 (router); sign-off drc passes
     - 3,973
     - top-r2.rst
   * - lane-r3
     - fc95731 build from a clean clone beside the lock
     - bas_lane
     - routed, ECO, GDS, views, full sign-off (all checks pass), signed
       off again and release bar at 5cb3f39
     - +18.0 / 0 (sign-off, func SS)
     - +7.4
     - 0
     - 0 (router); sign-off drc passes
     - 2,174
     - lane-r3.rst
   * - top-r3
     - 971fad0 synthesis and placement, 0f684a6 clock tree and routing
     - bas_top
     - routed on lane-r3's views, ECO, GDS; sign-off slack, electrical and
       clocks only (FAIL: setup, hold, data slew)
     - -13.8 / -44 (sign-off, SS)
     - -5.3
     - 0
     - 0 (router); drc not run
     - not taken
     - top-r3.rst
   * - top-r4
     - 461ded9 build from placement in the clone of top-r3, 8fd6429 views
       and sign-off
     - bas_top
     - routed on lane-r3's views, ECO, GDS, views, full sign-off (OPEN:
       data slew at FF on 25 pins of one net)
     - +17.9 / 0 (sign-off, SS)
     - +8.1
     - 0
     - 0 (router); sign-off drc passes
     - 4,037
     - top-r4.rst
   * - top-r5
     - 4e167b3 build from the floorplan in the clone of top-r4, b70915f
       clock ECO, 5cb3f39 views, sign-off and release
     - bas_top
     - routed on lane-r3's views, ECO with clock balance, GDS, views, full
       sign-off and release bar (all checks pass)
     - +28.5 / 0 (sign-off, SS)
     - +4.5 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,151
     - top-r5.rst
   * - correlation-r5
     - 5cb3f39 (databases of lane-r3 and top-r5)
     - both
     - the flow's timer against sign-off's on every stage database
     - -
     - -
     - -
     - -
     - -
     - correlation-r5.rst
   * - lane-r4
     - 8de6896, from synthesis in a clone with an empty build folder
     - bas_lane
     - gated regfile clocks; routed, ECO, GDS, views, full sign-off (all
       checks pass but rebuilt before the views were committed)
     - +15.1 / 0 (sign-off, SS)
     - +10.3
     - 0
     - 0 (router); sign-off drc passes
     - 2,167
     - lane-r4.rst
   * - top-r6a
     - working checkout at 8de6896 less the clock layer change
     - bas_top
     - gated SRAM clocks, subtree balance, clock nets on M4 and M5;
       stopped in detailed routing after global route put the frame-bank
       write tree 75 ps late
     - -
     - -
     - 0
     - -
     - -
     - top-r6.rst
   * - top-r6b
     - working checkout at 8de6896
     - bas_top
     - the tree and margins of release 1.1 judged at the tree and global
       route, then routed to GDS; same DEF as top-r6
     - as top-r6
     - as top-r6
     - 0
     - as top-r6
     - 3,959
     - top-r6.rst
   * - top-r6
     - 8de6896, from synthesis in a clone with an empty build folder, on
       lane-r4's views
     - bas_top
     - gated SRAM clocks, LVT-only tree with subtree balance, derived
       margins; routed, ECO, GDS, views, full sign-off (all checks pass but
       rebuilt before the views were committed)
     - +29.2 / 0 (sign-off, SS)
     - +6.2 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 3,959
     - top-r6.rst
   * - lane-r5
     - edf9c88, from synthesis in a clone with an empty build folder
     - bas_lane
     - the design of lane-r4 with an 80 ps input slew limit in its views;
       identical to lane-r4 but for the views' 148 slew entries; sign-off
       at 8d350b5 passes all 30 checks, clock report and routed report
       pass with the partition share counted from its pin (180.2 ps at SS)
     - +15.1 / 0 (sign-off, SS)
     - +10.3
     - 0
     - 0 (router); sign-off drc passes
     - 2,167
     - lane-r4.rst
   * - top-r7
     - edf9c88, in the same clone and invocation, on lane-r5's views
     - bas_top
     - routed (no violation), then the routed clock trim, whose detailed
       route stopped with DRT-1231; no ECO, GDS or sign-off
     - -
     - -
     - 0
     - -
     - -
     - top-r7.rst
   * - lane-r6
     - 15d4d1e, in the working checkout with an empty build folder
     - bas_lane
     - the design of lane-r5 with no slew limit on the views' two clock
       pins; sign-off at 15d4d1e passes every check but rebuilt (views
       then committed at 1674114); clock and routed reports pass
     - +15.1 / 0 (sign-off, SS)
     - +10.3
     - 0
     - 0 (router); sign-off drc passes
     - 2,167
     - top-r8.rst
   * - top-r8
     - 15d4d1e, on lane-r6's views, then make signoff SIGNOFF_ARGS=--record
     - bas_top
     - final, sign-off passes every check but rebuilt and levels (views
       then committed at 1674114); flat timing passes in both modes; the
       top's clock report fails the plan's 40 ps, 350 ps and 20 ps
     - +17.5 / 0 (sign-off, SS)
     - +3.3 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,003.3
     - top-r8.rst
   * - lane-r7
     - 64b2b77 RTL, 1e6741b flow, in the working checkout with an empty
       build folder
     - bas_lane
     - final, with the three frame mends; sign-off passes every check
       inside make signoff SIGNOFF_ARGS=--record at 1e6741b
     - +7.3 / 0 (sign-off, SS)
     - +12.5 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 2,148.5
     - top-r9.rst
   * - top-r9
     - 64b2b77 RTL, 1e6741b flow, on lane-r7's views, then make signoff
       SIGNOFF_ARGS=--record
     - bas_top
     - final; sign-off fails the electrical check only (82.2 ps at
       u_lane7/dsk_align against the views' 80 ps); the top's own clock
       sinks miss the plan's 40 ps (66.2 ps), the partition pins meet it
     - +25.3 / 0 (sign-off, SS)
     - +4.4 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,028.7
     - top-r9.rst
   * - top-r10
     - 64b2b77 RTL, flow of the commit with this record, on lane-r7's
       views and top-r9's routed database; steps of make signoff
       SIGNOFF_ARGS=--record
     - bas_top
     - final with the repeater stage (2 repeaters, whole design routed
       again from the guides); SIGNOFF PASS at both levels; the top's
       own clock sinks miss the plan's 40 ps (66.1 ps)
     - +23.9 / 0 (sign-off, SS)
     - +5.2 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,029.0
     - top-r10.rst
   * - lane-r8
     - 3f10686 RTL, flow of the commit with record top-r12, in an empty
       build folder at 10 threads
     - bas_lane
     - final, with the deskew write mend; SIGNOFF PASS (29 checks) in
       the steps of make signoff SIGNOFF_ARGS=--record
     - +11.8 / 0 (sign-off, SS)
     - +13.0 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 2,149.1
     - top-r12.rst
   * - top-r11
     - 3f10686 RTL, on lane-r8's views, at 10 threads
     - bas_top
     - final; the flat routed report fails the specification's 100 ps
       over every core_clk sink at SS (108.2 ps); sign-off stopped after
       its slack check passed; no result
     - +5.6 / 0 (flow's ECO timer, no OCV)
     - +12.9 (flow's ECO timer)
     - 0
     - 0 (router)
     - -
     - top-r12.rst
   * - top-r12
     - 3f10686 RTL, flow of the commit with this record, on lane-r8's
       views and top-r11's placement; steps of make signoff
       SIGNOFF_ARGS=--record
     - bas_top
     - final, with a 15 ps lead of the partition sinks at the tree;
       SIGNOFF PASS (30 checks); every sink 72.7 ps at SS flat; the
       top's own sinks miss the plan's 40 ps (72.7 ps)
     - +15.5 / 0 (sign-off, SS)
     - +8.7 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 3,981.7
     - top-r12.rst
   * - top-r13
     - 3f10686 RTL, flow of the commit with this record, on lane-r8's
       views and top-r12's routed database; steps of make signoff
       SIGNOFF_ARGS=--record
     - bas_top
     - final, with the routed clock trim (304 delay buffers, whole design
       routed again); SIGNOFF PASS (30 checks); the top's own sinks
       32.9 ps at SS (plan 40), every sink 54.0 ps flat
     - +12.5 / 0 (sign-off, SS)
     - +8.9 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 4,003.8
     - top-r13.rst
