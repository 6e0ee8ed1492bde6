# Inselberg-LSA

Inselberg-LSA is the pupil-segmented line-scan assembler of a mask darkfield inspector's image
processor. One block assembles a 256-column stripe of the image from eight pupil sectors: each
of eight lanes corrects, integrates (8-row TDI) and weights one sector's sub-array on its own
sensor clock, and the top sums the eight weighted sectors on a 1.0 GHz core clock into one
output line every 512 lane cycles. It is built in ASAP7 as a top level (`lsa`) with eight copies
of one hardened lane partition (`lsa_lane`), 75 SRAM macros in all.

<img src="runs/pictures/lsa_lane_place.png" width="210" alt="placed lane partition">

The placed lane partition (run lane-place-1): accumulator register files along the far edge,
calibration SRAMs at the sides, the line FIFO and every pin on the spine edge at the top.

**Status: not signed off.** Both levels are in RTL with a passing bench for most runs; the lane
is placed; the top floorplan and placement are in progress; nothing is routed yet.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane cells | about 20,000 (ceiling 40,000) | 18,025 synthesized, 18,558 placed | lane-place-1, 1ad0d6a |
| Top cells (REGIONS = 16) | about 17,000 (ceiling 34,000) | not yet placed | |
| Lane setup WNS at placement, SS | within 50 ps of 0 (80 ps for `clk_hr`) | +68.1 ps hs, +68.1 ps hr, +5,518 ps shift | lane-place-1, 1ad0d6a |
| Lane utilization at floorplan | 54% | 54.0% | lane-place-1, 1ad0d6a |
| SLVT share | at most 35% of cells | 35.0% (lane) | lane-place-1, 1ad0d6a |
| Throughput | 512 lane cycles per line, no line dropped | 512, 0 (bench run workload) | bench, 02a8d5d |
| FIFO read to first output word | 11 core cycles | assertion in the line controller; 11 measured | bench, 486de37 |
| Timing at sign-off, both levels, hs, hr, shift | 0 ps slack | not run | |
| Clock skew, insertion, IR drop, DRC, LVS | see the specification | not run (no clock tree or routing yet) | |

`signoff/pending` lists every check that is known to miss, with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, resets), design review table |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the lane partition, `top/` the top |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | self-checking top-level bench (twelve runs) and behavioural SRAM models |
| `tests/` | vectors from the model, the clock-mux test, the four-state test, cell models for Icarus |
| `constraints/` | SDC per level and mode (hs, hr, shift) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | floorplan and scan check, CI script |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also uses Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, used where it lies.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels, the lane flow through placement with its checks, early sign-off of both levels, the model tests and the four-state test |
| `make all DESIGN=lsa_lane` | the lane through placement, its abstract, picture and floorplan check |
| `make place DESIGN=lsa` | the top through placement (needs the lane abstract) |
| `tests/clock_mux/run.sh` | 40 lane-clock switches at random phases, about 10 minutes |
| `tests/xprop/run.sh` | four-state check of the control outputs after reset |
| `signoff run signoff/NAME.toml` | sign-off of one level |
