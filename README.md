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

<img src="runs/top-r6.png" alt="bas_top final GDS: eight partitions in a row along the south edge, six SRAMs along the north edge" width="600">

*bas_top final GDS with the eight partitions merged and the M8 and M9 mesh
hidden (run top-r6).*

**Release 1.1** gates every SRAM clock by its enable, builds the top's core
clock tree from LVT cells only, and repairs with margins derived from a
recorded correlation of the flow's timer with sign-off's. One `make signoff
SIGNOFF_ARGS=--record` at commit 8de6896, in a clone laid beside the lock
with an empty build folder, built both levels from synthesis (runs lane-r4
and top-r6). Every sign-off check passed at both levels except `rebuilt`,
since the committed views were still release 1.0's, and at the top
`levels`, which reads the partition's verdict; the views were committed
from that build. That invocation was stopped after both sign-offs, so the
project's own checks ran only in the second one. A second `make signoff SIGNOFF_ARGS=--release` in the
same clone, at commit b95564a with those views and `runs/signoff.csv`,
found every stage current and gave **`SIGNOFF PASS bas_lane`** (30 checks)
and **`SIGNOFF PASS bas_top`** (31 checks) with the release bars
(`runs/release-1.1-bas_lane.txt`, `runs/release-1.1-bas_top.txt`). The
tile takes 103.3 mW at TT on the workload, against 193.0 mW in release
1.0. Three plan figures for the core clock and one func-mode scan path of
the project's flat timing stay open in `signoff/pending` (Status below),
so `make signoff` ends with an error status on those project checks.

**After release 1.1** (commits edf9c88 and 8d350b5, and the commit that
adds this paragraph) three changes aim at the pending rows. The
partition's timing views carry an 80 ps max_transition on every input,
since their scalar arcs let run top-r6 drive thirteen partition inputs
above 320 ps at TT unseen by the top's repair and sign-off, which is the
cause of the flat timing miss (tile specification, section 3.7). The
partition's core clock share is counted from its clock pin, leaving out
the model driver of its own constraints (section 3.2): 151.8 to 180.2 ps
at SS against the plan's 200 ps, so `bas_lane_clocks` is closed. The
top's core clock tree gets a routed trim with LVT delay buffers before
the ECO (section 3.5). `make signoff SIGNOFF_ARGS=--record` at commit
edf9c88, in a clean clone with an empty build folder, rebuilt the
partition identical to run lane-r4 apart from the views' slew entries;
its sign-off failed only `rebuilt` until those views were committed, and
at commit 8d350b5 the partition's sign-off and its clock report pass.
The top of that build (run top-r7) stopped in the trim's detailed route
with DRT-1231, a flop pin without an access point, so the trim was taken
out of the flow again and **the top is not signed off at the current
commit**: `views/bas_top/` and the top's row of `runs/signoff.csv` are
still release 1.1's, and `make signoff` at this commit builds a top that
sign-off has not yet read. Release 1.1 stays the signed-off state, built
from its own commits as described above.

**Release 1.0** (commit c8c16cb, runs lane-r3 and top-r5) was signed off
at both levels, with `signoff run --release` passing at both. It is built
again from a clean checkout of commit c8c16cb with `make signoff`; in a
clone beside the lock with an empty build folder that took 2 h 39 min on
15 cores.

## Targets and results

The table compares the specification's targets with the measured figures
of both releases. Release 1.1's figures come from runs lane-r4 and top-r6
(commit 8de6896), release 1.0's from runs lane-r3 and top-r5 (commit
5cb3f39), as listed in the run table.

| Target | Limit | Release 1.0 | Release 1.1 | State (1.1) |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | partition +18.0 ps; top +28.5 ps | partition +15.1 ps; top +29.2 ps | met |
| Hold at SS, TT and FF | 0 ps | partition +7.4 ps; top +4.5 ps (FF) | partition +10.3 ps; top +6.2 ps (FF), +16.3 ps (TT), +21.4 ps (SS) | met |
| Data slew, clock slew at TT, port registers from the mean arrival | 320 ps, 60 ps, 50 ps | met at both levels | met at both levels | met |
| Core clock insertion, every sink | 590 ps | 507.9 ps at SS, partitions flat | 502.9 ps at SS, partitions flat | met |
| Core clock skew, every sink | 100 ps | 76.9 ps SS, 73.1 ps TT, 75.9 ps FF, partitions flat | 78.3 ps SS, 72.4 ps TT, 68.1 ps FF, partitions flat (`runs/top-r6-clocks.txt`) | met |
| Top's own core clock sinks (plan) | 40 ps | 54.0 ps SS, 53.9 ps TT, 66.0 ps FF (clock ECO with RVT and SLVT clock cells) | 63.8 ps SS, 53.9 ps TT, 51.9 ps FF (LVT only) | open, pending `bas_top_clocks` |
| Partition core clock pins (plan) | 350 ps, 20 ps apart | 331.5 to 347.4 ps, 15.9 ps apart | 312.8 to 334.9 ps, 22.1 ps apart at SS (18.5 TT, 16.7 FF) | open, pending `bas_top_clocks` |
| Partition core clock share (plan) | 200 ps | 179.0 to 199.4 ps at SS | 180.2 ps at SS from the partition pin (207.9 ps with the model driver of the partition's constraints; run lane-r4 and its rebuild at commit edf9c88) | met at commit 8d350b5 |
| Lane clock insertion, skew | 350 ps, 80 ps | 242.2 ps, 35.0 ps at SS | 227.2 ps, 20.8 ps at SS | met |
| rx\_ capture insertion | 280 ps | 216.0 ps at SS | 216.7 ps at SS | met |
| Gray pointer bus delay, spread | 800 ps, 250 ps | 94.9 ps, 9.9 ps at SS | 96.3 ps, 7.6 ps at SS | met |
| Lane-to-lane skew absorbed | 250 ns | 250 ns both ways | unchanged (bench held) | met |
| Crossbar cycles per frame | 256 | 256 (`FIGURE frame_cycles`) | 256 | met |
| Partition utilization | 52% ± 2 | 52.1% | 52.0% | met |
| Outline | 5,300 to 5,650 µm² partition; 115,000 to 122,500 µm² top | 5,454 µm²; 118,625 µm² | unchanged | met |
| SLVT share | 28% of cells | partition 1.0%, top 1.1% | partition 0.8%, top 0.1% | met |
| Static IR drop | 0.5% partition, 1.5% top | 0.42% / 0.40%; 1.08% / 1.37% | 0.16% / 0.15%; 0.72% / 0.63% | met |
| Power at TT, workload (aim of release 1.1) | partition 10.0 mW, tile 135 mW | 16.86 mW; 193.0 mW | 7.40 mW; 103.3 mW (expected 7.43 and 103.7 mW) | met |
| Top cell area (aim of release 1.1) | below 4,151.2 µm² | 4,151.2 µm² | 3,958.8 µm² | met |
| Top hold cells (aim of release 1.1) | at most 3,351 | 6,703 | 4,247 | open, missed |
| Clock cells of the top outside LVT | none (specification) | 141 of 696 | 0 of 948 | met |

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

Open, in `signoff/pending`:

- `bas_top_clocks`: the plan's 40 ps over the top's own core clock sinks
  (63.8 ps at SS, 53.9 ps at TT, 51.9 ps at FF in run top-r6) and 20 ps
  between the partition pins (22.1 ps at SS). The subtree balance brought
  the top's sinks from 120.8 ps to 27.6 ps apart on the placement wire
  model, but the routed ungated tree came out 29.8 ps earlier on average
  against that model while the gated trees came out 19.1 ps earlier to
  4.4 ps later. Clock nets held to M4 and M5 to match the model put the
  frame-bank write tree 75 ps late at global route (run top-r6a) and were
  dropped. The global-route estimate tracks the routed tree within 3.8 ps
  per subtree, so a second balance on it is the next attempt; it was not
  made in this release. Release 1.0 reached 54.0 ps at SS only with RVT
  and SLVT clock cells, which release 1.1 does not use.
- `flat_timing`: the project's flat timing reads core_clk setup -52.2 ps
  at SS in func mode at the first flop of a partition's core-domain scan
  chain (`u_lane7/u_eb/rd_data_q[24]/SI`, from `scan_in[15]`), through
  272 ps of top buffering and the partition's own hold cell on its
  `scan_in[1]` input (HB4xp67, 428.6 ps). In func mode `scan_en` holds
  every SI input unused, shift mode passes with 7,313.6 ps, and release
  1.0's flat check passed (+11.3 ps). The top's sign-off did not show
  the path because the partition's timing view has scalar setup and hold
  arcs and had no slew limit: the top delivered 511 ps of slew at SS to
  that pin over a long wire, and the hold cell took 259 ps where the
  partition's sign-off, at 41 ps of slew, read 111 ps. The views now
  carry an 80 ps limit on every input; the top built on them had not
  reached flat timing when this README was written.
- `bas_top_clocks`, continued: the top built at commit 8d350b5 on the
  limited views came out of detailed routing with its own sinks 463.0 to
  549.3 ps at SS (86.3 ps apart) and the partition pins 371.6 to
  391.9 ps (20.3 ps apart), about 40 ps later than run top-r6 already at
  the tree (subtree balance 0: 367.0 to 499.4 ps against 337.8 to
  458.6 ps). Why the tree came out later was not examined; one candidate
  is the new limit on the partitions' clock pins, which the tile
  specification's reason (the first data cell) does not need. The
  routed trim planned 245 trims with 487 delay buffers, and its detailed
  route stopped with DRT-1231 (run record top-r7); it is the third
  attempt at this row and gave no routed figure.

Aims of release 1.1 that were missed without a pending row, since no
check measures them: the top's hold cells (4,247 against at most 3,351;
the scan chains took 4,601 of release 1.0's 6,703, all within 17 ps of the
hold limit at FF), and `make signoff` ending with status 0 (the two clock
reports, the routed partition report and flat timing fail). The one
`make signoff` from an empty build folder
failed `rebuilt` as it had to, because views are committed from the build
that makes them.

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
gates make a same-address read and write in one cycle depend on the
corner; this happens only after the buffer has overflowed and the frame
is dropped, and no test drives it (design review PG-4). The flow leaves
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
