run,commit,stage,core_um,utilization_pct,cells,setup_wns_ps,setup_tns_ns,hold_wns_ps,overflow,drc,cell_area_um2,note
r01,,synthesis,,,136530,,,,,,20617,ROB_SLOTS 32; first count
r01b,fdf60b1,synthesis,,,129757,,,,,,19819,ROB_SLOTS 24
r02a,,placement,170.0x187.0,77.9,135744,-361.1,-103.0,-19.6,,,20652,planned core; idle path
r02b,,placement,225.6x248.2,44.7,137617,-378.8,-232.8,-19.4,,,20840,same RTL in a larger core
r03,,placement,225.6x248.2,43.2,130402,-96.9,-21.1,-18.7,,,19983,local resets merged by synthesis; see r03
r04,a8ea109,placement,225.6x248.2,43.6,131942,-81.1,-2.3,-18.0,,,20199,CI run from a clean clone
r05a,7d76d23,placement,225.6x248.2,49.9,131942,-143.4,-35.5,-4.3,,,23727,r04 netlist with scan flops; flow of 7d76d23
r05b,7d76d23,clock tree,225.6x248.2,,,-24.8,-0.17,-4.9,,,,same; estimated parasitics; 9119 tree and 7655 hold buffers
r06,a39952f,placement,243.0x267.3,43.9,134369,-39.2,-0.45,-5.3,,,24306,CI run from a clean clone; pipelined RTL, new outline
r07a,4342d1c,placement,243.0x267.3,43.9,136329,-53.2,-1.62,-5.0,,,24295,RTL a39952f from a clean build; see r07
r07b,4342d1c,clock tree,243.0x267.3,,,-35.8,-0.16,-25.0,,,,same; estimated parasitics; 9571 tree and 7941 hold buffers
r07c,4342d1c,global route,243.0x267.3,,,-72.9,,-26.6,0,,,same; global-route estimate; no repair at this stage
r07d,0130179,detailed route,243.0x267.3,,,,,,,25663,,stopped at about 70% of the first pass; violations counted at 60%; see r07
r08,0130179,placement,243.0x267.3,43.9,136257,-64.6,-1.53,-5.2,,,24291,CI run from a clean clone; same RTL as r06 and r07; conflict vector worst
r09a,c374e93,placement,243.0x267.3,43.9,136333,-2.9,-0.003,-5.0,,,24295,r07 global placement through the place stage with setup repair (4 threads); see r09
r09b,e961f0d,detailed route,243.0x267.3,,,,,,,33777,,first pass of r07's global route (ROUTE_PASSES=1); out of memory at 46.7 GiB past 90%; violations counted at 90%; see r09
r10a,0aff30c,detailed route,243.0x267.3,,,-60.1,-2.097,-18.7,,57655,,one pass on r07's global route (14 threads with a 64 GB swap file); timing from the full sign-off run; see r10
r10b,22e548e,routed ECO,243.0x267.3,,,-2.9,-0.005,-18.2,,57655,,1763 R to L swaps with no wire changed; timing from the sign-off timing rerun; see r10
r11a,78c33fd,placement,243.0x267.3,43.5,136245,-3.6,-0.007,29.3,,,24062,clean build from synthesis with a buffer at every port (2468); see r11
r11b,78c33fd,clock tree,243.0x267.3,,,-9.7,-0.010,9.3,,,,estimated parasitics; 9611 tree and 101 setup buffers; 8831 func and 4 shift hold buffers
r11c,78c33fd,global route,243.0x267.3,,,-71.4,,4.2,0,,,global-route estimate; no repair at this stage
r11d,78c33fd,detailed route,243.0x267.3,,,-75.7,,-0.6,,8556,,two router passes on r11c (ROUTE_PASSES=1 then ran two); 14 threads; flow timing on the router's extraction
r11e,e9bafbc,routed ECO,243.0x267.3,47.7,,5.2,,-0.6,,8556,,1154 R to L swaps with no wire changed; flow timing; finished with the output net names swapped; see r11
r12a,977da8b,placement,243.0x267.3,43.4,134941,-4.0,-0.014,29.2,,,23994,clean build; memory arrays mapped before synthesis; M7 straps at 10.8 um; slew and capacitance margins 20%; see r12
r12b,977da8b,clock tree,243.0x267.3,,,-6.6,-0.012,11.0,,,,estimated parasitics; 8922 tree and 118 setup buffers; 8161 func hold buffers; leaf clusters of 20 sinks within 40 um
r12c,977da8b,global route,243.0x267.3,,,-58.0,,-6.3,0,,,global-route estimate; no repair at this stage; 3 hold failures at FF
r12d,977da8b,detailed route,243.0x267.3,,,-59.1,,-8.4,,0,,six router passes by ROUTE_STEPS 0 1 3 4 5 6 7 8 9 on r12c; 12 threads; flow timing on the router's extraction
r12e,977da8b,routed ECO,243.0x267.3,,,5.6,,-8.4,,0,,1334 R to L swaps with no wire changed; flow timing; 22 hold failures at FF, most on scan paths; finished with 8cb1696; see r12
r13a,598be29,routed ECO,243.0x267.3,,,11.2,,-8.4,,0,,on r12d; 1984 R to L swaps with the slow corner alone and no wire changed; one corner and mode a session: func FF hold -8.4 ps on 31 endpoints; shift met; see r13
r13b,c56f276,routed hold ECO,243.0x267.3,,,5.8,,5.0,,,,on r13a; 126 hold buffers (estimate before rerouting); incremental reroute stopped at 30% of the router's first pass (3796 violations) after an hour; see r13
f01a,d74428f,synthesis,,,135401,,,,,,20816,final revision; regulator adds 408 flops and 281 um2 of cells to r12's synthesis
f01b,c56f276,placement,243.0x267.3,44.0,,-7.9,,,,,24344,final revision in the base's floorplan settings; project's cell check on place.odb; 4 setup failures
f01c,c56f276,global route,243.0x267.3,,,-75.7,,-1.9,,,,final revision; global-route estimate; 606 setup and 7 hold failures; tree stage 8230 hold buffers
r14,4356c96,tree,243.0x267.3,43.4,,-3.0,,5.8,,,,rebuild from committed files; placement 43.4% and -3.0 ps; second hold pass at margin 35 ps found 48327 endpoints and stopped at the 2% buffer cap (RSZ-0060); reverted; see r14
r15,bb92a3b,route,243.0x267.3,43.4,,11.4,,-7.9,,0,,second rebuild from committed files; placement -0.6 ps; router 0 violations after five passes (136 min; peak 47.8 GB); setup after 1094 flavour swaps (slow corner alone); hold at FF before the endpoint hold ECO; ECO router not finished at this record
r16,15a12fa,route,243.0x267.3,43.4,133226,10.3,,-16.9,0,0,,third rebuild from committed files; placement -4.6 ps; router 0 violations after five passes (171 min; peak 47.8 GB); setup after 1481 flavour swaps (slow corner alone); hold at FF on 89 endpoints before the hold ECO; see r16
r17,5c279e8,eco,243.0x267.3,43.4,133226,10.1,,2.9,0,0,,repair on the global route (setup 5 ps, hold 12 ps; 1118 cells) from r16's tree; router 0 violations after seven passes (164 min; peak 47.8 GB); 156 flavour swaps after routing, no cell inserted; flow timing meets setup and hold at SS, TT and FF in both modes; sign-off run not ended at the record; see r17
r18,ee53214,global route,243.0x267.3,43.5,133192,-15.2,,11.6,0,,,mended reset RTL (1f8ef12) rebuilt from synthesis on a new machine; placement -4.2 ps; gate synchronizers beside their pin gates; global route slew repair 12 buffers on 6 nets; repair 750 cells; func SS report session -15.2 ps on 64 endpoints; see r18
f02,ee53214,place,243.0x267.3,43.9,135272,-7.5,,28.1,,,,final revision on the mended reset RTL (1f8ef12); 12 setup failures at SS; reset fall at the gated pins 793.0 ps at SS; placed beside r18's router; see r18
r18b,ee53214,eco,243.0x267.3,43.5,133192,10.3,,3.5,0,0,,r18 routed: 0 violations after five passes (152 min; peak 47.8 GB); routed -12.7 ps at SS on 12 endpoints; 256 flavour swaps; flow timing met at SS TT FF in both modes; slew at SS 6 pins over 320 ps (worst 360.4 ps) on the flow extraction; reset fall 780.8 ps at SS; no sign-off run; see r18
r18c,32e8716,sign-off,243.0x267.3,47.6,133192,10.3,,3.5,0,0,26678,r18's routed database with 6 slew swaps on the eco stage (1e6e63b); whole sign-off run (12610 s on 6 jobs): 26 checks passed; clocks failed on clock pin slew at TT (106.45 ps on 15 registers of one leaf net across an SRAM); electrical failed only on the stale slew row of signoff/pending; setup and hold met at every corner and mode; IR 2.16%; 143.8 mW; see r18c
f03,32e8716,eco,243.0x267.3,,135272,10.3,,-5.6,0,0,,final revision from f02: router 0 violations after seven passes (190 min; peak 46.3 GB); routed -11.8 ps at SS; 347 setup swaps and 2 slew swaps; flow hold at FF in func -5.6 ps on 3 endpoints in row 3's port; sign-off run not ended at the record; see f03
r18d,bf43060,sign-off,243.0x267.3,47.6,133192,10.3,,3.5,0,0,26678,r18c's finished database again; whole sign-off run (12551 s on 6 jobs beside f04's) with the pending list of c53b5d6: SIGNOFF OPEN; 27 checks passed; clocks open on clock pin slew at TT (106.45 ps on 15 registers of one leaf net across an SRAM); every figure equal to r18c's; see r18d
f04,bf43060,sign-off,243.0x267.3,47.9,135272,10.3,,3.3,0,0,,f03's routed database; eco stage rerun with the clock swap step: 8 clock cells swapped (7 BUFx12f L to R on launch branches, 1 ICGx1 R to L on a capture branch); flow hold at FF in func -5.6 to +3.3 ps; setup +10.3 ps at SS; whole sign-off run (13162 s on 8 jobs): SIGNOFF FAIL; 28 checks passed; clocks failed on clock pin slew at TT (73.2 ps on 21 registers of two leaf nets; pending) and port registers at SS (51.5 ps against 47.15 ps on 23 of 3749; not pending before the run); record failed (run without --record); setup +10.3 ps SS; hold +3.3 ps FF; IR 2.16%; 144.5 mW; see f04
