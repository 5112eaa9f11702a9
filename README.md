# Oilfish-SCE

Oilfish-SCE is one BabyBear sumcheck engine of a zkVM prover accelerator. It
runs a host-scheduled program of decoded bundles on three Montgomery
multiply-add units and two add/subtract units around a 15-read, 9-write
register file, gathers lookup values from subtable SRAMs, and folds bound-table
tiles streamed in on AXI4-Stream into folded tiles streamed out, with AHB-Lite
for control. It is hardened flat on ASAP7 at a 1.125 GHz core clock with nine
SRAM macros.

![Routed layout](runs/release_1_3.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with its
floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst), and the design
review is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 1.3 is commit `51f5340` (runs/release_1_3.rst). One `make signoff`
in a fresh clone at `59d6019` with an empty build folder ran the flow from
the RTL to the filled layout, GDS and views in 2 h 9 min. Signoff's whole
run passed every check but `record`, whose figures had moved (setup at SS
+18.7 ps against the recorded +38.5 ps). The clone was then brought to
main's head, whose changes redo only the views, and
`make signoff SIGNOFF_ARGS=--record` on the same build renewed
runs/signoff.csv and passed as a whole. That file was committed as
`51f5340`, and `signoff run signoff/oilfish_sce.toml --release` at that
commit passed: SIGNOFF PASS, 29 checks passed and 5 not applicable (frozen,
antenna, rebuilt, levels, faults). The project's own checks (`make signoff-own`) and the comparison of
the views with flat timing passed on the same layout. Release 1.3 is signed
off, and signoff/pending lists no open item. The commits after `51f5340`
change only documents, run records and the bench (its checks of the AHB
wait states, `a0277b1`); the RTL, constraints and flow are the release's.
No layout or full signoff run was made at the later commits.

## Release 1.3

- **Stream in.** An abort or an error stop drops the tdest 0 beats held in
  the skid buffer ahead of the in-banks, and one taken in the stop's cycle,
  and the discard that follows is decided at the pins. The bench's
  `test=errors` run covers held beats at a stop in five cases and a stop
  against a packet's beats in two sweeps. This is the only RTL change since
  the freeze at `65e5ef2`.
- **Keep-out.** The monitor's 25 x 25 um square is the die's north-east
  corner (x 162.92 to 187.92 um, y 100.28 to 125.28 um). The abstract
  blocks M1 to M7 over the die less the square, has no obstruction above,
  and gives the outline without the square as OVERLAP shapes, so that the
  top can place and connect the monitor there. The views check holds the
  abstract to that.
- **Views.** Each timing model is written with every input at its port
  driver's transition, and the models lie within 1.3 ps of flat timing.

The floorplan, fences and placement settings are those of release 1.2
(runs/place_5.rst to runs/place_7.rst): the three multiply-add units are
fenced against the register file, the register file stands in three strips
of its height with the west read trees at 50% of their cells, the placer
works to a target density of 0.58, and the core reset's synchroniser is
placed at the middle of the south edge. The router reached 0 violations
after 33 iterations, in 48 minutes.

The outline is fixed: die 187.92 x 125.28 um (23,543 um2), core
185.76 x 123.12 um (doc/plan.rst, Freeze).

Figures are from release 1.3: signoff's whole run and `make signoff-own` on
the clean checkout's layout, unless the run column says otherwise.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, setup WNS >= 0 | +18.7 ps at SS, +113.1 ps at TT, +161.4 ps at FF | signoff |
| Hold | WNS >= 0 at every corner | +15.7 ps SS, +14.6 ps TT, +3.3 ps FF | signoff |
| Scan shift at 100 MHz | setup and hold met | setup +590.5 ps at SS, hold +3.3 ps at FF; the scan enable is not timed to the 92 fab_clk scan flops | signoff |
| Fold of 4,096 extension entries | at most 13,000 cycles | 11,810 cycles | signoff bench |
| Result latencies | MAC 8, add/sub 4, LOAD and GATHER 5 | exact, checked at the latency and one cycle before | bench `test=collide` |
| Cells | about 50,000 | 54,720 placed (8,333 um2), 57,018 after synthesis | signoff |
| Register-file entries | 20 to 32 | 20 | synth_1 |
| Register-file region | at most 30% of the core, adjacent to the multiply-add units | 20.5% of the core; mac0 and mac1 against it, mac2 1.3 um away, boxes overlapping it by 2.1%, 2.0% and 0.0%; read slack +174.9 ps at SS, +472.1 ps at FF | `make signoff-own` (runs/regfile_release_1_3.txt) |
| SLVT share | at most 35% of cells | 15.9% | `make signoff-own` |
| Outline | 1.5:1, 48% starting utilization | die 187.92 x 125.28 um, core 185.76 x 123.12 um, 47.9% at the floorplan | `make signoff-own` |
| Keep-out | 25 x 25 um north-east, all layers | the die's corner, empty of cells and wires, blocked on M1 to M9; left free in the abstract | `make signoff-own`, `make views` |
| Scan | full scan, core and fab never in one chain | 8 chains (92, 831, 831, 831, 831, 831, 831, 828 flops), shift simulation passes on all | `make signoff-own` |
| Clock-pin slew | 60 ps at TT | 46.2 ps | signoff |
| Port-register skew | signoff's limit (44.45 ps) | 28.0 ps at SS, on the stream-in register `head_data[126]` | signoff |
| Clock-gate groups | the plan's targets | every group within target: the ungated registers 41.3 ps of skew, the other groups 31.7 ps or less, against 60 ps; core_clk skew 93.5 ps | `make signoff-own` |
| Power | none given | 44.0 mW over the fold workload at TT, 24.1 mW of it in the SRAMs | signoff |
| Static IR drop | 3% per rail | 1.41% (9.90 mV) on VDD, 1.25% on VSS, at the worst bump alignment | signoff |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over at every corner; worst slew 284.2 ps at SS against 320 ps | signoff |
| Routing, DRC, LVS | clean | pass (router: 0 violations after 33 iterations, 511 mm) | signoff |
| Views | models within 8 ps of flat timing; abstract clear of the keep-out | 48 of 48 figures, largest difference 1.3 ps; abstract passes | `make views` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` (29 passed); `make signoff` passes | signoff |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with its
built-in `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 and GNU make.

## Use

| Command | What it does |
|---|---|
| `make test` | the reference model's tests, the four-state check in Icarus, and signoff's lock, design, bench, coverage and mutants checks; ends with a count line |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow through synthesis, floorplan, power grid and scan, placement, clock trees, global and detailed routing, and fill with the GDS |
| `make eco` | the routed ECO between detailed routing and the final stage: extracted parasitics, and SLVT twins of the same footprint for the last slew and setup misses |
| `make views` | the hand-off views (LEF, Liberty at SS and FF with their min libraries, netlists, SPEF, SDC of each mode, GDS), their comparison with flat timing, and the abstract's check against the keep-out; doc/integration.rst says how each is made |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run` whole and `make signoff-own`; fails if either fails |
| `make ci-flow` | synthesis through global placement in `build/ci/` (without the placer's timing-driven weighting), the floorplan and scan check, and `signoff run --early` |
| `make check-floorplan` | the floorplan and scan check on a placed database |
| `make signoff-own` | the project's own checks: floorplan, keep-out, pins and scan, SLVT share and clock insertion delay, register-file report, scan shift simulation, four-state check |
| `make selftest-own` | each own check on a broken copy of its input, to see that it fails (runs/own_checks.rst) |

A release is one `make signoff` in a clean checkout, then
`signoff run signoff/oilfish_sce.toml --release` on the same build folder;
where figures moved, `signoff run signoff/oilfish_sce.toml --record` renews
runs/signoff.csv first, and that file is committed.

The test command for CI is `make test`, followed by `make ci-flow`
(`.ci/run`). Build output goes to `build/`, which is not part of the
repository. A stage is redone when the content of one of its committed inputs
changes, through sha256 stamps under `build/`.

## Known weaknesses

- The start of a program that issues no bundle is anchored to the core cycle
  that sees the START only by the specification. No port shows that cycle, so
  the testbench checks the 8-cycle length and the order of the states, from a
  program that leaves a wait for its tables at a cycle that the bench picks.
- `s_axis_tready` and `m_axis_tvalid` are their flops ANDed with the
  synchronised core reset, so each leaves a gate rather than a flop.
- The flow's global placement runs without routability-driven passes, and its two virtual timing-driven repairs take about 9 minutes
  each, so the stage takes 26 to 31 minutes on 8 threads. CI places
  without that weighting (since `19fabee`), so CI's placement and its
  checks are not those of the flow's own placement. `.ci/run` passed in
  9 min 20 s in a rehearsal on a fresh clone at `7bf2cea` with an empty HOME.
- The registered selects of the west ports and the buffers on their nets
  meet at the west strip's middle. In release 1.2 after placement the 5 um
  squares there still held 84 to 93% of cell area from y 50 to 60 um, and
  one square at the east units' west edge 104% (runs/place_7.rst). In
  release 1.3 the router's last violation, which stood for 11 iterations,
  was there too (x 60.9 um, y 58.0 um).
- The core reset's synchroniser reaches the gates of `s_axis_tready` and
  `m_axis_tvalid` through the reset's buffer tree across the core. With
  the synchroniser at the south edge's west end, the path to
  `m_axis_tvalid` missed setup by 19 and 43 ps in two trials
  (runs/place_7.rst). The flow moves it to the middle of the south edge, a
  placement that no constraint holds. In release 1.3 the worst output setup
  slack at SS is +57.2 ps, on `s_axis_tready`.
- The kit's technology LEF has its OVERLAP layer commented out, so OpenROAD
  reads the abstract's outline as the full die rectangle (ODB-0176) and
  drops the shapes that leave the keep-out out of it. The obstructions
  leave the square free either way.
- The position that the tree stage prints for a copy of a tree buffer is
  the one before the copy is moved into the core.
- The thinnest signoff margins of release 1.3 are hold at FF (+3.3 ps, from
  the host core's `hb_wdata[221]` into the bundle SRAM, whose timing view
  is typical only) and setup at SS (+18.7 ps, from `m_axis_tready` to a
  stream-out data register). Hold at FF fell from +12.8 ps at global route
  to +3.3 ps after detailed routing, as it fell from +14.2 to +4.0 ps in
  release 1.2. Before global route repair went to 75% of the slew limit,
  two runs failed slew by 1.5 and 7.0 ps on fan-out nets that the ECO
  could not fix in place.
- In the tree stage's own session, the slews read back after a clock-net
  split stay on some nets those from before it, even with the delays
  invalidated (75.0 ps on mac2's split branch, where a new session read
  49.1 ps). The nets' parasitics were the same in both sessions, so the
  stale figure is in the session's timing graph; why was not found. The
  split therefore adds buffers in series only in its first round, and later rounds only copy a driver,
  which adds no stage (runs/route_8.rst).
- In release 1.1 mac2's `digits_low_sum[14]` flop, which the tree builder
  hung on an upper tree net, was the earliest core_clk register (287.6 ps at
  SS against a mean of 328.5 ps) even with its own leaf buffer. In release
  1.3 the earliest core_clk sink is the SRAM of in-bank 0 (284.5 ps against
  a mean of 330.3 ps).
- The routed ECO fixes only in place, by SLVT twins of the same footprint.
  Buffers added on the routed layout stopped the router twice
  (runs/route_3.rst).
- In shift mode the scan enable is timed to every core_clk flop and clock
  gate, but not to the 92 fab_clk scan flops, whose SE pins are held: the
  specification bounds every path between the clocks by one core_clk period,
  which the enable's own input delay exceeds.
- The bench has no case of a core reset while beats are held ahead of the
  in-banks. In the sweep of a stop that lands during a discard, an error
  stop is covered as the first stop only, because a second one needs a
  closed tile, which the discard keeps from filling. TILES[6] also reads 1
  for the cycle or two in which beats dropped at a stop are still held.
- The bench judges the wait states of core-range AHB accesses only at the
  nominal clocks, for OKAY responses at least eight fab_clk cycles from a
  reset pin's change, with the crossing idle or with the address phase
  directly after the last core-range access. Accesses with one or two idle
  cycles before them, which most register polls have, are counted and not
  judged; each run prints the counts. The specification gives no figure for
  an access that follows one refused by the fab side.
- The four-state check excludes `ahb_hrdata` and `m_axis_tdata` by design,
  and the scan shift simulation has no delays, so shift-mode hold is left to
  signoff's timing.
