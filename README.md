# Oilfish-SCE

Oilfish-SCE is one BabyBear sumcheck engine of a zkVM prover accelerator. It
runs a host-scheduled program of decoded bundles on three Montgomery
multiply-add units and two add/subtract units around a 15-read, 9-write
register file, gathers lookup values from subtable SRAMs, and folds bound-table
tiles streamed in on AXI4-Stream into folded tiles streamed out, with AHB-Lite
for control. It is hardened flat on ASAP7 at a 1.125 GHz core clock with nine
SRAM macros.

![Placed layout](runs/route_1_place.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with its
floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst), and the design
review is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

The design is not signed off. The flow runs from synthesis through clock
trees and global routing without overflow, and a first detailed route is in
progress. GDS, the hand-off views and a whole signoff run are still open, so
no figure below comes from a routed and extracted layout. Every open check is
listed in signoff/pending. Figures come from commit `6801f9c` (the flow
stages) and the runs named in the table (runs/route_1.rst).

The RTL is frozen at commit `65e5ef2`, and the outline with it: die
187.92 x 125.28 um, core 185.76 x 123.12 um (doc/plan.rst, Freeze).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, WNS >= 0 at sign-off | WNS -60.7 ps at global route (global-route parasitics, 5% derates, 27 ps uncertainty); +2.4 ps after the clock tree | route_1 |
| Hold at FF | WNS >= 0 at sign-off | +9.7 ps at global route (10 ps repair margin) | route_1 |
| Fold of 4,096 extension entries | at most 13,000 cycles | 11,810 cycles | bench `test=workload` |
| Result latencies | MAC 8, add/sub 4, LOAD and GATHER 5 | exact, checked at the latency and one cycle before | bench `test=collide` |
| Cells | about 50,000 | 55,690 at global route (53,143 placed) | route_1 |
| Register-file entries | 20 to 32 | 20 | synth_1 |
| Register-file bounding box | at most 30% of the core | 27.2%, worst read slack +146.5 ps at global route | route_1 (`make signoff-own`) |
| SLVT share | at most 35% of cells | 16.4% | route_1 (`make signoff-own`) |
| Outline | 1.5:1, 48% starting utilization | die 187.92 x 125.28 um, core 185.76 x 123.12 um, 48.0% at the floorplan, 51.5% at global route | route_1 (`make signoff-own`) |
| Keep-out | 25 x 25 um north-east, all layers | empty, blocked on M1 to M9 | route_1 (`make signoff-own`) |
| Scan | full scan, core and fab never in one chain | 8 chains (92, 831, 831, 831, 832, 830, 831, 827 flops) | route_1 (`make signoff-own`) |
| Clock-pin slew | 60 ps at the typical corner | 59.5 ps at SS after the tree; 33 pins over 60 ps at SS with global-route parasitics (worst 117 ps) | route_1 |
| Clock insertion delay | none given | core_clk 285 to 422 ps at SS (mean 329), fab_clk 92 to 97 ps | route_1 (`make signoff-own`) |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, sign-off | SIGNOFF PASS | not run | |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with its
built-in `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 and GNU make.

## Use

| Command | What it does |
|---|---|
| `make test` | the reference model's tests, the four-state check in Icarus, and signoff's lock, design, bench, coverage and mutants checks; ends with a count line |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow through synthesis, floorplan, power grid and scan, placement, clock trees, global and detailed routing with the routed ECO, and fill with the GDS |
| `make views` | the hand-off views: LEF, Liberty at SS and FF (each in a session of its own), netlist, SPEF, SDC and GDS |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run` whole and `make signoff-own`; fails if either fails |
| `make ci-flow` | synthesis through global placement, the floorplan and scan check, and `signoff run --early` |
| `make check-floorplan` | the floorplan and scan check on a placed database |
| `make signoff-own` | the project's own checks: floorplan, keep-out, pins and scan, SLVT share and clock insertion delay, register-file report, scan shift simulation, four-state check |
| `make selftest-own` | each own check on a broken copy of its input, to see that it fails (runs/own_checks.rst) |

The test command for CI is `make test`, followed by `make ci-flow`
(`.ci/run`). Build output goes to `build/`, which is not part of the
repository. A stage is redone when the content of one of its committed inputs
changes, through sha256 stamps under `build/`.

## Known weaknesses

- Mutant 104 of signoff's draw (bit 2 of the sequencer's drain count) survives.
  It changes only how long a program that issues no bundle runs (4 cycles
  against 8), which no port shows at the granularity of AHB accesses.
- `s_axis_tready` and `m_axis_tvalid` are their flops ANDed with the
  synchronised core reset, so each leaves a gate rather than a flop.
- The placer puts most of mac2 and part of mac1 west of the register-file
  fence, while the plan has them east of it, and the east side stands at 85
  to 93% density. The worst setup paths after routing are in mac2.
- Global placement diverges and reverts to a snapshot at overflow 0.19 to
  0.20 in every variant tried, so the placement is not fully spread.
- The four-state check excludes `ahb_hrdata` and `m_axis_tdata` by design,
  and the scan shift simulation has no delays, so shift-mode hold is left to
  signoff's timing.
