# Oilfish-SCE

Oilfish-SCE is one BabyBear sumcheck engine of a zkVM prover accelerator. It
runs a host-scheduled program of decoded bundles on three Montgomery
multiply-add units and two add/subtract units around a 15-read, 9-write
register file, gathers lookup values from subtable SRAMs, and folds bound-table
tiles streamed in on AXI4-Stream into folded tiles streamed out, with AHB-Lite
for control. It is hardened flat on ASAP7 at a 1.125 GHz core clock with nine
SRAM macros.

![Placed layout](runs/place_3.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with its
floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst), and the design
review is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

The design is not signed off. The RTL, its testbench and the flow through
timing-driven placement are complete, and the placed design meets the
placement-stage timing target. Clock tree, routing, GDS, the hand-off views
and a whole signoff run are open, so no figure below is from a routed layout.
A clock-tree trial (runs/cts_1.rst) missed setup by 26 ps and hold by 8 ps and
found the scan enable without a buffer tree. Every open check is listed in
signoff/pending. Figures come from
commit `46ee00a` and the runs named in the table.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, WNS >= 0 at sign-off | WNS +3.3 ps at placement (ideal clocks, placement parasitics, 5% derates, 27 ps uncertainty) | place_3 |
| Fold of 4,096 extension entries | at most 13,000 cycles | 11,810 cycles | bench `test=workload` |
| Result latencies | MAC 8, add/sub 4, LOAD and GATHER 5 | exact, checked at the latency and one cycle before | bench `test=collide` |
| Cells | about 50,000 | 53,067 placed (56,948 after synthesis, of which 9,544 synthesis buffers are removed before placement) | place_3 |
| Register-file entries | 20 to 32 | 20 | synth_1 |
| Register-file bounding box | at most 30% of the core | 27.0%, worst read slack +226 ps at placement | place_2 |
| SLVT share | at most 35% of cells | 16.8% | place_3 |
| Outline | 1.5:1, 48% starting utilization | die 187.92 x 125.28 um, core 185.76 x 123.12 um, 48.0% at the floorplan | place_2 |
| Keep-out | 25 x 25 um north-east, all layers | empty, blocked on M1 to M9 | place_2 |
| Scan | full scan, core and fab never in one chain | 8 chains (92, 6 x 831, 827 flops), shift simulation passes on every chain | place_2 |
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
| `make synth`, `make floorplan`, `make place` | the flow through synthesis, floorplan, power grid and scan, and placement |
| `make ci-flow` | synthesis through global placement, the floorplan and scan check, and `signoff run --early` |
| `make check-floorplan` | the floorplan and scan check on a placed database |
| `make signoff-own` | the project's own checks: floorplan and scan, SLVT share and clock skew, register-file report, scan shift simulation, four-state check |

The test command for CI is `make test`, followed by `make ci-flow`
(`.ci/run`). Build output goes to `build/`, which is not part of the
repository.

## Known weaknesses

- Mutant 104 of signoff's draw (bit 2 of the sequencer's drain count) survives.
  It changes only how long a program that issues no bundle runs (4 cycles
  against 8), which no port shows at the granularity of AHB accesses.
- `s_axis_tready` and `m_axis_tvalid` are their flops ANDed with the
  synchronised core reset, so each leaves a gate rather than a flop. This is
  the worst path at placement.
- `scan_en` reaches 5,943 scan-enable pins without a buffer tree, because
  repair leaves a net under case analysis alone (runs/cts_1.rst).
- The Makefile redoes a stage when its inputs' dates change, so a fresh
  checkout rebuilds every stage.
