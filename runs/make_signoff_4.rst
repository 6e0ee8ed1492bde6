Make signoff 4
==============

``make signoff`` from a clean clone of commit e738b85, in a folder of its own with ``build/``
linked to an empty folder, an empty environment but PATH, FLOW_HOME, PYTHON_EXE and HOME, at the
flow's fixed thread counts, started at 21:48 UTC. At 23:00 UTC, while the top's flow was in its
clock-first route and before its first ECO round had started, the clone was moved forward to
f6d0a1b (``git merge --ff-only``), which changes ``flow/eco.tcl`` alone: a clock driver at its
largest size is split. Only the ECO rounds read that file, so every stage of this build ran on
the texts of f6d0a1b: the run stands for a clean checkout of f6d0a1b. The machine was shared
with run top-route-12's step 6 and a CI run until 23:55 UTC.

**Both levels give SIGNOFF PASS**, and with the release bars too: f6d0a1b is release 1.1. The
project's own target script fails, on the listed misses of ``clk_core`` skew and insertion and of
flat hold in shift (below). The excerpts are in ``runs/excerpts/make_signoff_4.txt``.

The lane
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - lane_flow (``make DESIGN=lsa_lane gds abstract``)
     - pass
     - 2,645
   * - lane_signoff
     - pass: SIGNOFF PASS, 29 passed
     - 467
   * - lane_targets, lane_scan_shift, xprop
     - pass
     - 2, 26, 2
   * - sdf_ss, clock_mux_sdf_ss (lane 0 with routed delays at SS)
     - pass: lane 0's clock at least 475.4 ps low and 524.6 ps high over 40 switches, no short
       pulse, no unknown value; the bad mux caught
     - 14, 2,604
   * - sdf_ff, clock_mux_sdf_ff
     - pass: at least 492.9 ps low, 507.1 ps high
     - 16, 2,649
   * - clock_mux_routed (all eight lanes as the rebuilt lane's netlist, zero-delay cells)
     - pass: every lane's clock at least 500.0 ps high and low; the bad mux caught
     - 9,616

The lane's final netlist is again byte for byte that of run lane-route-5 (sha256
329e811d8369cec2).

``signoff run signoff/lsa_lane.toml --release -j 4 --out`` a folder of its own, on the same
build beside the flow, gave **SIGNOFF PASS, 29 passed** (not applicable: frozen, antenna,
rebuilt, levels, faults), the record check 18 of 18, setup +22.5 ps and hold +2.5 ps.

The top
-------

The top's flow started at 22:32 UTC. The detailed route ended at 23:30 with no violation. Each
ECO round's detailed route left no violation (ended 00:04, 00:31, 00:58, 01:29 and 02:02 UTC);
the finish and GDS followed at 02:03 (top_flow 12,662 s).

The register clock pins over 54 ps at TT at each round's start, what the round's first session
did with them, and the sessions' own estimates (setup at SS, hold at FF, in ps, the worst of
hs and hr; shift's setup is over 4,400 ps throughout):

.. list-table::
   :header-rows: 1

   * - Round
     - Clock pins over 54 ps at TT
     - Clock nets repaired
     - Repeaters on long wires
     - First session, edits only: setup, hold
     - After the round's sessions: setup, hold
   * - 1
     - 86 on 11 nets, worst 120.4
     - 5 drivers copied for far loads, 6 resized (among them six ICGx4 region gates of column 1
       to ICGx5)
     - 1
     - -27.8, -31.0
     - +9.2, +10.0
   * - 2
     - 29 on 5 nets, worst 60.4
     - 3 ICGx5 region gates split, 2 resized
     - 18
     - -20.3, -0.4
     - +16.8, +10.0
   * - 3
     - 7 on 2 nets, worst 58.0
     - 1 region gate split; 1 left (``eco_clock_copy_4``, BUFx16f, largest size)
     - 3
     - -13.1, +2.4
     - +17.7, +10.0
   * - 4
     - 4 on 2 nets, worst 60.1
     - 1 region gate split; 1 left (``eco_clock_copy_4`` again)
     - 3
     - +8.5, +9.5
     - +8.5, +10.0
   * - 5 (no clock net)
     - -
     - -
     - 2
     - -10.5, -4.6
     - +16.9, +10.1

The fifth round's own report, routed and extracted (``build/lsa/reports/6_eco5_timing.txt``):
setup +10.5 ps at SS and hold +9.9 ps at FF in hs and hr, +4,449.8 and +9.9 ps in shift.

The net left in rounds 3 and 4 is that of a copy of a balance buffer that the first round made
for seven far registers of ``u_linectl`` (four ``lane_mask`` registers at x = 187 um, two more and
``tags_equal_q`` at 288 to 298 um) and placed at their centre, x = 233 um, 46 to 65 um from each
group. At the fourth round's start it read 60.1 ps at ``u_linectl.lane_mask[7]``, 59.9 ps at
``tags_equal_q`` and 58.3 ps at ``lane_mask[6]`` (``flow/eco_clock.tcl`` run again alone on the
third round's database). Every load of that copy lies beyond the repair's reach, so it neither
got a copy for far loads nor counted as a driver whose loads lie near it, and it was at its
largest size.

After the fourth round's route and the fifth round, that net's worst pin read 52.6 ps at TT at
sign-off, and sign-off's clock checks passed. Commit e9f967f, after this run, gives each group of
a driver's far loads a copy of its own, and where every load is far keeps the nearest group on
the driver; it was measured on a copy of this build (``runs/top_route_13.rst``), not in this run.

Sign-off of the top
-------------------

``top_signoff`` (``signoff run signoff/lsa.toml``) gave **SIGNOFF PASS, 30 passed** (not
applicable: frozen, antenna, rebuilt, faults), 767 s, the record check 18 of 18:

- setup +13.6 ps (``pos_value[5]`` to ``u_linectl.pos_q[5]``) and hold +7.4 ps
  (``u_linectl.pos_q[11]`` to a header slot of ``u_output``) in hs, hr and shift at SS, TT and FF;
- clock-pin slew at TT 52.6 ps at worst (``u_linectl.lane_mask[7]``), no pin over 60 ps;
- ``clk_core`` port skew 46.7 ps at SS and 46.1 ps at FF, at ``u_hub.access_address[7]``
  (limit 50 ps);
- no pin over the 320 ps slew limit: 317.7 ps at SS at ``eco_wire5768/A``, a repeater that the
  long-wire repair put on a channel run;
- routing, DRC, LVS, equivalence, gate simulation, power (454.2 mW) and IR drop pass; die
  72,919 um2 against the goal of 73,000 um2; 20,048 cells synthesized.

With the release bars (``signoff run signoff/lsa.toml --release -j 4 --out`` a folder of its own,
on the same layout, 02:03 to 02:35 UTC): **SIGNOFF PASS, 30 passed** (not applicable: frozen,
antenna, rebuilt, faults), the same figures.

The project's own checks on the top
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - xprop_netlists (four-state, both final netlists)
     - pass; the run without ``rst_core_n`` fails on ``out_valid`` and ``out_last`` as it must
     - 54
   * - top_targets (``scripts/targets.sh lsa``)
     - fail: 20 passed, 9 failed, all on the listed misses
     - 285
   * - view_check (the lane's views against flat timing of both levels, every lane)
     - pass: every sampled pin within 5 ps of flat, 296 pin checks
     - 174
   * - top_scan_shift (every chain of both final netlists)
     - pass: all 18 chains, 14,151 scan flops, 7,764 cycles; two scan inputs swapped in chain 16
       fail as they must
     - 2,609

``scripts/targets.sh lsa`` on this layout:

- utilization 52.54% over the top's regions at the floorplan, spine 11.88 um, channels 3.98 um,
  SLVT 18.91% of the top's 24,928 standard cells;
- flat setup +15.2 ps in hs and hr at SS; flat hold +7.4 ps in hs and hr at FF and +11.2 ps in
  shift at SS;
- lane clocks: skew 21.6 ps at SS and 21.3 ps at FF, insertion 507.2 ps at SS (limits 80 and
  595 ps);
- **misses**: ``clk_core`` skew across both levels 118.2 ps at SS and 116.0 ps at FF (limit
  100 ps), insertion at the top's flops 567.3 ps at SS and 385.0 ps at FF at
  ``scan_lockup_16_0`` (limit 350 ps); top-route-11 read 165.9, 148.4, 611.3 and 415.8 ps;
- **miss**: flat hold in shift at FF -15.6 ps, 25 endpoints (top-route-11: -16.0 ps, 37). The
  worst two are ``apb_irq`` and ``apb_pready``, whose budget the flat session counts from
  another register than the top's constraints, as before. The third is ``u_lane5``'s enable
  synchronizer's first stage from ``u_apb.u_lane_en.q[5]``, -10.7 ps in the report's path: the
  data leaves the top at 300.0 ps and reaches the flop at 380.6 ps, 79.6 ps of it on the top's
  wire from ``place1687`` (BUFx3, 32.4 fF) to the lane's pin and in the lane's input buffer,
  against a capture clock at 376.6 ps. Sign-off does not time it (traced after the run, below).

Wall time
---------

The lane's flow and sign-off took 52 min, the top's flow 3 h 31 min after the lane's flow, the
top's sign-off 13 min; the all-lanes clock-mux test, started after the lane's flow, ended before
the top's flow. ``make signoff`` ended at 02:47 UTC with "signoff: 15 passed, 1 failed"
(``top_targets``), 4 h 59 min after its start.

After the run: hand-off views and traces
----------------------------------------

``make handoff`` and ``make top-view-check`` ran on this run's layouts in the clone of f6d0a1b,
03:52 to 05:43 UTC on 28 December, on four threads beside other runs (excerpts in
``runs/excerpts/release_1_1_handoff.txt``):

- ``make handoff`` wrote both levels' GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and
  the three mode SDCs, each SDC read back with the same slack: the lane +22.3 ps setup and
  +14.0 ps hold in ``hs`` and ``hr``, +20.5 ps hold in ``shift``; the top +13.2 and +7.4 ps,
  +11.4 ps in ``shift``. The lane's netlist is again sha256 329e811d8369cec2.
- The top view check passed: every one of 392 sampled port checks within 5 ps of flat timing of
  both levels, the largest 3.6 ps (``scan_in[16]``, hold in shift at SS). ``scan_out[0]``, which
  missed by 6.5 ps on top-route-11's views, agrees within 2.6 ps here.

The flat hold misses of ``u_lane5``'s enable synchronizer (-10.7 ps) and ``u_lane7``'s clock
select synchronizer (-7.2 ps) in shift at FF were traced: the lane's constraints drop the hold
check on ``lane_en`` and ``clk_sel`` in every mode, for static levels from pclk registers, so the
lane's view has no hold arc on them (``lsa_lane_ff.lib`` holds four setup arcs on ``lane_en`` and
none for hold). In shift the top drives both pins from its scan flops on ``scan_clk``, and flat
timing times the path. An sta session on this run's lane (sign-off netlist and FF parasitics),
with the lane's shift constraints counting the two pins from the lane's mean ``scan_clk`` arrival
with no time outside, gave -73.8 ps at ``u_clock.u_select_hs.stage1_meta`` (from ``clk_sel``) and
-19.2 ps at ``u_enable_core_sync.stage1_meta`` (from ``lane_en``). A hold budget for the two pins
in shift over both levels, and a lane rebuilt to it, would close it; neither was made (finding
C-1 in ``doc/design_review.rst``).

The path to the latest top flops, read on this run's layout at SS (``report_checks`` through
``scan_lockup_16_0``, flat): the clock enters at (225.7, 226.3) um, runs down the channel between
columns 3 and 4 over two wire buffers to the test mux at the top sinks' middle, (168.0, 109.6) um
(146.6 ps at its output), through the tree's levels east to x = 240.9 um and back west to
200.6 um (280.5 ps), then 100 um east and 84 um north over a wire buffer and a leaf buffer to
the hub's access gate at (305.8, 220.6) um (451.4 ps), and two buffer levels below the gate to the
hub's registers (540.2 ps; 567.3 ps on the lockup latch's falling edge). That is about 500 um of
wire to a gate 86 um from the port. The earliest top flops are the region registers of columns
0 and 1 (449.1 ps), the lanes' ``clk_core`` registers lie at 479.8 to 531.2 ps.
