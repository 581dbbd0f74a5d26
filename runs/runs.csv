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
