.. ------------------------------------------------------------------
.. design_review.rst : Ravellin-BAS review findings and their cover
.. ------------------------------------------------------------------

=============================
Ravellin-BAS design review
=============================

The plan was reviewed against the requirements before design work began
(DR rows), and the interface specification was reviewed in the same way
(R2 rows). For release 1.1 the top's clock tree (CR rows) and the SRAM
clock gates (PG rows) were reviewed against the requirements and the tile
specification alone. Each row gives a fault shown by a concrete case, its severity, the
fix or the reason for none, and the test or run that covers it. Section
numbers refer to the Ravellin-BAS interface specification in DR and R2 rows
and to the tile specification in CR and PG rows, and a test or run marked
planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The AM was sent in clear while the descrambler ran ahead of AM lock.
       AM lock then either never found the AM, or the descrambler history
       took AM bits and corrupted the first data block after every AM, so
       every CRC failed.
     - Serious
     - Every block payload is scrambled, the AM included, and AM lock works
       on descrambled blocks.
     - test=workload with every payload scrambled, test=errors with one
       lane's scrambler restarted mid-stream
   * - DR-2
     - Lanes at +100 and -100 ppm with 65 PHY words a frame drift 66.6 ps a
       frame. At 250 ns of skew the early lane's spare words are gone after
       about 1,000 frames, and the frame numbers never match again.
     - Serious
     - The source sends one frame every 66 PHY words or more, each lane fills
       with idle blocks at its own rate, idles are dropped before the EB, and
       AM lock takes the next AM after any number of idle blocks.
     - test=ppm over 20 frames or more with the offset exaggerated, checking
       that deskew occupancy stays bounded
   * - DR-3
     - With two banks and frames every 332.8 to 337.9 ns, the strobe must
       fall in a window about 2T - 607 ns wide that moves with the skew. A
       strobe of free phase lost about one frame in three.
     - Serious
     - The window is specified (4.7), STROBE_MARGIN records each strobe's
       margin, and dropped frames and missed strobes are counted.
     - test=strobe at both edges of the window and 10 ns outside each
      
   * - DR-4
     - Busy cycles per frame are 256 by construction, and a nominal run's
       frame span is set by the link. A crossbar that took 6 cycles a merge
       word (384 a frame) would still have passed.
     - Serious
     - The throughput run raises the lane clocks to 3.2 ns so that the
       crossbar sets the pace, and prints FIGURE frame_cycles as the span
       from the first to the last group write plus one.
     - test=throughput and the bench_frame_cycles goal of at most 256 in
       the top's limits
   * - DR-5
     - Map SRAM 0 faced its 523 pins against bank A low's pinless side and
       map SRAM 1 against bank B high, with no channel. Taking 523 pins up to
       M5 needs about 25 µm of clear width, so the map path could not route.
     - Serious
     - A 30 µm channel on each map SRAM's pin side holds its read register,
       settings fanout and staging half. Every macro's pin edge faces a
       channel of at least 25 µm that opens south.
     - flow/check_floorplan.py on the partition's pin edges and orientations;
       the top's global route without overflow and its detailed route
       without markers (runs top-r1 to top-r5)
   * - DR-6
     - The core reset pipeline to the partitions was made of scan flops. In
       shift its last stage carried chain data and reset the partitions on
       about half the cycles, breaking every partition chain.
     - Serious
     - The pipeline belongs to the reset synchronizer, is kept out of the
       chains and ends in a scan_mode mux.
     - Scan shift simulation of the top through all 20 chains with the eight
       partitions, on the final netlists of runs top-r1, top-r2, top-r4 and
       top-r5
   * - DR-7
     - An asynchronously asserted core reset dropped tx_valid at a random
       instant, inside the 450 ps output window about 45% of the time. A
       frame cut at word 100 was followed by a full frame with no boundary,
       so later frames landed 100 words off.
     - Serious
     - Only reset synchronizers have asynchronous resets, and tx_last marks
       word 255. The frame boundary is settled by R2-4.
     - test=reset_core on RTL and netlists, checking that tx_valid changes
       only on clock edges and the cut frame has no tx_last
   * - DR-8
     - A 2 ns core reset between the map write and the acknowledge let the
       core see the request again and commit twice, or replay a register
       write after its reset. A long reset ended the access with
       apb_pslverr although the write had taken place.
     - Serious
     - Each side's reset clears the other side's half of the handshake
       through bas_reset_sync. The core accepts a request only after seeing
       it low since its reset. An access that meets a reset ends with
       apb_pslverr and may or may not have taken effect (4.10), and a commit
       is idempotent.
     - test=reset_core with short and long pulses around a commit and
       test=reset_apb during a commit, each with an access in the first
       cycle after the reset
   * - DR-9
     - A plain Gray code wrapping at 2D changes three bits at the wrap for
       D = 6 (1110 to 0000) and D = 10.
     - Minor
     - Cyclic Gray code of length 2D taken from the reflected code (3.4).
     - tests/gray_code at depths 6, 8 and 10, seen to fail on a plain Gray
       code
   * - DR-10
     - Clearing the lane-side write pointer at a lane reset changes several
       bits while the core samples it, so the core can read stale entries
       before the flush arrives.
     - Minor
     - The other side is held in flush while the pointer can move, and the
       lane's words up to its next AM are discarded (3.6).
     - test=reset_lane in mid-traffic
   * - DR-11
     - Data changes 0.30 ns after the lane clock at the pin. With 350 ps of
       capture insertion and 5% OCV, every rx\_ bit misses hold by about
       40 ps once the lane tree passes about 310 ps.
     - Minor
     - The rx\_ capture registers get at most 280 ps of insertion, and the
       window is timed against the pin.
     - Hold at SS and FF on rx\_ ports at both levels, and the lane insertion
       report for the rx\_ capture registers: run lane-r3 gives 216.0 ps of
       insertion at SS (lane-r2: 213.9 ps, with rx\_ hold slack of +103.2 ps
       at SS and +176.7 ps at FF in the partition), and the top's sign-off
       (runs top-r1, top-r2, top-r4 and top-r5) finds no rx\_ hold miss at SS
       or FF.
       Flat timing drives every partition's rx\_ inputs from eight
       instances of the black-box PHY view with the window of 0.30 to
       1.80 ns
   * - R2-1
     - Frame period 338 ns, lane 3 leads by 100 ns and its AM for frame n is
       corrupted. Lane 3 drops frame n and delivers frame n+1 in its place,
       and it stays a frame ahead with every CRC good.
     - Serious
     - Between frames, a block that is neither idle nor AM ends AM lock
       (3.3). Inside a frame, a loss of AM lock cuts the frame and flags the
       lane's next marker, so the deskew buffer forgets the cut frame's start
       and the frame is never delivered (3.3, 4.2). At merge word 0 of every
       frame all eight read pointers must be at their latest start with
       equal frame numbers, or the tile leaves alignment (4.2).
     - test=errors, with a frame on the leading lane cut after 10 words;
       the partition bench's test=cut, cut after 21 words and at the CRC
       block
   * - R2-2
     - dsk_ctrl matches frame n on all lanes, and the align pulse takes
       effect as lane 0 records the start of frame n+1. Lane 0 moves to frame
       n+1 and the others to frame n.
     - Serious
     - Each deskew buffer keeps its two latest starts, and dsk_align_lsb
       carries bit 0 of the matched number, so each lane moves to the
       matching start. An align uses only the starts recorded before its
       cycle, and a start taken in the cycle of the pulse is recorded after
       it. A lane that has already moved on to frame n+1 is left at an
       occupancy of 64 plus the words of n+1 that it has written. It
       overflows at once if it has written one. Otherwise it holds frame n
       whole, and it overflows if its next write comes before the read of
       that address or in the same cycle, or else delivers frame n (3.5).
     - test=align, with the enable stepped one core cycle a try across the
       leading lane's marker; the partition bench's test=align_marker, at
       each edge from two before to two after the marker's edge, and
       test=collide, with the first read in the cycle of the next write and
       one cycle before it
   * - R2-3
     - A reset asserted asynchronously reached flops with synchronous resets
       between clock edges. A commit's address and write enable could take
       the reset inconsistently, and tx_valid could go metastable.
     - Serious
     - The asynchronously cleared stages of each reset synchronizer are
       followed by two plain flops, and only their output resets other
       flops. The EB pointer resets are ordered so that the other side is
       already in flush.
     - test=reset_core at RTL and the reset crossings in sign-off.
       The timing of the reset edge itself cannot be simulated, so RTL shows
       only the order of events.
   * - R2-4
     - After a core reset cuts a frame, the transmitter cannot tell where the
       next frame starts, since it sees neither the reset nor the missing
       tx_last until 256 words later.
     - Serious
     - tx_first marks word 0 of every frame, and the transmitter discards an
       unfinished frame when it takes a word with tx_first (4.6).
     - test=reset_core
   * - R2-5
     - With the fix of R2-3, the tx\_ registers take a core reset at the
       third core_clk edge after core_rst_n falls, while 4.9 and 4.10 say
       that tx_valid falls at the next edge. A bench written from 4.10
       rejects the words taken at the first two edges.
     - Minor
     - 4.9 and 4.10 state that tx_valid falls at the fourth edge (the
       synchronizer and the one-stage reset pipeline) and that earlier words
       are ordinary transfers of the cut frame.
     - test=reset_core
   * - R2-6
     - The throughput run uses 3.2 ns lane clocks. At the minimum frame
       period of 66 PHY words (211 ns) the lanes bring 64 words per 211 ns
       against 256 ns of crossbar time, so deskew occupancy grows about 11
       words a frame and the tile leaves alignment within about six frames.
     - Minor
     - The throughput run spaces frames by at least 82 PHY words (262.4 ns).
     - test=throughput
   * - R2-7
     - After a core reset pulse of one cycle the core is live again about
       6 ns after assertion, but the lane side's flush, entering through two
       plain lane-clock flops, acts up to 15.4 ns after assertion. The core
       side then samples the EB write pointer while the flush moves it and
       can take stale entries, a stale frame start included.
     - Serious
     - After a core or lane reset each EB's core side stays in flush
       (sts_flush high) until the lane side's reset has been seen to assert
       and release through a synchronizer, so its cleared pointer has
       reached the core (3.6).
     - test=reset_core with one-cycle pulses and the reset
       crossings in sign-off
   * - R2-8
     - The estimate of 5,000 scan flops per partition on its two chains gives
       2,500 per chain on average, the plan's limit. Any split between lane
       and core domain other than an even one puts one chain over it.
     - Minor
     - The first synthesis (run lane-p1) gave a lane chain of 2,348 flops
       and a core chain of 368 at the largest elastic buffer depth, so two
       chains suffice.
     - flow/check_floorplan.py on chain lengths
   * - R2-9
     - A short APB reset late in a core-domain read. The master starts its
       next read before the slave's own synchronized reset arrives, the
       core's acknowledge of the abandoned read then reaches the slave, and
       the next read returns the abandoned read's data without error.
     - Serious
     - The slave abandons a core access as soon as psel and penable are not
       both high, and waits three APB cycles after an abandon or its own
       reset before it takes the next transfer (4.8).
     - test=reset_apb, with resets 13.8 to 28.8 ns after the read's first
       edge
   * - R2-10
     - Holding core_clk for 40 ns or more while aligned lets the elastic
       buffer fill. The entries it then drops leave no mark, so the frame in
       progress is delivered with words missing.
     - Minor
     - The entry written after a drop carries a loss flag, and the deskew
       buffer that takes it sets sts_overflow and forgets the starts recorded
       before it, so the tile leaves alignment and cannot align to a frame
       that lost words (3.4).
     - test=ppm, core clock held while aligned
   * - R2-11
     - scan_mode set about 20 ns after a short core reset left one lane's
       flush standing, and the tile never aligned again.
     - Minor
     - 4.10 states that scan_mode may change only while no reset is
       asserted and no lane is flushing.
     - test=reset_core waits for the flush to end before it sets scan_mode
   * - R2-12
     - A lane reset whose flush starts as dsk_ctrl releases merge word 63.
       The partition ignores that read, its dsk_rd_data keeps word 62, and
       the frame is written whole with a good verdict, since the merge word
       count has already wrapped when the flush is seen.
     - Serious
     - A frame counts as complete only two cycles after the release of
       merge word 63, when the flush that could hide that read has reached
       dsk_ctrl. A loss of alignment before then discards it, and the
       discard takes the place of the frame's last map slices, so its bank
       returns to empty (4.2).
     - test=reset_lane, with six resets whose flush starts 3 cycles before
       to 2 cycles after the release of merge word 63
   * - CR-1
     - A subtree 23 ps wide whose latest sink is 19 ps early cannot take a
       20 ps delay buffer without passing the window's end, so it would stay
       42 ps wide and miss the plan's 40 ps before routing.
     - Serious
     - A subtree that a whole buffer would take past the window's end is
       split into its own subtrees, down to single sinks (3.5).
     - CTS log lines FLW-0761 and FLW-0762 of runs top-r6b and top-r6, and
       the routed clock report at SS, TT and FF
   * - CR-2
     - With 7.9 ps of estimate error per leaf and about 290 leaves, the
       16 ps between the 24 ps window and the plan's 40 ps covers only
       1.4 standard deviations, and the routed spread can reach about 64 ps.
     - Serious
     - The routed tree is trimmed on the routed database, timed again
       after each round of delay buffers with the SPEF rewritten so that
       each edited net keeps its routed parasitics, and the whole design is
       routed again from its guides (3.5). Before the trim (run top-r12)
       the routed spread was 72.7 ps at SS.
     - Routed clock report of run top-r13 (flow/bas_top/report_clocks.tcl
       and the flat routed report): 32.9 ps at SS, 30.2 ps at TT, 30.5 ps
       at FF; trim log lines FLW-0771 to FLW-0773
   * - CR-3
     - The balance works at SS only. If each delay buffer is d ps short at
       FF, FF skew grows by about 5d ps where five are stacked.
     - Serious
     - Delay buffers are LVT like the rest of the tree, so they scale with
       it. No FF step; the routed trim also works at SS only.
     - Routed clock report of run top-r6 at FF, and of run top-r13 at FF
       (30.5 ps over the top's own sinks, against 32.9 ps at SS)
   * - CR-4
     - It is not stated whether the partition pins are sinks of the
       balance. As sinks they would look 200 ps early and take ten delay
       buffers; left out, the 40, 20 and 40 ps split holds only by chance.
     - Serious
     - The pins are not sinks of the subtree balance. The trunk and the
       register tree are matched afterwards on their means, with the
       partition's own tree from its view (3.5).
     - Every-sink skew and insertion of the flat clock report
       (runs/top-r6-clocks.txt) at SS, TT and FF
   * - CR-5
     - An SRAM clock gate fed from the nearest leaf could take a gated leaf,
       so that a closed register gate would stop the SRAM.
     - Serious
     - The leaf search walks only clock buffers below the ungated root and
       never passes a clock gate (3.5).
     - Sign-off's equivalence and gate-level simulation of the final
       netlist, run top-r6
   * - CR-6
     - The SRAM pin's arrival becomes another leaf's input latency plus the
       gate's delay, which may break SRAM input hold at FF or the gate's
       enable timing.
     - Moderate
     - The SRAM gates are placed before the balance, and the SRAM pins are
       among its sinks. Gate enables are timed as clock-gating checks.
     - Sign-off slack of run top-r6 (hold at the SRAM inputs, clock-gating
       checks)
   * - CR-7
     - Clock nets held to M4 and M5 were untried, and M4 and M5 carry the
       crowded channels.
     - Moderate
     - Tried at global route (run top-r6a): the frame-bank write tree came
       out 75 ps late, so the rule was dropped (3.5).
     - Run top-r6a global route
   * - CR-8
     - The skew measure is not named: 121.5 ps and 54.0 ps for run top-r5
       are different figures.
     - Minor
     - The measure is the top sinks row of the top clock report, over every
       register, clock gate and SRAM clock pin of the top, without derates.
       121.5 ps is before the clock ECO of release 1.0, 54.0 ps after it.
     - runs/top-r6-clocks.txt
   * - PG-1
     - The power figures use the workload's enable duties (16.8% and 8.1%
       in the partition), which are below the sustained rate of one word in
       five cycles; at the sustained rate the tile would take about 119 mW.
     - Moderate
     - Sign-off judges power on the workload's activity, and the expected
       figures are taken on it (8). The sustained-rate figure also meets
       the 135 mW aim.
     - Power check of runs lane-r4 and top-r6 against the expected figures
   * - PG-2
     - The macro figures for IR analysis (68.0 mW) are added to the kit
       Liberty power of the same macros, which looks counted twice.
     - Moderate
     - This is how sign-off's power check treats the locked macro figures.
       The breakdown lists both parts apart (8).
     - Power breakdown in the run record of run top-r6
   * - PG-3
     - The partition's four regfile gates have no stated balance, and the
       dsk_rd_en path now ends at a gate enable clocked ahead of rclk.
     - Moderate
     - Each partition gate is tried on every net of the register tree, as
       the regfile buffers were, and kept on the earliest that leaves the
       tree within 36 ps. Gate enables are clock-gating checks.
     - Sign-off slack of run lane-r4 (+15.1 ps setup, +10.3 ps hold)
   * - PG-4
     - With separate wclk and rclk gates, a read and a write of one address
       in one cycle return data that depends on the corner. This happens at
       an occupancy of 64, which the count keeps, so no overflow is flagged.
       It happens on a lane 64 words (at least 327.7 ns) ahead of the latest
       lane, and in the first reads after an align to a frame whose 64 words
       were all written. The frame being read is delivered with the word
       that the read returns.
     - Serious
     - A write at an occupancy of 64 overflows even with a read in the same
       cycle, so an aligned tile discards the frame being read (3.5). The
       regfile model returns the new word for a read that meets a write of
       its own address.
     - The partition bench's test=collide and the closing part of the tile
       bench's test=map, which both fail at commit a358ea1; the model test
       test_deskew_read_write_full
   * - PG-5
     - Section 4.6 named commit beaf800 as the last RTL change, although
       release 1.1 changes the RTL.
     - Minor
     - Section 4.6 names the release 1.1 change and its reason. Release 1.1
       is rebuilt from synthesis, not made as an ECO, as its issue asks.
     - make signoff from an empty build folder (release 1.1)
