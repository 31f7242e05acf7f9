run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
synth-1,2026-12-21,c8939e0,synthesis,,,,,,21640,16 windows; every enable gated; 132034 cells; first-synthesis.rst
synth-2,2026-12-21,6efa9d0,synthesis,,,,,,20758,8 windows; enables of 8 bits or more gated; 128289 cells; first-synthesis.rst
place-1,2026-12-21,6efa9d0,detailed placement,-175.8,-13660.0,,,,25664,design-rule repair only; placement-timing.rst
place-2,2026-12-21,e50e856,detailed placement,-151.6,-998.9,,,,,setup repair at placement; repair used RVT cells; placement-timing.rst
place-3,2026-12-21,25e9b18,detailed placement,-198.2,-647.2,,,,25563,RVT barred; worst path RX queue count; placement-timing.rst
place-4,2026-12-21,667ed6d,detailed placement,-3.0,-3.0,,,,26354,RX and AHB paths rewritten; 131885 cells; placement-timing.rst
cts-1,2026-12-21,612511e,clock tree,,,,,,,15 ps hold margin; hold repair stopped at its buffer limit (32302); clock-tree.rst
cts-2,2026-12-21,612511e,clock tree,0.0,0.0,5.1,,,,insertion 368.3 ps and skew 160.0 ps; 29869 hold cells; clock-tree.rst
cts-3,2026-12-21,612511e,clock tree,-0.1,-0.1,-25.0,,,,60 ps slew aim; 2864 tree buffers; hold buffer limit reached; clock-tree.rst
cts-4,2026-12-21,612511e,clock tree,0.0,0.0,5.0,,,28350,macros one level up; delay cells for hold; 15017 hold cells; clock-tree.rst
route-1,2026-12-21,612511e,detailed route,,,,208,0,,double-width trunk rule drawn as taper; no SLVT filler; routing.rst
route-2,2026-12-21,612511e,final,0.0,0.0,-3.0,137,0,29061,extracted; hold at FF short on AXI inputs; routing.rst
final-1,2026-12-21,612511e,final,0.0,0.0,6.9,1,0,29270,netlist of 667ed6d; insertion 333.1 ps and skew 79.4 ps; SLVT 9.7%; routing.rst
cts-5,2026-12-21,612511e,clock tree,,,,,,,no tree limits; macros on one-level feed nets only; insertion 495.3 ps and skew 212.2 ps; clock-tree.rst
cts-6,2026-12-21,612511e,clock tree,0.0,0.0,10.0,,,,no tree limits; 8785 tree buffers; insertion 375.7 ps and skew 92.7 ps; clock-tree.rst
final-2,2026-12-21,612511e,final,0.0,0.0,6.9,1,0,29270,tree limits from CTS_OPTIONS; parasitics through SPEF; same figures as final-1; routing.rst
final-3,2026-12-21,7bf46c7,final,0.0,0.0,6.9,1,0,29270,rebuilt from a clean flow folder; same figures as final-2
place-5,2026-12-21,1b771fa,detailed placement,-136.2,-3486.9,,,,26364,outline sized for the scan netlist (428.76 x 214.38 um); request crossbar grant loop; outline.rst
final-4,2026-12-21,1b771fa,final,0.0,0.0,-1.5,,0,,outline 428.76 x 214.38 um; hold at FF -1.5 ps; insertion 319.8 ps and skew 62.8 ps; SLVT 9.6%; outline.rst
place-6,2026-12-21,92c00a8,detailed placement,-140.5,-5552.9,,,,,setup repair at placement without a pass limit; outline.rst
final-5,2026-12-21,92c00a8,final,0.0,0.0,6.0,1,0,,hold margin +6 ps on global routes; setup +34.3 ps at SS; insertion 328.1 ps and skew 66.0 ps; SLVT 7.8% of 198517 cells; outline.rst
synth-3,2026-12-21,9d13352,synthesis,,,,,,43728,request crossbar grant only selects; 133380 cells (41445 flops); request-crossbar.rst
place-7,2026-12-21,9d13352,detailed placement,-4.5,-4.5,,,,26360,worst path port 0 strobe to window compare; request-crossbar.rst
final-6,2026-12-21,9d13352,final,-3.7,-4.9,6.1,2,0,30427,hold at FF +6.1 ps; 2 global-route edges over the adjusted capacity by 2 tracks with free tracks; insertion 338.1 ps and skew 79.2 ps; SLVT 6.1%; request-crossbar.rst
eco-1,2026-12-21,75b7754,ECO,0.0,0.0,6.1,,0,30427,6 threshold swaps on the routed database; setup +10.2 ps at SS; request-crossbar.rst
synth-4,2026-12-21,8a1f46d,synthesis,,,,,,43551,crossbar turns compared unsigned; 131512 cells (41445 flops); crossbar-order.rst
place-8,2026-12-21,8c2de9b,detailed placement,0.0,0.0,,,,26349,setup met at placement; crossbar-order.rst
final-7,2026-12-21,8c2de9b,detailed route,0.0,0.0,7.7,4,3,30276,setup +7.1 ps at SS before the ECO; 4 global-route edges over the adjusted capacity with free tracks; 3 router violations at one M4 spot; crossbar-order.rst
eco-2,2026-12-21,2d9e97f,final,0.0,0.0,7.7,,0,30276,8 threshold swaps and 2 nets routed again; setup +11.3 ps at SS; insertion 323.9 ps and skew 64.0 ps; SLVT 6.9% of 195891 cells; crossbar-order.rst
final-8,2026-12-21,4a4b788,final,0.0,0.0,7.7,4,0,30276,clean-checkout rebuild by make signoff; same figures as final-7 and eco-2; routing.rst
route-3,2026-12-21,4a4b788,detailed route,0.0,0.0,15.3,2,0,,M2 0.25 and M3 0.05 on the final-8 tree; slack and hold from the repaired global route (+10.5 ps SS); same overflow spots at macro pin corners; routing.rst
route-4,2026-12-21,4a4b788,detailed route,0.0,0.0,15.9,2,0,,M2 0.2 and M3 0 on the final-8 tree; slack and hold from the repaired global route (+10.8 ps SS); same overflow spots; adjustments kept at 0.3 and 0.1; routing.rst
pg-1,2026-12-21,cf35286,power grid,,,,,,,macro grid M5 straps; the replay headers were cut off from the grid; power-grid.rst
pg-2,2026-12-21,cf35286,detailed route,0.0,0.0,16.0,12,0,,M5 0.312 um every 5.4 and M6 every 5.4; slack and hold from the repaired global route; drop 3.15% VDD in the placement estimate; power-grid.rst
pg-3,2026-12-21,cf35286,detailed route,,,,5,0,,macro grid M5 straps and M6 every 5.4; drop 6.45% VDD and 14.66% VSS; power-grid.rst
pg-4,2026-12-21,cf35286,detailed route,,,,2,0,,M6 every 5.4 and M7 every 10.8; drop 4.19% VDD; power-grid.rst
pg-5,2026-12-21,cf35286,detailed route,,,,8,0,,M5 0.312 um and M6 every 5.4 and M7 every 10.8; drop 3.07% VDD; power-grid.rst
pg-6,2026-12-21,cf35286,detailed route,,,,16,0,,M5 0.408 um and M6 every 5.4; drop 3.06% VDD; power-grid.rst
pg-7,2026-12-21,cf35286,detailed route,,,,78,0,,M5 0.504 um and M6 every 5.4; drop 3.19% VSS; power-grid.rst
pg-8,2026-12-21,cf35286,detailed route,0.0,0.0,15.6,13,0,,M5 0.216 um every 2.7 and M6 every 5.4; slack and hold from the repaired global route; drop 2.40% VDD and 2.34% VSS; power-grid.rst
final-9,2026-12-21,8f86572,final,0.0,0.0,7.8,1,0,30300,grid of pg-8; buffers on 3110 inputs; scan enable trunk fanout 8; slew repair after hold repair; setup +10.9 ps at SS; no ECO needed; power-grid.rst
clk-1,2026-12-21,8f86572,final,0.0,0.0,4.4,2,0,30453,BUFx4 left out of the clock tree's buffers; insertion 319.3 ps and skew 65.1 ps; setup +41.1 ps at SS; not taken into main; clock-tree.rst
whole-1,2026-12-21,4a4b788,sign-off,,,,4,0,30276,whole sign-off of final-8; gatesim and ir (6.55% VDD) and electrical and rtl failed; slack drc lvs passed; stopped after 1 h 57; signoff-whole.rst
whole-2,2026-12-21,84e087b,sign-off,,,,1,0,30300,whole sign-off of final-9; slack gatesim drc lvs passed; electrical (2 outputs) and rtl failed; frozen stopped (no ECO swap); nine checks unjudged when the session ended; signoff-whole.rst
final-10,2026-12-21,9438439,final,0.0,0.0,4.7,1,0,30394,BUFx4 out of the clock tree (as clk-1); buffers on ahb_hreadyout and ahb_hresp; insertion 325.3 ps and skew 71.3 ps; setup +29.8 ps at SS; hold +13.4 SS and +4.7 FF; no ECO swap; SLVT 7.6%; clock-tree.rst
stack-1,2026-12-22,9438439,final,0.0,0.0,7.6,1,0,30498,trial: tracker 2.16 um higher (STACK_GAP 2.64); pocket overflow gone but one edge one track over in the middle band; setup +10.8 ps at SS with 13 ECO swaps; not taken; routing.rst
hold-1,2026-12-22,108bba8,final,0.0,0.0,2.3,2,0,31333,trial: hold margin 15 ps; FF hold +2.3 ps by the flow's timing (4.7 at 10 ps); setup +13.0 ps; 940 um2 more; not taken; signoff-whole.rst
whole-3,2026-12-22,377773a,sign-off,,,1.2,1,0,30394,whole sign-off of final-10; 20 checks passed incl. rtl electrical slack drc lvs gatesim power; frozen open (tool row); stopped after 3 h 47 in the timing audit (shift at SS 2 h 25); ir routing macros clocks sdc constrained exceptions goals record unjudged; signoff-whole.rst
rest-1,2026-12-22,108bba8,sign-off,,,,,,,--only ir routing macros clocks levels goals faults on the build of final-10; reached the func audit (clocks waits for it) and was stopped; signoff-whole.rst
audit-1,2026-12-22,108bba8,sign-off,,,,,,,--only sdc constrained exceptions on the build of final-10; one audit at a time with 30 GB free; running at landing; signoff-whole.rst
rest-2,2026-12-22,108bba8,sign-off,,,,,0,,--only ir routing macros levels goals faults on the build of final-10; macros routing and ir passed (2.74% VDD 2.68% VSS); goals stopped for want of bench figures (bench left out); signoff-whole.rst
goals-1,2026-12-22,27fe04a,sign-off,,,,,,,--only bench goals; bench 15 of 15 and goals 5 of 5 passed (4.0 flits a cycle each way; latency 8; replay 6); signoff-whole.rst
whole-4,2026-12-22,a3ddfdf,sign-off,,,,,,,make signoff's sign-off run on the build of final-10 (own checks passed); stopped after about 6 minutes once the database size was found to hold the run to one timing session at a time; signoff-whole.rst
decap-1,2026-12-22,647fc3f,final,0.0,0.0,4.7,1,0,30394,trial: decap cells then fillers before detailed routing; 246877 fill cells (1209688 before); final DEF 255 MB (337); router clean; setup +29.7 ps at SS; no ECO swap; routing.rst
whole-5,2026-12-22,647fc3f,sign-off,,,,,,,make signoff from a clean checkout; stopped in the GDS merge when the hold swaps came in; signoff-whole.rst
final-11,2026-12-22,5a28346,final,0.0,0.0,12.0,1,0,30394,decap fill before detailed routing (as decap-1); ECO hold swaps at FF on extracted wires: 31 cells (24 flops to RVT); hold +18.7 SS and +12.0 FF; setup +29.7 ps at SS; router clean; insertion 325.3 ps skew 71.3 ps; SLVT 7.6%; routing.rst
slit-1,2026-12-22,97f43ff,final,0.0,0.0,12.0,1,0,30394,trial: slits between trackers and replay headers closed to global routing on M2-M4; final DEF identical to final-11; same edge 2 tracks over; not taken; routing.rst
whole-6,2026-12-22,5a28346,sign-off,0.0,0.0,8.5,1,0,30136,setup +30.6 ps at SS; sign-off cell area; make signoff from a clean checkout (layout of final-11); SIGNOFF PASS with 29 passed; own checks of the final netlist failed for want of RVT cell models (fixed in 97f43ff); records lost with the machine; signoff-whole.rst
whole-7,2026-12-22,b2d648e,sign-off,0.0,0.0,8.5,1,0,30136,setup +30.6 ps at SS; sign-off cell area; make signoff --record from a clean checkout (layout of final-11); SIGNOFF PASS with 29 passed; own checks passed; make exit 0; ir 2.74% VDD 2.68% VSS; 3 h 8 min of sign-off; signoff-whole.rst
hold-1,2026-12-22,ea1fafd,final,0.0,0.0,7.0,1,0,,trial: ECO and final stages on a copy of final-11's routed database with the open extractor's parasitics; hold at FF 1.2 ps before the ECO; 50 hold swaps; final timing one corner a session: setup +30.6 SS; hold +19.6 SS and +7.0 FF; sign-off slack check on it: +30.6 setup; +8.5 FF hold; hold-margin.rst
ci-9,2026-12-22,69049c2,ci,,,,,,,.ci/run from a clean checkout with empty HOME: rc 0 in 522 s (8 min 42 s); parts side by side on pinned CPU sets; two helper jobs of two threads each ran beside it on cores 8-11; longest part the mutants check (520 s)
whole-8,2026-12-22,e516a17,sign-off,0.0,0.0,8.5,1,0,30136,setup +30.6 ps at SS; make signoff without --record from a clean checkout; 50 ECO hold swaps on the open extractor's parasitics; SIGNOFF PASS with 30 passed; record passed on 21 figures; own checks and hand-off steps passed; make exit 0; 3 h 12 min of sign-off; signoff-whole.rst
route-iter-1,2026-12-23,c88d1d5,final,0.0,0.0,7.0,1,0,,trial: first global route allowed 100 rounds against congestion with no early end; it stops at round 23 with 1 gcell edge 2 tracks over as before; routed and final DEF byte for byte those of whole-8; layout 7 min 19 s; routing.rst
gr-probe-1,2026-12-23,c88d1d5,global route,,,,1,,,probe: all signal wires of whole-8's routed database removed and the nets routed globally afresh on the repaired placement with the flow's adjustments; 1 gcell edge 1 track over at (70.68; 92.91) um with free tracks; routing.rst
ff-order-1,2026-12-23,f3db8d9,final,,,9.5,,,,probe: final timing at FF alone with the SPEF read before the constraints; port budgets on u_rsp_xbar.r_skid[0][144] (162.4 ps early arrival); worst hold 9.5 ps against sign-off's 8.5; flow order kept; hold-margin.rst
rel-1,2026-12-23,f3db8d9,sign-off,0.0,0.0,8.5,1,0,30136,make release (make signoff with --release) on a clean checkout with the locked limits compared; SIGNOFF PASS with 30 passed under the release bars; mutants 27 of 30 by the design's own bench; all other figures equal to whole-8's; final DEF and GDS as whole-8's; own checks and hand-off steps passed; make exit 0; 3 h 19 min of sign-off; release.rst
ci-10,2026-12-23,272a14a,ci,,,,,,,.ci/run from a clean checkout with empty HOME: rc 0 in 521 s (8 min 41 s); no other job beside it but a short GDS comparison on one core
trial-faults-1,2026-12-23,e6830e8,final,0.0,0.0,5.2,1,0,44253,trial: this round's RTL (five faults repaired) laid out from a copy of the working tree with the flow unchanged; 142575 synth cells; -48.3 ps at global route; final +43.5 ps SS and +5.2 ps FF hold in the flow; 137 ECO swaps; first global route 1 edge 1 track over; port-faults.rst
ci-11,2026-12-23,e5d3a15,ci,,,,,,,.ci/run from a clean checkout: failed in 10 min 3 s on design (18 bench runs where 12 are allowed) and on the floorplan check's starting utilization (53.77% against 53 +- 0.5 on the present netlist); port-faults.rst
rel-2,2026-12-23,b296460,sign-off,,,,1,0,,make signoff with --release --record on a clean checkout: same synth netlist and DEFs as trial-faults-1; own checks and hand-off steps passed; the sign-off command refused (records are written only without the release bars); port-faults.rst
ci-12,2026-12-23,b296460,ci,,,,,,,.ci/run from a clean checkout with empty HOME: rc 0 in 10 min 8 s beside the rel-2 layout; bench 12 runs; mutants 27 of 30 own bench; coverage 99.2% lines
rec-1,2026-12-23,b296460,sign-off,0.0,0.0,8.4,,0,30999,signoff --only size;placement;slack;power;routing --record on the rel-2 build: all passed; setup +43.3 ps SS; hold +22.4 SS and +8.4 FF; 142551 cells; 263.1 mW; wire 2.031e6 um; record renewed; port-faults.rst
rest-2,2026-12-23,b296460,sign-off,,,,,,,signoff --only crossings;frozen;macros;equiv;rtl;gatesim on the rel-2 build: all passed; port-faults.rst
rest-3,2026-12-23,b296460,sign-off,,,,,,,signoff --only clocks;electrical;corners;exceptions;constrained;sdc on the rel-2 build: electrical failed (port_buffers: ahb_haddr[2] and [3] meet logic); corners passed; the rest stopped when the layout changed; port-faults.rst
rest-4,2026-12-23,b296460,sign-off,,,,,,,signoff --only ir;lvs;drc on the rel-2 build: lvs and ir passed; drc stopped unfinished when the layout changed; port-faults.rst
trial-ports-1,2026-12-23,4117d3b,final,0.0,0.0,4.5,1,0,,trial from the tree stage with input port nets dont_touch: no input port meets logic; final +34.3 ps setup SS; hold +20.6 SS and +4.5 FF in the flow; port-faults.rst
rel-3,2026-12-23,4117d3b,final,0.0,0.0,4.5,1,0,,the rel-2 checkout pulled to 4117d3b: layout rebuilt from the tree stage (final DEF as trial-ports-1); own checks and hand-off steps of make signoff run one by one: all passed; hand-off timing +38.7 setup and +20.6 hold at SS; insertion 332.7 ps; skew 78.7 ps; SLVT 6.1%; port-faults.rst
rec-2,2026-12-23,4117d3b,sign-off,0.0,0.0,7.9,,0,31015,signoff --only size;placement;slack;power;routing;electrical --record on the rel-3 build: all passed; setup +38.7 ps SS; hold +20.8 SS and +7.9 FF; 142551 cells; 263.0 mW; wire 2.029e6 um; record renewed; port-faults.rst
rel-4,2026-12-24,28f2dcc,sign-off,0.0,0.0,7.9,,0,31014,make release on a clean checkout with the locked limits compared: layout as rel-3 (final DEF byte for byte); own checks and hand-off steps passed; SIGNOFF FAIL: 29 passed and record failed (2 bench figures not in runs/signoff.csv); drc clocks exceptions constrained sdc passed for the first time on this RTL; 2 h 59 min; port-faults.rst
rec-3,2026-12-24,28f2dcc,sign-off,,,,,,,signoff --only bench --record on the rel-4 build: bench 15 of 15; 7 bench figures written to runs/signoff.csv (the two single-beat figures new); port-faults.rst
relcheck-1,2026-12-24,ba35263,sign-off,,,,,,,signoff --only lock;bench;record on the rel-4 build with the renewed record: record 8 of 8 passed; port-faults.rst
ci-13,2026-12-24,6b36d22,ci,,,,,,,.ci/run on a clean checkout with an empty HOME: rc 0 in 9 min 45 s; bench coverage mutants and the early constraint checks passed; records only changed since ci-12
rel-5,2026-12-24,e263ec6,sign-off,0.0,0.0,7.9,,0,31014,make release on a clean checkout with the locked limits compared: layout as rel-3 and rel-4 (final DEF byte for byte); own checks and hand-off steps passed; SIGNOFF PASS: 30 passed; record 23 of 23; 107 of 108 figures equal to rel-4 (the other a run time); release 1.1; 3 h 23 min; release.rst
scan-early-1,2026-12-24,e263ec6,simulation,,,,,,,scan shift of the rel-5 final netlist at seed 38 with rst_n released a cycle before scan_en falls: SCAN SHIFT FAIL as expected (16 of 32 windows enabled; 268 of 512 entries valid; 1 of 26 control outputs unknown); release.rst
ci-14,2026-12-24,3cd4beb,ci,,,,,,,.ci/run on a clean checkout with an empty HOME: rc 0 in 9 min 19 s; bench coverage mutants and the early constraint checks passed; records and documents only changed since ci-13
