Make signoff 14
===============

``make signoff`` of a74fc26 in a clean clone whose build folder began empty, in a plain
environment (only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` kept, and an empty ``HOME``), started
at 13:25 UTC on 1 January. The RTL is 0aecce3's, with every mend of findings C-2 to C-5 (Design
review, Findings during closure), and the flow is 049bf9e's: a74fc26 changes only the README,
the run records, the pending list and the top's record since. Excerpts:
``runs/excerpts/make_signoff_14.txt``.

Lane
----

- Flow passes (2,440 s). The netlist is not lane-route-7's (sha256 a66539269b734905 against
  f9f79a4a017c18cb). Every stage up to the clock tree wrote the same database as in
  make-signoff-13. The tree stage's hr repair session wrote a different one with the same log
  figures (533 hold buffers), its buffers in another order and place, and every stage after it
  follows from that. A hand-off run and CI ran beside this session, and make-signoff-11 to 13
  repeated the netlist byte for byte, so the repair's result depends on more than its inputs and
  its thread count, most likely on the timing of its threads. Not traced further.
- **SIGNOFF PASS**, 29 checks: setup +29.6 ps, hold +1.9 ps, die 7,551.3 um2, record 18 of 18
  within 2%.
- ``signoff run signoff/lsa_lane.toml`` in a clone of 7f4e5a1, whose lane configuration adds the
  lane's own bench (``runs/lane_bench_1.rst``), on copies of this run's lane layout: **SIGNOFF
  PASS**, 29 checks, the same figures.
- Lane targets (utilization 54.53%, SLVT share 31.30%), scan shift of both chains (938 and 354
  flops; the swapped-input check fails as it must), the four-state test, the clock-mux SDF runs
  (lane 0 with routed delays, shortest low pulse 477.6 ps at SS and 492.9 ps at FF, 41 of 41
  lines, 15 SDF errors a run of the kind described in make-signoff-13) and the clock-mux test on
  all eight lanes as the routed netlist (9,932 s: every lane's clock at least 500.0 ps high and
  low, 41 of 41 lines, the bad mux caught) pass.

Top
---

Synthesis to the detailed route took 39 minutes (18,470 synthesized cells, as in make-signoff-13);
the detailed route went from 8,089 violations to none in seven passes. The five ECO rounds, each
session's setup at SS and hold at FF on the round's own estimate (ps), and each round's route:

.. list-table::
   :header-rows: 1

   * - Round
     - hr, before and after
     - shift, hold after
     - hs, before and after
     - Route: violations at the first pass, passes to none
   * - 1
     - -38.4 / -14.2 to +16.2 / +8.7
     - +10.0
     - -21.1 / +6.6 to +20.4 / +10.0
     - 8,981, 7
   * - 2
     - +27.8 / -19.2 to +27.8 / +10.1
     - +10.1
     - +27.8 / +10.1, no change
     - 10,233, 12
   * - 3
     - +5.0 / +5.1 to +17.9 / +10.0
     - +10.0
     - +17.7 / +10.0, no change
     - 12,368, 10
   * - 4
     - +18.5 / +6.2 to +18.5 / +10.1
     - +10.1
     - +18.5 / -0.2 to +18.5 / +10.1
     - 16,609, 20 (the top's bound)
   * - 5
     - +23.2 / +7.6 to +18.7 / +10.1
     - +10.1
     - +18.7 / +10.1, no change
     - 15,180, 12

The fifth round's routed and extracted wires read setup +20.4 ps and hold +9.7 ps in every mode
(``6_eco5_timing.txt``). Every round's route ended clean, where make-signoff-12 and 13 ended the
third to fifth with one or two violations.

- Stage ``6_slew``: the hr session marked 41 pins over 304 ps on 28 nets (the lanes'
  ``test_mode``, ``clk_sel`` and ``rst_core_n`` nets, single-load sensor-data nets, a clock
  gate's test enable), 31 cells new or resized, wires of 28 nets removed; shift and hs marked
  nothing. The route of the changed nets stopped on DRT-1231 at
  ``u_linectl.gen_entry[4].entry_row_q[17]$_DFF_P_/SE``, a pin of an unchanged net (``net2546``).
  That net lost its wires as well (``flow/route_clear.tcl``, the access branch), and the second
  route went from 761 violations to none in six passes (10 minutes at 12 threads). This is the
  first run in which that branch was taken. The stage's report reads setup +20.8 ps and hold
  +9.7 ps routed and extracted (the report reads the extraction once into both corners).
- Stage ``6_clean``: no violation left, so a copy.
- Top flow to GDS passes (15,061 s, 4 h 11 min).
- Top sign-off: **SIGNOFF PASS**, 30 checks, record 18 of 18 within 2% of the record renewed from
  make-signoff-13 (wire length 272,090 um, cell area 3,479.8 um2). Setup +20.8 ps and hold
  +10.3 ps in hs, hr and shift at SS, TT and FF; no pin over the 320 ps slew limit in any mode or
  corner, the worst 272.5 ps at SS and 278.6 ps at FF (``u_column0.u_gate_hop.u_cell/SE``);
  routing, DRC, LVS, equivalence, bench, gate simulation, mutants (28 of 30, 19 of 20), power
  455.4 mW, IR drop 1.36% (VDD) and 1.50% (VSS), die 72,857 um2. 672 s.
- The four-state test on both final netlists (``xprop_netlists``) passes.
- Top targets (``scripts/targets.sh lsa``): 22 passed, 7 failed. ``clk_core`` insertion at the
  top's flops 594.6 ps at SS and 404.0 ps at FF (``scan_lockup_16_0``), limit 350 ps (miss,
  R-1). ``clk_core`` skew across both levels 95.4 ps at SS (met) and 101.1 ps at FF (miss by
  1.1 ps; make-signoff-13: 96.2 and 92.3 ps). The ECO's skew balance reads its own extraction,
  which leaves the fast corner's loads short (README, weaknesses), and in the fifth round it read
  the top's registers from 313.5 ps and the latest arrival at 397.2 ps at FF, within its 90 ps.
  Not traced further. The top's utilization at the floorplan is 50.93% of 8,985.1 um2 (miss, as
  in make-signoff-13). Flat timing of both netlists is met in every mode: setup +20.8 ps at SS,
  hold +26.1 ps at SS and +10.3 ps at FF. Lane clocks: skew 14.3 ps at SS and 17.0 ps at FF,
  insertion 506.8 ps at SS (limits 80 and 595 ps). SLVT share 18.93% of 23,770 cells; spine
  11.88 um, channels 3.98 um.

- View check (``scripts/view_check.sh``): FAIL, 9 items over the 5 ps bound: ``scan_out[0]`` at
  ``u_lane5`` in hs and hr at SS and FF and in shift at FF, 5.4 to 6.4 ps apart, in one lane of
  eight, and the hold of ``rd_weight[11]`` at SS, the view 5.6 ps more than flat timing at
  ``u_lane3`` (251.8 against 246.3 ps of slack), in five lanes of eight. make-signoff-13 had 6
  such items, up to 5.5 ps.

- The top's scan shift simulation passes on all 18 chains of the final netlists, 14,250 scan
  flops (2,313 s); the swapped-input check fails as it must.

``make signoff`` ended "signoff: 14 passed, 2 failed" at 18:55 UTC, 5 h 30 min after its start;
the two failed steps are ``top_targets`` and ``view_check``, on the listed misses.

Picture of the routed top: ``runs/pictures/lsa_route_make_signoff_14.png`` (written from this
run's ``final.def`` by ``flow/image.py``, layers M2 to M7). ``make handoff`` was not run on this
run's layouts.
