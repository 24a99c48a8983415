run,level,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),overflow,DRC,cells,cell area (um2),record
first synthesis,tcd_tile,synthesis,,,,,,,968674,first_synthesis.rst
first synthesis,tcd_top,synthesis,,,,,,,618778,first_synthesis.rst
global timing-driven,tcd_tile,global placement,-2.508,,,,,,1034502,tile_global_placement.rst
global routability only,tcd_tile,global placement,,,,,,,1034502,tile_global_placement.rst
placement first run,tcd_tile,setup repair (stopped),-17.003,-18681.5,,,,,,tile_placement.rst
placement bounded repair,tcd_tile,detailed placement,-5.491,-7894.114,0.099,,,95039,1084434,tile_placement.rst
placement RTL 17:45,tcd_tile,detailed placement,-4.447,-7277.187,0.087,,,75969,929140,tile_placement.rst
placement RTL 18:35 scan enable per chain,tcd_tile,detailed placement,-3.965,-6610.565,0.086,,,75766,923613,tile_placement.rst
placement on placed tile views,tcd_top,detailed placement,-0.320,-3.273,0.022,,,,761427,top_placement.rst
placement RTL 20:10,tcd_tile,detailed placement,-4.355,-6890.219,0.095,,,71345,903254,tile_clock.rst
clock tree RTL 20:10,tcd_tile,clock tree and hold repair,-4.477,-7310.489,0.020,,,72521,956133,tile_clock.rst
placement on clock-tree views,tcd_top,detailed placement,-4.784,-64.004,0.017,,,,774377,top_placement.rst
placement scan_out excepted,tcd_top,detailed placement,-1.520,-15.731,0.017,,,40587,775084,top_placement.rst
placement RTL 21:05,tcd_tile,detailed placement,-4.638,-6694.578,0.086,,,68963,873017,tile_clock.rst
clock tree buf_8 branches,tcd_tile,clock tree,-4.729,-7010.196,-0.031,,,70109,900331,tile_clock.rst
post-tree repair with setup pass,tcd_tile,setup repair (stopped),-4.729,-7010.8,,,,,,tile_clock.rst
post-tree repair hold only,tcd_tile,post-tree repair,-4.729,-7010.481,0.050,,,70123,900572,tile_clock.rst
global route,tcd_tile,global route,-6.558,-10069.543,-0.006,0,,70123,900572,tile_route.rst
antenna repair on global routes,tcd_tile,antenna repair,-6.558,-10060.140,-0.007,0,,70123,900572,tile_route.rst
detailed route,tcd_tile,detailed route (stopped at iteration 43 of 64),,,,0,5,,,tile_route.rst
placement registered APB read,tcd_top,detailed placement,-0.267,-0.523,0.001,,,40961,776580,top_route.rst
clock tree builder alone,tcd_top,clock tree,-1.289,-65.302,-0.536,,,42645,852966,top_clock.rst
clock designed trunk,tcd_top,clock tree,-0.894,-9.208,-0.270,,,42701,850277,top_clock.rst
post-tree repair chains of five removed,tcd_top,post-tree repair,-0.263,-0.918,-0.061,,,42888,853838,top_route.rst
global route 30 um capture strip,tcd_top,global route (stopped after 49 rounds),,,,not converged,,,,top_route.rst
placement 70 um capture strip,tcd_top,detailed placement,-0.022,-0.039,0.020,,,41021,778358,top_route.rst
global route 70 um capture strip,tcd_top,global route (stopped after 20 rounds),,,,not converged,,,,top_route.rst
placement one tie per load,tcd_top,detailed placement,-0.439,-1.651,0.020,,,45075,806724,top_route.rst
clock one tie per load,tcd_top,clock tree,-0.799,-13.675,-0.210,,,46777,878899,top_clock.rst
post-tree repair one tie per load,tcd_top,post-tree repair,-0.799,-1.393,0.020,,,46957,882562,top_route.rst
global route probe 3 rounds,tcd_top,global route (scratch),,,,12543 in 11251 gcells,,,,top_route.rst
placement APB slave fenced,tcd_top,detailed placement (failed DPL-0036),,,,,,,,top_route.rst
placement 3 threads before the loop rework,tcd_tile,detailed placement,-4.638,-6694.578,0.086,,,68963,873017,tile_loop_timing.rst
placement timing-driven global,tcd_tile,detailed placement,-0.799,-791,0.091,,,86655,1037753,tile_loop_timing.rst
placement decision copies and one-hot symbol,tcd_tile,detailed placement,-0.377,-144.887,0.087,,,85731,1017476,tile_loop_timing.rst
clock tree decision copies,tcd_tile,clock tree,-0.572,-299.969,-0.033,,,86805,1043113,tile_loop_timing.rst
post-tree repair decision copies,tcd_tile,post-tree repair,-0.572,-301.122,0.048,,,86846,1043783,tile_loop_timing.rst
global route decision copies,tcd_tile,global route,-2.046,-1954.174,0.035,0,,86846,1043783,tile_loop_timing.rst
antenna repair decision copies,tcd_tile,antenna repair,-2.046,-1958.393,0.035,0,,86846,1043783,tile_loop_timing.rst
detailed route decision copies,tcd_tile,detailed route (stopped in its first optimization pass),,,,0,,,,tile_loop_timing.rst
global route repaired on the routes,tcd_tile,global route with setup and hold repair,-1.221,-1584.149,0.035,0,,86994,1046983,tile_route.rst
antenna repair frozen RTL,tcd_tile,antenna repair,-1.225,-1590.210,0.035,0,,86994,1046983,tile_route.rst
detailed route frozen RTL,tcd_tile,detailed route (extracted),-1.259,-1026.783,0.043,0,0,86994,1046983,tile_route.rst
final frozen RTL,tcd_tile,final (no ECO needed),-1.259,-1026.783,0.043,0,0,86994,1046983,tile_route.rst
placement 40 um channels,tcd_top,detailed placement,-0.194,-0.194,-0.641,,,42934,756275,top_route.rst
clock root copies follow their root,tcd_top,clock tree,-0.400,-1.335,-0.768,,,44978,837830,top_route.rst
post-tree repair 40 um channels,tcd_top,post-tree repair,-0.325,-0.329,0.019,,,45704,849854,top_route.rst
global route 40 um channels,tcd_top,global route (stopped in its third round),,,,not converged,,,,top_route.rst
global route probe 40 um channels,tcd_top,global route (scratch; 3 iterations),,,,27526,,,,top_route.rst
placement APB slave fenced with adoption,tcd_top,detailed placement (scratch),-0.603,-1.671,-0.615,,,44416,779123,top_route.rst
post-tree repair APB slave fenced,tcd_top,post-tree repair (scratch),-0.744,-2.907,0.019,,,47002,871761,top_route.rst
global route probe APB slave fenced,tcd_top,global route (scratch; 3 iterations),,,,81665,,,,top_route.rst
global route default clock rules,tcd_top,global route (10 iterations),-2.356,-14.566,-0.837,18473,,45704,849854,top_route.rst
detailed route five passes,tcd_top,detailed route (extracted),-1.634,-45.850,-0.180,18473,988,45704,849854,top_route.rst
continued route in the final stage,tcd_top,final (stopped after three passes at 988 markers),,,,,988,,,top_route.rst
final without ECO,tcd_top,final,-1.634,-45.819,-0.180,,988,45704,849854,top_signoff.rst
third floorplan global route with channel rows,tcd_top,global route (10 iterations),-0.074,-0.074,-0.184,541,,45310,848462,top_route.rst
third floorplan placement,tcd_top,detailed placement,0.575,0.000,-0.635,,,42285,748825,top_route.rst
third floorplan post-tree repair,tcd_top,post-tree repair,0.516,0.000,0.020,,,44903,837542,top_route.rst
third floorplan global route,tcd_top,global route (repaired on its routes),-0.092,-0.530,0.019,0,,44983,839311,top_route.rst
third floorplan detailed route,tcd_top,detailed route (extracted),0.364,0.000,-0.193,0,0,44983,839311,top_route.rst
channels 24.96 um global route,tcd_top,global route (scratch; repaired),0.054,0.000,0.027,0,,45109,841296,top_route.rst
channels 24.96 um detailed route,tcd_top,detailed route (scratch; stopped in its fifth pass),,,,0,79,,,top_route.rst
ECO with locked fillers,tcd_top,final (stopped: DPL-0036 on all 226 new cells),,,,0,,,,top_route.rst
ECO with locked resized cells,tcd_top,final (stopped at 66 markers in the seventh pass),,,,0,66,,,top_route.rst
ECO with design repair,tcd_top,final,-1.956,-175.798,-0.016,0,0,45209,843491,top_route.rst
final with hold ECO,tcd_top,final,0.368,0.000,0.015,0,0,45083,840944,top_signoff.rst
eco stage (first run),tcd_top,eco,0.441,0.000,-0.030,,0,44924,838492,top_route.rst
final after the first eco run,tcd_top,final,0.441,0.000,0.015,,0,44930,838590,top_route.rst
eco stage (second run),tcd_top,eco,0.441,0.000,-0.029,,0,44940,838725,top_route.rst
final after the second eco run,tcd_top,final,0.441,0.000,0.015,,0,44950,838888,top_signoff.rst
channels 24.96 um detailed route (second run),tcd_top,route,0.152,0.000,-0.195,,0,45109,841296,top_route.rst
channels 24.96 um eco stage,tcd_top,eco,0.246,0.000,-0.052,,0,45058,840631,top_route.rst
channels 24.96 um final,tcd_top,final,0.246,0.000,0.060,,0,45096,841252,top_signoff.rst
make signoff from a clean clone,tcd_tile,final,-1.259,-1026.783,0.043,,0,86994,1046983,make_signoff.rst
make signoff from a clean clone,tcd_top,final,0.246,0.000,0.060,,0,45096,841252,make_signoff.rst
wire model from the routes,tcd_tile,placement,-1.388,-1554.055,0.051,,,92723,1101658,tile_loop_closure.rst
wire model from the routes,tcd_tile,global route repaired,-1.515,-1843.303,0.031,0,,94105,1132648,tile_loop_closure.rst
loop band by name,tcd_tile,placement,-6.628,-6337.010,0.039,,,95581,1153318,tile_loop_closure.rst
loop band by fan-in cone,tcd_tile,placement,-7.510,-9031.422,0.032,,,92911,1102870,tile_loop_closure.rst
bands sized by their cells,tcd_top,global route repaired,-0.407,-1.090,0.024,0,,45484,846675,top_floorplan.rst
bands sized by their cells,tcd_top,detailed route,-0.340,-0.994,-0.104,,0,45484,846675,top_floorplan.rst
south band without capture strip,tcd_top,global route,,,,46127,,,,top_floorplan.rst
setup sizing round on the routes,tcd_tile,final,-1.050,-388.987,0.042,,0,86994,1056890,tile_loop_closure.rst
whole sign-off after the sizing round,tcd_tile,sign-off,-1.050,-388.9,0.033,,0,86994,1057800,tile_loop_closure.rst
bands sized by their cells eco stage,tcd_top,eco,-0.335,-0.986,-0.076,,0,45451,846252,top_floorplan.rst
bands sized by their cells final,tcd_top,final,0.153,0.000,0.061,,0,45558,848003,top_floorplan.rst
release 1.0 make signoff from a clean clone,tcd_tile,sign-off,-1.050,-389.1,0.032,,0,87179,1057897,release_1_0.rst
release 1.0 make signoff from a clean clone,tcd_top,sign-off,0.147,0.000,0.061,,0,46809,854813,release_1_0.rst
second sizing round on the release database,tcd_tile,final,-1.103,-284.567,0.048,,0,86994,1066040,tile_loop_closure.rst
SRAMs on the core edge and a 20 um capture strip,tcd_top,global route repaired,-12.964,-376.262,-0.346,1600,,45304,839701,top_floorplan.rst
north band at 0.67 for the die goal,tcd_top,global route repaired,-10.929,-615.045,-0.138,80641,,46262,853884,top_floorplan.rst
compare of all coset pairs,tcd_tile,placement,-0.294,-106.128,0.089,,,94115,1092996,tile_loop_closure.rst
compare of all coset pairs,tcd_tile,post-tree repair,-0.468,-260.200,0.044,,,95325,1120989,tile_loop_closure.rst
compare of all coset pairs,tcd_tile,global route repaired,-1.079,-1430.017,0.050,0,,95464,1124391,tile_loop_closure.rst
placement buffers of one or two loads removed,tcd_tile,placement,-1.330,-1469.909,0.089,,,72497,914078,tile_loop_closure.rst
placement buffers of one or two loads removed,tcd_tile,global route repaired,-1.932,-2495.830,0.047,0,,73864,945028,tile_loop_closure.rst
Metal2 adjustment 0.40,tcd_tile,global route repaired,-1.311,-1614.812,0.023,0,,86995,1046834,tile_loop_closure.rst
setup repair on all endpoints at global route,tcd_tile,global route repaired,-1.073,-1186.767,0.035,0,,87351,1056834,tile_loop_closure.rst
MSE monitors beside the SRAMs,tcd_top,global placement (stopped: RSZ-2008 at overflow 0.634),,,,,,,,top_floorplan.rst
MSE monitors beside the SRAMs without timing-driven placement,tcd_top,detailed placement (stopped: DPL-0017),,,,,,,,top_floorplan.rst
release 1.0 netlist: loop at zero wire,tcd_tile,synthesis,1.210,,,,,64066,757273,tile_loop_restructure.rst
release 1.0 netlist: look-ahead at zero wire,tcd_tile,synthesis,0.476,,,,,64066,757273,tile_loop_restructure.rst
depth 12 and loop restructure: loop at zero wire,tcd_tile,synthesis,1.647,,,,,,749831,tile_loop_restructure.rst
depth 12 and loop restructure: look-ahead at zero wire,tcd_tile,synthesis,0.500,,,,,,749831,tile_loop_restructure.rst
depth 12,tcd_tile,global route repaired,-1.269,,0.028,0,,87117,1036971,tile_loop_restructure.rst
depth 12 and synthesis with buffering,tcd_tile,global route repaired,-1.303,-1642.967,0.054,0,,84582,1012323,tile_loop_restructure.rst
depth 12 synthesis with buffering and loop restructure,tcd_tile,global route repaired,-1.060,-1167.250,0.046,0,,81484,981093,tile_loop_restructure.rst
depth 12 synthesis with buffering loop restructure and carry-save look-ahead,tcd_tile,global route repaired,-1.019,-979.701,0.052,0,,84410,1013751,tile_loop_restructure.rst
depth 12 and loop restructure (adopted),tcd_tile,global route repaired,-0.934,-1048.095,0.022,0,,83082,1011475,tile_loop_restructure.rst
tree clusters of 30 um with balanced levels,tcd_tile,clock tree,-0.647,-437.612,,,,,1021531,tile_loop_restructure.rst
tree with two clustering levels,tcd_tile,clock tree,-0.612,-433.578,,,,,1011013,tile_loop_restructure.rst
north band arrangement on release 1.0's tile,tcd_top,global route (overflow),,,,15965,,,,top_floorplan.rst
north band arrangement with the read word by port,tcd_top,global route repaired,0.022,0.000,-0.028,0,,45972,836756,top_floorplan.rst
PCS registers moved into the band,tcd_top,global route (overflow counted in congested gcells),-4.954,-73.930,-0.048,119,,,,top_floorplan.rst
PCS registers in the band with only the halo under the tiles,tcd_top,global route (overflow counted in congested gcells),,,,433,,,,top_floorplan.rst
release 1.1 build (commit a5cd22f),tcd_tile,global route repaired,-0.934,-1048.095,0.022,0,,83082,1011475,release_1_1.rst
release 1.1 build (commit a5cd22f),tcd_top,global route repaired,0.022,0.000,-0.028,0,,45972,836756,release_1_1.rst
release 1.1 build (commit a5cd22f),tcd_top,detailed route,-0.809,-3.669,-0.066,,0,45972,836756,release_1_1.rst
release 1.1 build (commit a5cd22f),tcd_tile,detailed route,-1.063,-560.159,-0.015,,4,83082,1011475,release_1_1.rst
stand-in eco and final on the release 1.1 routes (commits 692ac56 and 0faf2d9; tile early views),tcd_top,final,0.106,0.000,0.059,,,46065,838302,top_floorplan.rst
release 1.1 build (commit a5cd22f),tcd_tile,final,-0.781,-229.681,0.034,,10,83087,1019168,release_1_1.rst
release 1.1 build (commit a53976b),tcd_top,eco,-0.819,-3.453,-0.016,,0,46002,837248,release_1_1.rst
release 1.1 build (commit a53976b),tcd_top,final,0.109,0.000,0.059,,0,46065,838302,release_1_1.rst
release 1.2 builds (commit 7125a6b),tcd_top,synthesis,,,,,,33366,,top_capture_reset.rst
release 1.2 builds (commit 7125a6b),tcd_top,placement,0.609,0.000,,,,43416,752938,top_capture_reset.rst
release 1.2 builds (commit 7125a6b),tcd_top,clock tree,0.241,0.000,-0.393,,,44982,820473,top_capture_reset.rst
release 1.2 builds (commit 7125a6b),tcd_top,repair,0.249,0.000,0.018,,,45673,832026,top_capture_reset.rst
release 1.2 builds (commit 7125a6b),tcd_top,global route repaired,0.042,0.000,0.023,0,,45855,835518,top_capture_reset.rst
release 1.2 builds (commit 7125a6b),tcd_top,detailed route,-0.331,-0.634,-0.042,,0,45855,835518,top_capture_reset.rst
release 1.2 builds (commit 7125a6b),tcd_tile,detailed route,-1.063,-560.159,-0.015,,4,83082,1011475,top_capture_reset.rst
release 1.2 build (commit 492a49c),tcd_tile,final,-0.781,-229.681,0.034,,10,83087,1019168,top_capture_reset.rst
release 1.2 build (commit 492a49c),tcd_top,eco,-0.331,-0.634,-0.028,,0,45897,836175,top_capture_reset.rst
release 1.2 build (commit 492a49c),tcd_top,final,0.222,0.000,0.060,,0,45926,836654,top_capture_reset.rst
release 1.2 top eco of commit 270511b (build of commit 492a49c),tcd_top,eco,-0.331,-0.634,-0.028,,0,45897,836175,top_capture_reset.rst
release 1.2 top eco of commit 270511b (build of commit 492a49c),tcd_top,final,0.222,0.000,0.063,,0,45925,836638,top_capture_reset.rst
release 1.2 tile final stage of commit 39a2506 (build of commit 492a49c),tcd_tile,final,-0.781,-231.689,0.033,,0,83087,1019168,tile_markers.rst
release 1.2 tile final stage of commit 39a2506 (build of commit 492a49c),tcd_top,final,0.222,0.000,0.063,,0,45925,836638,tile_markers.rst
tile skew probe of commit 0fa33f9 (build of commit 492a49c; not adopted),tcd_tile,final,-0.548,-486.009,0.037,,0,83546,1024024,tile_skew.rst
tile skew probe of commit 0fa33f9 (build of commit 492a49c; not adopted),tcd_top,final,0.252,0.000,0.057,,0,45949,836995,tile_skew.rst
tile skew probe with cap of commit be135d8 (build of commit 492a49c; not adopted),tcd_tile,final,-0.582,-402.412,0.042,,0,83339,1022050,tile_skew.rst
tile skew probe with cap of commit be135d8 (build of commit 492a49c; not adopted),tcd_top,final,0.222,0.000,0.059,,0,45939,836848,tile_skew.rst
