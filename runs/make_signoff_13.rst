Make signoff 13
===============

``make signoff`` of 049bf9e, in a clone whose build folder was begun empty for 6cce7fb and then
continued, with the top's record renewed afterwards from the same layout (5a06803's pending
list). The RTL is 0aecce3's, with every mend of findings C-2 to C-5 (Design review, Findings
during closure). Excerpts: ``runs/excerpts/make_signoff_13.txt``.

How the build came about
------------------------

- A clone of 6cce7fb with an empty build folder ran ``make DESIGN=lsa_lane gds abstract`` and
  ``make DESIGN=lsa reroute`` from 01:36 UTC on 1 January: the lane's netlist came out byte for
  byte lane-route-7's (sha256 f9f79a4a017c18cb), and the top's first four ECO rounds' routes
  began with make-signoff-12's violation counts (9,911, 10,160, 11,257 and 11,997). The session
  ended in the fifth round.
- The same clone was brought to 4805a71 and ``make signoff`` began at 07:44 UTC. The settings of
  every stage up to the fifth ECO round compared equal to those that built them, and no file
  that those stages read had changed, so make went on from the fifth round: its sessions again,
  and its route, which began with 13,833 violations and ended with 1 (a spacing on M3 between
  VSS and ``net1432`` at (298.8, 110.2) um), as in make-signoff-12. Then stage ``6_slew`` ran.
- Its sessions missed the electrical item of make-signoff-12 again. In a session of the fast
  corner alone, on the fifth round's database and the stage's extraction, the 93 loads of
  ``net6184`` (driven by ``wire6204``, BUFx24) read up to 325.67 ps, sign-off's figure, and 44
  pins read over 304 ps; in the stage's session of both corners, where the extraction was read
  once with no corner named, the same pin read at most 293.1 ps and the net was not marked. With
  the extraction read into each corner by name, the session of both corners read 325.72 ps and
  68 pins over 304 ps, and hold at FF read +7.1 ps (make-signoff-12's sign-off: +7.1 ps) where it
  had read +8.5 ps. The run was stopped in the stage's route, and 049bf9e reads the extraction
  into each corner in the stage's sessions.
- The clone was brought to 049bf9e and ``make signoff`` began again at 08:59 UTC. This is the
  run recorded here; it rebuilt nothing up to the fifth ECO round.

So the layout is the flow's of 049bf9e throughout, but it is not the product of one ``make
signoff`` from an empty build folder: the build was continued across three invocations, and only
stages whose inputs had not changed were kept. A ``make signoff`` of one commit from an empty
build folder takes about 7 hours here (6.6 hours to the end of make-signoff-12's top sign-off,
before the stage ``6_slew``, which took 20 minutes in this run), longer than the six hours of a
session in which work must land, and has not been run.

The top after the fifth ECO round
---------------------------------

- Stage ``6_slew`` (``flow/slew_repair.tcl``), each session on the fifth round's extracted wires
  read into each corner:

  - hr: setup +10.5 ps at SS, hold +7.1 ps at FF before; 68 pins over 304 ps on 26 nets, among
    them ``net6184`` (29 of its loads, one buffer added), the lanes' ``test_mode``, ``clk_sel``
    and reset inputs and single-load sensor-data nets; 32 cells new or resized, wires of 27 nets
    removed; setup and hold unchanged on the session's estimate.
  - shift: hold +7.9 ps, nothing marked. hs: nothing marked; hold read -12.9 ps before, on the
    hr session's new nets, which have no extraction, and +7.1 ps with their estimates.
  - The route of the changed nets: 1,115, 8, 2, 1, 1 and 0 violations in six passes, 11 minutes
    45 seconds at 12 threads, no ``DRT-1231``; the fifth round's leftover spacing was routed away
    with them. The stage's report (``6_slew_timing.txt``, routed and extracted): setup +11.4 ps,
    hold +7.9 ps in hr and hs. That report reads the extraction once into both corners, as the
    ECO rounds' reports do, so its figures at FF are the short ones described above.

- Stage ``6_clean``: no violation in ``6_slew``'s route, so a copy.
- Top flow to GDS: 1,425 s in this run (from the stage ``6_slew`` on).

The top's sign-off
------------------

- In the run, ``signoff run signoff/lsa.toml`` (``top_signoff``): **SIGNOFF FAIL**, 28 passed,
  failed electrical, open record. Every pin meets the slew limit in hs, hr and shift at SS, TT and
  FF (worst ``u_linectl.u_gate_sample.u_cell/SE``, 303.8 ps at SS, 289.8 ps at FF); electrical
  failed on its pending row alone, under which nothing fails. The record's five rows covered
  their figures: synthesized cells 18,470, cell area 3,495.4 um2, wire length 271,946 um, timed
  endpoints 28,107, excepted endpoints 1,597.
- The pending list then lost the slew row and the five record rows (5a06803), and
  ``signoff run signoff/lsa.toml --record`` on the same layout and build gave **SIGNOFF PASS**,
  29 checks (record not compared, since it writes the figures): setup +13.7 ps, hold +6.8 ps in
  every mode and corner, power 455.5 mW, die 72,857.5 um2, routing, DRC, LVS, equivalence, bench,
  gate simulation, mutants, coverage, IR drop, clocks and crossings pass. Its figures are
  ``runs/signoff.csv``'s top rows. Against the record that stood before (run top-route-11's top, 9cf6cca)
they moved as follows: synthesized
  cells 20,048 to 18,470 and cell area 3,638.8 to 3,495.4 um2 (the mended logic maps to 1,578
  fewer cells with 110 more flops, ``runs/synth_compare_1.rst``); timed endpoints 27,424 to
  28,107 and excepted endpoints 1,405 to 1,597 (the mends' registers, reached by the same 18
  exceptions); wire length 296,586 to 271,946 um (fewer cells; the rest of the change was not
  traced); setup +9.0 to +13.7 ps, hold +5.9 to +6.8 ps; power 454.1 to 455.5 mW.
- ``signoff run signoff/lsa.toml`` once more on the same layout, with the renewed record and
  5a06803's pending list, in a folder of its own: **SIGNOFF PASS**, 30 checks, the record's 18
  figures within 2%. Clock-pin slew 46.2 ps at TT (limit 60 ps), ``clk_core`` port skew 35.7 ps
  (limit 50 ps), IR drop 1.36% on VDD and 1.50% on VSS (limit 2%), no route or DRC violation.

Picture of the routed top: ``runs/pictures/lsa_route_make_signoff_13.png`` (written from this
run's ``final.def`` by ``flow/image.py``, layers M2 to M7).

The rest of the run
-------------------

- Lane: flow up to date (2 s); **SIGNOFF PASS**, 29 checks, setup +29.3 ps, hold +2.0 ps, die
  7,551.3 um2, record within 2%. Lane targets, scan shift of both chains (938 and 354 flops), the
  four-state test and the clock-mux SDF runs pass: lane 0 with routed delays, shortest low pulse
  477.6 ps at SS and 492.9 ps at FF, 41 of 41 lines, the bad mux caught at both corners. Each SDF
  run reports 15 SDF errors, each a port bit's wire to one of several loads, which Icarus leaves
  untimed (the mechanism of the six in ``runs/lane_clock_mux_sdf.rst``, on an earlier lane
  netlist with fewer such port bits).
- The top's scan shift simulation passes on all 18 chains of the final netlists, 14,250 scan
  flops (4,066 s); the swapped-input check fails as it must.
- The four-state test on both final netlists (``xprop_netlists``) passes.
- Top targets (``scripts/targets.sh lsa``): 24 passed, 5 failed. ``clk_core`` skew across both
  levels 96.2 ps at SS and 92.3 ps at FF (limit 100 ps, met); insertion at the top's flops 607.0 ps
  at SS (``scan_lockup_16_31``) and 404.7 ps at FF (``scan_lockup_16_0``), limit 350 ps (miss,
  R-1). Flat timing of both netlists is met in every mode: setup +13.5 ps at SS, hold +22.1 ps at
  SS, +7.8 ps (hs, hr) and +7.4 ps (shift) at FF. The top's utilization at the floorplan is 50.93%
  of 8,985.1 um2 against 52.0% +/- 1.0 (miss). Lane clocks: skew 14.2 ps at SS and 17.1 ps at FF,
  insertion 512.1 ps at SS (limits 80 and 595 ps); SLVT share 18.5% of 23,939 cells.
- View check (``scripts/view_check.sh``): FAIL, 6 items over the 5 ps bound in hs and hr:
  ``scan_out[0]`` at ``u_lane5`` at FF, 5.4 ps (setup) and 5.5 ps (hold) apart, in one lane of
  eight, and the hold of ``rd_weight[11]`` at SS, the view 5.5 ps more than flat timing at
  ``u_lane3`` (255.2 against 249.7 ps of slack), in five lanes of eight.
- The clock-mux test on all eight lanes as the routed lane netlist (``clock_mux_routed``, 14,030
  s): every lane's clock at least 500.0 ps high and low over 40 rate changes, 41 of 41 lines, the
  bad mux caught.

``make signoff`` ended "signoff: 13 passed, 3 failed" (top_signoff before the record's renewal,
top_targets and view_check), at 12:53 UTC.

After the run: hand-off views
-----------------------------

``make handoff`` and ``make top-view-check`` ran on copies of this run's final layouts, sign-off
netlists and sign-off parasitics, in a clone of a74fc26 (the same flow and constraints), on 1
January, on four threads beside other runs (``runs/excerpts/make_signoff_13_handoff.txt``).

- ``make handoff`` wrote both levels' GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and
  the three mode SDCs, and each SDC read back with the same slack: the lane +29.1 ps setup and
  +12.0 ps hold in ``hs`` and ``hr``, +20.1 ps hold in ``shift``; the top +10.6 and +6.8 ps,
  +8.3 ps hold in ``shift``. The netlists are the run's (lane sha256 f9f79a4a017c18cb, top
  4604d94b34b27a9c).
- The top view check fails: 388 of 392 sampled port checks lie within 5 ps of flat timing of
  both levels, and four scan outputs in ``shift`` do not. ``scan_out[0]`` (lane 0's first chain)
  reads 8.5 ps (setup at FF), 6.4 ps (setup at SS) and 6.1 ps (hold at FF) less slack in the view
  than flat, and ``scan_out[7]`` 5.6 ps (setup at FF). The view is the pessimistic side in each,
  with 495 ps of slack or more. The lane's own view check misses at ``scan_out[0]`` as well
  (above). Not traced further.
