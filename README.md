# Inselberg-LSA

Inselberg-LSA is the pupil-segmented line-scan assembler of a mask darkfield inspector's image
processor. One block assembles a 256-column stripe of the image from eight pupil sectors: each
of eight lanes corrects, integrates (8-row TDI) and weights one sector's sub-array on its own
sensor clock, and the top sums the eight weighted sectors on a 1.0 GHz core clock into one
output line every 512 lane cycles. It is built in ASAP7 as a top level (`lsa`) with eight copies
of one hardened lane partition (`lsa_lane`), 75 SRAM macros in all.

<img src="runs/pictures/lsa_route_make_signoff_14.png" width="420" alt="routed top level">

The routed top (run make-signoff-14): eight lanes in four columns facing the horizontal spine,
the east column with the two map SRAMs and the output buffer, and the top's logic in the spine
and the east column. The placed top is in `runs/pictures/lsa_place.png`, the routed lane in
`runs/pictures/lsa_lane_route.png` (run lane-route-3).

**Status: the block of the mended RTL passes sign-off at both levels on one layout built by one
`make signoff` of a74fc26 from a clean checkout and an empty build folder, run make-signoff-14
(`runs/make_signoff_14.rst`).** `signoff` gave SIGNOFF PASS for `lsa_lane` (29 checks: setup
+29.6 ps, hold +1.9 ps, die 7,551.3 um2) and for `lsa` (30 checks: setup +20.8 ps and hold
+10.3 ps in hs, hr and shift at SS, TT and FF, no pin over the 320 ps slew limit, the worst
272.5 ps at SS and 278.6 ps at FF, routing, DRC, LVS, equivalence, bench, gate simulation,
mutants, power 455.4 mW, IR drop 1.36% and 1.50%, die 72,857 um2, record 18 of 18 within 2%).
The RTL is 0aecce3's, with the mends of the four faults of release 1.1's RTL that lose, corrupt
or mix lines on input that the interface note allows (Design review, Findings during closure,
C-2 to C-5); the bench's `framing` and `enables` runs, `make map-shift` and the model's tests
fail on the RTL before each mend (53232b6; bbc584e for C-5) and pass on it. The run ended
"signoff: 14 passed, 2 failed" in 5 h 30 min, the two failed steps being the project's targets
and the lane view check, on the listed misses below.

The top's last repair reads the finished wires: stage `6_slew` (`make slew`,
`flow/slew_repair.tcl`) extracts the fifth ECO round's routed wires, reads them into each corner,
marks every net with a pin over 304 ps of slew at SS or FF (95% of the limit) or over a
capacitance or fanout limit, rebuffers it one session a mode, repairs only the endpoints that this
takes below zero slack, and routes again only the nets that it changed; `6_clean` (`make
reroute`) then routes again the nets of any violation left. Where the stage's route stops on
DRT-1231 (a pin without access point), the named pin's net is routed with the changed nets, and
where that stops too, every net is routed again. On make-signoff-14 the stage marked 28 nets in
hr, its route stopped on DRT-1231 at a scan-enable pin of an unchanged net, and the route with
that net ended clean in six passes; `6_clean` found nothing to do.

The lane's flow does not repeat byte for byte: make-signoff-11 to 13 gave lane-route-7's netlist,
and make-signoff-14 another one (same cell counts, the tree stage's hold buffers in another order
and place), which also signs off.

Listed misses on make-signoff-14's layout (the project's own checks, which `signoff` does not
make; `signoff/pending` and the table below):

- `clk_core` insertion at the top's flops, 594.6 ps at SS and 404.0 ps at FF against 350 ps
  (R-1).
- `clk_core` skew across both levels, 101.1 ps at FF against 100 ps (95.4 ps at SS, met).
- The top's utilization at the floorplan, 50.93% against 52.0% +/- 1.0.
- The lane's views against flat timing of both levels (`make view-check`): 9 items over the 5 ps
  bound, up to 6.4 ps (`scan_out[0]` at `u_lane5`, and the hold of `rd_weight[11]` at SS in
  five lanes).
- The top's hand-off views against flat timing (`make top-view-check`, on make-signoff-13's
  layouts; not run on make-signoff-14's): 4 of 392 port checks over the 5 ps bound, up to 8.5 ps
  (`scan_out[0]` and `scan_out[7]` in shift, the view pessimistic).

Weaknesses found and listed, not mended:

- The ECO rounds (`flow/eco.tcl`) and their reports (`flow/eco_report.tcl`, the reports of
  `6_slew` too) read the extraction once into their sessions of both corners, which leaves the
  fast corner's loads short: on the fifth round's database hold at FF read +8.5 ps there and
  +7.1 ps with the extraction read into each corner (sign-off: +7.1 ps in make-signoff-12), and
  that net's slew at FF 293.1 against 325.7 ps. Mending `flow/eco.tcl` reruns all five ECO rounds
  of the top.
- `6_slew` does not mend a single-load net whose route goes round a lane (the net repair's
  estimate runs straight), and nets that it does not change can come over the limit during its
  route (both seen in trials on earlier rounds' databases, `runs/slew_repair_1.rst`); neither
  happened in make-signoff-13 or 14.
- The ECO's skew balance counts the SRAMs' clock pins in its latest arrival (`runs/make_signoff_9.rst`).

Release 1.1 (f6d0a1b), whose RTL has none of the mends, passed sign-off at both levels from a
clean checkout in run make-signoff-4 (`runs/make_signoff_4.rst`: `lsa_lane` 29 checks, `lsa` 30
checks, with the release bars too). Its release views, written by `make handoff` from
make-signoff-4's layouts, agree with flat timing within 3.6 ps at 392 sampled port checks of the
top (`make top-view-check`). On make-signoff-13's layouts `make handoff` writes every view, and
388 of 392 port checks agree within 5 ps; four scan outputs in shift read 5.6 to 8.5 ps less
slack in the view (`runs/make_signoff_13.rst`). The
earlier runs and how the flow came to its stages are in `runs/runs.rst` and the run records.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | mended RTL: SIGNOFF PASS, 29 checks, die 7,551.3 um2, setup +29.6 ps, hold +1.9 ps; netlist sha256 a66539269b734905 (make-signoff-11 to 13 gave lane-route-7's, f9f79a4a017c18cb, which signed off with setup +29.3 ps and hold +2.0 ps); the same layout gives SIGNOFF PASS again under 7f4e5a1's lane configuration, with the lane's own bench. Release 1.1: SIGNOFF PASS, 29 checks, and with the release bars (`--release`) | make-signoff-14, a74fc26; make-signoff-4, f6d0a1b |
| Line loss on allowed input (C-2 to C-5) | no line lost or mixed beyond the interface note's rules | a framing fault of either kind realigns at the line after the discard, a `LANE_EN` clear at 30 points over three `pclk` periods gives no damaged line, and no line reads a mixed map row in 2,000 lines around `MAP_SHIFT` writes; all three checks fail on 53232b6. A line held across a swath with no line (after a `LANE_EN` write or a framing error) or across a lane's own swath start in line-time 7 is discarded with the alignment flag instead of being summed with a later swath's line; the three cases fail on bbc584e | bench runs `framing` and `enables`, `make map-shift`, model tests; 8e35e17 and the C-5 mend |
| `make signoff` from a clean checkout | every step passes | mended RTL, one run from an empty build folder: every lane step, the top's flow, `top_signoff`, the four-state test on both netlists and the clock-mux tests pass; the top's scan shift passes; `top_targets` and `view_check` fail on the listed misses ("signoff: 14 passed, 2 failed"). Release 1.1: every step passes but `top_targets`, which failed on its listed misses then (`runs/make_signoff_4.rst`) | make-signoff-14, a74fc26; make-signoff-4, f6d0a1b |
| Top sign-off | SIGNOFF PASS | mended RTL: SIGNOFF PASS, 30 checks, in the run itself, record 18 of 18 within 2% of the record renewed from make-signoff-13 (5925866). Release 1.1: SIGNOFF PASS, 30 checks, and with the release bars | make-signoff-14, a74fc26; make-signoff-4, f6d0a1b |
| Top setup and hold at sign-off, SS and FF | 0 ps | mended RTL: setup +20.8 ps, hold +10.3 ps, met in hs, hr and shift at SS, TT and FF. Release 1.1: setup +13.6 ps, hold +7.4 ps | make-signoff-14, a74fc26; make-signoff-4, f6d0a1b |
| Top DRC, LVS, routing | clean | mended RTL: the detailed route, every ECO round's route and stage `6_slew`'s route ended with no violation; routing, DRC and LVS checks pass | make-signoff-14, a74fc26 |
| Top clock-pin slew (typical) and slew | 60 ps; 320 ps | mended RTL: 53.6 ps; no pin over the slew limit in any mode or corner, worst 272.5 ps at SS and 278.6 ps at FF (make-signoff-12, without stage `6_slew`: 15 pins up to 325.7 ps at FF) | make-signoff-14, a74fc26 |
| Lane views against flat timing | within a few ps | mended RTL: 9 items over the check's 5 ps bound, `scan_out[0]` at `u_lane5` 5.4 to 6.4 ps apart in hs, hr and shift, and the hold of `rd_weight[11]` at SS 5.6 ps optimistic in five lanes (miss; `make view-check`). Release 1.1: every sampled pin of every lane within 5 ps in hs, hr and shift at SS and FF | make-signoff-14, a74fc26; make-signoff-4, f6d0a1b |
| Top views against flat timing | within a few ps | mended RTL (`make handoff` on make-signoff-13's layouts): 388 of 392 port checks in hs, hr and shift at SS and FF within 5 ps; `scan_out[0]` and `scan_out[7]` in shift 5.6 to 8.5 ps apart, the view the pessimistic side (miss; `make top-view-check`). Release 1.1: all 392 within 3.6 ps | make-signoff-13 with a74fc26's flow; make-signoff-4, f6d0a1b |
| Lane cells | about 20,000 (ceiling 40,000) | 18,025 synthesized, 20,884 placed after the tree and repairs | lane-route-4, 1913408 |
| Top cells, lanes aside | about 17,000 (ceiling 34,000) | mended RTL: 18,470 synthesized, 23,770 standard cells in the routed top without taps, fillers and decaps | make-signoff-14, a74fc26 |
| Lane setup WNS at placement, SS | within 50 ps of 0 (80 ps for `clk_hr`) | +68.1 ps hs and hr, +5,518 ps shift | lane-place-1, 1ad0d6a |
| Top setup WNS at placement, SS | within 50 ps of 0 | +11.2 ps hs and hr, +5,046 ps shift | top-place-2, 4dff7bd |
| Lane setup and hold at sign-off, every mode, SS and FF | 0 ps | setup +22.5 ps, hold +2.5 ps | lane-route-5, fe9694f |
| Lane static IR drop | 1.0% | 0.62% (4.27% with the first grid) | lane-route-4, 1913408 |
| Top power and static IR drop (`signoff` power and ir) | 2.0% per rail | 455.4 mW at SS on the workload run; VDD 1.36%, VSS 1.50% | make-signoff-14, a74fc26 |
| Lane DRC, LVS, routing, equivalence, gate simulation | clean | clean | lane-route-5, fe9694f |
| Lane clock-pin slew (typical) | 60 ps | 34.2 ps | lane-route-4, 1913408 |
| Lane power on the workload run | none set | 53.9 mW, an estimate, since the SRAMs' power comes from their views and the stated macro power | lane-route-4, 1913408 |
| Utilization at floorplan | 54% lanes, 52% top | lane 54.53%; top 50.93% of 8,985.1 um2, 0.07 points under the band of 1 point (miss; 52.5% in top-route-9 on the RTL before the mends) | make-signoff-14 (scripts/targets.sh) |
| Die area | at most 7,560 um2 lane, 73,000 um2 top (goals) | lane 7,551.3 um2; top 72,857.5 um2 (321.624 x 226.530 um), routed to GDS | make-signoff-14, a74fc26 |
| Spine and channels between lanes | at most 12 um | 11.88 um spine, 3.98 um channels | top-route-9 |
| Global route overflow, top | none | 0, clock nets routed first (0 after 34 rounds in top-route-9; 159 and 58 in probes with 15 rounds, runs top-route-6 and 7) | top-route-10, 045288f |
| `clk_core` skew across both levels, insertion at top flops | 100 ps, 350 ps | skew 95.4 ps at SS (met) and 101.1 ps at FF (miss); insertion 594.6 ps at SS and 404.0 ps at FF at `scan_lockup_16_0` (miss, R-1). make-signoff-13: skew 96.2 and 92.3 ps. Release 1.1: 118.2 ps and 567.3 ps at SS (both missed) | make-signoff-14, make-signoff-13, make-signoff-4 (scripts/targets.sh) |
| Lane clock skew in each lane, insertion into lanes | 80 ps, 595 ps | 14.3 ps at SS and 17.0 ps at FF; 506.8 ps at SS, flat on the routed top | make-signoff-14 (scripts/targets.sh) |
| Flat timing, both netlists, SS and FF | 0 ps | met in every mode: setup +20.8 ps at SS, hold +26.1 ps at SS and +10.3 ps at FF. Release 1.1: hold -15.6 ps in shift at FF (miss then) | make-signoff-14, make-signoff-4 (scripts/targets.sh) |
| SLVT share | at most 35% of cells | 31.30% of the signed-off lane's 21,074 cells; 18.93% of the routed top's 23,770 | make-signoff-14 (scripts/targets.sh) |
| Throughput | 512 lane cycles per line, no line dropped | 512, 0 (bench run workload) | CI bench, 99a58df |
| FIFO read to first output word | 11 core cycles | assertion in the line controller, held in every bench run | CI bench, 99a58df |
| Coverage | 90% lines and branches | top 99.0% lines, 99.3% branches; lane 100% and 100% | signoff coverage of each level, 5f00a3b |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30, 19 of 20; lane 28 of 30 and 20 of 20 with the lane's own bench beside the top's (18 of 20 with the top's bench alone, which is what a release counts); every survivor has a check or a written argument (`doc/verification.rst`) | make-signoff-14, a74fc26; lane-bench-1, 63a1b5f (`runs/lane_bench_1.rst`) |
| Lane clock pulses over 40 switches | none under 450 ps | shortest 500 ps, 41 of 41 lines intact (RTL); all eight lanes as the routed lane's netlist (zero-delay cells): every lane at least 500.0 ps high and low, 41 of 41 lines, bad mux caught; lane 0 as that netlist with routed delays: 477.6 ps at SS, 492.9 ps at FF, 41 of 41 lines, no short pulse, bad mux caught at both corners (15 SDF errors a run, each a port bit's wire to one of several loads, which Icarus leaves untimed, `runs/lane_clock_mux_sdf.rst`) | clock-mux test, 81e8388; make-signoff-14, a74fc26 |
| Four-state outputs after reset | no control output unknown | RTL and the final netlists of both levels: pass, and the run without `rst_core_n` fails as it must (`runs/four_state_netlists.rst` for the scan outputs before their gates) | four-state test, make-signoff-14 |
| Scan chains flushed | every chain | lane's final netlist: 938 and 354 flops (make-signoff-14); routed top's final netlist with the lanes': all 18 chains, 14,250 scan flops; the swapped-input negative check fails as it must at both levels | make-signoff-14, a74fc26 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, resets), design review table, verification (the bench and its mutants) |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the lane partition, `top/` the top |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | self-checking top-level bench (twelve runs), the lane's own bench (`lane/`, four runs) and behavioural SRAM models |
| `tests/` | vectors from the model, the clock-mux test, the four-state test, the scan shift test, the `MAP_SHIFT` crossing test, cell models for Icarus |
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
| `make ci` | the test command (about 15 minutes on 15 cores): function checks of both levels, the lane flow through placement with its checks, early sign-off of both levels, the model tests, the four-state test, the `MAP_SHIFT` crossing test and its failing copy, and the check that the lane's settings are the same under the top's make |
| `make all DESIGN=lsa_lane` | the lane through placement, its picture and floorplan check |
| `make gds abstract DESIGN=lsa_lane` | the lane to GDS and its views for the top (LEF, Liberty a corner, SPEF) |
| `make gds DESIGN=lsa` | the top to GDS, after the lane |
| `make handoff` | both levels' GDS, netlist, LEF, Liberty and SPEF a corner, and SDC a mode, into `build/handoff/` |
| `make signoff` | both levels from their sources to GDS, `signoff` on each, and the project's own checks (hours) |
| `make targets DESIGN=NAME` | flat timing, clock skew and insertion, SLVT share, utilization and channels |
| `make view-check` | the lane's Liberty views against flat timing of both levels, pin by pin in every lane, hs, hr and shift at SS and FF; `make test-view-check` shows it failing on a view with one hold table altered |
| `make top-view-check` | after `make handoff`, the top's Liberty views in a one-instance wrapper against flat timing of both levels, port by port; `make test-top-view-check` shows it failing on a view with one output's clock-to-output moved by 20 ps |
| `make scan-shift DESIGN=NAME` | the scan shift simulation of every chain of a level's final netlist |
| `tests/clock_mux/run.sh` | 40 lane-clock switches at random phases: about 10 minutes on the RTL, 18 minutes with lane 0 as a netlist, three hours with all eight; `--sdf` with `--sdf-corner` annotates lane 0 with routed delays from `tests/clock_mux/write_sdf.tcl` (50 minutes a corner) |
| `make map-shift` | the line controller alone with a synchronizer model whose bits leave one `clk_core` cycle apart at random, 2,000 lines decided around `MAP_SHIFT` writes, each of which must read its map row under the old or the new shift; `make test-map-shift` shows it failing on a copy of the controller without the agreement check |
| `tests/xprop/run.sh` | four-state check of the control outputs after reset, on the RTL or, with `--lane-netlist` and `--top-netlist`, on the final netlists |
| `signoff run signoff/NAME.toml` | sign-off of one level |
| `make openroad DESIGN=lsa SCRIPT=scripts/clock_groups.tcl GROUPS_DB=... GROUPS_MODE=hs GROUPS_CLOCK=clk_core GROUPS_CORNER=ss` | clock arrival at the registers of each clock gate, a report |
