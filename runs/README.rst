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
overflow (for a failed global route, in tracks at its last report), and DRC
is the detailed router's count after its last iteration.

===  =======  ========  ========  ===========  ========  ========  ========  ========  ========  ==========  ============================
Run  Commit   Level     Stage     WNS (ps)     TNS (ps)  Hold      Overflow  DRC       Cells     Area (um2)  Record
===  =======  ========  ========  ===========  ========  ========  ========  ========  ========  ==========  ============================
P1   51093d8  slc_bank  placed    +0.4         0         not run   not run   not run   18,786    2,958       p1_trial_placement
P1   51093d8  slc_tag   placed    -15.8        -22.5     not run   not run   not run   33,678    not kept    p1_trial_placement
P1   51093d8  slc_top   placed    -81.2 [1]_   [1]_      not run   not run   not run   21,202    not kept    p1_trial_placement
P2   2378d3e  slc_bank  placed    +0.4         0         not run   not run   not run   18,786    2,958       p2_placement_fixes
P2   2378d3e  slc_tag   placed    -0.8         -1.6      not run   not run   not run   29,914    4,768       p2_placement_fixes
P2   2378d3e  slc_top   failed    [2]_         [2]_      not run   not run   not run   20,852    none        p2_placement_fixes
P3   0ce693c  slc_top   placed    -37.4 [3]_   -37.4     not run   not run   not run   20,858    not kept    p3_top_placement
R1   322723f  slc_bank  grt fail  -11.1        -144      -65.4     31,565    not run   not kept  not kept    r1_clock_tree_and_routing
R1   322723f  slc_tag   grt fail  +9.9         0         -38.2     6,615     not run   not kept  not kept    r1_clock_tree_and_routing
R1w  [4]_     slc_bank  grt fail  not kept     not kept  not kept  9,042     not run   not kept  not kept    r1_clock_tree_and_routing
R2   [4]_     slc_bank  grt fail  +0.1         0         -40.9     4,204     not run   not kept  not kept    r1_clock_tree_and_routing
R2   [4]_     slc_tag   grt fail  +7.8         0         -47.9     2,847     not run   not kept  not kept    r1_clock_tree_and_routing
R3   [4]_     slc_bank  grt fail  -24.9        -222      -77.4     17,362    not run   not kept  not kept    r1_clock_tree_and_routing
R3   7820344  slc_tag   grt fail  +10.2        0         -57.4     174       not run   not kept  not kept    r1_clock_tree_and_routing
R4   7820344  slc_bank  routed    -134 [5]_    -1,962    -104.6    0         0 [6]_    22,862    not kept    r1_clock_tree_and_routing
R5   aa2e245  slc_tag   grt fail  +9.6         0         -66.7     47        not run   not kept  not kept    r1_clock_tree_and_routing
R6   [7]_     slc_tag   grt fail  not kept     not kept  not kept  30        not run   not kept  not kept    r6_ports_tag_outline_and_top
R6   [7]_     slc_bank  stopped   -130.7 [8]_  not kept  not kept  0         not run   not kept  not kept    r6_ports_tag_outline_and_top
R7   [7]_     slc_bank  grt fail  -1.9         0         -37.7     8 [9]_    not run   not kept  not kept    r6_ports_tag_outline_and_top
R7   [7]_     slc_tag   stopped   not kept     not kept  not kept  0         51 [10]_  not kept  not kept    r6_ports_tag_outline_and_top
R8   8bb4196  slc_bank  routed    +7.6         0         -45.1     0         0         not kept  not kept    r6_ports_tag_outline_and_top
R9   cd336fc  slc_bank  routed    -84.9 [11]_  -281      -28.6     0         0         22,236    3,402       r6_ports_tag_outline_and_top
R9   cd336fc  slc_tag   routed    -6.8         -14.2     -36.5     0         1 [13]_   35,277    5,433       r6_ports_tag_outline_and_top
T1   [12]_    slc_top   stopped   -42.0        -994      -41.5     2,920     not run   not kept  not kept    r6_ports_tag_outline_and_top
T3   c6039b6  slc_top   stopped   -251.5       -11,262   -84.5     4,129     not run   not kept  not kept    r6_ports_tag_outline_and_top
T4   dfd12ab  slc_top   grt fail  -75.7        -1,924    +0.1      1,666     not run   not kept  not kept    r6_ports_tag_outline_and_top
R10  969b18f  slc_bank  routed    -84.9 [14]_  -281      -28.6     0         0         22,236    3,402       r10_top_routed
T5   969b18f  slc_top   stopped   -4.5         -4.5      +14.5     0         not run   not kept  not kept    r10_top_routed
T6   fd2ccfa  slc_top   routed    -120 [15]_   not kept  -11.0     0         259       not kept  not kept    r10_top_routed
R11  47f808f  slc_bank  grt fail  -41.8 [8]_   -1,487    -75.6     [9]_      not run   not kept  not kept    r11_rebuild
R11  47f808f  slc_bank  routed    -65.8 [16]_  -658      -75.7     0         0         21,930    3,346       r11_rebuild
R11  47f808f  slc_tag   routed    -13.8        -29       -30.0     0         0         35,288    5,383       r11_rebuild
T7   47f808f  slc_top   cts fail  [17]_        not kept  -97.3     not run   not run   not kept  not kept    r11_rebuild
T7   08ce54b  slc_top   routed    -120 [18]_   -6,026    -75.9     0         0         27,162    4,382       r11_rebuild
R12  6c01d8d  slc_bank  routed    -86.5 [19]_  not kept  -97.3     0         0         not kept  3,266       r12_closure
R12  0635a1c  slc_bank  eco       -56.4 [20]_  not kept  -110.9    0         0         not kept  3,266       r12_closure
R12  6c01d8d  slc_tag   routed    -9.6 [21]_   not kept  -46.2     0         0         not kept  not kept    r12_closure
T8   6c01d8d  slc_top   grt       -58.2 [22]_  not kept  -19.9     0         not run   not kept  not kept    r12_closure
R13  fa1ebf9  slc_bank  eco       -83.8 [23]_  -148.9    -3.0      0         0         20,703    3,238       r13_closure
R13  fa1ebf9  slc_tag   routed    -4.8 [25]_   not kept  -29.5     0         0         not kept  not kept    r13_closure
T9   fa1ebf9  slc_top   grt       -9.7 [24]_   -17.1     +15.0     0         not run   not kept  not kept    r13_closure
R14  ea35ae7  slc_tag   eco       -84.8 [26]_  not kept  -15.9     0         0         not kept  5,207       r14_eco_rework
R14  857960d  slc_bank  eco fail  not kept     not kept  not kept  0         76 [27]_  not kept  not kept    r14_eco_rework
T10  ea35ae7  slc_top   grt       +10.3 [28]_  not kept  +8.7      0         not run   not kept  not kept    r14_eco_rework
R15  857960d  slc_tag   eco       -12.8 [29]_  -128.4    -20.4     0         0         not kept  5,207       r14_eco_rework
R16  de250bb  slc_bank  eco       -13.4 [30]_  -23.7     -3.3      0         0         20,605    3,233       r16_clock_trunk
R16  de250bb  slc_tag   eco       -6.6 [31]_   -6.6      -12.7     0         0         33,701    5,209       r16_clock_trunk
T11  693a2dc  slc_top   route     +11.2 [32]_  not kept  +15.0     0         65        not kept  not kept    r16_clock_trunk
R17  b172a52  slc_bank  eco       -13.0 [33]_  -14.5     -1.6      0         0         not kept  not kept    r17_corner_budgets
R17  b172a52  slc_tag   eco       -8.2 [34]_   -10.5     -13.2     0         0         not kept  not kept    r17_corner_budgets
R17  5a536c3  slc_bank  eco       +0.3 [35]_   0         +1.6      0         0         20,638    3,235       r17_corner_budgets
R17  5a536c3  slc_tag   eco       +4.0 [36]_   0         -13.0     0         0         not kept  not kept    r17_corner_budgets
R17  40c04f2  slc_tag   eco       +2.1 [37]_   0         -12.9     0         0         33,710    5,210       r17_corner_budgets
T13  72e3b7b  slc_top   grt fail  +10.8 [38]_  not kept  -10.6     [38]_     not run   not kept  not kept    t13_top_transport
T13  b0a1416  slc_top   route     +10.1 [39]_  0         +15.0     0         0         not kept  not kept    t13_top_transport
T13  acdde64  slc_top   eco       -113 [40]_   -695.5    -17.3     0         0         24,768    4,205       t13_top_transport
R18  44fe9a0  slc_tag   grt       -4.8 [41]_   not kept  -50.2     0         not run   not kept  not kept    r18_t14_shares_and_modes
R18  44fe9a0  slc_tag   eco fail  -5.5 [42]_   not kept  -12.0     0         564       not kept  not kept    r18_t14_shares_and_modes
R18  9a174f0  slc_tag   eco       -1.9 [43]_   -1.9      -15.2     0         0         not kept  5,195       r18_t14_shares_and_modes
T14  43947cc  slc_top   cts fail  -218 [44]_   not kept  -68.3     not run   not run   not kept  not kept    r18_t14_shares_and_modes
T14  43947cc  slc_top   grt       +12.8 [45]_  0         +15.0     0         not run   28,666    not kept    r18_t14_shares_and_modes
R18  6587ea3  slc_tag   eco b     +2.9 [46]_   0         +7.1      0         0         33,516    5,204       r18b_t14_eco_restart
T14  d7e4674  slc_top   cts       +10.2 [47]_  0         +12.6     not run   not run   not kept  not kept    r18b_t14_eco_restart
T14  d7e4674  slc_top   grt       +10.0 [47]_  0         +12.2     0         not run   28,729    4,763       r18b_t14_eco_restart
T14  d7e4674  slc_top   route     -84.0 [48]_  not kept  -39.3     0         0         28,729    4,763       r18b_t14_eco_restart
T14  d7e4674  slc_top   eco       +2.0 [49]_   0         -15.9     0         0         28,729    4,763       r18b_t14_eco_restart
U4   0447d47  slc_top   eco fail  -716 [50]_   not kept  -214.2    not kept  0         not kept  not kept    t14b_top_eco_repair
U5   6e3ec53  slc_top   eco fail  not run      not run   not run   not kept  [51]_     not kept  not kept    t14b_top_eco_repair
T14  5f0cd45  slc_top   eco b     +2.3 [52]_   0         -8.4      0         0         29,531    4,904       t14b_top_eco_repair
R19  c8350a7  slc_bank  route     -22.0 [53]_  not kept  -21.0     0         0         not kept  not kept    r19_repairs_rebuild
R19  c8350a7  slc_bank  eco       +0.3 [54]_   0         +1.6      0         0         20,638    3,235       r19_repairs_rebuild
R19  ecab418  slc_tag   cts       +1.5 [55]_   not kept  -9.1      not run   not run   not kept  not kept    r19_repairs_rebuild
R19  ecab418  slc_tag   grt       +3.0 [56]_   not kept  -12.5     0         not run   not kept  not kept    r19_repairs_rebuild
R21  ff7fa97  slc_bank  route     -22.0 [57]_  not kept  -21.0     0         0         not kept  not kept    r21_partitions_rebuild
R21  ff7fa97  slc_bank  eco       +0.3 [58]_   0         +1.6      0         0         20,638    3,235       r21_partitions_rebuild
R21  ff7fa97  slc_tag   cts       +1.5 [59]_   0         -9.1      not run   not run   not kept  not kept    r21_partitions_rebuild
R21  ff7fa97  slc_tag   grt       +3.0 [59]_   0         -12.5     0         not run   not kept  not kept    r21_partitions_rebuild
R21  ff7fa97  slc_tag   stopped   not run      not run   not run   0         19 [60]_  not kept  not kept    r21_partitions_rebuild
R22  ff7fa97  slc_tag   route     not run      not run   not run   0         0 [61]_   not kept  not kept    r22_tag_route
R22  54ec8e3  slc_tag   eco       -0.1 [62]_   0         +8.2      0         0         not kept  not kept    r22_tag_route
R23  ec7006f  slc_tag   cts       +3.6 [63]_   0         -18.5     not run   not run   not kept  not kept    r23_queue_pairing_tag
R23  ec7006f  slc_tag   grt       -39.1 [64]_  -1,665.9  -21.5     0         not run   not kept  not kept    r23_queue_pairing_tag
R23  ec7006f  slc_tag   stopped   not run      not run   not run   0         15,055    not kept  not kept    r23_queue_pairing_tag
R23  3b3287c  slc_tag   cts       +1.7 [65]_   0         -59.1     not run   not run   not kept  not kept    r23_queue_pairing_tag
R23  3b3287c  slc_tag   grt       -2.3 [66]_   not kept  -51.0     0         not run   34,815    5,334       r23_queue_pairing_tag
R24  4e607bd  slc_bank  eco       +0.3 [67]_   not kept  +1.6      0         0         not kept  not kept    r24_empty_build_rebuild
R24  4e607bd  slc_tag   cts       +1.7 [68]_   not kept  -59.1     not run   not run   not kept  not kept    r24_empty_build_rebuild
R24  4e607bd  slc_tag   grt       -2.3 [68]_   -11.9     -51.0     0         not run   not kept  not kept    r24_empty_build_rebuild
R24  4e607bd  slc_tag   stopped   see [69]_    not run   not run   0         2,994     not kept  not kept    r24_empty_build_rebuild
R24  [70]_    slc_tag   grt       -122.7       not kept  -47.4     not kept  not run   not kept  not kept    r24_empty_build_rebuild
R24  [71]_    slc_tag   grt       -21.1        -97.3     -67.5     0         16,391    not kept  not kept    r24_empty_build_rebuild
R24  4e607bd  slc_top   cts       +10.3 [72]_  0         -34.0     not run   not run   not kept  not kept    r24_empty_build_rebuild
===  =======  ========  ========  ===========  ========  ========  ========  ========  ========  ==========  ============================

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
.. [7] The working tree between commits b17203a and 8bb4196; the record says
   which of the changes of 8bb4196 each run had.
.. [8] Stopped during the repair after global routing; the figure is that
   repair's worst slack on global-routing parasitics.
.. [9] The incremental global route after the repair failed (GRT-0232).
.. [10] Detailed routing stopped by hand with this many violations left, all
   at the south-edge M5 pins beside the ends of the M5 straps (section 8 of
   the record).
.. [11] From here on the routed figures are `signoff run`'s, worst over SS,
   TT and FF and both modes; the columns before the router's are the flow's
   after the tree.
.. [12] Commit 8bb4196 with the trial views of the record's section 5.
.. [13] The detailed router's own count; sign-off's router check on the
   same database found none.
.. [14] Routed again from the tree of run R9 after a stamp fault had cleaned
   its routing; every sign-off figure equals run R9's.
.. [15] Sign-off's, worst over SS, TT and FF and both modes, on the layout
   of run T6 with commit 85b0fb1's sign-off files; the flow read +10.0 ps
   setup and +15.0 ps hold after its repair at global routing. The
   router's count is after 6 iterations, a limit set on the command line for
   time.

.. [16] Output setup at SS; input setup -30.7 ps. Without the repair at
   global routing (SKIP_INCREMENTAL_REPAIR), which failed in the run above.
.. [17] The hold repair after the tree stopped at its buffer limit
   (RSZ-0060) with this worst hold: the clock hook had delayed a bank clock
   pin as an early port register.
.. [18] Sign-off's on the layout of commit 08ce54b, built against the tag's
   early views, with the delay-chain nets renamed by delay_net_names.tcl
   (commit 2c3c6ba); the flow read -2.7 ps setup and +15.0 ps hold after its
   repair at global routing.
.. [19] The ECO stage's figures before its repair, with extracted parasitics,
   flow mode; after the tree the flow read -8.2 ps setup and -46.0 ps hold.
.. [20] Sign-off's output setup at SS after the ECO stage; register setup
   -41.6 ps, hold on inputs -110.9 ps. SIGNOFF FAIL on routing, drc and lvs,
   which the ECO's extraction after the reroute caused by dropping patch
   wires.
.. [21] The flow after global routing and its repair; hold is after the tree.
   Detailed routing ended with no violation after 12 iterations; no ECO,
   finish or sign-off.
.. [22] The flow after global routing and its repair, estimated parasitics,
   with the bank's early views of R12 and the tag's views of R11; not routed
   further.
.. [23] Sign-off's setup at SS on b_cmd_valid after the ECO stage, with its
   TNS; hold is at FF. SIGNOFF FAIL on electrical (one slew pin) with slack
   and clocks open; routing, drc, lvs and ir pass.
.. [24] The flow after global routing and its repair, with the bank's final
   views of R12 and the tag's views of R11; hold is the repair's figure with
   its 15 ps margin met. Not routed further.
.. [25] The flow after global routing and its repair; hold is after the tree.
   Detailed routing ended with no violation after 8 iterations; the ECO
   stage then failed with 1,584 violations in its reroute.
.. [26] Sign-off's setup at SS with the committed constraints (a slack run),
   on scan_in into the class-log chain heads, which the ECO had repaired
   under a scan-input budget that was then withdrawn; hold is at FF. The
   database was lost to a stamp clean (record section 7).
.. [27] Every reroute of the ECO stage ended at 67 to 76 violations along the
   north pin edge; no finished database.
.. [28] The flow after global routing and its repair (the repair tables'
   final rows), with tag views of the lost R14 database and bank views of
   R13. Not routed further.
.. [29] Sign-off's setup at SS with its TNS; hold is at FF. SIGNOFF FAIL with
   slack open; routing, drc, lvs, ir, electrical and clocks pass.
.. [30] Sign-off's setup at SS with its TNS, scan_in into two scan chain
   heads behind ECO delay cells; hold is at FF. SIGNOFF FAIL with slack open
   and 27 checks passing. Attempt R16 d of the record met setup (+5.1 ps)
   and left hold at -7.4 ps at FF.
.. [31] Sign-off's setup at SS on t_cfg_slice[5]; hold is at FF. SIGNOFF FAIL
   with slack open and 27 checks passing. Attempt R16 b of the record met
   setup (+1.9 ps) and left hold at -23.7 ps at FF.
.. [32] The flow after global routing and its repair, with the bank views of
   R13 and the tag views of R15; floorplan to the tree on the flow files of
   commit 0840130. Detailed routing ended its 12 iterations at 65
   violations, all at the notch corner; no ECO, finish or sign-off.
.. [33] Attempt R17 a: sign-off's setup at SS (a slack run) on b_cmd_valid,
   with its TNS; hold is at FF on b_cmd_sub[0].
.. [34] Attempt R17 a: sign-off's setup at SS (a slack run) on
   t_done_entry[9]; hold is at FF (73 endpoints).
.. [35] Attempt R17 c: SIGNOFF PASS, the full `signoff run` with 28 checks
   passing; setup at SS, hold at FF (+8.4 ps at TT, +18.8 ps at SS).
.. [36] Attempt R17 c: sign-off's setup at SS (the slack item of a full run
   that was stopped later); hold is at FF (54 endpoints), -8.8 ps at TT (36),
   SS met.
.. [37] Attempt R17 d: the full `signoff run`, SIGNOFF OPEN with slack open
   on its pending row and 27 checks passing; setup at SS, hold at FF (29
   endpoints), -9.0 ps at TT (8), SS met.
.. [38] Trial T13 a, the data-in FIFO moved to mid-spine: the flow after the
   tree and its repair. Global routing was stopped after 10 of its 60 extra
   iterations with 10,817 congested gcells around the FIFO; no detailed
   route.
.. [39] Run T13 b: the flow after global routing and its repair, with the
   signal layers' capacitance at 1.15 times; detailed routing with no
   violation in 1 h 10 min at 12 threads.
.. [40] Run T13 b: `signoff run` without drc, lvs, gatesim, coverage,
   mutants, frozen, rebuilt, faults and record (no verdict), setup at SS in
   func on scan inputs into chain heads (-394.8 ps at SS in shift on
   scan_en), hold at FF (38 endpoints); functional paths meet setup. The ECO
   kept the routing and made threshold swaps only.
.. [41] Run R18, the tag from synthesis with an input hold share of 30 ps:
   the flow after global routing and its repair (R17 d: hold -70.2 ps).
   Detailed routing ended at 0 violations in 1 h 13 min at ten threads.
.. [42] Run R18's ECO with repair: worst setup and hold in its extraction
   before repair, at SS. Its reroute stood at 544 to 564 violations with
   kept wires and after a reroute of every signal net, and was stopped.
.. [43] Run R18's ECO keeping the routing (threshold swaps only): the full
   `signoff run`, SIGNOFF FAIL (electrical: 34 pins over 0.32 ns at SS;
   slack open). Setup at SS on one endpoint; hold at SS (43 endpoints),
   -11.9 ps at TT (47), -10.3 ps at FF (45).
.. [44] Trial U1 of run T14 (against the R17 d tag views, in its own build
   folder): scan inputs timed at the func period in the flow and a hold
   margin of 35 ps. The repair after the tree left setup at -218.5 ps at SS
   on the head of chain 41 and inserted 6,047 hold cells before the buffer cap
   stopped it (RSZ-0060); hold WNS there.
.. [45] Trial U2 of run T14 (against the R17 d tag views): the flow of
   commit 43947cc (its func-mode exception aside, which the flow does not
   read), after global routing and its repair; 4,351 buffers from the 200 ps
   slew limit and 849 hold cells at global routing. Its detailed routing at
   four threads stood at 14 violations after seven iterations when the
   record was written (run record, section 10).
.. [46] Run R18 b, R18's routed database with the ECO stage of commit
   6587ea3 (a router stop reruns the stage in a new session): the full
   `signoff run`, SIGNOFF PASS (commit 20fde1b). Setup at SS, hold at FF
   (+11.0 ps at SS, +9.6 ps at TT). The reroute went from 980 violations to
   0 in six iterations.
.. [47] Run T14 proper, against the R17 c bank and the tag views of R18 as
   they stood before R18 b: the flow after the tree and after global routing
   with its repair (4,419 buffers from the 200 ps slew limit, 4 hold cells).
.. [48] Run T14's detailed routing on the kept global route at 14 threads:
   0 violations after seven iterations in 58.5 minutes. Setup at SS and
   hold at FF in the ECO's extraction of the routed database, before its
   swaps (61 and 105 endpoints).
.. [49] Run T14 after its ECO (routing kept, 127 threshold swaps) and
   finish: the full `signoff run` on commit 93cdcd1's sign-off files,
   SIGNOFF FAIL (crossings and levels on configuration, fixed in commits
   5fb4bf6 and the pending rows; slack, clocks and electrical open). Setup
   at SS, hold at FF (10 endpoints).

.. [50] Trial U4, the ECO stage of commit 0447d47 on T14's routed database
   (BUFx4 delay stages ahead of early port registers): the extraction of
   its rerouted database, setup at SS on 284 endpoints and hold at FF on
   323, with signal and clock nets detoured by its incremental global route
   (1,647 s, 56,400 um more wire than T14); its second pass stopped
   (RSZ-0074).
.. [51] Trial U5, the ECO stage of commit 6e3ec53 on T14's routed database:
   detailed routing stopped before its first iteration at three port delay
   chains left without loads (DRT-0222).
.. [52] Run T14 b, T14's routed database with the ECO stage of commit
   5f0cd45 (repair, reroute, port-register clock edits, one pass) and
   finish: the full `signoff run`, SIGNOFF OPEN (slack and clocks on their
   pending rows, 27 checks passing). Setup at SS, hold at FF (4 endpoints).
   The reroute went from 17,550 violations to 0 in nine iterations.
.. [53] Run R19, the bank rebuilt from synthesis on its unchanged RTL at six
   threads: the ECO's extraction of the routed database before repair,
   setup at SS, hold at SS (-18.6 ps at FF). Detailed routing 0 violations
   after four iterations in 4,301 s.
.. [54] Run R19 after the ECO and finish, the figures of R17 c: the full
   `signoff run` on commit 7ed4758's sign-off files, SIGNOFF PASS with 28
   checks passing. Setup at SS, hold at FF.
.. [55] Run R19, the tag on the repaired RTL at eight threads, after the
   clock tree and its repair in the flow mode with placement parasitics:
   setup at SS, 4 endpoints short of the 10 ps margin; hold at its stalled
   worst (cfg_mem_node_q[5]/D).
.. [56] Run R19, the tag after global routing and its repair, in the flow
   mode with global-routing parasitics: setup at SS, 2 endpoints short of
   the 10 ps margin; hold at its worst (cfg_mem_node_q[4]/D). Detailed
   routing had not ended at the commit of its record.
.. [57] Run R21, the bank rebuilt from synthesis on an empty build folder at
   six threads, the inputs of R19: the ECO's extraction of the routed
   database before repair, setup at SS, hold at SS (-18.6 ps at FF).
   Detailed routing 0 violations in 4,592 s.
.. [58] Run R21 after the ECO and finish: the full `signoff run` on the
   sign-off files of commit 8069dca, SIGNOFF PASS with 28 checks passing,
   every figure equal to R19's. Setup at SS, hold at FF.
.. [59] Run R21, the tag from synthesis on an empty build folder at eight
   threads, the inputs of R19, which it repeats: after the clock tree and
   its repair (placement parasitics) and after global routing and its
   repair (global-routing parasitics), in the flow mode. Setup at SS, hold
   at its worst on cfg_mem_node_q[5]/D and cfg_mem_node_q[4]/D.
.. [60] Run R21, the tag's detailed routing at eight threads: 19 violations
   after its sixth iteration, about 3 hours in, when the run was stopped
   with the working period; no ECO, finish or sign-off.
.. [61] Run R22, detailed routing of R21's kept global route at twelve
   threads: 0 violations after ten iterations, 3 h 47 min.
.. [62] Run R22 after the ECO and finish: `signoff run` gives SIGNOFF
   FAIL, with 39 nets left without wire by the ECO's reroute (routing,
   lvs and parasitics fail) and output setup -0.1 ps at SS on
   t_err_uncorrectable. Hold at FF.
.. [63] Run R23, the tag on the RTL of commit fcc30dd at a placement density
   of 0.50, eight threads, after the clock tree and its repair.
.. [64] Run R23 at 0.50 after the global route's repair; setup and TNS
   from a session on its 5_1_grt.odb at SS with global-route parasitics,
   hold from the repair's own log. Every one of the worst 40 setup paths
   runs from an input port into its port register; the detailed route's first iteration ended
   at 15,055 violations and the run was stopped in the second.
.. [65] Run R23 at the common density of 0.62 (flow files of commit
   3b3287c), six threads, in a build folder of its own. Hold is scan_in[2]
   into a class-log chain head behind its row's clock gate.
.. [66] Run R23 at 0.62 after the global route's repair, from the repair's
   own log: 7 endpoints under the 10 ps setup margin; hold on the scan
   input into the same class-log chain head. Its database is the tag's
   start for detailed routing.
.. [67] Run R24, from an empty build folder: the bank's flow at six threads
   on commit 4e607bd, the ECO's extraction after the stage (setup at SS,
   hold at FF); not signed off.
.. [68] Run R24, the tag from an empty build folder at eight threads,
   figure for figure run R23 at 0.62; the global route's figures are from
   its repair's log (7 endpoints under the 10 ps margin, TNS -11.9 ps).
.. [69] Run R24: 15,864 violations after iteration 0 and 2,994 after
   iteration 1; stopped in iteration 2.
.. [70] Run R24's trial with one site of padding in global and detailed
   placement for the tag (a scratch worktree of commit 4e607bd, four
   threads): figures from the running global route's repair, which was
   stopped after 1,450 iterations; hold is the tree's.
.. [71] Run R24's trial with one site of padding in detailed placement only,
   on a copy of R24's global route: legalized, routed again globally
   without repair, timed with global-route parasitics at SS and FF; DRC is
   the first detailed-route iteration.
.. [72] Run R24, the top on the bank's R24 views and the tag's early views
   of its global route, three threads, after the tree and its repair.

Cells are the placed standard cells without macros, taps and fill, and area
is their placed cell area (utilization times the free core area of the
plan's definition). Figures that were not kept are marked so.
