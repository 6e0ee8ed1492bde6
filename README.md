# Inselberg-LSA

Inselberg-LSA is the pupil-segmented line-scan assembler of a mask darkfield inspector's image
processor. One block assembles a 256-column stripe of the image from eight pupil sectors: each
of eight lanes corrects, integrates (8-row TDI) and weights one sector's sub-array on its own
sensor clock, and the top sums the eight weighted sectors on a 1.0 GHz core clock into one
output line every 512 lane cycles. It is built in ASAP7 as a top level (`lsa`) with eight copies
of one hardened lane partition (`lsa_lane`), 75 SRAM macros in all.

<img src="runs/pictures/lsa_route.png" width="420" alt="routed top level">

The routed top (run top-route-11): eight lanes in four columns facing the horizontal spine, the
east column with the two map SRAMs and the output buffer, and the top's logic in the spine and
the east column. The placed top is in `runs/pictures/lsa_place.png`, the routed lane in
`runs/pictures/lsa_lane_route.png` (run lane-route-3).

**Status: both levels give SIGNOFF PASS on one layout (run top-route-11, commit dc8dc8a), which
a clean checkout has not rebuilt; release 1.0 (commit 140a926) is not signed off at the top.**
The lane partition goes through the whole flow to GDS and its `signoff` run gives SIGNOFF PASS
(run lane-route-5, commit fe9694f). Run top-route-11 starts from run top-route-10's routed top
after its second ECO round, reads the lane's Liberty views written again with early
clock-to-output arcs beside the late ones (commit d9ac9f1), and repairs the routed top in a third
and a fourth ECO round, whose first session splits or upsizes the clock nets over the clock-pin
slew limit and puts repeaters on the long wires that the router took round the lanes. Its
`signoff` run gives **SIGNOFF PASS with 29 checks**: setup +9.0 ps and hold +5.9 ps in every
mode and corner, clock-pin slew 56.8 ps against 60 ps, no pin over the slew limit, routing, DRC,
LVS, equivalence, power, IR drop and the die goal (`runs/top_route_11.rst`). With the release
bars (`--release`) it passes too, 30 checks. The stages up to top-route-10's second ECO round ran
on older flow texts, so the block is signed off only on this run's layout.

`make signoff` from a clean checkout has not yet rebuilt the top to sign-off. Of a6003bf
(`runs/make_signoff_2.rst`) the lane was rebuilt to the same netlist and SIGNOFF PASS, and the
top's flow stopped in its fourth ECO round on a script error. Run top-route-12
(`runs/top_route_12.rst`) continued that build: the fourth round's clock-pin repair cascaded a
buffer for five far port registers, which broke sign-off's port skew, and the hub's balance net
stayed over the clock-pin limit, so sign-off failed on clocks and slew. The repair now copies a
clock driver for its far loads and for macro clock pins, a fifth ECO round repairs timing and
long wires without touching a clock net, and the global-route guides, which had grown to 15
million copies, are kept to one of each. With these, the continued build's last layout still
failed sign-off on clocks, by less: clock-pin slew 60.7 ps at TT at an ICGx5 region gate of
column 1 (limit 60 ps), whose loads all lie near it, and one port register 51.1 ps from the port
registers' mean (limit 50 ps); and on slew at one 107 um wire along a channel (359.3 ps, limit
320 ps), which the long-wire repair took for a route over a lane and which 6be28fa now finds. Of
47ce4b8, whose copies sat beside their drivers, `make signoff` (`runs/make_signoff_3.rst`)
signed the lane off again, and its top was stopped in the third ECO round with 45 clock pins over
54 ps at TT (worst 127.1 ps) that no larger driver could mend. The flow of d80dc7b and later,
which puts the copies at their loads' centre, has not been rebuilt from a clean checkout. A
rebuilt top also passes `signoff`'s record check only where its figures lie within the check's
bounds of `runs/signoff.csv` (top-route-11's).

The lane's views agree with flat timing of both levels within 5 ps at every sampled pin of every
lane (`make view-check`). The top's hand-off views of top-route-11 agree with flat timing within
4.2 ps at every sampled port but one, lane 0's chain output `scan_out[0]` in shift, 6.5 ps off
(`make top-view-check`, a listed miss). Open are also the project's own targets that `signoff`
does not judge: `clk_core` skew across both levels and insertion at the top's flops (R-1), and
flat hold in shift at FF at the APB outputs (`signoff/pending`). `runs/release_1_0.rst` records
release 1.0, and `runs/top_route_10.rst` how the top came to be routed with its clock nets first.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-route-5, fe9694f |
| `make signoff` from a clean checkout | every step passes | 47ce4b8: lane flow, lane SIGNOFF PASS (29 checks, lane-route-5's netlist), the lane's targets, scan shift, four-state and both clock-mux SDF steps pass; the top's run was stopped in its third ECO round, its clock-pin repair left 45 pins over 54 ps at TT (worst 127.1 ps) at the largest sizes (`runs/make_signoff_3.rst`). a6003bf: the lane as above; the top's flow stopped in its fourth ECO round on a script error (`runs/make_signoff_2.rst`). Release 1.0 (140a926): top SIGNOFF OPEN (`runs/release_1_0.rst`) | make-signoff-3, 47ce4b8; make-signoff-2, a6003bf; release-1-0, 140a926 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`--release`: SIGNOFF PASS, 30 checks); release 1.0 (140a926, top-route-9's flow): SIGNOFF OPEN, 27 passed, FAIL with the release bars (`runs/release_1_0.rst`) | top-route-11, dc8dc8a; release-1-0, 140a926 |
| Top setup and hold at sign-off, SS and FF | 0 ps | setup +9.0 ps and hold +5.9 ps, met in hs, hr and shift at SS, TT and FF (top-route-10: +0.2 and +5.1 ps; release 1.0: setup -42.6 ps, hold -0.1 ps) | top-route-11, dc8dc8a |
| Top DRC, LVS, routing | clean | no route violation after the third and fourth ECO rounds, LVS and routing checks pass; DRC passes | top-route-11, dc8dc8a |
| Top clock-pin slew (typical) and slew | 60 ps; 320 ps | 56.8 ps, no pin over; worst slew 313.4 ps at SS (top-route-10: 90.7 ps at 16 pins; 11 pins up to 429.1 ps) | top-route-11, dc8dc8a |
| Lane views against flat timing | within a few ps | every sampled pin of every lane within 5 ps in hs, hr and shift at SS and FF, largest 4.5 ps (`make view-check`; top-route-10's views: outputs' hold 7.2 to 23.7 ps optimistic) | top-route-11, d9ac9f1 |
| Top views against flat timing | within a few ps | 392 port checks in hs, hr and shift at SS and FF: all within 4.2 ps but `scan_out[0]` in shift, 6.5 ps early at FF and 5.1 ps at SS (miss; `make top-view-check`, `runs/top_route_11.rst`) | top-route-11, 511daac |
| Lane cells | about 20,000 (ceiling 40,000) | 18,025 synthesized, 20,884 placed after the tree and repairs | lane-route-4, 1913408 |
| Top cells, lanes aside | about 17,000 (ceiling 34,000) | 20,048 synthesized with the bank chain, 25,050 standard cells in the routed top without taps, fillers and decaps | top-route-11, dc8dc8a |
| Lane setup WNS at placement, SS | within 50 ps of 0 (80 ps for `clk_hr`) | +68.1 ps hs and hr, +5,518 ps shift | lane-place-1, 1ad0d6a |
| Top setup WNS at placement, SS | within 50 ps of 0 | +11.2 ps hs and hr, +5,046 ps shift | top-place-2, 4dff7bd |
| Lane setup and hold at sign-off, every mode, SS and FF | 0 ps | setup +22.5 ps, hold +2.5 ps | lane-route-5, fe9694f |
| Lane static IR drop | 1.0% | 0.62% (4.27% with the first grid) | lane-route-4, 1913408 |
| Top power and static IR drop (`signoff` power and ir) | 2.0% per rail | 454.1 mW at SS on the workload run; VDD 1.36%, VSS 1.50% | top-route-11, dc8dc8a |
| Lane DRC, LVS, routing, equivalence, gate simulation | clean | clean | lane-route-5, fe9694f |
| Lane clock-pin slew (typical) | 60 ps | 34.2 ps | lane-route-4, 1913408 |
| Lane power on the workload run | none set | 53.9 mW, an estimate, since the SRAMs' power comes from their views and the stated macro power | lane-route-4, 1913408 |
| Utilization at floorplan | 54% lanes, 52% top | 54.0% lane; top 52.5% over its regions | lane-route-5, top-route-9 |
| Die area | at most 7,560 um2 lane, 73,000 um2 top (goals) | lane 7,551.3 um2; top 72,918.6 um2 (321.894 x 226.530 um), routed to GDS | lane-route-5, top-route-9 |
| Spine and channels between lanes | at most 12 um | 11.88 um spine, 3.98 um channels | top-route-9 |
| Global route overflow, top | none | 0, clock nets routed first (0 after 34 rounds in top-route-9; 159 and 58 in probes with 15 rounds, runs top-route-6 and 7) | top-route-10, 045288f |
| `clk_core` skew across both levels, insertion at top flops | 100 ps, 350 ps | 165.9 ps and 611.3 ps at SS, 148.4 ps and 415.8 ps at FF, flat on the routed top (miss; 111.7 and 552.9 ps at SS in top-route-3) | top-route-11 (scripts/targets.sh) |
| Lane clock skew in each lane, insertion into lanes | 80 ps, 595 ps | 21.6 ps, 519.8 ps at SS, flat on the routed top | top-route-11 (scripts/targets.sh) |
| Flat timing, both netlists, SS and FF | 0 ps | setup +0.5 ps (hs, hr, SS); hold +6.4 ps in hs and hr at FF; hold -16.0 ps in shift at FF (37 endpoints, the worst at `apb_prdata`, `apb_irq`, `apb_pready` and `apb_pslverr`, whose budget the flat session counts from another register, one whose scan clock arrives 24.4 ps later than at sign-off's, the whole gap; `runs/excerpts/top_route_11_probes.txt`), which sign-off meets (miss; top-route-10: setup -12.2 ps, shift hold -20.0 ps with lane outputs among them) | top-route-11 (scripts/targets.sh) |
| SLVT share | at most 35% of cells | 31.3% of the signed-off lane's 20,867 cells; 18.7% of the routed top's 25,050 | lane-route-5, top-route-11 (scripts/targets.sh) |
| Throughput | 512 lane cycles per line, no line dropped | 512, 0 (bench run workload) | CI bench, 99a58df |
| FIFO read to first output word | 11 core cycles | assertion in the line controller, held in every bench run | CI bench, 99a58df |
| Coverage | 90% lines and branches | top 99.0% lines, 99.3% branches; lane 100% and 100% | signoff coverage of each level, 1913408 |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30, 19 of 20; lane 28 of 30, 19 of 20; every survivor has a check or a written argument (`doc/verification.rst`), lane survivor 109 stays open | signoff mutants of each level, dad5ce7 |
| Lane clock pulses over 40 switches | none under 450 ps | shortest 500 ps, 41 of 41 lines intact (RTL); the same with all eight lanes as lane-route-5's routed netlist (zero-delay cells, 12,540 s; bad mux caught); lane 0 as lane-route-5's netlist with routed delays: 475.4 ps at SS, 492.9 ps at FF, 41 of 41 lines | clock-mux test, 81e8388; SDF runs dad5ce7; all eight lanes c42c6b8 |
| Four-state outputs after reset | no control output unknown | RTL: pass; top-route-11, top-route-10, top-route-9 and lane-route-5 netlists: pass, and the run without `rst_core_n` fails as it must (scan outputs unknown before the scan output gates, `runs/four_state_netlists.rst`) | four-state test, top-route-11 |
| Scan chains flushed | every chain | signed-off lane's final netlist: 937 and 356 flops; routed top's final netlist with the lanes' (top-route-11, and top-route-10 and 9 before it): all 18 chains, 14,151 scan flops, and the swapped-input negative check fails as it must | scan shift test, lane-route-4, top-route-11 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, resets), design review table, verification (the bench and its mutants) |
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
| `make ci` | the test command (about 15 minutes on 15 cores): function checks of both levels, the lane flow through placement with its checks, early sign-off of both levels, the model tests, the four-state test and the check that the lane's settings are the same under the top's make |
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
| `tests/xprop/run.sh` | four-state check of the control outputs after reset, on the RTL or, with `--lane-netlist` and `--top-netlist`, on the final netlists |
| `signoff run signoff/NAME.toml` | sign-off of one level |
| `make openroad DESIGN=lsa SCRIPT=scripts/clock_groups.tcl GROUPS_DB=... GROUPS_MODE=hs GROUPS_CLOCK=clk_core GROUPS_CORNER=ss` | clock arrival at the registers of each clock gate, a report |
