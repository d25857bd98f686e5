<!-- ------------------------------------------------------------------
     README.md : Ravellin-BAS block overview and status
     ------------------------------------------------------------------ -->

# Ravellin-BAS

Ravellin-BAS is the blanker-array serializer tile of a multi-beam mask writer
data chip, in ASAP7 at a 1.0 GHz core clock. Eight lane partitions
(`bas_lane`, hardened once and placed eight times) each recover one 25G
64b/66b lane, check its CRC-32 and bring its words into the core clock
through an elastic buffer and a deskew buffer. The top (`bas_top`) aligns
the eight lanes, puts the 4-bit gray levels of each group of 64 apertures
into aperture order with an 11-stage Benes network driven from two map
SRAMs, holds each frame in a double frame bank of four SRAMs, and unloads it
on the shot strobe to the plate-link transmitter. An APB4 port loads the map.

<img src="runs/top-r13.png" alt="bas_top final GDS: eight partitions in a row along the south edge, six SRAMs along the north edge" width="600">

*bas_top final GDS with the eight partitions merged and the M8 and M9 mesh
hidden (run top-r13).*

**Current state: both levels are signed off, and every target of the
specification and every budget of the plan is met** (runs lane-r8 and top-r13; RTL of
commit 3f10686, tile bench of commit ef62c8b, flow of the commit that
added the run record `runs/top-r13.rst`). The top's routed core clock tree
is now trimmed in the flow (`flow/bas_top/clock_trim.tcl`, tile
specification, section 3.5): on the routed database with its extracted
parasitics, 304 LVT delay buffers at 193 leaf points took the top's own
sinks from 72.7 ps to 30.0 ps at SS, and after the whole design was
routed again from its guides the flat routed report reads 32.9 ps at SS,
30.2 ps at TT and 30.5 ps at FF against the plan's 40 ps. This closes
`bas_top_clocks`, and no pending row is left (`signoff/pending` is
removed). The partition is run
lane-r8's, unchanged. The steps of `make signoff`, run in parts on one set
of databases with `SIGNOFF_ARGS=--record`, gave **`SIGNOFF PASS
bas_lane`** (29 checks) and **`SIGNOFF PASS bas_top`** (30 checks), with
top setup +12.5 ps at SS and hold +8.9 ps at FF
(`runs/top-r13-signoff.txt`). The hold-cell aim of release 1.1 is still
missed (4,364 against 3,351).

**Release 1.2** is this build (commit ec21352, runs lane-r8 and top-r13).
`make signoff SIGNOFF_ARGS=--release`, run once more with every stage
current, ended with status 0 in 67 minutes: **`SIGNOFF PASS bas_lane`**
(30 checks) and **`SIGNOFF PASS bas_top`** (31 checks) with the release
bars, and the project's own checks and routed reports passed
(`runs/release-1.2-bas_lane.txt`, `runs/release-1.2-bas_top.txt`).

**Run top-r12** (commit a5bf45e) was signed off at both levels with the
top's own sinks at 72.7 ps, before the trim. It mended a read and a write
of one deskew address in one cycle, which could deliver a frame with the
next frame's word 0 on a lane and a good verdict: such a write now
overflows, so the tile discards the frame and counts the loss in
`ALIGN_LOSSES` (design review PG-4).

**Release 1.1, second build** (commit 1674114, runs lane-r6 and top-r8)
was signed off at both levels with the release bars inside a second `make
signoff` (`runs/release-1.1b-bas_lane.txt`, `runs/release-1.1b-bas_top.txt`).
It holds the three faults that the mends above remove.

**Release 1.1, first build** (commits 8de6896 and b95564a, runs lane-r4
and top-r6) gated every SRAM clock by its enable, built the top's core
clock tree from LVT cells only, and repaired with margins derived from a
recorded correlation of the flow's timer with sign-off's. It was signed
off with `signoff run --release` at both levels inside a second `make
signoff` at commit b95564a (`runs/release-1.1-bas_lane.txt`,
`runs/release-1.1-bas_top.txt`).

**Release 1.0** (commit c8c16cb, runs lane-r3 and top-r5) was signed off
at both levels, with `signoff run --release` passing at both. It is built
again from a clean checkout of commit c8c16cb with `make signoff`; in a
clone beside the lock with an empty build folder that took 2 h 39 min on
15 cores.

## Targets and results

The table compares the specification's targets with the measured figures
of the earlier releases and of the current build, release 1.2. The current
figures come from runs lane-r8 and top-r13 (RTL of commit 3f10686, flow of the commit that
records run top-r13), release 1.1's second build from runs lane-r6 and
top-r8 (commit 1674114), and release 1.0's from runs lane-r3 and top-r5
(commit 5cb3f39), as listed in the run table.

| Target | Limit | Release 1.0 | Release 1.1 (top-r8) | Release 1.2, current (top-r13) | State |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | partition +18.0 ps; top +28.5 ps | partition +15.1 ps; top +17.5 ps | partition +11.8 ps; top +12.5 ps | met |
| Hold at SS, TT and FF | 0 ps | partition +7.4 ps; top +4.5 ps (FF) | partition +10.3 ps; top +3.3 ps (FF), +13.0 ps (TT), +22.5 ps (SS) | partition +13.0 ps (FF); top +8.9 ps (FF), +20.0 ps (TT), +27.4 ps (SS) | met |
| Data slew, clock slew at TT, port registers from the mean arrival | 320 ps, 60 ps, 50 ps | met at both levels | met at both levels | met at both levels | met |
| Slew into partition data inputs (tile specification, section 3.7) | 80 ps | none set | met | 66.4 ps at `u_lane3/dsk_rd_en` at SS, sign-off (run top-r9: 82.2 ps at `u_lane7/dsk_align`) | met |
| Flat timing across the hierarchy (project check) | 0 ps | +11.3 ps | +4.1 ps setup at SS, +3.3 ps hold at FF | +16.3 ps setup at SS, +8.7 ps hold at FF | met |
| Core clock insertion, every sink | 590 ps | 507.9 ps at SS, partitions flat | 560.5 ps at SS, partitions flat | 519.3 ps at SS, partitions flat | met |
| Core clock skew, every sink | 100 ps | 76.9 ps SS, 73.1 ps TT, 75.9 ps FF, partitions flat | 97.6 ps SS, 91.6 ps TT, 85.6 ps FF | 54.0 ps SS, 51.1 ps TT, 50.3 ps FF (`runs/top-r13-clocks.txt`; run top-r11: 108.2 ps SS) | met |
| Top's own core clock sinks (plan) | 40 ps | 54.0 ps SS, 53.9 ps TT, 66.0 ps FF (RVT and SLVT clock cells) | 86.3 ps SS, 71.9 ps TT, 62.2 ps FF (LVT only) | 32.9 ps SS, 30.2 ps TT, 30.5 ps FF (LVT only, routed trim; run top-r12: 72.7 ps SS) | met |
| Partition core clock pins (plan) | 350 ps, 20 ps apart | 331.5 to 347.4 ps, 15.9 ps apart | 372.4 to 392.6 ps, 20.2 ps apart at SS | 327.1 to 346.1 ps, 19.0 ps apart at SS (16.1 TT, 14.2 FF) | met |
| Partition core clock share (plan) | 200 ps | 179.0 to 199.4 ps at SS | 180.2 ps at SS from the partition pin | 184.3 ps at SS from the partition pin | met |
| Lane clock insertion, skew | 350 ps, 80 ps | 242.2 ps, 35.0 ps at SS | 227.2 ps, 20.8 ps at SS | 188.3 ps, 17.0 ps at SS | met |
| rx\_ capture insertion | 280 ps | 216.0 ps at SS | 216.7 ps at SS | 181.8 ps at SS | met |
| Gray pointer bus delay, spread | 800 ps, 250 ps | 94.9 ps, 9.9 ps at SS | 96.3 ps, 7.5 ps at SS | 94.8 ps, 8.9 ps at SS | met |
| Lane-to-lane skew absorbed | 250 ns | 250 ns both ways | unchanged | unchanged (test=skew) | met |
| Crossbar cycles per frame | 256 | 256 (`FIGURE frame_cycles`) | 256 | 256 | met |
| Partition utilization | 52% ± 2 | 52.1% | 52.0% | 51.7% | met |
| Outline | 5,300 to 5,650 µm² partition; 115,000 to 122,500 µm² top | 5,454 µm²; 118,625 µm² | unchanged | unchanged | met |
| SLVT share | 28% of cells | partition 1.0%, top 1.1% | partition 0.8%, top 0.1% | partition 0.9%, top 0.1% | met |
| Static IR drop | 0.5% partition, 1.5% top | 0.42% / 0.40%; 1.08% / 1.37% | 0.16% / 0.15%; 0.70% / 0.60% | 0.16% / 0.15%; 0.80% / 0.66% | met |
| Power at TT, workload (aim of release 1.1) | partition 10.0 mW, tile 135 mW | 16.86 mW; 193.0 mW | 7.40 mW; 103.4 mW | 7.40 mW; 103.5 mW | met |
| Top cell area (aim of release 1.1) | below 4,151.2 µm² | 4,151.2 µm² | 4,003.3 µm² | 4,003.8 µm² | met |
| Top hold cells (aim of release 1.1) | at most 3,351 | 6,703 | 4,553 | 4,364 | open, missed |
| Clock cells of the top outside LVT | none (specification) | 141 of 696 | 0 of 972 | 0 of 1,245 | met |

Hold cells are counted by name in the final databases
(`flow/common/hold_census.tcl`). Release 1.0's records gave 5,566 for the
top, which was the tree database's count; the resizer's own closing
message (677) counts only the buffers added after its last rollback.

## Status

Closed in release 1.1: the SRAM clocks are gated (partition power
16.86 to 7.40 mW, tile 193.0 to 103.3 mW, each within 0.5 mW of the
figure expected from the workload's enable duties and the Liberty's
1.345 pJ an edge; specification, section 8); the top's clock tree is LVT
only, balanced by subtrees after the tree builder, and the clock ECO of
release 1.0 is gone (section 3.5); the three timer differences that no
record explained were traced (record `runs/correlation-r5.rst`) and every
repair margin is derived from the correlation (section 3.6); the thin
+4.5 ps top hold on `scan_in[8]` became part of the 50 ps margin on paths
into the partitions, and the top's worst hold is now +6.2 ps at FF on an
APB input and a map-to-Benes path; the top's hold cells fell from 6,703
to 4,247 and its cell area from 4,151.2 to 3,958.8 µm².

Closed since release 1.1's first build: the project's flat timing miss
(every data input of the partition views carries an 80 ps slew limit),
the partition's core clock share (counted from its clock pin), and, in
this build, three ways in which a wrong frame left the tile marked good:
an align in the cycle in which a lane records the next frame start (the
align now takes the starts recorded before its cycle), a lane reset whose
flush meets the release of merge word 63 (a frame counts as complete two
cycles after that release, and a loss of alignment before then discards
it), and a frame cut on one lane by a loss of AM lock (the lane's next
marker carries the loss flag, so the cut frame's start is forgotten).
Each has a test that fails at commit 2e67e93 and passes now: the tile
bench's `reset_lane`, `errors` and `align` runs and the partition bench's
`align_marker` and `cut` runs (design review rows R2-1, R2-2 and R2-12).
The partition pins of the top's core clock tree now also meet the plan's
350 ps and 20 ps, and the slew into every partition data input meets the
views' 80 ps (repeater stage, run top-r10; formerly `bas_top_partition_slew`).
In this build a deskew read that meets the write of its own address no
longer delivers its word (partition bench `collide`, and the tile bench's
`map` run, which ends with six tries that move the read of an aligned
frame's word 0 against the write of the next frame's word 0; design
review PG-4),
and the tree stage's lead of the partition sinks keeps every sink within
the specification's 100 ps (run top-r12).

Closed in run top-r13: `bas_top_clocks`, the plan's 40 ps over the top's
own core clock sinks, now 32.9 ps at SS, 30.2 ps at TT and 30.5 ps at FF
(flat routed report). Four attempts had missed it: release 1.0's clock
ECO with RVT and SLVT clock cells (54.0 ps at SS), the subtree balance on
the placement wire model (63.8 ps at SS in run top-r6), and a routed trim
that counted each buffer at 20 ps and routed only the changed nets, whose
detailed route stopped with DRT-1231 in run top-r7 and ended with 489
violations on a copy of run top-r8's database. The trim in the flow times
the design again after each round of buffers, with the SPEF rewritten so
that each edited net keeps its routed parasitics, and routes the whole
design again from its guides (run record top-r13).

Open in `signoff/pending`: nothing; the file is removed.

Aims of release 1.1 that are missed without a pending row, since no
check measures them: the top's hold cells (4,364 in runs top-r12 and
top-r13, 5,024 in runs top-r9 and top-r10, 4,553 in run top-r8, against
at most 3,351; the scan chains took 4,601 of release 1.0's 6,703, all
within 17 ps of the hold limit at FF). `make signoff` ran as one command on
this build only with every stage current (release 1.2), not from an empty
build folder. A `make signoff` from an empty build folder fails
`rebuilt` as it must, because views are committed from the build that
makes them.

Weaknesses that no check fails: the tile's mutation run (commit 3f10686,
`make mutants-top`) passes with one survivor that was argued equivalent,
not proved: the descrambler's `lock_q` reset value, which exists only in
cycles where `block_valid_q`, reset in the same process, is low, and
`pcs_am_lock` reads `lock` only with `block_valid`. The partition's run
(commit 3f10686) leaves no survivor: the two that commit c82a61a's draw
added
(`pcs_am_lock.sv` lines 99 and 118) are caught by the partition bench's
`relock` run. The partition bench counts for mutants and coverage but not
at a release, where the tile bench alone gives 96.7% and 90.0% of the two
draws. Coverage misses `pcs_am_lock.sv` lines 101 and 102, the cut on a
loss of block lock inside a frame. A bad header ends AM lock on its own
block, so the line is reached only when block lock falls on the PHY word
after one that ends with an AM, which no run sends. The four-state
simulation of a netlist shows `scan_out` unknown in functional mode after
reset, since chains end on flops without reset. The flow leaves
registers behind clock gates untimed in shift mode, where the kit's ICG
view stops the clock with SE high; sign-off times them.

## Building and testing

The project needs the installed tools: OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the
`signoff` command, which is the project's sign-off. No package from a
registry is used.

Test command: `make ci`

`make ci` runs two sides at once. One runs the model's self-test, checks
that the committed test cases are what the generator makes, runs the Gray
pointer test and the four-state reset simulation of the RTL, and runs
`signoff` with the function checks (lock, design, bench, coverage,
mutants) at both levels. The other takes the partition through placement
with its constraint, supply, macro and floorplan checks, shifts through
both chains of the placed partition, and runs `signoff --early` on the
placed partition and on the top's netlist. It took 7 minutes on 15 cores
beside a sign-off run (commit b95564a). `make signoff` rebuilds both
levels to GDS, builds the hand-off views, runs the sign-off command at
each level (the partition's beside the top's build), the project's own
checks and the routed clock and Gray reports. From an empty build folder
on 15 cores it took 2 h 39 min for release 1.0 (commit c8c16cb); for
release 1.1 the flow stages and both sign-offs took 1 h 56 min (commit
8de6896, beside other runs), and the second invocation, whose stages
were all current, took 53 minutes. `make signoff SIGNOFF_ARGS=--record` also renews each level's
row of `runs/signoff.csv`, as after a change that moves the figures.
`make handoff` builds the views that chip integration receives (see the
Ravellin-BAS integration notes).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/` the partition, `top/` the top, `lib/` wrappers, `macro_models/` SRAM models with the LEF pins |
| `tb/` | Self-checking top-level testbench and the partition bench |
| `model/` | Python reference model and the test-case generator |
| `tests/` | Committed test cases, the Gray pointer unit test and the project's own checks |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS configuration and the project's own hooks by level, shared scripts, floorplan check, hand-off and report targets |
| `views/` | Abstracts and timing views handed to integration, and the black-box PHY view |
| `signoff/` | Sign-off configuration and locked limits; a pending list stands here while an item is open |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification, interface specification, integration notes, project checks, design review |
| `runs/` | Run table, run records and routed reports |
