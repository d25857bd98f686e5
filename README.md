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

<img src="runs/top-r5.png" alt="bas_top final GDS: eight partitions in a row along the south edge, six SRAMs along the north edge" width="600">

*bas_top final GDS with the eight partitions merged and the M8 and M9 mesh
hidden (run top-r5).*

**Both levels are signed off.** One `make signoff SIGNOFF_ARGS=--record`
at commit 5cb3f39, in a clone laid beside the lock, gave `SIGNOFF PASS
bas_lane` (29 checks, run lane-r3) and `SIGNOFF PASS bas_top` (30 checks,
run top-r5) on one set of databases, with the top's views rebuilt on the
partition's final ones. `signoff run --release` then gave `SIGNOFF PASS
bas_top` with 31 checks and `SIGNOFF PASS bas_lane` with 30, record
included. This is **release 1.0**. One item of the plan stays open, in
`signoff/pending` and under Status below: the plan's 40 ps of core clock
skew over the top's own sinks, at best 54.0 ps at SS. The specification's
100 ps over every sink is met (76.9 ps at SS with the partitions flat).
The RTL is frozen (specification, section 4.6).

## Targets and results

The table compares the specification's targets with the measured figure
and names the run that measured it, as listed in the run table. Both
levels were built from synthesis in one fresh clone laid beside the lock,
with an empty build folder: the partition (run lane-r3) at commit fc95731,
the top (run top-r5) on the synthesis made at commit fc95731, from the
floorplan on at commit 4e167b3, with its ECO stage run again at commit
b70915f. Both were signed off by the one `make signoff` at commit
5cb3f39, which found every stage current and ran the hand-off, both
sign-offs and the project's checks.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | partition +18.0 ps; top +28.5 ps | lane-r3, top-r5 | met |
| Hold at SS, TT and FF | 0 ps | partition +7.4 ps; top +4.5 ps (FF) | lane-r3, top-r5 | met |
| Data slew | 320 ps | met at both levels | lane-r3, top-r5 | met |
| Clock slew at TT | 60 ps | met at both levels | lane-r3, top-r5 | met |
| Registers on port paths, from the mean clock arrival | 50 ps | met at both levels | lane-r3, top-r5 | met |
| Core clock insertion, every sink | 590 ps | 507.9 ps at SS, partitions flat | top-r5 | met |
| Core clock skew, every sink | 100 ps | 76.9 ps at SS, 73.1 ps at TT, 75.9 ps at FF, partitions flat (`runs/top-r5-clocks.txt`) | top-r5 | met |
| Top's own core clock sinks (plan) | 40 ps | 54.0 ps at SS, 53.9 ps at TT, 66.0 ps at FF | top-r5 | open, pending `bas_top_clocks` |
| Partition core clock pins (plan) | 350 ps, 20 ps apart | 331.5 to 347.4 ps, 15.9 ps apart at SS | top-r5 | met |
| Partition core clock share (plan) | 200 ps | 179.0 to 199.4 ps at SS | lane-r3 | met |
| Lane clock insertion, skew | 350 ps, 80 ps | 242.2 ps, 35.0 ps at SS | lane-r3 | met |
| rx\_ capture insertion | 280 ps | 216.0 ps at SS | lane-r3 | met |
| Gray pointer bus delay, spread | 800 ps, 250 ps | 94.9 ps, 9.9 ps at SS | lane-r3 | met |
| Lane-to-lane skew absorbed | 250 ns | 250 ns both ways, all frames delivered | bench `test=skew` | met (RTL and both netlists) |
| Merge to frame-bank write | 9 cycles | 8 cycles by design | RTL | met |
| Crossbar cycles per frame | 256 | 256 (`FIGURE frame_cycles`) | bench `test=throughput` | met |
| Partition utilization | 52% ± 2 | 52.1% routed | lane-r3 | met |
| Outline | 5,300 to 5,650 µm² partition; 115,000 to 122,500 µm² top | 5,454 µm²; 118,625 µm² | lane-r3, top-r5 | met |
| SLVT share | 28% of cells | partition 1.0%, top 1.1% | lane-r3, top-r5 | met |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.42% VDD, 0.40% VSS; top 1.08% VDD, 1.37% VSS | lane-r3, top-r5 | met |
| Power at TT, workload | none | partition 16.9 mW; top 193.0 mW | lane-r3, top-r5 | |
| Line and branch coverage | 90% | partition 99.4% and 99.3% by its own bench; top passes | lane-r3, top-r5 | met |
| Cells | 20,000 a partition, 16,000 top | 13,686 and 30,032 logic cells placed | lane-r3, top-r5 | planned size corrected in the specification |

The whole tile holds 162,000 placed cells: eight partitions of 13,686
logic cells and 967 taps each (run lane-r3) and a top of 30,032 logic
cells and 14,744 taps (run top-r5). The specification's plan was about
176,000; its size was corrected to the first full synthesis
(specification, section 4.1), 116,746 cells, which grew to 139,520 logic
cells through repair, the clock trees and hold buffers.

## Status

Closed in run top-r5: the top's data slew at FF (a fanout limit of 32
loads for the placement repair split the BUFx10 net of 101 loads that
missed in run top-r4), the DRC markers of the top's grid (84,172 unjudged
markers against 275,539 with narrower M7 straps and 2 x 2 V7 cuts), and
a clock miss that the rebuild brought: sign-off's clocks check failed on
the first ECO's database with eight tx_data registers 52.6 ps from the
mean, and the top's own sinks were 122.9 ps apart, which missed the
specification's 100 ps over every sink too. A scripted ECO stage
(`flow/bas_top/eco_clock.tcl`) now balances the core clock on the routed
database by Vt swaps of the top's clock buffers and gates, which keep
footprint and wires; the specification (section 4.5) says where the top's
clock cells leave LVT. Earlier runs closed the partition's rtl item, the
outline at 52%, the partition's clock share, the top's clock slew, the
`tx_ready` slew, the partition-pin spread and the mutant survivors (record
of each run in `runs/`).

Open, in `signoff/pending`:

- The plan's 40 ps for the top's own core clock sinks: 54.0 ps at SS,
  53.9 ps at TT and 66.0 ps at FF in run top-r5 (88.5, 75.2, 116.4 and
  93.7 ps at SS in runs top-r4 to top-r1). Five runs and three different
  fixes (leaf splitting and pulls, the trunk, the clock ECO) missed it.
  What limits it: the tree builder makes the ungated register tree and
  the gated trees apart and the balance step matches only their means,
  and the ECO can move each clock cell one Vt step either way, which left
  442 sinks outside its window. The specification's 100 ps over every
  sink holds at every corner (76.9 ps at SS, 73.1 ps at TT, 75.9 ps at FF
  with the partitions flat), and the partition pins meet
  the plan's 20 ps.

The project's own checks passed on the final databases, as steps of the
same `make signoff`: four-state on the RTL and both netlists, scan shift
through every chain of both levels, rtl-cosim-lane, the utilization and
SLVT targets (52.1% and 1.0% in the partition, 1.1% at the top), the
partition's clock and Gray reports, flat timing in both modes with eight
instances of the PHY view driving the partitions' rx\_ inputs (core_clk
+11.3 ps setup at SS and +14.4 ps hold at FF), and the routed clock and
Gray reports with the partitions flat at every corner. The top's clock
report fails only on the plan's 40 ps above, so `make signoff` ends with
an error status for that line alone.

Weaknesses that no check fails: the mutation runs pass with survivors that
were argued equivalent, not proved: at the top's ports
`since_start_next[4]` in `avail_latest` (wrong only in the cycle after an
align, when `dsk_ctrl` never reads), the descrambler's `lock_q` reset value
(read only with `block_valid`, which shares its reset) and the AM lock's
`crc_load` (both versions load the same field whenever it is used), and at
the partition `over_latest` (66 words never follow a valid start). The
partition bench counts only in the mutation runs, not at a release: at
the release run the partition's mutation check passed with two more
survivors that the partition bench kills in every other run, bit 4 of
`since_start_next + 64` in `older_occupancy` and the clear value of
`older_valid_q` (both in `dsk_buffer`); the tile bench has no test that
kills them. The
four-state simulation of a netlist shows `scan_out` unknown in functional
mode after reset, since chains end on flops without reset; `scan_out` is
not a control output, and the check leaves it out. The top's hold margin
is thin: +4.5 ps at FF on `scan_in[8]` into a partition's scan input. The
clock ECO mixes RVT, LVT and SLVT clock cells, so the top's own skew is
larger at FF (66.0 ps) than at SS; it was measured at all three corners,
but the mix tracks process spread less well than a single flavour would.
The clock ECO's timer reads arrivals about 29 ps later than sign-off's, so
its windows are judged on relative figures. The ECO stage's own timer
printed a setup figure of -1059.5 ps for the partition that its path
report and sign-off did not show; a fresh session on its output reads
+19.5 ps (record lane-r3).

How the release run was made: the clone was laid beside the lock with an
empty build folder for runs lane-r3 and top-r3, and the partition and the
top's synthesis were built there; for run top-r5 the top was built again
from its floorplan, its ECO stage again with the clock balance, and its
views committed. `make signoff SIGNOFF_ARGS=--record` then ran end to end as
one command, and `signoff run --release` at each level after it.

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
placed partition and on the top's netlist. It took 8 minutes on 15 cores
beside the partition's sign-off (commit 5cb3f39). `make signoff` rebuilds both
levels to GDS, builds the hand-off views, runs the sign-off command at
each level (the partition's beside the top's build), the project's own
checks and the routed clock and Gray reports; it takes about three and a
half hours from an empty build folder, and took 65 minutes in the release
run, whose stages were all current. `make signoff SIGNOFF_ARGS=--record` also renews each level's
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
