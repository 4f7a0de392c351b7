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
Timing is the slow corner (SS, 0.63 V, 100 C) in the func mode with OCV
derates and 30 ps setup uncertainty, at global placement with placement
parasitics. Routing, DRC and hold are not reached yet, so those columns read
"not run".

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
=====  =========  ========  =========  ==========  ========  =========  =========  =========  ========  ==========  ===================

.. [1] mesh_clk paths only. The whole design read -3,627 ps and -116,060 ps,
   because rp_rdata was driven from mesh_clk flops (fixed in ebf9376).
.. [2] Detailed placement stopped on one cell (DPL-0036), so no placed timing
   exists for this run.
.. [3] One path, the last flop of a mesh_clk chain to scan_out[41] in func
   mode. Every other mesh_clk path has at least +0.2 ps.

Cells are the placed standard cells without macros, taps and fill, and area
is their placed cell area (utilization times the free core area of the
plan's definition). Figures that were not kept are marked so.
