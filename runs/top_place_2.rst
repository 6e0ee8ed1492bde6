Top placement 2 (REGIONS 8)
===========================

The same flow as top placement 1, from commit 4dff7bd with REGIONS 8 as the RTL default,
through placement and global route with four OpenROAD threads. The lane abstract is the one of
lane placement 1.

Synthesis gave 19,835 cells and 3,812 flops, and placement 20,918 cells, lanes aside
(``top_place_2_synth.txt``), against the 17,000 estimate. The east column fell to its
minimum of 22.73 um, set by the map SRAM, its halo and pin access. The spine and the south
strip follow the lane columns, so the top's regions can no longer shrink with the logic, and
utilization at the floorplan is 47.7% against the 52% target, 39.1% with the channels
(``top_place_2_floorplan.txt``). The floorplan check reports that miss and stops ``make all``
there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 1 (REGIONS 16)
     - Top placement 2 (REGIONS 8)
   * - Cells after placement, lanes aside
     - 27,342
     - 20,918
   * - Setup WNS, hs and hr, SS (ps)
     - -44.6
     - +11.2
   * - Hold WNS, FF (ps, lane views before their tree)
     - -100.7
     - -101.1
   * - Utilization of the top's regions at the floorplan
     - 52.0%
     - 47.7%
   * - Global route overflow in the spine
     - 11,717
     - 5,411
   * - Global route overflow over the lanes
     - 76,649
     - 30,678

The worst setup path now starts at the hub's bank select and ends at a map SRAM data pin,
+11.2 ps (``top_place_2_timing.txt``)::

    hs     setup ss     11.2 ps  u_hub.bank$_SDFFE_PN0P_/QN -> u_map1.u_macro/wd_in[57] (clk_core)
    hs     setup ss     30.8 ps  scan_in[1] -> u_lane0/scan_in[1] (clk_core)

Global route still overflows (``top_place_2_groute.txt``)::

    spine overflow, all layers: 5418
    boundary 3 (x 299.376): 366 nets cross; M2 279 of 330 tracks (router 300/307) ...
    overflow in the lanes: 30678 in 25873 of 185607 gcells

The cause over the lanes is unchanged: the router sees M7 over a lane as blocked. Detailed
routing was not started. The utilization miss and the overflow are in the pending list.
