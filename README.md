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

The design is **not signed off**. Both levels are routed, streamed to GDS
and taken through a full `signoff run` in both modes (runs lane-r1 and
top-r1). Each level's sign-off fails on a short list of items, every one of
which stands in `signoff/pending` with its figure; the Status section lists
them. The RTL is frozen (see the specification, section 4.6).

<img src="runs/top-r1.png" alt="bas_top final GDS: eight partitions in a row along the south edge, six SRAMs along the north edge" width="600">

*bas_top final GDS with the eight partitions merged (run top-r1).*

## Targets and results

The table compares the specification's targets with the latest measured
figure and names the run that measured it, as listed in the run table.
The partition's databases come from the flow of commit 4254de8 and its
sign-off run from commit 8f8ce48. The top's databases come from commit
a5fbf59 with the ECO of commit 08b325f, and its sign-off run from commit
bff1b26. The constraint changes between those commits touch shift
mode, which the flow does not time, and move the scan ports' budgets by
under 1 ps (see the run records).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | partition -8.7 ps (`dsk_align_lsb` to `dsk_at_start`); top +40.6 ps at sign-off, +19.6 ps in flat timing | lane-r1, top-r1 | partition open, pending |
| Hold at FF | 0 ps | partition +6.8 ps; top -3.7 ps at four Benes endpoints | lane-r1, top-r1 | top open, pending |
| Core clock insertion, every sink | 590 ps | 471.6 ps at SS | top-r1 | met |
| Core clock skew, every sink | 100 ps | 93.7 ps at SS; top's own sinks 93.7 ps against the plan's 40 ps | top-r1 | met; plan's split open, pending `bas_top_clocks` |
| Partition core clock pins | 350 ps, 20 ps skew | 294.5 to 305.1 ps | top-r1 | met |
| Lane clock insertion, skew | 350 ps, 80 ps | 231.1 ps, 27.4 ps at SS | lane-r1 | met |
| rx\_ capture insertion | 280 ps | 213.8 ps at SS | lane-r1 | met |
| Gray pointer bus delay, spread | 800 ps, 250 ps | 160.9 ps, 71.8 ps at SS | lane-r1 | met |
| Lane-to-lane skew absorbed | 250 ns | 250 ns both ways, all frames delivered | bench `test=skew` | met (RTL and both netlists) |
| Merge to frame-bank write | 9 cycles | 8 cycles by design | RTL | met |
| Crossbar cycles per frame | 256 | 256 (`FIGURE frame_cycles`) | bench `test=throughput` | met |
| Partition utilization | 52% | 52.0% sized, 59.7% routed | lane-r1 | open, pending `bas_lane_utilization` |
| Partition core clock share | 200 ps (plan) | 208 ps at SS | lane-r1 | open, pending `bas_lane_core_clock` |
| SLVT share | 28% of cells | partition 1.6%, top 0.5% | lane-r1, top-r1 | met |
| Static IR drop | 0.5% partition, 1.5% top | partition 1.66%; top 3.69% | lane-r1, top-r1 | open, pending |
| Line and branch coverage | 90% | partition 97.3% and 97.7%, top 98.7% and 98.9% | CI | met |
| Cells | 20,000 a partition, 16,000 top | 12,041 and 20,418 after synthesis | lane-p1, top-p1 | planned size corrected in the specification |

## Status

Closed: the full-size RTL of both levels (frozen), the reference model, the
self-checking testbench (twelve runs, passing on the RTL and on the
synthesized and final netlists of both levels), coverage and mutants at
both levels in CI, the constraints of both levels in both modes, the flow
of both levels to GDS with a Vt-swap ECO, the partition's abstract and
timing views (one corner a session), and the project's own checks listed
in the Ravellin-BAS project checks, each seen to fail once on a bad input.

Open, each in `signoff/pending`:

- Partition setup at SS, -8.7 ps on the `dsk_align_lsb` compare, where
  every cell is already SLVT.
- Top hold at FF, -3.7 ps on four Benes network endpoints, which the
  flow's own timer puts above the ECO's margin (flat timing agrees with
  sign-off).
- Top clock slew at TT, 132.9 ps against 60 ps on 133 clock pins: the
  register tree's leaf clusters are too wide.
- Static IR drop, 1.66% in the partition (limit 0.5%, worst at a regfile)
  and 3.69% at the top (limit 1.5%, worst inside the partitions).
- The partition's rtl check: the elastic buffer's registers differ from the
  RTL in the check, while equivalence with the synthesized netlist and the
  bench on both netlists pass. The cause is not found yet.
- The top's levels check, since the partition has not passed a whole run.
- The project's own targets: partition utilization 59.7% against 52%, the
  partition's core clock 208 ps against the plan's 200 ps share, and the
  top's own sinks' skew 93.7 ps against the plan's 40 ps.

The four-state simulation of a netlist shows `scan_out` unknown in
functional mode after reset, since chains end on flops without reset;
`scan_out` is not a control output, and the check leaves it out.

Not yet done: `make signoff` from a clean checkout in one run. The stages
ran one by one in a build folder kept between runs, each redone when its
inputs' content changed, and the sign-off and project checks were started
by hand; `make signoff` holds the same sequence.

## Building and testing

The project needs the installed tools: OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the
`signoff` command, which is the project's sign-off. No package from a
registry is used.

Test command: `make ci`

`make ci` runs the model's self-test, checks that the committed test cases
are what the generator makes, runs the Gray pointer test and the four-state
reset simulation of the RTL, runs `signoff` with the function checks (lock,
design, bench, coverage, mutants) at both levels, takes the partition through
placement with its constraint, supply, macro and floorplan checks, shifts
through both chains of the placed partition, and runs `signoff --early` on
the placed partition and on the top's netlist. It took 38 minutes on 15
cores beside other runs (commit a5fbf59). `make signoff` rebuilds both
levels to GDS and runs the sign-off command and the project's own checks;
it takes about four hours, and has not yet run from a clean checkout in
one piece.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/` the partition, `top/` the top, `lib/` wrappers, `macro_models/` SRAM models with the LEF pins |
| `tb/` | Self-checking top-level testbench and its pending list |
| `model/` | Python reference model and the test-case generator |
| `tests/` | Committed test cases and the Gray pointer unit test |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS configuration and the project's own hooks by level, shared scripts, floorplan check |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification, interface specification, design review |
| `runs/` | Run table and run records |
