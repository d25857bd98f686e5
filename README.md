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
own check compares those modules with the RTL in its stead. The top, built
on the lane-r2 partition (run top-r2), now meets setup, hold and IR drop,
and its sign-off fails on 9 data pins and 4 clock pins of the transmit port
over their slew limits, and on levels, which needs a partition run that
passes whole. Every open item stands in `signoff/pending` with its figure,
and the Status section lists them. The RTL is frozen (see the
specification, section 4.6), and two timing changes to the deskew buffer
since then name their reason.

<img src="runs/top-r2.png" alt="bas_top final GDS: eight partitions in a row along the south edge, six SRAMs along the north edge" width="600">

*bas_top final GDS with the eight partitions merged and the M8 and M9 mesh
hidden (run top-r2).*

## Targets and results

The table compares the specification's targets with the latest measured
figure and names the run that measured it, as listed in the run table.
Both levels were built from synthesis in one fresh clone with an empty
build folder: the partition (run lane-r2) at commit 0336647, signed off at
commit 938c40f, and the top (run top-r2) by `make signoff` at commit
938c40f, with its ECO and sign-off at commit 2884a59.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | partition +10.0 ps; top +14.8 ps | lane-r2, top-r2 | met |
| Hold at SS and FF | 0 ps | partition +10.5 ps; top +13.0 ps | lane-r2, top-r2 | met |
| Data slew | 320 ps | top 322.5 ps on 9 pins of the `tx_ready` net at FF | top-r2 | open, pending |
| Clock slew at TT | 60 ps | partition met; top 140.4 ps on 4 of 4,727 pins | lane-r2, top-r2 | open, pending |
| Core clock insertion, every sink | 590 ps | 487.0 ps at SS | top-r2 | met |
| Core clock skew, every sink | 100 ps | 79.5 ps at SS; top's own sinks 75.2 ps and partition pins 42.9 ps against the plan's 40 ps and 20 ps | top-r2 | met; plan's split open, pending `bas_top_clocks` |
| Partition core clock pins | 350 ps | 278.5 to 321.4 ps | top-r2 | met |
| Lane clock insertion, skew | 350 ps, 80 ps | 229.5 ps, 24.6 ps at SS | lane-r2 | met |
| rx\_ capture insertion | 280 ps | 213.9 ps at SS | lane-r2 | met |
| Gray pointer bus delay, spread | 800 ps, 250 ps | 153.5 ps, 63.7 ps at SS | lane-r2 | met |
| Lane-to-lane skew absorbed | 250 ns | 250 ns both ways, all frames delivered | bench `test=skew` | met (RTL and both netlists) |
| Merge to frame-bank write | 9 cycles | 8 cycles by design | RTL | met |
| Crossbar cycles per frame | 256 | 256 (`FIGURE frame_cycles`) | bench `test=throughput` | met |
| Partition utilization | 52% | 52.0% sized, 60.1% routed | lane-r2 | open, pending `bas_lane_utilization` |
| Partition core clock share | 200 ps (plan) | 205.7 ps at SS | lane-r2 | open, pending `bas_lane_core_clock` |
| SLVT share | 28% of cells | partition 0.8%, top 0.3% | lane-r2, top-r2 | met |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.40%; top 0.95% VDD, 1.01% VSS | lane-r2, top-r2 | met |
| Power at SS, workload | none | partition 16.9 mW; top 192.9 mW | lane-r2, top-r2 | |
| Line and branch coverage | 90% | partition 97.3% and 97.7%, top 98.7% and 98.9% | CI | met |
| Cells | 20,000 a partition, 16,000 top | 12,226 and 20,418 after synthesis | lane-r2, top-p1 | planned size corrected in the specification |

## Status

Closed: the full-size RTL of both levels (frozen), the reference model, the
self-checking testbench (twelve runs, passing on the RTL and on the
synthesized and final netlists of both levels), coverage and mutants at
both levels in CI, the constraints of both levels in both modes, the flow
of both levels to GDS with a Vt-swap ECO, the partition's abstract and
timing views (one corner a session), timing and IR drop at both levels,
and the project's own checks listed in the Ravellin-BAS project checks,
each seen to fail once on a bad input.

Open, each in `signoff/pending`:

- The partition's rtl item, on the tool row `bas_lane:rtl:registers`.
  Synthesis merged a binary count bit of the elastic buffer into the Gray
  bit equal to it, and recoded the AM lock state one-hot; after the scan
  swap, signoff's rtl check reports the registers behind them as different
  (1,468) or unmatched (198), with no counterexample, while its equiv and
  gatesim pass. The own check `make rtl-cosim-lane` (tests/rtl_cosim)
  stands in: it runs the RTL and the final netlist of both modules in lock
  step and compares every output (800,000 compares, 0 mismatches on the
  final netlists of runs lane-r1 and lane-r2).
- Top data slew at FF, 322.5 ps against 320 ps on 9 pins, all on the net
  of `tx_ready`'s BUFx24 with 81 loads, which needs a buffer tree before
  routing.
- Top clock slew at TT, 140.4 ps against 60 ps on 4 clock pins, all on one
  leaf of the `tx_data` registers whose sinks span 91 µm: the tree builder
  did not hold the 30 µm cluster diameter asked for.
- The top's levels check, which needs a partition run that passes whole.
- The project's own targets: partition utilization 60.1% against 52%, the
  partition's core clock 205.7 ps against the plan's 200 ps share, and the
  top's clock split (own sinks 75.2 ps against 40 ps, partition pins 42.9 ps
  against 20 ps).

Weaknesses that no check fails: the mutation runs pass but leave survivors
(at the top run's last count three in the all-outputs set and three in the
control set, in the deskew buffer, descrambler, Gray base, AM lock CRC
load, a synchronizer constant and the frame bank's fill count), which have
no better test yet. The four-state simulation of a netlist shows `scan_out`
unknown in functional mode after reset, since chains end on flops without
reset; `scan_out` is not a control output, and the check leaves it out.

`make signoff` was run from a fresh clone with an empty build folder. It
built both levels and signed off the partition, and then stopped at the
top's ECO, whose Vt-swap repair crashed; after the ECO fix, the top's
stages from the ECO on and its sign-off ran by
`make -f flow/bas_top.mk top-signoff` in the same clone. The project's own
checks of the top ran on its final database from the working checkout.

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
