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

The design is **not signed off**. The partition's sign-off ends OPEN (run
lane-r2): every check passes but the rtl compare, which stands on a tool row
because the check fails registers that synthesis merged or recoded, and an
own check compares those modules with the RTL in its stead. The top's last
full sign-off (run top-r1) failed hold at FF, clock slew at TT, IR drop and
levels; the fixes for the first three are in the flow, and the top is being
rebuilt on the lane-r2 views from a clean clone (run top-r2). Every open
item stands in `signoff/pending` with its figure, and the Status section
lists them. The RTL is frozen (see the specification, section 4.6), and two
timing changes to the deskew buffer since then name their reason.

<img src="runs/top-r1.png" alt="bas_top final GDS: eight partitions in a row along the south edge, six SRAMs along the north edge" width="600">

*bas_top final GDS with the eight partitions merged (run top-r1).*

## Targets and results

The table compares the specification's targets with the latest measured
figure and names the run that measured it, as listed in the run table. The
partition's figures come from run lane-r2, built in a clean clone at commit
0336647 and signed off at commit 938c40f. The top's figures come from run
top-r1 (databases of commit a5fbf59 with the ECO of commit 08b325f, sign-off
at commit bff1b26), which was built on the views of run lane-r1.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | partition +10.0 ps; top +40.6 ps at sign-off, +19.6 ps in flat timing | lane-r2, top-r1 | partition met; top met |
| Hold at FF | 0 ps | partition +10.5 ps; top -3.7 ps at four Benes endpoints | lane-r2, top-r1 | top open, pending |
| Core clock insertion, every sink | 590 ps | 471.6 ps at SS | top-r1 | met |
| Core clock skew, every sink | 100 ps | 93.7 ps at SS; top's own sinks 93.7 ps against the plan's 40 ps | top-r1 | met; plan's split open, pending `bas_top_clocks` |
| Clock slew at TT | 60 ps | partition met; top 132.9 ps on 133 pins | lane-r2, top-r1 | top open |
| Partition core clock pins | 350 ps, 20 ps skew | 294.5 to 305.1 ps | top-r1 | met |
| Lane clock insertion, skew | 350 ps, 80 ps | 229.5 ps, 24.6 ps at SS | lane-r2 | met |
| rx\_ capture insertion | 280 ps | 213.9 ps at SS | lane-r2 | met |
| Gray pointer bus delay, spread | 800 ps, 250 ps | 153.5 ps, 63.7 ps at SS | lane-r2 | met |
| Lane-to-lane skew absorbed | 250 ns | 250 ns both ways, all frames delivered | bench `test=skew` | met (RTL and both netlists) |
| Merge to frame-bank write | 9 cycles | 8 cycles by design | RTL | met |
| Crossbar cycles per frame | 256 | 256 (`FIGURE frame_cycles`) | bench `test=throughput` | met |
| Partition utilization | 52% | 52.0% sized, 60.1% routed | lane-r2 | open, pending `bas_lane_utilization` |
| Partition core clock share | 200 ps (plan) | 205.7 ps at SS | lane-r2 | open, pending `bas_lane_core_clock` |
| SLVT share | 28% of cells | partition 0.8%, top 0.5% | lane-r2, top-r1 | met |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.40%; top 3.69% | lane-r2, top-r1 | partition met; top open |
| Line and branch coverage | 90% | partition 97.3% and 97.7%, top 98.7% and 98.9% | CI | met |
| Cells | 20,000 a partition, 16,000 top | 12,226 and 20,418 after synthesis | lane-r2, top-p1 | planned size corrected in the specification |

## Status

Closed: the full-size RTL of both levels (frozen), the reference model, the
self-checking testbench (twelve runs, passing on the RTL and on the
synthesized and final netlists of both levels), coverage and mutants at
both levels in CI, the constraints of both levels in both modes, the flow
of both levels to GDS with a Vt-swap ECO, the partition's abstract and
timing views (one corner a session), the partition's sign-off but for its
tool row, and the project's own checks listed in the Ravellin-BAS project
checks, each seen to fail once on a bad input.

Open, each in `signoff/pending`:

- The partition's rtl item, on the tool row `bas_lane:rtl:registers`.
  Synthesis merged a binary count bit of the elastic buffer into the Gray
  bit equal to it, and recoded the AM lock state one-hot; after the scan
  swap, signoff's rtl check reports the registers behind them as different
  (1,468) or unmatched (198), with no counterexample, while its equiv and
  gatesim pass. The own check `make rtl-cosim-lane` (tests/rtl_cosim)
  stands in: it runs the RTL and the final netlist of both modules in lock
  step and compares every output (800,000 compares, 0 mismatches on run
  lane-r1's netlist).
- Top, from run top-r1 and fixed in the flow for run top-r2: hold at FF
  (-3.7 ps on four Benes endpoints; hold is now repaired to 30 ps before
  routing), clock slew at TT (132.9 ps against 60 ps; leaf clusters are now
  16 sinks within 30 µm), and IR drop (3.69% against 1.5%; M8 and M9 now
  carry 1.8 µm pairs every 6.25 µm and M7 pairs every 2.7 µm over the
  partitions, which read 0.99% on the top-r1 database).
- The top's levels check, which needs a partition run that passes whole.
- The project's own targets: partition utilization 60.1% against 52%, the
  partition's core clock 205.7 ps against the plan's 200 ps share, and the
  top's own sinks' skew 93.7 ps against the plan's 40 ps.

The four-state simulation of a netlist shows `scan_out` unknown in
functional mode after reset, since chains end on flops without reset;
`scan_out` is not a control output, and the check leaves it out.

`make signoff` runs from a clean checkout: the partition of run lane-r2
was built by its first stage in a fresh clone with an empty build folder,
and the same command is building and signing off the top there.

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
the placed partition and on the top's netlist. It took 28 minutes on 15
cores beside other runs (commit ef1d198). `make signoff` rebuilds both
levels to GDS, runs the sign-off command at each level (the partition's
beside the top's build) and then the project's own checks; it takes about
four hours. `make signoff SIGNOFF_ARGS=--record` also renews each level's
row of `runs/signoff.csv`, as after a change that moves the figures.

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
