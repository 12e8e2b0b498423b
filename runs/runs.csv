run,commit,stage,cells,die_um,wns_ns,tns_ns,hold_ns,overflow,drc,design_area_um2,note
p01,before 4fce769,global placement,177493,3224 x 2313,-0.748,,,0.099,,,first synthesis of the complete RTL; SRAM read paths fail
p02,before 4fce769,placement,169360,3208 x 2302,-0.409,,,,,,read registers held at the SRAM pins during global placement
p03,4fce769,placement,154514,3086 x 2215,-0.424,-6.33,-0.48,,,,only Stokes read registers fail
p04,b6426b8,placement,,3050 x 2185,-0.748,-14.643,-0.446,,,,area cuts in; read registers pushed off their pins by legalization
p05,53e5040,placement,,3050 x 2185,0.208,0.000,-0.489,,,,read registers FIRM at their pins (LANES = 2)
p06,3b422d5,placement,144706,3050 x 2185,0.208,0.000,-0.481,,,3545631,LANES = 1; floorplan check passes all 64 items
r01,f244068,routed and filled,,3050 x 2185,0.167,0.000,0.012,1614,8,3630801,"first routed block: clock trees, global and detailed route, fill, GDS; hold is the fast corner's; overflow is tracks over the reduced capacities after global routing; drc is the router's own count; the sign-off routing check found about 238 more markers before it was stopped"
r02,93a8e24,routed and filled,,3050 x 2185,0.714,0.000,0.009,,0,,"reset bypass bound in the flow's reading, grid cut back at the keep-out; placed WNS 0.251; router faults 0; a sign-off-style routing check on x < 700 um found 21 markers against 36 before"
r03,fdadde3,routed and filled,145021,3047 x 2185,0.230,0.000,-0.010,1899,0,3681580,"RTL of e48803b; a buffer on every port; estimates and extraction at maximum RC (slow) and minimum RC (fast); hold here includes the flow's extra 0.1 ns at the SRAM clock pins; sign-off on this layout read setup +0.237 ns and hold +0.055 ns"
r03b,2db6853,global route,145021,3047 x 2185,0.070,0.000,,1853,,,"r03 rebuilt with the split global-route stage: overflow is after the repairs, against the reduced capacities; slack and hold at global route"
c1,2db6853,global route,145021,3047 x 2185,-0.664,-55.348,0.015,2422,,,"timing- and routability-driven placement, edge slots closed (one missed): channel exits crowded, solver spread"
c2b,2db6853,global route,145021,3047 x 2185,0.161,,0.004,2606,,,"timing-driven placement with the edge slots closed: logic pulled to the channel exits"
c2a,2db6853,global route,145021,3047 x 2185,0.104,,0.092,1048,,,"edge slots closed, solver padded one site in global placement; incremental routing of the repairs doubled the overflow"
c3b,2db6853,global route,145021,3047 x 2185,0.168,,0.084,565,,,"as c2a with the synthesizer padded and the repaired design routed again in full"
a1,1c6201c,global route,152352,3092 x 2219,0.067,,0.065,480,,,"first-row latency attempt 1 (76 cycles); placement with hard channel blockages; die still sized from the netlist"
a3,0f63fa1,global route,157280,3119 x 2238,-0.390,,0.080,532,,,"latency attempt 2 (63 cycles); die still sized from the netlist"
a4,2ced376,global route,157018,3120 x 2234,0.104,,0.087,675,,,"latency attempt 3 (60 cycles); die still sized from the netlist"
e3,2ced376,global route,157018,3120 x 2234,0.167,,0.083,138,,,"TopMetal1 straps at 151.2 um"
e5,2ced376,global route,157018,3120 x 2234,0.328,,0.072,18,,,"straps at 151.2 um and via stacks of two cut columns"
f1,2ced376,global route,157018,3047 x 2185,-0.290,,0.053,78,,,"as e5 in the frozen outline"
g2,2ced376,global route,157018,3047 x 2185,0.175,,0.054,24,,,"repair buffers of placement spread again by an incremental global placement"
h1,2ced376,global route,157018,3047 x 2185,0.337,,0.036,11,,,"padding kept while the repair buffers are spread"
h3,2ced376,global route,157018,3047 x 2185,0.368,,,5,,,"via stacks of one cut column"
r04,ca7394a,sign-off run (clean checkout),157010,3047 x 2185,,,,8,0,,"first release run: 8 tracks of global-route overflow at the limit; sign-off failed electrical on one SRAM data pin (1.785 ns of slew on a net led round the Voigt table), stopped there"
r05,48c01aa,sign-off run (clean checkout),157010,3047 x 2185,0.610,0.000,0.017,8,0,3855759,"release 1.0: ECO stage added; SIGNOFF OPEN, 28 checks pass, mutant bar open (24 of 30); IR 0.40%, 87.7 mW; router and DRC violations 0; utilization 59.0% after the repairs"
k1,5677483,global route,157010,3047 x 2185,-1.310,-8.074,-0.062,12,,,"TopMetal1 straps at 302.4 um; a scan-enable net to the south-east read registers rerouted long"
k2,5677483,global route,157010,3047 x 2185,-0.240,-2.839,-0.015,7,,,"TopMetal1 straps at 226.8 um"
k3,5677483,global route,157010,3047 x 2185,,,,2600,,,"r05 from the tree on; capacity of the overflowing edges cut by 0.1 a round: 339 then 2600 tracks"
k4,5677483,global route,157010,3047 x 2185,,,,7,,,"r05 from the tree on; cells around the overflowing edges padded and legalized, three rounds: 9, 15, 7 tracks"
k5,a51acc3,global route,157010,3047 x 2185,0.330,0.000,0.055,82,,,"solver multiplexer cells (a22oi_1 nand4_1 and4_1) padded 1 left 2 right; first routes 67"
k6,a51acc3,global route,157010,3047 x 2185,0.318,0.000,0.000,5,,,"solver multiplexer cells padded 2 each side; first routes 2, then 5 at inner macro corners"
k7,a51acc3,global route,157010,3047 x 2185,0.100,0.000,0.058,4,,,"as k6 with soft blockages at the inner macros' core-facing corners; first routes 0, 4 after the repairs"
k8,a51acc3,routed (flow),157010,3047 x 2185,0.669,0.000,0.043,1,0,3871089,"as k7 with setup repair on the global routes by sizing only: first routes 0 overflow, 1 track after the repairs, +0.392 ns there; router and antenna violations 0; hold with the SRAM margin"
r06,0f7d118,sign-off run (clean checkout),157010,3047 x 2185,0.610,0.000,0.017,8,0,3855759,"bench fits for the lane-0 saturation and the FP32 tie; SIGNOFF PASS, 29 checks; mutants 26 of 30 (25 by the design bench alone)"
r07,a51acc3,sign-off run (clean checkout),157010,3047 x 2185,,,,8,,,"stopped after 16 passing checks once the flow took the settings of trial k8"
r08,e32db04,sign-off run (clean checkout),157010,3047 x 2185,0.655,0.000,0.059,1,0,3871089,"release 1.0: SIGNOFF PASS, 29 checks; mutants 27 of 30 (26 by the design bench alone), 20 of 20 in control; IR 0.50%, 87.4 mW; router and DRC violations 0; utilization 59.2% after the repairs"
r09,e32db04,release bars (clean checkout),157010,3047 x 2185,0.655,0.000,0.059,1,0,3871089,"SIGNOFF FAIL on the mutant bar alone: 25 of 30 by the design bench (at least 26), mutant 2 undecided while other jobs shared the machine; record 22 of 22; every figure equal to r08's"
r10,e32db04,release bars (clean checkout),157010,3047 x 2185,0.655,0.000,0.059,1,0,3871089,"release 1.0: SIGNOFF PASS with the release bars, 30 checks; mutants 26 of 30 by the design bench, 19 of 20 in control; record 22 of 22; machine otherwise idle"
v01,720aca8,hand-off views of r08's database,,,,,,,,,"Liberty at slow, typical and fast; six hand-off SDC files, each within 0.1 ps of the sign-off constraints at its corner; the fast file fails at slow by 1.30 ns; clock insertion at three corners"
m0,302dab8,global route,161591,3047 x 2185,,,,318,,,"LANES = 2 with release 1.0's flow; 18 tracks on the first routes; Stokes banks' tie cells pushed to the channel ends"
m1,302dab8,global route,161591,3047 x 2185,,,,,,,"soft blockage in front of the channel ends; 60 tracks on the first routes; not kept"
m2,302dab8,global route,161591,3047 x 2185,0.112,,,17,,,"tie cells held at their macro pins, core reset as a planned tree; 14 tracks first"
m3,302dab8,global route,161591,3047 x 2185,0.009,,,15,,,"as m2, soft blockage along the inner macros' open ends, clock tree of buffers and inverters; 12 first"
m4a,302dab8,global route,161591,3047 x 2185,-0.583,-27.205,,12,,,"as m3 without design repair on the global routes; reciprocal unit misses; not kept"
m4b,302dab8,global route,161591,3047 x 2185,,,,,,,"as m3 with the north-east channel's east end closed to routing; global routing failed in the channel; not kept"
m5,302dab8,global route,161591,3047 x 2185,,,,,,,"as m3 with 50 um along the inner macros' ends; 12 first; not kept then"
m6,302dab8,global route,161591,3047 x 2185,0.355,0.000,0.040,11,,,"as m3 with routability-driven global placement; 4 first"
m7,302dab8,global route,161591,3047 x 2185,0.178,0.000,-0.018,36,,,"as m6 with sizing and pin swaps only in setup repair on the global routes; 339 hold buffers; not kept"
m8,302dab8,global route,161591,3047 x 2185,0.046,0.000,0.044,8,,,"as m6 with 40% cell density in front of each channel end; 8 first"
m9,302dab8,routed (flow),161591,3047 x 2185,0.090,0.000,-0.005,7,0,3888616,"as m8 with hold repair by delay cells (274 hold cells in the tree stage against 2,203); routed with the gate set aside: no router violation, +0.694 ns after the routed repair with -level"
m10,302dab8,global route,161591,3047 x 2185,,,,4,,,"as m9 with 50 um along the inner macros' ends; first routes without overflow"
m11,302dab8,global route,161591,3047 x 2185,0.164,0.000,0.034,1,,,"as m10 with a fifth row in the register band; first routes without overflow; the track in the solver's multiplexers"
m12,302dab8,global route,161591,3047 x 2185,,,,2,,,"as m11 with scan stitching that keeps a synchronizer's stages together; 2 first"
m13,302dab8,global route,161591,3047 x 2185,,,,1,,,"as m12 with three free sites beside the solver's a22oi_1 cells; 2 first; the released settings"
m14,302dab8,global route,161591,3047 x 2185,0.019,0.000,-0.001,,,,"as m13 with the repaired design routed without timing; congestion report and overflow count disagree; not kept"
r11,c2dc4d9,sign-off run (clean checkout),161583,3047 x 2185,0.561,0.000,0.078,1,0,3908699,"release 1.1 at LANES = 2: SIGNOFF PASS with --record, 29 checks; mutants 27 of 30 (26 by the design bench alone), 20 of 20 in control; IR 0.41%, 81.1 mW; router and DRC violations 0; utilization 59.7% after the repairs; own checks passed"
r12,c2dc4d9,release bars (same checkout as r11),161583,3047 x 2185,0.561,0.000,0.078,1,0,3908699,"release 1.1: SIGNOFF PASS with the release bars, 30 checks; mutants 26 of 30 by the design bench alone, 19 of 20 in control; record 22 of 22; machine otherwise idle"
t1,1ffe7d5,global route,,3047 x 2185,-1.219,,,3,,,clock gates with hold multiplexers and a compare per copy; setup repair taken back for its hold cost; overflow at the west edge of the solver's parameter logic; not kept
p1,1ffe7d5,global route,,3047 x 2185,,,,30,,,t1 with 4 padding sites on the solver's a22oi_1 (4 threads); worse
p2,1ffe7d5,global route,,3047 x 2185,,,,19,,,t1 with one padding site on every configuration cell (4 threads); worse
t2,70736e4,global route,155929,3047 x 2185,0.244,,0.032,8,,,"no hold multiplexers behind row and position gates, one disagree test per group; 57% placed; overflow at the same edge and in the synthesizer"
q1,70736e4,global route,155929,3047 x 2185,0.134,,-0.061,3,,,t2 with design repair only on broken limits and setup repair without buffer removal (4 threads)
q2,70736e4,global route,155929,3047 x 2185,0.268,,0.006,8,,,q1 with a routing target of 0.9 in global placement (4 threads); no gain
q3,70736e4,global route,155929,3047 x 2185,0.177,,-0.051,3,,,q1 at a density of 0.60 (4 threads)
r1,70736e4,global route,155929,3047 x 2185,0.407,,-0.053,1,,,q3 with two padding sites beside the configuration unit's a22oi_1 (4 threads); kept
r2,70736e4,global route,155929,3047 x 2185,0.432,,0.052,9,,,that padding at 0.62 (4 threads)
r3,70736e4,global route,155929,3047 x 2185,0.129,,0.032,4,,,one padding site at 0.60 (4 threads)
t3,1491f98,routed repair,155929,3047 x 2185,0.666,,0.076,1,,,r1's settings at 8 threads; the routed repair stopped on a buffer at its 0.30 pF limit at the slow corner
t3c,c00a49d,final,155929,3047 x 2185,0.656,0.000,0.079,0,0,,gated registers as separate variables; routed repair with the corner limits; no overflow; worst enable path +0.994 ns
r13,3630adb,sign-off run (clean checkout),155921,3047 x 2185,0.628,0.000,0.077,1,0,2880202,"first build of release 1.2: SIGNOFF FAIL in clocks alone, one clock pin at 162.7 ps at the typical corner (limit 150) behind an inv_4 leaf of the accumulator's gated tree; 49.1 mW; release bars not run"
r14,c3847cb,sign-off run (clean checkout),155921,3047 x 2185,0.628,0.000,0.077,1,0,2880249,"release 1.2: SIGNOFF PASS with --record, 29 checks; 49.1 mW (41,362 nJ), IR 0.47%; mutants 26 of 30 (25 by the design bench alone), 20 of 20 (19); 189 clock gates; utilization 59.1%; views passed; own checks passed with the stage slack groups of d84aa24"
r15,c3847cb,release bars (same checkout as r14),155921,3047 x 2185,0.628,0.000,0.077,1,0,2880249,"release 1.2: SIGNOFF FAIL in mutants alone, 25 of 30 by the design bench alone against 26; 29 other checks passed, record 22 of 22; machine otherwise idle"
r16,6bed5ce,sign-off run (clean checkout),155921,3047 x 2185,0.628,0.000,0.077,1,0,2880249,"the last commit of release 1.2 built again after r14's database was lost: SIGNOFF PASS without --record, 30 checks, record 22 of 22 against r14; every figure equal to r14's; own checks passed"
mp1,6bed5ce,mutant probe (scratch copy),,,,,,,,,"patience = 4 in the sign-off configuration, not committed: the proofs keep their 20 s and 34 s CPU limits and survivors 6, 7, 23 and 34 stay undecided; 25 of 30 by the design bench as in r15"
gr1,before cde4397,global route (first layout with spare cells),,3047 x 2185,0.526,,0.080,0,0,,"Metal5 capacity cut by 0.10 instead of 0.15: no overflow on the first or repaired routes, where the first spare layout had ended two tracks over beside TopMetal1 straps; detailed routing clean"
r17,3bb5e2e,sign-off run (clean checkout),155921,3047 x 2185,0.546,0.000,0.078,0,0,2951045,"first build of release 1.3: SIGNOFF FAIL in routing alone, one Metal2 spacing marker inside net25193 at (188.9, 1022.5) um that the router's check and the DRC deck pass; 48.8 mW; own checks and release bars not run"
ft1,3bb5e2e,routing check (scratch copy of r17),,3047 x 2185,,,,,0,,"net25193 routed again alone from an incremental global route: routing check 6 of 6 items; became the finish stage's route_again_nets in 6c42045"
r18,6c42045,sign-off run (clean checkout),155921,3047 x 2185,0.546,0.000,0.078,0,0,2951045,"release 1.3: SIGNOFF PASS with --record, 29 checks in func, shift and capture; capture setup +7.191 ns, hold +0.078 ns; 48.8 mW (41,105 nJ), IR 0.40%; 209 spare groups (3,762 cells, 2.58% of logic cells); current density worst 0.276 (Metal1); global route 0 overflow; own checks passed"
m1,6c42045,metal-only trial (copy of r18),,3047 x 2185,,,,,0,,"tests/cases/spare_buffers.eco: u_synth._038717_ through the buffers of spare groups 181 and 185, five nets routed again in 2 minutes with no antenna violation or marker; sign-off frozen (base_layers against r18) and slack PASS, routing stopped unfinished for time; not released"
x1,6c42045,extra DRC rules (r18's GDS),,3047 x 2185,,,,,,,"not completed: four attempts stopped, for memory beside the record run and for time; the four decks that ran had not finished after 21 minutes"
r19,6c42045,release bars (same checkout as r18),155921,3047 x 2185,0.546,0.000,0.078,0,0,2951045,"release 1.3: SIGNOFF FAIL in mutants alone, 25 of 30 by the design bench alone against 26, the draw and survivors of r15; 29 other checks passed, record 22 of 22 against r18; machine otherwise idle; 61 minutes"
r20,c0ef52b,make final (clean checkout),154792,3047 x 2185,0.768,0.000,0.082,0,0,,"start-race mend: global route 1 track first, 0 after repair; detailed routing clean; routed repair stopped on load_slew4582/X (buf_1, 0.31 pF against 0.30 at the slow corner) after the lowered-limit repair undid its round; with the resize of bec84d7 on the same database: setup +0.631 ns, hold +0.081 ns, no limit miss"
r21,bec84d7,sign-off run (clean checkout),154792,3047 x 2185,0.665,0.000,0.080,0,0,2935904,"release 1.4: SIGNOFF PASS with --record, 29 checks in func, shift and capture; size 145,112 cells against 210,000; 49.7 mW (41,832 nJ), IR 0.49%; capture setup +7.211 ns, hold +0.080 ns; current density worst 0.345 (Metal1); global route 1 track first, 0 after repair; own checks and views passed"
l1,e519e1f,bench at LANES = 1 (scratch copy),,,,,,,,,"tb/run.sh verilator with LANES = 1 in the RTL and the cases regenerated: 10 of 10 pass, iteration 1,322 cycles, first row 60; RTL only"
r22,bec84d7,release bars (same checkout as r21),154792,3047 x 2185,0.665,0.000,0.080,0,0,2935904,"release 1.4: SIGNOFF FAIL in mutants alone, 25 of 30 by the design bench alone against 26, survivors 6, 7, 17, 23 and 34 (the faults of r15 and r19); 29 other checks passed, record 22 of 22 against r21; machine otherwise idle; 53 minutes"
