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

<img src="runs/top-r8.png" alt="bas_top final GDS: eight partitions in a row along the south edge, six SRAMs along the north edge" width="600">

*bas_top final GDS with the eight partitions merged and the M8 and M9 mesh
hidden (run top-r8).*

**Current state: signed off at commit 1674114** (runs lane-r6 and top-r8).
`make lane-final lane-views` and the top's stages, then one `make signoff
SIGNOFF_ARGS=--record` at commit 15d4d1e in the working checkout with an
empty build folder, built both levels from synthesis; both sign-offs
passed every check but `rebuilt` (the committed views were the previous
build's) and, at the top, `levels`, which reads the partition's verdict.
The views and `runs/signoff.csv` were committed from that build (commit
1674114), and a second `make signoff SIGNOFF_ARGS=--release` there found
every stage current and gave **`SIGNOFF PASS bas_lane`** (30 checks) and
**`SIGNOFF PASS bas_top`** (31 checks) with the release bars
(`runs/release-1.1b-bas_lane.txt`, `runs/release-1.1b-bas_top.txt`). How
the top's stages came to be current in that folder is told in run record
`runs/top-r8.rst` (a second and third build of the top to the tree and to
global route on the flow's own partition views gave identical databases).
Against release 1.1's first build (runs lane-r4 and top-r6) the partition
views limit the slew of every partition data input to 80 ps (tile
specification, section 3.7), which removed the project's flat timing miss
(now +4.1 ps at SS), and the partition's core clock share is counted from
its clock pin (180.2 ps at SS against the plan's 200 ps). The top's tree
came out wider and later (86.3 ps over its own sinks at SS, partition
pins up to 392.6 ps), so the plan's core clock figures stay open, and
`make signoff` ends with an error status on the top's clock report only
(Status below).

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
of both releases and of the current build. The current figures come from
runs lane-r6 and top-r8 (built at commit 15d4d1e, signed off at 1674114),
release 1.1's first build from runs lane-r4 and top-r6 (commit 8de6896),
release 1.0's from runs lane-r3 and top-r5 (commit 5cb3f39), as listed in
the run table. The partition of run lane-r6 is the design of lane-r4, so
its figures are the same.

| Target | Limit | Release 1.0 | Release 1.1 (top-r6) | Current (top-r8) | State |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | partition +18.0 ps; top +28.5 ps | partition +15.1 ps; top +29.2 ps | partition +15.1 ps; top +17.5 ps | met |
| Hold at SS, TT and FF | 0 ps | partition +7.4 ps; top +4.5 ps (FF) | partition +10.3 ps; top +6.2 ps (FF), +16.3 ps (TT), +21.4 ps (SS) | partition +10.3 ps; top +3.3 ps (FF), +13.0 ps (TT), +22.5 ps (SS) | met |
| Data slew, clock slew at TT, port registers from the mean arrival | 320 ps, 60 ps, 50 ps | met at both levels | met at both levels | met at both levels | met |
| Flat timing across the hierarchy (project check) | 0 ps | +11.3 ps | -52.2 ps at SS, func mode, one scan input | +4.1 ps setup at SS, +3.3 ps hold at FF | met |
| Core clock insertion, every sink | 590 ps | 507.9 ps at SS, partitions flat | 502.9 ps at SS, partitions flat | 560.5 ps at SS, partitions flat | met |
| Core clock skew, every sink | 100 ps | 76.9 ps SS, 73.1 ps TT, 75.9 ps FF, partitions flat | 78.3 ps SS, 72.4 ps TT, 68.1 ps FF | 97.6 ps SS, 91.6 ps TT, 85.6 ps FF (`runs/top-r8-clocks.txt`) | met |
| Top's own core clock sinks (plan) | 40 ps | 54.0 ps SS, 53.9 ps TT, 66.0 ps FF (RVT and SLVT clock cells) | 63.8 ps SS, 53.9 ps TT, 51.9 ps FF (LVT only) | 86.3 ps SS, 71.9 ps TT, 62.2 ps FF (LVT only) | open, pending `bas_top_clocks` |
| Partition core clock pins (plan) | 350 ps, 20 ps apart | 331.5 to 347.4 ps, 15.9 ps apart | 312.8 to 334.9 ps, 22.1 ps apart at SS | 372.4 to 392.6 ps, 20.2 ps apart at SS (17.2 TT, 15.3 FF) | open, pending `bas_top_clocks` |
| Partition core clock share (plan) | 200 ps | 179.0 to 199.4 ps at SS | 207.9 ps with the model driver of the partition's constraints | 180.2 ps at SS from the partition pin | met |
| Lane clock insertion, skew | 350 ps, 80 ps | 242.2 ps, 35.0 ps at SS | 227.2 ps, 20.8 ps at SS | unchanged | met |
| rx\_ capture insertion | 280 ps | 216.0 ps at SS | 216.7 ps at SS | unchanged | met |
| Gray pointer bus delay, spread | 800 ps, 250 ps | 94.9 ps, 9.9 ps at SS | 96.3 ps, 7.6 ps at SS | 96.3 ps, 7.5 ps at SS | met |
| Lane-to-lane skew absorbed | 250 ns | 250 ns both ways | unchanged (bench held) | unchanged | met |
| Crossbar cycles per frame | 256 | 256 (`FIGURE frame_cycles`) | 256 | 256 | met |
| Partition utilization | 52% ± 2 | 52.1% | 52.0% | 52.0% | met |
| Outline | 5,300 to 5,650 µm² partition; 115,000 to 122,500 µm² top | 5,454 µm²; 118,625 µm² | unchanged | unchanged | met |
| SLVT share | 28% of cells | partition 1.0%, top 1.1% | partition 0.8%, top 0.1% | partition 0.8%, top 0.1% | met |
| Static IR drop | 0.5% partition, 1.5% top | 0.42% / 0.40%; 1.08% / 1.37% | 0.16% / 0.15%; 0.72% / 0.63% | 0.16% / 0.15%; 0.70% / 0.60% | met |
| Power at TT, workload (aim of release 1.1) | partition 10.0 mW, tile 135 mW | 16.86 mW; 193.0 mW | 7.40 mW; 103.3 mW (expected 7.43 and 103.7 mW) | 7.40 mW; 103.4 mW | met |
| Top cell area (aim of release 1.1) | below 4,151.2 µm² | 4,151.2 µm² | 3,958.8 µm² | 4,003.3 µm² | met |
| Top hold cells (aim of release 1.1) | at most 3,351 | 6,703 | 4,247 | 4,553 | open, missed |
| Clock cells of the top outside LVT | none (specification) | 141 of 696 | 0 of 948 | 0 of 972 | met |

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
(the partition views' scalar arcs let the top drive 511 ps of slew into a
partition scan input; every data input of the views now carries an 80 ps
limit, and flat timing passes with +4.1 ps at SS), and the partition's
core clock share (counted from its clock pin, 180.2 ps at SS).

Open, in `signoff/pending`:

- `bas_top_clocks`: the plan's 40 ps over the top's own core clock sinks
  (86.3 ps at SS, 71.9 ps at TT, 62.2 ps at FF in run top-r8), and the
  partition pins within 350 ps and 20 ps of each other (372.4 to 392.6 ps
  at SS, 20.2 ps apart). Best figures: release 1.0's 54.0 ps at SS with
  RVT and SLVT clock cells, which the specification no longer allows, and
  release 1.1's first build (run top-r6) 63.8 ps at SS with LVT only and
  partition pins up to 334.9 ps. Three attempts were made: release 1.0's
  clock ECO, the subtree balance on the placement wire model (the routed
  ungated tree then comes out earlier than the gated trees), and a routed
  trim with LVT delay buffers (run top-r7), whose detailed route stopped
  with DRT-1231 and which is not in the flow. Since run top-r7 the
  placement differs by the repair of the partition data inputs, and the
  tree builder's tree came out about 40 ps later and wider (run top-r8
  came out of the tree exactly as run top-r7, so the limit on the
  partition clock pins, taken off in run top-r8, was not the cause). Every
  sink still meets the specification's 100 ps (97.6 ps at SS, thin) and
  590 ps (560.5 ps at SS).
- A fourth attempt at `bas_top_clocks` ran the routed trim on a copy of
  run top-r8's routed database in a scratch folder, outside the flow,
  with one free site beside each new delay buffer and a detailed route
  that takes up the wires of a net whose pin lost its access point
  (DRT-1231) and routes again (`flow/bas_top/clock_trim.tcl`). It passed
  DRT-1231 on the second try but ended with 489 routing violations (M1
  and M2 spacing and shorts, mostly at `u_apb_regs`' gated byte clocks),
  so it is no result; read with its own extraction, the top's sinks were
  47.8 ps apart at SS, 42.6 at TT and 40.0 at FF, and the partition pins
  22.2 ps (run record top-r8). The trim is not in the flow, and the
  figures above are without it.

Aims of release 1.1 that were missed without a pending row, since no
check measures them: the top's hold cells (4,553 in run top-r8 and 4,247
in run top-r6, against at most 3,351; the scan chains took 4,601 of
release 1.0's 6,703, all within 17 ps of the hold limit at FF), and
`make signoff` ending with status 0 (the top's clock report fails on the
plan figures above). A `make signoff` from an empty build folder fails
`rebuilt` as it must, because views are committed from the build that
makes them. The top's worst hold is thinner than in run top-r6 (+3.3 ps
at FF on a Benes path against +6.2 ps).

Weaknesses that no check fails: the mutation runs pass with survivors that
were argued equivalent, not proved. At the top: `since_start_next[4]` in
`avail_latest` (wrong only in the cycle after an align, when `dsk_ctrl`
never reads), the descrambler's `lock_q` reset value (read only with
`block_valid`, which shares its reset), the AM lock's `crc_load` (both
versions load the same field whenever it is used), and, new in release
1.1's draw, `!rst_n` stuck at 0 in the enable of `u_dsk`'s start-register
clock gate, which leaves those registers unreset until the first start;
the tile bench has no test that reads them before a start. At the
partition: `over_latest` (66 words never follow a valid start), and at
the release, where the partition bench does not count, bit 4 of
`since_start_next + 64` in `older_occupancy` and the clear value of
`older_valid_q` (both in `dsk_buffer`), which the partition bench kills.
The bench is held as released, so none of them has a new test. The four-state
simulation of a netlist shows `scan_out` unknown in functional mode after
reset, since chains end on flops without reset. The separate wclk and rclk
gates make the word returned by a read and a write of one deskew address
in one cycle depend on the corner. Such a read and write happen at an
occupancy of 64, which flags no overflow, so the frame being read is
delivered with the word that the read returns (the old word in the RTL).
They meet on a lane 64 words (at least 327.7 ns) ahead of the latest lane,
beyond the specification's 250 ns of lane skew, and in the first reads
after an align to a frame whose 64 words were all written. No test is aimed
at this case (design review PG-4). The flow leaves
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
| `tb/` | Self-checking top-level testbench, the partition bench and the pending list |
| `model/` | Python reference model and the test-case generator |
| `tests/` | Committed test cases, the Gray pointer unit test and the project's own checks |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS configuration and the project's own hooks by level, shared scripts, floorplan check, hand-off and report targets |
| `views/` | Abstracts and timing views handed to integration, and the black-box PHY view |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification, interface specification, integration notes, project checks, design review |
| `runs/` | Run table, run records and routed reports |
