run,level,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),overflow,DRC,cell area (um2),record
first synthesis,tcd_tile,synthesis,,,,,,968674,first_synthesis.rst
first synthesis,tcd_top,synthesis,,,,,,618778,first_synthesis.rst
global timing-driven,tcd_tile,global placement,-2.508,,,,,1034502,tile_global_placement.rst
global routability only,tcd_tile,global placement,,,,,,1034502,tile_global_placement.rst
placement first run,tcd_tile,setup repair (stopped),-17.003,-18681.5,,,,,tile_placement.rst
placement bounded repair,tcd_tile,detailed placement,-5.491,-7894.114,0.099,,,1084434,tile_placement.rst
placement RTL 17:45,tcd_tile,detailed placement,-4.447,-7277.187,0.087,,,929140,tile_placement.rst
placement RTL 18:35 scan enable per chain,tcd_tile,detailed placement,-3.965,-6610.565,0.086,,,923613,tile_placement.rst
placement on placed tile views,tcd_top,detailed placement,-0.320,-3.273,0.022,,,761427,top_placement.rst
