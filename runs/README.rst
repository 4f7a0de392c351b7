..
   ============================================================================
   README.rst
   Table of implementation and verification runs
   ============================================================================

#####################
Apse-SLC run records
#####################

Every run that decided something is listed below, failed ones too. A run is
named by its id, and the commit whose committed files it ran on is given. The
records beside this table give the tool lines, the diagnosis and the fix.
Runs P1 to P3 give the slow corner (SS, 0.63 V, 100 C) in the func mode at
placement. From run R1 on, the flow times SS and FF together in the flow mode
(func clocks, scan enable free) with OCV derates and uncertainty, and the
figures are those after the clock tree and its repair, with placement
parasitics and propagated clocks. Overflow is the global router's gcell
overflow. DRC is not reached yet.

=====  =========  ========  =========  ==========  ========  =========  =========  =========  ========  ==========  ===================
Run    Commit     Level     Stage      WNS (ps)    TNS (ps)  Hold       Overflow   DRC        Cells     Area (um2)  Record
=====  =========  ========  =========  ==========  ========  =========  =========  =========  ========  ==========  ===================
P1     51093d8    slc_bank  placed     +0.4        0         not run    not run    not run    18,786    2,958       p1_trial_placement
P1     51093d8    slc_tag   placed     -15.8       -22.5     not run    not run    not run    33,678    not kept    p1_trial_placement
P1     51093d8    slc_top   placed     -81.2 [1]_  [1]_      not run    not run    not run    21,202    not kept    p1_trial_placement
P2     2378d3e    slc_bank  placed     +0.4        0         not run    not run    not run    18,786    2,958       p2_placement_fixes
P2     2378d3e    slc_tag   placed     -0.8        -1.6      not run    not run    not run    29,914    4,768       p2_placement_fixes
P2     2378d3e    slc_top   failed     [2]_        [2]_      not run    not run    not run    20,852    none        p2_placement_fixes
P3     0ce693c    slc_top   placed     -37.4 [3]_  -37.4     not run    not run    not run    20,858    not kept    p3_top_placement
R1     322723f    slc_bank  grt fail   -11.1       -144      -65.4      31,565     not run    not kept  not kept    r1_clock_tree_and_routing
R1     322723f    slc_tag   grt fail   +9.9        0         -38.2      6,615      not run    not kept  not kept    r1_clock_tree_and_routing
R1w    [4]_       slc_bank  grt fail   not kept    not kept  not kept   9,042      not run    not kept  not kept    r1_clock_tree_and_routing
R2     [4]_       slc_bank  grt fail   +0.1        0         -40.9      4,204      not run    not kept  not kept    r1_clock_tree_and_routing
R2     [4]_       slc_tag   grt fail   +7.8        0         -47.9      2,847      not run    not kept  not kept    r1_clock_tree_and_routing
R3     [4]_       slc_bank  grt fail   -24.9       -222      -77.4      17,362     not run    not kept  not kept    r1_clock_tree_and_routing
R3     7820344    slc_tag   grt fail   +10.2       0         -57.4      174        not run    not kept  not kept    r1_clock_tree_and_routing
R4     7820344    slc_bank  routed     -134 [5]_   -1,962    -104.6     0          0 [6]_     22,862    not kept    r1_clock_tree_and_routing
R5     aa2e245    slc_tag   grt fail   +9.6        0         -66.7      47         not run    not kept  not kept    r1_clock_tree_and_routing
=====  =========  ========  =========  ==========  ========  =========  =========  =========  ========  ==========  ===================

.. [1] mesh_clk paths only. The whole design read -3,627 ps and -116,060 ps,
   because rp_rdata was driven from mesh_clk flops (fixed in ebf9376).
.. [2] Detailed placement stopped on one cell (DPL-0036), so no placed timing
   exists for this run.
.. [3] One path, the last flop of a mesh_clk chain to scan_out[41] in func
   mode. Every other mesh_clk path has at least +0.2 ps.
.. [5] Routed, with the flow's extracted parasitics and both corners loaded
   (at global routing -71.8 ps and -100.7 ps, after the tree -52.3 ps and
   -70.5 ps). The worst setup paths are the address and write enable of
   u_sub0_check and u_sub0_low, then the output b_dout_header[23]; the hold
   misses are input ports.
.. [6] The detailed router's own violation count after its last iteration.
   KLayout DRC and LVS have not run.
.. [4] Commit 322723f with the trial floorplan of the record (outline and
   channels in the configuration), which was not committed.

Cells are the placed standard cells without macros, taps and fill, and area
is their placed cell area (utilization times the free core area of the
plan's definition). Figures that were not kept are marked so.
