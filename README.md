# Inselberg-LSA

Inselberg-LSA is the pupil-segmented line-scan assembler of a mask darkfield inspector's image
processor. One block assembles a 256-column stripe of the image from eight pupil sectors: each
of eight lanes corrects, integrates (8-row TDI) and weights one sector's sub-array on its own
sensor clock, and the top sums the eight weighted sectors on a 1.0 GHz core clock into one
output line every 512 lane cycles. It is built in ASAP7 as a top level (`lsa`) with eight copies
of one hardened lane partition (`lsa_lane`), 75 SRAM macros in all.

<img src="runs/pictures/lsa_route.png" width="420" alt="routed top level">

The routed top (run top-route-3): eight lanes in four columns facing the horizontal spine, the
east column with the two map SRAMs and the output buffer, and the top's logic in the spine, the
east column and the south strip. The placed top is in `runs/pictures/lsa_place.png`, the
routed lane in `runs/pictures/lsa_lane_route.png` (run lane-route-3).

**Status: the lane is signed off, the top is not.** The lane partition goes through the whole
flow to GDS and its `signoff` run gives SIGNOFF PASS (run lane-route-5, commit fe9694f), now
with Liberty views that are timed with their extracted wires and the derates, so that they agree
with flat timing of both levels within 3 ps at every input pin. The top's last routed layout is
that of run top-route-3 (flow of commits a6f9b5c and 58fef8d), whose `signoff` run gives
SIGNOFF OPEN with 21 checks passed: setup misses by 52.7 ps at 12 endpoints and hold by 9.3 ps
at one, seven route violations at the east edge of lanes 6 and 7 short one clock net and two
lane outputs to the supply, and its die of 73,787 um2 is over the new goal of 73,000 um2. On that
layout `signoff` now judges the top's power and IR drop itself and passes them (453.8 mW; 1.23%
and 1.57%). The fixes of the review of that pass (`doc/design_review.rst`, R-1 to R-10) are in
the flow: the bank register chain for the setup path, the chain ports constrained against their
own clocks, one sensor reference, chains ordered by clock gate (hold cells after the repair
3,417 to 1,874), every lane margin obstructed, and a floorplan for the die goal. The top's run
with them (top-route-4, and top-route-5 with the APB pins moved) met setup and hold after the
tree and repair, but their global route did not converge where the east column meets lanes 6
and 7 and in the south, once the lanes' free margins were obstructed and the strip and the
east column narrowed for the die goal. Both were stopped there (`runs/top_route_4.rst`).
The block as a whole is therefore not signed off. `signoff/pending` lists every known miss with
its figure.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-route-5, fe9694f |
| `make signoff` from a clean checkout | every step passes | lane flow and lane SIGNOFF PASS; top flow; top SIGNOFF OPEN and targets failed, as in top-route-2; both scan shift runs pass | make-signoff-1, 8aeb07a |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 21 checks passed; open: routing, drc, lvs, slack, clocks, electrical (miss), power and ir (tool errors) | top-route-3, a6f9b5c and 58fef8d |
| Top setup and hold at sign-off, SS and FF | 0 ps | setup -52.7 ps (hs, hr, 12 endpoints); hold -3.6 ps (hs, hr), -9.3 ps (shift), one endpoint (miss) | top-route-3 |
| Top DRC, LVS, routing | clean | 7 route violations on M6 at the east edge of lanes 6 and 7, two shorts to the supply (one a clock net), 2 M6 bend markers (miss) | top-route-3 |
| Lane cells | about 20,000 (ceiling 40,000) | 18,025 synthesized, 20,884 placed after the tree and repairs | lane-route-4, 1913408 |
| Top cells, lanes aside | about 17,000 (ceiling 34,000) | 20,048 synthesized with the bank chain (19,835 before), 24,177 after the tree and repairs at REGIONS 8 | top-route-4, 906c3b5 |
| Lane setup WNS at placement, SS | within 50 ps of 0 (80 ps for `clk_hr`) | +68.1 ps hs and hr, +5,518 ps shift | lane-place-1, 1ad0d6a |
| Top setup WNS at placement, SS | within 50 ps of 0 | +11.2 ps hs and hr, +5,046 ps shift | top-place-2, 4dff7bd |
| Lane setup and hold at sign-off, every mode, SS and FF | 0 ps | setup +22.5 ps, hold +2.5 ps | lane-route-5, fe9694f |
| Lane static IR drop | 1.0% | 0.62% (4.27% with the first grid) | lane-route-4, 1913408 |
| Top power and static IR drop (`signoff` power and ir) | 2.0% per rail | 453.8 mW at SS on the workload run; VDD 1.23%, VSS 1.57% (4.44% and 4.16% with the grid of top-route-2) | top-route-3 layout, `signoff --only power,ir`, b3b7bff |
| Lane DRC, LVS, routing, equivalence, gate simulation | clean | clean | lane-route-5, fe9694f |
| Lane clock-pin slew (typical) | 60 ps | 34.2 ps | lane-route-4, 1913408 |
| Lane power on the workload run | none set | 53.9 mW, an estimate, since the SRAMs' power comes from their views and the stated macro power | lane-route-4, 1913408 |
| Utilization at floorplan | 54% lanes, 52% top | 54.0% lane; top 47.7% (top-route-3), 52.5% (top-route-4, which did not route) | lane-route-5, top-route-3 and top-route-4 |
| Die area | at most 7,560 um2 lane, 73,000 um2 top (goals) | lane 7,551.3 um2; top 73,786.8 um2 (top-route-3, miss), 72,918.6 um2 at the floorplan of top-route-4, which did not route | lane-route-5, top-route-3, top-route-4 |
| Spine and channels between lanes | at most 12 um | 11.88 um spine, 3.98 um channels | top-place-2, 4dff7bd |
| Global route overflow, top | none | 21 gcells after 15 rounds, carried into detailed routing (top-route-3); 900 at the first route and no convergence with the margins obstructed and the die goal's floorplan (top-route-4, top-route-5) (miss) | top-route-3, a6f9b5c; top-route-4 and 5 |
| `clk_core` skew across both levels, insertion at top flops | 100 ps, 350 ps | 111.7 ps and 552.9 ps at SS, 125.0 ps at FF, flat on the routed top (miss) | top-route-3 (scripts/targets.sh) |
| Lane clock skew in each lane, insertion into lanes | 80 ps, 595 ps | 21.4 ps, 485.7 ps at SS, flat on the routed top | top-route-3 (scripts/targets.sh) |
| Flat timing, both netlists, SS and FF | 0 ps | setup -52.7 ps (hs, hr); hold -35.4 ps (hr, FF), -30.4 ps (hs, FF), -7.4 ps (shift, FF) (miss) | top-route-3 (scripts/targets.sh) |
| SLVT share | at most 35% of cells | 31.3% of the signed-off lane's 20,867 cells; 17.3% of the routed top's 26,060 | lane-route-5, top-route-3 (scripts/targets.sh) |
| Throughput | 512 lane cycles per line, no line dropped | 512, 0 (bench run workload) | CI bench, 99a58df |
| FIFO read to first output word | 11 core cycles | assertion in the line controller, held in every bench run | CI bench, 99a58df |
| Coverage | 90% lines and branches | top 99.0% lines, 99.3% branches; lane 100% and 100% | signoff coverage of each level, 1913408 |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30, 18 of 20; lane 26 of 30, 17 of 20 | CI mutants, 99a58df |
| Lane clock pulses over 40 switches | none under 450 ps | shortest 500 ps, 41 of 41 lines intact (RTL); the same with all eight lanes as the signed-off lane's routed netlist (zero-delay cells, 10,855 s) | clock-mux test, 81e8388; lane-route-4 netlist, 5dd539a |
| Scan chains flushed | every chain | signed-off lane's final netlist: 937 and 356 flops; routed top's final netlist with the lanes': all 18 chains, 14,147 scan flops (3,046 s in Icarus), and the swapped-input negative check fails as it must | scan shift test, lane-route-4 and top-route-3, 58fef8d |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, resets), design review table |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the lane partition, `top/` the top |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | self-checking top-level bench (twelve runs) and behavioural SRAM models |
| `tests/` | vectors from the model, the clock-mux test, the four-state test, the scan shift test, cell models for Icarus |
| `constraints/` | SDC per level and mode (hs, hr, shift) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | floorplan and scan check, target scripts (flat timing, clocks, layout), CI and sign-off scripts |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also uses Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, used where it lies.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (about 13 minutes on 15 cores): function checks of both levels, the lane flow through placement with its checks, early sign-off of both levels, the model tests and the four-state test |
| `make all DESIGN=lsa_lane` | the lane through placement, its picture and floorplan check |
| `make gds abstract DESIGN=lsa_lane` | the lane to GDS and its views for the top (LEF, Liberty a corner, SPEF) |
| `make gds DESIGN=lsa` | the top to GDS, after the lane |
| `make handoff` | both levels' GDS, netlist, LEF, Liberty and SPEF a corner, and SDC a mode, into `build/handoff/` |
| `make signoff` | both levels from their sources to GDS, `signoff` on each, and the project's own checks (hours) |
| `make targets DESIGN=NAME` | flat timing, clock skew and insertion, SLVT share, utilization and channels |
| `make view-check` | the lane's Liberty views against flat timing of both levels, pin by pin in every lane, hs, hr and shift at SS and FF; `make test-view-check` shows it failing on a view with one hold table altered |
| `make scan-shift DESIGN=NAME` | the scan shift simulation of every chain of a level's final netlist |
| `tests/clock_mux/run.sh` | 40 lane-clock switches at random phases: about 10 minutes on the RTL, 18 minutes with lane 0 as a netlist, three hours with all eight |
| `tests/xprop/run.sh` | four-state check of the control outputs after reset |
| `signoff run signoff/NAME.toml` | sign-off of one level |
| `make openroad DESIGN=lsa SCRIPT=scripts/clock_groups.tcl GROUPS_DB=... GROUPS_MODE=hs GROUPS_CLOCK=clk_core GROUPS_CORNER=ss` | clock arrival at the registers of each clock gate, a report |
