run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
syn-1a,first RTL (uncommitted),l2c_bank,synthesis,,,,,,6547,8 entries; 42273 cells; 11057 flip-flops
syn-1b,first RTL (uncommitted),l2c_bank,synthesis,,,,,,,6 entries; 36053 cells; 9811 flip-flops
syn-1c,first RTL (uncommitted),l2c_bank,synthesis,,,,,,,12 entries; 48830 cells; 13462 flip-flops
syn-1d,first RTL (uncommitted),l2c,synthesis,,,,,,,point-to-point strip; 55554 cells; 22705 flip-flops
syn-2,83a18d0,l2c_bank,synthesis,,,,,,,6 entries; 37827 cells; 9847 flip-flops
syn-3,ac29d69,l2c,synthesis,,,,,,,shared strip buses; 43884 cells; 17269 flip-flops
pnr-bank-0,first RTL (uncommitted),l2c_bank,placement,-0.0309,-20.4,,0,,,8 entries; 307.584 x 131.76 um; utilization 55.6%; input budget 841 ps
pnr-top-0,first RTL (uncommitted),l2c,placement,-1.02,-2112,,78% of die over capacity,,,point-to-point strip; 6786 nets at the hub cut
syn-4,83a18d0,l2c_bank,synthesis,,,,,,5705,6 entries; 36784 cells; 9884 flip-flops; make synth-bank
pnr-bank-1,83a18d0,l2c_bank,placement,-0.1487,-15.253,,,,21194,293.760 x 131.760 um; utilization 55.0%; before repair
pnr-bank-1,83a18d0,l2c_bank,repair,0.0831,0,,0,,21313,utilization 55.1%; global route 18.6% used; worst 121% at one spot
pnr-top-1,35b867a,l2c,repair,-0.7849,-376.442,,20902,,170493,1283.904 x 198 um; utilization 67%; 6646 buffers; busiest cuts 1777 south and 1860 north
pnr-top-2,90ccf22,l2c,repair,-0.7068,-353.986,,11229,,170659,ready registers at the switch; APB capture; outer up-link stages; tightest spot 298%
final-l2c,9ba5ebe,l2c,bench and mutants,,,,,,,12 runs pass; mutants 26 of 30 all and 17 of 20 control
final-l2c_bank,9ba5ebe,l2c_bank,bench and mutants,,,,,,,12 runs pass; mutants 26 of 30 all and 19 of 20 control
pnr-top-3r,7614c24 (scripts uncommitted),l2c,repair,-2.3701,-393.040,,11229,,170659,pnr-top-2 layout timed with the reset bound through the synchronizer clear
pnr-top-3a,7614c24 (scripts uncommitted),l2c,repair,-3.3237,-6948.099,,,,172607,36 um north strip cut into port and response bands; stopped in setup repair
pnr-top-3b,7614c24 (scripts uncommitted),l2c,repair,-0.8625,-200.619,,46478,,171991,north strip 54 um; switch 235 um; response buffers by bank; stations over the pin span; overflow from a separate global route
pnr-top-3c,7614c24 (scripts uncommitted),l2c,repair,-1.5629,-919.588,,12098,,171415,switch 352 um; stations 68 um under the middle of the pins
pnr-top-3d,7614c24 (scripts uncommitted),l2c,repair,-0.8232,-231.415,,32813,,171104,switch 235 um with the stations of 3c
pnr-top-3e,7614c24 (scripts uncommitted),l2c,repair,-2.4140,-4696.698,,,,172651,3c with a band for each core's port stages; stopped in global route
pnr-top-3f,7614c24 (scripts uncommitted),l2c,repair,-1.6078,-1292.699,,16145,,171662,3c with the reset synchronizer west of the switch
pnr-top-3g,7614c24 (scripts uncommitted),l2c,repair,-1.1633,-869.869,,14021,,171420,3c with the reset fan-out by region
pnr-top-3h,7614c24 (scripts uncommitted),l2c,repair,-1.5548,-841.886,,10552,,171657,3g with cells outside regions on their neighbours' reset buffer
pnr-top-3i,7614c24 (scripts uncommitted),l2c,repair,-5.4445,-4561.856,,,,178186,3h with a 120 ps transition limit; stopped after electrical repair
pnr-top-3j,7614c24 (scripts uncommitted),l2c,repair,-0.5800,-87.540,,13061,,170349,3h with the switch at 235 um; kept; 481 endpoints miss; TNS -87.2 ns with the 10 ns presetn bound
pnr-top-3k,7614c24 (scripts uncommitted),l2c,repair,-0.5501,-358.389,,12805,,170282,3j with the hub box around the writeback macros; not kept
pnr-top-4a,ed18176 (scripts uncommitted),l2c,repair,-0.5706,-137.112,,15061,,171388,pnr-top-3j scripts on today's netlist; 885 endpoints miss
pnr-top-4b,ed18176 (scripts uncommitted),l2c,repair,-0.6409,-167.646,,3056,,171991,buffer trunks to the gated outputs; reset polarity faults
pnr-top-4c,ed18176 (scripts uncommitted),l2c,repair,-1.1330,-382.002,,6712,,170673,4b with synchronous reset trunks; repair taken back; reset polarity faults
pnr-top-4d,ed18176 (scripts uncommitted),l2c,repair,-0.6718,-46.254,,4000,,170626,4c with merge gates in the stages' boxes and scan false paths; reset polarity faults
pnr-top-4e,ed18176 (scripts uncommitted),l2c,repair,-0.9713,-405.264,,16459,,170771,4d with inverter gating trunks and gates at the pins; repair taken back; reset polarity faults
pnr-top-4f,ed18176 (scripts uncommitted),l2c,repair,-1.2749,-102.009,,115092,,171622,4e with all merge gates in the stages' boxes and the relay at x = 980; reset polarity faults
pnr-top-4g,ed18176 (scripts uncommitted),l2c,repair,-0.4178,-28.979,,175591,,172011,4f with the relay at x = 607; reset polarity faults
pnr-top-4h,ed18176 (scripts uncommitted),l2c,repair,-0.5911,-44.374,,130548,,171623,4g with the relay west of station 2; reset polarity faults
pnr-top-4i,ed18176 (scripts uncommitted),l2c,repair,-0.7430,-106.375,,5136,,171540,4g with merge gates at the source nearest the stage; reset polarity faults
pnr-top-4j,ed18176 (scripts uncommitted),l2c,repair,-0.7600,-259.439,,1515,,170505,4i with stage loads followed; repair taken back; reset polarity faults
pnr-top-4k,ed18176 (scripts uncommitted),l2c,repair,-0.5138,-21.674,,73886,,171291,4i with the relay's merges in its box; reset polarity faults
pnr-top-4m,ed18176 (scripts uncommitted),l2c,repair,-0.8398,-215.088,,73358,,170635,4k with reset polarity fixed and inverter trunks; repair taken back
pnr-top-4n,ed18176 (scripts uncommitted),l2c,repair,-0.8520,-235.555,,72433,,170669,4m at placement density 0.60; repair taken back
pnr-top-4o,ed18176 (scripts uncommitted),l2c,repair,-0.5810,-62.182,,78046,,172439,4m at placement density 0.50
pnr-top-4p,ed18176 (scripts uncommitted),l2c,repair,-0.4064,-59.498,,4727,,171090,4o with the relay's merges left to the neighbour passes; kept; 463 endpoints miss
pnr-top-4q,ed18176 (scripts uncommitted),l2c,repair,-0.9031,-149.631,,5360,,170483,4o with the relay's merges at station 2
route-bank-1,cb0a60d,l2c_bank,sign-off,0.0228,0,0.0024,0,0,38706,routed; 37297 cells; utilization 55.9%; IR 0.57%; gatesim and structure fail
route-top-1,dab1002 (scripts uncommitted),l2c,repair,-0.9450,-201.602,,15525,,171111,new synthesis of 45238 cells on the pnr-top-3j floorplan; overflow at full capacity after 8 rounds
route-top-1,dab1002 (scripts uncommitted),l2c,cts,-1.1853,-57.546,0.0079,,,171113,regions released and skew bound 70 ps; clk port registers within -3.0 to +11.3 ps of their mean
route-top-1,dab1002 (scripts uncommitted),l2c,route,-2.5533,-1254.176,-0.0123,123602,235168,,overflow and 111 crowded pins accepted; 31985 buffers from repair on the global routes; detailed route stopped at 30 min
route-top-1,dab1002 (scripts uncommitted),l2c,final,-1.8479,-304.160,-0.0084,,235154,173859,extraction refused with 39784 faults so timing on placement estimates; GDS with the partition GDS as macro
pnr-top-5a,65c876a (scripts uncommitted),l2c,repair,-0.5211,-33.335,,3753,,171056,pnr-top-4p settings on the routed partition's views; 344 endpoints miss
pnr-top-5b,65c876a (scripts uncommitted),l2c,repair,-0.4609,-28.025,,436,,171080,5a with status pipe stages in station and relay; configuration input cone in the hub; shared reset gates copied
pnr-top-5c,65c876a (scripts uncommitted),l2c,repair,-0.4546,-28.399,,2718,,171029,5b with scan outputs false in functional mode; global-route estimate -0.5233 and -93.7
pnr-top-5d,65c876a (scripts uncommitted),l2c,repair,-0.4456,-32.335,,2987,,170992,5c at placement density 0.49
pnr-top-5e,65c876a (scripts uncommitted),l2c,repair,-0.5564,-39.389,,1098,,170944,5c at placement density 0.51
pnr-top-5f,65c876a (scripts uncommitted),l2c,repair,-0.3694,-24.149,,811,,171034,5c with a south strip of 36.72 um
pnr-top-5g,65c876a (scripts uncommitted),l2c,repair,-0.1509,-4.575,,20,,171073,5f with a north strip of 59.4 um and a 211 um switch; die 1283.904 x 227.88 um; kept; 142 endpoints miss; global-route estimate -0.2104 and -5.8
pnr-top-5h,65c876a (scripts uncommitted),l2c,repair,-0.1945,-8.314,,2,,170929,5g at placement density 0.49
pnr-top-5i,65c876a (scripts uncommitted),l2c,repair,-0.2126,-11.679,,107,,170913,5g at placement density 0.51
pnr-top-5j,65c876a (scripts uncommitted),l2c,repair,-0.4368,-15.647,,102,,170932,5g with a south strip of 41.04 um
pnr-top-5k,65c876a (scripts uncommitted),l2c,floorplan,,,,,,,5g with a north strip of 64.8 um; stopped: the 195 um switch leaves too few core pin slots
pnr-top-5m,65c876a (scripts uncommitted),l2c,repair,-0.7121,-64.704,,24,,171079,5g with the switch held at 235 um; 689 endpoints miss
route-bank-2,4315fc1,l2c_bank,sign-off,0.0228,0,0.0024,0,0,38706,rebuilt on eight threads with the same figures; SIGNOFF PASS (27 checks)
route-top-2,e22e825,l2c,final,-1.0632,-128.289,-0.0040,57852,125247,292576,pnr-top-5g floorplan on eight threads; placement estimates after route; repair stage read -0.361 ns
flat-1,e22e825,l2c and l2c_bank,flat timing,-0.9973,-280.238,-0.0242,,,,func and shift at SS and FF; parasitics of route-top-2 and route-bank-2
pnr-top-6a,d38e24a (scripts uncommitted),l2c,repair,-0.1500,-7.898,,85022,,171060,rebuilt on four threads; pins clear of the straps; global route with the partition's shares (M2 0.30; M3 and up 0.20) held back; its estimate -0.4221 and -61.9
pnr-top-6b,d38e24a (scripts uncommitted),l2c,repair,-0.1503,-4.247,,54897,,171089,6a with a north strip of 70.2 um (switch 178 um); global-route estimate -0.2001 and -11.1; kept
pnr-top-6c,d38e24a (scripts uncommitted),l2c,repair,-0.1500,-7.898,,85022,,171060,6a on two threads; the same layout as 6a
pnr-top-6d,d38e24a (scripts uncommitted),l2c,repair,-0.3077,-90.097,,219318,,171198,6a with each core's response stage in a 12 um band of its column under the pins; taken back
pnr-top-6e,d38e24a (scripts uncommitted),l2c,repair,-0.1976,-9.719,,103042,,171057,6b with the same response bands; taken back
route-top-3,568d06a,l2c,route,-0.3973,-113.028,0.0051,1186,13228,,pnr-top-6b floorplan through the tree and detailed route on eight threads; tree stage read -0.1720 and hold +0.0074; figures of the global-route estimate; 9900 markers at the partitions' edges
route-top-4,2d2e60e,l2c,final,-0.3746,-50.41,-0.0263,506,12,172112,pnr-top-6b floorplan with the clipped partition abstract; sign-off extraction at SS and FF (flow extraction -0.3246 and hold -0.0076); 730 setup endpoints miss
flat-2,2d2e60e,l2c and l2c_bank,flat timing,-0.3744,-47.765,-0.0476,,,,func and shift at SS and FF; parasitics of route-top-4 and route-bank-2 as sign-off wrote them
route-top-5,21ffbd0,l2c,eco,-0.0442,,0.0055,,45,173449,route-top-4 flow with setup repair on the global routes (sign-off extraction -0.1286 and hold -0.0009 before the ECO); ECO figures on that extraction; 45 markers after its route
route-top-6,6ba6abc,l2c,eco,-0.00005,-0.0000,0.00008,,16,173618,dense M8/M9 mesh and moved VSS feed points; sign-off extraction -0.0749 and hold -0.0063 before the ECO; ECO figures on that extraction; 4569 hold buffers at the core pins; 16 markers after three rip-up rounds
route-top-7,997bcd5,l2c,signoff,0.0044,0.0000,-0.0049,,1,174082,whole sign-off run: setup met at every corner; hold met in func (+0.0115 at FF) and -0.0049 at FF in shift on 3 scan inputs; LVS and DRC clean; flow figures: sign-off extraction +0.0048 and hold +0.0008 before the ECO; route-stage port hold 3475 buffers; placed WNS -0.1435
route-top-7b,791d5f9,l2c,eco,0.0050,0.0000,0.0063,,1,,ECO of 791d5f9 (shift-mode scan inputs held too) on route-top-7's routed database; sign-off --only slack: every item passes; LVS passes
flat-3,997bcd5,l2c and l2c_bank,flat timing,-0.0222,-0.0222,-0.0244,,,,func SS setup -0.0222 and FF hold -0.0059; shift FF hold -0.0244; parasitics of route-top-7 and route-bank-2 as sign-off wrote them
route-top-8,38292c4,l2c,final,0.0105,0.0000,0.0013,,1,,committed flow rebuilt on eight threads; databases equal route-top-7's up to the tree stage; flow extraction; ECO and sign-off not run
pnr-top-7a,4f1ac1e,l2c,repair,-0.1539,-5.051,,14901,,,route-top-8's stitched placement; reset trunks on M6-M7 and nets over 100 um on M4-M7 at the repair stage; global route -0.3764
pnr-top-7b,4f1ac1e,l2c,repair,-0.1472,-7.369,,15437,,,trunks on M6-M7 and area priced at 20% for 1% of period at the repair stage; no reset path misses
pnr-top-7d,4f1ac1e,l2c,repair,-0.2328,-7.298,,7488,,,7b with the AXI write data registers in a region under the filter macros; switch response path leads
route-top-9,84ce586,l2c,repair,-0.2895,-24.797,,5412,,,7d settings at the floorplan and the memories' own M5 straps; routed with the one filter-macro marker and stopped in its extraction
pnr-top-7e,84ce586,l2c,repair,-0.1636,-5.911,,1719,,,gates between the switch and its response stages joined to a region; global route -0.1402
pnr-top-7f,84ce586,l2c,repair,-0.1379,-10.686,,1879,,,7e with partition nets over 200 um on M4-M7; global route -0.2242; dropped
pnr-top-7g,84ce586,l2c,repair,-0.1600,-4.883,,2810,,,7e at the tool's high effort; dropped
pnr-top-7h,84ce586,l2c,repair,-0.1725,-8.654,,2796,,,7e with wires of at most 100 um; 60 um read -0.4094; dropped
pnr-top-7i,84ce586,l2c,repair,0.0651,0.000,,1320,,,7e with the regions released before repair; global route -0.0767
route-top-10,f1e5a52,l2c,repair,0.0775,0.000,,610,,,regions released before repair and the switch gate rule; the route stage found no access to 267 pins of the upper filter macro (1.08 um gap off the M4 tracks)
route-top-11,f178120,l2c,final,-0.0948,-1.865,-0.0008,0,0,,placed +0.0559 (TNS 0); route stage on global routes -0.1343; 9271 route-stage hold buffers; sign-off extraction -0.1147 and hold -0.0023 before the ECO; ECO stopped at -0.1011
route-top-12,a9ff2f6,l2c,final,,,,,1208,,route-top-11 with the partition's supply straps in pieces; 1208 router markers at the core pins after the route's hour; stopped
route-top-13,a9ff2f6,l2c,route,-0.1091,,0.0079,,,,north strip's regions kept through repair (not committed); placed +0.0551; 10144 route-stage hold buffers; stopped
route-top-14,fb2f1b4,l2c,eco,-0.0827,-18.0,,,0,,"regions kept until the tree; placed -0.1688 (TNS -13.6); 3637 route-stage hold endpoints; ECO added 8164 hold buffers and routed clean; sign-off --only slack: setup -0.0827 over 627 endpoints at SS, every hold item passing"
flat-4,f178120,l2c and l2c_bank,flat timing,-0.0365,-0.1257,-0.0258,,,,func SS setup -0.0365 and FF hold -0.0258; shift SS +0.0324 and FF hold -0.0258; parasitics of route-top-11 (before its ECO) and route-bank-2 as sign-off wrote them
route-top-15,ed282e3 (floorplan trial),l2c,place,-0.0416,-0.19,,,,,6:1 outline; second writeback register file 28 um east of the first; hub logic free in the whole hub; stopped
route-top-16,ed282e3 (floorplan trial),l2c,place,-0.1204,-3.43,,,,,6:1 outline; register files stacked as before; axi_wready into the AXI write registers; stopped
route-top-17,ed282e3,l2c,route,-0.1362,,,,,,placed +0.0346 (TNS 0) with the register files in one column beside the hub end; 8341 tree-stage and 8121 route-stage hold buffers; stopped
route-top-18,3241f55 (trial),l2c,route,,,,,,,kit's HB delay cells with the default padding: 4532 tree-stage and 10050 route-stage hold cells; stopped
route-top-20,8ea89ce,l2c,route,-0.1614,,0.0057,,352,,HB cells on misses only and port inputs held from the tree stage: 3791 and 2356 hold cells; 352 markers after 15 minutes (311 at the hub's south-east corner); stopped
route-top-22,1c64747,l2c,eco,-0.1257,,-0.0243,,,,partition view at 295.488 um (not the frozen outline); core3_rsp_ready into the response stage behind five hold cells on its shared net; flow extraction; superseded
route-top-25,5534a7a,l2c,route,-0.1864,-41.13,,,6403,,committed flow on route-bank-3; placed +0.0261; route-stage repair from -0.3723; 6357 of 6403 markers in the core pins' band after nine minutes; stopped
route-top-26,5534a7a (trial),l2c,route,-0.3467,-164.43,,,11106,,gated trees first and rst_n over the hub's east end; placed +0.0422; route-stage setup repair taken back for hold (RSZ-9930); stopped
trial-A,5534a7a (trial),l2c,repair,0.0425,0,,177,,,route-top-26 with buffer gating trunks and the south trunk down the hub's east side; global route -0.0565 (TNS -0.64)
trial-B,5534a7a (trial),l2c,repair,0.0527,0,,1104,,,trial A with the core pins spread over 534 um in eight groups a core; global route -0.1016 (TNS -1.32); dropped
route-bank-3,5534a7a,l2c_bank,sign-off,0.0651,0,0.0060,0,0,38706,R20 RTL at the frozen 293.760 um outline with setup repair on the global routes; 37677 cells; IR 0.33% VDD and 0.43% VSS; SIGNOFF PASS (28 checks); netlist freeze of the base revision
route-top-28,11c8100,l2c,route,-0.1659,-20.16,0.0037,1455,20909,,balanced tree; rst_n and synchronizer over the hub's east end; buffer gating trunks; synchronizer's release with two cycles; tree-stage hold cells held through setup repair (-0.0835 after it); stopped in the third routing iteration
route-top-29,fp (trial),l2c,cts,0.0022,0,0.0076,,,,route-top-28 with no setup margin on the tree stage's hold cells: 5926 hold cells against 5744; stopped
trial-C,11c8100 (trial),l2c,route,-1.1590,-1133.75,-0.0098,,1179362,,route-top-28 with each core's port stages in a region under its own pins; placed -0.0324 and -0.4216 on the placement's global routes; dropped
eco-bank-1,5534a7a (start) and 34fb425,l2c_bank,eco,-2.8002,-142.7,0.0013,0,0,38706,walker limit patched into route-bank-3: 481 cells added (goal 150) and 1 moved (goal 400); 306 slew violations; equivalence and RTL check pass; every chain shifts
route-top-31,1a3b28a (trial on route-top-28's netlist),l2c,route,-0.0035,-0.0049,0.0070,946,227,,the top 20 um under the core pins placed at 35%; route stage -0.0243 after setup repair; 227 markers after the fifth routing iteration (223 at the hub's south-east corner); stopped at its 15-minute limit
route-top-32,1a3b28a,l2c,final,-0.0437,-0.1316,-0.0025,946,25,172779,"committed flow with the band at 35%; route stage -0.0035 on global routes; 25 router markers after the hour, all at the hub's south-east corner; flow extraction"
route-top-33,ba4e398 with 87b23d2 (trial on route-top-32's netlist),l2c,final,-0.0538,,,464,0,173230,the strip under partition 0's west end placed to 10%; route stage -0.1142 (TNS -7.7 ns) after repair; 0 router markers after the fifth iteration; flow extraction
eco-bank-2,5fd3e52 (start rebuilt on four threads) and 4e9ab4c,l2c_bank,eco,-3.6188,-204.3,0.0024,0,0,38706,walker limit by the committed cone copy on the rebuilt base: 498 cells added (goal 150) and 28 moved; 662 slew pins over at SS; whole signal reroute; a change-point patch was tried and gave no patch that the proof accepts
route-top-34,092b93f,l2c,eco,-0.1230,,,501,9,,RTL with rows R23 to R27 mended; route-stage setup repair taken back for hold at core 3's port stages (-0.4637 after it); ECO stage -0.3095 to -0.1310 on sign-off extraction; flow extraction after ECO
route-top-35,7686ad1,l2c,final,-0.0326,-0.0407,-0.0071,501,4,173417,port buffers held from the tree stage and no buffer removal in the route stage's repair; route stage -0.0499 (TNS -1.8 ns); 4 markers at partition 0's south-west corner; flow extraction
eco-bank-3,route-bank-5 (start) and fb283a6,l2c_bank,eco,-2.1280,-110.9,0.0005,0,0,38706,walker limit patched into route-bank-5: 507 cells added (goal 150) and 3 moved; 358 slew violations at SS; routing clean
flat-5,e19f00f and 7686ad1,both,flat,-0.0664,-0.8468,0.0008,,,,route-bank-5 inside route-top-35 after its ECO stage; shift mode met
route-top-36,10a3f43,l2c,final,-0.1860,,-0.0046,,111,,"committed flow; placement's global routes -0.1858; route-stage setup repair taken back for hold at core 3's port stages (-0.3319 after it); 111 markers before the ECO stage, 109 at partition 0's south-west corner; flow extraction"
route-top-36-eco,10a3f43,l2c,eco,-0.1592,-8.7200,-0.0017,,138,,ECO stage of route-top-36: -0.0977 after repair on the sign-off extraction; 138 markers after three rounds; final stage on placement estimates (extraction refused)
route-top-37,b773f18,l2c,final,-0.0791,-1.196,0.0014,1379,70,,hold repaired before the route stage's setup repair (which stood: -0.1128 after it) and reset trunks of BUFx16f every 120 um; placement's global routes -0.0811; 70 markers all in the strip's first 22 um east of the hub; sign-off extraction -0.1314 (TNS -15.4 ns) and hold -0.0155 before the ECO stage; flow extraction; built twice with the same figures
route-top-37-eco,b773f18,l2c,eco,-0.0929,-1.7,0.0046,,76,,ECO stage of route-top-37: setup repair stopped at -0.1310 on the sign-off extraction (the reset trunk into bank 3); 263 hold buffers; 76 markers after three rounds; final stage on placement estimates (extraction refused)
route-top-37r,b773f18 with the strip's rows cut under partition 0's west end (trial),l2c,place,-0.1743,-2.648,,6070,,,no cell in the strip's first 22 um east of the hub: global-route overflow 6070 tracks against 1379 and 2482 congested gcells in x = 220 to 250 um; stopped at placement
route-top-37-eco-m,b773f18 with the ECO moves (trial on route-top-37),l2c,eco,-0.1158,-2.062,-0.0038,,8,,reset trunks on the double rule and 448 hold cells in excess removed; sign-off run of slack and electrical: 72 endpoints miss setup at SS (snoop queue into the snoop stage); 8 markers at partition 0's south-west corner after three rounds (72 6 4 8)
route-top-37-eco-r,d253d5a,l2c,eco,-0.1158,-2.062,-0.0038,,5,,committed ECO stage on route-top-37: reset trunks on the double rule; 448 hold cells in excess removed; best of eight seeded marker rounds kept (5 markers at partition 0's south-west corner); sign-off run of slack electrical and routing; one slew pin over
trial-D,e2a1674 with the placer leaving the netlist alone (trial on route-top-37's netlist),l2c,place,-0.1505,-4.754,,2273,,,no buffering during global placement: busiest south cut 1888 nets at the hub's edge; dropped
trial-E,e2a1674 with the hub's gates joined to their regions (trial on route-top-37's netlist),l2c,place,-0.0538,-0.536,,108,,,nets across the hub's edge after global placement 394 against 1366; busiest south cut 1423 nets at the relay; kept as 0fed482
route-top-39,0fed482,l2c,final,-0.0092,-0.0106,-0.0017,160,0,172704,ERR_INJECT repair and the hub's gates in their regions; placement's global routes -0.0704; route stage -0.0127 after repair with 0 markers; sign-off extraction -0.0626 (TNS -1.0 ns) and hold -0.0128 before the ECO stage; flow extraction
route-top-39-eco1,c3fa93e,l2c,eco,-0.0459,-0.1333,,,0,,first ECO round: slew repair then setup (stopped at bank 3's reset pin) and 206 hold buffers; sign-off run of slack and electrical: 8 chain endpoints miss setup at SS (station 3's credits into the relay's write payload); hold and electrical pass
route-top-39-eco2,4d9fe19,l2c,sign-off,0.0086,0,0.0038,,0,172704,committed ECO stage in two rounds on route-top-39 (make eco-top; the second round by hand first gave the same layout); whole sign-off run: all checks pass but ir (VSS 2.0197% against 2% at the write-back register file); shift hold +0.0008
flat-6,e19f00f and 4d9fe19,both,flat,0.0015,0,0.0018,,,,route-bank-5 inside route-top-39-eco2; shift mode met (hold +0.0007)
trial-F,4d9fe19 with a denser grid over the hub's macros (trial from the power stage),l2c,eco,,,,,0,,M5 straps every 1.08 um and M6 straps every 2.16 um over the register files and filter macros: sign-off setup met at SS; static drop on VDD 2.11% (route-top-39-eco2 1.98%); VSS analysis stopped; dropped
eco-bank-4,route-bank-5 (start) and e64f992,l2c_bank,eco,-0.4247,-15.5,0.0053,0,0,38706,walker limit by the hand-written layout patch eco/walker_limit_layout.tsv: 126 cells added (goal 150) and 228 moved (goal 400); slew and capacitance pass; routing clean; layout equals the patched RTL's netlist at 11949 endpoints; every chain shifts; setup misses behind the core-waiting term
trial-G,a366789 with straps laid over the register files on sign-off's copy of route-top-39-eco2 (trial for the drop analysis alone),l2c,ir,,,,,,,M6 and M7 pairs every 2.7 um over the two write-back register files beside the core grid: static drop VSS 1.47% and VDD 1.63% (route-top-39-eco2 2.02% and 1.98%); M6 alone 1.95% and 1.96%; M7 alone 1.70% and 1.78%
route-top-40,a366789 with the register files' straps in the power stage (not committed),l2c,eco,-0.0203,-0.404,0.0030,186,0,,placement's global routes -0.0845; route stage -0.0242 with 0 markers; second ECO round stopped with 167 endpoints missing (switch input ports' write-back line registers behind hold buffers); flow extraction; dropped
flat-7,e19f00f and a68b1e8,both,flat,0.0012,0,0.0018,,,,route-bank-5 inside route-top-39-grid; shift mode met (hold +0.0008)
route-top-39-grid,a68b1e8,l2c,sign-off,0.0086,0,0.0036,,0,172704,register file straps laid on route-top-39-eco2 by the last ECO stage (85 nets routed again with 0 markers); whole sign-off run with --record: SIGNOFF PASS l2c 29 passed; static drop VDD 1.67% and VSS 1.57%; shift hold +0.0008
clean-1,2ea5319 to 20e0998 (stages unchanged among them),l2c_bank,sign-off,0.0694,0,0.0058,,0,38706,from an empty build folder: make handoff-bank then make signoff-bank; SIGNOFF PASS l2c_bank 29 passed with the figures of route-bank-5 (its record check passes); static drop 0.31% VDD
clean-1,2ea5319 to 20e0998 (stages unchanged among them),l2c,sign-off,0.0086,0,0.0036,,0,172704,from the same folder: make eco-top then make signoff with the partition's part already run; synthesis 46231 cells; routed top's sign-off extraction -0.0626 as route-top-39; SIGNOFF PASS l2c 30 passed; scan 20 of 20 chains; target checks pass; flat setup +1.2 ps and hold +1.8 ps (shift +0.8 ps); summed drop VDD 1.98% VSS 1.87%; shift hold +0.0008
clean-1,2ea5319 to 20e0998 (stages unchanged among them),l2c_bank_eco,sign-off,-0.4247,-15.5,0.0053,,0,38706,from the same folder: make eco-bank then make signoff-bank-eco and a --record run; 126 cells added and 228 moved as eco-bank-4; design rules and goals pass; SIGNOFF OPEN l2c_bank_eco 28 passed; open: slack (92 endpoints at SS)
clean-1,2ea5319 to 20e0998 (stages unchanged among them),l2c_eco,sign-off,,,,,0,172704,"first whole run of the ECO revision's top (base top with the changed partition's views and GDS) with --record: SIGNOFF FAIL l2c_eco 26 passed; failed: slack (partition's min period -0.442 ns at SS), gatesim (ECO patch's assertion held_write_alone from the all-ones start), frozen (start equals the copied DEF); open: levels; drc lvs routing ir pass"
power-up-1,2b15732,l2c_bank,sign-off,0.0694,0,0.0058,,0,38706,whole run on the RTL whose assertions also take the partition's reset input; same netlist and layout as route-bank-5; SIGNOFF PASS l2c_bank 29 passed; record check passes; gatesim 24 of 24; mutants 28 of 30 all and 20 of 20 control
power-up-1,2b15732,l2c_bank_eco,sign-off,-0.4247,-15.5,0.0053,,0,38706,whole run on the repaired ECO patch; same netlist and layout as eco-bank-4; SIGNOFF OPEN l2c_bank_eco 29 passed; open: slack; record check passes; gatesim 24 of 24; mutants 28 of 30 all and 19 of 20 control (up_snprsp_credit stuck at 1 survives)
power-up-1,2b15732,l2c,sign-off,0.0086,0,0.0036,,0,172704,whole run on route-top-39-grid with the repaired partition RTL as its model; SIGNOFF PASS l2c 30 passed; record check passes; gatesim 24 of 24; static drop VDD 1.67% VSS 1.57%; shift hold +0.0008
power-up-1,2b15732,l2c_eco,sign-off,,,,,0,172704,whole run with the repaired ECO patch as the partition's model; SIGNOFF OPEN l2c_eco 28 passed; open: frozen slack levels; gatesim 24 of 24; min period of u_bank*/clk -0.442 ns at SS; frozen stops on the copied DEF; mutants 26 of 30 all and 16 of 20 control
