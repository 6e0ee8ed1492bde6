Top placement 1 (REGIONS 16)
============================

First run of the top through placement and global route at full size, with the RTL default
of REGIONS 16 at the time (the flow of commit 4dff7bd, RTL of 81e8388), four OpenROAD threads.
The lanes are black boxes from the placed lane's abstract (LEF, and Liberty per corner written
before the lane's clock tree).

The die is 327.6 x 228.7 um (1.43:1). The spine is 11.88 um, the channels between columns
3.98 um, the south strip 4.05 um and the east column 27.7 um, which 52% utilization over the
top's regions sets (the map SRAM with its halo and pin access needs only 22.7 um). Utilization
is 52.0% at the floorplan over spine, strip and east column, and 43.4% with the channels
(``top_place_1_floorplan.txt``).

Cells, lanes aside, against the estimate of 17,000 placed cells:

.. list-table::
   :header-rows: 1

   * - REGIONS
     - After synthesis
     - After placement
     - Setup WNS at placement, hs, SS (ps)
   * - 8
     - 19,835
     - 20,918
     - +11.2
   * - 16
     - 26,168
     - 27,342
     - -44.6
   * - 24
     - 26,707
     - 28,283
     - -30.8

REGIONS 8 comes nearest the estimate, and the RTL default is now 8. The runs at 8 and 24 were
made in a scratch folder with the same scripts and a parameter override at synthesis.

Timing at placement with REGIONS 16 (``top_place_1_timing.txt``): setup WNS -44.6 ps in hs and
hr on one endpoint (``scan_in[5]`` to ``u_lane2/scan_in[1]``: the 500 ps port budget and a long
wire from the north pins), +5,202 ps in shift. Hold at FF reads -100.7 ps from the lanes'
``rd_tag`` into the line controller, because the lane views come from the lane before its
clock tree (980 ps of unbuffered ``clk_core`` insertion), so hold at the lane pins means
nothing until the views come from the lane after its tree.

Global route, five rip-up rounds (``top_place_1_groute.txt``)::

    spine M2 (horizontal): usage 173676 of capacity 176218, 3570 gcells over, overflow 5272
    spine M4 (horizontal): usage 138850 of capacity 142926, 3013 gcells over, overflow 4282
    spine M6 (horizontal): usage 101428 of capacity 107338, 1498 gcells over, overflow 1763
    boundary 2 (x 223.680): 373 nets cross; M2 275 of 330 tracks ...
    overflow in the lanes: 76649 in 53583 of 185607 gcells
    overflow in the spine: 11717 in 5300 of 11025 gcells

Diagnosis:

- The column logic does not fit the spine. One column's logic is about 820 um2 with scan
  flops against about 817 um2 of spine rows per column, and the region table slice alone is
  463 um2 at REGIONS 16 (267 at 8). The placer pushed columns 2 and 3 into the east column, so
  349 to 373 nets cross each column boundary against the 230 of the plan.
- The global router treats M7 over the lanes as blocked wherever the lane abstract obstructs
  M6, so the sensor buses and the spine's overflow find no way over the lanes. M7 resources
  read 360,576 with the lanes against 1,803,671 without. Turning the lanes' M6 obstruction
  into routing blockages, tried in a scratch run only, cut total overflow from 89,477 to
  53,790 and the spine's from 11,717 to 6,027.
- Placement regions for the columns stopped global placement (GPL-0304), so the columns
  are not fenced.

What follows: REGIONS 8 (done), M7 over the lanes made available to the router, and then a
decision between a wider spine (a change to the reviewed 12 um limit, which needs the same
review) and a region table that leaves the spine. Detailed routing is not started while the
global route overflows.
